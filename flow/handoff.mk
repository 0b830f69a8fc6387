HANDOFF ?= $(BUILD)/handoff

# hand-off files
# Words: level, build folder, folder in the hand-off. Each result word is a source and its
# hand-off name, joined by a colon.
level_files = $(2)/6_final.odb:$(3)/$(1).odb $(2)/6_final.gds:$(3)/$(1).gds $(2)/6_final.v:$(3)/$(1).v \
  $(2)/views/$(1).lef:$(3)/$(1).lef \
  $(foreach corner,slow typical fast,$(2)/views/$(1)_$(corner).lib:$(3)/$(1)_$(corner).lib) \
  $(2)/views/$(1).spef:$(3)/$(1).spef $(2)/views/$(1).sdc:$(3)/$(1).sdc

flat_runs = func.slow func.fast shift.slow shift.fast
flat_reports = $(foreach run,$(flat_runs),$(CHECKS_BUILD)/flat/$(run).log:reports/flat_timing_$(subst .,_,$(run)).rpt)

closed_files = $(call level_files,l3_bank,$(BANK_BUILD),l3_bank) $(call level_files,l3_slice,$(SLICE_BUILD),l3_slice) \
  $(flat_reports)
eco_files = $(if $(ECO_BANK_BUILD),$(call level_files,l3_bank,$(ECO_BANK_BUILD),eco/l3_bank)) \
  $(if $(ECO_SLICE_BUILD),$(call level_files,l3_slice,$(ECO_SLICE_BUILD),eco/l3_slice))

# The 900 MHz grade's include sets GRADE_BANK_BUILD, GRADE_SLICE_BUILD and GRADE_CHECKS, and its
# levels and flat reports go under grade_900 in the hand-off.
grade_flat_reports = $(if $(GRADE_CHECKS),$(foreach run,$(flat_runs),$(GRADE_CHECKS)/flat/$(run).log:grade_900/reports/flat_timing_$(subst .,_,$(run)).rpt))
grade_files = $(if $(GRADE_BANK_BUILD),$(call level_files,l3_bank,$(GRADE_BANK_BUILD),grade_900/l3_bank)) \
  $(if $(GRADE_SLICE_BUILD),$(call level_files,l3_slice,$(GRADE_SLICE_BUILD),grade_900/l3_slice)) $(grade_flat_reports)

# The 800 MHz part's include sets PART_800_BANK_BUILD and PART_800_SLICE_BUILD, and its levels
# go under part_800 in the hand-off.
part_800_files = $(if $(PART_800_BANK_BUILD),$(call level_files,l3_bank,$(PART_800_BANK_BUILD),part_800/l3_bank)) \
  $(if $(PART_800_SLICE_BUILD),$(call level_files,l3_slice,$(PART_800_SLICE_BUILD),part_800/l3_slice))

# ECO inputs
# The ECO include sets ECO_BANK_BUILD and ECO_SLICE_BUILD and adds the targets that build
# their files to this rule, which has no recipe here so that a plain rule there can extend it.
# With neither variable set the hand-off holds the closed design alone.
.PHONY: handoff eco-handoff-inputs grade-handoff-inputs part-800-handoff-inputs
eco-handoff-inputs:
grade-handoff-inputs:
part-800-handoff-inputs:

# The bank's partition budgets are the clock and the port delays of the bank's own constraints,
# taken from the constraints that its hand-off session wrote behind the tree. Their reference
# pin is the bank register whose clock arrives nearest the mean, so the delays count from the
# mean arrival, as in the bank's sign-off.
budget_commands = ^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay)( |$$)

handoff: gds-bank views-bank views-coupled-bank $(BANK_BUILD)/views_handoff.stamp gds-slice views-slice eco-handoff-inputs grade-handoff-inputs \
  part-800-handoff-inputs
	$(if $(strip $(HANDOFF)),,$(error HANDOFF is empty))
	@missing=0; \
	for pair in $(closed_files); do \
	  [ -s $${pair%%:*} ] || { echo "handoff: no file $${pair%%:*}"; missing=1; }; \
	done; \
	for pair in $(eco_files); do \
	  [ -s $${pair%%:*} ] || { echo "handoff: no ECO file $${pair%%:*} (ECO_BANK_BUILD=$(ECO_BANK_BUILD), ECO_SLICE_BUILD=$(ECO_SLICE_BUILD))"; missing=1; }; \
	done; \
	for pair in $(grade_files); do \
	  [ -s $${pair%%:*} ] || { echo "handoff: no file of the 900 MHz grade $${pair%%:*}"; missing=1; }; \
	done; \
	for pair in $(part_800_files); do \
	  [ -s $${pair%%:*} ] || { echo "handoff: no file of the 800 MHz part $${pair%%:*}"; missing=1; }; \
	done; \
	test $$missing = 0

# flat reports newer than both netlists
	@for pair in $(flat_reports); do \
	  for netlist in $(BANK_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v; do \
	    [ $${pair%%:*} -nt $$netlist ] || { echo "handoff: $${pair%%:*} is older than $$netlist, run make check-flat-timing"; exit 1; }; \
	  done; \
	done
	@for pair in $(grade_flat_reports); do \
	  for netlist in $(GRADE_BANK_BUILD)/6_final.v $(GRADE_SLICE_BUILD)/6_final.v; do \
	    [ $${pair%%:*} -nt $$netlist ] || { echo "handoff: $${pair%%:*} is older than $$netlist, run make check-flat-timing-900"; exit 1; }; \
	  done; \
	done

# copy into a fresh folder
	rm -rf $(HANDOFF).new
	@for pair in $(closed_files) $(eco_files) $(grade_files) $(part_800_files); do \
	  mkdir -p $(HANDOFF).new/$$(dirname $${pair#*:}) && cp $${pair%%:*} $(HANDOFF).new/$${pair#*:} || exit 1; \
	done

# partition budgets of each bank
	@for folder in l3_bank $(if $(ECO_BANK_BUILD),eco/l3_bank) $(if $(GRADE_BANK_BUILD),grade_900/l3_bank) \
	  $(if $(PART_800_BANK_BUILD),part_800/l3_bank); do \
	  grep -E '$(budget_commands)' $(HANDOFF).new/$$folder/l3_bank.sdc > $(HANDOFF).new/$$folder/l3_bank_budgets.sdc; \
	  grep -q '^set_input_delay' $(HANDOFF).new/$$folder/l3_bank_budgets.sdc && \
	  grep -q '^set_output_delay' $(HANDOFF).new/$$folder/l3_bank_budgets.sdc || \
	  { echo "handoff: no port delays in $$folder/l3_bank.sdc"; exit 1; }; \
	done

# contents list, then swap folders
	cd $(HANDOFF).new && find . -type f ! -name contents.sha256 -printf '%P\n' | sort | xargs sha256sum > contents.sha256
	rm -rf $(HANDOFF) && mv $(HANDOFF).new $(HANDOFF)
	@echo "handoff: $$(wc -l < $(HANDOFF)/contents.sha256) files in $(HANDOFF), listed with their checksums in contents.sha256"
