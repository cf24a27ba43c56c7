# Writeback limit (release 1.2): a functional change taken as an ECO on the kit update's
# routed database. The frozen RTL, testbench and design file stay as they are; the patches
# in eco/ are applied to a copy under build/.
WB_BUILD ?= build/$(FLOW_DESIGN)_wb_limit
WB_SRC = $(WB_BUILD)/src
WB_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch eco/design.patch)
WB_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh sim/*.v)) design.json

.PHONY: wb-src wb-bench

# the patched copy; the stamp holds the hashes of what it is made from
wb-src: $(WB_SRC)/design.json

$(WB_BUILD)/src.stamp: flow_force
	$(call flow_stamp,$(WB_COPIED) $(WB_PATCHES) flow/wb_limit.mk,)

$(WB_SRC)/design.json: $(WB_BUILD)/src.stamp
	rm -rf $(WB_SRC) && mkdir -p $(WB_SRC)
	cp --parents $(WB_COPIED) $(WB_SRC)/
	for patch in $(WB_PATCHES); do patch -s -p1 -d $(WB_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's|`include "tb/|`include "$(WB_SRC)/tb/|' $(WB_SRC)/tb/scc_tb.sv
	! grep -n '`include "tb/' $(WB_SRC)/tb/*.sv
	python3 -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; \
	    moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "sim") else path; \
	    design = json.load(open(prefix + "design.json")); \
	    design["files"] = [moved(p) for p in design["files"]]; \
	    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open(prefix + "design.json", "w"), indent=2)' $(WB_SRC)

# the patched copy's bench, as continuous integration runs it
# The configuration includes the [frozen] table that the ECO stage writes; before that stage has
# run, the bench alone reads an empty placeholder in its place.
wb-bench: $(WB_SRC)/design.json $(ECO_PLATFORM)/rcx_patterns.rules
	@test -f $(WB_BUILD)/frozen.toml || \
	    echo '# placeholder written by make wb-bench: the ECO stage has not run, so there is no [frozen] table yet' > $(WB_BUILD)/frozen.toml
	signoff run signoff/$(FLOW_DESIGN)_wb_limit.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/wb_function

# synthesis of the patched copy with the frozen settings
WB_RTL = $(addprefix $(WB_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(WB_BUILD)/synth.stamp: $(WB_SRC)/design.json flow_force
	$(call flow_stamp,$(WB_RTL) flow/lib/synth.tcl $(FLOW_BLOCK)/setup.tcl,TRACKER_ENTRIES=$(TRACKER_ENTRIES))

$(WB_BUILD)/1_synth.v: $(WB_BUILD)/synth.stamp
	$(call flow_run,TMPDIR=/tmp RTL_FILES="$(WB_RTL)" TRACKER_ENTRIES=$(TRACKER_ENTRIES) FLOW_BLOCK_DIR=$(FLOW_BLOCK) \
	    FLOW_BUILD_DIR=$(WB_BUILD) yosys -c flow/lib/synth.tcl,1_synth,$(WB_BUILD))

# the patch: the changed endpoints and the cells to copy, from the two netlists
WB_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    fakeram7_256x34.lib fakeregfile_128x64.lib)

# The reference netlist is release 1.1's netlist with the same patch. The sign-off's
# equivalence compares the layout with it, and wb-reference-check proves it equal to the
# patched copy's own netlist at every endpoint.
$(WB_BUILD)/patch.tcl $(WB_BUILD)/1_synth_reference.v $(WB_BUILD)/1_synth_reference.map &: $(FLOW_BUILD)/1_synth.v \
    $(WB_BUILD)/1_synth.v $(ECO_BUILD)/6_final.v flow/lib/eco_patch.py
	mkdir -p $(WB_BUILD)/reports
	python3 flow/lib/eco_patch.py patch $(FLOW_BUILD)/1_synth.v $(WB_BUILD)/1_synth.v $(ECO_BUILD)/6_final.v \
	    $(WB_BUILD)/patch.tcl $(WB_BUILD)/reports/eco_endpoints.txt $(WB_BUILD)/1_synth_reference.v $(WB_LIBERTY)

# the reference against the patched copy's netlist, then release 1.1's netlist, which
# lacks the change and must fail on unproved endpoints
.PHONY: wb-reference-check
wb-reference-check: $(WB_BUILD)/1_synth_reference.v
	python3 flow/lib/eco_patch.py check $< $(WB_BUILD)/1_synth.v $(WB_BUILD)/1_synth_reference.map \
	    $(WB_BUILD)/reports/reference_check.txt $(WB_LIBERTY) & \
	python3 flow/lib/eco_patch.py check $(FLOW_BUILD)/1_synth.v $(WB_BUILD)/1_synth.v $(WB_BUILD)/1_synth_reference.map \
	    $(WB_BUILD)/reports/reference_check_bad.txt $(WB_LIBERTY) > /dev/null; bad=$$?; \
	wait $$! || exit 1; \
	if [ $$bad -eq 0 ] || ! grep -qE 'not proved [1-9]' $(WB_BUILD)/reports/reference_check_bad.txt; then \
	    echo "wb-reference-check: FAIL: release 1.1's netlist was not rejected on unproved endpoints"; exit 1; \
	fi; \
	echo "wb-reference-check: release 1.1's netlist fails as it should: $$(grep -E '^endpoints' $(WB_BUILD)/reports/reference_check_bad.txt)"

# the patch on the kit update's routed database, placed and globally routed with every
# cell of that database locked, then detailed routing, the repair stage and the final
# stage as for the kit update
WB_ENV = $(ECO_HOME) FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(WB_BUILD)
WB_OPENROAD = $(WB_ENV) openroad -exit -no_init -threads $(THREADS)
WB_PICTURE ?= runs/$(FLOW_DESIGN)_wb_limit_layout.png

$(WB_BUILD)/patch.stamp: $(WB_BUILD)/patch.tcl $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef flow_force
	$(call flow_stamp,$(filter-out flow_force,$^) $(addprefix $(ECO_PLATFORM)/,setRC.tcl rcx_patterns.rules config.mk) flow/lib/common.tcl \
	    flow/lib/report.tcl flow/lib/scan_reorder.tcl flow/lib/eco_functional.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/wb_limit.tcl \
	    $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(WB_BUILD)/5_1_grt.odb: $(WB_BUILD)/patch.stamp
	cp $(ECO_BUILD)/6_final.odb $(WB_BUILD)/5_start.odb
	$(call flow_run,ECO_PATCH=$(WB_BUILD)/patch.tcl ECO_SPEF=$(ECO_BUILD)/6_final.spef ECO_START=$(ECO_BUILD)/6_final.odb $(WB_OPENROAD) flow/lib/eco_functional.tcl,5_1_patch,$(WB_BUILD))

$(WB_BUILD)/route.stamp: $(WB_BUILD)/5_1_grt.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/route.tcl $(FLOW_BLOCK)/setup.tcl,THREADS=$(THREADS))

$(WB_BUILD)/5_route.odb: $(WB_BUILD)/route.stamp
	$(call flow_run,$(WB_OPENROAD) flow/lib/route.tcl,5_2_route,$(WB_BUILD))

# the repair stage on the routed change, as for the kit update: flavour swaps only
$(WB_BUILD)/eco.stamp: $(WB_BUILD)/5_route.odb flow_force
	$(call flow_stamp,$< $(addprefix $(ECO_PLATFORM)/,setRC.tcl rcx_patterns.rules config.mk) flow/lib/common.tcl \
	    flow/lib/report.tcl flow/lib/clock_balance.tcl flow/lib/eco.tcl flow/lib/eco_slew.tcl flow/lib/eco_apply.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(WB_BUILD)/5_eco.odb: $(WB_BUILD)/eco.stamp
	$(call flow_run,$(WB_OPENROAD) flow/lib/eco.tcl,5_eco,$(WB_BUILD))
	$(call flow_run,$(WB_OPENROAD) flow/lib/eco_slew.tcl,5_eco_slew,$(WB_BUILD))
	$(call flow_run,$(WB_OPENROAD) flow/lib/eco_apply.tcl,5_eco_apply,$(WB_BUILD))

$(WB_BUILD)/final.stamp: $(WB_BUILD)/5_eco.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/final.tcl \
	    flow/lib/stream.py flow/lib/picture.py $(FLOW_BLOCK)/setup.tcl $(FLOW_CONSTRAINTS),FLOW_PICTURE=$(WB_PICTURE) THREADS=$(THREADS))

$(WB_BUILD)/6_final.odb $(WB_BUILD)/6_final.def $(WB_BUILD)/6_final.v $(WB_BUILD)/6_final.gds \
    $(WB_BUILD)/6_final.spef &: $(WB_BUILD)/final.stamp
	$(call flow_run,FLOW_PICTURE=$(WB_PICTURE) $(WB_OPENROAD) flow/lib/final.tcl,6_final,$(WB_BUILD))

.PHONY: wb-limit
wb-limit: $(WB_BUILD)/6_final.gds

# hand-off views of the writeback limit's database, which release 1.2 hands off
WB_SIGNOFF_CONFIG := signoff/$(FLOW_DESIGN)_wb_limit.toml
.PHONY: wb-limit-views wb-limit-checks wb-limit-signoff
wb-limit-views: $(call flow_views,$(WB_BUILD))
$(eval $(call flow_views_rules,$(WB_BUILD),$(ECO_HOME)))

# the project's checks on it, the scan chains with the new registers among them
wb-limit-checks: $(WB_BUILD)/6_final.odb $(WB_BUILD)/6_final.spef $(WB_BUILD)/6_final.v $(ECO_PLATFORM)/rcx_patterns.rules
	@status=0; \
	scripts/check_banned.py $(WB_BUILD)/6_final.v $(FLOW_HOME)/platforms/asap7/config.mk $(ECO_PLATFORM)/config.mk || status=1; \
	scripts/check_scan.sh $(WB_BUILD)/6_final.v $(WB_BUILD)/reports/scan_chains.txt || status=1; \
	$(WB_ENV) openroad -exit -no_init -threads $(THREADS) scripts/check_clock.tcl || status=1; \
	CHECK_VT_INPUT=$(WB_BUILD)/6_final.odb openroad -exit -no_init scripts/check_vt.tcl || status=1; \
	$(WB_ENV) openroad -exit -no_init -threads $(THREADS) scripts/review_paths.tcl || status=1; \
	$(MAKE) --no-print-directory wb-reference-check || status=1; \
	exit $$status

# sign-off of the writeback limit's database, then the project's checks
wb-limit-signoff: $(WB_BUILD)/6_final.gds $(WB_BUILD)/6_final.v $(WB_BUILD)/1_synth_reference.v
	@status=0; \
	signoff run $(WB_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(FLOW_DESIGN)_wb_limit || status=1; \
	$(MAKE) --no-print-directory wb-limit-checks || status=1; \
	exit $$status
