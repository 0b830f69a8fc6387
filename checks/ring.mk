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

# abutted ring segment with coupling
# Each pair times one slice's ring_out into another's ring_in on their final layouts, the banks
# linked by their Liberty views, once plainly and once with the layout tool's coupling-aware
# delays. Setup is timed at the slow corner and hold at the fast one, in three sessions a corner:
# the lower slice's ring_in loads, the upper slice's ring_out arrivals into them, and the lower
# slice's ring_in paths from those arrivals. The steps hand their figures on in files beside
# their logs. Only the coupled slack is judged, and a run whose last log lacks it fails.
RING_COUPLING_NAME ?= $(or $(SLICE_SIGNOFF),l3_slice)
RING_COUPLING_DATABASE ?= $(SLICE_BUILD)/6_final.odb
RING_COUPLING_VIEWS ?= $(BANK_BUILD)/views
RING_COUPLING_SDC ?= $(SLICE_SDC)
RING_COUPLING_LOGS ?= $(CHECKS_BUILD)/ring_coupling
RING_COUPLING_CORNERS ?= slow fast

# A pair that misses may stand in tb/pending as 'ring:UPPER:LOWER "MESSAGE" cause'. It then
# passes only when each of its error lines contains MESSAGE and every step left its slack, and a
# listed pair that meets fails, so that the list stays exact.
RING_MISSES ?= tb/pending

# Words: upper name, database and bank views, lower name, database and bank views, constraints.
# Sets status to 1 when a step fails or leaves no slack, unless the pair's miss is listed.
ring_pair = folder=$(RING_COUPLING_LOGS)/$(1)_into_$(4); mkdir -p $$folder; pair=0; unread=0; \
  for corner in $(RING_COUPLING_CORNERS); do \
    rm -f $$folder/*.$$corner $$folder/*.$$corner.log; \
    export RING_CORNER=$$corner RING_SDC=$(7) RING_PAIR="$(1) into $(4)" \
      RING_LOADS=$$folder/loads.$$corner RING_ARRIVALS=$$folder/arrivals.$$corner; \
    RING_STEP=loads RING_DATABASE=$(5) RING_BANK_VIEWS=$(6) \
      $(CHECK_LAYOUT) -log $$folder/loads.$$corner.log checks/ring_coupling.tcl > /dev/null && \
    RING_STEP=launch RING_DATABASE=$(2) RING_BANK_VIEWS=$(3) \
      $(CHECK_LAYOUT) -log $$folder/launch.$$corner.log checks/ring_coupling.tcl > /dev/null && \
    RING_STEP=capture RING_DATABASE=$(5) RING_BANK_VIEWS=$(6) \
      $(CHECK_LAYOUT) -log $$folder/capture.$$corner.log checks/ring_coupling.tcl > /dev/null || pair=1; \
    for step in loads launch capture; do \
      test -e $$folder/$$step.$$corner.log && grep -hE '^ring |^Error' $$folder/$$step.$$corner.log; \
    done; \
    grep -qE '^ring [a-z]+ at [A-Z]+: worst slack .* with coupling' $$folder/capture.$$corner.log 2> /dev/null || \
      { echo "ring coupling: no slack figures of $(1) into $(4) at the $$corner corner"; pair=1; unread=1; }; \
  done; \
  row=$$(awk -v key="ring:$(1):$(4)" '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(RING_MISSES)); \
  message=$$(printf '%s\n' "$$row" | sed -n 's/^"\([^"]*\)".*/\1/p'); \
  errors=$$(cat $$folder/*.log | grep -c '^Error'); \
  others=$$(cat $$folder/*.log | grep '^Error' | grep -cvF -- "$$message"); \
  if [ -n "$$row" ] && [ $$pair = 1 ] && [ $$unread = 0 ] && [ -n "$$message" ] && [ $$errors -gt 0 ] && [ $$others = 0 ]; then \
    echo "ring coupling: listed miss of $(1) into $(4): $$row"; \
  elif [ -n "$$row" ] && [ $$pair = 0 ]; then \
    echo "ring coupling: $(1) into $(4) meets, but is listed as a miss"; status=1; \
  elif [ $$pair = 1 ]; then status=1; fi

.PHONY: check-ring-coupling check-ring-coupling-eco check-ring-mixed check-case-ring-coupling
check-ring-coupling:
	@status=0; $(call ring_pair,$(RING_COUPLING_NAME),$(RING_COUPLING_DATABASE),$(RING_COUPLING_VIEWS),$(RING_COUPLING_NAME),$(RING_COUPLING_DATABASE),$(RING_COUPLING_VIEWS),$(RING_COUPLING_SDC)); \
	test $$status = 0

# The ECO's top is the released slice's database, with the ECO bank's views.
check-ring-coupling-eco:
	@$(MAKE) --no-print-directory check-ring-coupling RING_COUPLING_NAME=l3_slice_eco \
	  RING_COUPLING_DATABASE=$(SLICE_ECO_BUILD)/6_final.odb RING_COUPLING_VIEWS=$(BANK_ECO_BUILD)/views

# mixed column
# A released slice abutted to a grade slice in either order, both under the release's constraints
# at 1.25 ns, each with its own bank views and clock tree.
RING_OTHER_NAME ?= l3_slice_900
RING_OTHER_DATABASE ?= $(GRADE_SLICE_BUILD)/6_final.odb
RING_OTHER_VIEWS ?= $(GRADE_BANK_BUILD)/views
RING_MIXED_SDC ?= constraints/l3_slice.func.sdc
check-ring-mixed: grade-ring-inputs
	@status=0; \
	$(call ring_pair,$(RING_COUPLING_NAME),$(RING_COUPLING_DATABASE),$(RING_COUPLING_VIEWS),$(RING_OTHER_NAME),$(RING_OTHER_DATABASE),$(RING_OTHER_VIEWS),$(RING_MIXED_SDC)); \
	$(call ring_pair,$(RING_OTHER_NAME),$(RING_OTHER_DATABASE),$(RING_OTHER_VIEWS),$(RING_COUPLING_NAME),$(RING_COUPLING_DATABASE),$(RING_COUPLING_VIEWS),$(RING_MIXED_SDC)); \
	test $$status = 0

# The slice's layout with the wire of ring_out[7] made long, a dead end of 450 um on the free M7
# track north of its pin, the longest such track of any bit. Only the coupled timing takes the
# bit below zero. The setup corner alone is timed.
ring_coupling_case = $(CASES_BUILD)/ring-coupling
check-case-ring-coupling:
	@$(call case_input,ring-coupling,$(call edited_database,tests/cases/ring_coupling_output_wire_long.tcl,$(RING_COUPLING_DATABASE),$(ring_coupling_case)/l3_slice.odb,CASE_BIT=7 CASE_LENGTH=450))
	@$(call case_check,ring-coupling,check-ring-coupling RING_COUPLING_DATABASE=$(ring_coupling_case)/l3_slice.odb RING_COUPLING_CORNERS=slow,ring setup at SS below zero at bit 7 with coupling: worst slack -[0-9.]+ ps)
