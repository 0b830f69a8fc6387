BANK_800_BUILD := $(BUILD)/l3_bank_800
PART_800_BUILD := $(BUILD)/part_800
SLICE_800_BUILD := $(PART_800_BUILD)/l3_slice

# The 800 MHz part is the production function at 1.25 ns. Its bank is l3_bank_eco cured for
# coupling by a second ECO on the routed database, with changes counted from the signed-off
# l3_bank. Its slice is laid out anew by the 1.0 stage scripts with the grade's settings: repairs
# at global routing and on the routed layout under the router's coupling-aware delays, against
# the bank's views written under them, the request gates clocked through a buffer, and 15 ps more
# hold uncertainty at the registers that capture the slice's inputs in the routed repair.

# bank
bank_800_layout = BANK_BUILD=$(BANK_800_BUILD) $(call layout,$(1),$(2))
BANK_800_LEF := $(BANK_800_BUILD)/views/l3_bank.lef
BANK_800_LIBS := $(foreach corner,slow typical fast,$(BANK_800_BUILD)/views/l3_bank_$(corner).lib)
BANK_800_COUPLED := $(foreach corner,slow fast,$(BANK_800_BUILD)/views_coupled/l3_bank_$(corner).lib)

.PHONY: route-bank-800 final-bank-800 gds-bank-800 views-bank-800 equiv-bank-800 picture-bank-800 bank-800 slice-800 \
  signoff-bank-800 signoff-slice-800 signoff-800 release-800

route-bank-800: $(BANK_800_BUILD)/5_2_route.stamp
$(BANK_800_BUILD)/5_2_route.stamp: $(BANK_ECO_BUILD)/6_final.stamp $(BANK_BUILD)/6_final.stamp FORCE
	$(call run_stage,route-bank-800,$@,$(BANK_ECO_BUILD)/6_final.odb $(BANK_BUILD)/6_final.def flow/l3_bank_800/eco.tcl flow/coupling_eco.tcl $(BANK_ECO_LAYOUT_INPUTS),$(THREADS),$(BANK_800_BUILD)/5_2_route.odb,BANK_800_START=$(BANK_ECO_BUILD)/6_final.odb BANK_800_SIGNED_OFF=$(BANK_BUILD)/6_final.def $(call bank_800_layout,flow/l3_bank_800/eco.tcl,$(BANK_800_BUILD)/5_2_route.log) || { tail -30 $(BANK_800_BUILD)/5_2_route.log; false; })

final-bank-800: $(BANK_800_BUILD)/6_final.stamp
$(BANK_800_BUILD)/6_final.stamp: $(BANK_800_BUILD)/5_2_route.stamp FORCE
	$(call run_stage,final-bank-800,$@,$(BANK_800_BUILD)/5_2_route.odb $(BANK_FLOW)/final.tcl $(BANK_ECO_LAYOUT_INPUTS),$(THREADS),$(BANK_800_BUILD)/6_final.odb,$(call bank_800_layout,$(BANK_FLOW)/final.tcl,$(BANK_800_BUILD)/6_final.log) || { tail -30 $(BANK_800_BUILD)/6_final.log; false; })

bank_800_gds = $(subst $(BANK_BUILD)/,$(BANK_800_BUILD)/,$(bank_gds))
gds-bank-800: $(BANK_800_BUILD)/6_final_gds.stamp
$(BANK_800_BUILD)/6_final_gds.stamp: $(BANK_800_BUILD)/6_final.stamp FORCE
	$(call run_stage,gds-bank-800,$@,$(BANK_800_BUILD)/6_final.def $(BANK_FLOW)/gds.py,$(BANK_LEFS) $(BANK_CELL_GDS),$(BANK_800_BUILD)/6_final.gds,$(bank_800_gds) || { tail -20 $(BANK_800_BUILD)/6_final_gds.log; false; })

# plain views, one session a corner as for the bank
define bank_800_view
views-bank-800: $$(BANK_800_BUILD)/views_$(1).stamp
$$(BANK_800_BUILD)/views_$(1).stamp: $$(BANK_800_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-$(1)-bank-800,$$@,$$(BANK_800_BUILD)/6_final.odb $$(BANK_FLOW)/views.tcl $$(BANK_VIEWS_SDC) $$(BANK_ECO_LAYOUT_INPUTS),$(1) $$(THREADS),$(2),BANK_VIEW_CORNER=$(1) $$(call bank_800_layout,$$(BANK_FLOW)/views.tcl,$$(BANK_800_BUILD)/views_$(1).log) || { tail -30 $$(BANK_800_BUILD)/views_$(1).log; false; })
endef
$(eval $(call bank_800_view,slow,$(BANK_800_BUILD)/views/l3_bank_slow.lib))
$(eval $(call bank_800_view,typical,$(BANK_800_BUILD)/views/l3_bank_typical.lib $(BANK_800_BUILD)/views/l3_bank.lef))
$(eval $(call bank_800_view,fast,$(BANK_800_BUILD)/views/l3_bank_fast.lib))

