# synthesis of each unit alone, for the size breakdown of both levels

UNITS = $(BUILD)/units
UNITS_LANE_VIEWS ?= $(LANE)/views

.PHONY: unit-cells

# Each unit: module, instances in its level, then its clock ports with their periods in ns. A unit without a
# clock port is timed from a virtual clock of the level's period.
unit_tags = ornel_lane_tags 1 clk:7.5
unit_prefetch = ornel_lane_prefetch 1 clk:7.5
unit_queue = ornel_lane_queue 1 clk:7.5
unit_stepper = ornel_lane_stepper 1 clk:7.5
unit_step_vector = ornel_lane_step_vector 4
unit_fill_route = ornel_lane_fill_route 1 clk:7.5
unit_cache = ornel_lane_cache 1 clk:7.5
unit_bilinear = ornel_lane_bilinear 1 clk:7.5
unit_accum = ornel_lane_accum 1 clk:7.5
unit_norm = ornel_lane_norm 1 clk:7.5
unit_outfifo = ornel_lane_outfifo 1 clk:7.5
unit_mbist = ornel_lane_mbist 1 clk:7.5
unit_lane_gate = ornel_clock_gate 2 clk:7.5
unit_control = ornel_lane_control 1 clk:7.5
unit_cache_bank = ornel_sram_2p 4 clk_a:7.5 clk_b:7.5

unit_ingress = ornel_ingress 1 clk:7.5
unit_grid_size = ornel_grid_size 1
unit_budget = ornel_budget 1 clk:7.5
unit_dealer = ornel_dealer 1 clk:7.5
unit_fill_arbiter = ornel_fill_arbiter 1 clk:7.5
unit_collector = ornel_collector 1 clk:7.5
unit_reorder = ornel_reorder 1 clk_core:7.5 clk_vid:13.468 clk_port_b:13.468
unit_egress = ornel_egress 1 clk_vid:13.468
unit_registers = ornel_registers 1 clk:15.0
unit_mbist_seq = ornel_mbist_seq 1 clk:7.5
unit_phase_gen = ornel_phase_gen 1 clk_test:10.0
unit_clock_divider = ornel_clock_divider 1 clk:7.5
unit_clock_mux = ornel_clock_mux 15
unit_clock_buf = ornel_clock_buf 1
unit_reset_sync = ornel_reset_sync 8 clk:7.5
unit_scheduler = ornel_scheduler 1 clk:7.5
unit_reorder_bank = ornel_sram_2p 2 clk_a:7.5 clk_b:13.468

# the lane's tag widths at each parameterized unit
parameter_cache = TAG_WIDTH=37
parameter_bilinear = TAG_WIDTH=25
parameter_accum = TAG_WIDTH=20
parameter_norm = TAG_WIDTH=14

# Units that make up each level without overlap, then units that hold some of them (the lane control, the
# scheduler) or sit inside one (the SRAM wrappers). The lane is broken down inside its control and the top
# at its own instances.
LANE_UNITS = tags prefetch queue stepper step_vector fill_route cache bilinear accum norm outfifo mbist lane_gate
LANE_PARTS = control cache_bank
TOP_UNITS = scheduler fill_arbiter collector reorder egress registers mbist_seq phase_gen clock_divider \
  clock_mux clock_buf reset_sync
TOP_PARTS = ingress grid_size budget dealer reorder_bank

unit_names = $(LANE_UNITS) $(LANE_PARTS) $(TOP_UNITS) $(TOP_PARTS)
unit_module = $(word 1,$(unit_$(1)))
unit_count = $(word 2,$(unit_$(1)))
unit_clocks = $(wordlist 3,9,$(unit_$(1)))
unit_level = $(if $(filter $(1),$(LANE_UNITS) $(LANE_PARTS)),ornel_lane,ornel_pf)
unit_source = $(filter %/$(call unit_module,$(1)).sv,$(RTL_ornel_pf))
unit_files = $(if $(parameter_$(1)),$(filter-out $(call unit_source,$(1)),$(RTL_$(call unit_level,$(1)))) \
  $(UNITS)/$(1)/$(notdir $(call unit_source,$(1))),$(RTL_$(call unit_level,$(1))))
unit_period = $(if $(call unit_clocks,$(1)),$(word 2,$(subst :, ,$(firstword $(call unit_clocks,$(1))))),7.5)

# the top's own units have no lane in them, so they are read with the lane's libraries
UNIT_LIBS = $(SYNTH_LIBS_ornel_lane)
UNIT_LEFS = $(SYNTH_LEFS_ornel_lane)

# Clocks at the level's periods, the level's uncertainty, derates and port loads, the test inputs off, and
# 30% of the period outside the unit at each port. The port budget counts from a virtual clock, because it
# stands for a register on the other side. Clocks of one unit are asynchronous to each other.
# $(call unit_sdc,NAME)
define unit_sdc
	printf '%s\n' \
	  $(foreach clock,$(call unit_clocks,$(1)),"create_clock -name $(word 1,$(subst :, ,$(clock))) -period $(word 2,$(subst :, ,$(clock))) [get_ports $(word 1,$(subst :, ,$(clock)))]") \
	  "create_clock -name unit_ports -period $(call unit_period,$(1))" \
	  "source [file join [file dirname [info script]] common.sdc]" \
	  "foreach port {scan_en test_mode} {" \
	  "  set found [get_ports -quiet \$$port]" \
	  "  if {[llength \$$found] > 0} { set_case_analysis 0 \$$found }" \
	  "}" \
	  "set_input_delay -clock unit_ports -max [expr {0.3 * $(call unit_period,$(1))}] [all_inputs -no_clocks]" \
	  "set_input_delay -clock unit_ports -min 0.0 [all_inputs -no_clocks]" \
	  "set_output_delay -clock unit_ports -max [expr {0.3 * $(call unit_period,$(1))}] [all_outputs]" \
	  "set_output_delay -clock unit_ports -min 0.0 [all_outputs]" \
	  $(if $(word 2,$(call unit_clocks,$(1))),"set_clock_groups -asynchronous $(foreach clock,$(call unit_clocks,$(1)),-group $(word 1,$(subst :, ,$(clock))))") \
	  > $(UNITS)/$(1)/unit.sdc
