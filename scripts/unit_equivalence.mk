# re-implemented units against release 1.1

PREVIOUS_RELEASE = cd20bc3
EQUIVALENCE_DIR = $(BUILD)/unit_equivalence
EQUIVALENCE_RESULTS = $(EQUIVALENCE_DIR)/results
PREVIOUS = $(BUILD)/previous_release/$(PREVIOUS_RELEASE)
FORMAL_TIMEOUT = 240
NORM_SPACING = 4

current_source = $(filter %/$(1).sv,$(RTL_LANE))

# release 1.1 sources
# the 1.1 normalizer and bilinear stage take the suffix _previous, so that one check reads both forms, the
# 1.1 tag stage takes the scan_en port of 1.2, unused, and the 1.1 fill routing loses its bank write
# register, since 1.2 writes the banks from the lane's fill input register one edge earlier
PREVIOUS_FILES = rtl/ornel_pkg.sv rtl/common/ornel_clock_gate.sv rtl/common/ornel_sram_2p.sv \
  rtl/lane/ornel_lane_norm.sv rtl/lane/ornel_lane_bilinear.sv rtl/lane/ornel_lane_tags.sv \
  rtl/lane/ornel_lane_stepper.sv rtl/lane/ornel_lane_fill_route.sv

# $(call previous_rename,UNIT)
define previous_rename
	sed 's/^module $(1) #(/module $(1)_previous #(/' $(PREVIOUS)/rtl/lane/$(1).sv > $(PREVIOUS)/$(1)_previous.sv
	test "$$(diff $(PREVIOUS)/rtl/lane/$(1).sv $(PREVIOUS)/$(1)_previous.sv | grep -c '^>')" -eq 1
endef

$(PREVIOUS)/extracted: tests/equivalence/ornel_lane_fill_route_write_edge.sed
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(PREVIOUS_FILES); do \
	  mkdir -p $(@D)/$$(dirname $$file) && git show $(PREVIOUS_RELEASE):$$file > $(@D)/$$file || exit 1; \
	done
	$(call previous_rename,ornel_lane_norm)
	$(call previous_rename,ornel_lane_bilinear)
	mkdir -p $(@D)/tags
	sed 's/^\(  input  logic  *rst_n,\)$$/\1\n  input  logic                         scan_en,/' $(@D)/rtl/lane/ornel_lane_tags.sv \
	  > $(@D)/tags/ornel_lane_tags.sv
	test "$$(diff $(@D)/rtl/lane/ornel_lane_tags.sv $(@D)/tags/ornel_lane_tags.sv | grep -c '^>')" -eq 1
	mkdir -p $(@D)/fill_route
	sed -f tests/equivalence/ornel_lane_fill_route_write_edge.sed $(@D)/rtl/lane/ornel_lane_fill_route.sv \
	  > $(@D)/fill_route/ornel_lane_fill_route.sv
	test "$$(diff $(@D)/rtl/lane/ornel_lane_fill_route.sv $(@D)/fill_route/ornel_lane_fill_route.sv | grep -c '^>')" -eq 3
	touch $@

# one package and clock gate wrapper for both forms
$(EQUIVALENCE_DIR)/shared_sources: $(PREVIOUS)/extracted $(RTL_LANE)
	mkdir -p $(@D)
	cmp $(PREVIOUS)/rtl/ornel_pkg.sv $(filter %/ornel_pkg.sv,$(RTL_LANE))
	cmp $(PREVIOUS)/rtl/common/ornel_clock_gate.sv $(call current_source,ornel_clock_gate)
	touch $@

