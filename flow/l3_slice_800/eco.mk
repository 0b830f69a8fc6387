# The slice's ECO of the 800 MHz part, as it ran up to release 1.2. The Makefile no longer
# includes this file, since the part's slice is now laid out anew, and these rules ran at commit
# defcb81.

# The 800 MHz part is the production function, l3_bank_eco inside l3_slice_eco, cured for
# coupling by a second ECO on both routed databases. Changes are counted from the signed-off
# l3_bank and l3_slice. The bank's cures come first, since the slice's are timed with the new
# bank's views written under coupling. The slice's cures aim 2 ps above zero for setup and 4 ps
# for hold, since its stage times both corners in one session, which read hold up to 3.3 ps
# better than the coupling check's sessions of one corner each. A setup target of 3 ps took the
# slice past its budget of changes.
SLICE_800_BUDGET ?= 1490
SLICE_800_SETUP_MARGIN ?= 3
SLICE_800_TARGET ?= 2 4

# slice
# The cures start from the ECO slice's copy of the routed top and read the new bank's abstract
# and its views under coupling. Fill and the hand-off views then run the slice's own scripts on
# the plain views.
slice_800_bank = BANK_LEF=$(BANK_800_LEF) BANK_LIB_SLOW=$(word 1,$(BANK_800_LIBS)) \
  BANK_LIB_TYPICAL=$(word 2,$(BANK_800_LIBS)) BANK_LIB_FAST=$(word 3,$(BANK_800_LIBS))
slice_800_coupled_bank = BANK_LEF=$(BANK_800_LEF) BANK_LIB_SLOW=$(word 1,$(BANK_800_COUPLED)) \
  BANK_LIB_FAST=$(word 2,$(BANK_800_COUPLED))
slice_800_run = SLICE_RESULTS=$(SLICE_800_BUILD) SLICE_REPORTS=$(SLICE_800_BUILD)/reports

route-slice-800: $(SLICE_800_BUILD)/5_3_route.stamp
$(SLICE_800_BUILD)/5_3_route.stamp: $(SLICE_BUILD)/6_final.stamp $(SLICE_ECO_BUILD)/6_final.stamp \
  $(foreach corner,slow fast,$(BANK_800_BUILD)/views_coupled_$(corner).stamp) $(BANK_800_BUILD)/views_typical.stamp FORCE
	$(call run_stage,route-slice-800,$@,$(SLICE_ECO_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def flow/l3_slice_800/eco.tcl flow/coupling_eco.tcl $(BANK_800_LEF) $(BANK_800_COUPLED) $(filter-out $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST),$(slice_views)) $(SLICE_SDC_FILES),$(THREADS) $(SLICE_800_BUDGET) $(SLICE_800_SETUP_MARGIN) $(SLICE_800_TARGET),$(SLICE_800_BUILD)/5_3_route.odb,mkdir -p $(SLICE_800_BUILD)/reports && $(slice_800_run) $(slice_800_coupled_bank) SLICE_800_START=$(SLICE_ECO_BUILD)/6_final.odb SLICE_800_SIGNED_OFF=$(SLICE_BUILD)/6_final.def SLICE_800_BUDGET=$(SLICE_800_BUDGET) SLICE_800_SETUP_MARGIN=$(SLICE_800_SETUP_MARGIN) SLICE_800_TARGET='$(SLICE_800_TARGET)' $(call layout_slice,flow/l3_slice_800/eco.tcl,$(SLICE_800_BUILD)/5_3_route.log) || { tail -30 $(SLICE_800_BUILD)/5_3_route.log; false; })

