GRADE_BUILD := $(BUILD)/grade_900

# The 900 MHz grade lays out both levels again with the stage scripts of 1.0, from the patched
# sources that the ECO builds and with the grade's constraints, in a build folder of its own.
# Any 1.0 target with -900 appended runs there, so make place-bank-900 places the grade's bank.
grade_settings = BUILD=$(GRADE_BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) 'BANK_RTL=$(BANK_ECO_RTL)' \
  BANK_SDC=constraints/l3_bank_900.func.sdc BANK_VIEWS_SDC=constraints/l3_bank_900.views.sdc \
  SLICE_SDC=constraints/l3_slice_900.func.sdc SLICE_VIEWS_SDC=constraints/l3_slice_900.views.sdc \
  BANK_SIGNOFF=l3_bank_900 SLICE_SIGNOFF=l3_slice_900 SLICE_CONFIG=signoff/l3_slice_900.toml \
  BANK_LIMITS=signoff/l3_bank_900.limits.toml SLICE_LIMITS=signoff/l3_slice_900.limits.toml \
  BANK_COUPLING_REPAIR=1 SLICE_COUPLING_REPAIR=1 SLICE_INPUT_HOLD_MARGIN=15 \
  $(foreach name,$(grade_exported),$(name)=$(subst $(BUILD)/,$(GRADE_BUILD)/,$($(name))))

# The 1.0 makefiles export these paths with ?=, so the inner make would take the outer values
# from its environment unless they are given again.
grade_exported := SLICE_NETLIST BANK_LEF BANK_LIB_SLOW BANK_LIB_TYPICAL BANK_LIB_FAST BANK_GDS BANK_COUPLED_VIEWS
grade_make = $(MAKE) --no-print-directory $(grade_settings)

%-900: $(BUILD)/eco/sources.stamp FORCE
	@$(grade_make) $*

# sign-off of each level
.PHONY: signoff-bank-900 signoff-slice-900 signoff-900
signoff-bank-900: $(BUILD)/eco/sources.stamp
	@$(grade_make) gds-bank views-bank picture-final-bank
	signoff run signoff/l3_bank_900.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-slice-900: $(BUILD)/eco/sources.stamp
	@$(grade_make) gds-bank views-bank views-coupled-bank gds-slice picture-final-slice
	signoff run signoff/l3_slice_900.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the grade's own target
# As make signoff, every step runs even when an earlier one fails. The slice's sign-off reads
# the bank's run, so the two run one after the other, and the grade's checks follow.
grade_builds := gds-bank views-bank views-coupled-bank picture-final-bank gds-slice views-slice picture-final-slice
grade_runs := signoff-bank-900 signoff-slice-900
grade_checks := check-floorplan-bank check-floorplan-slice check-scan-bank check-scan-slice check-xprop check-vt \
  check-flat-timing check-ring-abutment check-ring-coupling check-coupling check-coupling-bank check-ir-bank check-ir-slice \
  check-power-sources check-depths
GRADE_LOGS := $(BUILD)/signoff_900_logs

release-900:
	@$(MAKE) --no-print-directory signoff-900 SIGNOFF_FLAGS=--release

signoff-900: $(BUILD)/eco/sources.stamp
	@failed=""; rm -rf $(GRADE_LOGS); mkdir -p $(GRADE_LOGS); \
	$(grade_make) $(grade_builds) || failed=" builds"; \
	for step in $(grade_runs); do \
	  $(MAKE) --no-print-directory $$step > $(GRADE_LOGS)/$$step.log 2>&1; echo $$? > $(GRADE_LOGS)/$$step.status; \
	  grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures)' $(GRADE_LOGS)/$$step.log | sed "s/^/$$step: /"; \
	  [ "$$(cat $(GRADE_LOGS)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in $(grade_checks); do $(MAKE) --no-print-directory $$step-900 || failed="$$failed $$step-900"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-900: failed:$$failed"; exit 1; fi; echo "make signoff-900: all steps passed"

# hand-off of the grade
# make handoff copies both levels of the grade beside 1.0 and the ECO, with the grade's bank
# budgets and its flat timing reports.
GRADE_BANK_BUILD := $(GRADE_BUILD)/l3_bank
GRADE_SLICE_BUILD := $(GRADE_BUILD)/l3_slice
GRADE_CHECKS := $(GRADE_BUILD)/checks
# The release's mixed-column ring check reads the grade's slice and bank views.
.PHONY: grade-ring-inputs
grade-ring-inputs: $(BUILD)/eco/sources.stamp
	@$(grade_make) views-bank views-coupled-bank final-slice

grade-handoff-inputs: $(BUILD)/eco/sources.stamp
	@$(grade_make) gds-bank views-bank views-coupled-bank $(GRADE_BANK_BUILD)/views_handoff.stamp gds-slice views-slice

# queue depths on the grade's sources
# The slice bench's runs at depths 1 and 3, built from the patched sources as the grade's bench.
# The open list keeps the grade's misses under depths_900:DEPTH:RUN, which the 1.0 check does
# not read, and they are handed to the check under its own key.
grade_bench_flags = $(subst -Itb -Imodel -Irtl,-I$(ECO_SOURCE)/tb -I$(ECO_SOURCE)/model -I$(ECO_SOURCE)/rtl,$(BENCH_FLAGS))
.PHONY: check-depths-900
check-depths-900: $(BUILD)/eco/sources.stamp
	@mkdir -p $(GRADE_BUILD)/depths && sed -n 's/^depths_900:/depths:/p' tb/pending > $(GRADE_BUILD)/depths/misses
	@$(MAKE) --no-print-directory check-depths slice_design=designs/l3_slice_900.json DEPTH_BUILD=$(GRADE_BUILD)/depths \
	  DEPTH_MISSES=$(GRADE_BUILD)/depths/misses \
	  'BENCH_INCLUDES=$(ECO_SOURCE)/tb/l3_slice_tests.svh $(ECO_SOURCE)/tb/l3_slice_table_tests.svh' \
	  'BENCH_FLAGS=$(grade_bench_flags)'
