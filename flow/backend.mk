FLOW_PICTURE ?= runs/$(FLOW_DESIGN)_layout.png

.PHONY: cts route eco final gds views check-clock check-vt check-cases review-paths

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/3_place.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/macro_clock.tcl flow/lib/clock_balance.tcl flow/lib/scan_reorder.tcl flow/lib/gate_clone.tcl flow/lib/cts.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/cts.tcl,4_cts)

$(FLOW_BUILD)/global_route.stamp: $(FLOW_BUILD)/4_cts.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/global_route.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/global_route.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/global_route.tcl,5_1_global_route)

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/5_1_grt.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/route.tcl $(FLOW_BLOCK)/setup.tcl,THREADS=$(THREADS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/route.tcl,5_2_route)

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/5_route.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/clock_balance.tcl flow/lib/eco.tcl flow/lib/eco_slew.tcl flow/lib/eco_apply.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/eco.tcl,5_eco)
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/eco_slew.tcl,5_eco_slew)
	$(call flow_run,$(FLOW_OPENROAD) flow/lib/eco_apply.tcl,5_eco_apply)

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/5_eco.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/final.tcl \
	    flow/lib/stream.py flow/lib/picture.py $(FLOW_BLOCK)/setup.tcl $(FLOW_CONSTRAINTS),FLOW_PICTURE=$(FLOW_PICTURE) THREADS=$(THREADS))

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds \
    $(FLOW_BUILD)/6_final.spef &: $(FLOW_BUILD)/final.stamp
	$(call flow_run,FLOW_PICTURE=$(FLOW_PICTURE) $(FLOW_OPENROAD) flow/lib/final.tcl,6_final)

# hand-off views of a final database: abstract, netlist, parasitics, layout, pin order,
# constraints by mode and a timing model by corner
# $(1): build folder, $(2): settings of its environment
flow_views = $(addprefix $(1)/views/$(FLOW_DESIGN),.lef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib)
define flow_views_rules
$(1)/views/$(FLOW_DESIGN).lef: $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final.gds flow/lib/views.tcl
	$$(call flow_run,$(2) FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(1) openroad -exit -no_init flow/lib/views.tcl,7_views,$(1))

$(1)/views/$(FLOW_DESIGN)_%.sdc: $(1)/6_final.odb $(1)/6_final.spef flow/lib/views.tcl $(FLOW_CONSTRAINTS)
	$$(call flow_run,$(2) VIEWS_MODE=$$* FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(1) openroad -exit -no_init flow/lib/views.tcl,7_views_$$*,$(1))

$(1)/views/$(FLOW_DESIGN)_%.lib: $(1)/6_final.odb $(1)/6_final.spef flow/lib/views.tcl $(FLOW_CONSTRAINTS)
	$$(call flow_run,$(2) VIEWS_CORNER=$$* FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(1) openroad -exit -no_init flow/lib/views.tcl,7_views_$$*,$(1))
endef

views: $(call flow_views,$(FLOW_BUILD))
$(eval $(call flow_views_rules,$(FLOW_BUILD)))

# own checks on the final database
check-clock: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) scripts/check_clock.tcl

check-vt: $(FLOW_BUILD)/6_final.odb
	CHECK_VT_INPUT=$< openroad -exit -no_init scripts/check_vt.tcl

# routed slack of the paths that the design review named (DR-6, DR-10, DR-11)
review-paths: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) scripts/review_paths.tcl

# Each check must fail on its bad case, and for the reason that the case sets up, not
# because it could not run.
check-cases: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
	! CHECK_CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl $(FLOW_ENV) \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_clock.tcl > $(FLOW_BUILD)/logs/check_clock_tight.log 2>&1
	grep -q "skew .* (limit 5), .*: FAIL" $(FLOW_BUILD)/logs/check_clock_tight.log
	! CHECK_VT_INPUT=tests/cases/vt_slvt_heavy.v openroad -exit -no_init scripts/check_vt.tcl > $(FLOW_BUILD)/logs/check_vt_heavy.log 2>&1
	grep -q "check_vt: FAIL: SLVT share over the limit" $(FLOW_BUILD)/logs/check_vt_heavy.log
	! REVIEW_MARGIN=1000 $(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) scripts/review_paths.tcl > $(FLOW_BUILD)/logs/review_paths_margin.log 2>&1
	grep -q "DR-11 SS setup slack .* (required 1000), .*: FAIL" $(FLOW_BUILD)/logs/review_paths_margin.log
