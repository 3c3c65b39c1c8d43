# cell growth of each level from its synthesized netlist to its final database

GROWTH ?= $(BUILD)/growth
GROWTH_OPENROAD = openroad -no_init -exit
GROWTH_LEVELS = ornel_lane ornel_pf
growth_block_lefs_ornel_pf = $(LANE)/views/ornel_lane.lef

.PHONY: cell-growth

cell-growth: $(addprefix $(GROWTH)/,$(addsuffix .txt,$(GROWTH_LEVELS)))

# The netlists and databases are read as they stand and are not named as prerequisites, so that the
# report never starts a stage of the flow. A missing file stops the script.
$(GROWTH)/%.txt: FORCE
	mkdir -p $(@D)
	env DEF_FILE=$(BUILD)/$*/6_final.def NETLIST=$(BUILD)/$*/synth/synth.v BLOCK_LEFS="$(growth_block_lefs_$*)" \
	  REPORT_FILE=$@ $(GROWTH_OPENROAD) scripts/cell_growth.tcl > $(GROWTH)/$*.log 2>&1 || { tail -20 $(GROWTH)/$*.log; exit 1; }
	cat $@
