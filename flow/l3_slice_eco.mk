SLICE_ECO_BUILD := $(BUILD)/l3_slice_eco
export SLICE_ECO_THREADS ?= 4

# the ECO bank's abstract and views
# The ECO leaves the bank's LEF as it was, outline and pins alike, so the slice's four
# placements of it stand and only its layout and timing views change.
BANK_ECO_LEF := $(BANK_ECO_BUILD)/views/l3_bank.lef
BANK_ECO_LIBS := $(foreach corner,slow typical fast,$(BANK_ECO_BUILD)/views/l3_bank_$(corner).lib)
BANK_ECO_VIEWS := $(foreach corner,slow typical fast,$(BANK_ECO_BUILD)/views_$(corner).stamp)
slice_eco_bank = BANK_LEF=$(BANK_ECO_LEF) BANK_LIB_SLOW=$(word 1,$(BANK_ECO_LIBS)) \
  BANK_LIB_TYPICAL=$(word 2,$(BANK_ECO_LIBS)) BANK_LIB_FAST=$(word 3,$(BANK_ECO_LIBS))

# The slice's sessions set their thread count from THREADS in the environment, so it is bound
# there as well as on the command line.
slice_eco_layout = THREADS=$(SLICE_ECO_THREADS) SLICE_RESULTS=$(SLICE_ECO_BUILD) $(slice_eco_bank) \
  $(foreach THREADS,$(SLICE_ECO_THREADS),$(call layout,$(1),$(2)))

.PHONY: database-slice-eco gds-slice-eco views-slice-eco slice-eco signoff-slice-eco

# the slice's database, unchanged
# The top-level ECO takes the slice's final database as it stands. These targets read the
# slice's files and never rebuild them, so the slice's final stage must have run; its stamp is
# an input, since the stage removes it while it rewrites the files. The copies keep the ECO's
# GDS, views and sign-off on one database while the slice is rebuilt.
SLICE_ECO_START = $(SLICE_BUILD)/6_final.stamp $(foreach type,odb def v,$(SLICE_BUILD)/6_final.$(type))
database-slice-eco: $(SLICE_ECO_BUILD)/6_final.stamp
$(SLICE_ECO_BUILD)/6_final.stamp: FORCE
	$(call run_stage,database-slice-eco,$@,$(SLICE_ECO_START),copy,$(foreach type,odb def v,$(SLICE_ECO_BUILD)/6_final.$(type)),cp $(filter-out %.stamp,$(SLICE_ECO_START)) $(SLICE_ECO_BUILD)/)

# GDS
# The slice's merge, on the copied DEF, with the ECO bank's layout and abstract in place of
# the signed-off bank's.
slice_eco_gds = $(subst $(SLICE_BUILD)/,$(SLICE_ECO_BUILD)/,$(subst $(BANK_BUILD)/,$(BANK_ECO_BUILD)/,$(slice_gds)))
gds-slice-eco: $(SLICE_ECO_BUILD)/6_final_gds.stamp
$(SLICE_ECO_BUILD)/6_final_gds.stamp: $(SLICE_ECO_BUILD)/6_final.stamp $(BANK_ECO_BUILD)/6_final_gds.stamp \
  $(BANK_ECO_BUILD)/views_typical.stamp FORCE
	$(call run_stage,gds-slice-eco,$@,$(SLICE_ECO_BUILD)/6_final.def $(SLICE_FLOW)/gds.py $(BANK_ECO_BUILD)/6_final.gds $(BANK_ECO_LEF),$(SLICE_LEFS) $(BANK_CELL_GDS),$(SLICE_ECO_BUILD)/6_final.gds,$(slice_eco_gds) || { tail -20 $(SLICE_ECO_BUILD)/6_final_gds.log; false; })

# hand-off views on the ECO bank
# The slice's own view script, one session a corner and one for the parasitics and
# constraints, each pointed at the ECO bank's Liberty of its corner.
slice_eco_view_inputs = $(SLICE_ECO_BUILD)/6_final.odb $(SLICE_FLOW)/views.tcl $(SLICE_VIEWS_SDC) \
  $(filter-out $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST),$(slice_views)) $(BANK_ECO_LEF) $(BANK_ECO_LIBS) $(SLICE_SDC_FILES)
define slice_eco_view
views-slice-eco: $$(SLICE_ECO_BUILD)/views_$(1).stamp
$$(SLICE_ECO_BUILD)/views_$(1).stamp: $$(SLICE_ECO_BUILD)/6_final.stamp $$(BANK_ECO_VIEWS) FORCE
	$$(call run_stage,views-$(1)-slice-eco,$$@,$$(slice_eco_view_inputs),$(1) $$(SLICE_ECO_THREADS),$(2),SLICE_VIEW_CORNER=$(1) $$(call slice_eco_layout,$$(SLICE_FLOW)/views.tcl,$$(SLICE_ECO_BUILD)/views_$(1).log) || { tail -30 $$(SLICE_ECO_BUILD)/views_$(1).log; false; })
