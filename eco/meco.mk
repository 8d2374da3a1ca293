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

$(MECO_LAYOUT)/stamps/meco.sha256: $(MECO_BASE)/final.odb $(MECO_BASE)/reports/scan_chains.txt eco/meco.tcl \
		eco/meco_edit.tcl eco/meco_wires.py eco/streams.tcl flow/common/scan.tcl flow/common/finish.tcl $(FLOW_LAYOUT_COMMON) \
		flow/zdec/settings.tcl flow-stamp-force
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

