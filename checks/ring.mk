# abutted ring segment
# The slice's own ring_out is timed into its own ring_in as if two slices abutted, setup at the slow
# corner and hold at the fast one, each in a session of its own. The inputs default to the
# released slice, or to the grade's under its own make, and the banks link by their Liberty views.
RING_NETLIST ?= $(SLICE_BUILD)/6_final.v
RING_SPEF_DIR ?= $(SIGNOFF_BUILD)/$(or $(SLICE_SIGNOFF),l3_slice)/parasitics
RING_SDC ?= $(SLICE_SDC)
RING_LOG_DIR ?= $(CHECKS_BUILD)/ring
RING_BANK_SLOW ?= $(BANK_LIB_SLOW)
RING_BANK_FAST ?= $(BANK_LIB_FAST)

.PHONY: check-ring-abutment check-case-ring-abutment
check-ring-abutment:
	@mkdir -p $(RING_LOG_DIR)
	@status=0; for run in slow:$(RING_BANK_SLOW) fast:$(RING_BANK_FAST); do \
	  IFS=: read corner view <<< "$$run"; \
	  RING_CORNER=$$corner RING_BANK_VIEW=$$view RING_NETLIST=$(RING_NETLIST) RING_SPEF_DIR=$(RING_SPEF_DIR) \
	  RING_SDC=$(RING_SDC) $(CHECK_LAYOUT) -log $(RING_LOG_DIR)/$$corner.log checks/ring_abutment.tcl > /dev/null || status=1; \
	  grep -hE '^ring |^Error|^unannotated drivers' $(RING_LOG_DIR)/$$corner.log; \
	  grep -qE '^ring [a-z]+ at [A-Z]+: worst slack' $(RING_LOG_DIR)/$$corner.log || status=1; \
	done; test $$status = 0

# bad input
# The slice's parasitics of both corners with the wire of ring_out[5] made long, each of its
# resistors 4 kOhm and 50 fF at its pin.
ring_case = $(CASES_BUILD)/ring-abutment
check-case-ring-abutment:
	@$(call case_input,ring-abutment,mkdir -p $(ring_case)/parasitics $(foreach tag,SS FF, && \
	  $(call edited_copy,tests/cases/ring_output_wire_long.sed,$(RING_SPEF_DIR)/$(tag).spef,$(ring_case)/parasitics/$(tag).spef)))
	@$(call case_check,ring-abutment,check-ring-abutment RING_SPEF_DIR=$(ring_case)/parasitics,ring setup at SS below zero at bit 5: worst slack -[0-9.]+ ps)