# result line of a check
# COMMAND exits 0 on a proof and 1 on a difference; any other status is no answer
# $(call verdict,CHECK,METHOD,COMMAND,LOG,PATTERN)
define verdict
	@status=0; $(3) > $(EQUIVALENCE_DIR)/$(1)/verdict.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - $$(cat $(EQUIVALENCE_DIR)/$(1)/start) )); \
	case $$status in 0) word=proved ;; 1) word=different ;; *) word=undecided ;; esac; \
	mkdir -p $(EQUIVALENCE_RESULTS); \
	printf '%-24s %-10s %4d s  %s\n' '$(1)' $$word $$seconds '$(2)' | tee $(EQUIVALENCE_RESULTS)/$(1); \
	if [ $$status -ne 0 ]; then cat $(EQUIVALENCE_DIR)/$(1)/verdict.log; grep -m 5 -E '$(5)' $(4) || true; fi; \
	[ $$status -eq 0 ]
endef

# $(call check_start,CHECK)
define check_start
	rm -rf $(EQUIVALENCE_DIR)/$(1) && mkdir -p $(EQUIVALENCE_DIR)/$(1)
	date +%s > $(EQUIVALENCE_DIR)/$(1)/start
endef

# formal models
# the kit's clock gates become enables of the registers they clock, with scan_en at 0
# $(call formal_model,CHECK,TOP,FILES,OPTIONS,CUTS)
define formal_model
	$(call check_start,$(1))
	printf '%s\n' 'read_liberty -lib $(CELL_LIB_SLOW)' 'read_slang --top $(2) $(4) $(3)' 'hierarchy -top $(2)' \
	  'proc' 'flatten' $(foreach cut,$(5),'select -assert-min 1 w:$(cut)') $(if $(5),'cutpoint $(addprefix w:,$(5))') \
	  'memory_collect' 'opt_clean' 'write_json $(EQUIVALENCE_DIR)/$(1)/gated.json' > $(EQUIVALENCE_DIR)/$(1)/model.ys
	yosys -q -l $(EQUIVALENCE_DIR)/$(1)/model.log -s $(EQUIVALENCE_DIR)/$(1)/model.ys > /dev/null \
	  || { grep -i -m 5 error $(EQUIVALENCE_DIR)/$(1)/model.log; exit 1; }
	python3 scripts/clock_gate_enables.py $(EQUIVALENCE_DIR)/$(1)/gated.json $(EQUIVALENCE_DIR)/$(1)/model.json $(2) \
	  > $(EQUIVALENCE_DIR)/$(1)/enables.log
endef

# $(call formal_proof,CHECK,TOP,ENGINE,MODE,DEPTH)
define formal_proof
( cd $(EQUIVALENCE_DIR)/$(1) \
  && printf '%s\n' '[options]' 'mode $(4)' $(if $(5),'depth $(5)') 'timeout $(FORMAL_TIMEOUT)' '' \
    '[engines]' '$(3)' '' '[script]' 'read_json model.json' 'prep -top $(2)' '' '[files]' 'model.json' > check.sby \
  || exit 2; env TMPDIR=/tmp timeout $$(( $(FORMAL_TIMEOUT) + 60 )) sby -f check.sby > sby.log 2>&1; \
  case $$? in 0) exit 0 ;; 2) exit 1 ;; *) exit 2 ;; esac )
endef

FORMAL_FINDINGS = failed assertion|DONE|Assert failed

# normalizer values, every case
NORM_SLICES = 0:15 16:31 32:47 48:63
NORM_VALUE_CHECKS = $(addprefix norm-values-,$(subst :,-,$(NORM_SLICES)))

$(EQUIVALENCE_DIR)/norm-bench/built: $(EQUIVALENCE_DIR)/shared_sources tests/equivalence/ornel_norm_exhaustive_tb.sv \
  tests/equivalence/ornel_norm_exhaustive_tb.f
	rm -rf $(@D) && mkdir -p $(@D)
	$(call compile_bench,-f tests/equivalence/ornel_norm_exhaustive_tb.f $(call current_source,ornel_lane_norm) \
	  $(PREVIOUS)/ornel_lane_norm_previous.sv,ornel_norm_exhaustive_tb,$(@D)/program) > $(@D)/compile.log 2>&1 \
	  || { tail -20 $(@D)/compile.log; exit 1; }
	touch $@

