# targets that sign-off does not measure, on the routed levels

# these goals read the lane's routed views, as the top's stages from the clock tree on do
ifneq ($(filter targets targets-faults shift-edges% hold-buffers% flat-timing% ir-drop%,$(MAKECMDGOALS)),)
LANE_VIEWS_FROM = 6_final
endif

CHECKS ?= $(BUILD)/checks
TARGET_STA = sta -no_init -exit
TARGET_OPENROAD = openroad -no_init -exit
LANE_FINAL = $(LANE)/6_final.odb $(LANE)/6_final.spef
TOP_FINAL = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_STAMP)
FLAT_MODES = func mbist capture shift

.PHONY: targets targets-faults shift-edges shift-edges-lane shift-edges-top shift-edges-fault hold-buffers \
  hold-buffers-lane hold-buffers-top hold-buffers-fault flat-timing flat-timing-lane flat-timing-top \
  flat-timing-fault ir-drop ir-drop-lane ir-drop-top ir-drop-fault route-overflow route-overflow-fault

targets: shift-edges hold-buffers flat-timing ir-drop route-overflow
targets-faults: shift-edges-fault hold-buffers-fault flat-timing-fault ir-drop-fault route-overflow-fault

# the per-mode and per-load goals below are patterns, which make never applies to a phony target

# $(call run_target,COMMAND,LOG,ENVIRONMENT,FIRST LINE SHOWN)
define run_target
	mkdir -p $(dir $(2))
	env $(3) $(1) > $(2) 2>&1; status=$$?; sed -n '/$(4)/,$$p' $(2); exit $$status
endef

# $(call expect_failure,COMMAND,LOG,ENVIRONMENT,FIRST LINE SHOWN,FAIL LINE)
define expect_failure
	mkdir -p $(dir $(2))
	if env $(3) $(1) > $(2) 2>&1; then sed -n '/$(4)/,$$p' $(2); echo "passed a damaged input"; exit 1; fi
	sed -n '/$(4)/,$$p' $(2)
	grep -q '^$(5)' $(2)
endef

# the flow's parasitics, one file a corner; sign-off's parasitics/ folder can stand in for either
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/parasitics
FLAT_LANE_NETLIST ?= $(LANE)/6_final.v
FLAT_LANE_SPEF ?= $(LANE)/parasitics
flat_lane_env = DESIGN=ornel_lane NETLIST=$(FLAT_LANE_NETLIST) SPEF=$(FLAT_LANE_SPEF) LANE_NETLIST= LANE_SPEF= \
  SDC_DIR=constraints/ornel_lane
flat_top_env = DESIGN=ornel_pf NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) SDC_DIR=$(TOP_CONSTRAINTS)

# shift clock edges
SHIFT_SEPARATION_NS = 7.0
# the lane's own tree gets the 3 ns left between phases 10 ns apart
SHIFT_SPREAD_NS = 3.0
# the ring counter of the phase generator runs on the test clock and holds no shift data
SHIFT_EXEMPT = u_phase_gen.ring_q*
shift_env = SHIFT_SEPARATION_NS=$(SHIFT_SEPARATION_NS) SHIFT_EXEMPT="$(SHIFT_EXEMPT)"

# each corner in a session of its own, on that corner's parasitics of both levels
shift-edges: shift-edges-lane shift-edges-top

shift-edges-lane: $(LANE_FINAL)
	$(call run_target,$(TARGET_STA) scripts/shift_edges.tcl,$(CHECKS)/shift_edges_lane.log,$(flat_lane_env) \
	  MODES=shift WORK_DIR=$(CHECKS)/shift_edges_lane $(shift_env) SHIFT_SPREAD_NS=$(SHIFT_SPREAD_NS) SHIFT_CLOCKS=1,^clock insertion)

shift-edges-top: $(LANE_FINAL) $(TOP_FINAL)
	$(call run_target,$(TARGET_STA) scripts/shift_edges.tcl,$(CHECKS)/shift_edges_top.log,$(flat_top_env) \
	  MODES=shift WORK_DIR=$(CHECKS)/shift_edges_top $(shift_env) SHIFT_SPREAD_NS= SHIFT_CLOCKS=5,^clock insertion)

# must fail on a top whose first AXI register is clocked from the test clock net
shift-edges-fault: $(LANE_FINAL) $(TOP_FINAL)
	mkdir -p $(CHECKS)/fault
	tclsh scripts/damage.tcl moved_clock $(TOP_RESULTS)/6_final.v $(CHECKS)/fault/moved_clock.v
	$(call expect_failure,$(TARGET_STA) scripts/shift_edges.tcl,$(CHECKS)/shift_edges_fault.log,$(flat_top_env) \
	  NETLIST=$(CHECKS)/fault/moved_clock.v MODES=shift WORK_DIR=$(CHECKS)/shift_edges_fault $(shift_env) SHIFT_SPREAD_NS= \
	  SHIFT_CLOCKS=5,^clock insertion,SHIFT EDGES FAIL)

