# hand-off views of both levels from their final databases, each read back by the tool that consumes it

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS = ornel_lane ornel_pf
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func mbist capture shift

# the flow's parasitics of each corner, extracted as sign-off extracts them
PARASITICS_slow = parasitics/slow_1p08V_125C.spef
PARASITICS_typical = parasitics/typ_1p20V_25C.spef
PARASITICS_fast = parasitics/fast_1p32V_m40C.spef

handoff_env = $(call result_env,$(1)) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1))

# views that the flow already writes for the top's use of the lane, and the top's own from its final
# database, one corner a session, with the forwarded clock added to each Liberty view
TOP_VIEWS_INPUTS = $(TOP_RESULTS)/6_final.odb flow/steps/views.tcl scripts/forwarded_clock.tcl \
  scripts/forwarded_clock.py $(call result_constraints,ornel_pf) $(LANE_VIEWS) $(TOP_STAMP)

# $(call top_views,CORNER)
define top_views
	$(call run_layout,scripts/forwarded_clock.tcl,$(TOP_RESULTS)/logs/views_$(1).log,$(call result_env,ornel_pf) CORNER=$(1) STAGE=6_final)
	python3 scripts/forwarded_clock.py $(TOP_RESULTS)/views/ornel_pf_$(1).lib $(TOP_RESULTS)/views/forwarded_$(1).tsv \
	  $(TOP_RESULTS)/views/forwarded_$(1).lib $(TOP_RESULTS)/views/ornel_pf_$(1).lib
endef

$(TOP_RESULTS)/views/ornel_pf.lef $(TOP_RESULTS)/views/ornel_pf_slow.lib &: $(TOP_VIEWS_INPUTS) \
  $(TOP_RESULTS)/$(PARASITICS_slow)
	$(call top_views,slow)

$(TOP_RESULTS)/views/ornel_pf_%.lib: $(TOP_VIEWS_INPUTS)
	$(call top_views,$*)

$(TOP_RESULTS)/views/ornel_pf_typical.lib: $(TOP_RESULTS)/$(PARASITICS_typical)
$(TOP_RESULTS)/views/ornel_pf_fast.lib: $(TOP_RESULTS)/$(PARASITICS_fast)

VIEWS_ornel_lane = $(LANE_VIEWS)
VIEWS_ornel_pf = $(addprefix $(TOP_RESULTS)/views/,ornel_pf.lef $(foreach corner,$(HANDOFF_CORNERS),ornel_pf_$(corner).lib))

# sign-off's figures that the read-back is printed beside
SIGNOFF_REPORT_ornel_lane ?= $(BUILD)/signoff/ornel_lane/report.json
SIGNOFF_REPORT_ornel_pf ?= $(BUILD)/signoff/ornel_pf/report.json

# read-back tools: the timer that integration uses, KLayout for the layout and the gate-level shift bench
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_VIEWER = klayout -b -r
CHAIN_CHECK = env NETLIST_SIMULATOR='$(NETLIST_SIMULATOR)' $(bench_env) CELL_LEFS='$(abspath $(CELL_LEF) $(SRAM_LEF))' python3 scripts/handoff_chains.py
HANDOFF_BLOCK_LIBS_ornel_lane =
HANDOFF_BLOCK_LIBS_ornel_pf = $(HANDOFF)/ornel_lane/ornel_lane_$(1).lib

# $(call timing_readback,LEVEL,CORNER,MODE,NETLIST,SPEF,SDC,RESULT)
timing_readback = env DESIGN=$(1) CORNER=$(2) MODE=$(3) NETLIST=$(4) SPEF=$(5) SDC=$(6) \
  BLOCK_LIBS='$(call HANDOFF_BLOCK_LIBS_$(1),$(2))' RESULT=$(7) $(TIMER) scripts/handoff_timing.tcl

# $(call layout_readback,LEF,GDS)
layout_readback = $(LAYOUT_VIEWER) scripts/handoff_layout.py -rd lef_file=$(1) -rd gds_file=$(2) \
  -rd map_file=$(PLATFORM)/sg13g2.map

