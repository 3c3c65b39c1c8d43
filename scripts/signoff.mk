# Whole sign-off: both levels to GDS, the lane first because the top reads its routed views, the sign-off
# command at each level, the hand-off views, whose timing read-back is printed beside sign-off's figures,
# and then the project's own checks. Every step runs even when
# an earlier one fails, and the summary lists each step's result. The goal fails at the end if any did.

SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary.txt
SIGNOFF_JOBS = 8

# a shorter run for trying the goal, such as SIGNOFF_ARGS="--only lock,design"
SIGNOFF_ARGS =

# The sub-makes take the lane's views from its routed database and simulate the final netlists, so that
# no check rebuilds a level from its placed lane.
SIGNOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) LANE_VIEWS_FROM=6_final GATE_STAGE=6_final

# $(call signoff_step,NAME,COMMAND)
define signoff_step
	@echo "signoff step $(1)"
	@start=$$(date +%s); status=0; \
	  $(2) > $(SIGNOFF_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then result=pass; else result="FAIL($$status)"; fi; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_DIR)/logs/$(1).log | tail -1); \
	  printf '%-16s %-9s %6ss  %s\n' '$(1)' "$$result" $$(( $$(date +%s) - start )) "$${verdict:-logs/$(1).log}" \
	    | tee -a $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff

signoff:
	rm -rf $(SIGNOFF_DIR)/logs $(SIGNOFF_SUMMARY)
	mkdir -p $(SIGNOFF_DIR)/logs
	@printf '%-16s %-9s %7s  %s\n' step result time 'verdict or log' > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build-lane,$(SIGNOFF_MAKE) final-lane)
	$(call signoff_step,build-top,$(SIGNOFF_MAKE) final-top)
	$(call signoff_step,signoff-lane,signoff run signoff/ornel_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/ornel_lane)
	$(call signoff_step,signoff-top,signoff run signoff/ornel_pf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/ornel_pf)
	$(call signoff_step,handoff,$(SIGNOFF_MAKE) handoff)
	$(call signoff_step,check-floorplan,$(SIGNOFF_MAKE) check-floorplan)
	$(call signoff_step,check-lane-final,$(SIGNOFF_MAKE) check-floorplan-lane-final)
	$(call signoff_step,gate-tests,$(SIGNOFF_MAKE) gate-tests)
	$(call signoff_step,targets,$(SIGNOFF_MAKE) targets)
	@! grep -q FAIL $(SIGNOFF_SUMMARY) || { echo "signoff: failed steps in $(SIGNOFF_SUMMARY)"; exit 1; }
	@echo "signoff: every step passed, summary in $(SIGNOFF_SUMMARY)"
