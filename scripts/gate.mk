# gate-level and four-state benches

include tools/simulation.mk

# stage of the simulated netlists
GATE_STAGE ?= 4_place
GATE_DIR ?= $(BUILD)/gate
GATE_NETLISTS = $(LANE)/$(GATE_STAGE).v $(TOP_RESULTS)/$(GATE_STAGE).v

# File lists of the benches. With BENCH_SOURCES set, each list is copied with its rtl/ and tb/ files taken
# from that folder.
BENCH_LISTS = $(if $(BENCH_SOURCES),$(GATE_DIR)/lists,tests/gate)
bench_list = $(BENCH_LISTS)/$(1).f
bench_env = BENCH_LISTS=$(BENCH_LISTS) BENCH_SOURCES=$(or $(BENCH_SOURCES),.)

$(GATE_DIR)/lists/%.f: tests/gate/%.f
	mkdir -p $(@D)
	sed -E 's#^((-y|-v) +)?(rtl|tb)/#\1$(BENCH_SOURCES)/\3/#' $< > $@
	! grep -En '^((-y|-v) +)?(rtl|tb)/' $@

SCAN_SHIFT = env NETLIST_SIMULATOR='$(NETLIST_SIMULATOR)' $(bench_env) tclsh scripts/scan_shift.tcl

.PHONY: gate-tests gate-faults scan-shift scan-shift-lane scan-shift-top scan-shift-fault four-state \
  four-state-fault mbist-gate mbist-gate-fault

gate-tests: scan-shift four-state mbist-gate
gate-faults: scan-shift-fault four-state-fault mbist-gate-fault

# scan shift through every chain
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE)/$(GATE_STAGE).odb | $(call bench_list,ornel_lane_scan_tb)
	$(SCAN_SHIFT) lane $(LANE) $(TOP_RESULTS) $(GATE_STAGE) $(GATE_DIR)/scan_shift

scan-shift-top: $(LANE)/$(GATE_STAGE).odb $(TOP_RESULTS)/$(GATE_STAGE).odb | $(call bench_list,ornel_pf_scan_tb)
	$(SCAN_SHIFT) top $(LANE) $(TOP_RESULTS) $(GATE_STAGE) $(GATE_DIR)/scan_shift

# must fail on a lane netlist with two SCD pins swapped
scan-shift-fault: $(LANE)/$(GATE_STAGE).odb $(TOP_RESULTS)/$(GATE_STAGE).odb | $(call bench_list,ornel_lane_scan_tb) \
  $(call bench_list,ornel_pf_scan_tb)
	$(SCAN_SHIFT) fault $(LANE) $(TOP_RESULTS) $(GATE_STAGE) $(GATE_DIR)/scan_shift

# outputs after reset, from X and from two random start states
FOUR_STATE_STARTS = {} {$(call random_start,1,ornel_pf)} {$(call random_start,2,ornel_pf)}
# the ID register's value in hexadecimal where it is not the bench's own
FOUR_STATE_ID ?=
four_state_env = SIMULATOR='$(SIMULATOR)' $(bench_env) FOUR_STATE_PLUSARGS='$(if $(FOUR_STATE_ID),+id=$(FOUR_STATE_ID))'

four-state: | $(call bench_list,ornel_pf_four_state_tb)
	env $(four_state_env) FOUR_STATE_STARTS='$(FOUR_STATE_STARTS)' tclsh scripts/four_state.tcl check $(GATE_DIR)/four_state

# must fail on a video egress whose vid_valid has no reset
four-state-fault: | $(call bench_list,ornel_pf_four_state_tb)
	env $(four_state_env) tclsh scripts/four_state.tcl fault $(GATE_DIR)/four_state

# the bench's MBIST runs on the netlists with the kit's SRAM models
# its exit status stays 0 on a failure, so the verdict is read from its last line
# $(call gate_bench,NAME,FILES,PLUSARGS,TITLE)
define gate_bench
	mkdir -p $(GATE_DIR)
	status=0; $(NETLIST_SIMULATOR) -f $(2) $(GATE_NETLISTS) $(3) > $(GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(MBIST pass|stuck-at|BENCH)' $(GATE_DIR)/$(1).log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_DIR)/$(1).log; then \
	    echo "$(4) PASS: log in $(GATE_DIR)/$(1).log"; \
	  else \
	    echo "$(4) FAIL: exit status $$status, log in $(GATE_DIR)/$(1).log"; exit 1; \
	  fi
endef

mbist-gate: $(LANE)/$(GATE_STAGE).odb $(TOP_RESULTS)/$(GATE_STAGE).odb | $(call bench_list,ornel_pf_gate_mbist)
	$(call gate_bench,mbist,$(call bench_list,ornel_pf_gate_mbist),+test=mbist,MBIST GATE)

# a stuck bit in bank 1 of every memory, which all five engines must report
mbist-gate-fault: $(LANE)/$(GATE_STAGE).odb $(TOP_RESULTS)/$(GATE_STAGE).odb | $(call bench_list,ornel_pf_gate_mbist_fault)
	$(call gate_bench,mbist_fault,$(call bench_list,ornel_pf_gate_mbist_fault),+test=mbist_fault '+sram_fault=g_bank[1]',MBIST GATE FAULT)
