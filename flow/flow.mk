TRACKER_ENTRIES ?= 48
# The router's result depends on the thread count, so the count is pinned to that of the
# signed-off layout and is part of every OpenROAD stage's stamp.
THREADS ?= 14
FLOW_DESIGN ?= scc
FLOW_BLOCK ?= flow/$(FLOW_DESIGN)
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))

FLOW_ENV = FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(FLOW_BUILD)
FLOW_OPENROAD = $(FLOW_ENV) openroad -exit -no_init -threads $(THREADS)
FLOW_CONSTRAINTS = $(wildcard constraints/$(FLOW_DESIGN)_*.sdc)

# A stage reruns when the content of its inputs changes. Its stamp holds their
# hashes and the settings from the command line, and is rewritten only when that
# list differs, so timestamps of a fresh checkout play no part. The new list goes to a
# file of the shell's own, since the release runs several makes side by side.
define flow_stamp
@mkdir -p $(@D)/logs
@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# runs a tool into the stage's log and shows the end of it on failure; the log goes to
# the build folder of the third argument if one is given
define flow_run
$(1) > $(or $(3),$(FLOW_BUILD))/logs/$(2).log 2>&1 || { tail -40 $(or $(3),$(FLOW_BUILD))/logs/$(2).log; exit 1; }
endef

.PHONY: synth floorplan place flow_force

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/synth.stamp: flow_force
	$(call flow_stamp,$(FLOW_RTL) flow/lib/synth.tcl $(FLOW_BLOCK)/setup.tcl,TRACKER_ENTRIES=$(TRACKER_ENTRIES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,TMPDIR=/tmp RTL_FILES="$(FLOW_RTL)" TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(FLOW_ENV) yosys -c flow/lib/synth.tcl,1_synth)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.v flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan_replace.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/floorplan.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/floorplan.tcl,2_1_floorplan)

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/2_1_floorplan.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/pdn.tcl $(FLOW_BLOCK)/setup.tcl,THREADS=$(THREADS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/pdn.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/pdn.tcl,2_2_pdn)

$(FLOW_BUILD)/global_place.stamp: $(FLOW_BUILD)/2_floorplan.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/global_place.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/3_1_place_gp.odb: $(FLOW_BUILD)/global_place.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/global_place.tcl,3_1_global_place)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/3_1_place_gp.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan_stitch.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/place.tcl,3_2_place)

flow_force:

.PHONY: check_floorplan
check_floorplan: $(FLOW_BUILD)/3_place.odb
	PLACED=$< SETTINGS=$(FLOW_BLOCK)/setup.tcl openroad -exit -no_init scripts/check_floorplan.tcl
