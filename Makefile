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

# power_up from 40 random starts, then each bad case, which must fail on an assertion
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

# the committed sources must be those of the floorplan that was built
check-power-sources: $(FLOW_BUILD)/2_floorplan.odb
	DATABASE=$< OUTPUT=$(FLOW_BUILD)/scc_power.toml openroad -exit -no_init scripts/power_sources.tcl
	diff signoff/scc_power.toml $(FLOW_BUILD)/scc_power.toml

# The whole sign-off: every stage from the RTL to GDS, then the command and the
# project's own checks, then the kit update ECO with its sign-off, its checks and the
# hand-off views. Every check runs even when an earlier one fails. The sign-off compares
# its figures with runs/signoff.csv and does not rewrite it.
SIGNOFF_JOBS ?= 12
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/scc || status=1; \
	for check in check-power-sources check_floorplan check-scan check-fourstate check-power-up check-clock check-vt \
	    review-paths check-cases eco-signoff eco-views; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# renews runs/signoff.csv from both databases, only after a change that moves the figures
.PHONY: record release
record: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record_scc
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record_$(FLOW_DESIGN)_eco

# the whole sign-off, then both databases at the release bars, with nothing open
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_scc || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_$(FLOW_DESIGN)_eco || status=1; \
	exit $$status