# $(call logged,LOG,COMMAND): the log is kept whole under LOG and its end shown on a failure
logged = mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(call handoff_timing,LEVEL,CORNER,MODE)
define handoff_timing
$(HANDOFF)/$(1)/readback/timing_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(HANDOFF)/$(1)/$(1)_$(3).sdc $(call HANDOFF_BLOCK_LIBS_$(1),$(2)) scripts/handoff_timing.tcl flow/lib/kit.tcl
	$$(call logged,$$(@:.tsv=.log),$$(call timing_readback,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1)_$(2).spef,$(HANDOFF)/$(1)/$(1)_$(3).sdc,$$@))
endef

# $(call handoff_spef,LEVEL,CORNER)
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(RESULTS_$(1))/$(PARASITICS_$(2)) $(STAMP_$(1))
	mkdir -p $$(@D) && cp $$< $$@
endef

# $(call handoff_level,LEVEL)
define handoff_level
HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef .stil \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TIMING_$(1) = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/readback/timing_$(corner)_$(mode).tsv))
HANDOFF_READBACK_$(1) = $(HANDOFF)/$(1)/readback_timing.tsv $(HANDOFF)/$(1)/readback/layout.log $(HANDOFF)/$(1)/readback/chains.log

$(HANDOFF)/$(1)/$(1).gds: $(RESULTS_$(1))/6_final.gds $(STAMP_$(1))
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(RESULTS_$(1))/6_final.odb $(STAMP_$(1))
	mkdir -p $$(@D) && cp $(RESULTS_$(1))/6_final.v $$@

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $$(VIEWS_$(1))
	mkdir -p $$(@D) && cp $$(VIEWS_$(1)) $$(@D)/

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(1),$(corner))))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(RESULTS_$(1))/6_final.odb $(RESULTS_$(1))/6_final.spef $(STAMP_$(1)) scripts/handoff.tcl \
  $$(call result_constraints,$(1))
	$$(call run_layout,scripts/handoff.tcl,$(HANDOFF)/$(1)/logs/sdc_$$*.log,$$(call handoff_env,$(1)) HANDOFF_STEP=sdc MODE=$$*)

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(1),$(corner),$(mode)))))

$(HANDOFF)/$(1)/readback_timing.tsv: $$(HANDOFF_TIMING_$(1)) scripts/handoff_table.py
	python3 scripts/handoff_table.py write $$@ $$(HANDOFF_TIMING_$(1))

$(HANDOFF)/$(1)/readback/layout.log: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds scripts/handoff_layout.py
	$$(call logged,$$@.run,$$(call layout_readback,$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1).gds))
	mv $$@.run $$@

