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
BANK_FLOORPLAN ?= $(BANK_BUILD)/2_3_power.odb
BANK_PLACED ?= $(BANK_BUILD)/3_place.odb
BANK_UTILIZATION ?= 52 55
check-floorplan-bank:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DATABASE=$(BANK_FLOORPLAN) CHECK_LEVEL=bank CHECK_STAGE=floorplan CHECK_UTILIZATION="$(BANK_UTILIZATION)" \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_bank_start.log)
	CHECK_DATABASE=$(BANK_PLACED) CHECK_LEVEL=bank CHECK_STAGE=placed CHECK_SCAN_CHAINS=$(BANK_SCAN_CHAINS) CHECK_SCAN_LENGTH=500 \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_bank.log)

SLICE_PLACED ?= $(SLICE_BUILD)/4_place.odb
check-floorplan-slice:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DATABASE=$(SLICE_PLACED) CHECK_LEVEL=slice CHECK_STAGE=placed CHECK_SCAN_CHAINS=$$(( $(SPINE_SCAN_CHAINS) + 24 )) CHECK_SPINE_CHAINS=$(SPINE_SCAN_CHAINS) CHECK_SCAN_LENGTH=525 \
	  $(call check_layout,checks/floorplan.tcl,$(CHECKS_BUILD)/floorplan_slice.log)

# scan shift through every chain
check-scan-bank:
	$(call scan_shift,l3_bank,$(CHECKS_BUILD)/scan_bank,$(BANK_SCAN_CHAINS),$(bank_netlist))

check-scan-slice:
	$(call scan_shift,l3_slice,$(CHECKS_BUILD)/scan_slice,$(shell echo $$(( $(SPINE_SCAN_CHAINS) + 24 ))),$(slice_netlist) $(bank_netlist))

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
SLICE_SIGNOFF ?= l3_slice
BANK_SIGNOFF ?= l3_bank
flat_spef = top $(SIGNOFF_BUILD)/$(SLICE_SIGNOFF)/parasitics/$(1).spef \
  $(foreach bank,u_bank_nw u_bank_ne u_bank_sw u_bank_se,$(bank) $(SIGNOFF_BUILD)/$(BANK_SIGNOFF)/parasitics/$(1).spef)
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; for run in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner tag <<< "$$run"; \
	  FLAT_TOP=l3_slice FLAT_FUNC_SDC=$(SLICE_SDC) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	  FLAT_SPEF="$(call flat_spef,$$tag)" $(CHECK_LAYOUT) -log $(CHECKS_BUILD)/flat/$$mode.$$corner.log \
	  checks/flat_timing.tcl > /dev/null || status=1; \
	  grep -hE 'worst slack|^Error|^unannotated drivers' $(CHECKS_BUILD)/flat/$$mode.$$corner.log; \
	done; test $$status = 0

# static drop against each level's share
# A stand-in for the sign-off drop, on each level's final layout at the slow corner with the
# timer's default activity. The limits file gives the share, and the bank's also each macro's
# power. The slice's run takes the bank's power from the bank's run and is fed at the bumps that
# its power stage lists.
IR_BANK_DATABASE ?= $(BANK_BUILD)/6_final.odb
IR_SLICE_DATABASE ?= $(SLICE_BUILD)/6_final.odb
IR_LIMITS ?= $(or $(BANK_LIMITS),signoff/l3_bank.limits.toml)
IR_SLICE_LIMITS ?= $(or $(SLICE_LIMITS),signoff/l3_slice.limits.toml)
IR_SLICE_SOURCES ?= $(SLICE_SOURCES)
BANK_POWER_FILE ?= $(CHECKS_BUILD)/ir/bank_power_w
# A layout whose drop stays over its share is listed as ir:NAME with its figure and cause. The
# check then reports the miss and passes, as long as the script's only error was that drop. Any
# other error fails the check, and so does a listed layout within its share.
IR_MISSES ?= tb/pending