# global-route overflow, after the first route, the incremental route behind repair and antenna repair
# the ECO's log holds its own routes, and the planted fault then goes into a copy of it
TOP_ROUTE_DATABASE ?= $(TOP_RESULTS)/5_global_route.odb
TOP_ROUTE_LOG ?= $(TOP_RESULTS)/logs/5_global_route.log
ROUTE_FAULT_DATABASE ?= $(LANE)/5_global_route.odb
ROUTE_FAULT_LOG ?= $(LANE)/logs/5_global_route.log
ROUTE_LOGS = $(LANE)/logs/5_global_route.log $(TOP_ROUTE_LOG)
route_env = ROUTE_DONE_LINE='$(ROUTE_DONE_LINE)' ROUTE_OVERFLOW_LINE='$(ROUTE_OVERFLOW_LINE)'

route-overflow: $(LANE)/5_global_route.odb $(TOP_ROUTE_DATABASE)
	env $(route_env) scripts/route_overflow.sh $(ROUTE_LOGS)

# must fail on the lane's log with one overflow line added
route-overflow-fault: $(ROUTE_FAULT_DATABASE)
	mkdir -p $(CHECKS)/fault
	cp $(ROUTE_FAULT_LOG) $(CHECKS)/fault/overflow_route.log
	echo '$(ROUTE_OVERFLOW_LINE) 1 gcell edges exceed the adjusted capacity by 1 tracks' >> $(CHECKS)/fault/overflow_route.log
	if env $(route_env) scripts/route_overflow.sh $(CHECKS)/fault/overflow_route.log; then echo "passed a damaged input"; exit 1; fi

# hold repair cells
HOLD_LIMIT_PCT = 10
hold_env = HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)"

hold-buffers: hold-buffers-lane hold-buffers-top

hold-buffers-lane: $(LANE_FINAL)
	$(call run_target,$(TARGET_OPENROAD) scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_lane.log,$(hold_env) \
	  DEF_FILE=$(LANE)/6_final.def,^hold cells of)

hold-buffers-top: $(LANE_FINAL) $(TOP_FINAL)
	$(call run_target,$(TARGET_OPENROAD) scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_top.log,$(hold_env) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LANE)/views/ornel_lane.lef" DEF_FILE=$(TOP_RESULTS)/6_final.def,^hold cells of)

# must fail on a lane with 3,000 more delay cells named as the hold repair names them
hold-buffers-fault: $(LANE_FINAL)
	mkdir -p $(CHECKS)/fault
	tclsh scripts/damage.tcl hold_cells $(LANE)/6_final.def $(CHECKS)/fault/hold_cells.def
	$(call expect_failure,$(TARGET_OPENROAD) scripts/hold_buffers.tcl,$(CHECKS)/hold_buffers_fault.log,$(hold_env) \
	  DEF_FILE=$(CHECKS)/fault/hold_cells.def,^hold cells of,HOLD BUFFERS FAIL)

# timing of each level read flat, every mode at both corners

flat-timing: flat-timing-lane flat-timing-top
flat-timing-lane: $(addprefix flat-timing-lane-,$(FLAT_MODES))
flat-timing-top: $(addprefix flat-timing-top-,$(FLAT_MODES))

# also the insertion delay and skew of each clock in the mode
flat-timing-lane-%: $(LANE_FINAL)
	$(call run_target,$(TARGET_STA) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_lane_$*.log,$(flat_lane_env) \
	  MODES=$* WORK_DIR=$(CHECKS)/flat_timing_lane_$*,^clock insertion)

flat-timing-top-%: $(LANE_FINAL) $(TOP_FINAL)
	$(call run_target,$(TARGET_STA) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_top_$*.log,$(flat_top_env) \
	  MODES=$* WORK_DIR=$(CHECKS)/flat_timing_top_$*,^clock insertion)

# must fail on a lane whose parasitics load one bilinear register's net with a thousand times its capacitance
flat-timing-fault: $(LANE_FINAL)
	mkdir -p $(CHECKS)/fault
	tclsh scripts/damage.tcl loaded_net $(LANE)/6_final.spef $(CHECKS)/fault/loaded_net.spef
	$(call expect_failure,$(TARGET_STA) scripts/flat_timing.tcl,$(CHECKS)/flat_timing_fault.log,$(flat_lane_env) \
	  SPEF=$(CHECKS)/fault/loaded_net.spef MODES=func WORK_DIR=$(CHECKS)/flat_timing_fault,^flat timing of,FLAT TIMING FAIL)