endef

# A parameterized unit is read from a copy of its source whose default is the lane's value, because the
# synthesis script takes no parameters.
# $(call unit_parameter,NAME)
define unit_parameter
	sed 's/parameter int $(word 1,$(subst =, ,$(parameter_$(1)))) = [0-9]*/parameter int $(subst =, = ,$(parameter_$(1)))/' \
	  $(call unit_source,$(1)) > $(UNITS)/$(1)/$(notdir $(call unit_source,$(1)))
	grep -q 'parameter int $(subst =, = ,$(parameter_$(1)))$$' $(UNITS)/$(1)/$(notdir $(call unit_source,$(1)))
endef

$(UNITS)/%/synth_results.rpt: $(RTL_ornel_pf) tools/synth.tcl scripts/units.mk constraints/ornel_lane/common.sdc \
  constraints/ornel_pf/common.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/$(call unit_level,$*)/common.sdc $(@D)
	$(call unit_sdc,$*)
	$(if $(parameter_$*),$(call unit_parameter,$*))
	$(call run_synthesis,$(call unit_module,$*),$(@D),$(call unit_files,$*),$(@D)/unit.sdc,$(UNIT_LIBS),$(UNIT_LEFS),)

# both levels whole, as the flow synthesizes them; the top reads the lane's views from UNITS_LANE_VIEWS
$(UNITS)/whole_ornel_lane/synth_results.rpt: $(RTL_ornel_lane) tools/synth.tcl $(call constraint_files,ornel_lane)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis,ornel_lane,$(@D),$(RTL_ornel_lane),$(SDC_ornel_lane),$(SYNTH_LIBS_ornel_lane),$(SYNTH_LEFS_ornel_lane),)

$(UNITS)/whole_ornel_pf/synth_results.rpt: $(RTL_ornel_pf) tools/synth.tcl $(call constraint_files,ornel_pf)
	test -f $(UNITS_LANE_VIEWS)/ornel_lane_slow.lib && test -f $(UNITS_LANE_VIEWS)/ornel_lane.lef
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis,ornel_pf,$(@D),$(RTL_ornel_pf),$(SDC_ornel_pf),$(filter-out $(LANE)/%,$(SYNTH_LIBS_ornel_pf)) \
	  $(UNITS_LANE_VIEWS)/ornel_lane_slow.lib,$(filter-out $(LANE)/%,$(SYNTH_LEFS_ornel_pf)) $(UNITS_LANE_VIEWS)/ornel_lane.lef,ornel_lane)

# One row a unit: cells and registers of one instance, then cells, SRAMs, lane boxes and standard-cell area
# of all its instances. SRAMs and lane boxes count as cells, and their area is left out.
# $(call unit_row,NAME,LEVEL,ROLE)
define unit_row
	awk -v name=$(1) -v level=$(2) -v role=$(3) -v module=$(or $(call unit_module,$(1)),$(2)) -v count=$(or $(call unit_count,$(1)),1) \
	  '$$1 == "cells" && NF == 2 { cells = $$2 } $$1 == "registers" { registers = $$2 } $$1 == "area" { area = $$2 } \
	   FILENAME ~ /synth_cells/ && $$3 ~ /^RM_/ { srams += $$1; macro_area += $$2 } \
	   FILENAME ~ /synth_cells/ && $$3 == "ornel_lane" { boxes += $$1; macro_area += $$2 } \
	   END { print level, role, name, module, count, cells, registers, count * cells, count * srams, count * boxes, \
	         sprintf("%.0f", count * (area - macro_area)) }' \
	  $(UNITS)/$(1)/synth_results.rpt $(UNITS)/$(1)/synth_cells.rpt >> $(UNITS)/unit_rows.txt
endef

# units that hold others, for the rows of their own logic
UNIT_HOLDERS = control:tags,prefetch,queue,stepper,step_vector,fill_route cache:cache_bank \
  scheduler:ingress,grid_size,budget,dealer reorder:reorder_bank

unit-cells: $(UNITS)/unit_cells.txt

$(UNITS)/unit_cells.txt: $(foreach name,$(unit_names) whole_ornel_lane whole_ornel_pf,$(UNITS)/$(name)/synth_results.rpt) \
  scripts/unit_table.awk
	rm -f $(UNITS)/unit_rows.txt
	$(foreach name,$(LANE_UNITS),$(call unit_row,$(name),ornel_lane,unit)$(newline))
	$(foreach name,$(LANE_PARTS),$(call unit_row,$(name),ornel_lane,part)$(newline))
	$(call unit_row,whole_ornel_lane,ornel_lane,whole)
	$(foreach name,$(TOP_UNITS),$(call unit_row,$(name),ornel_pf,unit)$(newline))
	$(foreach name,$(TOP_PARTS),$(call unit_row,$(name),ornel_pf,part)$(newline))
	$(call unit_row,whole_ornel_pf,ornel_pf,whole)
	awk -v holders='$(UNIT_HOLDERS)' -f scripts/unit_table.awk $(UNITS)/unit_rows.txt > $@
	cat $@

define newline


endef
