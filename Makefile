PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
LEVELS := zdec_lane zdec

.PHONY: all ci signoff cases check-cases model-check bench early floorplan-check mutants clean

all: ci

include tools/tools.mk
include flow/Makefile.flow
include flow/checks.mk
include tools/equiv.mk
include eco/eco.mk

# test inputs
cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_zfp.py

# sign-off groups that need only the sources; coverage since the RTL freeze
bench:
	$(SIGNOFF) run signoff/zdec_lane.toml --only lock,design,bench,coverage --out build/signoff/zdec_lane.bench
	$(SIGNOFF) run signoff/zdec.toml --only lock,design,bench,coverage --out build/signoff/zdec.bench

mutants:
	$(SIGNOFF) run signoff/zdec_lane.toml --only mutants --out build/signoff/zdec_lane.mutants
	$(SIGNOFF) run signoff/zdec.toml --only mutants --out build/signoff/zdec.mutants

# constraints and taps on each placed level
early: build/zdec_lane/placed.def build/zdec/placed.def lane-views
	$(SIGNOFF) run signoff/zdec_lane.toml --early build/zdec_lane/placed.def
	$(SIGNOFF) run signoff/zdec.toml --early build/zdec/placed.def

floorplan-check: build/zdec_lane/placed.def build/zdec/placed.def build/zdec_lane/final.def
	$(PYTHON) scripts/gen_pin_order.py --check
	$(PYTHON) scripts/check_floorplan.py zdec_lane
	$(PYTHON) scripts/check_floorplan.py zdec
	$(PYTHON) scripts/check_floorplan.py zdec_lane --def build/zdec_lane/final.def --only utilization

ci: check-cases model-check bench bench-four-state xcheck mutants early floorplan-check route flow-check port-clocks scan-sim vt-share equiv eco-checks

# every level to GDS, the sign-off command on each, then the project's own checks;
# the command ends with 0 on an open verdict, so its last line is the result
SIGNOFF_JOBS ?= 8

signoff: route handoff eco handoff-eco
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(SIGNOFF_JOBS) --record
	$(SIGNOFF) run signoff/zdec.toml -j $(SIGNOFF_JOBS) --record
	$(SIGNOFF) run signoff/zdec_eco.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) flow-check port-clocks floorplan-check scan-sim vt-share xcheck flat-timing ir-sum eco-checks eco-flat-timing

clean:
	rm -rf build/*
