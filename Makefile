SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/scc.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk
include model/model.mk

# the project's own checks
.PHONY: ci bench early check-fourstate check-scan signoff power-sources check-power-sources clean

# what continuous integration runs
ci: bench check-fourstate place early check_floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/function

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# the check, then each bad case, which must fail on an unknown output
check-fourstate:
	scripts/check_fourstate.sh
	@for case in tests/cases/fourstate_*.args; do \
	    if scripts/check_fourstate.sh $$case > build/checks/fourstate/$$(basename $$case .args).out 2>&1; then \
	        echo "check_fourstate: FAIL: bad case $$case passed"; exit 1; \
	    fi; \
	    grep -q "check_fourstate: FAIL ($$(basename $$case .args))" build/checks/fourstate/$$(basename $$case .args).out \
	        || { echo "check_fourstate: FAIL: bad case $$case failed for another reason"; exit 1; }; \
	    echo "check_fourstate: bad case $$case fails as it should"; \
	done

# power_up from 600 random starts, then each bad case, which must fail on an assertion
.PHONY: check-power-up
check-power-up:
	scripts/check_power_up.sh
	@for case in tests/cases/power_up_*.patch; do \
	    if scripts/check_power_up.sh $$case > build/checks/power_up/$$(basename $$case .patch).out 2>&1; then \
	        echo "check_power_up: FAIL: bad case $$case passed"; exit 1; \
	    fi; \
	    grep -q "check_power_up: FAIL ($$(basename $$case .patch)) .*; assertion at seeds" build/checks/power_up/$$(basename $$case .patch).out \
	        || { echo "check_power_up: FAIL: bad case $$case failed for another reason"; exit 1; }; \
	    grep "check_power_up: FAIL ($$(basename $$case .patch))" build/checks/power_up/$$(basename $$case .patch).out; \
	    echo "check_power_up: bad case $$case fails as it should"; \
	done

check-scan: $(FLOW_BUILD)/6_final.v
	scripts/check_scan.sh $<

clean:
	rm -rf build/*

# bump sites of the floorplan as sign-off power sources
power-sources: $(FLOW_BUILD)/2_floorplan.odb
	DATABASE=$< OUTPUT=signoff/scc_power.toml openroad -exit -no_init scripts/power_sources.tcl

# trial IR analysis of the placed design at each corner, with the macros loaded as the
# sign-off loads them and as the requirements give them; estimates, before routing
.PHONY: ir-trial
ir-trial: $(FLOW_BUILD)/3_place.odb
	@mkdir -p build/ir_trial; \
	for corner in SS TT FF; do for basis in signoff requirements; do \
	    rm -rf build/ir_trial/$${corner}_$$basis; \
	    DATABASE=$< SOURCES=signoff/scc_power.toml CORNER=$$corner BASIS=$$basis OUTPUT=build/ir_trial/$${corner}_$$basis \
	        openroad -exit -no_init -threads 2 scripts/ir_trial.tcl > build/ir_trial/$${corner}_$$basis.log 2>&1 & \
	done; done; \
	wait; \
	for corner in SS TT FF; do for basis in signoff requirements; do \
	    grep -q '^VSS' build/ir_trial/$${corner}_$$basis/summary.txt || { echo "ir-trial: $$corner $$basis did not finish"; exit 1; }; \
	    cat build/ir_trial/$${corner}_$$basis/summary.txt; \
	done; done

# the committed sources must be those of the floorplan that was built
check-power-sources: $(FLOW_BUILD)/2_floorplan.odb
	DATABASE=$< OUTPUT=$(FLOW_BUILD)/scc_power.toml openroad -exit -no_init scripts/power_sources.tcl
	diff signoff/scc_power.toml $(FLOW_BUILD)/scc_power.toml

# The whole sign-off: every stage from the RTL to GDS, then the command and the
# project's own checks, then the kit update ECO with its sign-off, its checks and the
# hand-off views. Every check runs even when an earlier
# one fails. The sign-off compares its figures with runs/signoff.csv and does not
# rewrite it.
SIGNOFF_JOBS ?= 12
SCC_CHECKS := check-power-sources check_floorplan check-scan check-fourstate check-power-up check-clock check-vt \
    review-paths check-cases
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scc || status=1; \
	for check in $(SCC_CHECKS) eco-signoff eco-views check-ir; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The sign-off judges static IR drop at its typical corner. Its own power and IR checks
# run here at the slow and fast corners on both databases, each into a folder of its
# own, and the bad case, which feeds each rail at one point, must fail on IR.
IR_CONFIGS := $(addprefix signoff/,scc_ir_ss.toml scc_ir_ff.toml scc_eco_ir_ss.toml scc_eco_ir_ff.toml)
IR_BAD_CASE := tests/cases/scc_ir_one_site.toml
.PHONY: check-ir
check-ir: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v
	@mkdir -p $(SIGNOFF_OUT); \
	for config in $(IR_CONFIGS) $(IR_BAD_CASE); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config --only power,ir -j 3 --out $(SIGNOFF_OUT)/$$name > $(SIGNOFF_OUT)/$$name.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for config in $(IR_CONFIGS); do \
	    log=$(SIGNOFF_OUT)/$$(basename $$config .toml).log; \
	    grep -E '^ *(PASS|FAIL|ERROR|OPEN) +(power|ir) |^ +(fail|pass)? *.*(ir_drop|VDD|VSS)' $$log; \
	    if [ $$(grep -cE '^PASS +(power|ir) ' $$log) -ne 2 ]; then echo "check-ir: FAIL: $$config"; status=1; fi; \
	done; \
	log=$(SIGNOFF_OUT)/$$(basename $(IR_BAD_CASE) .toml).log; \
	if grep -qE '^FAIL +ir ' $$log && grep -qE '^PASS +power ' $$log; then \
	    echo "check-ir: bad case $(IR_BAD_CASE) fails on IR as it should"; \
	else \
	    echo "check-ir: FAIL: bad case $(IR_BAD_CASE) did not fail on IR"; status=1; \
	fi; \
	exit $$status

# renews runs/signoff.csv from both databases, only after a change that moves the figures
.PHONY: record release
record: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record_scc
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record_$(FLOW_DESIGN)_eco

# The release: the whole sign-off, and each database at the release bars, with nothing
# open. Each database's part starts once it is built, beside the stages of the next.
.PHONY: release-scc release-eco
release:
	@echo "release: start $$(date +%T)"; \
	$(MAKE) --no-print-directory -k -j 2 release-scc release-eco; status=$$?; \
	echo "release: end $$(date +%T), status $$status"; \
	exit $$status

release-scc: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v
	@echo "release-scc: start $$(date +%T)"; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scc || status=1; \
	for check in $(SCC_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "release-scc: $$check FAILED"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_scc || status=1; \
	echo "release-scc: end $$(date +%T), status $$status"; \
	exit $$status

release-eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v
	@echo "release-eco: start $$(date +%T)"; status=0; \
	for check in eco-signoff eco-views check-ir; do \
	    $(MAKE) --no-print-directory $$check || { echo "release-eco: $$check FAILED"; status=1; }; \
	done; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_$(FLOW_DESIGN)_eco || status=1; \
	echo "release-eco: end $$(date +%T), status $$status"; \
	exit $$status