# views under coupling
# Written as the plain views but with the router's coupling-aware timing in force, for the
# slice's cures and its coupling check.
define bank_800_coupled_view
views-bank-800: $$(BANK_800_BUILD)/views_coupled_$(1).stamp
$$(BANK_800_BUILD)/views_coupled_$(1).stamp: $$(BANK_800_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-coupled-$(1)-bank-800,$$@,$$(BANK_800_BUILD)/6_final.odb $$(BANK_FLOW)/coupled_views.tcl $$(BANK_VIEWS_SDC) $$(BANK_ECO_LAYOUT_INPUTS),$(1) $$(THREADS),$$(BANK_800_BUILD)/views_coupled/l3_bank_$(1).lib,COUPLING_DATABASE=$$(BANK_800_BUILD)/6_final.odb COUPLING_SDC=$$(BANK_VIEWS_SDC) COUPLING_CORNER=$(1) COUPLING_VIEWS=$$(BANK_800_BUILD)/views_coupled $$(call bank_800_layout,$$(BANK_FLOW)/coupled_views.tcl,$$(BANK_800_BUILD)/views_coupled_$(1).log) || { tail -30 $$(BANK_800_BUILD)/views_coupled_$(1).log; false; })
endef
$(eval $(call bank_800_coupled_view,slow))
$(eval $(call bank_800_coupled_view,fast))

equiv-bank-800: $(BANK_800_BUILD)/equivalence.stamp
$(BANK_800_BUILD)/equivalence.stamp: $(BANK_800_BUILD)/6_final.stamp FORCE
	$(call run_stage,equiv-bank-800,$@,$(BANK_ECO_RTL) $(BANK_800_BUILD)/6_final.v,$(THREADS),$(BANK_800_BUILD)/equivalence/report.json,$(call equivalence,l3_bank,$(BANK_ECO_RTL),$(BANK_800_BUILD)/6_final.v,$(BANK_800_BUILD)/equivalence,scan_out,scan_en))

picture-bank-800: $(BANK_800_BUILD)/picture.stamp
$(BANK_800_BUILD)/picture.stamp: $(BANK_800_BUILD)/6_final.stamp FORCE
	$(call run_stage,picture-bank-800,$@,$(BANK_800_BUILD)/6_final.def $(BANK_FLOW)/picture.tcl,$(THREADS),$(BANK_800_BUILD)/6_final.png,BANK_BUILD=$(BANK_800_BUILD) BANK_PICTURE_STAGE=6_final $(call picture,$(BANK_FLOW)/picture.tcl,$(BANK_800_BUILD)/picture.log) && test -s $(BANK_800_BUILD)/6_final.png)

bank-800: gds-bank-800 views-bank-800 equiv-bank-800 picture-bank-800

# slice
# The slice's stages run in the part's own build folder from the bank's views. The 1.0 makefiles
# export the bank's paths and the netlist with ?=, so they are given again here.
slice_800_bank = BANK_LEF=$(BANK_800_LEF) BANK_LIB_SLOW=$(word 1,$(BANK_800_LIBS)) \
  BANK_LIB_TYPICAL=$(word 2,$(BANK_800_LIBS)) BANK_LIB_FAST=$(word 3,$(BANK_800_LIBS))
part_800_slice_settings = BUILD=$(PART_800_BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) $(slice_800_bank) \
  BANK_GDS=$(BANK_800_BUILD)/6_final.gds BANK_COUPLED_VIEWS=$(BANK_800_BUILD)/views_coupled \
  SLICE_NETLIST=$(SLICE_800_BUILD)/1_synth.v SLICE_SIGNOFF=l3_slice_800 SLICE_CONFIG=signoff/l3_slice_800.toml \
  SLICE_COUPLING_REPAIR=1 SLICE_INPUT_HOLD_MARGIN=15
slice-800: bank-800
	@$(MAKE) --no-print-directory $(part_800_slice_settings) gds-slice views-slice picture-final-slice

# the bank's parasitics and constraints for the hand-off
$(BANK_800_BUILD)/views_handoff.stamp: $(BANK_800_BUILD)/6_final.stamp FORCE
	$(call run_stage,views-handoff-bank-800,$@,$(BANK_800_BUILD)/6_final.odb $(SLICE_FLOW)/bank_handoff.tcl $(BANK_ECO_LAYOUT_INPUTS),$(THREADS),$(BANK_800_BUILD)/views/l3_bank.spef $(BANK_800_BUILD)/views/l3_bank.sdc,$(call bank_800_layout,$(SLICE_FLOW)/bank_handoff.tcl,$(BANK_800_BUILD)/views_handoff.log) || { tail -30 $(BANK_800_BUILD)/views_handoff.log; false; })