final-slice-800: $(SLICE_800_BUILD)/6_final.stamp
$(SLICE_800_BUILD)/6_final.stamp: $(SLICE_800_BUILD)/5_3_route.stamp FORCE
	$(call run_stage,final-slice-800,$@,$(SLICE_800_BUILD)/5_3_route.odb $(SLICE_FLOW)/final.tcl $(filter-out $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST),$(slice_views)) $(BANK_800_LEF) $(SLICE_SDC_FILES),$(THREADS),$(SLICE_800_BUILD)/6_final.odb,$(slice_800_run) $(slice_800_bank) $(call layout_slice,$(SLICE_FLOW)/final.tcl,$(SLICE_800_BUILD)/6_final.log) || { tail -30 $(SLICE_800_BUILD)/6_final.log; false; })

slice_800_gds = $(subst $(SLICE_BUILD)/,$(SLICE_800_BUILD)/,$(subst $(BANK_BUILD)/,$(BANK_800_BUILD)/,$(slice_gds)))
gds-slice-800: $(SLICE_800_BUILD)/6_final_gds.stamp
$(SLICE_800_BUILD)/6_final_gds.stamp: $(SLICE_800_BUILD)/6_final.stamp $(BANK_800_BUILD)/6_final_gds.stamp $(BANK_800_BUILD)/views_typical.stamp FORCE
	$(call run_stage,gds-slice-800,$@,$(SLICE_800_BUILD)/6_final.def $(SLICE_FLOW)/gds.py $(BANK_800_BUILD)/6_final.gds $(BANK_800_LEF),$(SLICE_LEFS) $(BANK_CELL_GDS),$(SLICE_800_BUILD)/6_final.gds,$(slice_800_gds) || { tail -20 $(SLICE_800_BUILD)/6_final_gds.log; false; })

slice_800_view_inputs = $(SLICE_800_BUILD)/6_final.odb $(SLICE_FLOW)/views.tcl $(SLICE_VIEWS_SDC) \
  $(filter-out $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST),$(slice_views)) $(BANK_800_LEF) $(BANK_800_LIBS) $(SLICE_SDC_FILES)
define slice_800_view
views-slice-800: $$(SLICE_800_BUILD)/views_$(1).stamp
$$(SLICE_800_BUILD)/views_$(1).stamp: $$(SLICE_800_BUILD)/6_final.stamp $$(foreach corner,slow typical fast,$$(BANK_800_BUILD)/views_$$(corner).stamp) FORCE
	$$(call run_stage,views-$(1)-slice-800,$$@,$$(slice_800_view_inputs),$(1) $$(THREADS),$(2),SLICE_VIEW_CORNER=$(1) $$(slice_800_run) $$(slice_800_bank) $$(call layout,$$(SLICE_FLOW)/views.tcl,$$(SLICE_800_BUILD)/views_$(1).log) || { tail -30 $$(SLICE_800_BUILD)/views_$(1).log; false; })
endef
$(eval $(call slice_800_view,slow,$(SLICE_800_BUILD)/views/l3_slice_slow.lib))
$(eval $(call slice_800_view,typical,$(SLICE_800_BUILD)/views/l3_slice_typical.lib $(SLICE_800_BUILD)/views/l3_slice.lef))
$(eval $(call slice_800_view,fast,$(SLICE_800_BUILD)/views/l3_slice_fast.lib))
$(eval $(call slice_800_view,constraints,$(SLICE_800_BUILD)/views/l3_slice.spef $(SLICE_800_BUILD)/views/l3_slice.sdc))

picture-slice-800: $(SLICE_800_BUILD)/picture.stamp
$(SLICE_800_BUILD)/picture.stamp: $(SLICE_800_BUILD)/6_final.stamp FORCE
	$(call run_stage,picture-slice-800,$@,$(SLICE_800_BUILD)/6_final.def $(SLICE_FLOW)/picture.tcl,$(THREADS),$(SLICE_800_BUILD)/6_final.png,$(slice_800_run) BANK_LEF=$(BANK_800_LEF) SLICE_PICTURE_STAGE=6_final $(call picture,$(SLICE_FLOW)/picture.tcl,$(SLICE_800_BUILD)/picture.log) && test -s $(SLICE_800_BUILD)/6_final.png)

slice-800: gds-slice-800 views-slice-800 picture-slice-800

