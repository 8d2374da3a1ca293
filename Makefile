PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
LEVELS := zdec_lane zdec

# a speed grade builds the same levels into a folder of its own, from its own constraints and settings
FLOW_BUILD ?= build
FLOW_GRADE ?=
GRADE := $(if $(FLOW_GRADE),_$(FLOW_GRADE))

.PHONY: all ci ci-base ci-1200 ci-meco signoff signoff-base signoff-1200 cases check-cases model-check bench early floorplan-check mutants clean

all: ci

include tools/tools.mk
include flow/Makefile.flow
include flow/checks.mk
include tools/equiv.mk
include eco/eco.mk
include eco/meco.mk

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
early: $(FLOW_BUILD)/zdec_lane/placed.def $(FLOW_BUILD)/zdec/placed.def lane-views
	$(SIGNOFF) run signoff/zdec_lane$(GRADE).toml --early $(FLOW_BUILD)/zdec_lane/placed.def
	$(SIGNOFF) run signoff/zdec$(GRADE).toml --early $(FLOW_BUILD)/zdec/placed.def

floorplan-check: $(FLOW_BUILD)/zdec_lane/placed.def $(FLOW_BUILD)/zdec/placed.def $(FLOW_BUILD)/zdec_lane/final.def
	$(PYTHON) scripts/gen_pin_order.py --check
	$(PYTHON) scripts/check_floorplan.py zdec_lane --build $(FLOW_BUILD) $(if $(FLOW_GRADE),--grade $(FLOW_GRADE))
	$(PYTHON) scripts/check_floorplan.py zdec --build $(FLOW_BUILD) $(if $(FLOW_GRADE),--grade $(FLOW_GRADE))
	$(PYTHON) scripts/check_floorplan.py zdec_lane --build $(FLOW_BUILD) $(if $(FLOW_GRADE),--grade $(FLOW_GRADE)) --def $(FLOW_BUILD)/zdec_lane/final.def --only utilization

# the grades side by side, each in a make of its own, since a level's steps must run in order
GRADE_1200 := FLOW_BUILD=build/grade_1200 FLOW_GRADE=1200
LAYOUT_CHECKS := early floorplan-check route flow-check port-clocks scan-sim vt-share spare-check spare-check-fails equiv start-edge

ci:
	$(MAKE) -j3 ci-base ci-1200 ci-meco

ci-base:
	$(MAKE) -j1 check-cases model-check bench bench-four-state xcheck start-edge-rtl mutants $(LAYOUT_CHECKS) eco-checks meco-checks

# the metal-only revision's bench, coverage and mutants need no layout, so they run beside the others
ci-meco:
	$(MAKE) -j1 meco-bench meco-bench-four-state meco-mutants

ci-1200:
	$(MAKE) -j1 $(GRADE_1200) $(LAYOUT_CHECKS)

# every level to GDS, the sign-off command on each, then the project's own checks;
# the command ends with 0 on an open verdict, so its last line is the result
SIGNOFF_JOBS ?= 7
OWN_CHECKS := flow-check port-clocks floorplan-check scan-sim vt-share spare-check xcheck start-edge flat-timing ir-sum

MECO_READY := build/signoff-meco-ready
MECO_FAILED := build/signoff-meco-failed
MECO_WAIT_S ?= 28800

signoff:
	mkdir -p build && rm -f $(MECO_READY) $(MECO_FAILED)
	$(MAKE) -j2 signoff-base signoff-1200

signoff-base:
	$(MAKE) -j1 route handoff eco handoff-eco meco-src meco-synth meco handoff-meco || { touch $(MECO_FAILED); exit 1; }
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(SIGNOFF_JOBS) --record || { touch $(MECO_FAILED); exit 1; }
	$(SIGNOFF) run signoff/zdec.toml -j $(SIGNOFF_JOBS) --record || { touch $(MECO_FAILED); exit 1; }
	$(SIGNOFF) run signoff/zdec_eco.toml -j $(SIGNOFF_JOBS) --record || { touch $(MECO_FAILED); exit 1; }
	$(MAKE) -j1 $(OWN_CHECKS) eco-checks eco-flat-timing || { touch $(MECO_FAILED); exit 1; }
	touch $(MECO_READY)

# a top's sign-off run takes some 16 GB, and two of them beside the base's own checks ran out of the
# machine's 47 GB: the metal-only revision's sign-off follows the grade's part and waits for the base's
# whole part (a stamp that make signoff clears first), so that it runs alone; it fails if the base's
# part failed or the stamp has not come within MECO_WAIT_S seconds
signoff-1200:
	$(MAKE) -j1 $(GRADE_1200) route handoff
	$(SIGNOFF) run signoff/zdec_lane_1200.toml -j $(SIGNOFF_JOBS) --record
	$(SIGNOFF) run signoff/zdec_1200.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) -j1 $(GRADE_1200) $(OWN_CHECKS)
	@t=0; while [ ! -e $(MECO_READY) ]; do \
	  if [ -e $(MECO_FAILED) ]; then echo "the base's part failed: no sign-off of zdec_meco"; exit 1; fi; \
	  if [ $$t -ge $(MECO_WAIT_S) ]; then echo "the base's part not done after $$t s"; exit 1; fi; \
	  sleep 60; t=$$((t+60)); done
	$(SIGNOFF) run signoff/zdec_meco.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) -j1 meco-checks meco-flat-timing

clean:
	rm -rf build/*
