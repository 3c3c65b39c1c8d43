# project checks on the placed levels

FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-fault check-floorplan-chain-fault \
  check-floorplan-lane-final check-floorplan-final-fault

check-floorplan: check-floorplan-lane check-floorplan-top check-floorplan-fault check-floorplan-chain-fault

check-floorplan-lane: $(LANE)/4_place.odb
	$(call flow_env,ornel_lane) CHECK_DEF=$(LANE)/4_place.def CHECK_STAGE=place $(FLOORPLAN_CHECK) > $(LANE)/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/logs/check_floorplan.log | tail -30; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(LANE)/logs/check_floorplan.log

check-floorplan-top: $(BUILD)/ornel_pf/4_place.odb
	$(call flow_env,ornel_pf) CHECK_DEF=$(BUILD)/ornel_pf/4_place.def CHECK_LANE_CHAINS=$(LANE)/reports/scan_chains.txt \
	  $(FLOORPLAN_CHECK) > $(BUILD)/ornel_pf/logs/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(BUILD)/ornel_pf/logs/check_floorplan.log | tail -30; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(BUILD)/ornel_pf/logs/check_floorplan.log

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
check-floorplan-chain-fault: $(BUILD)/ornel_pf/4_place.odb
	$(call flow_env,ornel_pf) CHECK_DEF=$(BUILD)/ornel_pf/4_place.def PLANT_FAULT_DEF=$(BUILD)/ornel_pf/fault_scan_links.def \
	  $(FLOORPLAN_CHECK) > $(BUILD)/ornel_pf/logs/plant_scan_links.log 2>&1 \
	  || { grep -v '^\[INFO' $(BUILD)/ornel_pf/logs/plant_scan_links.log | tail -30; exit 1; }
	grep '^planted' $(BUILD)/ornel_pf/logs/plant_scan_links.log
	if $(call flow_env,ornel_pf) CHECK_DEF=$(BUILD)/ornel_pf/fault_scan_links.def CHECK_LANE_CHAINS=$(LANE)/reports/scan_chains.txt \
	  $(FLOORPLAN_CHECK) > $(BUILD)/ornel_pf/logs/check_floorplan_chain_fault.log 2>&1; then \
	  echo "the floorplan check passed a top with faulty scan links"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/ornel_pf/logs/check_floorplan_chain_fault.log
	grep -q '^FAIL .* scan links from clk_axil to clk_vid' $(BUILD)/ornel_pf/logs/check_floorplan_chain_fault.log
	grep -q '^FAIL 1 chains end on a synchronizer' $(BUILD)/ornel_pf/logs/check_floorplan_chain_fault.log

# memory test against a stuck bit in one memory of each kind; the bench checks the flags it expects
MBIST_FAULT_DIR = $(BUILD)/bench/mbist_fault
MBIST_FAULTS = g_bank[1] u_reorder g_lane[2]

.PHONY: bench-mbist-fault

bench-mbist-fault:
	mkdir -p $(MBIST_FAULT_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ornel_tb \
	  -Mdir $(MBIST_FAULT_DIR) -f tests/cases/mbist_fault.f > $(MBIST_FAULT_DIR)/build.log 2>&1 \
	  || { tail -20 $(MBIST_FAULT_DIR)/build.log; exit 1; }
	for fault in $(MBIST_FAULTS); do \
	  log=$(MBIST_FAULT_DIR)/run_$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  $(MBIST_FAULT_DIR)/Vornel_tb +test=mbist_fault "+sram_fault=$$fault" > $$log 2>&1 || exit 1; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { tail -5 $$log; exit 1; }; \
	  echo "stuck bit in $$fault: caught"; \
	done