# The sums are written once every view of the level has been read back.
$(HANDOFF)/$(1)/SHA256SUMS: $$(HANDOFF_FILES_$(1)) $$(HANDOFF_READBACK_$(1))
	cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1))) > SHA256SUMS

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
	@python3 scripts/handoff_table.py print $(HANDOFF)/$(1)/readback_timing.tsv $(SIGNOFF_REPORT_$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# chain descriptions, the top's holding each lane chain ahead of its own segment
$(HANDOFF)/ornel_lane/ornel_lane.stil: $(LANE)/6_final.odb scripts/handoff.tcl scripts/scan_trace.tcl
	$(call run_layout,scripts/handoff.tcl,$(HANDOFF)/ornel_lane/logs/chains.log,$(call handoff_env,ornel_lane) HANDOFF_STEP=chains)

$(HANDOFF)/ornel_pf/ornel_pf.stil: $(TOP_RESULTS)/6_final.odb $(TOP_STAMP) $(HANDOFF)/ornel_lane/ornel_lane.stil scripts/handoff.tcl scripts/scan_trace.tcl
	$(call run_layout,scripts/handoff.tcl,$(HANDOFF)/ornel_pf/logs/chains.log,$(call handoff_env,ornel_pf) HANDOFF_STEP=chains \
	  LANE_CHAINS=$(abspath $(HANDOFF)/ornel_lane/ornel_lane.stil))

# chains traced in the hand-off netlists and shifted on the simulator as the STIL describes them
HANDOFF_CHAIN_INPUTS = $(addprefix $(HANDOFF)/ornel_lane/ornel_lane,.v .lef) scripts/handoff_chains.py \
  tests/gate/ornel_scan_pkg.sv $(if $(BENCH_SOURCES),$(BENCH_SOURCES)/)rtl/ornel_pkg.sv

$(HANDOFF)/ornel_lane/readback/chains.log: $(HANDOFF_CHAIN_INPUTS) $(HANDOFF)/ornel_lane/ornel_lane.stil \
  tests/gate/ornel_lane_scan_tb.sv $(call bench_list,ornel_lane_scan_tb)
	$(call logged,$@.run,$(CHAIN_CHECK) lane $(HANDOFF) $(HANDOFF)/ornel_lane/readback/chains)
	mv $@.run $@

$(HANDOFF)/ornel_pf/readback/chains.log: $(HANDOFF_CHAIN_INPUTS) $(addprefix $(HANDOFF)/ornel_pf/ornel_pf,.v .stil) \
  tests/gate/ornel_pf_scan_tb.sv $(call bench_list,ornel_pf_scan_tb)
	$(call logged,$@.run,$(CHAIN_CHECK) top $(HANDOFF) $(HANDOFF)/ornel_pf/readback/chains)
	mv $@.run $@

# The top's Liberty views in a parent that holds only the block, under the parent constraints of the
# integration notes, against the top's flat timing in its hand-off netlists, parasitics and functional
# constraints, one corner a session. Every s_axil_* port is compared, and one input and one output of
# each other interface. The parent's neighbours count their budgets from the arrival of the block's
# reference registers, which the flat timing gives.
PARENT = $(HANDOFF)/ornel_pf/parent
PARENT_CASE = tests/cases/parent
PARENT_CORNERS = slow fast
PARENT_TOLERANCE = 0.050
PARENT_PORTS = s_axil_* fs_rsp_valid fs_req_valid desc_valid desc_ready vid_ready vid_valid scan_in[0] mbist_done
# ports that time no path: the address bits below the word, which the registers ignore, and the
# responses, which are always OKAY
PARENT_PATHLESS = s_axil_araddr[0] s_axil_araddr[1] s_axil_awaddr[0] s_axil_awaddr[1] s_axil_bresp[0] s_axil_bresp[1] \
  s_axil_rresp[0] s_axil_rresp[1]

# $(call parent_timing,ROLE,CORNER,RESULT,ENVIRONMENT)
parent_timing = env ROLE=$(1) CORNER=$(2) RESULT=$(3) PORTS='$(PARENT_PORTS)' $(4) $(TIMER) scripts/parent_timing.tcl

# $(call parent_model,CORNER,MODEL,RESULT)
parent_model = $(call parent_timing,parent,$(1),$(3),MODEL=$(2) PARENT_NETLIST=$(PARENT_CASE)/ornel_parent.v \
  PARENT_SDC=$(PARENT_CASE)/ornel_parent.sdc REFERENCES=$(PARENT)/block_$(1).tsv)

# $(call parent_comparison,REPORT,CORNER...)
parent_comparison = python3 scripts/parent_timing.py $(PARENT_TOLERANCE) '$(PARENT_PATHLESS)' $(1) \
  $(foreach corner,$(2),$(corner) $(PARENT)/block_$(corner).tsv $(PARENT)/parent_$(corner).tsv)

$(PARENT)/block_%.tsv: $(addprefix $(HANDOFF)/ornel_pf/ornel_pf,.v _%.spef _func.sdc) \
  $(addprefix $(HANDOFF)/ornel_lane/ornel_lane,.v _%.spef) scripts/parent_timing.tcl scripts/pin_loads.tcl flow/lib/kit.tcl
	$(call logged,$(@:.tsv=.log),$(call parent_timing,block,$*,$@,NETLIST=$(HANDOFF)/ornel_pf/ornel_pf.v \
	  LANE_NETLIST=$(HANDOFF)/ornel_lane/ornel_lane.v SPEF=$(HANDOFF)/ornel_pf/ornel_pf_$*.spef \
	  LANE_SPEF=$(HANDOFF)/ornel_lane/ornel_lane_$*.spef SDC=$(HANDOFF)/ornel_pf/ornel_pf_func.sdc))

$(PARENT)/parent_%.tsv: $(HANDOFF)/ornel_pf/ornel_pf_%.lib $(PARENT)/block_%.tsv $(PARENT_CASE)/ornel_parent.v \
  $(PARENT_CASE)/ornel_parent.sdc scripts/parent_timing.tcl scripts/pin_loads.tcl flow/lib/kit.tcl
	$(call logged,$(@:.tsv=.log),$(call parent_model,$*,$(HANDOFF)/ornel_pf/ornel_pf_$*.lib,$@))

# the comparison of every port in comparison.txt, and the summary and verdict in comparison.log
$(PARENT)/comparison.log: $(foreach corner,$(PARENT_CORNERS),$(PARENT)/block_$(corner).tsv $(PARENT)/parent_$(corner).tsv) \
  scripts/parent_timing.py
	$(call parent_comparison,$(PARENT)/comparison.txt,$(PARENT_CORNERS)) > $@.run 2>&1 || { cat $@.run; exit 1; }
	mv $@.run $@

.PHONY: parent-timing
parent-timing: $(PARENT)/comparison.log
	@cat $<

# Planted faults: one damaged copy of each kind of view, and each read-back must reject its copy for the
# reason planted. Every fault runs, and the goal fails at the end if any copy passed.
HANDOFF_FAULTS = $(HANDOFF)/faults

# $(call expect_rejection,NAME,COMMAND,REASON)
define expect_rejection
	@status=0; $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
	    echo "fault $(1) rejected: $$(grep -m1 '$(3)' $(HANDOFF_FAULTS)/$(1).log)"; \
	  else \
	    echo "fault $(1) NOT rejected: exit status $$status, log in $(HANDOFF_FAULTS)/$(1).log"; \
	    echo $(1) >> $(HANDOFF_FAULTS)/missed; \
	  fi
endef

.PHONY: handoff handoff-faults $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) parent-timing

