LAYPNR ?= laypnr

# one layout stage in laypnr: level, stage script, environment, log name (default the stage)
flow_stage = @mkdir -p $(FLOW_BUILD)/$(1) && echo "laypnr $(1)/$(2)" && \
	$(3) $(LAYPNR) -exit flow/$(1)/$(2).tcl > $(FLOW_BUILD)/$(1)/$(or $(4),$(2)).log 2>&1 \
	|| { tail -n 20 $(FLOW_BUILD)/$(1)/$(or $(4),$(2)).log; exit 1; }

# a read-only script on a level's databases: environment, script, log
layout_script = $(1) $(LAYPNR) -exit $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
