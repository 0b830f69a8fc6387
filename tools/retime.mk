.PHONY: retime-900

# re-timing of 1.0 at 900 MHz
# The released databases of both levels are timed under the 1.0 and the 900 MHz constraints, one
# session a level, grade and corner, with the parasitics that sign-off extracted from them. No
# layout stage is a prerequisite, so nothing is rebuilt. The output folder can be moved on its
# own, since moving BUILD would move the inputs with it.
RETIME_900_BUILD ?= $(BUILD)/retime_900
RETIME_BANK_DATABASE ?= $(BANK_BUILD)/6_final.odb
RETIME_SLICE_DATABASE ?= $(SLICE_BUILD)/6_final.odb
RETIME_VIEWS ?= $(BANK_BUILD)/views
RETIME_BANK_SPEF ?= $(SIGNOFF_BUILD)/l3_bank/parasitics
RETIME_SLICE_SPEF ?= $(SIGNOFF_BUILD)/l3_slice/parasitics
RETIME_BANK_800_SDC ?= constraints/l3_bank.func.sdc
RETIME_BANK_900_SDC ?= constraints/l3_bank_900.func.sdc
RETIME_SLICE_800_SDC ?= constraints/l3_slice.func.sdc
RETIME_SLICE_900_SDC ?= constraints/l3_slice_900.func.sdc

# The 1.0 sessions must meet release 1.0's sign-off slacks within the script's 3 ps.
RETIME_BANK_SETUP ?= 165.5
RETIME_BANK_HOLD ?= 8.3
RETIME_SLICE_SETUP ?= 80.4
RETIME_SLICE_HOLD ?= 5.5

# Words: session, its settings, the tables that it must write. A failed session or a missing
# table adds the session to failed, and the next session still runs.
retime_session = folder=$(RETIME_900_BUILD)/$(1); rm -rf $$folder && mkdir -p $$folder && \
  RETIME_OUT=$$folder $(2) $(CHECK_LAYOUT) -log $$folder/run.log tools/retime_classes.tcl > /dev/null; status=$$?; \
  grep -hE '^(bank|slice) (slow|fast) period|^reference|^SLVT trial:|^Error' $$folder/run.log | sed 's/^/$(1): /'; \
  missing=$$(for table in $(3); do [ -s $$folder/$$table.tsv ] || echo $$table.tsv; done); \
  if [ $$status != 0 ]; then echo "$(1): the session failed"; failed="$$failed $(1)"; \
  elif [ -n "$$missing" ]; then echo "$(1): no table" $$missing; failed="$$failed $(1)"; fi

retime_bank = RETIME_LEVEL=bank RETIME_DATABASE=$(RETIME_BANK_DATABASE)
retime_slice = RETIME_LEVEL=slice RETIME_DATABASE=$(RETIME_SLICE_DATABASE) RETIME_BANK_VIEWS=$(RETIME_VIEWS)
retime_slow = RETIME_CORNER=slow RETIME_BUDGETS='700 750'
retime_tables = classes endpoints worst

# The slice's sessions read the bank's port slacks of the same grade, and its fast session at
# 900 MHz applies the threshold voltage trial of its slow one.
retime-900:
	@failed=""; \
	$(call retime_session,bank_800_slow,$(retime_bank) $(retime_slow) RETIME_SDC=$(RETIME_BANK_800_SDC) \
	  RETIME_PARASITICS=$(RETIME_BANK_SPEF)/SS.spef RETIME_REFERENCE=$(RETIME_BANK_SETUP),$(retime_tables) parts budgets ports); \
	$(call retime_session,bank_800_fast,$(retime_bank) RETIME_CORNER=fast RETIME_SDC=$(RETIME_BANK_800_SDC) \
	  RETIME_PARASITICS=$(RETIME_BANK_SPEF)/FF.spef RETIME_REFERENCE=$(RETIME_BANK_HOLD),$(retime_tables)); \
	$(call retime_session,bank_900_slow,$(retime_bank) $(retime_slow) RETIME_SDC=$(RETIME_BANK_900_SDC) \
	  RETIME_PARASITICS=$(RETIME_BANK_SPEF)/SS.spef RETIME_VT_TRIAL=1,$(retime_tables) parts budgets ports); \
	$(call retime_session,bank_900_fast,$(retime_bank) RETIME_CORNER=fast RETIME_SDC=$(RETIME_BANK_900_SDC) \
	  RETIME_PARASITICS=$(RETIME_BANK_SPEF)/FF.spef,$(retime_tables)); \
	$(call retime_session,slice_800_slow,$(retime_slice) $(retime_slow) RETIME_SDC=$(RETIME_SLICE_800_SDC) \
	  RETIME_PARASITICS=$(RETIME_SLICE_SPEF)/SS.spef RETIME_REFERENCE=$(RETIME_SLICE_SETUP) \
	  RETIME_BANK_PORTS=$(RETIME_900_BUILD)/bank_800_slow/ports.tsv,$(retime_tables) parts split); \
	$(call retime_session,slice_800_fast,$(retime_slice) RETIME_CORNER=fast RETIME_SDC=$(RETIME_SLICE_800_SDC) \
	  RETIME_PARASITICS=$(RETIME_SLICE_SPEF)/FF.spef RETIME_REFERENCE=$(RETIME_SLICE_HOLD),$(retime_tables)); \
	$(call retime_session,slice_900_slow,$(retime_slice) $(retime_slow) RETIME_SDC=$(RETIME_SLICE_900_SDC) \
	  RETIME_PARASITICS=$(RETIME_SLICE_SPEF)/SS.spef RETIME_BANK_PORTS=$(RETIME_900_BUILD)/bank_900_slow/ports.tsv \
	  RETIME_VT_TRIAL=1,$(retime_tables) parts split slvt_swaps); \
	$(call retime_session,slice_900_fast,$(retime_slice) RETIME_CORNER=fast RETIME_SDC=$(RETIME_SLICE_900_SDC) \
	  RETIME_PARASITICS=$(RETIME_SLICE_SPEF)/FF.spef RETIME_VT_SWAPS=$(RETIME_900_BUILD)/slice_900_slow/slvt_swaps.tsv,$(retime_tables)); \
	if [ -n "$$failed" ]; then echo "retime-900: failed:$$failed"; exit 1; fi; \
	echo "retime-900: 8 sessions passed, tables under $(RETIME_900_BUILD)"
