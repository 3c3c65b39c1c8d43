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

# Planted faults. Each edits one line of a copy of one RTL file, and its bench must fail on the copy with
# the message named here.
UNIT_FAULTS = budget_charge join_order join_count step_sum_bit norm_sixth bilinear_delta_sign tag_user_gate \
  stepper_row_load fill_entry_gate sram_expect_delay fill_stale_entry prefetch_lookahead sample_valid_reset \
  demand_claim_polarity slot_claim_lost outfifo_entry_gate march_address_bit march_done_hold lane_mbist_enable \
  lane_shift_clock index_valid_reset

# the budget charges a waiting pixel in every cycle: in_valid on the sized stage's valid, not on the deal
budget_charge_FILE = rtl/top/ornel_scheduler.sv
budget_charge_EDIT = /u_budget (/,/);/s/\.in_valid(taken)/.in_valid(sized_valid)/
budget_charge_BENCH = ornel_scheduler_stall_tb
budget_charge_MESSAGE = budget balance .* expected

# R24: a lane joins a read that is older than a read it still waits for
join_order_FILE = rtl/top/ornel_fill_arbiter.sv
join_order_EDIT = s/ *&& (!lane_outstanding\[lane\] || entry_age\[entry\] > entry_age\[last_entry\[lane\]\])) begin/) begin/
join_order_BENCH = ornel_fill_arbiter_tb
join_order_MESSAGE = lane 1 beat 0 carries .* expected

# R25: a join counts as an outstanding read
join_count_FILE = rtl/top/ornel_fill_arbiter.sv
join_count_EDIT = s/fill_pending <= fill_pending + issue - response_done;/fill_pending <= fill_pending + issue + (joining != '\''0) - response_done;/
join_count_BENCH = ornel_fill_arbiter_tb
join_count_MESSAGE = fill_pending [0-9]* with [0-9]* reads outstanding

# bit 9 of the middle carry-save sum of the one-third product cleared
step_sum_bit_FILE = rtl/lane/ornel_lane_step_vector.sv
step_sum_bit_EDIT = s/= compress(sum_low, carry_low, sum_high);/= compress(sum_low, carry_low, sum_high) \& ~44'\''h200;/
step_sum_bit_BENCH = ornel_step_vector_tb
step_sum_bit_MESSAGE = step of term .* expected

# the product for a weight sum of 6 by 10,922 instead of 10,923
norm_sixth_FILE = rtl/lane/ornel_lane_norm.sv
norm_sixth_EDIT = /RECIP_10923: rounded =/s/ + wide + / + /
norm_sixth_BENCH = ornel_norm_tb
norm_sixth_MESSAGE = weight sum 6 channel [0-2] acc [0-9]* gives [0-9]*, expected

# a negative difference of the top row multiplied as an unsigned number
bilinear_delta_sign_FILE = rtl/lane/ornel_lane_bilinear.sv
bilinear_delta_sign_EDIT = s/+ $$signed(top_delta\[channel\]) \* /+ top_delta[channel] * /
bilinear_delta_sign_BENCH = ornel_lane_datapath_tb
bilinear_delta_sign_MESSAGE = result seq [0-9]* data [0-9a-f]*, expected seq

# a slot's last user is loaded only when the slot is allocated, not when a later pixel claims it
tag_user_gate_FILE = rtl/lane/ornel_lane_tags.sv
tag_user_gate_EDIT = s/\.enable(claiming\[slot\]),/.enable(allocating[slot]),/
tag_user_gate_BENCH = ornel_lane_control_tb
tag_user_gate_MESSAGE = slot [0-9]* released while pixel [0-9]* still needs it

# the row start is not loaded at a set-up, so a pixel's second row starts from the last pixel's
stepper_row_load_FILE = rtl/lane/ornel_lane_stepper.sv
stepper_row_load_EDIT = /assign row_load =/s/ || loading//
stepper_row_load_BENCH = ornel_lane_control_tb
stepper_row_load_MESSAGE = seq [0-9]* fractions [0-9]*,[0-9]* want

