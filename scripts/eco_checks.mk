# The project's checks of the top, its gate-level benches and its hand-off, run on the ECO'd top with the
# patched constraints and testbench. Each goal calls the goals of the 1.3 top in a sub-make whose top is
# the ECO's, with results of its own under $(ECO).
ECO_TOP = $(ECO)/ornel_pf
ECO_TOP_FILES = $(addprefix $(ECO_TOP)/,6_final.odb 6_final.def 6_final.v $(PARASITICS) 6_final.gds \
  reports/6_final.figures reports/scan_chains.txt logs/eco.log)
ECO_ID = 4F500101

# The ECO's files are given to the sub-make with -o, so that the flow's pattern rules never build them
# from the 1.3 sources. A file given so counts as older than everything, so the files made from it
# depend on this stamp too, which changes with their content. The stamp is written ahead of the sub-make,
# which takes it as a plain file, because a stamp remade within it made every file that depends on it
# again.
ECO_TOP_STAMP = $(ECO)/ornel_pf.sha

ifeq ($(TOP_STAMP),)
$(ECO_TOP_STAMP): FORCE
	@missing=$$(for file in $(ECO_TOP_FILES); do [ -e $$file ] || echo " $$file"; done); \
	  if [ -n "$$missing" ]; then echo "the ECO'd top lacks$$missing"; exit 1; fi
	$(call stamp,$(ECO_TOP_FILES),eco top)
endif

ECO_CHECKS = --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) LANE_VIEWS_FROM=6_final \
  GATE_STAGE=6_final TOP_RESULTS=$(ECO_TOP) TOP_CONSTRAINTS=$(ECO_SRC)/constraints/ornel_pf \
  BENCH_SOURCES=$(ECO_SRC) TOP_STAMP=$(ECO_TOP_STAMP) CHECKS=$(ECO)/checks GATE_DIR=$(ECO)/gate \
  HANDOFF=$(ECO)/handoff VIEW_FAULTS=$(ECO)/view_faults SIGNOFF_REPORT_ornel_pf=$(SIGNOFF_DIR)/ornel_pf_eco/report.json \
  TOP_ROUTE_DATABASE=$(ECO_TOP)/logs/eco.log TOP_ROUTE_LOG=$(ECO_TOP)/logs/eco.log \
  ROUTE_FAULT_DATABASE=$(ECO_TOP)/logs/eco.log ROUTE_FAULT_LOG=$(ECO_TOP)/logs/eco.log \
  TOP_FLOORPLAN_STAGE=6_final TOP_SIGNOFF_CONFIG=signoff/ornel_pf_eco.toml FOUR_STATE_ID=$(ECO_ID) \
  $(addprefix -o ,$(ECO_TOP_FILES))

# the lane's static drop runs too, because the activity of both comes from the top's workload run
ECO_TARGETS = shift-edges-top hold-buffers-top flat-timing-top ir-drop route-overflow
ECO_TARGET_FAULTS = shift-edges-fault ir-drop-fault route-overflow-fault
ECO_GATE_TESTS = scan-shift-top mbist-gate four-state
ECO_GATE_FAULTS = scan-shift-fault mbist-gate-fault four-state-fault
ECO_FLOORPLAN = check-floorplan-top check-floorplan-chain-fault

.PHONY: eco-targets eco-targets-faults eco-gate-tests eco-gate-faults eco-handoff eco-handoff-faults eco-check-floorplan

eco-targets: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) $(ECO_TARGETS)

eco-targets-faults: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) $(ECO_TARGET_FAULTS)

eco-gate-tests: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) $(ECO_GATE_TESTS)

eco-gate-faults: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) $(ECO_GATE_FAULTS)

eco-handoff: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) handoff

eco-handoff-faults: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) handoff-faults

# chains, crossings and layout rules of the floorplan check on the ECO's final database
eco-check-floorplan: eco-src $(ECO_TOP_STAMP)
	$(MAKE) $(ECO_CHECKS) $(ECO_FLOORPLAN)