# a bench that stops short of the last value has no answer
NORM_BENCH_STATUS = case $$status in 0) grep -q 'BENCH PASS' $(1) || exit 2 ;; \
  *) grep -q 'BENCH FAIL.*differences' $(1) && exit 1; exit 2 ;; esac

$(addprefix equivalence-,$(NORM_VALUE_CHECKS)): equivalence-norm-values-%: $(EQUIVALENCE_DIR)/norm-bench/built
	$(call check_start,norm-values-$*)
	$(call verdict,norm-values-$*,compiled simulation of both units: every accumulator value at weight sums \
	  $(subst -, to ,$*) on each channel,( status=0; \
	  $(call compiled_bench,ornel_norm_exhaustive_tb,$(EQUIVALENCE_DIR)/norm-bench/program) \
	  +first_sum=$(word 1,$(subst -, ,$*)) +last_sum=$(word 2,$(subst -, ,$*)) \
	  > $(EQUIVALENCE_DIR)/norm-values-$*/bench.log 2>&1 || status=$$?; \
	  $(call NORM_BENCH_STATUS,$(EQUIVALENCE_DIR)/norm-values-$*/bench.log) ), \
	  $(EQUIVALENCE_DIR)/norm-values-$*/bench.log,difference|BENCH)

# normalizer shared product
# one cycle with every register free gives the product every operand
NORM_RECIPROCALS = 1820 2731 5461 10923
NORM_PRODUCT_CHECKS = $(addprefix norm-product-,$(NORM_RECIPROCALS))

$(addprefix equivalence-,$(NORM_PRODUCT_CHECKS)): equivalence-norm-product-%: $(EQUIVALENCE_DIR)/shared_sources \
  tests/equivalence/ornel_norm_product.sv scripts/clock_gate_enables.py
	$(call formal_model,norm-product-$*,ornel_norm_product,rtl/ornel_pkg.sv $(call current_source,ornel_clock_gate) \
	  $(call current_source,ornel_lane_norm) tests/equivalence/ornel_norm_product.sv,-G RECIPROCAL=$*)
	$(call verdict,norm-product-$*,SAT on one cycle (ABC bmc3): the shared product by $*, \
	  $(call formal_proof,norm-product-$*,ornel_norm_product,abc bmc3,bmc,1), \
	  $(EQUIVALENCE_DIR)/norm-product-$*/sby.log,$(FORMAL_FINDINGS))

# normalizer sequence
NORM_CUTS = u_current.product_value u_previous.product

equivalence-norm-sequence: $(EQUIVALENCE_DIR)/shared_sources tests/equivalence/ornel_norm_sequence.sv \
  scripts/clock_gate_enables.py
	$(call formal_model,norm-sequence,ornel_norm_sequence,rtl/ornel_pkg.sv $(call current_source,ornel_clock_gate) \
	  $(call current_source,ornel_lane_norm) $(PREVIOUS)/ornel_lane_norm_previous.sv \
	  tests/equivalence/ornel_norm_sequence.sv,-G SPACING=$(NORM_SPACING),$(NORM_CUTS))
	$(call verdict,norm-sequence,PDR (ABC) on both units: products cut and tied$(comma) spacing $(NORM_SPACING), \
	  $(call formal_proof,norm-sequence,ornel_norm_sequence,abc pdr,prove), \
	  $(EQUIVALENCE_DIR)/norm-sequence/sby.log,$(FORMAL_FINDINGS))

# bilinear stage
BILINEAR_CUTS = u_previous.top_sum u_previous.bottom_sum u_previous.vertical u_current.top_sum \
  u_current.bottom_sum u_current.vertical
BILINEAR_FILES = rtl/ornel_pkg.sv $(call current_source,ornel_clock_gate) $(call current_source,ornel_lane_bilinear) \
  $(PREVIOUS)/ornel_lane_bilinear_previous.sv

