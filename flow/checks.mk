include tools/checks.mk

FLOW_BUILD ?= build
FLOW_MACROS ?= macros
CHECK_BUILD ?= $(FLOW_BUILD)
SCAN_BENCH := scripts/gen_scan_tb.py tb/models/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard $(FLOW_MACROS)/sram2p_*.sv))

.PHONY: scan-sim scan-sim-lane scan-sim-top vt-share flow-check port-clocks
scan-sim: scan-sim-lane scan-sim-top

# benches on the routed netlists, each traced against its netlist and chain list
$(CHECK_BUILD)/zdec_lane/scan_sim/scan_tb.f: $(FLOW_BUILD)/zdec_lane/final.v \
		$(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec_lane --netlist $< \
		--chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

$(CHECK_BUILD)/zdec/scan_sim/scan_tb.f: $(FLOW_BUILD)/zdec/final.v $(FLOW_BUILD)/zdec_lane/final.v \
		$(FLOW_BUILD)/zdec/reports/scan_chains.txt $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec --netlist $< \
		--chains $(FLOW_BUILD)/zdec/reports/scan_chains.txt \
		--lane-netlist $(FLOW_BUILD)/zdec_lane/final.v \
		--lane-chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

scan-sim-lane: $(CHECK_BUILD)/zdec_lane/scan_sim/scan_tb.f
	@$(call scan_shift,$(<D))

scan-sim-top: $(CHECK_BUILD)/zdec/scan_sim/scan_tb.f
	@$(call scan_shift,$(<D))

# threshold mix of every level and of the whole design
VT_LANE_DEF ?= $(FLOW_BUILD)/zdec_lane/final.def
VT_TOP_DEF ?= $(FLOW_BUILD)/zdec/final.def

vt-share: $(VT_LANE_DEF) $(VT_TOP_DEF)
	$(PYTHON) scripts/check_vt_share.py --lane $(VT_LANE_DEF) --top $(VT_TOP_DEF)

# faults and slack of each routed level against the pending list
FLOW_CHECKS := $(foreach level,zdec_lane zdec,$(FLOW_BUILD)/$(level)/final.def)

flow-check: $(FLOW_CHECKS)
	$(PYTHON) scripts/check_flow.py --pending signoff/pending \
		$(foreach level,zdec_lane zdec,$(level)$(GRADE)=$(FLOW_BUILD)/$(level)/reports/final.checks.txt)

# clock arrival at the registers on data port paths of each routed level, one corner a session
PORT_CLOCK_REPORTS := $(foreach level,zdec_lane zdec,$(foreach corner,ss ff,$(FLOW_BUILD)/$(level)/reports/port_clocks_$(corner).txt))

$(FLOW_BUILD)/%/reports/port_clocks_ss.txt $(FLOW_BUILD)/%/reports/port_clocks_ff.txt &: $(FLOW_BUILD)/%/final.def scripts/port_clocks.tcl
	$(call layout_script,$(call flow_env,$*) PORT_CLOCKS_LEVEL=$* PORT_CLOCKS_CORNER=ss,scripts/port_clocks.tcl,$(FLOW_BUILD)/$*/port_clocks_ss.log)
	$(call layout_script,$(call flow_env,$*) PORT_CLOCKS_LEVEL=$* PORT_CLOCKS_CORNER=ff,scripts/port_clocks.tcl,$(FLOW_BUILD)/$*/port_clocks_ff.log)

port-clocks: $(PORT_CLOCK_REPORTS)
	@for report in $^; do echo "$$report"; cat "$$report"; done

# spare cells of each level on every stage's DEF from global placement on, held to the places and masters
# recorded at detailed placement; global placement's DEF is from before legalization
SPARE_STAGES := placed cts global_route route final
spare_check = $(PYTHON) scripts/check_spares.py $(1) $(2) --record $(3) $(if $(FLOW_GRADE),--grade $(FLOW_GRADE))

.PHONY: spare-check spare-check-fails
spare-check: $(FLOW_BUILD)/zdec_lane/final.def $(FLOW_BUILD)/zdec/final.def
	@status=0; \
	for level in zdec_lane zdec; do \
	  $(call spare_check,$$level,$(FLOW_BUILD)/$$level/global_place.def,$(FLOW_BUILD)/$$level/reports/spares.txt) \
	    --unplaced || status=1; \
	  for stage in $(SPARE_STAGES); do \
	    $(call spare_check,$$level,$(FLOW_BUILD)/$$level/$$stage.def,$(FLOW_BUILD)/$$level/reports/spares.txt) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# the check must fail on a copy of the routed lane with one spare moved, one removed and one resized
SPARE_BAD := $(CHECK_BUILD)/spare_check

spare-check-fails: $(FLOW_BUILD)/zdec_lane/final.def
	@mkdir -p $(SPARE_BAD)
	@sed -E -e 's/^( *- spare_grid0_nand0 [^(]*\( )[0-9]+ /\11080 /' -e '/^ *- spare_grid1_inv1 /d' \
	  -e 's/^( *- spare_grid2_xor0 )XOR2x2_/\1XOR2x1_/' $< > $(SPARE_BAD)/zdec_lane_bad.def
	@if $(call spare_check,zdec_lane,$(SPARE_BAD)/zdec_lane_bad.def,$(FLOW_BUILD)/zdec_lane/reports/spares.txt) \
	    > $(SPARE_BAD)/check.log; then \
	  cat $(SPARE_BAD)/check.log; echo "the spare check passed a bad DEF"; exit 1; \
	fi
	@cat $(SPARE_BAD)/check.log
	@grep -q 'spare_grid0_nand0 is at' $(SPARE_BAD)/check.log && grep -q 'spare_grid1_inv1 is missing' $(SPARE_BAD)/check.log \
	  && grep -q 'spare_grid2_xor0 is XOR2x1' $(SPARE_BAD)/check.log \
	  || { echo "the spare check missed a fault of the bad DEF"; exit 1; }
	@echo "spare check fails on the bad DEF, as it must"

# static IR drop of the lane and the top added per rail; the top's is read at its grid over each lane's
# pin straps and at its own cells, because its sign-off run ties each lane's current to the strap centres
# (see signoff/pending). The resistances are those of that run: M5 0.463 and M6 0.38 ohms a square on
# 0.12 and 0.288 um straps, via5_6 at 11.8 ohms a cut over 16 cuts, via6_7 at 8.2 over 21. The 1.2 GHz
# grade's straps over the lanes are 0.416 um wide, with via5_6 over 12 cuts and via6_7 over 35
IR_LANE_REPORT ?= build/signoff/zdec_lane$(GRADE)/report.json
IR_TOP_REPORT ?= build/signoff/zdec$(GRADE)/report.json
IR_OHMS_base := --strap-ohms 3.8583 --grid-ohms 1.3194 --strap-via-ohms 0.7375 --grid-via-ohms 0.3905
IR_OHMS_1200 := --strap-ohms 3.8583 --grid-ohms 0.9135 --strap-via-ohms 0.9833 --grid-via-ohms 0.2343

.PHONY: ir-sum
ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT) --tables $(dir $(IR_TOP_REPORT))ir \
		--top-def $(FLOW_BUILD)/zdec/final.def --lane-def $(FLOW_BUILD)/zdec_lane/final.def \
		$(IR_OHMS_$(or $(FLOW_GRADE),base))

