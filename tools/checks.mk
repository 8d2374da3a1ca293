LAYPNR ?= laypnr
POPPY ?= poppy
CHECK_THREADS ?= 4

# netlist with scan written from a placed database: database, netlist
scan_netlist = SCAN_DB=$(1) SCAN_NETLIST=$(2) $(LAYPNR) -exit scripts/write_scan_netlist.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

# gate-level shift run of a generated bench folder, passing only on exit 0 with the bench's own verdict
scan_shift = $(POPPY) sim -f $(1)/scan_tb.f --top scan_tb -nospecify --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^chain [0-9]+ length' $(1)/sim.log; \
	verdict=$$(grep -o -E 'SCAN (PASS|FAIL).*' $(1)/sim.log | tail -n 1); \
	echo "$(1): $${verdict:-no verdict} (exit $$status)"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^SCAN PASS'; then grep -v -i warning $(1)/sim.log | tail -n 20; exit 1; fi
