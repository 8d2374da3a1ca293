LAYPNR ?= laypnr
CHECK_THREADS ?= 4

# one session of the flat timing script: environment, log
flat_timer = $(1) $(LAYPNR) -threads $(CHECK_THREADS) -exit -no_init scripts/flat_timing.tcl > $(2) 2>&1 \
	|| { tail -n 20 $(2); false; }