# flat timing of the top with every lane's netlist and parasitics, a session for each mode and corner
include tools/flat.mk

FLAT_BUILD ?= $(CHECK_BUILD)/flat
FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/zdec/final.v
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/zdec/final.spef
FLAT_LANE_NETLIST ?= $(FLOW_BUILD)/zdec_lane/final.v
FLAT_LANE_SPEF ?= $(FLOW_BUILD)/zdec_lane/final.spef
FLAT_PENDING ?= signoff/pending
FLAT_SDC_PREFIX ?= constraints/zdec$(GRADE)_
FLAT_LANE_SDC_PREFIX ?= constraints/zdec_lane$(GRADE)_
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner)/summary.txt))

# every session runs, so that one failure still shows the others' figures
.PHONY: flat-timing
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_BUILD)/$${mode}_$${corner}; \
	    mkdir -p $$out && rm -f $$out/summary.txt; \
	    echo "flat timing $$mode $$corner"; \
	    $(call flat_timer,FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_PLACED_TOP=0 \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	      FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_MACROS=$(FLOW_MACROS) \
	      FLAT_SDC=$(FLAT_SDC_PREFIX)$$mode.sdc FLAT_LANE_SDC=$(FLAT_LANE_SDC_PREFIX)$$mode.sdc,$$out/flat.log) \
	      || status=1; \
	  done; \
	done; \
	$(PYTHON) scripts/check_flat_timing.py --pending $(FLAT_PENDING) --key flat_timing$(GRADE) $(FLAT_SUMMARIES) || status=1; \
	exit $$status

