SLICE_BUILD := $(BUILD)/l3_slice
SLICE_FLOW := flow/l3_slice
# The bank is no source here: synthesis takes it as the cell of its Liberty view.
SLICE_RTL ?= rtl/l3_pkg.sv rtl/l3_clock_gate.sv rtl/l3_reset.sv rtl/l3_ring.sv rtl/l3_req_in.sv \
  rtl/l3_write_buffer.sv rtl/l3_cfg.sv rtl/l3_counters.sv rtl/l3_queue.sv rtl/l3_fill_queue.sv \
  rtl/l3_miss_out.sv rtl/l3_fill_in.sv rtl/l3_arbiter.sv rtl/l3_ecc_encode.sv rtl/l3_rsp_out.sv \
  rtl/l3_wb_out.sv rtl/l3_inflight.sv rtl/l3_slice.sv
SLICE_SDC_FILES ?= constraints/l3_slice.sdc $(SLICE_SDC) constraints/l3_slice.shift.sdc

# bank abstract
# The slice places the bank by its LEF and times it by its Liberty views: the slow one up to
# placement, the slow and the fast one from the clock tree on, and each corner for its own view.
export BANK_LEF ?= $(BANK_BUILD)/views/l3_bank.lef
export BANK_LIB_SLOW ?= $(BANK_BUILD)/views/l3_bank_slow.lib
export BANK_LIB_TYPICAL ?= $(BANK_BUILD)/views/l3_bank_typical.lib
export BANK_LIB_FAST ?= $(BANK_BUILD)/views/l3_bank_fast.lib
export BANK_GDS ?= $(BANK_BUILD)/6_final.gds
# With the coupling-aware repair, the global and detailed route stages read the bank's views
# written under that timing instead of the slow and fast views.
export BANK_COUPLED_VIEWS ?= $(BANK_BUILD)/views_coupled

# outline
# The slice is two banks and the channel high, and two banks and the spine wide. The spine's
# 89.856 um (52 x 1.728 um) carry about 1,900 vertical wires across the cut between the centre
# units and the north banks at about 80% of M5 and M7. The channel of 8.64 um keeps the north
# banks on the row and M6 grids.
export SLICE_RESULTS := $(SLICE_BUILD)
export SLICE_REPORTS := $(SLICE_BUILD)/reports
export SLICE_SDC ?= constraints/l3_slice.func.sdc
export SLICE_VIEWS_SDC ?= constraints/l3_slice.views.sdc
export SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
export SPINE_WIDTH ?= 89.856
export BANK_CHANNEL ?= 8.64

export SPINE_SCAN_CHAINS ?= 26

# Every slice repairs under the router's coupling-aware delays, at global routing and on the
# routed layout, against the bank's views written under them, and repairs its input registers'
# hold on the routed layout with a margin. The routed hold repair without coupling is left for a
# layout built with SLICE_COUPLING_REPAIR=0.
export SLICE_COUPLING_REPAIR ?= 1
export SLICE_INPUT_HOLD_MARGIN ?= 15
export SLICE_ROUTED_HOLD_MARGIN ?= 8
slice_settings = $(strip $(SPINE_WIDTH) $(BANK_CHANNEL) $(SPINE_SCAN_CHAINS) $(THREADS) \
  $(if $(filter-out 0,$(SLICE_COUPLING_REPAIR)),coupling-repair,routed-hold-margin-$(SLICE_ROUTED_HOLD_MARGIN)) \
  $(if $(filter-out 0,$(SLICE_INPUT_HOLD_MARGIN)),input-hold-margin-$(SLICE_INPUT_HOLD_MARGIN)))

.PHONY: synth-slice floorplan-slice power-slice pins-slice place-slice picture-slice clock-tree-slice \
  global-route-slice detailed-route-slice final-slice