# the damaged model is compared at the slow corner with the flat timing of the parent check
PARENT_FAULT_COMPARISON = python3 scripts/parent_timing.py $(PARENT_TOLERANCE) '$(PARENT_PATHLESS)' \
  $(HANDOFF_FAULTS)/parent_comparison.txt slow $(PARENT)/block_slow.tsv $(HANDOFF_FAULTS)/parent_slow.tsv

handoff-faults: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/SHA256SUMS) $(PARENT)/comparison.log views-faults
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff_damage.py spef $(HANDOFF)/ornel_lane/ornel_lane_slow.spef $(HANDOFF_FAULTS)/ornel_lane_slow.spef
	python3 scripts/handoff_damage.py sdc $(HANDOFF)/ornel_pf/ornel_pf_func.sdc $(HANDOFF_FAULTS)/ornel_pf_func.sdc
	python3 scripts/handoff_damage.py lef $(HANDOFF)/ornel_lane/ornel_lane.lef $(HANDOFF_FAULTS)/ornel_lane.lef
	python3 scripts/handoff_damage.py swap $(HANDOFF)/ornel_pf/ornel_pf.stil $(HANDOFF_FAULTS)/ornel_pf.stil
	python3 scripts/handoff_damage.py drop $(HANDOFF)/ornel_lane/ornel_lane.stil $(HANDOFF_FAULTS)/ornel_lane.stil
	$(call expect_rejection,spef,$(call timing_readback,ornel_lane,slow,func,$(HANDOFF)/ornel_lane/ornel_lane.v,$(HANDOFF_FAULTS)/ornel_lane_slow.spef,$(HANDOFF)/ornel_lane/ornel_lane_func.sdc,$(HANDOFF_FAULTS)/spef.tsv),READBACK FAIL: net .* no parasitics)
	$(call expect_rejection,sdc,$(call timing_readback,ornel_pf,slow,func,$(HANDOFF)/ornel_pf/ornel_pf.v,$(HANDOFF)/ornel_pf/ornel_pf_slow.spef,$(HANDOFF_FAULTS)/ornel_pf_func.sdc,$(HANDOFF_FAULTS)/sdc.tsv),READBACK FAIL: SDC: .* not found)
	$(call expect_rejection,lef,$(call layout_readback,$(HANDOFF_FAULTS)/ornel_lane.lef,$(HANDOFF)/ornel_lane/ornel_lane.gds),pin shape at)
	$(call expect_rejection,stil_swap,$(CHAIN_CHECK) top $(HANDOFF) $(HANDOFF_FAULTS)/stil_swap --stil $(HANDOFF_FAULTS)/ornel_pf.stil,CHAIN ORDER FAIL)
	$(call expect_rejection,stil_drop,$(CHAIN_CHECK) lane $(HANDOFF) $(HANDOFF_FAULTS)/stil_drop --stil $(HANDOFF_FAULTS)/ornel_lane.stil,CHAIN SHIFT FAIL)
	python3 scripts/handoff_damage.py lib $(HANDOFF)/ornel_pf/ornel_pf_slow.lib $(HANDOFF_FAULTS)/ornel_pf_slow.lib
	$(call expect_rejection,lib,{ $(call parent_model,slow,$(HANDOFF_FAULTS)/ornel_pf_slow.lib,$(HANDOFF_FAULTS)/parent_slow.tsv) \
	  && $(PARENT_FAULT_COMPARISON); },PARENT TIMING FAIL: slow s_axil_wvalid hold)
	@if [ -e $(HANDOFF_FAULTS)/missed ]; then \
	  echo "HANDOFF FAULTS FAIL: not rejected: $$(cat $(HANDOFF_FAULTS)/missed | tr '\n' ' ')"; exit 1; fi
	@echo "HANDOFF FAULTS PASS: every damaged view rejected, logs in $(HANDOFF_FAULTS)"

