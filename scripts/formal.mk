# lane properties proved on small harnesses of its units

FORMAL_DIR = $(BUILD)/formal
FORMAL_COVER_DEPTH = 16
FORMAL_CHECKS = tags-demand-claim
TAGS_DEMAND_CLAIM_FILES = rtl/ornel_pkg.sv $(call current_source,ornel_clock_gate) \
  $(call current_source,ornel_lane_tags) $(call current_source,ornel_lane_prefetch) \
  tests/formal/ornel_tags_demand_claim.sv

# $(call property_check,CHECK,TOP,FILES): every assertion proved by PDR, then every cover reached
# The model is built as for the unit equivalence checks. A time-out or any other answer than a proof or a
# failed assertion fails the check.
define property_check
	$(call formal_model,$(1),$(2),$(3))
	@status=0; $(call formal_proof,$(1),$(2),abc pdr,prove) || status=$$?; \
	case $$status in \
	  0) echo "$(1): every assertion proved" ;; \
	  1) echo "$(1): an assertion fails"; grep -m 5 -E 'Assert failed|DONE' $(FORMAL_DIR)/$(1)/sby.log; exit 1 ;; \
	  *) echo "$(1): no answer"; tail -5 $(FORMAL_DIR)/$(1)/sby.log; exit 2 ;; \
	esac
	@cd $(FORMAL_DIR)/$(1) && printf '%s\n' '[options]' 'mode cover' 'depth $(FORMAL_COVER_DEPTH)' \
	  'timeout $(FORMAL_TIMEOUT)' '' '[engines]' 'smtbmc yices' '' '[script]' 'read_json model.json' 'prep -top $(2)' \
	  '' '[files]' 'model.json' > cover.sby
	@status=0; cd $(FORMAL_DIR)/$(1) && env TMPDIR=/tmp timeout $$(( $(FORMAL_TIMEOUT) + 60 )) sby -f cover.sby \
	  > cover.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' cover.log; then \
	  echo "$(1): a cover is not reached in $(FORMAL_COVER_DEPTH) cycles"; tail -5 cover.log; exit 2; fi; \
	echo "$(1): $$(grep -c 'Reached cover statement' cover.log) covers reached"
endef

.PHONY: formal formal-faults $(addprefix formal-,$(FORMAL_CHECKS))

formal: $(addprefix formal-,$(FORMAL_CHECKS))

$(addprefix formal-,$(FORMAL_CHECKS)): EQUIVALENCE_DIR = $(FORMAL_DIR)

formal-tags-demand-claim: tests/formal/ornel_tags_demand_claim.sv scripts/clock_gate_enables.py
	$(call property_check,tags-demand-claim,ornel_tags_demand_claim,$(TAGS_DEMAND_CLAIM_FILES))

# Planted faults. Each edits one line of a copy of one RTL file, and its check must report a failing
# assertion on the copy.
FORMAL_FAULTS = demand_owner

# a demand miss is charged to the pixel released last instead of the pixel in the stepper
demand_owner_FILE = rtl/lane/ornel_lane_tags.sv
demand_owner_EDIT = s/demand_owner <= quad_index;/demand_owner <= release_index;/
demand_owner_CHECK = tags-demand-claim

FORMAL_FAULT_TARGETS = $(addprefix formal-fault-,$(FORMAL_FAULTS))

.PHONY: $(FORMAL_FAULT_TARGETS)

formal-faults: $(FORMAL_FAULT_TARGETS)

$(FORMAL_FAULT_TARGETS): formal-fault-%:
	rm -rf $(FORMAL_DIR)/fault_$* && mkdir -p $(FORMAL_DIR)/fault_$*
	sed '$($*_EDIT)' $($*_FILE) > $(FORMAL_DIR)/fault_$*/$(notdir $($*_FILE))
	test "$$(diff $($*_FILE) $(FORMAL_DIR)/fault_$*/$(notdir $($*_FILE)) | grep -c '^>')" -eq 1
	$(MAKE) --no-print-directory formal-$($*_CHECK) FORMAL_DIR=$(abspath $(FORMAL_DIR)/fault_$*) \
	  RTL_LANE="$(filter-out $($*_FILE),$(RTL_LANE)) $(abspath $(FORMAL_DIR)/fault_$*/$(notdir $($*_FILE)))" \
	  > $(FORMAL_DIR)/fault_$*/run.log 2>&1 || true
	grep -q '^$($*_CHECK): an assertion fails' $(FORMAL_DIR)/fault_$*/run.log \
	  || { echo "planted fault $*: formal-$($*_CHECK) found no failing assertion"; tail -5 $(FORMAL_DIR)/fault_$*/run.log; exit 1; }
	grep -m 3 'Assert failed' $(FORMAL_DIR)/fault_$*/run.log
	echo "planted fault $*: caught by formal-$($*_CHECK)"