# a push loads the entry pair that the write pointer names without its low bit
fill_entry_gate_FILE = rtl/lane/ornel_lane_fill_route.sv
fill_entry_gate_EDIT = s/(write_pointer == POINTER_BITS'\''(entry))/((write_pointer | 1'\''b1) == (POINTER_BITS'\''(entry) | 1'\''b1))/
fill_entry_gate_BENCH = ornel_lane_control_tb
fill_entry_gate_MESSAGE = beat [0-9] of tile [0-9]*,[0-9]* pair [0-3] written to slot

# port B compares its read with the expected value of the next command
sram_expect_delay_FILE = rtl/common/ornel_sram_2p.sv
sram_expect_delay_EDIT = s/b_capture != {32{expect_check}}/b_capture != {32{expect_issue}}/
sram_expect_delay_BENCH = ornel_common_tb
sram_expect_delay_MESSAGE = march fails on a good array

# a fill in flight at an invalidate is not marked stale when it sits in the second routing entry
fill_stale_entry_FILE = rtl/lane/ornel_lane_fill_route.sv
fill_stale_entry_EDIT = s/done_stale <= entry_stale\[read_pointer\] || cfg_invalidate;/done_stale <= (entry_stale[read_pointer] \&\& read_pointer != POINTER_BITS'\''(1)) || cfg_invalidate;/
fill_stale_entry_BENCH = ornel_lane_control_tb
fill_stale_entry_MESSAGE = seq [0-9]* bank [0-3] read data of frame [0-9]* after the invalidate

# during a walk the prefetcher reads entry 0 of the other wrap instead of the entry after its target, so
# the next walk waits for its footprint
prefetch_lookahead_FILE = rtl/lane/ornel_lane_prefetch.sv
prefetch_lookahead_EDIT = s/assign fetch_index = walk_valid ? next_index(target_index) : target_index;/assign fetch_index = walk_valid ? {~target_index[INDEX_BITS-1], {ADDRESS_BITS{1'\''b0}}} : target_index;/
prefetch_lookahead_BENCH = ornel_lane_control_tb
prefetch_lookahead_MESSAGE = walk of pixel [0-9]* ended without handing over to queued pixel

# the sample register's valid bit keeps its value through a reset
sample_valid_reset_FILE = rtl/lane/ornel_lane_tags.sv
sample_valid_reset_EDIT = s/smp_valid <= 1'\''b0;/smp_valid <= smp_valid;/
sample_valid_reset_BENCH = ornel_lane_control_tb
sample_valid_reset_MESSAGE = an output is unknown after reset

# a demand claim takes the slot from a later pixel, and a walk claims only released slots
demand_claim_polarity_FILE = rtl/lane/ornel_lane_tags.sv
demand_claim_polarity_EDIT = s/&& (!command_demand || slot_released\[s\] || releasing\[s\]);/\&\& (command_demand || slot_released[s] || releasing[s]);/
demand_claim_polarity_BENCH = ornel_lane_control_tb
demand_claim_polarity_MESSAGE = slot [0-9]* released while pixel [0-9]* still needs it

# no command claims its slot, so every slot stays released
slot_claim_lost_FILE = rtl/lane/ornel_lane_tags.sv
slot_claim_lost_EDIT = s/claiming\[s\] = command_valid && command_slot\[s\]/claiming[s] = 1'\''b0/
slot_claim_lost_BENCH = ornel_lane_control_tb
slot_claim_lost_MESSAGE = slot [0-9]* released while pixel [0-9]* still needs it

# output FIFO entry 2 loads every result
outfifo_entry_gate_FILE = rtl/lane/ornel_lane_outfifo.sv
outfifo_entry_gate_EDIT = s/\.enable(in_valid && write_pointer == 2'\''(entry)),/.enable(in_valid \&\& (write_pointer == 2'\''(entry) || entry == 2)),/
outfifo_entry_gate_BENCH = ornel_lane_datapath_tb
outfifo_entry_gate_MESSAGE = result seq [0-9]* data [0-9a-f]*, expected seq