# Planted faults of the guards in the views step, each run on the routed lane in a folder of its own: an
# abstract without antenna values must stop the view, and so must a driving cell that the filter of the
# constraints' copy keeps.
VIEW_FAULTS ?= $(BUILD)/view_faults

# $(call view_fault,NAME,ENVIRONMENT): the lane's views step on the final lane, in a folder of its own
view_fault = mkdir -p $(VIEW_FAULTS)/$(1) && ln -sfn $(abspath $(LANE)/6_final.odb) $(VIEW_FAULTS)/$(1)/6_final.odb && \
  ln -sfn $(abspath $(LANE)/parasitics) $(VIEW_FAULTS)/$(1)/parasitics && \
  env $(call flow_env,ornel_lane) RESULT_DIR=$(abspath $(VIEW_FAULTS)/$(1)) CORNER=slow STAGE=6_final $(2) \
  $(LAYOUT) flow/steps/views.tcl

.PHONY: views-faults
views-faults: $(LANE)/6_final.odb $(LANE)/views/ornel_lane.lef $(VIEWS_PARASITICS_6_final)
	rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)/driver_constraints
	python3 scripts/handoff_damage.py antenna $(LANE)/views/ornel_lane.lef $(VIEW_FAULTS)/ornel_lane.lef
	cp constraints/ornel_lane/*.sdc $(VIEW_FAULTS)/driver_constraints/
	python3 scripts/handoff_damage.py driver constraints/ornel_lane/common.sdc $(VIEW_FAULTS)/driver_constraints/common.sdc
	$(call expect_view_fault,antenna,ABSTRACT_CHECK=$(abspath $(VIEW_FAULTS)/ornel_lane.lef),the abstract lacks antenna values on)
	$(call expect_view_fault,driver,SDC_FILE=$(abspath $(VIEW_FAULTS)/driver_constraints/func.sdc),a driving cell is left in the constraints)
	@echo "VIEWS FAULTS PASS: both guards stopped their view, logs in $(VIEW_FAULTS)"

# $(call expect_view_fault,NAME,ENVIRONMENT,REASON)
define expect_view_fault
	@if { $(call view_fault,$(1),$(2)); } > $(VIEW_FAULTS)/$(1).log 2>&1; then \
	  echo "VIEWS FAULTS FAIL: the $(1) fault passed the views step, log in $(VIEW_FAULTS)/$(1).log"; exit 1; fi
	@grep -q '$(3)' $(VIEW_FAULTS)/$(1).log || { \
	  echo "VIEWS FAULTS FAIL: the $(1) fault stopped the views step for another reason:"; tail -5 $(VIEW_FAULTS)/$(1).log; exit 1; }
	@echo "fault $(1) stopped: $$(grep -m1 '$(3)' $(VIEW_FAULTS)/$(1).log)"
endef
