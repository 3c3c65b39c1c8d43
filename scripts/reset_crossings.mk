# reset-domain crossings of the top, with the four lanes flattened in
RESET_CROSSINGS_DIR = $(BUILD)/reset_crossings
RESET_CROSSINGS_LIST = tests/cases/reset_crossings.txt
RESET_CROSSINGS_CELLS = tests/cases/reset_crossings_cells.sv
# a folder that holds rtl/, such as an exported commit
RESET_CROSSINGS_SOURCES ?= .

# the planted fault: the budget balance cleared by a synchronous clear from the asynchronously asserted core
# reset, as the AXI registers were
RESET_CROSSING_FAULT_FILE ?= rtl/top/ornel_budget.sv
RESET_CROSSING_FAULT_EDIT ?= s/always_ff @(posedge clk or negedge rst_n) begin/always_ff @(posedge clk) begin/
RESET_CROSSING_FAULT_DIR = $(RESET_CROSSINGS_DIR)/fault

# elaborated top in functional mode
# $(call reset_crossings_design,SOURCE_ROOT,RESULT_DIR)
define reset_crossings_design
	@command -v yosys > /dev/null || { echo "reset crossings: yosys is not on PATH"; exit 1; }
	@command -v python3 > /dev/null || { echo "reset crossings: python3 is not on PATH"; exit 1; }
	mkdir -p $(2)
	printf '%s\n' 'read_slang --threads 2 --top ornel_pf $(RTL_ornel_pf) $(abspath $(RESET_CROSSINGS_CELLS))' \
	  'hierarchy -top ornel_pf' 'proc' 'flatten' 'memory_collect' \
	  'cd ornel_pf' 'delete -port test_mode scan_en' "connect -set test_mode 1'b0" "connect -set scan_en 1'b0" 'cd ..' \
	  'opt_clean' 'opt_expr' 'opt_clean' 'opt_expr' 'opt_clean' 'stat' 'write_json $(abspath $(2))/design.json' > $(2)/design.ys
	cd $(1) && env TMPDIR=/tmp yosys -q -l $(abspath $(2))/design.log -s $(abspath $(2))/design.ys > /dev/null \
	  || { grep -i -m 10 -E 'error|unknown|not found' $(abspath $(2))/design.log; \
	       echo "reset crossings: the sources did not elaborate, see $(2)/design.log"; exit 1; }
endef

.PHONY: reset-crossings reset-crossings-fault

# the check exits 1 on unlisted crossings or stale entries and 2 when it cannot run
reset-crossings:
	rm -rf $(RESET_CROSSINGS_DIR)/design.* $(RESET_CROSSINGS_DIR)/report.txt
	$(call reset_crossings_design,$(RESET_CROSSINGS_SOURCES),$(RESET_CROSSINGS_DIR))
	python3 scripts/reset_crossings.py $(RESET_CROSSINGS_DIR)/design.json --accepted $(RESET_CROSSINGS_LIST) \
	  --report $(RESET_CROSSINGS_DIR)/report.txt --flags $(RESET_CROSSINGS_DIR)/flags.json

# The unedited sources run first, whatever their verdict, so that only crossings that the edit adds
# count as caught.
reset-crossings-fault:
	@test -n '$(RESET_CROSSING_FAULT_FILE)' && test -n '$(RESET_CROSSING_FAULT_EDIT)' \
	  || { echo "reset crossings: set RESET_CROSSING_FAULT_FILE and RESET_CROSSING_FAULT_EDIT"; exit 1; }
	rm -rf $(RESET_CROSSING_FAULT_DIR) && mkdir -p $(RESET_CROSSING_FAULT_DIR)/clean $(RESET_CROSSING_FAULT_DIR)/planted
	$(call reset_crossings_design,$(RESET_CROSSINGS_SOURCES),$(RESET_CROSSING_FAULT_DIR)/clean)
	status=0; python3 scripts/reset_crossings.py $(RESET_CROSSING_FAULT_DIR)/clean/design.json \
	  --accepted $(RESET_CROSSINGS_LIST) --report $(RESET_CROSSING_FAULT_DIR)/clean/report.txt \
	  --flags $(RESET_CROSSING_FAULT_DIR)/clean/flags.json > $(RESET_CROSSING_FAULT_DIR)/clean/check.log || status=$$?; \
	  [ $$status -le 1 ] || { cat $(RESET_CROSSING_FAULT_DIR)/clean/check.log; exit 1; }
	mkdir -p $(RESET_CROSSING_FAULT_DIR)/sources
	for file in $(RTL_ornel_pf); do mkdir -p $(RESET_CROSSING_FAULT_DIR)/sources/$$(dirname $$file) \
	  && cp $(RESET_CROSSINGS_SOURCES)/$$file $(RESET_CROSSING_FAULT_DIR)/sources/$$file || exit 1; done
	sed '$(RESET_CROSSING_FAULT_EDIT)' $(RESET_CROSSINGS_SOURCES)/$(RESET_CROSSING_FAULT_FILE) \
	  > $(RESET_CROSSING_FAULT_DIR)/sources/$(RESET_CROSSING_FAULT_FILE)
	test "$$(diff $(RESET_CROSSINGS_SOURCES)/$(RESET_CROSSING_FAULT_FILE) \
	  $(RESET_CROSSING_FAULT_DIR)/sources/$(RESET_CROSSING_FAULT_FILE) \
	  | grep -c '^>')" -eq 1 || { echo "reset crossings: the edit must change exactly one line"; exit 1; }
	$(call reset_crossings_design,$(RESET_CROSSING_FAULT_DIR)/sources,$(RESET_CROSSING_FAULT_DIR)/planted)
	python3 scripts/reset_crossings.py $(RESET_CROSSING_FAULT_DIR)/planted/design.json \
	  --accepted $(RESET_CROSSINGS_LIST) --report $(RESET_CROSSING_FAULT_DIR)/planted/report.txt \
	  --baseline $(RESET_CROSSING_FAULT_DIR)/clean/flags.json --planted $(RESET_CROSSING_FAULT_FILE)