# bit 3 of the march address clears between the read and the write of a word
march_address_bit_FILE = rtl/common/ornel_march.sv
march_address_bit_EDIT = s/if (!last_op_of_address) begin/if (!last_op_of_address) begin address[3] <= 1'\''b0;/
march_address_bit_BENCH = ornel_common_tb
march_address_bit_MESSAGE = march did not finish

# the march engine clears done in every idle cycle, so done is a one-cycle pulse
march_done_hold_FILE = rtl/common/ornel_march.sv
march_done_hold_EDIT = s/if (start) begin/done <= 1'\''b0; if (start) begin/
march_done_hold_BENCH = ornel_common_tb
march_done_hold_MESSAGE = march done not held until the next start

# the lane's engine takes mbist_start outside mbist mode
lane_mbist_enable_FILE = rtl/lane/ornel_lane.sv
lane_mbist_enable_EDIT = s/\.mbist_en(mbist_en_q),/.mbist_en(1'\''b1),/
lane_mbist_enable_BENCH = ornel_lane_mbist_tb
lane_mbist_enable_MESSAGE = mbist_start outside mbist mode started a march

# lane 2's shift phase inverted at its test clock multiplexer
lane_shift_clock_FILE = rtl/top/ornel_pf.sv
lane_shift_clock_EDIT = s/\.clk1(clk_shift_lane\[k\]),/.clk1(k == 2 ? ~clk_shift_lane[k] : clk_shift_lane[k]),/
lane_shift_clock_BENCH = ornel_pf_integration_tb
lane_shift_clock_MESSAGE = lane 2 shift edge [0-9.]* ns after the top

# the fill arbiter's tile index valid bit keeps its value through a reset
index_valid_reset_FILE = rtl/top/ornel_fill_arbiter.sv
index_valid_reset_EDIT = s/index_valid <= 1'\''b0;/index_valid <= index_valid;/
index_valid_reset_BENCH = ornel_fill_arbiter_tb
index_valid_reset_MESSAGE = a control output is unknown after reset

UNIT_FAULT_TARGETS = $(addprefix unit-fault-,$(UNIT_FAULTS))

.PHONY: $(UNIT_FAULT_TARGETS)

unit-tests-fault: $(UNIT_FAULT_TARGETS)

$(UNIT_FAULT_TARGETS): unit-fault-%:
	rm -rf $(UNIT_DIR)/fault_$* && mkdir -p $(UNIT_DIR)/fault_$*
	sed '$($*_EDIT)' $($*_FILE) > $(UNIT_DIR)/fault_$*/$(notdir $($*_FILE))
	test "$$(diff $($*_FILE) $(UNIT_DIR)/fault_$*/$(notdir $($*_FILE)) | grep -c '^>')" -eq 1
	sed 's|^$($*_FILE)$$|$(UNIT_DIR)/fault_$*/$(notdir $($*_FILE))|' tests/unit/$($*_BENCH).f > $(UNIT_DIR)/fault_$*/bench.f
	grep -qx '$(UNIT_DIR)/fault_$*/$(notdir $($*_FILE))' $(UNIT_DIR)/fault_$*/bench.f
	status=0; $(call simulate_bench,$(UNIT_DIR)/fault_$*/bench.f,$($*_BENCH)) > $(UNIT_DIR)/fault_$*/run.log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$($*_BENCH) passed the planted fault $*"; exit 1; fi
	grep -q '$($*_MESSAGE)' $(UNIT_DIR)/fault_$*/run.log
	grep -m 3 '$($*_MESSAGE)' $(UNIT_DIR)/fault_$*/run.log
	echo "planted fault $*: caught by $($*_BENCH)"
