SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/scc.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
-include flow/backend.mk
include model/model.mk

# the project's own checks
.PHONY: ci bench early check-fourstate check-scan signoff clean

# what continuous integration runs
ci: bench check-fourstate place early check_floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/function

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

check-fourstate:
	scripts/check_fourstate.sh

check-scan: $(FLOW_BUILD)/6_final.v
	scripts/check_scan.sh $<

clean:
	rm -rf build/*

# bump sites of the floorplan as sign-off power sources
power-sources: $(FLOW_BUILD)/2_floorplan.odb
	DATABASE=$< OUTPUT=signoff/scc_power.toml openroad -exit -no_init scripts/power_sources.tcl