# static IR drop under the peak and the shift loads
IR_TOTAL_PCT = 2.0
IR_ACTIVITY = $(CHECKS)/ir/peak.saif
ir_env = RESULT_DIR=$(CHECKS)/ir IR_TOTAL_PCT=$(IR_TOTAL_PCT) ACTIVITY_FILE=$(IR_ACTIVITY)
ir_lane_env = $(ir_env) DESIGN=ornel_lane DEF_FILE=$(LANE)/6_final.def SPEF_FILE=$(LANE)/6_final.spef \
  SDC_DIR=constraints/ornel_lane ACTIVITY_SCOPE='ornel_tb/dut/g_lane[0].u_lane' BLOCK_LEFS= BLOCK_LIBS= LANE_FIGURES= \
  IR_LIMIT_PCT=$(shell sed -n 's/^ir_drop_pct = //p' signoff/ornel_lane.limits.toml)
ir_top_env = $(ir_env) DESIGN=ornel_pf DEF_FILE=$(TOP_RESULTS)/6_final.def SPEF_FILE=$(TOP_RESULTS)/6_final.spef \
  SDC_DIR=$(TOP_CONSTRAINTS) ACTIVITY_SCOPE=ornel_tb/dut BLOCK_LEFS=$(LANE)/views/ornel_lane.lef \
  BLOCK_LIBS=$(LANE)/views/ornel_lane_typical.lib \
  IR_LIMIT_PCT=$(shell sed -n 's/^ir_drop_pct = //p' signoff/ornel_pf.limits.toml)

.PHONY: ir-drop-fault-straps ir-drop-fault-activity

ir-drop: ir-drop-lane ir-drop-top
ir-drop-lane: ir-drop-lane-peak ir-drop-lane-shift
ir-drop-top: ir-drop-top-peak ir-drop-top-shift

# The testbench's peak run on both final netlists gives the toggles of every net. The lanes share the work
# evenly under this load, so lane 0 stands for all four.
$(IR_ACTIVITY): $(LANE_FINAL) $(TOP_FINAL) | $(call bench_list,ornel_pf_gate_mbist)
	mkdir -p $(dir $@)
	rm -f $(CHECKS)/ir/peak_run.saif
	$(NETLIST_SIMULATOR) -f $(call bench_list,ornel_pf_gate_mbist) $(LANE)/6_final.v $(TOP_RESULTS)/6_final.v +test=peak \
	  $(call write_activity,$(CHECKS)/ir/peak_run.saif,$(THREADS)) > $(CHECKS)/ir/peak_run.log 2>&1; \
	  grep '^BENCH' $(CHECKS)/ir/peak_run.log; grep -q '^BENCH PASS' $(CHECKS)/ir/peak_run.log
	mv $(CHECKS)/ir/peak_run.saif $@

ir-drop-lane-peak ir-drop-top-peak: $(IR_ACTIVITY)

ir-drop-lane-%: $(LANE_FINAL)
	$(call run_target,$(TARGET_OPENROAD) scripts/ir_loads.tcl,$(CHECKS)/ir_drop_lane_$*.log,$(ir_lane_env) LOAD=$*,^activity of\|^static IR drop)

# the lane's own power and drop come from its run
ir-drop-top-%: $(LANE_FINAL) $(TOP_FINAL) | ir-drop-lane-%
	$(call run_target,$(TARGET_OPENROAD) scripts/ir_loads.tcl,$(CHECKS)/ir_drop_top_$*.log,$(ir_top_env) LOAD=$* \
	  LANE_FIGURES=$(CHECKS)/ir/ornel_lane_$*.figures,^activity of\|^static IR drop)

ir-drop-fault: ir-drop-fault-straps ir-drop-fault-activity

# must fail on a lane whose VDD straps on TopMetal1 are cut but for the westmost
ir-drop-fault-straps: $(LANE_FINAL) $(IR_ACTIVITY)
	mkdir -p $(CHECKS)/fault
	tclsh scripts/damage.tcl cut_straps $(LANE)/6_final.def $(CHECKS)/fault/cut_straps.def
	$(call expect_failure,$(TARGET_OPENROAD) scripts/ir_loads.tcl,$(CHECKS)/ir_drop_fault.log,$(ir_lane_env) LOAD=peak \
	  DEF_FILE=$(CHECKS)/fault/cut_straps.def RESULT_DIR=$(CHECKS)/ir_fault,^static IR drop,IR DROP FAIL)

# must fail on an activity file cut off inside lane 0, as a run that stopped early leaves it
ir-drop-fault-activity: $(LANE_FINAL) $(IR_ACTIVITY)
	mkdir -p $(CHECKS)/fault
	head -n $$(( $$(grep -n 'INSTANCE g_lane..0' $(IR_ACTIVITY) | cut -d: -f1) + 5000 )) $(IR_ACTIVITY) > $(CHECKS)/fault/short_run.saif
	$(call expect_failure,$(TARGET_OPENROAD) scripts/ir_loads.tcl,$(CHECKS)/ir_drop_fault_activity.log,$(ir_lane_env) \
	  LOAD=peak ACTIVITY_FILE=$(CHECKS)/fault/short_run.saif RESULT_DIR=$(CHECKS)/ir_fault,^activity of,IR DROP FAIL)