# endpoints that the cures touch
# Every endpoint in the fan-out of a cell that the slice's cures added or resized is timed flat
# on the part and on the ECO it started from, in func at both corners with each level's sign-off
# parasitics, and the two slacks are set side by side. The part's slack must be at least zero.
TOUCHED_800 = $(CHECKS_BUILD)/part_800/touched
flat_pair_spef = top $(4)/$(1)/parasitics/$(3).spef \
  $(foreach bank,u_bank_nw u_bank_ne u_bank_sw u_bank_se,$(bank) $(4)/$(2)/parasitics/$(3).spef)
flat_touched = FLAT_TOP=l3_slice FLAT_FUNC_SDC=$(SLICE_SDC) FLAT_MODE=func FLAT_CORNER=$(1) FLAT_NETLISTS="$(2)" \
  FLAT_SPEF="$(3)" $(4) $(CHECK_LAYOUT) -log $(5) checks/flat_timing.tcl > /dev/null; \
  grep -q '^endpoint slacks: ' $(5) || { grep -h '^Error' $(5); echo "touched endpoints: no slacks in $(5)"; exit 1; }

# The part's target signs off the part alone, so the check builds the ECO's views and takes its
# parasitics from sign-off runs of the parasitics check alone, in the check's own folder.
TOUCHED_ECO_SIGNOFF = $(TOUCHED_800)/signoff

.PHONY: check-touched-endpoints-800
check-touched-endpoints-800:
	@mkdir -p $(TOUCHED_800)
	@$(MAKE) --no-print-directory bank-eco slice-eco
	@for name in l3_bank_eco l3_slice_eco; do \
	  signoff run signoff/$$name.toml --only parasitics -j $(SIGNOFF_CORES) --out $(TOUCHED_ECO_SIGNOFF)/$$name \
	    > $(TOUCHED_800)/$$name.parasitics.log 2>&1 || { tail -5 $(TOUCHED_800)/$$name.parasitics.log; exit 1; }; \
	done
	@awk '$$1 == "added" || ($$1 == "resized" && $$2 != "and") { print $$2 }' $(SLICE_800_BUILD)/reports/eco_changes.txt > $(TOUCHED_800)/cells
	@test -s $(TOUCHED_800)/cells || { echo "touched endpoints: no cells of the cures in $(SLICE_800_BUILD)/reports/eco_changes.txt"; exit 1; }
	@for run in slow:SS fast:FF; do \
	  IFS=: read corner tag <<< "$$run"; \
	  $(call flat_touched,$$corner,$(SLICE_800_BUILD)/6_final.v $(BANK_800_BUILD)/6_final.v,$(call flat_pair_spef,l3_slice_800,l3_bank_800,$$tag,$(SIGNOFF_BUILD)),FLAT_TOUCHED_CELLS=$(TOUCHED_800)/cells FLAT_ENDPOINT_SLACKS=$(TOUCHED_800)/part.$$corner,$(TOUCHED_800)/part.$$corner.log); \
	  cut -f1 $(TOUCHED_800)/part.$$corner > $(TOUCHED_800)/endpoints.$$corner; \
	  $(call flat_touched,$$corner,$(SLICE_ECO_BUILD)/6_final.v $(BANK_ECO_BUILD)/6_final.v,$(call flat_pair_spef,l3_slice_eco,l3_bank_eco,$$tag,$(TOUCHED_ECO_SIGNOFF)),FLAT_ENDPOINTS=$(TOUCHED_800)/endpoints.$$corner FLAT_ENDPOINT_SLACKS=$(TOUCHED_800)/eco.$$corner,$(TOUCHED_800)/eco.$$corner.log); \
	done; \
	awk -F'\t' 'FNR == 1 { file++ } \
	  file == 1 { before["setup " $$1] = $$2; before["hold at SS " $$1] = $$3; next } \
	  file == 2 { after["setup " $$1] = $$2; after["hold at SS " $$1] = $$3; next } \
	  file == 3 { before["hold at FF " $$1] = $$2; next } \
	  file == 4 { after["hold at FF " $$1] = $$2; next } \
	  END { for (key in after) { split(key, words, " "); check = (words[1] == "setup") ? "setup" : words[1] " " words[2] " " words[3]; \
	      n[check]++; delta = after[key] - before[key]; \
	      if (!(check in worst) || after[key] < worst[check]) { worst[check] = after[key]; at[check] = key; was[check] = before[key] } \
	      if (!(check in least) || before[key] < least[check]) least[check] = before[key]; \
	      if (delta < -1) lost[check]++; if (!(check in most) || delta < most[check]) most[check] = delta; \
	      if (after[key] < 0) failed++ } \
	    for (check in n) printf "touched endpoints, %s: %d, worst %.1f ps after against %.1f before (%s, %.1f before), %d lose over 1 ps, largest loss %.1f ps\n", \
	      check, n[check], worst[check], least[check], at[check], was[check], lost[check], -most[check]; \
	    exit failed > 0 }' \
	  $(TOUCHED_800)/eco.slow $(TOUCHED_800)/part.slow $(TOUCHED_800)/eco.fast $(TOUCHED_800)/part.fast | sort | tee $(TOUCHED_800)/table.txt

