include tools/checks.mk

FLOW_BUILD ?= build
FLOW_MACROS ?= macros
CHECK_BUILD ?= $(FLOW_BUILD)
SCAN_BENCH := scripts/gen_scan_tb.py tb/models/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard $(FLOW_MACROS)/sram2p_*.sv))

.PHONY: scan-sim scan-sim-lane scan-sim-top vt-share
scan-sim: scan-sim-lane scan-sim-top

# placed netlists with the stitched chains
$(CHECK_BUILD)/%/placed_scan.v: $(FLOW_BUILD)/%/detail_place.odb scripts/write_scan_netlist.tcl
	@mkdir -p $(@D)
	$(call scan_netlist,$<,$@)

# benches, each traced against its netlist and chain list
$(CHECK_BUILD)/zdec_lane/scan_sim/scan_tb.f: $(CHECK_BUILD)/zdec_lane/placed_scan.v \
		$(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec_lane --netlist $< \
		--chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

$(CHECK_BUILD)/zdec/scan_sim/scan_tb.f: $(CHECK_BUILD)/zdec/placed_scan.v $(CHECK_BUILD)/zdec_lane/placed_scan.v \
		$(FLOW_BUILD)/zdec/reports/scan_chains.txt $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec --netlist $< \
		--chains $(FLOW_BUILD)/zdec/reports/scan_chains.txt \
		--lane-netlist $(CHECK_BUILD)/zdec_lane/placed_scan.v \
		--lane-chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

scan-sim-lane: $(CHECK_BUILD)/zdec_lane/scan_sim/scan_tb.f
	@$(call scan_shift,$(<D))

scan-sim-top: $(CHECK_BUILD)/zdec/scan_sim/scan_tb.f
	@$(call scan_shift,$(<D))

# threshold mix of every level and of the whole design
VT_LANE_DEF ?= $(FLOW_BUILD)/zdec_lane/placed.def
VT_TOP_DEF ?= $(FLOW_BUILD)/zdec/placed.def

vt-share: $(VT_LANE_DEF) $(VT_TOP_DEF)
	$(PYTHON) scripts/check_vt_share.py --lane $(VT_LANE_DEF) --top $(VT_TOP_DEF)
