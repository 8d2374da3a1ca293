ECO_BASE ?= $(FLOW_BUILD)/zdec
ECO_BUILD ?= $(FLOW_BUILD)/zdec_eco
ECO_PINS ?= pins/zdec_eco.pins
ECO_SDC := constraints/zdec_eco_func.sdc
ECO_LANE_GDS ?= $(FLOW_BUILD)/zdec_lane/final.gds
ECO_THREADS ?=

eco_env = FLOW_OUT=$(ECO_BUILD) FLOW_NETLIST=$(ECO_BASE)/final.v FLOW_SDC=$(ECO_SDC) FLOW_MACROS=$(FLOW_MACROS) \
	FLOW_LANE_VIEWS=$(FLOW_LANE_VIEWS) ECO_PINS=$(ECO_PINS)

.PHONY: eco eco-route
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
eco-route: $(ECO_BUILD)/final.def

$(ECO_BUILD)/stamps/eco.sha256: $(ECO_BASE)/final.odb $(ECO_BASE)/reports/scan_chains.txt $(ECO_PINS) $(ECO_SDC) \
		eco/eco.tcl eco/settings.tcl eco/streams.tcl $(wildcard tools/route_hook.tcl tools/eco_hook.tcl) flow/zdec/settings.tcl flow/common/pins.tcl \
		flow/common/finish.tcl flow/common/spares.tcl flow/common/decap.tcl $(FLOW_LAYOUT_COMMON) flow-stamp-force
	$(call flow_stamp,$(eco_env))

# the stage reads the base's database where it lies; the chains keep their order, so their list is the base's
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(ECO_BUILD)/stamps/eco.sha256
	@mkdir -p $(ECO_BUILD)/reports
	ln -sf $(abspath $(ECO_BASE)/final.odb) $(ECO_BUILD)/base.odb
	cp $(ECO_BASE)/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt
	@echo "eco zdec"
	@$(call layout_script,$(eco_env) ECO_THREADS=$(ECO_THREADS),eco/eco.tcl,$(ECO_BUILD)/eco.log)

# GDS through the base's merge, with the routed lane as a child cell
$(ECO_BUILD)/stamps/gds.sha256: $(ECO_BUILD)/final.def $(ECO_LANE_GDS) $(FLOW_LANE_VIEWS)/zdec_lane.lef flow/merge_gds.py \
		flow-stamp-force
	$(call flow_stamp,$(FLOW_KIT_LEFS) $(FLOW_CELL_GDS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out=$@ \
		-rd lyt=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(FLOW_KIT_LEFS) $(FLOW_LANE_VIEWS)/zdec_lane.lef" \
		-rd gds="$(FLOW_CELL_GDS) $(ECO_LANE_GDS)" -rd black_boxes="sram2p_*" > $(ECO_BUILD)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }

# the wall pins' layers lose the notch's obstruction at the wall, so no wire may reach past it
.PHONY: eco-notch-check
eco-notch-check: $(ECO_BUILD)/final.def
	$(PYTHON) eco/notch_wires.py $<

# the router's check of the notch wall on the written DEF, whose outline makes the notch an obstruction
# on every layer again (the stage routes with it pulled back on the pin layers)
.PHONY: eco-wall-check
eco-wall-check: $(ECO_BUILD)/final.def
	FLOW_OUT=$(ECO_BUILD) FLOW_LANE_VIEWS=$(FLOW_LANE_VIEWS) WALL_DEF=$< \
		openroad -exit -no_init eco/wall_drc.tcl > $(ECO_BUILD)/wall_drc.log 2>&1 \
		|| { tail -n 5 $(ECO_BUILD)/wall_drc.log; exit 1; }
	@grep '^wall check' $(ECO_BUILD)/wall_drc.log

# flat timing of the revision: its top with every lane's netlist and parasitics, against its own
# constraints by mode
.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/final.v -o $(ECO_BUILD)/final.spef flat-timing \
		FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef \
		FLAT_SDC_PREFIX=constraints/zdec_eco_ FLAT_BUILD=$(CHECK_BUILD)/flat_eco

# hand-off views of the revision, as the base's: GDS, abstract, Liberty a corner, netlist, parasitics and
# constraints by mode
ECO_HANDOFF := $(FLOW_BUILD)/handoff_eco
ECO_HANDOFF_FILES := $(ECO_HANDOFF)/zdec.gds $(ECO_HANDOFF)/zdec.lef $(ECO_HANDOFF)/zdec.v $(ECO_HANDOFF)/zdec.spef \
	$(ECO_HANDOFF)/zdec_lane.v $(ECO_HANDOFF)/zdec_lane.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/zdec_$(corner).lib) \
	$(ECO_HANDOFF)/zdec_func.sdc $(ECO_HANDOFF)/zdec_shift.sdc

.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_FILES)

