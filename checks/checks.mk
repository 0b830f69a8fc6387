CHECKS_BUILD := $(BUILD)/checks
SIGNOFF_BUILD := $(BUILD)/signoff

# The latest of a level's saved stages, in flow order.
latest = $(lastword $(wildcard $(1)))
bank_netlist = $(call latest,$(foreach stage,3_place 4_cts 5_1_global_route 5_2_route 6_final,$(BANK_BUILD)/$(stage).v))
slice_netlist = $(call latest,$(SLICE_BUILD)/4_place.v $(SLICE_BUILD)/6_final.v)

.PHONY: check-floorplan-bank check-floorplan-slice check-scan-bank check-scan-slice check-xprop check-vt \
  check-flat-timing check-ir-bank check-ir-slice

# floorplan and scan targets
# The starting utilization is read at the end of the floorplan, the rest on the placed database.
BANK_PLACED ?= $(BANK_BUILD)/3_place.odb
BANK_UTILIZATION ?= 52 55
check-floorplan-bank:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DATABASE=$(BANK_BUILD)/2_3_power.odb CHECK_LEVEL=bank CHECK_STAGE=floorplan CHECK_UTILIZATION="$(BANK_UTILIZATION)" \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_bank_start.log)
	CHECK_DATABASE=$(BANK_PLACED) CHECK_LEVEL=bank CHECK_STAGE=placed CHECK_SCAN_CHAINS=$(BANK_SCAN_CHAINS) CHECK_SCAN_LENGTH=500 \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_bank.log)

SLICE_PLACED ?= $(SLICE_BUILD)/4_place.odb
check-floorplan-slice:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DATABASE=$(SLICE_PLACED) CHECK_LEVEL=slice CHECK_STAGE=placed CHECK_SCAN_CHAINS=48 CHECK_SCAN_LENGTH=525 \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_slice.log)

# scan shift through every chain
check-scan-bank:
	$(call scan_shift,l3_bank,$(CHECKS_BUILD)/scan_bank,$(BANK_SCAN_CHAINS),$(bank_netlist))

check-scan-slice:
	$(call scan_shift,l3_slice,$(CHECKS_BUILD)/scan_slice,48,$(slice_netlist) $(bank_netlist))

# unknown control outputs after reset
check-xprop:
	$(call xprop,$(CHECKS_BUILD)/xprop,$(BANK_RTL) $(filter-out $(BANK_RTL),$(SLICE_RTL)) tb/sram/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv)

# threshold voltage mix
check-vt:
	@mkdir -p $(CHECKS_BUILD)
	VT_BANK_NETLIST=$(bank_netlist) VT_SLICE_NETLIST=$(slice_netlist) \
	  $(call check_timer,checks/vt_share.tcl,$(CHECKS_BUILD)/vt_share.log)

# flat timing of both levels
# Each mode is timed in a session for each corner, setup and hold at the slow corner and hold at
# the fast one, with the parasitics that sign-off extracted from each level's final layout.
FLAT_NETLISTS = $(SLICE_BUILD)/6_final.v $(BANK_BUILD)/6_final.v
flat_spef = top $(SIGNOFF_BUILD)/l3_slice/parasitics/$(1).spef \
  $(foreach bank,u_bank_nw u_bank_ne u_bank_sw u_bank_se,$(bank) $(SIGNOFF_BUILD)/l3_bank/parasitics/$(1).spef)
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; for run in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner tag <<< "$$run"; \
	  FLAT_TOP=l3_slice FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	  FLAT_SPEF="$(call flat_spef,$$tag)" $(CHECK_LAYOUT) -log $(CHECKS_BUILD)/flat/$$mode.$$corner.log \
	  checks/flat_timing.tcl > /dev/null || status=1; \
	  grep -hE 'worst slack|^Error|^unannotated drivers' $(CHECKS_BUILD)/flat/$$mode.$$corner.log; \
	done; test $$status = 0

# static drop against each level's share
# This is a stand-in on the placed database, ahead of the sign-off drop on the final layout.
# The slice's run takes the bank's power from the bank's run.
BANK_POWER_FILE = $(CHECKS_BUILD)/ir/bank_power_w
check-ir-bank:
	@mkdir -p $(CHECKS_BUILD)/ir
	IR_LEVEL=bank IR_DATABASE=$(BANK_PLACED) IR_LIMIT=0.7 IR_BANK_POWER=$(BANK_POWER_FILE) \
	  $(call check_layout,checks/ir_drop.tcl,$(CHECKS_BUILD)/ir/bank.log)

check-ir-slice:
	@mkdir -p $(CHECKS_BUILD)/ir
	IR_LEVEL=slice IR_DATABASE=$(SLICE_PLACED) IR_LIMIT=1.8 IR_BANK_POWER=$(BANK_POWER_FILE) \
	  $(call check_layout,checks/ir_drop.tcl,$(CHECKS_BUILD)/ir/slice.log)