equivalence-bilinear-arithmetic: $(EQUIVALENCE_DIR)/shared_sources tests/equivalence/ornel_bilinear_arithmetic.sv \
  scripts/clock_gate_enables.py
	$(call formal_model,bilinear-arithmetic,ornel_bilinear_arithmetic,$(BILINEAR_FILES) \
	  tests/equivalence/ornel_bilinear_arithmetic.sv)
	$(call verdict,bilinear-arithmetic,SAT on one cycle (yices): sums and values of both units from equal operands, \
	  $(call formal_proof,bilinear-arithmetic,ornel_bilinear_arithmetic,smtbmc yices,bmc,1), \
	  $(EQUIVALENCE_DIR)/bilinear-arithmetic/sby.log,$(FORMAL_FINDINGS))

equivalence-bilinear-sequence: $(EQUIVALENCE_DIR)/shared_sources tests/equivalence/ornel_bilinear_sequence.sv \
  scripts/clock_gate_enables.py
	$(call formal_model,bilinear-sequence,ornel_bilinear_sequence,$(BILINEAR_FILES) \
	  tests/equivalence/ornel_bilinear_sequence.sv,,$(BILINEAR_CUTS))
	$(call verdict,bilinear-sequence,PDR (ABC) on both units: sums and values cut and tied, \
	  $(call formal_proof,bilinear-sequence,ornel_bilinear_sequence,abc pdr,prove), \
	  $(EQUIVALENCE_DIR)/bilinear-sequence/sby.log,$(FORMAL_FINDINGS))

# tag stage, stepper, fill routing, memory wrapper
# the unit synthesis netlist against the 1.1 RTL and against its own RTL, which together carry the 1.2 RTL to
# the 1.1 RTL
unit_module_tags = ornel_lane_tags
unit_module_stepper = ornel_lane_stepper
unit_module_fill-route = ornel_lane_fill_route
unit_module_sram = ornel_sram_2p
unit_synthesis_tags = tags
unit_synthesis_stepper = stepper
unit_synthesis_fill-route = fill_route
unit_synthesis_sram = cache_bank
unit_clocks_tags = clk
unit_clocks_stepper = clk
unit_clocks_fill-route = clk
unit_clocks_sram = clk_a clk_b
unit_libs = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

previous_files_tags = $(PREVIOUS)/rtl/ornel_pkg.sv $(PREVIOUS)/rtl/common/ornel_clock_gate.sv \
  $(PREVIOUS)/tags/ornel_lane_tags.sv
previous_files_stepper = $(PREVIOUS)/rtl/ornel_pkg.sv $(PREVIOUS)/rtl/common/ornel_clock_gate.sv \
  $(PREVIOUS)/rtl/lane/ornel_lane_stepper.sv
previous_files_fill-route = $(PREVIOUS)/rtl/ornel_pkg.sv $(PREVIOUS)/rtl/common/ornel_clock_gate.sv \
  $(PREVIOUS)/fill_route/ornel_lane_fill_route.sv
previous_files_sram = $(PREVIOUS)/rtl/common/ornel_sram_2p.sv tests/equivalence/ornel_sram_2p_expect_bit.sv
previous_top_sram = ornel_sram_2p_expect_bit
current_files = rtl/ornel_pkg.sv $(call current_source,ornel_clock_gate) $(call current_source,$(unit_module_$(1)))

# the memory wrapper has no reset and two clocks; its 1.1 form takes the expected value as 32 equal bits
release_claim_sram = $(UNIT_CLAIM_POWER_UP)
netlist_claim_sram = $(UNIT_CLAIM_PAIRED)

NETLIST_UNITS = tags stepper fill-route sram
NETLIST_UNIT_CHECKS = $(foreach unit,$(NETLIST_UNITS),$(unit)-release $(unit)-netlist)

$(foreach unit,$(NETLIST_UNITS),$(eval equivalence-$(unit)-release equivalence-$(unit)-netlist: \
  $(UNITS)/$(unit_synthesis_$(unit))/synth_results.rpt))

