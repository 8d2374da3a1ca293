EQCHECK ?= eqcheck
GATESYN ?= gatesyn
PYTHON ?= python3

EQUIV_BUILD := $(or $(CHECK_BUILD),$(FLOW_BUILD))
EQUIV_LANE := $(EQUIV_BUILD)/zdec_lane/equiv
EQUIV_TOP := $(EQUIV_BUILD)/zdec/equiv

# slow corner cells of every Vt, as synthesis reads them
EQUIV_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
EQUIV_CELL_LIBS := $(realpath $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(firstword $(wildcard $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
EQUIV_SRAM_MODELS := $(sort $(wildcard macros/sram2p_*.sv))
EQUIV_REF_ARGS := $(addprefix --lib ,$(EQUIV_CELL_LIBS)) --remove-port scan_out

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

# reference from the RTL, with the SRAMs and the lane as black boxes
$(EQUIV_LANE)/in/ref.v: $(ZDEC_LANE_RTL) $(EQUIV_SRAM_MODELS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top zdec_lane $(EQUIV_REF_ARGS) $(addprefix --blackbox ,$(basename $(notdir $(EQUIV_SRAM_MODELS)))) \
		--findings $(EQUIV_LANE)/ref.findings -o $@ $^ > $(EQUIV_LANE)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_LANE)/ref.log; exit 1; }

$(EQUIV_TOP)/in/ref.v: $(ZDEC_TOP_RTL) rtl/lane/zdec_lane.sv
	@mkdir -p $(@D)
	$(GATESYN) ref --top zdec $(EQUIV_REF_ARGS) --blackbox zdec_lane \
		--findings $(EQUIV_TOP)/ref.findings -o $@ $^ > $(EQUIV_TOP)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_TOP)/ref.log; exit 1; }

# routed netlists, less the scan outputs
$(EQUIV_LANE)/in/net.v: $(FLOW_BUILD)/zdec_lane/final.v tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	$(PYTHON) tools/equiv/drop_ports.py --top zdec_lane --port scan_out $< $@

# the top also takes its synthesis stages as hints
$(EQUIV_TOP)/in/net.v: $(FLOW_BUILD)/zdec/final.v tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(FLOW_BUILD)/zdec/synth/stages $(@D)/stages
	$(PYTHON) tools/equiv/drop_ports.py --top zdec --port scan_out $< $@

# job file from a template: template, job
equiv_job = libs=$$(printf "'%s', " $(EQUIV_CELL_LIBS)); \
	sed "s|@LIBERTY@|[$${libs%, }]|" $(1) > $(2)

$(EQUIV_LANE)/job.yaml: tools/equiv/zdec_lane.yaml
	@mkdir -p $(@D)
	@$(call equiv_job,$<,$@)

$(EQUIV_TOP)/job.yaml: tools/equiv/zdec.yaml
	@mkdir -p $(@D)
	@$(call equiv_job,$<,$@)

# The checker refuses a working folder reached through a link (build is one), so it runs from the
# physical folder. Only exit 0 is a pass, because a real difference can also end as no answer.
equiv_run = rm -f $(1)/report.json $(1)/difference.vcd; \
	( cd -P $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); \
	status=$$?; \
	verdict=$$(grep -o -E 'Verdict: [A-Z-]+' $(1)/eqcheck.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(1)/eqcheck.log | cut -c 1-600; exit 1; fi

equiv-lane: $(EQUIV_LANE)/in/ref.v $(EQUIV_LANE)/in/net.v $(EQUIV_LANE)/job.yaml
	@$(call equiv_run,$(EQUIV_LANE))

equiv-top: $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/net.v $(EQUIV_TOP)/job.yaml
	@$(call equiv_run,$(EQUIV_TOP))
