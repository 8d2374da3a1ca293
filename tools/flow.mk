LAYPNR ?= laypnr

# one layout stage in laypnr: level, stage script, environment, log name (default the stage)
flow_stage = @mkdir -p $(FLOW_BUILD)/$(1) && echo "laypnr $(1)/$(2)" && \
	$(3) $(LAYPNR) -exit flow/$(1)/$(2).tcl > $(FLOW_BUILD)/$(1)/$(or $(4),$(2)).log 2>&1 \
	|| { tail -n 20 $(FLOW_BUILD)/$(1)/$(or $(4),$(2)).log; exit 1; }
