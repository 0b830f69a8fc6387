# coupling-aware timing
# Each corner is timed in a session of its own on the slice's final layout, setup at the slow
# corner and hold at the fast one, in func mode, once plainly and once with the layout tool's
# coupling terms. A run whose log lacks the slack figures fails like a run that ends in an error.
COUPLING_DATABASE ?= $(SLICE_BUILD)/6_final.odb
COUPLING_BANK_VIEWS ?= $(BANK_BUILD)/views
COUPLING_SDC ?= $(SLICE_SDC)
COUPLING_LOGS ?= $(CHECKS_BUILD)/coupling
COUPLING_CORNERS ?= slow fast

# A layout that fails stays in the open list as coupling:NAME with its figure and cause. The
# check then reports the miss and passes, as long as both corners were timed, and it fails when
# a listed layout passes, so that the list stays exact.
COUPLING_NAME ?= $(or $(SLICE_SIGNOFF),l3_slice)
COUPLING_MISSES ?= tb/pending

.PHONY: check-coupling check-case-coupling
check-coupling:
	@mkdir -p $(COUPLING_LOGS)
	@test -e $(COUPLING_MISSES) || { echo "coupling: $(COUPLING_MISSES) is missing"; exit 1; }
	@status=0; timed=1; for corner in $(COUPLING_CORNERS); do \
	  log=$(COUPLING_LOGS)/func.$$corner.log; rm -f $$log; \
	  COUPLING_DATABASE=$(COUPLING_DATABASE) COUPLING_BANK_VIEWS=$(COUPLING_BANK_VIEWS) COUPLING_SDC=$(COUPLING_SDC) \
	  COUPLING_CORNER=$$corner $(CHECK_LAYOUT) -log $$log checks/coupling.tcl > /dev/null || status=1; \
	  grep -hE '^(couplings|func [a-z]+ (setup|hold)): |^Error' $$log; \
	  grep -qE '^func [a-z]+ (setup|hold): worst slack' $$log || { echo "coupling: no slack figures in $$log"; timed=0; }; \
	done; \
	key=coupling:$(COUPLING_NAME); \
	reason=$$(awk -v key=$$key '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(COUPLING_MISSES)); \
	if [ "$$timed" = 0 ]; then exit 1; fi; \
	if [ $$status = 0 ] && [ -n "$$reason" ]; then echo "coupling: $(COUPLING_NAME) passes but is listed as a miss"; exit 1; fi; \
	if [ $$status != 0 ] && [ -n "$$reason" ]; then echo "coupling: listed miss of $(COUPLING_NAME): $$reason"; exit 0; fi; \
	test $$status = 0

# The ring outputs' setup budget is raised from 440 to 710 ps, which leaves their paths some
# 20 ps of slack without coupling and takes them below the worst end of the real layout with it.
# The func constraints are copied beside the spoiled file that they source.
coupling_case = $(CASES_BUILD)/coupling
check-case-coupling:
	@$(call case_input,coupling,$(call edited_copy,tests/cases/coupling_ring_out_budget_raised.sed,constraints/l3_slice.sdc,$(coupling_case)/l3_slice.sdc) && \
	  $(call present,constraints/l3_slice.func.sdc) && cp constraints/l3_slice.func.sdc $(coupling_case)/l3_slice.func.sdc)
	@$(call case_check,coupling,check-coupling COUPLING_SDC=$(coupling_case)/l3_slice.func.sdc COUPLING_CORNERS=slow COUPLING_MISSES=/dev/null,coupling takes func slow setup slack from [0-9.]+ to -[0-9.]+ ps at ring_out\[[0-9]+\])
