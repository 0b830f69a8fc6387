BANK_BUILD := $(BUILD)/l3_bank
BANK_FLOW := flow/l3_bank
BANK_RTL ?= rtl/l3_pkg.sv rtl/l3_bank.sv rtl/l3_bank_control.sv rtl/l3_tag_array.sv rtl/l3_repl.sv \
  rtl/l3_data_array.sv rtl/l3_ecc_decode.sv rtl/l3_sram_tag.sv rtl/l3_sram_data.sv rtl/l3_sram_check.sv \
  rtl/l3_clock_gate.sv
BANK_SDC_FILES ?= constraints/l3_bank.sdc $(BANK_SDC) constraints/l3_bank.shift.sdc

# outline
# The height holds three data macros of 84 um and is a multiple of 8.64 um. The width, a multiple
# of 1.728 um, sets the starting utilization near 53%: 14,196 um2 of macros and about 1,620 um2
# of cells with their scan flops and taps over 114.048 x 259.2 um.
export BANK_BUILD
export BANK_SDC ?= constraints/l3_bank.func.sdc
export BANK_VIEWS_SDC ?= constraints/l3_bank.views.sdc
export BANK_WIDTH ?= 114.048
export BANK_HEIGHT ?= 259.2
export BANK_REPL_PATH ?= u_repl
export BANK_M6_PITCH ?= 4.32
export BANK_M6_OFFSET ?= 1.08
export BANK_SCAN_CHAINS ?= 6
export BANK_PLACE_DENSITY ?= 0.62

export BANK_COUPLING_REPAIR ?= 0

bank_settings = $(BANK_WIDTH) $(BANK_HEIGHT) $(BANK_REPL_PATH) $(BANK_M6_PITCH) $(BANK_M6_OFFSET) $(BANK_SCAN_CHAINS) $(BANK_PLACE_DENSITY) $(THREADS) \
  $(if $(filter-out 0,$(BANK_COUPLING_REPAIR)),coupling-repair)

.PHONY: synth-bank floorplan-bank scan-bank power-bank global-place-bank place-bank picture-bank equiv-bank ci-bank \
  clock-tree-bank global-route-bank detailed-route-bank final-bank

# synthesis
synth-bank: $(BANK_BUILD)/1_synth.stamp
$(BANK_BUILD)/1_synth.stamp: FORCE
	$(call run_stage,synth-bank,$@,$(BANK_RTL) $(BANK_SDC_FILES) tools/synth.tcl,$(BANK_RTL) $(THREADS),$(BANK_BUILD)/1_synth.v,$(call synthesize,l3_bank,$(BANK_SDC),$(BANK_BUILD)/1_synth.v,$(BANK_BUILD)/reports,$(BANK_RTL)) > $(BANK_BUILD)/1_synth.log 2>&1 || { tail -20 $(BANK_BUILD)/1_synth.log; false; })

# layout stages
# Words: target, script, previous stage, this stage. Each stage reads the previous stage's saved
# netlist or database and saves its own database, DEF and netlist.
define bank_stage
$(1): $$(BANK_BUILD)/$(4).stamp
$$(BANK_BUILD)/$(4).stamp: $$(BANK_BUILD)/$(3).stamp FORCE
	$$(call run_stage,$(1),$$@,$$(wildcard $$(BANK_BUILD)/$(3).odb $$(BANK_BUILD)/$(3).v) $$(BANK_FLOW)/libraries.tcl $$(BANK_FLOW)/$(2).tcl flow/scan_reorder.tcl $$(BANK_SDC_FILES) tools/layout_stage.tcl tools/router.tcl,$$(bank_settings),$$(BANK_BUILD)/$(4).odb,$$(call layout,$$(BANK_FLOW)/$(2).tcl,$$(BANK_BUILD)/$(4).log) || { tail -30 $$(BANK_BUILD)/$(4).log; false; })
endef
$(eval $(call bank_stage,floorplan-bank,floorplan,1_synth,2_1_floorplan))
$(eval $(call bank_stage,scan-bank,scan,2_1_floorplan,2_2_scan))
$(eval $(call bank_stage,power-bank,power,2_2_scan,2_3_power))
$(eval $(call bank_stage,global-place-bank,global_place,2_3_power,3_1_global_place))
$(eval $(call bank_stage,place-bank,place,3_1_global_place,3_place))
$(eval $(call bank_stage,clock-tree-bank,clock_tree,3_place,4_cts))
$(eval $(call bank_stage,global-route-bank,global_route,4_cts,5_1_global_route))
$(eval $(call bank_stage,detailed-route-bank,detailed_route,5_1_global_route,5_2_route))
$(eval $(call bank_stage,final-bank,final,5_2_route,6_final))

# picture
picture-bank: $(BANK_BUILD)/picture.stamp
$(BANK_BUILD)/picture.stamp: $(BANK_BUILD)/3_place.stamp FORCE
	$(call run_stage,picture-bank,$@,$(BANK_BUILD)/3_place.def $(BANK_FLOW)/picture.tcl,$(THREADS),$(BANK_BUILD)/3_place.png,BANK_PICTURE_STAGE=3_place $(call picture,$(BANK_FLOW)/picture.tcl,$(BANK_BUILD)/picture.log) && test -s $(BANK_BUILD)/3_place.png)

