THREADS ?= 4
BUILD ?= build

# kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_LIB_SLOW = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# cells that the scan flow cannot use: latches, the plain clock gate and the hold cell
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# sources and constraints by level
RTL_LANE = rtl/ornel_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
RTL_ornel_lane = $(RTL_LANE)
RTL_ornel_pf = $(RTL_LANE) $(sort $(wildcard rtl/top/*.sv))
SDC_ornel_lane = constraints/ornel_lane/func.sdc
SDC_ornel_pf = constraints/ornel_pf/func.sdc
CLOCKS_ornel_lane = clk_lane
constraint_files = $(SDC_$(1)) $(filter-out $(SDC_$(1)),$(wildcard constraints/$(1)/*))

# The lane as the top sees it: estimated from its placed database, or taken from the routed lane for the
# top's stages from the clock tree on.
LANE = $(BUILD)/ornel_lane
LANE_VIEWS_FROM ?= 4_place
ifneq ($(filter cts-top global-route-top route-top final-top final-lane views-lane-final handoff handoff-% parent-timing views-faults signoff signoff-% pictures reset-sweep%,$(MAKECMDGOALS)),)
LANE_VIEWS_FROM = 6_final
endif
LANE_VIEWS = $(LANE)/views/ornel_lane.lef $(LANE)/views/ornel_lane_slow.lib $(LANE)/views/ornel_lane_typical.lib \
  $(LANE)/views/ornel_lane_fast.lib
BLOCK_VIEWS_ornel_lane =
BLOCK_VIEWS_ornel_pf = $(LANE_VIEWS)
BLACKBOXES_ornel_pf = ornel_lane
SYNTH_LIBS_ornel_lane = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_LIBS_ornel_pf = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(LANE)/views/ornel_lane_slow.lib
SYNTH_LEFS_ornel_lane = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SYNTH_LEFS_ornel_pf = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(LANE)/views/ornel_lane.lef

FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
# $(call level_env,LEVEL,RESULT_DIR,SDC)
level_env = DESIGN=$(1) RESULT_DIR=$(abspath $(2)) THREADS=$(THREADS) SDC_FILE=$(abspath $(3)) \
  BLOCK_VIEWS="$(abspath $(BLOCK_VIEWS_$(1)))" DONT_USE="$(DONT_USE)"
flow_env = $(call level_env,$(1),$(BUILD)/$(1),$(SDC_$(1)))

# The routed top that the project's checks, the gate-level benches and the hand-off read, with its
# constraints and the sources of those benches: the flow's top and the repository's sources unless
# the caller sets them.
TOP_RESULTS ?= $(BUILD)/ornel_pf
TOP_CONSTRAINTS ?= constraints/ornel_pf
TOP_STAMP ?=
BENCH_SOURCES ?=
RESULTS_ornel_lane = $(LANE)
RESULTS_ornel_pf = $(TOP_RESULTS)
CONSTRAINTS_ornel_lane = constraints/ornel_lane
CONSTRAINTS_ornel_pf = $(TOP_CONSTRAINTS)
STAMP_ornel_lane =
STAMP_ornel_pf = $(TOP_STAMP)
result_env = $(call level_env,$(1),$(RESULTS_$(1)),$(CONSTRAINTS_$(1))/func.sdc)
result_constraints = $(CONSTRAINTS_$(1))/func.sdc $(filter-out $(CONSTRAINTS_$(1))/func.sdc,$(wildcard $(CONSTRAINTS_$(1))/*))

include tools/tools.mk
include scripts/checks.mk
include scripts/gate.mk
include scripts/unit_benches.mk
include scripts/targets.mk
include scripts/handoff.mk
include scripts/units.mk
include scripts/unit_equivalence.mk
include scripts/formal.mk
include scripts/signoff.mk
include scripts/growth.mk
include model/Makefile.model

.PHONY: all synth-lane floorplan-lane global-place-lane place-lane views-lane check-lane equivalence-lane \
  synth-top floorplan-top global-place-top place-top pictures channel-picture FORCE \
  cts-lane global-route-lane route-lane final-lane views-lane-final cts-top global-route-top route-top final-top
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: place-lane place-top

synth-lane: $(LANE)/synth/synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
global-place-lane: $(LANE)/3_global_place.odb
place-lane: $(LANE)/4_place.odb
views-lane: $(LANE_VIEWS)
synth-top: $(BUILD)/ornel_pf/synth/synth.v
floorplan-top: $(BUILD)/ornel_pf/2_floorplan.odb
global-place-top: $(BUILD)/ornel_pf/3_global_place.odb
place-top: $(BUILD)/ornel_pf/4_place.odb
pictures: doc/layout/ornel_lane.png doc/layout/ornel_pf.png
cts-lane: $(LANE)/5_cts.odb
global-route-lane: $(LANE)/5_global_route.odb
route-lane: $(LANE)/5_route.odb
final-lane: $(LANE)/6_final.gds $(LANE_VIEWS) $(LANE)/reports/6_final.figures
views-lane-final: $(LANE_VIEWS)
cts-top: $(BUILD)/ornel_pf/5_cts.odb
global-route-top: $(BUILD)/ornel_pf/5_global_route.odb
route-top: $(BUILD)/ornel_pf/5_route.odb
final-top: $(BUILD)/ornel_pf/6_final.gds $(BUILD)/ornel_pf/reports/6_final.figures

# Each stage has a stamp that changes only with the content of its inputs, so that a stage runs again only
# when a script, a constraint or the database before it has changed.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# synthesis
$(BUILD)/%/synth/inputs.sha: FORCE $$(BLOCK_VIEWS_$$*)
	$(call stamp,$(RTL_$*) tools/synth.tcl $(call constraint_files,$*) $(SYNTH_LIBS_$*) $(SYNTH_LEFS_$*),$(DONT_USE) $(BLACKBOXES_$*))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	$(call run_synthesis,$*,$(@D),$(RTL_$*),$(SDC_$*),$(SYNTH_LIBS_$*),$(SYNTH_LEFS_$*),$(BLACKBOXES_$*))

# floorplan, macros, ports, rows, power grid and scan flops
$(BUILD)/%/floorplan.sha: FORCE $$(BLOCK_VIEWS_$$*) $(BUILD)/%/synth/synth.v
	$(call stamp,$(BUILD)/$*/synth/synth.v $(FLOW_LIB) flow/steps/floorplan.tcl flow/$*/setup.tcl flow/$*/floorplan.tcl rtl/ornel_pkg.sv $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.sha
	$(call run_layout,flow/steps/floorplan.tcl,$(BUILD)/$*/logs/2_floorplan.log,$(call flow_env,$*) NETLIST=$(abspath $(BUILD)/$*/synth/synth.v))

# global placement and scan chains in placement order
$(BUILD)/%/global_place.sha: FORCE $(BUILD)/%/2_floorplan.odb
	$(call stamp,$(BUILD)/$*/2_floorplan.odb $(FLOW_LIB) flow/steps/global_place.tcl flow/$*/setup.tcl $(wildcard flow/$*/place.tcl) flow/$*/scan.tcl rtl/ornel_pkg.sv $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/global_place.sha
	$(call run_layout,flow/steps/global_place.tcl,$(BUILD)/$*/logs/3_global_place.log,$(call flow_env,$*))

# timing repair and detailed placement
$(BUILD)/%/place.sha: FORCE $(BUILD)/%/3_global_place.odb
	$(call stamp,$(BUILD)/$*/3_global_place.odb $(FLOW_LIB) flow/steps/place.tcl flow/$*/setup.tcl $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/4_place.odb: $(BUILD)/%/place.sha
	$(call run_layout,flow/steps/place.tcl,$(BUILD)/$*/logs/4_place.log,$(call flow_env,$*))

# clock trees, repair after the tree and hold repair
$(BUILD)/%/clock.sha: FORCE $(BUILD)/%/4_place.odb
	$(call stamp,$(BUILD)/$*/4_place.odb $(FLOW_LIB) flow/steps/clock.tcl flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/route.tcl tools/layout_hooks.tcl $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/clock.sha
	$(call run_layout,flow/steps/clock.tcl,$(BUILD)/$*/logs/5_cts.log,$(call flow_env,$*))

# global routes, repair on them and antennas
$(BUILD)/%/global_route.sha: FORCE $(BUILD)/%/5_cts.odb
	$(call stamp,$(BUILD)/$*/5_cts.odb $(FLOW_LIB) flow/steps/global_route.tcl flow/$*/setup.tcl flow/$*/route.tcl $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/5_global_route.odb: $(BUILD)/%/global_route.sha
	$(call run_layout,flow/steps/global_route.tcl,$(BUILD)/$*/logs/5_global_route.log,$(call flow_env,$*))

# fill and detailed routes
$(BUILD)/%/route.sha: FORCE $(BUILD)/%/5_global_route.odb
	$(call stamp,$(BUILD)/$*/5_global_route.odb $(FLOW_LIB) flow/steps/route.tcl flow/$*/setup.tcl flow/$*/route.tcl $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.sha
	$(call run_layout,flow/steps/route.tcl,$(BUILD)/$*/logs/5_route.log,$(call flow_env,$*))

# final database, netlist and parasitics
$(BUILD)/%/final.sha: FORCE $(BUILD)/%/5_route.odb
	$(call stamp,$(BUILD)/$*/5_route.odb $(FLOW_LIB) flow/steps/final.tcl flow/$*/setup.tcl flow/$*/route.tcl $(call constraint_files,$*) $(BLOCK_VIEWS_$*))

$(BUILD)/%/6_final.odb: $(BUILD)/%/final.sha
	$(call run_layout,flow/steps/final.tcl,$(BUILD)/$*/logs/6_final.log,$(call flow_env,$*))

# parasitics at nominal and one file a corner, extracted from the final DEF as sign-off extracts them
PARASITICS = 6_final.spef parasitics/slow_1p08V_125C.spef parasitics/typ_1p20V_25C.spef parasitics/fast_1p32V_m40C.spef

$(addprefix $(BUILD)/%/,$(PARASITICS)): $(BUILD)/%/6_final.odb flow/steps/extract.tcl flow/lib/kit.tcl $$(BLOCK_VIEWS_$$*)
	$(call run_extraction,flow/steps/extract.tcl,$(BUILD)/$*/logs/6_final_extract.log,$(call flow_env,$*))

# timing of the final database in every mode on those parasitics
$(BUILD)/%/reports/6_final.figures: $(BUILD)/%/6_final.spef flow/steps/final_report.tcl
	$(call run_layout,flow/steps/final_report.tcl,$(BUILD)/$*/logs/6_final_report.log,$(call flow_env,$*))

# GDS of the final database, merged with the cells', the memories' and the lanes' own
GDS_ornel_lane = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
GDS_ornel_pf = $(GDS_ornel_lane) $(LANE)/6_final.gds
LEFS_ornel_lane = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
LEFS_ornel_pf = $(LEFS_ornel_lane) $(LANE)/views/ornel_lane.lef

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/steps/gds.py $$(GDS_$$*)
	klayout -zz -r flow/steps/gds.py -rd design=$* -rd def_file=$(BUILD)/$*/6_final.def -rd gds_file=$@ \
	  -rd lef_files="$(abspath $(LEFS_$*))" -rd cell_gds_files="$(abspath $(GDS_$*))" \
	  > $(BUILD)/$*/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/6_final_gds.log; exit 1; }

# Lane views for the top, one corner a session, from the placed lane or from the routed one. The stamp
# names the source, so that the views follow a change between the two.
VIEWS_PARASITICS_6_final = $(addprefix $(LANE)/,$(filter parasitics/%,$(PARASITICS)))

$(LANE)/views/source.sha: FORCE $(LANE)/$(LANE_VIEWS_FROM).odb $(VIEWS_PARASITICS_$(LANE_VIEWS_FROM))
	$(call stamp,$(LANE)/$(LANE_VIEWS_FROM).odb $(VIEWS_PARASITICS_$(LANE_VIEWS_FROM)) flow/steps/views.tcl $(FLOW_LIB) $(call constraint_files,ornel_lane),$(LANE_VIEWS_FROM))

$(LANE)/views/ornel_lane.lef $(LANE)/views/ornel_lane_slow.lib &: $(LANE)/views/source.sha
	$(call run_layout,flow/steps/views.tcl,$(LANE)/logs/views_slow.log,$(call flow_env,ornel_lane) CORNER=slow STAGE=$(LANE_VIEWS_FROM))

$(LANE)/views/ornel_lane_fast.lib: $(LANE)/views/source.sha
	$(call run_layout,flow/steps/views.tcl,$(LANE)/logs/views_fast.log,$(call flow_env,ornel_lane) CORNER=fast STAGE=$(LANE_VIEWS_FROM))

$(LANE)/views/ornel_lane_typical.lib: $(LANE)/views/source.sha
	$(call run_layout,flow/steps/views.tcl,$(LANE)/logs/views_typical.log,$(call flow_env,ornel_lane) CORNER=typical STAGE=$(LANE_VIEWS_FROM))

# checks for every landing: the lane through global placement, then its netlist against the RTL
check-lane: $(LANE)/3_global_place.odb
	$(call run_layout,flow/steps/check.tcl,$(LANE)/logs/check.log,$(call flow_env,ornel_lane))

equivalence-lane: $(LANE)/3_global_place.odb
	$(call run_layout,flow/steps/equivalence_netlist.tcl,$(LANE)/logs/equivalence_netlist.log,$(call flow_env,ornel_lane))
	$(call run_equivalence,ornel_lane,$(LANE)/equivalence,$(RTL_LANE),$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(LANE)/equivalence_netlist.v,$(LANE)/synth/stages,$(CLOCKS_ornel_lane))

# layout pictures
doc/layout/%.png: $(BUILD)/%/6_final.odb scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/6_final.def IMAGE_FILE=$@ \
	  BLOCK_LEFS="$(filter %.lef,$(abspath $(BLOCK_VIEWS_$*)))" openroad -exit scripts/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	magick $@ -colors 32 $@

# the lane's cache channel at global route, with the router's overflowing gcell edges outlined
CHANNEL_AREA = 110 1040 350 1200
CHANNEL_IMAGE ?= runs/r22_lane_channel_after.png
channel-picture: $(LANE)/5_global_route.odb scripts/picture.tcl scripts/overflow_boxes.py
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(LANE)/5_global_route.def IMAGE_FILE=$(CHANNEL_IMAGE) AREA="$(CHANNEL_AREA)" \
	  openroad -exit scripts/picture.tcl > $(LANE)/logs/channel_picture.log 2>&1
	python3 scripts/overflow_boxes.py $(LANE)/reports/5_global_route.congestion.rpt "$(CHANNEL_AREA)" $(CHANNEL_IMAGE)
	magick $(CHANNEL_IMAGE) -colors 32 $(CHANNEL_IMAGE)

FORCE:

# the ECO of release 1.4 reads the definitions above
include scripts/clear_faults.mk
include scripts/reset_crossings.mk
include scripts/reset_sweep.mk
