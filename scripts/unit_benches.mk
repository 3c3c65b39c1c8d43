# unit benches, each around its own units

UNIT_DIR = $(BUILD)/unit
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard tests/unit/*.f))))

.PHONY: unit-tests unit-tests-fault

# a bench passes on exit status 0 with a line that reports PASS and none that reports FAIL
unit-tests:
	mkdir -p $(UNIT_DIR)
	passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench.log; \
	  status=0; $(call simulate_bench,tests/unit/$$bench.f,$$bench) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qw PASS $$log && ! grep -qw FAIL $$log; then \
	    passed=$$((passed + 1)); echo "$$bench: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$bench: FAIL, exit status $$status, log in $$log"; \
	  fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The stall bench must fail on a scheduler whose budget charges a waiting pixel in every cycle, that is
# with the budget's in_valid on the sized stage's valid instead of the dealer's taken term.
UNIT_FAULT_DIR = $(UNIT_DIR)/fault_budget_charge

unit-tests-fault:
	rm -rf $(UNIT_FAULT_DIR) && mkdir -p $(UNIT_FAULT_DIR)
	sed '/u_budget (/,/);/s/\.in_valid(taken)/.in_valid(sized_valid)/' rtl/top/ornel_scheduler.sv \
	  > $(UNIT_FAULT_DIR)/ornel_scheduler.sv
	test "$$(diff rtl/top/ornel_scheduler.sv $(UNIT_FAULT_DIR)/ornel_scheduler.sv | grep -c '^>')" -eq 1
	sed 's|^rtl/top/ornel_scheduler.sv$$|$(UNIT_FAULT_DIR)/ornel_scheduler.sv|' tests/unit/ornel_scheduler_stall_tb.f \
	  > $(UNIT_FAULT_DIR)/bench.f
	grep -qx '$(UNIT_FAULT_DIR)/ornel_scheduler.sv' $(UNIT_FAULT_DIR)/bench.f
	status=0; $(call simulate_bench,$(UNIT_FAULT_DIR)/bench.f,ornel_scheduler_stall_tb) > $(UNIT_FAULT_DIR)/run.log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 0 ]; then echo "the stall bench passed a budget that charges a waiting pixel"; exit 1; fi
	grep -q 'budget balance .* expected' $(UNIT_FAULT_DIR)/run.log
	grep -m 3 -E 'budget balance|grid' $(UNIT_FAULT_DIR)/run.log
	echo "per-cycle budget charge: caught by the stall bench"