# GDS
# The routed DEF is merged with the kit's cell layouts in KLayout, with the platform's layer map.
# The SRAMs have no layout in the kit and stay empty cells.
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
BANK_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_BLACK_BOXES = fakeram7_64x256 fakeram_256x128 fakeram_256x64
bank_gds = klayout -zz -rd design=l3_bank -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(BANK_LEFS)" \
  -rd cells="$(BANK_CELL_GDS)" -rd black_boxes="$(BANK_BLACK_BOXES)" -rd def_file=$(BANK_BUILD)/6_final.def \
  -rd output=$(BANK_BUILD)/6_final.gds -r $(BANK_FLOW)/gds.py > $(BANK_BUILD)/6_final_gds.log 2>&1

.PHONY: gds-bank picture-final-bank views-bank signoff-bank
gds-bank: $(BANK_BUILD)/6_final_gds.stamp
$(BANK_BUILD)/6_final_gds.stamp: $(BANK_BUILD)/6_final.stamp FORCE
	$(call run_stage,gds-bank,$@,$(BANK_BUILD)/6_final.def $(BANK_FLOW)/gds.py,$(BANK_LEFS) $(BANK_CELL_GDS),$(BANK_BUILD)/6_final.gds,$(bank_gds) || { tail -20 $(BANK_BUILD)/6_final_gds.log; false; })

# picture of the routed bank
picture-final-bank: $(BANK_BUILD)/picture_final.stamp
$(BANK_BUILD)/picture_final.stamp: $(BANK_BUILD)/6_final.stamp FORCE
	$(call run_stage,picture-final-bank,$@,$(BANK_BUILD)/6_final.def $(BANK_FLOW)/picture.tcl,$(THREADS),$(BANK_BUILD)/6_final.png,BANK_PICTURE_STAGE=6_final $(call picture,$(BANK_FLOW)/picture.tcl,$(BANK_BUILD)/picture_final.log) && test -s $(BANK_BUILD)/6_final.png)

# hand-off views
# One session a corner: words are the corner and its outputs.
define bank_view
views-bank: $$(BANK_BUILD)/views_$(1).stamp
$$(BANK_BUILD)/views_$(1).stamp: $$(BANK_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-$(1)-bank,$$@,$$(BANK_BUILD)/6_final.odb $$(BANK_FLOW)/libraries.tcl $$(BANK_FLOW)/views.tcl $$(BANK_VIEWS_SDC) $$(BANK_SDC_FILES) tools/layout_stage.tcl tools/router.tcl,$(1) $$(THREADS),$(2),BANK_VIEW_CORNER=$(1) $$(call layout,$$(BANK_FLOW)/views.tcl,$$(BANK_BUILD)/views_$(1).log) || { tail -30 $$(BANK_BUILD)/views_$(1).log; false; })
endef
$(eval $(call bank_view,slow,$(BANK_BUILD)/views/l3_bank_slow.lib))
$(eval $(call bank_view,typical,$(BANK_BUILD)/views/l3_bank_typical.lib $(BANK_BUILD)/views/l3_bank.lef))
$(eval $(call bank_view,fast,$(BANK_BUILD)/views/l3_bank_fast.lib))

# views under coupling
# Written as the slow and fast views, with the router's coupling-aware timing in force, for the
# slice stages that repair under it.
define bank_coupled_view
views-coupled-bank: $$(BANK_BUILD)/views_coupled_$(1).stamp
$$(BANK_BUILD)/views_coupled_$(1).stamp: $$(BANK_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-coupled-$(1)-bank,$$@,$$(BANK_BUILD)/6_final.odb $$(BANK_FLOW)/libraries.tcl $$(BANK_FLOW)/coupled_views.tcl $$(BANK_VIEWS_SDC) $$(BANK_SDC_FILES) tools/layout_stage.tcl tools/router.tcl,$(1) $$(THREADS),$$(BANK_BUILD)/views_coupled/l3_bank_$(1).lib,COUPLING_DATABASE=$$(BANK_BUILD)/6_final.odb COUPLING_SDC=$$(BANK_VIEWS_SDC) COUPLING_CORNER=$(1) COUPLING_VIEWS=$$(BANK_BUILD)/views_coupled $$(call layout,$$(BANK_FLOW)/coupled_views.tcl,$$(BANK_BUILD)/views_coupled_$(1).log) || { tail -30 $$(BANK_BUILD)/views_coupled_$(1).log; false; })
endef
$(eval $(call bank_coupled_view,slow))
$(eval $(call bank_coupled_view,fast))
.PHONY: views-coupled-bank

# sign-off of the bank, rebuilt to GDS and views
signoff-bank: gds-bank views-bank picture-final-bank
	signoff run signoff/l3_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ci-bank: place-bank

# equivalence of the placed netlist with the RTL
equiv-bank: $(BANK_BUILD)/equivalence.stamp
$(BANK_BUILD)/equivalence.stamp: $(BANK_BUILD)/3_place.stamp FORCE
	$(call run_stage,equiv-bank,$@,$(BANK_RTL) $(BANK_BUILD)/3_place.v,$(THREADS),$(BANK_BUILD)/equivalence/report.json,$(call equivalence,l3_bank,$(BANK_RTL),$(BANK_BUILD)/3_place.v,$(BANK_BUILD)/equivalence,scan_out,scan_en))