# synthesis
# The synthesis script reads the bank's view from SYNTH_BLOCK_LIBERTY.
synth-slice: $(SLICE_BUILD)/1_synth.stamp
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
$(SLICE_BUILD)/1_synth.stamp: FORCE
	$(call run_stage,synth-slice,$@,$(SLICE_RTL) $(SLICE_SDC_FILES) $(BANK_LIB_SLOW) tools/synth.tcl,$(SLICE_RTL) $(THREADS),$(SLICE_BUILD)/1_synth.v,SYNTH_BLOCK_LIBERTY=$(BANK_LIB_SLOW) $(call synthesize,l3_slice,$(SLICE_SDC),$(SLICE_BUILD)/1_synth.v,$(SLICE_REPORTS),$(SLICE_RTL)) > $(SLICE_BUILD)/1_synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/1_synth.log; false; })

# layout stages
# Words: target, script, inputs, this stage. Each stage reads the previous stage's database, or
# the netlist, and saves its own database and DEF.
# The slice's stages run through a hook of their own, which turns off the router's crosstalk
# repair (tools/slice_stage.tcl).
slice_views = $(SLICE_FLOW)/libraries.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_FLOW)/scan_stitch.tcl flow/scan_reorder.tcl \
  $(SLICE_FLOW)/capture_clock.tcl $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) tools/layout_stage.tcl tools/router.tcl tools/slice_stage.tcl \
  $(if $(filter-out 0,$(SLICE_COUPLING_REPAIR)),$(foreach corner,slow fast,$(BANK_COUPLED_VIEWS)/l3_bank_$(corner).lib))
define slice_stage
$(1): $$(SLICE_BUILD)/$(4).stamp
$$(SLICE_BUILD)/$(4).stamp: $(3) FORCE
	$$(call run_stage,$(1),$$@,$(3) $$(SLICE_FLOW)/$(2).tcl $$(slice_views) $$(SLICE_SDC_FILES),$$(slice_settings),$$(SLICE_BUILD)/$(4).odb,mkdir -p $$(SLICE_REPORTS) && $$(call layout_slice,$$(SLICE_FLOW)/$(2).tcl,$$(SLICE_BUILD)/$(4).log) || { tail -30 $$(SLICE_BUILD)/$(4).log; false; })
endef
$(eval $(call slice_stage,floorplan-slice,floorplan,$$(SLICE_NETLIST),1_floorplan))
$(eval $(call slice_stage,power-slice,power,$$(SLICE_BUILD)/1_floorplan.stamp,2_power))
$(eval $(call slice_stage,pins-slice,pins,$$(SLICE_BUILD)/2_power.stamp,3_pins))
$(eval $(call slice_stage,place-slice,place,$$(SLICE_BUILD)/3_pins.stamp,4_place))
$(eval $(call slice_stage,clock-tree-slice,clock_tree,$$(SLICE_BUILD)/4_place.stamp,5_1_cts))
$(eval $(call slice_stage,global-route-slice,global_route,$$(SLICE_BUILD)/5_1_cts.stamp,5_2_global_route))
$(eval $(call slice_stage,detailed-route-slice,detailed_route,$$(SLICE_BUILD)/5_2_global_route.stamp,5_3_route))
$(eval $(call slice_stage,final-slice,final,$$(SLICE_BUILD)/5_3_route.stamp,6_final))

# pictures
# Words: stage, picture target.
define slice_picture
$(2): $$(SLICE_BUILD)/$(1).png
$$(SLICE_BUILD)/$(1).png: $$(SLICE_BUILD)/$(1).stamp $$(SLICE_FLOW)/picture.tcl
	SLICE_PICTURE_STAGE=$(1) $$(call picture,$$(SLICE_FLOW)/picture.tcl,$$(SLICE_BUILD)/picture_$(1).log) && test -s $$@ || { tail -20 $$(SLICE_BUILD)/picture_$(1).log; false; }
endef
$(eval $(call slice_picture,4_place,picture-slice))
$(eval $(call slice_picture,6_final,picture-final-slice))

