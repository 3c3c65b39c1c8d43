# Reset sweeps of the testbench on the routed netlists, with their delays at the slow corner and the cells'
# timing checks on. The lanes run as netlists with delays of their own.

SWEEP_TOP ?= $(TOP_RESULTS)
SWEEP_LANE ?= $(LANE)
SWEEP_CONSTRAINTS ?= $(TOP_CONSTRAINTS)
SWEEP_PLUSARGS ?=
RESET_SWEEP_DIR = $(BUILD)/reset_sweep
SWEEP_CORNER = slow_1p08V_125C

.PHONY: reset-sweep reset-sweep-video reset-sweep-axil reset-sweep-rtl

reset-sweep: reset-sweep-video reset-sweep-axil

# delays of each level, the top with the lanes as macros
sweep_delays_env = LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(1)" LIBERTY_FILES="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(2)" \
  UNCHECKED_PINS=SCD

$(RESET_SWEEP_DIR)/ornel_pf.sdf $(RESET_SWEEP_DIR)/arrival.args &: $(SWEEP_TOP)/6_final.v \
  $(SWEEP_TOP)/parasitics/$(SWEEP_CORNER).spef $(SWEEP_LANE)/views/ornel_lane.lef $(SWEEP_LANE)/views/ornel_lane_slow.lib \
  $(wildcard $(SWEEP_CONSTRAINTS)/*) scripts/write_sdf.tcl scripts/pin_loads.tcl
	$(call run_extraction,scripts/write_sdf.tcl,$(RESET_SWEEP_DIR)/logs/sdf_ornel_pf.log,\
	  $(call sweep_delays_env,$(SWEEP_LANE)/views/ornel_lane.lef,$(SWEEP_LANE)/views/ornel_lane_slow.lib) \
	  DESIGN=ornel_pf NETLIST=$(SWEEP_TOP)/6_final.v SPEF=$(SWEEP_TOP)/parasitics/$(SWEEP_CORNER).spef \
	  SDC_FILE=$(SWEEP_CONSTRAINTS)/func.sdc SDF_FILE=$(RESET_SWEEP_DIR)/ornel_pf.sdf EXEMPT_PATTERN='*sync_meta*' \
	  DROP_CELLTYPES=ornel_lane ARRIVAL_FILE=$(RESET_SWEEP_DIR)/arrival.args ARRIVAL_CLOCKS="clk_core clk_vid")
	grep -E '^(cells left out|checks removed|timing checks removed|mean arrival)' $(RESET_SWEEP_DIR)/logs/sdf_ornel_pf.log

$(RESET_SWEEP_DIR)/ornel_lane.sdf: $(SWEEP_LANE)/6_final.v $(SWEEP_LANE)/parasitics/$(SWEEP_CORNER).spef \
  $(wildcard constraints/ornel_lane/*) scripts/write_sdf.tcl scripts/pin_loads.tcl
	$(call run_extraction,scripts/write_sdf.tcl,$(RESET_SWEEP_DIR)/logs/sdf_ornel_lane.log,$(call sweep_delays_env) \
	  DESIGN=ornel_lane NETLIST=$(SWEEP_LANE)/6_final.v SPEF=$(SWEEP_LANE)/parasitics/$(SWEEP_CORNER).spef \
	  SDC_FILE=constraints/ornel_lane/func.sdc SDF_FILE=$@ EXEMPT_PATTERN= DROP_CELLTYPES= ARRIVAL_FILE= ARRIVAL_CLOCKS=)
	grep -E '^checks removed' $(RESET_SWEEP_DIR)/logs/sdf_ornel_lane.log

# Probes of the bench, named after the routed flops and their nets: free_ptr, the AXI registers that the
# core reads, and a register clock of each domain. A missing register fails the goal.
SWEEP_FLOPS = $(RESET_SWEEP_DIR)/flops.txt

# $(call probe_bus,REGISTER,WIDTH[,PIN]): the register's bits, most significant first, as their nets or as
# one pin of each flop
define probe_bus
$$(bus=""; for i in $$(seq $$(($(2) - 1)) -1 0); do \
  if [ -z "$(3)" ]; then grep -q -F "wire \\$(1)[$$i] ;" $(SWEEP_TOP)/6_final.v || { echo MISSING; exit; }; name="\\$(1)[$$i] "; \
  else name="$$(grep -m 1 -F "\\$(1)[$$i]\$$" $(SWEEP_FLOPS) || echo MISSING) .$(3)"; fi; \
  bus="$$bus$${bus:+, }dut.$$name"; done; echo "{$$bus}")
endef

# $(call probe_flop,REGISTER,PIN)
probe_flop = dut.$$(grep -m 1 -F "\\$(1)$$" $(SWEEP_FLOPS) || echo MISSING) .$(2)

$(RESET_SWEEP_DIR)/reset_sweep_probes.svh: $(SWEEP_TOP)/6_final.v
	mkdir -p $(@D)
	grep -o '^ sg13g2_s\?df[a-z0-9_]* \\[^ ]*\$$[^ ]*' $< | awk '{print $$2}' > $(SWEEP_FLOPS)
	set -e; { \
	  echo "\`define SWEEP_FREE_PTR $(call probe_bus,u_egress.free_ptr,10)"; \
	  echo "\`define SWEEP_FREE_PTR_NEXT $(call probe_bus,u_egress.free_ptr,10,D)"; \
	  echo "\`define SWEEP_FREE_PTR_CLOCK $(call probe_flop,u_egress.free_ptr[0],CLK)"; \
	  echo "\`define SWEEP_REGISTER_CLOCK $(call probe_flop,u_registers.budget_q[0],CLK)"; \
	  echo "\`define SWEEP_REGISTER_NEXT {$(call probe_bus,u_registers.budget_q,8,D), $(call probe_bus,u_registers.run_q,5,D), \
	    $(call probe_bus,u_registers.frame_base_q,24,D), $(call probe_bus,u_registers.width_tiles_q,8,D), \
	    $(call probe_bus,u_registers.height_tiles_q,8,D)}"; \
	  echo "\`define SWEEP_CORE_CLOCK $(call probe_flop,u_scheduler.u_budget.balance[0],CLK)"; \
	  echo "\`define SWEEP_BUDGET $(call probe_bus,u_registers.budget_q,8)"; \
	  echo "\`define SWEEP_RUN $(call probe_bus,u_registers.run_q,5)"; \
	  echo "\`define SWEEP_FRAME_BASE $(call probe_bus,u_registers.frame_base_q,24)"; \
	  echo "\`define SWEEP_WIDTH_TILES $(call probe_bus,u_registers.width_tiles_q,8)"; \
	  echo "\`define SWEEP_HEIGHT_TILES $(call probe_bus,u_registers.height_tiles_q,8)"; \
	} > $@.new
	! grep MISSING $@.new
	mv $@.new $@

SWEEP_LANES = 0 1 2 3
SWEEP_INPUTS = $(RESET_SWEEP_DIR)/ornel_pf.sdf $(RESET_SWEEP_DIR)/ornel_lane.sdf $(RESET_SWEEP_DIR)/arrival.args \
  $(RESET_SWEEP_DIR)/reset_sweep_probes.svh tests/gate/ornel_pf_reset_sweep.f tb/ornel_tb.sv tb/ornel_ref_pkg.sv

# $(call reset_sweep,RUN,TITLE): the run fails on an exit status other than 0, a delay file not annotated, a
# bench failure, or a log without the sweep's summary or the bench's verdict
define reset_sweep
	mkdir -p $(RESET_SWEEP_DIR)
	start=$$(date +%s); status=0; \
	$(TIMED_SIMULATOR) -f tests/gate/ornel_pf_reset_sweep.f +incdir+$(RESET_SWEEP_DIR) --top ornel_tb \
	  $(SWEEP_LANE)/6_final.v $(SWEEP_TOP)/6_final.v $(call annotate_delays,$(RESET_SWEEP_DIR)/ornel_pf.sdf,ornel_tb.dut) \
	  $(foreach lane,$(SWEEP_LANES),$(call annotate_delays,$(RESET_SWEEP_DIR)/ornel_lane.sdf,ornel_tb.dut.\g_lane[$(lane)].u_lane)) \
	  $(call timing_check_report,$(RESET_SWEEP_DIR)/$(1).violations) $(call simulation_threads,$(THREADS)) \
	  $$(cat $(RESET_SWEEP_DIR)/arrival.args) +test=$(1) $(SWEEP_PLUSARGS) > $(RESET_SWEEP_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	annotated=0; $(call check_annotation,$(RESET_SWEEP_DIR)/$(1).log,$(RESET_SWEEP_DIR)/ornel_pf.sdf $(RESET_SWEEP_DIR)/ornel_lane.sdf) \
	  > $(RESET_SWEEP_DIR)/$(1).annotation || annotated=1; \
	grep -E '^(reset sweep|BENCH)' $(RESET_SWEEP_DIR)/$(1).log | head -8; \
	summary=$$(grep -E '^reset sweep [a-zA-Z]+: [0-9]+ of [0-9]+ offsets' $(RESET_SWEEP_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ $$annotated -eq 0 ] && grep -qx 'BENCH PASS' $(RESET_SWEEP_DIR)/$(1).log \
	  && ! grep -q 'BENCH FAIL' $(RESET_SWEEP_DIR)/$(1).log && [ -n "$$summary" ] \
	  && echo "$$summary" | awk '{ split($$0, a, /: /); split(a[2], n, / /); exit !(n[1] == n[3] && n[1] > 0) }'; then \
	  echo "$(2) PASS in $$seconds s: $$summary, log in $(RESET_SWEEP_DIR)/$(1).log"; \
	else \
	  cat $(RESET_SWEEP_DIR)/$(1).annotation | grep -v ': annotated'; \
	  echo "$(2) FAIL in $$seconds s: exit status $$status, $$(grep -m 1 'BENCH FAIL' $(RESET_SWEEP_DIR)/$(1).log || echo 'no bench failure'), log in $(RESET_SWEEP_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

reset-sweep-video: $(SWEEP_INPUTS)
	$(call reset_sweep,reset_sweep_video,RESET SWEEP VIDEO)

reset-sweep-axil: $(SWEEP_INPUTS)
	$(call reset_sweep,reset_sweep_axil,RESET SWEEP AXI)

# both sweeps on the RTL without delays, with probes of the RTL's registers
RESET_SWEEP_RTL_DIR = $(RESET_SWEEP_DIR)/rtl

reset-sweep-rtl:
	rm -rf $(RESET_SWEEP_RTL_DIR) && mkdir -p $(RESET_SWEEP_RTL_DIR)
	cp tests/cases/reset_sweep_rtl_probes.svh $(RESET_SWEEP_RTL_DIR)/reset_sweep_probes.svh
	$(call build_bench,tests/cases/mbist_fault.f,$(RESET_SWEEP_RTL_DIR),+define+RESET_SWEEP_PROBES +incdir+$(RESET_SWEEP_RTL_DIR))
	for run in reset_sweep_video reset_sweep_axil; do \
	  $(RESET_SWEEP_RTL_DIR)/obj/Vornel_tb +test=$$run > $(RESET_SWEEP_RTL_DIR)/$$run.log 2>&1; \
	  grep -E '^reset sweep' $(RESET_SWEEP_RTL_DIR)/$$run.log | tail -1; \
	  if grep -qx 'BENCH PASS' $(RESET_SWEEP_RTL_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(RESET_SWEEP_RTL_DIR)/$$run.log; then \
	    echo "$$run on the RTL: PASS"; else echo "$$run on the RTL: FAIL, log in $(RESET_SWEEP_RTL_DIR)/$$run.log"; exit 1; fi; \
	done