# generated exceptions of the frozen placement
# Sign-off holds every cell of the signed-off slice in place, resized ones too. The slice's ECO
# stage lists the resized cells that legalization moved, and the lines between the part's
# configuration's markers must equal that list.
SLICE_800_CONFIG := signoff/l3_slice_800.toml
SLICE_800_MOVED = $(SLICE_800_BUILD)/reports/eco_moved_cells.toml
generated_moved = sed -n '/^\# begin generated moved cells/,/^\# end generated moved cells/p' $(1) | grep -v '^\#'
.PHONY: check-frozen-800 update-frozen-800 check-case-frozen-800
check-frozen-800:
	@mkdir -p $(CHECKS_BUILD)/part_800
	@$(call present,$(SLICE_800_CONFIG)) && $(call present,$(SLICE_800_MOVED)) && \
	$(call generated_moved,$(SLICE_800_CONFIG)) > $(CHECKS_BUILD)/part_800/moved_cells.toml; \
	cells=$$(grep -c '^  "' $(SLICE_800_MOVED)); \
	if cmp -s $(CHECKS_BUILD)/part_800/moved_cells.toml $(SLICE_800_MOVED); then \
	  echo "moved cells: the configuration's $$cells exceptions equal the ECO stage's list"; \
	else \
	  differing=$$(diff $(CHECKS_BUILD)/part_800/moved_cells.toml $(SLICE_800_MOVED) | grep -c '^[<>]'); \
	  echo "moved cells: $$differing lines of $(SLICE_800_CONFIG) differ from the ECO stage's list"; exit 1; \
	fi

update-frozen-800:
	@$(call present,$(SLICE_800_MOVED)) && \
	awk -v list=$(SLICE_800_MOVED) '/^\# begin generated moved cells/ { block = 1 } \
	  block && /^\# end generated moved cells/ { while ((getline line < list) > 0) print line; block = 0 } \
	  !block || /^\#/ { print }' $(SLICE_800_CONFIG) > $(SLICE_800_CONFIG).new && mv $(SLICE_800_CONFIG).new $(SLICE_800_CONFIG)

# The configuration with one exception dropped.
check-case-frozen-800:
	@$(call case_input,frozen-800,$(call edited_copy,tests/cases/frozen_800_exception_dropped.sed,$(SLICE_800_CONFIG),$(CASES_BUILD)/frozen-800/l3_slice_800.toml))
	@$(call case_check,frozen-800,check-frozen-800 SLICE_800_CONFIG=$(CASES_BUILD)/frozen-800/l3_slice_800.toml,[0-9]+ lines of [^ ]+ differ from the ECO stage.s list)
