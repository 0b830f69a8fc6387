# wait bounds of the lookup arbitration, at each queue depth
WAITS_DEPTHS ?= 1 2 3
WAITS_RUNS ?= starved_read zero_weight_read retried_read
WAITS_BUILD ?= $(BUILD)/waits
WAITS_RUN_SECONDS ?= 120
WAITS_THREADS ?= 4
WAITS_PLUSARGS ?=

waits_design := designs/l3_slice.json
WAITS_SOURCES := $(wildcard tb/sram/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(waits_design)"))["files"]))') \
  tb/l3_slice_waits_tb.sv

# compiled without optimization, as the slice bench is
WAITS_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
  --x-initial unique --top-module l3_slice_waits_tb -Itb -Irtl -o bench \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: check-waits $(addprefix waits-bench-depth-,$(WAITS_DEPTHS))

$(addprefix waits-bench-depth-,$(WAITS_DEPTHS)): waits-bench-depth-%:
	$(call run_stage,waits-bench-depth-$*,$(WAITS_BUILD)/depth$*.stamp,$(WAITS_SOURCES),$* $(WAITS_FLAGS),$(WAITS_BUILD)/depth$*/bench,verilator $(WAITS_FLAGS) -j $(WAITS_THREADS) -DBENCH_QUEUE_DEPTH=$* --Mdir $(WAITS_BUILD)/depth$* $(WAITS_SOURCES) > $(WAITS_BUILD)/depth$*.build.log 2>&1 || { tail -20 $(WAITS_BUILD)/depth$*.build.log; false; })

# A run passes when it exits cleanly, names its own run and depth, prints no error, and ends
# with BENCH PASS before the simulator's report. A depth whose bench does not build fails both
# of its runs.
check-waits:
	@status=0; \
	for depth in $(WAITS_DEPTHS); do \
	  built=1; $(MAKE) --no-print-directory waits-bench-depth-$$depth || built=0; \
	  for run in $(WAITS_RUNS); do \
	    log=$(WAITS_BUILD)/depth$$depth/$$run.log; \
	    if [ $$built = 0 ]; then \
	      printf 'depth %s %-14s FAIL, the bench did not build, see %s\n' $$depth $$run $(WAITS_BUILD)/depth$$depth.build.log; \
	      status=1; continue; \
	    fi; \
	    start=$$(date +%s.%N); \
	    timeout -k 10 $(WAITS_RUN_SECONDS) $(WAITS_BUILD)/depth$$depth/bench +verilator+seed+1 +run=$$run $(WAITS_PLUSARGS) \
	      > $$log 2>&1; code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	      && grep -q "^run $$run depth $$depth " $$log && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log; then \
	      printf 'depth %s %-14s %6.1f s  pass\n' $$depth $$run $$seconds; \
	    else \
	      [ $$code = 124 ] && why="timed out after $(WAITS_RUN_SECONDS) s, " || why=""; \
	      printf 'depth %s %-14s %6.1f s  FAIL, %ssee %s\n' $$depth $$run $$seconds "$$why" $$log; status=1; \
	      grep -m1 '^ERROR' $$log | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "check-waits: passed"; else echo "check-waits: failed"; fi; \
	exit $$status

# bad-input cases
# Each spoils a copy of one arbitration source with its file from tests/cases, the first by
# taking away the waiting order and the second by offering each requester's lowest retried
# entry, and runs the bench at depth 2 on it.
CASES += waits-order waits-retries

waits_case_target = check-waits WAITS_DEPTHS=2 WAITS_BUILD=$(CASES_BUILD)/$(1)/bench \
  'WAITS_SOURCES=$(patsubst $(2),$(CASES_BUILD)/$(1)/$(notdir $(2)),$(WAITS_SOURCES))'

.PHONY: check-case-waits-order check-case-waits-retries
check-case-waits-order:
	@$(call case_input,waits-order,$(call edited_copy,tests/cases/waits_order_ignored.sed,rtl/l3_arbiter.sv,$(CASES_BUILD)/waits-order/l3_arbiter.sv))
	@$(call case_check,waits-order,$(call waits_case_target,waits-order,rtl/l3_arbiter.sv),read of core [0-9]+ tag [0-9]+ waited [0-9]+ edges while [0-9]+ younger reads of other cores were answered)

check-case-waits-retries:
	@$(call case_input,waits-retries,$(call edited_copy,tests/cases/waits_retries_lowest_entry.sed,rtl/l3_inflight.sv,$(CASES_BUILD)/waits-retries/l3_inflight.sv))
	@$(call case_check,waits-retries,$(call waits_case_target,waits-retries,rtl/l3_inflight.sv),read tag [0-9]+ of core [0-9]+ waited [0-9]+ edges while [0-9]+ younger reads of its core were answered)
