# Whole sign-off: both levels to GDS, the lane first because the top reads its routed views, the sign-off
# command at each level, the hand-off views, whose timing read-back is printed beside sign-off's figures,
# and the project's own checks. Every step runs even when an earlier one fails, and the summary lists each
# step's result. The goal fails at the end if any did.

SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary.txt
SIGNOFF_JOBS = 8

# a shorter run for trying the goal, such as SIGNOFF_ARGS="--only lock,design"
SIGNOFF_ARGS =

# The sub-makes take the lane's views from its routed database and simulate the final netlists, so that
# no check rebuilds a level from its placed lane.
SIGNOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) LANE_VIEWS_FROM=6_final GATE_STAGE=6_final

# the project's checks beside the top's sign-off, at half the threads
SIGNOFF_CHECKS = $(SIGNOFF_MAKE) THREADS=4

# the lane's own target checks; its static drop and route overflow run with the top's
LANE_TARGETS = shift-edges-lane hold-buffers-lane flat-timing-lane
TOP_TARGETS = shift-edges-top hold-buffers-top flat-timing-top ir-drop route-overflow
TOP_GATE_TESTS = scan-shift-top mbist-gate four-state

# $(call signoff_command,NAME,COMMAND): runs one step and writes its summary line to $(SIGNOFF_DIR)/steps/NAME
signoff_command = start=$$(date +%s); status=0; \
  $(2) > $(SIGNOFF_DIR)/logs/$(1).log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ]; then result=pass; else result="FAIL($$status)"; fi; \
  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_DIR)/logs/$(1).log | tail -1); \
  printf '%-16s %-9s %6ss  %s\n' '$(1)' "$$result" $$(( $$(date +%s) - start )) "$${verdict:-logs/$(1).log}" \
    > $(SIGNOFF_DIR)/steps/$(1)

# $(call signoff_step,NAME,COMMAND)
define signoff_step
	@echo "signoff step $(1)"
	@$(call signoff_command,$(1),$(2)); cat $(SIGNOFF_DIR)/steps/$(1) | tee -a $(SIGNOFF_SUMMARY)
endef

SIGNOFF_LANE = signoff run signoff/ornel_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/ornel_lane
SIGNOFF_TOP = signoff run signoff/ornel_pf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/ornel_pf

.PHONY: signoff

# The lane's sign-off reads only the routed lane, so it runs beside the top's build, at
# SIGNOFF_JOBS beside THREADS. Their summary lines follow in step order once both are done.
signoff:
	rm -rf $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/steps $(SIGNOFF_SUMMARY)
	mkdir -p $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/steps
	@printf '%-16s %-9s %7s  %s\n' step result time 'verdict or log' > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build-lane,$(SIGNOFF_MAKE) final-lane)
	@echo "signoff step build-top, with signoff-lane beside it"
	@{ $(call signoff_command,signoff-lane,$(SIGNOFF_LANE)); } & beside=$$!; \
	  $(call signoff_command,build-top,$(SIGNOFF_MAKE) final-top); \
	  wait $$beside; \
	  cat $(addprefix $(SIGNOFF_DIR)/steps/,build-top signoff-lane) | tee -a $(SIGNOFF_SUMMARY)
	@echo "signoff step signoff-top, with the project's checks beside it"
	@{ $(call signoff_command,signoff-top,$(SIGNOFF_TOP)); } & beside=$$!; \
	  $(call signoff_command,check-floorplan,$(SIGNOFF_CHECKS) check-floorplan); \
	  $(call signoff_command,check-lane-final,$(SIGNOFF_CHECKS) check-floorplan-lane-final); \
	  $(call signoff_command,check-top-final,$(SIGNOFF_CHECKS) TOP_FLOORPLAN_STAGE=6_final check-floorplan-top check-floorplan-chain-fault); \
	  $(call signoff_command,gate-lane,$(SIGNOFF_CHECKS) scan-shift-lane); \
	  $(call signoff_command,gate-top,$(SIGNOFF_CHECKS) $(TOP_GATE_TESTS)); \
	  $(call signoff_command,targets-lane,$(SIGNOFF_CHECKS) $(LANE_TARGETS)); \
	  $(call signoff_command,targets-top,$(SIGNOFF_CHECKS) $(TOP_TARGETS)); \
	  $(call signoff_command,reset-sweep,$(SIGNOFF_CHECKS) reset-sweep); \
	  $(call signoff_command,reset-crossings,$(SIGNOFF_CHECKS) reset-crossings reset-crossings-fault); \
	  wait $$beside; \
	  cat $(addprefix $(SIGNOFF_DIR)/steps/,signoff-top check-floorplan check-lane-final check-top-final gate-lane \
	    gate-top targets-lane targets-top reset-sweep reset-crossings) | tee -a $(SIGNOFF_SUMMARY)
	$(call signoff_step,handoff,$(SIGNOFF_MAKE) handoff)
	@! grep -q FAIL $(SIGNOFF_SUMMARY) || { echo "signoff: failed steps in $(SIGNOFF_SUMMARY)"; exit 1; }
	@echo "signoff: every step passed, summary in $(SIGNOFF_SUMMARY)"