# GDS
# The routed DEF is merged with the kit's cell layouts and with the bank's own GDS in KLayout,
# with the platform's layer map. The SRAMs inside the bank have no layout in the kit and stay
# empty cells. The reader takes relative LEF paths from the DEF's folder, and without the bank's
# abstract it would mirror the east banks about their origin, so that path is absolute.
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(BANK_LEF))
slice_gds = klayout -zz -rd design=l3_slice -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" \
  -rd cells="$(BANK_CELL_GDS)" -rd blocks="$(BANK_GDS)" -rd black_boxes="$(BANK_BLACK_BOXES)" \
  -rd def_file=$(SLICE_BUILD)/6_final.def -rd output=$(SLICE_BUILD)/6_final.gds -r $(SLICE_FLOW)/gds.py \
  > $(SLICE_BUILD)/6_final_gds.log 2>&1

.PHONY: gds-slice views-slice signoff-slice picture-final-slice
gds-slice: $(SLICE_BUILD)/6_final_gds.stamp
$(SLICE_BUILD)/6_final_gds.stamp: $(SLICE_BUILD)/6_final.stamp FORCE
	$(call run_stage,gds-slice,$@,$(SLICE_BUILD)/6_final.def $(SLICE_FLOW)/gds.py $(BANK_GDS),$(SLICE_LEFS) $(BANK_CELL_GDS),$(SLICE_BUILD)/6_final.gds,$(slice_gds) || { tail -20 $(SLICE_BUILD)/6_final_gds.log; false; })

# hand-off views
# One session a corner writes the slice's timing view, and the typical one also the LEF abstract.
# A session of its own writes the parasitics and the constraints as read behind the tree.
define slice_view
views-slice: $$(SLICE_BUILD)/views_$(1).stamp
$$(SLICE_BUILD)/views_$(1).stamp: $$(SLICE_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-$(1)-slice,$$@,$$(SLICE_BUILD)/6_final.odb $$(SLICE_FLOW)/views.tcl $$(SLICE_VIEWS_SDC) $$(slice_views) $$(BANK_LIB_TYPICAL) $$(SLICE_SDC_FILES),$(1) $$(THREADS),$(2),SLICE_VIEW_CORNER=$(1) $$(call layout,$$(SLICE_FLOW)/views.tcl,$$(SLICE_BUILD)/views_$(1).log) || { tail -30 $$(SLICE_BUILD)/views_$(1).log; false; })
endef
$(eval $(call slice_view,slow,$(SLICE_BUILD)/views/l3_slice_slow.lib))
$(eval $(call slice_view,typical,$(SLICE_BUILD)/views/l3_slice_typical.lib $(SLICE_BUILD)/views/l3_slice.lef))
$(eval $(call slice_view,fast,$(SLICE_BUILD)/views/l3_slice_fast.lib))
$(eval $(call slice_view,constraints,$(SLICE_BUILD)/views/l3_slice.spef $(SLICE_BUILD)/views/l3_slice.sdc))

# the bank's parasitics and constraints for the hand-off
$(BANK_BUILD)/views_handoff.stamp: $(BANK_BUILD)/6_final.stamp FORCE
	$(call run_stage,views-handoff-bank,$@,$(BANK_BUILD)/6_final.odb $(SLICE_FLOW)/bank_handoff.tcl $(BANK_FLOW)/libraries.tcl $(BANK_SDC_FILES),$(THREADS),$(BANK_BUILD)/views/l3_bank.spef $(BANK_BUILD)/views/l3_bank.sdc,$(call layout,$(SLICE_FLOW)/bank_handoff.tcl,$(BANK_BUILD)/views_handoff.log) || { tail -30 $(BANK_BUILD)/views_handoff.log; false; })

# sign-off of the slice, rebuilt to GDS
signoff-slice: gds-bank views-bank views-coupled-bank gds-slice picture-final-slice
	signoff run signoff/l3_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
