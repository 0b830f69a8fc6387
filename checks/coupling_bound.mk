# coupling model against the sign-off timer
# The router's session at each corner writes the model file: the worst ends under its coupling-
# aware delays and the worst path through each cured net, with their stage delays. The timer's
# session at the same corner then times those paths on the sign-off parasitics plainly and with
# the data nets' couplings doubled for setup or left out for hold, and compares the model with
# the bound on the paths that fail it. The two timer sessions run side by side, one thread each.
COUPLING_BOUND_DATABASE ?= $(SLICE_BUILD)/6_final.odb
COUPLING_BOUND_NETLIST ?= $(SLICE_BUILD)/6_final.v
COUPLING_BOUND_BANK_VIEWS ?= $(BANK_BUILD)/views
COUPLING_BOUND_SDC ?= $(SLICE_SDC)
COUPLING_BOUND_SPEF_DIR ?= $(SIGNOFF_BUILD)/$(or $(SLICE_SIGNOFF),l3_slice)/parasitics
COUPLING_BOUND_CURED ?= /dev/null
COUPLING_BOUND_COUNT ?= 100
COUPLING_BOUND_CORNERS ?= slow fast
COUPLING_BOUND_LOGS ?= $(CHECKS_BUILD)/coupling_bound
COUPLING_BOUND_MODEL ?= $(COUPLING_BOUND_LOGS)

.PHONY: check-coupling-bound coupling-bound-model coupling-bound-timer check-case-coupling-bound
check-coupling-bound:
	@$(MAKE) --no-print-directory coupling-bound-model && $(MAKE) --no-print-directory coupling-bound-timer

coupling-bound-model:
	@mkdir -p $(COUPLING_BOUND_LOGS)
	@for corner in $(COUPLING_BOUND_CORNERS); do \
	  log=$(COUPLING_BOUND_LOGS)/model.$$corner.log; rm -f $$log $(COUPLING_BOUND_LOGS)/model.$$corner; \
	  BOUND_DATABASE=$(COUPLING_BOUND_DATABASE) BOUND_BANK_VIEWS=$(COUPLING_BOUND_BANK_VIEWS) BOUND_SDC=$(COUPLING_BOUND_SDC) \
	  BOUND_CORNER=$$corner BOUND_CURED=$(COUPLING_BOUND_CURED) BOUND_COUNT=$(COUPLING_BOUND_COUNT) \
	  BOUND_MODEL=$(COUPLING_BOUND_LOGS)/model.$$corner $(CHECK_LAYOUT) -log $$log checks/coupling_bound.tcl > /dev/null; \
	  grep -hE '^(couplings|func [a-z]+ (setup|hold)|model file): |^Error' $$log; \
	  grep -qE '^model file: ' $$log || { echo "coupling bound: no model file from $$log"; exit 1; }; \
	done

# A run whose log lacks the summary line fails like a run that ends in an error.
coupling-bound-timer:
	@mkdir -p $(COUPLING_BOUND_LOGS)
	@for corner in $(COUPLING_BOUND_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  BOUND_CORNER=$$corner BOUND_NETLIST=$(COUPLING_BOUND_NETLIST) BOUND_SPEF=$(COUPLING_BOUND_SPEF_DIR)/$$tag.spef \
	  BOUND_BANK_VIEW=$(COUPLING_BOUND_BANK_VIEWS)/l3_bank_$$corner.lib BOUND_SDC=$(COUPLING_BOUND_SDC) \
	  BOUND_MODEL=$(COUPLING_BOUND_MODEL)/model.$$corner BOUND_FOLDER=$(COUPLING_BOUND_LOGS)/$$corner \
	  $(TIMER) checks/coupling_bound_timer.tcl > $(COUPLING_BOUND_LOGS)/timer.$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in $(COUPLING_BOUND_CORNERS); do \
	  log=$(COUPLING_BOUND_LOGS)/timer.$$corner.log; \
	  grep -hE '^(self-test|coupling bound [a-z]+ at [A-Z]+): |^Error' $$log; \
	  grep -qE '^coupling bound [a-z]+ at [A-Z]+: [0-9]+ paths' $$log || { echo "coupling bound: no summary in $$log"; status=1; }; \
	  ! grep -q '^Error' $$log || status=1; \
	done; test $$status = 0

# bad input
# The model file of the slow corner for the worst path through one cured net, ring_out[266], with
# the ring outputs' setup budget raised from 440 to 704 ps as in the coupling case, so that the
# path fails the bound. The spoil gives the cured net's stage its delay without coupling.
coupling_bound_case = $(CASES_BUILD)/coupling-bound
coupling_bound_case_sdc = COUPLING_BOUND_SDC=$(coupling_bound_case)/l3_slice.func.sdc
check-case-coupling-bound:
	@$(call case_input,coupling-bound,$(call edited_copy,tests/cases/coupling_ring_out_budget_raised.sed,constraints/l3_slice.sdc,$(coupling_bound_case)/l3_slice.sdc) && \
	  $(call present,constraints/l3_slice.func.sdc) && cp constraints/l3_slice.func.sdc $(coupling_bound_case)/l3_slice.func.sdc && \
	  $(MAKE) --no-print-directory coupling-bound-model COUPLING_BOUND_CORNERS=slow $(coupling_bound_case_sdc) \
	  COUPLING_BOUND_COUNT=0 COUPLING_BOUND_CURED=tests/cases/coupling_bound_cured.nets COUPLING_BOUND_LOGS=$(coupling_bound_case)/router && \
	  $(call edited_copy,tests/cases/coupling_bound_cured_plain.sed,$(coupling_bound_case)/router/model.slow,$(coupling_bound_case)/model.slow))
	@$(call case_check,coupling-bound,coupling-bound-timer COUPLING_BOUND_CORNERS=slow $(coupling_bound_case_sdc) COUPLING_BOUND_MODEL=$(coupling_bound_case),model optimistic on [0-9]+ victim stages against the refined bound of setup at SS$(comma) first [^ ]+ on path [0-9]+: [0-9.]+ ps against [0-9.]+ ps)
