BANK_ECO_BUILD := $(BUILD)/l3_bank_eco
BANK_ECO_FLOW := flow/l3_bank_eco
BANK_ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(BANK_RTL))
BANK_ECO_START := $(BANK_BUILD)/6_final.odb
export BANK_ECO_THREADS ?= 4

# The ECO runs at its own thread count, so THREADS is bound to it while a command expands.
eco_synthesize = $(foreach THREADS,$(BANK_ECO_THREADS),$(call synthesize,$(1),$(2),$(3),$(4),$(5)))
eco_layout = BANK_BUILD=$(BANK_ECO_BUILD) $(foreach THREADS,$(BANK_ECO_THREADS),$(call layout,$(1),$(2)))

.PHONY: synth-bank-eco

# synthesis of the patched RTL, with the bank's script and settings
synth-bank-eco: $(BANK_ECO_BUILD)/1_synth.stamp
$(BANK_ECO_BUILD)/1_synth.stamp: $(BUILD)/eco/sources.stamp FORCE
	$(call run_stage,synth-bank-eco,$@,$(BANK_ECO_RTL) $(BANK_SDC_FILES) tools/synth.tcl,$(BANK_ECO_RTL) $(BANK_ECO_THREADS),$(BANK_ECO_BUILD)/1_synth.v,$(call eco_synthesize,l3_bank,$(BANK_SDC),$(BANK_ECO_BUILD)/1_synth.v,$(BANK_ECO_BUILD)/reports,$(BANK_ECO_RTL)) > $(BANK_ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(BANK_ECO_BUILD)/1_synth.log; false; })

# layout of the change
# The change is made on the signed-off database by one script that matches the new cones, edits
# them in, and places and routes them incrementally. Fill and the views then run the bank's own
# scripts on the ECO's build folder.
.PHONY: route-bank-eco final-bank-eco gds-bank-eco views-bank-eco \
  equiv-bank-eco signoff-bank-eco bank-eco
BANK_ECO_LAYOUT_INPUTS := $(BANK_FLOW)/libraries.tcl $(BANK_SDC_FILES) tools/layout_stage.tcl tools/router.tcl

route-bank-eco: $(BANK_ECO_BUILD)/5_2_route.stamp
$(BANK_ECO_BUILD)/5_2_route.stamp: $(BANK_ECO_BUILD)/1_synth.stamp $(BANK_BUILD)/6_final.stamp FORCE
	$(call run_stage,route-bank-eco,$@,$(BANK_ECO_START) $(BANK_ECO_BUILD)/1_synth.v $(BANK_ECO_FLOW)/detailed_route.tcl $(BANK_ECO_FLOW)/cones.tcl $(BANK_ECO_LAYOUT_INPUTS),$(BANK_ECO_THREADS),$(BANK_ECO_BUILD)/5_2_route.odb,BANK_ECO_START=$(BANK_ECO_START) BANK_ECO_FLOW=$(BANK_ECO_FLOW) $(call eco_layout,$(BANK_ECO_FLOW)/detailed_route.tcl,$(BANK_ECO_BUILD)/5_2_route.log) || { tail -30 $(BANK_ECO_BUILD)/5_2_route.log; false; })

final-bank-eco: $(BANK_ECO_BUILD)/6_final.stamp
$(BANK_ECO_BUILD)/6_final.stamp: $(BANK_ECO_BUILD)/5_2_route.stamp FORCE
	$(call run_stage,final-bank-eco,$@,$(BANK_ECO_BUILD)/5_2_route.odb $(BANK_FLOW)/final.tcl $(BANK_ECO_LAYOUT_INPUTS),$(BANK_ECO_THREADS),$(BANK_ECO_BUILD)/6_final.odb,$(call eco_layout,$(BANK_FLOW)/final.tcl,$(BANK_ECO_BUILD)/6_final.log) || { tail -30 $(BANK_ECO_BUILD)/6_final.log; false; })

# GDS, as for the bank
bank_eco_gds = $(subst $(BANK_BUILD)/,$(BANK_ECO_BUILD)/,$(bank_gds))
gds-bank-eco: $(BANK_ECO_BUILD)/6_final_gds.stamp
$(BANK_ECO_BUILD)/6_final_gds.stamp: $(BANK_ECO_BUILD)/6_final.stamp FORCE
	$(call run_stage,gds-bank-eco,$@,$(BANK_ECO_BUILD)/6_final.def $(BANK_FLOW)/gds.py,$(BANK_LEFS) $(BANK_CELL_GDS),$(BANK_ECO_BUILD)/6_final.gds,$(bank_eco_gds) || { tail -20 $(BANK_ECO_BUILD)/6_final_gds.log; false; })