# Words: layout name, log, settings of the script checks/ir_drop.tcl.
ir_check = test -e $(IR_MISSES) || { echo "ir: $(IR_MISSES) is missing"; exit 1; }; \
  $(3) $(CHECK_LAYOUT) -log $(2) checks/ir_drop.tcl > /dev/null; status=$$?; \
  grep -vE '^(generated-by|read |\[INFO|\[WARNING|Warning)' $(2) | grep -vE '^ *$$'; \
  errors=$$(grep -cE '^(Error|\[ERROR)' $(2)); missed=0; \
  if [ $$status != 0 ] && [ $$errors = 1 ] && grep -qE '^Error: ir_drop\.tcl, [0-9]+ static drop over ' <<< "$$(tail -1 $(2))"; then \
    missed=1; \
  elif [ $$status != 0 ] || [ $$errors != 0 ]; then exit 1; fi; \
  reason=$$(awk -v key=ir:$(1) '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(IR_MISSES)); \
  if [ $$missed = 1 ] && [ -n "$$reason" ]; then echo "ir: listed miss of $(1): $$reason"; exit 0; fi; \
  if [ $$missed = 0 ] && [ -n "$$reason" ]; then echo "ir: $(1) is within its share but is listed as a miss"; exit 1; fi; \
  test $$missed = 0

check-ir-bank:
	@mkdir -p $(CHECKS_BUILD)/ir
	@$(call ir_check,$(or $(BANK_SIGNOFF),l3_bank),$(CHECKS_BUILD)/ir/bank.log,IR_LEVEL=bank IR_DATABASE=$(IR_BANK_DATABASE) \
	  IR_LIMITS=$(IR_LIMITS) IR_CONSTRAINTS=$(BANK_SDC) IR_BANK_POWER=$(BANK_POWER_FILE) IR_FOLDER=$(CHECKS_BUILD)/ir)

check-ir-slice:
	@mkdir -p $(CHECKS_BUILD)/ir
	@$(call ir_check,$(or $(SLICE_SIGNOFF),l3_slice),$(CHECKS_BUILD)/ir/slice.log,IR_LEVEL=slice IR_DATABASE=$(IR_SLICE_DATABASE) \
	  IR_LIMITS=$(IR_SLICE_LIMITS) IR_CONSTRAINTS=$(SLICE_SDC) IR_BANK_POWER=$(BANK_POWER_FILE) IR_SOURCES=$(IR_SLICE_SOURCES) \
	  IR_FOLDER=$(CHECKS_BUILD)/ir)

# bad-input cases
# Each case copies one input of the current build under build/checks/cases, spoils the copy with
# its file from tests/cases, and runs the check's own target on it, with the check's output kept
# beside the copy. A case passes only when the check fails with the message named for it.
CASES_BUILD = $(CHECKS_BUILD)/cases
CASES = floorplan-bank floorplan-slice scan-bank scan-slice xprop vt flat-timing ir-bank ir-slice power-sources \
  ring-abutment ring-coupling coupling coupling-bank coupling-views coupling-bound

.PHONY: check-cases $(addprefix check-case-,$(CASES))
check-cases:
	@failed=0; for name in $(CASES); do \
	  output=$$($(MAKE) --no-print-directory check-case-$$name 2>&1) || failed=$$((failed + 1)); \
	  grep '^case ' <<< "$$output" || echo "$$output"; \
	done; \
	echo "check-cases: $$(( $(words $(CASES)) - failed )) of $(words $(CASES)) cases failed as expected"; test $$failed = 0

# Words: case, commands that make the bad input. Their output goes to the case's input.log.
case_input = rm -rf $(CASES_BUILD)/$(1) && mkdir -p $(CASES_BUILD)/$(1) && \
  { { $(2); } > $(CASES_BUILD)/$(1)/input.log 2>&1 || \
  { echo "case $(1): the bad input could not be made: $$(tail -1 $(CASES_BUILD)/$(1)/input.log)"; exit 1; }; }

# Words: case, target and its settings, expected message as an extended regular expression.
case_check = $(MAKE) --no-print-directory $(2) CHECKS_BUILD=$(CASES_BUILD)/$(1)/checks > $(CASES_BUILD)/$(1)/check.log 2>&1; \
  status=$$?; message=$$(grep -m1 -oE '$(3)' $(CASES_BUILD)/$(1)/check.log); \
  if [ $$status = 0 ]; then echo "case $(1): check passed on a bad input"; exit 1; fi; \
  if [ -z "$$message" ]; then echo "case $(1): check failed, but not with \"$(3)\""; exit 1; fi; \
  echo "case $(1): check failed as expected: $$message"

# Words: edit, original, copy, and the settings of a layout edit, which is a script that reads
# CASE_INPUT and writes CASE_OUTPUT. A missing original, or a copy that a sed edit left unchanged,
# is an error.
present = { test -s $(1) || { echo "no file $(1)"; false; }; }
edited_copy = $(call present,$(2)) && sed -f $(1) $(2) > $(3) && { ! cmp -s $(2) $(3) || { echo "$(1) leaves $(2) unchanged"; false; }; }
edited_database = $(call present,$(2)) && $(4) CASE_INPUT=$(2) CASE_OUTPUT=$(3) $(CHECK_LAYOUT) $(1) && $(call present,$(3))

# floorplan cases
check-case-floorplan-bank:
	@$(call case_input,floorplan-bank,$(call edited_database,tests/cases/floorplan_flipped_tag_macro.tcl,$(BANK_PLACED),$(CASES_BUILD)/floorplan-bank/l3_bank.odb))
	@$(call case_check,floorplan-bank,check-floorplan-bank BANK_PLACED=$(CASES_BUILD)/floorplan-bank/l3_bank.odb,u_tag.sram.macro \([A-Z0-9]+\) has its pins [a-z]+$(comma) its logic [a-z]+)

check-case-floorplan-slice:
	@$(call case_input,floorplan-slice,$(call edited_database,tests/cases/floorplan_wide_bank_channel.tcl,$(SLICE_PLACED),$(CASES_BUILD)/floorplan-slice/l3_slice.odb))
	@$(call case_check,floorplan-slice,check-floorplan-slice SLICE_PLACED=$(CASES_BUILD)/floorplan-slice/l3_slice.odb,channel of [0-9.]+ um between [a-z_]+ and [a-z_]+ is over 12 um)

# scan cases
check-case-scan-bank:
	@$(call case_input,scan-bank,$(call edited_copy,tests/cases/scan_bank_flop_enable_tied_low.sed,$(bank_netlist),$(CASES_BUILD)/scan-bank/l3_bank.v))
	@$(call case_check,scan-bank,check-scan-bank bank_netlist=$(CASES_BUILD)/scan-bank/l3_bank.v,scan chain [0-9]+ lost or changed bits)

check-case-scan-slice:
	@$(call case_input,scan-slice,$(call edited_copy,tests/cases/scan_slice_flop_enable_tied_low.sed,$(slice_netlist),$(CASES_BUILD)/scan-slice/l3_slice.v))
	@$(call case_check,scan-slice,check-scan-slice slice_netlist=$(CASES_BUILD)/scan-slice/l3_slice.v,scan chain [0-9]+ lost or changed bits)

# unknowns after reset
XPROP_CASE_SOURCE = rtl/l3_wb_out.sv
check-case-xprop:
	@$(call case_input,xprop,$(call edited_copy,tests/cases/xprop_writeback_unreset.sed,$(XPROP_CASE_SOURCE),$(CASES_BUILD)/xprop/$(notdir $(XPROP_CASE_SOURCE))))
	@$(call case_check,xprop,check-xprop 'SLICE_RTL=$(patsubst $(XPROP_CASE_SOURCE),$(CASES_BUILD)/xprop/$(notdir $(XPROP_CASE_SOURCE)),$(SLICE_RTL))',xprop: [1-9][0-9]* of [0-9]+ edges after reset with an unknown control output)

# threshold voltage mix
check-case-vt:
	@$(call case_input,vt,$(call edited_copy,tests/cases/vt_low_to_super_low.sed,$(bank_netlist),$(CASES_BUILD)/vt/l3_bank.v))
	@$(call case_check,vt,check-vt bank_netlist=$(CASES_BUILD)/vt/l3_bank.v,SLVT share over [0-9.]+% at [0-9]+ levels)

# flat timing
# The bank's parasitics are linked into the case's sign-off folder unchanged.
flat_case = $(CASES_BUILD)/flat-timing/signoff
check-case-flat-timing:
	@$(call case_input,flat-timing,mkdir -p $(flat_case)/l3_slice/parasitics $(flat_case)/l3_bank/parasitics $(foreach tag,SS FF, && \
	  $(call edited_copy,tests/cases/flat_timing_every_tenth_net_unextracted.sed,$(SIGNOFF_BUILD)/l3_slice/parasitics/$(tag).spef,$(flat_case)/l3_slice/parasitics/$(tag).spef) && \
	  $(call present,$(SIGNOFF_BUILD)/l3_bank/parasitics/$(tag).spef) && ln -s $(abspath $(SIGNOFF_BUILD)/l3_bank/parasitics/$(tag).spef) $(flat_case)/l3_bank/parasitics/$(tag).spef))
	@$(call case_check,flat-timing,check-flat-timing SIGNOFF_BUILD=$(flat_case),no parasitics on [0-9]+ loaded nets)

# static drop
# The bank's case writes its power beside its copy, so that the slice's run never reads it.
check-case-ir-bank:
	@$(call case_input,ir-bank,$(call edited_database,tests/cases/ir_straps_thinned.tcl,$(IR_BANK_DATABASE),$(CASES_BUILD)/ir-bank/l3_bank.odb,CASE_LAYER=M5))
	@$(call case_check,ir-bank,check-ir-bank IR_BANK_DATABASE=$(CASES_BUILD)/ir-bank/l3_bank.odb BANK_POWER_FILE=$(CASES_BUILD)/ir-bank/bank_power_w,static drop over [0-9.]+% on [0-9]+ rails)

# The slice's case takes the bank's power from the real bank check, as the real slice check does.
check-case-ir-slice:
	@$(call case_input,ir-slice,$(call present,$(BANK_POWER_FILE)) && $(call edited_database,tests/cases/ir_straps_thinned.tcl,$(IR_SLICE_DATABASE),$(CASES_BUILD)/ir-slice/l3_slice.odb,CASE_LAYER=M7))
	@$(call case_check,ir-slice,check-ir-slice IR_SLICE_DATABASE=$(CASES_BUILD)/ir-slice/l3_slice.odb BANK_POWER_FILE=$(BANK_POWER_FILE),static drop over [0-9.]+% on [0-9]+ rails)

# generated power sources
# The slice's sign-off configuration carries the bump points that its power stage writes. The
# lines between the configuration's markers must equal the stage's list.
SLICE_CONFIG ?= signoff/l3_slice.toml
SLICE_SOURCES ?= $(SLICE_BUILD)/reports/2_power_sources.toml
generated_sources = sed -n '/^\# begin generated power sources/,/^\# end generated power sources/p' $(1) | grep -v '^\#'
.PHONY: check-power-sources update-power-sources
check-power-sources:
	@mkdir -p $(CHECKS_BUILD)
	@$(call present,$(SLICE_CONFIG)) && $(call present,$(SLICE_SOURCES)) && \
	$(call generated_sources,$(SLICE_CONFIG)) > $(CHECKS_BUILD)/power_sources.toml; \
	points=$$(grep -o '\["M9"' $(SLICE_SOURCES) | wc -l); \
	if [ $$points = 0 ]; then echo "power sources: no points in $(SLICE_SOURCES)"; exit 1; fi; \
	if cmp -s $(CHECKS_BUILD)/power_sources.toml $(SLICE_SOURCES); then \
	  echo "power sources: the configuration's $$points points equal the power stage's list"; \
	else \
	  differing=$$(diff $(CHECKS_BUILD)/power_sources.toml $(SLICE_SOURCES) | grep -c '^[<>]'); \
	  echo "power sources: $$differing lines of $(SLICE_CONFIG) differ from the power stage's list"; exit 1; \
	fi

update-power-sources:
	@$(call present,$(SLICE_SOURCES)) && \
	awk -v list=$(SLICE_SOURCES) '/^\# begin generated power sources/ { block = 1 } \
	  block && /^\# end generated power sources/ { while ((getline line < list) > 0) print line; block = 0 } \
	  !block || /^\#/ { print }' $(SLICE_CONFIG) > $(SLICE_CONFIG).new && mv $(SLICE_CONFIG).new $(SLICE_CONFIG)

check-case-power-sources:
	@$(call case_input,power-sources,$(call edited_copy,tests/cases/power_sources_point_moved.sed,$(SLICE_CONFIG),$(CASES_BUILD)/power-sources/l3_slice.toml))
	@$(call case_check,power-sources,check-power-sources SLICE_CONFIG=$(CASES_BUILD)/power-sources/l3_slice.toml,[0-9]+ lines of [^ ]+ differ from the power stage.s list)

include checks/ring.mk
include checks/coupling.mk
-include checks/coupling_bound.mk