$(addprefix equivalence-,$(addsuffix -release,$(NETLIST_UNITS))): equivalence-%-release: $(PREVIOUS)/extracted
	$(call check_start,$*-release)
	$(call verdict,$*-release,equivalence checker: 1.2 netlist against the 1.1 RTL,$(call run_unit_equivalence, \
	  $(EQUIVALENCE_DIR)/$*-release/job,$(or $(previous_top_$*),$(unit_module_$*)),$(previous_files_$*), \
	  $(unit_module_$*),$(UNITS)/$(unit_synthesis_$*)/synth.v,$(UNITS)/$(unit_synthesis_$*)/stages,$(unit_libs), \
	  $(unit_clocks_$*),$(or $(release_claim_$*),$(UNIT_CLAIM_RESET))), \
	  $(call unit_equivalence_log,$(EQUIVALENCE_DIR)/$*-release/job),$(UNIT_EQUIVALENCE_FINDINGS))

$(addprefix equivalence-,$(addsuffix -netlist,$(NETLIST_UNITS))): equivalence-%-netlist:
	$(call check_start,$*-netlist)
	$(call verdict,$*-netlist,equivalence checker: 1.2 netlist against the 1.2 RTL,$(call run_unit_equivalence, \
	  $(EQUIVALENCE_DIR)/$*-netlist/job,$(unit_module_$*),$(call current_files,$*),$(unit_module_$*), \
	  $(UNITS)/$(unit_synthesis_$*)/synth.v,$(UNITS)/$(unit_synthesis_$*)/stages,$(unit_libs),$(unit_clocks_$*), \
	  $(or $(netlist_claim_$*),$(UNIT_CLAIM_RESET))), \
	  $(call unit_equivalence_log,$(EQUIVALENCE_DIR)/$*-netlist/job),$(UNIT_EQUIVALENCE_FINDINGS))

# all checks, THREADS at a time
EQUIVALENCE_CHECKS = $(NORM_VALUE_CHECKS) $(NORM_PRODUCT_CHECKS) norm-sequence bilinear-arithmetic \
  bilinear-sequence $(NETLIST_UNIT_CHECKS)

.PHONY: unit-equivalence unit-equivalence-faults $(addprefix equivalence-,$(EQUIVALENCE_CHECKS))

# $(call equivalence_table,CHECKS)
define equivalence_table
	@proved=0; other=0; \
	for check in $(1); do \
	  if [ -f $(EQUIVALENCE_RESULTS)/$$check ]; then cat $(EQUIVALENCE_RESULTS)/$$check; \
	  else printf '%-24s %-10s\n' $$check 'not run'; fi; \
	  if grep -q '^[^ ]*  *proved ' $(EQUIVALENCE_RESULTS)/$$check 2>/dev/null; then proved=$$((proved + 1)); \
	  else other=$$((other + 1)); fi; \
	done; \
	echo "unit equivalence: $$proved proved, $$other not"; \
	[ $$other -eq 0 ] && [ $$proved -gt 0 ]
endef

unit-equivalence:
	rm -rf $(EQUIVALENCE_RESULTS)
	$(MAKE) --no-print-directory -k -j $(THREADS) THREADS=1 $(addprefix equivalence-,$(EQUIVALENCE_CHECKS)) || true
	$(call equivalence_table,$(EQUIVALENCE_CHECKS))

# planted faults
# each edits one line of a copy of a 1.2 file, and each check named must find a difference in the copy
EQUIVALENCE_FAULTS = norm_rounding norm_sharing norm_gate norm_spacing bilinear_fraction bilinear_rounding tags_claim \
  stepper_row fill_route_entry sram_expect

# the product by 2731 rounds at a quarter instead of a half
norm_rounding_FILE = rtl/lane/ornel_lane_norm.sv
norm_rounding_EDIT = s/(times_5461 + wide + 36'\''h40000) >> 1;/(times_5461 + wide + 36'\''h20000) >> 1;/
norm_rounding_CHECKS = norm-product-2731 norm-values-16-31

# the third channel's product takes its operand from the pixel behind
norm_sharing_FILE = rtl/lane/ornel_lane_norm.sv
norm_sharing_EDIT = s/product_acc = second_sum;/product_acc = first_sum[1];/
norm_sharing_CHECKS = norm-sequence

