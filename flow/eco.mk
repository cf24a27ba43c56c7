# kit update and ECO on the signed-off database
ECO_BUILD ?= build/$(FLOW_DESIGN)_eco
ECO_KIT ?= build/kit
ECO_PLATFORM = $(ECO_KIT)/platforms/asap7
ECO_HOME = FLOW_HOME=$(abspath $(ECO_KIT))
ECO_ENV = $(ECO_HOME) FLOW_BLOCK_DIR=$(FLOW_BLOCK) FLOW_BUILD_DIR=$(ECO_BUILD)
ECO_OPENROAD = $(ECO_ENV) openroad -exit -no_init -threads $(THREADS)
ECO_PICTURE ?= runs/$(FLOW_DESIGN)_eco_layout.png
ECO_SIGNOFF_CONFIG := signoff/$(FLOW_DESIGN)_eco.toml

.PHONY: kit eco eco-views eco-signoff eco-checks check-banned

kit: $(ECO_PLATFORM)/rcx_patterns.rules
eco: $(ECO_BUILD)/6_final.gds

# run-time copy of the kit with the update applied
$(ECO_KIT)/kit.stamp: flow_force
	$(call flow_stamp,flow/lib/kit_update.py tests/cases/kit_setrc_reordered.tcl \
	    $(addprefix $(FLOW_HOME)/platforms/asap7/,setRC.tcl rcx_patterns.rules config.mk),)

# The bad case first: a platform whose setRC.tcl also sets a layer's capacitance with its
# options in another order must stop the update, since that value would stay as installed.
KIT_CASE = $(ECO_KIT)/case
$(ECO_PLATFORM)/rcx_patterns.rules: $(ECO_KIT)/kit.stamp
	rm -rf $(KIT_CASE) && mkdir -p $(KIT_CASE)/installed
	ln -s $(FLOW_HOME)/platforms/asap7/* $(KIT_CASE)/installed/
	rm $(KIT_CASE)/installed/setRC.tcl
	cat $(FLOW_HOME)/platforms/asap7/setRC.tcl tests/cases/kit_setrc_reordered.tcl > $(KIT_CASE)/installed/setRC.tcl
	! python3 flow/lib/kit_update.py $(KIT_CASE)/installed $(KIT_CASE)/copy > $(KIT_CASE)/update.log 2>&1
	grep -q "setRC.tcl: capacitance left as installed: set_layer_rc -layer M3 -capacitance" $(KIT_CASE)/update.log
	python3 flow/lib/kit_update.py $(FLOW_HOME)/platforms/asap7 $(ECO_PLATFORM)

# The repair stage runs again on the signed-off database, now timed with the updated
# kit's extraction rules, and swaps flavours where setup or skew needs it. Drivers of
# nets over the slew limit get the faster flavour too.
$(ECO_BUILD)/eco.stamp: $(FLOW_BUILD)/6_final.odb $(ECO_PLATFORM)/rcx_patterns.rules flow_force
	$(call flow_stamp,$(FLOW_BUILD)/6_final.odb $(addprefix $(ECO_PLATFORM)/,setRC.tcl rcx_patterns.rules config.mk) \
	    flow/lib/common.tcl flow/lib/report.tcl flow/lib/clock_balance.tcl flow/lib/eco.tcl flow/lib/eco_slew.tcl flow/lib/eco_apply.tcl \
	    $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_CONSTRAINTS),THREADS=$(THREADS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/eco.stamp
	cp $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/5_route.odb
	$(call flow_run,$(ECO_OPENROAD) flow/lib/eco.tcl,5_eco,$(ECO_BUILD))
	$(call flow_run,$(ECO_OPENROAD) flow/lib/eco_slew.tcl,5_eco_slew,$(ECO_BUILD))
	$(call flow_run,$(ECO_OPENROAD) flow/lib/eco_apply.tcl,5_eco_apply,$(ECO_BUILD))

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/5_eco.odb flow_force
	$(call flow_stamp,$< flow/lib/common.tcl flow/lib/report.tcl flow/lib/final.tcl \
	    flow/lib/stream.py flow/lib/picture.py $(FLOW_BLOCK)/setup.tcl $(FLOW_CONSTRAINTS),FLOW_PICTURE=$(ECO_PICTURE) THREADS=$(THREADS))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds \
    $(ECO_BUILD)/6_final.spef &: $(ECO_BUILD)/final.stamp
	$(call flow_run,FLOW_PICTURE=$(ECO_PICTURE) $(ECO_OPENROAD) flow/lib/final.tcl,6_final,$(ECO_BUILD))

# hand-off views of the ECO database
eco-views: $(call flow_views,$(ECO_BUILD))
$(eval $(call flow_views_rules,$(ECO_BUILD),$(ECO_HOME)))

# no instance of a cell that the updated kit bans
check-banned: $(ECO_BUILD)/6_final.v $(ECO_PLATFORM)/rcx_patterns.rules
	scripts/check_banned.py $(ECO_BUILD)/6_final.v $(FLOW_HOME)/platforms/asap7/config.mk $(ECO_PLATFORM)/config.mk
	! scripts/check_banned.py tests/cases/banned_cells.v $(FLOW_HOME)/platforms/asap7/config.mk $(ECO_PLATFORM)/config.mk > $(ECO_BUILD)/logs/check_banned_case.log 2>&1
	grep -q "check_banned: FAIL: 2 banned instances" $(ECO_BUILD)/logs/check_banned_case.log

# the project's checks on the ECO database
eco-checks: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.v
	@status=0; \
	$(MAKE) --no-print-directory check-banned || status=1; \
	scripts/check_scan.sh $(ECO_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.txt || status=1; \
	$(ECO_ENV) openroad -exit -no_init -threads $(THREADS) scripts/check_clock.tcl || status=1; \
	CHECK_VT_INPUT=$(ECO_BUILD)/6_final.odb openroad -exit -no_init scripts/check_vt.tcl || status=1; \
	$(ECO_ENV) openroad -exit -no_init -threads $(THREADS) scripts/review_paths.tcl || status=1; \
	exit $$status

# sign-off of the ECO database with the raised capacitance, then the project's checks
eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(FLOW_DESIGN)_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
