MECO_BUILD := build/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := eco/meco/rtl.patch $(wildcard eco/meco/tb.patch)
MECO_DESIGN := designs/zdec_meco.json
MECO_CONFIG := signoff/zdec_meco.toml

.PHONY: meco-src meco-bench meco-mutants meco-stamp-force
meco-src: $(MECO_SRC)/patched

# the copy is redone only when a file of rtl/ or tb/ or a patch changes in content
$(MECO_BUILD)/stamps/src.sha256: meco-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(sort $(shell find rtl tb -type f)) $(MECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# fuzz and offsets are refused too, because either means that the frozen tree has moved under the patch
$(MECO_SRC)/patched: $(MECO_BUILD)/stamps/src.sha256
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	@for file in $(MECO_PATCHES); do \
	  echo "patch $$file"; \
	  patch -d $(MECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file > $(MECO_BUILD)/patch.log 2>&1; \
	  status=$$?; \
	  cat $(MECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz' $(MECO_BUILD)/patch.log; then \
	    echo "$$file does not apply cleanly"; exit 1; \
	  fi; \
	done
	touch $@

# the revision's sources from the design file, then the bench's own list less its RTL
$(MECO_BUILD)/bench.f: $(MECO_SRC)/patched $(MECO_DESIGN)
	{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(MECO_DESIGN); \
	  grep -v '^rtl/' $(MECO_SRC)/tb/zdec_tb.f | sed 's|^tb/|$(MECO_SRC)/tb/|'; } > $@

MECO_JOBS ?= 4

meco-bench: meco-src
	$(SIGNOFF) run $(MECO_CONFIG) -j $(MECO_JOBS) --only lock,design,bench,coverage --out build/signoff/zdec_meco.bench

meco-mutants: meco-src
	$(SIGNOFF) run $(MECO_CONFIG) -j $(MECO_JOBS) --only mutants --out build/signoff/zdec_meco.mutants

include tools/meco.mk

# the metal-only revision: the stage on the base's routed top, with the patched RTL as its reference
MECO_BASE := $(FLOW_BUILD)/zdec

meco_env = FLOW_OUT=$(MECO_LAYOUT) FLOW_NETLIST=$(MECO_BASE)/final.v FLOW_SDC=constraints/zdec_func.sdc \
	FLOW_MACROS=$(FLOW_MACROS) FLOW_LANE_VIEWS=$(FLOW_LANE_VIEWS)

.PHONY: meco meco-route meco-checks meco-flat-timing
meco: $(MECO_LAYOUT)/final.def $(MECO_LAYOUT)/final.gds
meco-route: $(MECO_LAYOUT)/final.def

# the gate of the base that decodes a STATUS read, whose name changes with every synthesis
$(MECO_LAYOUT)/status_decode.txt: $(MECO_BASE)/final.v eco/status_decode.py
	@mkdir -p $(@D)
	$(PYTHON) eco/status_decode.py $< > $@.new
	mv $@.new $@

$(MECO_LAYOUT)/stamps/meco.sha256: $(MECO_BASE)/final.odb $(MECO_BASE)/reports/scan_chains.txt eco/meco.tcl \
		eco/meco_edit.tcl eco/meco_wires.py eco/streams.tcl flow/common/scan.tcl flow/common/finish.tcl $(FLOW_LAYOUT_COMMON) \
		flow/zdec/settings.tcl $(MECO_LAYOUT)/status_decode.txt flow-stamp-force
	$(call flow_stamp,$(meco_env))

$(MECO_LAYOUT)/final.odb $(MECO_LAYOUT)/final.def $(MECO_LAYOUT)/final.v $(MECO_LAYOUT)/final.spef &: \
		$(MECO_LAYOUT)/stamps/meco.sha256
	@mkdir -p $(MECO_LAYOUT)/reports
	ln -sf $(abspath $(MECO_BASE)/final.odb) $(MECO_LAYOUT)/base.odb
	cp $(MECO_BASE)/reports/scan_chains.txt $(MECO_LAYOUT)/reports/scan_chains.txt
	@echo "meco zdec"
	@$(call layout_script,$(meco_env),eco/meco.tcl,$(MECO_LAYOUT)/meco.log)
	$(PYTHON) eco/meco_wires.py --base $(MECO_BASE)/final.def --revision $(MECO_LAYOUT)/final.def \
		--changed $(MECO_LAYOUT)/reports/changed_nets.txt --report $(MECO_LAYOUT)/reports/wires.txt

$(MECO_LAYOUT)/stamps/gds.sha256: $(MECO_LAYOUT)/final.def $(FLOW_BUILD)/zdec_lane/final.gds $(FLOW_LANE_VIEWS)/zdec_lane.lef \
		flow/merge_gds.py flow-stamp-force
	$(call flow_stamp,$(FLOW_KIT_LEFS) $(FLOW_CELL_GDS))

$(MECO_LAYOUT)/final.gds: $(MECO_LAYOUT)/stamps/gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(MECO_LAYOUT)/final.def -rd out=$@ \
		-rd lyt=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(FLOW_KIT_LEFS) $(FLOW_LANE_VIEWS)/zdec_lane.lef" \
		-rd gds="$(FLOW_CELL_GDS) $(FLOW_BUILD)/zdec_lane/final.gds" -rd black_boxes="sram2p_*" > $(MECO_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 20 $(MECO_LAYOUT)/gds.log; exit 1; }


# the revision's checks, each on its files by name: flow reports, pin order, spares, scan shift through
# every chain (the stopped flop lengthens one), port clocks, equivalence with the patched RTL and flat timing
MECO_CHECKS := $(CHECK_BUILD)/meco_checks

$(MECO_CHECKS)/scan_sim/scan_tb.f: $(MECO_LAYOUT)/final.def $(FLOW_BUILD)/zdec_lane/final.def $(SCAN_BENCH)
	$(PYTHON) scripts/gen_scan_tb.py --top zdec --netlist $(MECO_LAYOUT)/final.v \
		--chains $(MECO_LAYOUT)/reports/scan_chains.txt \
		--lane-netlist $(FLOW_BUILD)/zdec_lane/final.v \
		--lane-chains $(FLOW_BUILD)/zdec_lane/reports/scan_chains.txt --macros $(FLOW_MACROS) --out $(@D)

$(MECO_LAYOUT)/reports/port_clocks_ss.txt $(MECO_LAYOUT)/reports/port_clocks_ff.txt &: $(MECO_LAYOUT)/final.def \
		scripts/port_clocks.tcl
	$(call layout_script,$(meco_env) PORT_CLOCKS_LEVEL=zdec PORT_CLOCKS_CORNER=ss,scripts/port_clocks.tcl,$(MECO_LAYOUT)/port_clocks_ss.log)
	$(call layout_script,$(meco_env) PORT_CLOCKS_LEVEL=zdec PORT_CLOCKS_CORNER=ff,scripts/port_clocks.tcl,$(MECO_LAYOUT)/port_clocks_ff.log)

meco-checks: $(MECO_LAYOUT)/final.def $(MECO_CHECKS)/scan_sim/scan_tb.f $(MECO_LAYOUT)/reports/port_clocks_ss.txt
	$(SIGNOFF) run $(MECO_CONFIG) --early $(MECO_LAYOUT)/final.def
	$(PYTHON) scripts/check_flow.py --pending signoff/pending zdec_meco=$(MECO_LAYOUT)/reports/final.checks.txt
	$(PYTHON) scripts/check_floorplan.py zdec --def $(MECO_LAYOUT)/final.def --only pin-order
	$(PYTHON) scripts/check_spares.py zdec $(MECO_LAYOUT)/final.def --record $(MECO_BASE)/reports/spares.txt \
		--renamed $(MECO_LAYOUT)/reports/spares_used.txt
	@cat $(MECO_LAYOUT)/reports/wires.txt | grep -v '^outside'
	@$(call scan_shift,$(MECO_CHECKS)/scan_sim)
	@$(MAKE) --no-print-directory meco-equiv
	@$(MAKE) --no-print-directory start-edge START_EDGE_NETLIST=$(MECO_LAYOUT)/final.v START_EDGE_SPEF=$(MECO_LAYOUT)/final.spef \
		START_EDGE_BUILD=$(CHECK_BUILD)/start_edge_meco
	@for report in $(MECO_LAYOUT)/reports/port_clocks_ss.txt $(MECO_LAYOUT)/reports/port_clocks_ff.txt; do echo "$$report"; cat "$$report"; done

# flat timing of the revision: its top with every lane's netlist and parasitics, against the base's
# constraints by mode
meco-flat-timing: $(MECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory -o $(MECO_LAYOUT)/final.v -o $(MECO_LAYOUT)/final.spef flat-timing \
		FLAT_TOP_NETLIST=$(MECO_LAYOUT)/final.v FLAT_TOP_SPEF=$(MECO_LAYOUT)/final.spef \
		FLAT_BUILD=$(CHECK_BUILD)/flat_meco

# hand-off views of the revision, as the base's
MECO_HANDOFF := $(FLOW_BUILD)/handoff_meco
MECO_HANDOFF_FILES := $(MECO_HANDOFF)/zdec.gds $(MECO_HANDOFF)/zdec.lef $(MECO_HANDOFF)/zdec.v $(MECO_HANDOFF)/zdec.spef \
	$(MECO_HANDOFF)/zdec_lane.v $(MECO_HANDOFF)/zdec_lane.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(MECO_HANDOFF)/zdec_$(corner).lib) \
	$(MECO_HANDOFF)/zdec_func.sdc $(MECO_HANDOFF)/zdec_shift.sdc

.PHONY: handoff-meco
handoff-meco: $(MECO_HANDOFF_FILES)

$(MECO_HANDOFF)/zdec.lef $(MECO_HANDOFF)/zdec_ss.lib &: $(MECO_LAYOUT)/final.def flow/common/views.tcl flow/zdec/views.tcl \
		scripts/lef_outline.py
	$(call flow_stage,zdec,views,$(meco_env) FLOW_CORNER=ss FLOW_VIEWS=$(MECO_HANDOFF),views_meco_ss)
	$(PYTHON) scripts/lef_outline.py --def $(MECO_LAYOUT)/final.def --layers M7 $(MECO_HANDOFF)/zdec.lef

$(MECO_HANDOFF)/zdec_%.lib: $(MECO_LAYOUT)/final.def flow/common/views.tcl flow/zdec/views.tcl
	$(call flow_stage,zdec,views,$(meco_env) FLOW_CORNER=$* FLOW_VIEWS=$(MECO_HANDOFF),views_meco_$*)

$(MECO_HANDOFF)/zdec.gds: $(MECO_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(MECO_HANDOFF)/zdec.v $(MECO_HANDOFF)/zdec.spef &: $(MECO_LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $(MECO_LAYOUT)/final.v $(MECO_HANDOFF)/zdec.v
	cp $(MECO_LAYOUT)/final.spef $(MECO_HANDOFF)/zdec.spef

$(MECO_HANDOFF)/zdec_lane.v $(MECO_HANDOFF)/zdec_lane.spef &: $(FLOW_BUILD)/zdec_lane/final.def
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/zdec_lane/final.v $(MECO_HANDOFF)/zdec_lane.v
	cp $(FLOW_BUILD)/zdec_lane/final.spef $(MECO_HANDOFF)/zdec_lane.spef

$(MECO_HANDOFF)/zdec_%.sdc: constraints/zdec_%.sdc
	@mkdir -p $(@D)
	cp $< $@
