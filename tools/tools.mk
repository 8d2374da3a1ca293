GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

ZDEC_COMMON_RTL := rtl/common/zdec_pkg.sv $(filter-out rtl/common/zdec_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ZDEC_LANE_RTL := $(ZDEC_COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
ZDEC_TOP_RTL := $(ZDEC_COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
SRAM_LIBS := macros/sram2p_128x64_tt.lib macros/sram2p_64x64_tt.lib
SRAM_LEFS := macros/sram2p_128x64.lef macros/sram2p_64x64.lef

# the top takes the lane's own Liberty once layout has written it, and a black box until then
ZDEC_LANE_LIB ?=
ifeq ($(ZDEC_LANE_LIB),)
ZDEC_TOP_SOURCES := $(ZDEC_TOP_RTL) rtl/lane/zdec_lane.sv
ZDEC_TOP_LANE := blackbox zdec_lane
else
ZDEC_TOP_SOURCES := $(ZDEC_TOP_RTL)
ZDEC_TOP_LANE := libs "$(ZDEC_LANE_LIB)"
endif

LANE_SYNTH_ARGS := top zdec_lane sdc constraints/zdec_lane$(GRADE)_func.sdc out $(FLOW_BUILD)/zdec_lane/synth \
	libs "$(SRAM_LIBS)" lefs "$(SRAM_LEFS)" files "$(ZDEC_LANE_RTL)"
LANE_SYNTH_INPUTS := $(SYNTH_SCRIPT) constraints/zdec_lane$(GRADE)_func.sdc $(SRAM_LIBS) $(SRAM_LEFS) $(ZDEC_LANE_RTL)

TOP_SYNTH_ARGS := top zdec sdc constraints/zdec$(GRADE)_func.sdc out $(FLOW_BUILD)/zdec/synth \
	$(ZDEC_TOP_LANE) files "$(ZDEC_TOP_SOURCES)"
TOP_SYNTH_INPUTS := $(SYNTH_SCRIPT) constraints/zdec$(GRADE)_func.sdc $(ZDEC_LANE_LIB) $(ZDEC_TOP_SOURCES)

.PHONY: synth synth-lane synth-top synth-stamp-force
synth: synth-lane synth-top
synth-lane: $(FLOW_BUILD)/zdec_lane/synth/synth.v
synth-top: $(FLOW_BUILD)/zdec/synth/synth.v

# content stamps: a stamp is rewritten only when the tool, the arguments or an input's content change,
# so touching a file without editing it starts no run
$(FLOW_BUILD)/zdec_lane/synth/inputs.sha256: synth-stamp-force
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo '$(LANE_SYNTH_ARGS)'; sha256sum $(LANE_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/zdec/synth/inputs.sha256: synth-stamp-force
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo '$(TOP_SYNTH_ARGS)'; sha256sum $(TOP_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/zdec_lane/synth/synth.v: $(FLOW_BUILD)/zdec_lane/synth/inputs.sha256
	@rm -f $@
	$(GATESYN) $(SYNTH_SCRIPT) $(LANE_SYNTH_ARGS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(FLOW_BUILD)/zdec/synth/synth.v: $(FLOW_BUILD)/zdec/synth/inputs.sha256
	@rm -f $@
	$(GATESYN) $(SYNTH_SCRIPT) $(TOP_SYNTH_ARGS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the bench's runs in the four-state simulator, where the RTL's concurrent assertions are checked too
POPPY ?= poppy
BENCH_DESIGN := designs/zdec.json

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p build/poppy
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) > build/poppy/runs.txt
	@while read -r arguments; do \
	  log=build/poppy/$$(echo "$$arguments" | tr -c 'a-z0-9\n' '_').log; \
	  $(POPPY) sim -f tb/zdec_tb.f --top zdec_tb --seed 1 --cache build/poppy/cache $$arguments +period_ns=0.952 > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "four-state $$arguments: $${last:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -n 20 $$log; exit 1; fi; \
	done < build/poppy/runs.txt