$(ECO_HANDOFF)/zdec.lef $(ECO_HANDOFF)/zdec_ss.lib &: $(ECO_BUILD)/final.def flow/common/views.tcl flow/zdec/views.tcl \
		scripts/lef_outline.py
	$(call flow_stage,zdec,views,$(eco_env) FLOW_CORNER=ss FLOW_VIEWS=$(ECO_HANDOFF),views_eco_ss)
	$(PYTHON) scripts/lef_outline.py --def $(ECO_BUILD)/final.def --layers M7 $(ECO_HANDOFF)/zdec.lef

$(ECO_HANDOFF)/zdec_%.lib: $(ECO_BUILD)/final.def flow/common/views.tcl flow/zdec/views.tcl
	$(call flow_stage,zdec,views,$(eco_env) FLOW_CORNER=$* FLOW_VIEWS=$(ECO_HANDOFF),views_eco_$*)

$(ECO_HANDOFF)/zdec.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/zdec.v $(ECO_HANDOFF)/zdec.spef &: $(ECO_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final.v $(ECO_HANDOFF)/zdec.v
	cp $(ECO_BUILD)/final.spef $(ECO_HANDOFF)/zdec.spef

$(ECO_HANDOFF)/zdec_lane.v $(ECO_HANDOFF)/zdec_lane.spef &: $(FLOW_BUILD)/zdec_lane/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/zdec_lane/final.v $(ECO_HANDOFF)/zdec_lane.v
	cp $(FLOW_BUILD)/zdec_lane/final.spef $(ECO_HANDOFF)/zdec_lane.spef

$(ECO_HANDOFF)/zdec_%.sdc: constraints/zdec_eco_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the project's checks on the revision: its flow reports, pins, the notch wall, scan shift, equivalence
# and port clocks, each on the revision's files by name, so that no layout is remade for them
ECO_CHECKS := $(CHECK_BUILD)/eco_checks
ECO_EQUIV := $(ECO_CHECKS)/equiv

$(ECO_CHECKS)/scan_sim/scan_tb.f: $(ECO_BUILD)/final.def $(FLOW_BUILD)/zdec_lane/final.def $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec --netlist $(ECO_BUILD)/final.v \
		--chains $(ECO_BUILD)/reports/scan_chains.txt \
		--lane-netlist $(FLOW_BUILD)/zdec_lane/final.v \
		--lane-chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

# the reference is the base's, from the frozen RTL; the netlist is the revision's, less the scan outputs,
# with the base's synthesis stages as hints
$(ECO_EQUIV)/in/ref.v: $(EQUIV_TOP)/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

$(ECO_EQUIV)/in/net.v: $(ECO_BUILD)/final.def tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(FLOW_BUILD)/zdec/synth/stages $(@D)/stages
	$(PYTHON) tools/equiv/drop_ports.py --top zdec --port scan_out $(ECO_BUILD)/final.v $@

$(ECO_EQUIV)/job.yaml: tools/equiv/zdec.yaml
	@mkdir -p $(@D)
	@$(call equiv_job,$<,$@)

$(ECO_BUILD)/reports/port_clocks_ss.txt $(ECO_BUILD)/reports/port_clocks_ff.txt &: $(ECO_BUILD)/final.def \
		scripts/port_clocks.tcl
	$(call layout_script,$(eco_env) PORT_CLOCKS_LEVEL=zdec PORT_CLOCKS_CORNER=ss,scripts/port_clocks.tcl,$(ECO_BUILD)/port_clocks_ss.log)
	$(call layout_script,$(eco_env) PORT_CLOCKS_LEVEL=zdec PORT_CLOCKS_CORNER=ff,scripts/port_clocks.tcl,$(ECO_BUILD)/port_clocks_ff.log)

.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.def $(FLOW_BUILD)/zdec_lane/final.def $(ECO_CHECKS)/scan_sim/scan_tb.f \
		$(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/net.v $(ECO_EQUIV)/job.yaml $(ECO_BUILD)/reports/port_clocks_ss.txt
	$(PYTHON) scripts/check_flow.py --pending signoff/pending zdec_eco=$(ECO_BUILD)/reports/final.checks.txt
	$(PYTHON) scripts/check_floorplan.py zdec --def $(ECO_BUILD)/final.def --pins $(ECO_PINS) --only pin-order
	$(PYTHON) eco/notch_wires.py $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_spares.py zdec $(ECO_BUILD)/final.def --record $(ECO_BASE)/reports/spares.txt
	$(MAKE) --no-print-directory eco-wall-check
	@$(call scan_shift,$(ECO_CHECKS)/scan_sim)
	@$(call equiv_run,$(ECO_EQUIV))
	@$(MAKE) --no-print-directory start-edge START_EDGE_NETLIST=$(ECO_BUILD)/final.v START_EDGE_SPEF=$(ECO_BUILD)/final.spef \
		START_EDGE_SDC=$(ECO_SDC) START_EDGE_BUILD=$(CHECK_BUILD)/start_edge_eco
	@for report in $(ECO_BUILD)/reports/port_clocks_ss.txt $(ECO_BUILD)/reports/port_clocks_ff.txt; do echo "$$report"; cat "$$report"; done