# hand-off of the part
PART_800_BANK_BUILD := $(BANK_800_BUILD)
PART_800_SLICE_BUILD := $(SLICE_800_BUILD)
part-800-handoff-inputs: bank-800 $(BANK_800_BUILD)/views_handoff.stamp slice-800

# sign-off of each level
signoff-bank-800: bank-800
	signoff run signoff/l3_bank_800.toml --out $(SIGNOFF_BUILD)/l3_bank_800 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-slice-800: bank-800 slice-800
	signoff run signoff/l3_slice_800.toml --out $(SIGNOFF_BUILD)/l3_slice_800 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the project's checks on the part
# The 1.0 checks run on the part's folders, with its sign-off runs' parasitics, its bank's views
# and the production RTL. The bank's floorplan and scan checks read its final layout, since the
# ECO keeps the floorplan and the placement of the signed-off bank.
part_800_settings = BANK_BUILD=$(BANK_800_BUILD) SLICE_BUILD=$(SLICE_800_BUILD) BANK_SIGNOFF=l3_bank_800 SLICE_SIGNOFF=l3_slice_800 \
  CHECKS_BUILD=$(CHECKS_BUILD)/part_800 $(slice_800_bank) BANK_GDS=$(BANK_800_BUILD)/6_final.gds 'BANK_RTL=$(BANK_ECO_RTL)' \
  SLICE_CONFIG=signoff/l3_slice_800.toml BANK_FLOORPLAN=$(BANK_BUILD)/2_3_power.odb BANK_PLACED=$(BANK_800_BUILD)/6_final.odb \
  COUPLING_VIEWS_DATABASE=$(BANK_800_BUILD)/6_final.odb SLICE_NETLIST=$(SLICE_800_BUILD)/1_synth.v \
  'COUPLING_BANK_VIEWS=$(BANK_800_BUILD)/views_coupled' SLICE_SOURCES=$(SLICE_800_BUILD)/reports/2_power_sources.toml
part_800_make = $(MAKE) --no-print-directory $(part_800_settings)

# Only check targets take -800, so that no stage of the signed-off levels runs in the part's
# folders.
check-%-800: $(BUILD)/eco/sources.stamp FORCE
	@$(part_800_make) check-$*

# queue depths
# The part's bench is the ECO's, so its misses stand under depths_800 in the open list.
check-depths-800: $(BUILD)/eco/sources.stamp
	@mkdir -p $(BUILD)/depths_800 && sed -n 's/^depths_800:/depths:/p' tb/pending > $(BUILD)/depths_800/misses
	@$(MAKE) --no-print-directory check-depths slice_design=designs/l3_slice_800.json DEPTH_BUILD=$(BUILD)/depths_800 \
	  DEPTH_MISSES=$(BUILD)/depths_800/misses \
	  'BENCH_INCLUDES=$(ECO_SOURCE)/tb/l3_slice_tests.svh $(ECO_SOURCE)/tb/l3_slice_table_tests.svh' \
	  'BENCH_FLAGS=$(grade_bench_flags)'

# the part's own target
# As make signoff, every step runs even when one fails. The bank's run comes before the slice's,
# which reads it, and the checks follow. The sign-off runs write their figures to the record,
# except under the release bars, which compare them with it instead.
part_800_flags = $(SIGNOFF_FLAGS) $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
part_800_builds := views-bank bank-800 slice-800 $(BANK_800_BUILD)/views_handoff.stamp
part_800_runs := signoff-bank-800 signoff-slice-800
part_800_checks := check-floorplan-bank-800 check-floorplan-slice-800 check-scan-bank-800 check-scan-slice-800 \
  check-xprop-800 check-vt-800 check-flat-timing-800 check-ring-abutment-800 check-ring-coupling-800 \
  check-coupling-bank-800 check-coupling-800 check-ir-bank-800 check-ir-slice-800 check-power-sources-800 \
  check-depths-800
PART_800_LOGS := $(BUILD)/signoff_800_logs

release-800:
	@$(MAKE) --no-print-directory signoff-800 SIGNOFF_FLAGS=--release

signoff-800: $(BUILD)/eco/sources.stamp
	@failed=""; rm -rf $(PART_800_LOGS); mkdir -p $(PART_800_LOGS); \
	$(MAKE) --no-print-directory $(part_800_builds) || failed=" builds"; \
	for step in $(part_800_runs); do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS="$(part_800_flags)" > $(PART_800_LOGS)/$$step.log 2>&1; echo $$? > $(PART_800_LOGS)/$$step.status; \
	  grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures)' $(PART_800_LOGS)/$$step.log | sed "s/^/$$step: /"; \
	  [ "$$(cat $(PART_800_LOGS)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in $(part_800_checks); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-800: failed:$$failed"; exit 1; fi; echo "make signoff-800: all steps passed"