# timing views and abstract, one session a corner as for the bank
define bank_eco_view
views-bank-eco: $$(BANK_ECO_BUILD)/views_$(1).stamp
$$(BANK_ECO_BUILD)/views_$(1).stamp: $$(BANK_ECO_BUILD)/6_final.stamp FORCE
	$$(call run_stage,views-$(1)-bank-eco,$$@,$$(BANK_ECO_BUILD)/6_final.odb $$(BANK_FLOW)/views.tcl $$(BANK_VIEWS_SDC) $$(BANK_ECO_LAYOUT_INPUTS),$(1) $$(BANK_ECO_THREADS),$(2),BANK_VIEW_CORNER=$(1) $$(call eco_layout,$$(BANK_FLOW)/views.tcl,$$(BANK_ECO_BUILD)/views_$(1).log) || { tail -30 $$(BANK_ECO_BUILD)/views_$(1).log; false; })
endef
$(eval $(call bank_eco_view,slow,$(BANK_ECO_BUILD)/views/l3_bank_slow.lib))
$(eval $(call bank_eco_view,typical,$(BANK_ECO_BUILD)/views/l3_bank_typical.lib $(BANK_ECO_BUILD)/views/l3_bank.lef))
$(eval $(call bank_eco_view,fast,$(BANK_ECO_BUILD)/views/l3_bank_fast.lib))

# equivalence of the routed netlist with the patched RTL
equiv-bank-eco: $(BANK_ECO_BUILD)/equivalence.stamp
$(BANK_ECO_BUILD)/equivalence.stamp: $(BANK_ECO_BUILD)/6_final.stamp FORCE
	$(call run_stage,equiv-bank-eco,$@,$(BANK_ECO_RTL) $(BANK_ECO_BUILD)/6_final.v,$(BANK_ECO_THREADS),$(BANK_ECO_BUILD)/equivalence/report.json,$(foreach THREADS,$(BANK_ECO_THREADS),$(call equivalence,l3_bank,$(BANK_ECO_RTL),$(BANK_ECO_BUILD)/6_final.v,$(BANK_ECO_BUILD)/equivalence,scan_out,scan_en)))

bank-eco: gds-bank-eco views-bank-eco loop-bank-eco picture-bank-eco

# sign-off of the change
signoff-bank-eco: bank-eco
	signoff run signoff/l3_bank_eco.toml --out build/signoff/l3_bank_eco -j $(BANK_ECO_THREADS) $(SIGNOFF_FLAGS)

# replacement loop before and after the change, on extracted wires at the slow corner
.PHONY: loop-bank-eco
define bank_eco_loop
loop-bank-eco: $$(BANK_ECO_BUILD)/loop_$(1).stamp
$$(BANK_ECO_BUILD)/loop_$(1).stamp: $(3) FORCE
	$$(call run_stage,loop-$(1)-bank-eco,$$@,$(2) $$(BANK_ECO_FLOW)/loop.tcl $$(BANK_ECO_LAYOUT_INPUTS),$$(BANK_ECO_THREADS),$$(BANK_ECO_BUILD)/reports/loop_$(1).txt,BANK_ECO_LOOP_DATABASE=$(2) BANK_ECO_LOOP_REPORT=$$(BANK_ECO_BUILD)/reports/loop_$(1).txt $$(call eco_layout,$$(BANK_ECO_FLOW)/loop.tcl,$$(BANK_ECO_BUILD)/loop_$(1).log) && grep 'worst slack' $$(BANK_ECO_BUILD)/loop_$(1).log)
endef
$(eval $(call bank_eco_loop,before,$(BANK_ECO_START),$(BANK_BUILD)/6_final.stamp))
$(eval $(call bank_eco_loop,after,$(BANK_ECO_BUILD)/6_final.odb,$(BANK_ECO_BUILD)/6_final.stamp))

# picture with the changed cells highlighted
.PHONY: picture-bank-eco
picture-bank-eco: $(BANK_ECO_BUILD)/picture.stamp
$(BANK_ECO_BUILD)/picture.stamp: $(BANK_ECO_BUILD)/6_final.stamp FORCE
	$(call run_stage,picture-bank-eco,$@,$(BANK_ECO_BUILD)/6_final.def $(BANK_ECO_FLOW)/picture.tcl,$(THREADS),$(BANK_ECO_BUILD)/6_final.png,BANK_ECO_BUILD=$(BANK_ECO_BUILD) $(call picture,$(BANK_ECO_FLOW)/picture.tcl,$(BANK_ECO_BUILD)/picture.log) && test -s $(BANK_ECO_BUILD)/6_final.png)