# the second stage's clock gate opens with the input's valid
norm_gate_FILE = rtl/lane/ornel_lane_norm.sv
norm_gate_EDIT = s/\.enable(first_valid),/.enable(in_valid),/
norm_gate_CHECKS = norm-sequence

# no edit: pixels that need the product two cycles apart, which the lane never sends
norm_spacing_CHECKS = norm-sequence
norm_spacing_OPTIONS = NORM_SPACING=2

# the vertical fraction taken from the horizontal one
bilinear_fraction_FILE = rtl/lane/ornel_lane_bilinear.sv
bilinear_fraction_EDIT = s/interp_fy <= in_fy;/interp_fy <= in_fx;/
bilinear_fraction_CHECKS = bilinear-sequence

# the vertical value rounds with 31 instead of 32
bilinear_rounding_FILE = rtl/lane/ornel_lane_bilinear.sv
bilinear_rounding_EDIT = s/+ 20'\''sd32;/+ 20'\''sd31;/
bilinear_rounding_CHECKS = bilinear-arithmetic

# a demand claim takes a slot that is being released in the same cycle
tags_claim_FILE = rtl/lane/ornel_lane_tags.sv
tags_claim_EDIT = s/(!command_demand || slot_released\[s\] || releasing\[s\]);/(!command_demand || slot_released[s]);/
tags_claim_CHECKS = tags-release

# the row start loads at every step
stepper_row_FILE = rtl/lane/ornel_lane_stepper.sv
stepper_row_EDIT = s/assign row_load = (stepping && row_end) || loading;/assign row_load = stepping || loading;/
stepper_row_CHECKS = stepper-release

# every entry loads at every push
fill_route_entry_FILE = rtl/lane/ornel_lane_fill_route.sv
fill_route_entry_EDIT = s/\.enable(push_valid && (write_pointer == POINTER_BITS'\''(entry))),/.enable(push_valid),/
fill_route_entry_CHECKS = fill-route-release

# port A compares with the expected value a cycle early
sram_expect_FILE = rtl/common/ornel_sram_2p.sv
sram_expect_EDIT = s/a_capture != {32{expect_check}}/a_capture != {32{expect_issue}}/
sram_expect_CHECKS = sram-release

EQUIVALENCE_FAULT_TARGETS = $(addprefix unit-equivalence-fault-,$(EQUIVALENCE_FAULTS))

.PHONY: $(EQUIVALENCE_FAULT_TARGETS)

unit-equivalence-faults: $(EQUIVALENCE_FAULT_TARGETS)

fault_copy = $(EQUIVALENCE_DIR)/fault_$(1)/$(notdir $($(1)_FILE))

$(EQUIVALENCE_FAULT_TARGETS): unit-equivalence-fault-%: $(PREVIOUS)/extracted
	rm -rf $(EQUIVALENCE_DIR)/fault_$* && mkdir -p $(EQUIVALENCE_DIR)/fault_$*
	$(if $($*_FILE),sed '$($*_EDIT)' $($*_FILE) > $(call fault_copy,$*))
	$(if $($*_FILE),test "$$(diff $($*_FILE) $(call fault_copy,$*) | grep -c '^>')" -eq 1)
	$(MAKE) --no-print-directory -k -j $(THREADS) THREADS=1 $(addprefix equivalence-,$($*_CHECKS)) $($*_OPTIONS) \
	  EQUIVALENCE_DIR=$(abspath $(EQUIVALENCE_DIR)/fault_$*) UNITS=$(abspath $(EQUIVALENCE_DIR)/fault_$*/units) \
	  $(if $($*_FILE),RTL_LANE="$(filter-out $($*_FILE),$(RTL_LANE)) $(call fault_copy,$*)") || true
	for check in $($*_CHECKS); do \
	  grep -q '^[^ ]*  *different ' $(EQUIVALENCE_DIR)/fault_$*/results/$$check \
	    || { echo "planted fault $*: $$check did not find the difference"; exit 1; }; \
	done
	echo "planted fault $*: found by $($*_CHECKS)"