endef
$(eval $(call slice_eco_view,slow,$(SLICE_ECO_BUILD)/views/l3_slice_slow.lib))
$(eval $(call slice_eco_view,typical,$(SLICE_ECO_BUILD)/views/l3_slice_typical.lib $(SLICE_ECO_BUILD)/views/l3_slice.lef))
$(eval $(call slice_eco_view,fast,$(SLICE_ECO_BUILD)/views/l3_slice_fast.lib))
$(eval $(call slice_eco_view,constraints,$(SLICE_ECO_BUILD)/views/l3_slice.spef $(SLICE_ECO_BUILD)/views/l3_slice.sdc))

# the ECO bank's parasitics and constraints for the hand-off, as for the signed-off bank
$(BANK_ECO_BUILD)/views_handoff.stamp: $(BANK_ECO_BUILD)/6_final.stamp FORCE
	$(call run_stage,views-handoff-bank-eco,$@,$(BANK_ECO_BUILD)/6_final.odb $(SLICE_FLOW)/bank_handoff.tcl $(BANK_ECO_LAYOUT_INPUTS),$(BANK_ECO_THREADS),$(BANK_ECO_BUILD)/views/l3_bank.spef $(BANK_ECO_BUILD)/views/l3_bank.sdc,$(call eco_layout,$(SLICE_FLOW)/bank_handoff.tcl,$(BANK_ECO_BUILD)/views_handoff.log) || { tail -30 $(BANK_ECO_BUILD)/views_handoff.log; false; })

slice-eco: database-slice-eco gds-slice-eco views-slice-eco

# sign-off of the slice on the ECO bank
signoff-slice-eco: bank-eco slice-eco
	signoff run signoff/l3_slice_eco.toml --out $(BUILD)/signoff/l3_slice_eco -j $(SLICE_ECO_THREADS) $(SIGNOFF_FLAGS)

# flat timing on the ECO
# The closed design's check, on the ECO bank's netlist under all four instances and on the
# parasitics of both ECO sign-off runs, with its logs under checks/eco/flat. Its instance list
# and file names are kept, and only the sign-off folders are swapped.
flat_eco_folders = $(subst $(SIGNOFF_BUILD)/l3_bank/,$(SIGNOFF_BUILD)/l3_bank_eco/,$(subst $(SIGNOFF_BUILD)/l3_slice/,$(SIGNOFF_BUILD)/l3_slice_eco/,$(1)))
flat_eco_spef = $(call flat_eco_folders,$(call flat_spef,$$(1)))
.PHONY: check-flat-timing-eco
check-flat-timing-eco:
	@$(MAKE) --no-print-directory check-flat-timing THREADS=$(SLICE_ECO_THREADS) CHECKS_BUILD=$(CHECKS_BUILD)/eco \
	  FLAT_NETLISTS="$(SLICE_ECO_BUILD)/6_final.v $(BANK_ECO_BUILD)/6_final.v" 'flat_spef=$(flat_eco_spef)'

# abutted ring segment of the ECO slice
# The ECO keeps the top unchanged, so the check reads the ECO slice's netlist with the parasitics
# of its own sign-off run and the ECO bank's views.
.PHONY: check-ring-abutment-eco
check-ring-abutment-eco:
	@$(MAKE) --no-print-directory check-ring-abutment RING_NETLIST=$(SLICE_ECO_BUILD)/6_final.v \
	  RING_SPEF_DIR=$(SIGNOFF_BUILD)/l3_slice_eco/parasitics RING_BANK_SLOW=$(word 1,$(BANK_ECO_LIBS)) \
	  RING_BANK_FAST=$(word 3,$(BANK_ECO_LIBS)) RING_LOG_DIR=$(CHECKS_BUILD)/eco/ring

# coupling of the ECO slice
# The top as released, timed with the ECO bank's views written under coupling.
.PHONY: check-coupling-eco
check-coupling-eco:
	@$(MAKE) --no-print-directory check-coupling COUPLING_NAME=l3_slice_eco COUPLING_DATABASE=$(SLICE_ECO_BUILD)/6_final.odb \
	  COUPLING_VIEWS_DATABASE=$(BANK_ECO_BUILD)/6_final.odb COUPLING_BANK_LEF=$(BANK_ECO_LEF) COUPLING_LOGS=$(CHECKS_BUILD)/eco/coupling

# generated power sources
# The ECO's configuration repeats the slice's bump points between the same markers, since a
# configuration can take no table from another. The slice's targets that check and update the
# list cover it as well, unless a configuration is named on the command line.
SLICE_ECO_CONFIG := signoff/l3_slice_eco.toml
.PHONY: check-power-sources-eco update-power-sources-eco
check-power-sources-eco:
	@$(MAKE) --no-print-directory check-power-sources SLICE_CONFIG=$(SLICE_ECO_CONFIG) CHECKS_BUILD=$(CHECKS_BUILD)/eco

update-power-sources-eco:
	@$(MAKE) --no-print-directory update-power-sources SLICE_CONFIG=$(SLICE_ECO_CONFIG)

ifneq ($(origin SLICE_CONFIG),command line)
check-power-sources: check-power-sources-eco
update-power-sources: update-power-sources-eco
endif
