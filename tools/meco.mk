# the revision's bench runs in the four-state simulator, on the patched copy of rtl/ and tb/
.PHONY: meco-bench-four-state
meco-bench-four-state: $(MECO_BUILD)/bench.f
	@mkdir -p $(MECO_BUILD)/poppy
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(MECO_DESIGN) > $(MECO_BUILD)/poppy/runs.txt
	@while read -r arguments; do \
	  log=$(MECO_BUILD)/poppy/$$(echo "$$arguments" | tr -c 'a-z0-9\n' '_').log; \
	  $(POPPY) sim -f $(MECO_BUILD)/bench.f --top zdec_tb --seed 1 --threads $(CHECK_THREADS) \
	    --build-threads $(CHECK_THREADS) --cache $(MECO_BUILD)/poppy/cache $$arguments +period_ns=0.952 > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "four-state $$arguments: $${last:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -n 20 $$log; exit 1; fi; \
	done < $(MECO_BUILD)/poppy/runs.txt

# the patched RTL synthesized as the base's top, with the lane as a black box: the reference of the
# revision's netlist for sign-off's equivalence check
MECO_LAYOUT := $(FLOW_BUILD)/zdec_meco
MECO_TOP_SOURCES := $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(ZDEC_TOP_RTL) rtl/lane/zdec_lane.sv) \
	$(MECO_SRC)/rtl/top/zdec_stop_flag.sv
MECO_SYNTH_ARGS := top zdec sdc constraints/zdec_func.sdc out $(MECO_LAYOUT)/synth blackbox zdec_lane \
	files "$(MECO_TOP_SOURCES)"

.PHONY: meco-synth
meco-synth: $(MECO_LAYOUT)/synth/synth.v

$(MECO_LAYOUT)/synth/inputs.sha256: $(MECO_SRC)/patched synth-stamp-force
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo '$(MECO_SYNTH_ARGS)'; sha256sum $(SYNTH_SCRIPT) constraints/zdec_func.sdc $(MECO_TOP_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_LAYOUT)/synth/synth.v: $(MECO_LAYOUT)/synth/inputs.sha256
	@rm -f $@
	$(GATESYN) $(SYNTH_SCRIPT) $(MECO_SYNTH_ARGS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the project's equivalence step: the revision's routed netlist against the patched RTL, with the stages of
# the patched RTL's synthesis as hints (with the base's stages, whose names follow the unpatched RTL, the
# search ran out of its budget undecided)
MECO_EQUIV := $(CHECK_BUILD)/meco_checks/equiv

$(MECO_EQUIV)/in/ref.v: $(MECO_SRC)/patched
	@mkdir -p $(@D)
	$(GATESYN) ref --top zdec $(EQUIV_REF_ARGS) --blackbox zdec_lane \
		--findings $(MECO_EQUIV)/ref.findings -o $@ $(MECO_TOP_SOURCES) > $(MECO_EQUIV)/ref.log 2>&1 \
		|| { tail -n 20 $(MECO_EQUIV)/ref.log; exit 1; }

$(MECO_EQUIV)/in/net.v: $(MECO_LAYOUT)/final.def $(MECO_LAYOUT)/synth/synth.v tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(MECO_LAYOUT)/synth/stages $(@D)/stages
	$(PYTHON) tools/equiv/drop_ports.py --top zdec --port scan_out $(MECO_LAYOUT)/final.v $@

$(MECO_EQUIV)/job.yaml: tools/equiv/zdec.yaml
	@mkdir -p $(@D)
	@$(call equiv_job,$<,$@)

.PHONY: meco-equiv
meco-equiv: $(MECO_EQUIV)/in/ref.v $(MECO_EQUIV)/in/net.v $(MECO_EQUIV)/job.yaml
	@$(call equiv_run,$(MECO_EQUIV))