# sign-off's DRC samples windows of the die; further draws with other seeds, each into its own folder,
# and the share of windows that all draws together have covered
DRC_SEEDS_LANE ?= $(shell seq 1 40)
DRC_SEEDS_TOP ?= 1 2 3 4
DRC_SEED_JOBS ?= 4
DRC_SEED_BUILD ?= $(CHECK_BUILD)/drcseed
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: drc-seeds drc-windows
drc-seeds:
	@for seed in $(DRC_SEEDS_LANE); do \
	  $(SIGNOFF) run signoff/zdec_lane.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	    --out $(DRC_SEED_BUILD)/lane_s$$seed > $(DRC_SEED_BUILD)/lane_s$$seed.out 2>&1; \
	  tail -n 1 $(DRC_SEED_BUILD)/lane_s$$seed.out; \
	done
	@for seed in $(DRC_SEEDS_TOP); do \
	  $(SIGNOFF) run signoff/zdec.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	    --out $(DRC_SEED_BUILD)/top_s$$seed > $(DRC_SEED_BUILD)/top_s$$seed.out 2>&1; \
	  tail -n 1 $(DRC_SEED_BUILD)/top_s$$seed.out; \
	done

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --gds $(FLOW_BUILD)/zdec_lane/final.gds \
		build/signoff/zdec_lane/drc $(wildcard $(DRC_SEED_BUILD)/lane_s*/drc)
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --gds $(FLOW_BUILD)/zdec/final.gds --outline $(FLOW_BUILD)/zdec/final.def \
		build/signoff/zdec/drc $(wildcard $(DRC_SEED_BUILD)/top_s*/drc)

# the settings start against a fall of presetn, on the routed top with its delays at one corner. It
# reads the layout where it lies and builds none, so that it never starts a layout run. A stamp holds
# the inputs' hashes, and a missing input fails.
START_EDGE_NETLIST ?= $(FLOW_BUILD)/zdec/final.v
START_EDGE_SPEF ?= $(FLOW_BUILD)/zdec/final.spef
START_EDGE_LANE_VIEWS ?= $(FLOW_LANE_VIEWS)
START_EDGE_CORNER ?= ss
START_EDGE_SDC ?= constraints/zdec$(GRADE)_func.sdc
START_EDGE_BUILD ?= $(CHECK_BUILD)/start_edge
START_EDGE_ARGS ?=
STA ?= sta
START_EDGE_SDF := $(START_EDGE_BUILD)/zdec_$(START_EDGE_CORNER).sdf
START_EDGE_INPUTS := $(START_EDGE_NETLIST) $(START_EDGE_SPEF) $(START_EDGE_LANE_VIEWS)/zdec_lane_$(START_EDGE_CORNER).lib \
	$(START_EDGE_SDC) scripts/write_sdf.tcl
START_EDGE_BENCH := scripts/gen_start_edge_tb.py scripts/gen_scan_tb.py rtl/common/zdec_pkg.sv tb/start_edge/zdec_start_edge_tb.sv \
	tb/start_edge/zdec_lane_stub.sv

.PHONY: start-edge start-edge-stamp-force

$(START_EDGE_BUILD)/inputs.sha256: start-edge-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(START_EDGE_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a cell arc of zero delay is one that the timer left out of its delay calculation
$(START_EDGE_SDF): $(START_EDGE_BUILD)/inputs.sha256
	SDF_NETLIST=$(START_EDGE_NETLIST) SDF_SPEF=$(START_EDGE_SPEF) SDF_LANE_VIEWS=$(START_EDGE_LANE_VIEWS) SDF_SDC=$(START_EDGE_SDC) \
	  SDF_CORNER=$(START_EDGE_CORNER) SDF_OUT=$@ $(STA) -no_init -no_splash -exit scripts/write_sdf.tcl \
	  > $(START_EDGE_BUILD)/sdf.log 2>&1 || { tail -n 20 $(START_EDGE_BUILD)/sdf.log; rm -f $@; exit 1; }
	@grep -E '^Found [0-9]+ (unannotated|partially)' $(START_EDGE_BUILD)/sdf.log
	@zero=$$(grep -c -E 'IOPATH [^(]*\(0\.0000::0\.0000\)' $@); \
	if [ "$$zero" -ne 0 ]; then echo "$@: $$zero cell arcs of zero delay"; rm -f $@; exit 1; fi

$(START_EDGE_BUILD)/start_edge_tb.f: $(START_EDGE_BUILD)/inputs.sha256 $(START_EDGE_BENCH)
	$(PYTHON) scripts/gen_start_edge_tb.py --netlist $(START_EDGE_NETLIST) --out $(@D)

start-edge: $(START_EDGE_SDF) $(START_EDGE_BUILD)/start_edge_tb.f
	@$(call start_edge_sim,$(START_EDGE_BUILD),$(START_EDGE_SDF),$(START_EDGE_ARGS))

# the bench on the RTL; START_EDGE_SWAP puts copies in place of RTL files of the same name
START_EDGE_RTL_BUILD ?= $(CHECK_BUILD)/start_edge_rtl
START_EDGE_SWAP ?=

.PHONY: start-edge-rtl
start-edge-rtl:
	$(PYTHON) scripts/gen_start_edge_tb.py --rtl tb/zdec_tb.f --out $(START_EDGE_RTL_BUILD) $(if $(START_EDGE_SWAP),--swap $(START_EDGE_SWAP))
	@$(call start_edge_rtl_sim,$(START_EDGE_RTL_BUILD),$(START_EDGE_ARGS))
