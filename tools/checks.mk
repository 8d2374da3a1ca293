POPPY ?= poppy
CHECK_THREADS ?= 4

# gate-level shift run of a generated bench folder, passing only on exit 0 with the bench's own verdict
scan_shift = $(POPPY) sim -f $(1)/scan_tb.f --top scan_tb -nospecify --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^chain [0-9]+ length' $(1)/sim.log; \
	verdict=$$(grep -o -E 'SCAN (PASS|FAIL).*' $(1)/sim.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^SCAN PASS'; then grep -v -i warning $(1)/sim.log | tail -n 20; exit 1; fi

# four-state run of the top from unknown inputs through both resets
# XCHECK_FILES swaps in copies of sources, each for the listed file of the same name
# the reset registers are read from the listed RTL, not from the copies, so that a copy that drops a reset still fails
XCHECK_BUILD ?= $(FLOW_BUILD)/xcheck
XCHECK_FILES ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@awk -v swaps="$(XCHECK_FILES)" ' \
	  BEGIN { count = split(swaps, list, " "); for (i = 1; i <= count; i++) { name = list[i]; sub(/.*\//, "", name); by_name[name] = list[i] } } \
	  { name = $$0; sub(/.*\//, "", name); if (name in by_name) { print by_name[name]; used[name] = 1 } else print } \
	  END { for (name in by_name) if (!(name in used)) { print "xcheck: no source named " name > "/dev/stderr"; exit 1 } }' \
	  tb/zdec_xcheck_tb.f > $(XCHECK_BUILD)/sources.f
	@$(PYTHON) scripts/reset_registers.py tb/zdec_xcheck_tb.f -o $(XCHECK_BUILD)/reset_checks.sv
	@echo $(XCHECK_BUILD)/reset_checks.sv >> $(XCHECK_BUILD)/sources.f
	@$(POPPY) sim -f $(XCHECK_BUILD)/sources.f --top zdec_xcheck_tb --seed 1 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(XCHECK_BUILD)/cache > $(XCHECK_BUILD)/sim.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -o -E '^XCHECK (PASS|FAIL).*' $(XCHECK_BUILD)/sim.log | tail -n 1); \
	echo "xcheck: $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^XCHECK PASS'; then grep -v -i warning $(XCHECK_BUILD)/sim.log | tail -n 20; exit 1; fi

# gate-level run of the settings start against a fall of presetn on the routed top: bench folder, SDF,
# plusargs. The kit's models set a precision of 10 ps, so every module is put at 1 fs to keep the
# sub-picosecond steps and delays. The run passes only with exit 0, the bench's own verdict, and an
# annotation that reached every cell but the lane stubs, which have no paths.
start_edge_sim = $(POPPY) sim -f $(1)/start_edge_tb.f --top zdec_start_edge_tb --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache --timescale-override 1ns/1fs \
	+notimingchecks -sdf_port_wires -sdf max:zdec_start_edge_tb.dut=$(2) $(3) > $(1)/sim.log 2>&1; \
	status=$$?; \
	annotation=$$(grep -E '^\[sdf\]' $(1)/sim.log | tail -n 1); \
	echo "$${annotation:-no SDF annotation line}"; \
	lanes=$$(echo "$$annotation" | sed -n -E 's/.*macro shells: ([0-9]+)\/\1 matched.*/\1/p'); \
	if [ -z "$$annotation" ] || [ -z "$$lanes" ] || ! echo "$$annotation" | grep -q '(0 not found, 0 CELLTYPE mismatch)' \
	    || ! echo "$$annotation" | grep -q ' 0 unresolved)' || ! echo "$$annotation" | grep -q 'parse errors 0;' \
	    || ! echo "$$annotation" | grep -q -E "fully annotated \($$lanes partial, 0 not, 0 path rows at default\)"; then \
	  echo "$(1): the SDF did not annotate every cell"; status=1; \
	fi; \
	grep -E '^(bring-up|start flops|window):' $(1)/sim.log; \
	verdict=$$(grep -o -E 'START EDGE (PASS|FAIL).*' $(1)/sim.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^START EDGE PASS'; then \
	  grep -m 10 'MIXED' $(1)/sim.log; grep -v -i warning $(1)/sim.log | tail -n 5; exit 1; \
	fi

# the same bench on the RTL, without delays, so that the guard's own behaviour is judged: a start held back
# whole from the moment presetn falls
start_edge_rtl_sim = $(POPPY) sim -f $(1)/start_edge_tb.f --top zdec_start_edge_tb --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache --timescale-override 1ns/1fs \
	+notimingchecks $(2) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(bring-up|start flops|window):' $(1)/sim.log; \
	verdict=$$(grep -o -E 'START EDGE (PASS|FAIL).*' $(1)/sim.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^START EDGE PASS'; then \
	  grep -v -i warning $(1)/sim.log | tail -n 5; exit 1; \
	fi
