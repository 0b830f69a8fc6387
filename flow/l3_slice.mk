SLICE_BUILD := $(BUILD)/l3_slice
SLICE_FLOW := flow/l3_slice
# The bank is no source here: synthesis takes it as the cell of its Liberty view.
SLICE_RTL ?= rtl/l3_pkg.sv rtl/l3_clock_gate.sv rtl/l3_reset.sv rtl/l3_ring.sv rtl/l3_req_in.sv \
  rtl/l3_write_buffer.sv rtl/l3_cfg.sv rtl/l3_counters.sv rtl/l3_queue.sv rtl/l3_fill_queue.sv \
  rtl/l3_miss_out.sv rtl/l3_fill_in.sv rtl/l3_arbiter.sv rtl/l3_ecc_encode.sv rtl/l3_rsp_out.sv \
  rtl/l3_wb_out.sv rtl/l3_slice.sv
SLICE_SDC_FILES := constraints/l3_slice.sdc constraints/l3_slice.func.sdc constraints/l3_slice.shift.sdc

# bank abstract
# The slice places the bank by its LEF and times it by its Liberty view at the slow corner.
export BANK_LEF ?= $(BANK_BUILD)/views/l3_bank.lef
export BANK_LIB_SLOW ?= $(BANK_BUILD)/views/l3_bank_slow.lib

# outline
# The slice is two banks and the channel high, and two banks and the spine wide. The spine's
# 89.856 um (52 x 1.728 um) carry about 1,900 vertical wires across the cut between the centre
# units and the north banks at about 80% of M5 and M7. The channel of 8.64 um keeps the north
# banks on the row and M6 grids.
export SLICE_RESULTS := $(SLICE_BUILD)
export SLICE_REPORTS := $(SLICE_BUILD)/reports
export SLICE_SDC := constraints/l3_slice.func.sdc
export SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
export SPINE_WIDTH ?= 89.856
export BANK_CHANNEL ?= 8.64

slice_settings = $(SPINE_WIDTH) $(BANK_CHANNEL) $(THREADS)

.PHONY: synth-slice floorplan-slice power-slice pins-slice place-slice picture-slice

# synthesis
# The synthesis script reads the bank's view from SYNTH_BLOCK_LIBERTY.
synth-slice: $(SLICE_BUILD)/1_synth.stamp
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
$(SLICE_BUILD)/1_synth.stamp: FORCE
	$(call run_stage,synth-slice,$@,$(SLICE_RTL) $(SLICE_SDC_FILES) $(BANK_LIB_SLOW) tools/synth.tcl,$(SLICE_RTL) $(THREADS),$(SLICE_BUILD)/1_synth.v,SYNTH_BLOCK_LIBERTY=$(BANK_LIB_SLOW) $(call synthesize,l3_slice,$(SLICE_SDC),$(SLICE_BUILD)/1_synth.v,$(SLICE_REPORTS),$(SLICE_RTL)) > $(SLICE_BUILD)/1_synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/1_synth.log; false; })

# layout stages
# Words: target, script, inputs, this stage. Each stage reads the previous stage's database, or
# the netlist, and saves its own database and DEF.
slice_views = $(SLICE_FLOW)/libraries.tcl $(BANK_LEF) $(BANK_LIB_SLOW) tools/layout_stage.tcl
define slice_stage
$(1): $$(SLICE_BUILD)/$(4).stamp
$$(SLICE_BUILD)/$(4).stamp: $(3) FORCE
	$$(call run_stage,$(1),$$@,$(3) $$(SLICE_FLOW)/$(2).tcl $$(slice_views) $$(SLICE_SDC_FILES),$$(slice_settings),$$(SLICE_BUILD)/$(4).odb,mkdir -p $$(SLICE_REPORTS) && $$(call layout,$$(SLICE_FLOW)/$(2).tcl,$$(SLICE_BUILD)/$(4).log) || { tail -30 $$(SLICE_BUILD)/$(4).log; false; })
endef
$(eval $(call slice_stage,floorplan-slice,floorplan,$$(SLICE_NETLIST),1_floorplan))
$(eval $(call slice_stage,power-slice,power,$$(SLICE_BUILD)/1_floorplan.stamp,2_power))
$(eval $(call slice_stage,pins-slice,pins,$$(SLICE_BUILD)/2_power.stamp,3_pins))
$(eval $(call slice_stage,place-slice,place,$$(SLICE_BUILD)/3_pins.stamp,4_place))

# picture
picture-slice: $(SLICE_BUILD)/4_place.png
$(SLICE_BUILD)/4_place.png: $(SLICE_BUILD)/4_place.stamp $(SLICE_FLOW)/picture.tcl
	$(call picture,$(SLICE_FLOW)/picture.tcl,$(SLICE_BUILD)/picture.log) || { tail -20 $(SLICE_BUILD)/picture.log; false; }
