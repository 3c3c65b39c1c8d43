# project checks on the placed levels

FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-fault check-floorplan-chain-fault \
  check-floorplan-lane-final check-floorplan-final-fault

check-floorplan: check-floorplan-lane check-floorplan-top check-floorplan-fault check-floorplan-chain-fault

check-floorplan-lane: $(LANE)/4_place.odb
	$(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/4_place.def CHECK_STAGE=place $(FLOORPLAN_CHECK) > $(LANE)/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/logs/check_floorplan.log | tail -30; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(LANE)/logs/check_floorplan.log

# the top at placement, or the ECO's top at its final database, with the crossings of its sign-off
# configuration
TOP_FLOORPLAN_STAGE ?= 4_place
TOP_SIGNOFF_CONFIG ?= signoff/ornel_pf.toml
top_floorplan_env = $(call result_env,ornel_pf) CHECK_CONFIG=$(TOP_SIGNOFF_CONFIG)

check-floorplan-top: $(TOP_RESULTS)/$(TOP_FLOORPLAN_STAGE).odb
	$(top_floorplan_env) CHECK_DEF=$(TOP_RESULTS)/$(TOP_FLOORPLAN_STAGE).def CHECK_LANE_CHAINS=$(LANE)/reports/scan_chains.txt \
	  $(FLOORPLAN_CHECK) > $(TOP_RESULTS)/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(TOP_RESULTS)/logs/check_floorplan.log | tail -30; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(TOP_RESULTS)/logs/check_floorplan.log

# the specification sets the lane's utilization on its final database, fill aside
check-floorplan-lane-final: $(LANE)/6_final.odb check-floorplan-final-fault
	$(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/6_final.def CHECK_STAGE=final $(FLOORPLAN_CHECK) > $(LANE)/logs/check_floorplan_final.log 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/logs/check_floorplan_final.log | tail -30; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(LANE)/logs/check_floorplan_final.log

# $(call widen_outline,DEF,COPY): the die and the rows on the core's west edge drawn 5% wider to the west
define widen_outline
	awk -v grow=0.05 'FNR == NR { if ($$1 == "DIEAREA") width = $$7 - $$3; \
	    if ($$1 == "ROW" && (west == "" || $$4 < west)) { west = $$4; step = $$12 }; next } \
	  FNR == 1 { shift = int(grow * width / step + 0.5) * step } \
	  $$1 == "DIEAREA" { $$3 -= shift } \
	  $$1 == "ROW" && $$4 == west { $$4 -= shift; $$8 += shift / step } \
	  { print }' $(1) $(1) > $(2)
	! cmp -s $(1) $(2)
endef

# the check must fail on a placed lane whose first memory is turned to face the wrong way, and on one whose
# outline is 5% wider
check-floorplan-fault: $(LANE)/4_place.odb
	sed -E '/g_bank\\\[0\\\]\.u_bank\.u_macro /s/ (W|E) ;/ S ;/' $(LANE)/4_place.def > $(LANE)/fault_turned_bank.def
	! cmp -s $(LANE)/4_place.def $(LANE)/fault_turned_bank.def
	if $(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/fault_turned_bank.def CHECK_STAGE=place $(FLOORPLAN_CHECK) \
	  > $(LANE)/logs/check_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a lane with a turned memory"; exit 1; fi
	grep -E '^FAIL' $(LANE)/logs/check_floorplan_fault.log
	$(call widen_outline,$(LANE)/4_place.def,$(LANE)/fault_wide_place.def)
	if $(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/fault_wide_place.def CHECK_STAGE=place $(FLOORPLAN_CHECK) \
	  > $(LANE)/logs/check_floorplan_wide_fault.log 2>&1; then \
	  echo "the floorplan check passed a placed lane with a wider outline"; exit 1; fi
	grep -E '^FAIL' $(LANE)/logs/check_floorplan_wide_fault.log
	grep -q '^FAIL utilization' $(LANE)/logs/check_floorplan_wide_fault.log

# the final check must fail on a final lane whose outline is 5% wider
check-floorplan-final-fault: $(LANE)/6_final.odb
	$(call widen_outline,$(LANE)/6_final.def,$(LANE)/fault_wide_final.def)
	if $(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/fault_wide_final.def CHECK_STAGE=final $(FLOORPLAN_CHECK) \
	  > $(LANE)/logs/check_floorplan_final_fault.log 2>&1; then \
	  echo "the floorplan check passed a final lane with a wider outline"; exit 1; fi
	grep -E '^FAIL' $(LANE)/logs/check_floorplan_final_fault.log
	grep -q '^FAIL utilization' $(LANE)/logs/check_floorplan_final_fault.log
	grep -q '^FAIL die area' $(LANE)/logs/check_floorplan_final_fault.log

# the check must fail on a top whose last chain ends on a synchronizer's first stage and in which a clk_axil
# flop feeds a clk_vid flop's scan input
check-floorplan-chain-fault: $(TOP_RESULTS)/$(TOP_FLOORPLAN_STAGE).odb
	$(top_floorplan_env) CHECK_DEF=$(TOP_RESULTS)/$(TOP_FLOORPLAN_STAGE).def PLANT_FAULT_DEF=$(TOP_RESULTS)/fault_scan_links.def \
	  $(FLOORPLAN_CHECK) > $(TOP_RESULTS)/logs/plant_scan_links.log 2>&1 \
	  || { grep -v '^\[INFO' $(TOP_RESULTS)/logs/plant_scan_links.log | tail -30; exit 1; }
	grep '^planted' $(TOP_RESULTS)/logs/plant_scan_links.log
	if $(top_floorplan_env) CHECK_DEF=$(TOP_RESULTS)/fault_scan_links.def CHECK_LANE_CHAINS=$(LANE)/reports/scan_chains.txt \
	  $(FLOORPLAN_CHECK) > $(TOP_RESULTS)/logs/check_floorplan_chain_fault.log 2>&1; then \
	  echo "the floorplan check passed a top with faulty scan links"; exit 1; fi
	grep -E '^FAIL' $(TOP_RESULTS)/logs/check_floorplan_chain_fault.log
	grep -q '^FAIL .* scan links from clk_axil to clk_vid' $(TOP_RESULTS)/logs/check_floorplan_chain_fault.log
	grep -q '^FAIL 1 chains end on a synchronizer' $(TOP_RESULTS)/logs/check_floorplan_chain_fault.log

# $(call build_bench,FILE_LIST,DIR[,OPTIONS]): the testbench's program DIR/obj/Vornel_tb, built as the
# sign-off command builds it, log in DIR/build.log
build_bench = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ornel_tb $(3) \
  -Mdir $(2)/obj -f $(1) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# memory test against a stuck bit in one memory of each kind; the bench checks the flags it expects
MBIST_FAULT_DIR = $(BUILD)/bench/mbist_fault
MBIST_FAULTS = g_bank[1] u_reorder g_lane[2]

.PHONY: bench-mbist-fault

bench-mbist-fault:
	mkdir -p $(MBIST_FAULT_DIR)
	$(call build_bench,tests/cases/mbist_fault.f,$(MBIST_FAULT_DIR))
	for fault in $(MBIST_FAULTS); do \
	  log=$(MBIST_FAULT_DIR)/run_$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  $(MBIST_FAULT_DIR)/obj/Vornel_tb +test=mbist_fault "+sram_fault=$$fault" > $$log 2>&1 || exit 1; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { tail -5 $$log; exit 1; }; \
	  echo "stuck bit in $$fault: caught"; \
	done

# Planted faults of the testbench's runs. Each edits one line of a copy of one RTL file, and the named run
# must fail on the copy with the message named here.
BENCH_FAULT_DIR = $(BUILD)/bench/faults
BENCH_FAULTS = start_room bank_data status_phase

# R27: the tag stage keeps one free output FIFO entry more than its pixels in flight need
start_room_FILE = rtl/lane/ornel_lane_tags.sv
start_room_EDIT = s/assign room = !quad_first || (outfifo_free > in_flight);/assign room = !quad_first || (outfifo_free > in_flight + 3'\''d1);/
start_room_RUN = start_rates
start_room_MESSAGE = one lane start rate of 1x1 pixels .* below

# a reorder bank writes the data of the lane that it chose last
bank_data_FILE = rtl/top/ornel_collector.sv
bank_data_EDIT = s/write_data\[bank\] = head_data\[grant_lane\[bank\]\];/write_data[bank] = head_data[last_grant[bank]];/
bank_data_RUN = bank_bursts
bank_data_MESSAGE = pixel [0-9]* ([0-9]x[0-9]): got

# the core status register loads at the clk_core edges at which clk_axil rises
status_phase_FILE = rtl/top/ornel_pf.sv
status_phase_EDIT = /status_busy <= 1'\''b0;/,/status_busy <= core_busy;/s/end else if (axil_divided_clock) begin/end else if (!(axil_divided_clock)) begin/
status_phase_RUN = status_timing
status_phase_MESSAGE = STATUS reads [0-9a-f]* at -*[0-9]* clk_core edges after the accept

BENCH_FAULT_TARGETS = $(addprefix bench-fault-,$(BENCH_FAULTS))

.PHONY: bench-faults $(BENCH_FAULT_TARGETS)

bench-faults: $(BENCH_FAULT_TARGETS)

$(BENCH_FAULT_TARGETS): bench-fault-%:
	rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*
	sed '$($*_EDIT)' $($*_FILE) > $(BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE))
	test "$$(diff $($*_FILE) $(BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE)) | grep -c '^>')" -eq 1
	{ cat tests/cases/mbist_fault.f; echo $(BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE)); } > $(BENCH_FAULT_DIR)/$*/bench.f
	$(call build_bench,$(BENCH_FAULT_DIR)/$*/bench.f,$(BENCH_FAULT_DIR)/$*)
	$(BENCH_FAULT_DIR)/$*/obj/Vornel_tb +test=$($*_RUN) > $(BENCH_FAULT_DIR)/$*/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(BENCH_FAULT_DIR)/$*/run.log; then echo "run $($*_RUN) passed the planted fault $*"; exit 1; fi
	grep -q '$($*_MESSAGE)' $(BENCH_FAULT_DIR)/$*/run.log
	grep -m 3 '$($*_MESSAGE)' $(BENCH_FAULT_DIR)/$*/run.log
	echo "planted fault $*: caught by run $($*_RUN)"

# The result bursts with a probe bound into the result collector and every lane's output FIFO. The run
# must pass and the probe must show results that lost a bank's arbitration. The FIFO levels are reported
# for tb/pending and judged nowhere.
RESULT_PATH_DIR = $(BUILD)/bench/result_path

.PHONY: bench-result-path

bench-result-path:
	mkdir -p $(RESULT_PATH_DIR)
	{ cat tests/cases/mbist_fault.f; echo tests/cases/result_path_probe.sv; } > $(RESULT_PATH_DIR)/bench.f
	$(call build_bench,$(RESULT_PATH_DIR)/bench.f,$(RESULT_PATH_DIR))
	$(RESULT_PATH_DIR)/obj/Vornel_tb +test=bank_bursts > $(RESULT_PATH_DIR)/run.log 2>&1 || { tail -5 $(RESULT_PATH_DIR)/run.log; exit 1; }
	grep -qx 'BENCH PASS' $(RESULT_PATH_DIR)/run.log && ! grep -q 'BENCH FAIL' $(RESULT_PATH_DIR)/run.log
	grep '^PROBE' $(RESULT_PATH_DIR)/run.log
	test "$$(grep -c '^PROBE output FIFO' $(RESULT_PATH_DIR)/run.log)" -eq 4
	grep -q '^PROBE result collector .*: [1-9][0-9]* results lost' $(RESULT_PATH_DIR)/run.log
