# coupling-aware timing
# Each corner is timed in a session of its own on a final layout, setup at the slow corner and
# hold at the fast one, in func mode, once plainly and once with the layout tool's coupling terms.
# The slice reads each bank as views that the check first writes from the bank's final layout
# under the same coupling, so that a path into or out of a bank carries the coupling of both its
# halves. Given another folder of views, the slice's check reads them as they are.
COUPLING_DATABASE ?= $(SLICE_BUILD)/6_final.odb
COUPLING_SDC ?= $(SLICE_SDC)
COUPLING_LOGS ?= $(CHECKS_BUILD)/coupling
COUPLING_CORNERS ?= slow fast
COUPLING_VIEWS_DATABASE ?= $(BANK_BUILD)/6_final.odb
COUPLING_VIEWS_SDC ?= $(BANK_VIEWS_SDC)
COUPLING_BANK_LEF ?= $(BANK_LEF)
coupling_views = $(COUPLING_LOGS)/views
COUPLING_BANK_VIEWS ?= $(coupling_views)

# The banks are timed flat inside with their own func constraints, the grade's through its
# BANK_SDC. A further bank layout is one more target line that names the layout and its final
# database for coupling_bank, such as
#   check-coupling-bank-800: ; @$(call coupling_bank,l3_bank_800,$(BUILD)/l3_bank_800/6_final.odb)
COUPLING_BANK_SDC ?= $(BANK_SDC)
COUPLING_BANK_LOGS ?= $(CHECKS_BUILD)/coupling_bank

# A layout that fails stays in the open list as coupling:NAME with its figure and cause. The
# check then reports the miss and passes, as long as every corner was timed and each failing
# corner ended in the script's last error, coupled slack below zero. Any other error fails the
# check, listed or not, and so does a listed layout that passes, so that the list stays exact.
COUPLING_NAME ?= $(or $(SLICE_SIGNOFF),l3_slice)
COUPLING_MISSES ?= tb/pending

# Words: layout name, log folder, settings of the script checks/coupling.tcl.
coupling_check = mkdir -p $(2) || exit 1; \
  test -e $(COUPLING_MISSES) || { echo "coupling: $(COUPLING_MISSES) is missing"; exit 1; }; \
  failed=0; missed=0; for corner in $(COUPLING_CORNERS); do \
    log=$(2)/func.$$corner.log; rm -f $$log; \
    $(3) COUPLING_CORNER=$$corner $(CHECK_LAYOUT) -log $$log checks/coupling.tcl > /dev/null; status=$$?; \
    grep -hE '^(couplings|func [a-z]+ (setup|hold)): |^Error' $$log; \
    errors=$$(grep -cE '^(Error|\[ERROR)' $$log); \
    if ! grep -qE '^func [a-z]+ (setup|hold): worst slack' $$log; then \
      echo "coupling: no slack figures in $$log"; failed=1; \
    elif [ $$status != 0 ] && [ $$errors = 1 ] && grep -qE '^Error: coupling\.tcl, [0-9]+ coupling takes ' <<< "$$(tail -1 $$log)"; then \
      missed=1; \
    elif [ $$status != 0 ] || [ $$errors != 0 ]; then \
      echo "coupling: the $$corner corner of $(1) ended in an error other than coupled slack below zero"; failed=1; \
    fi; \
  done; \
  reason=$$(awk -v key=coupling:$(1) '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(COUPLING_MISSES)); \
  if [ $$failed = 1 ]; then exit 1; fi; \
  if [ $$missed = 1 ] && [ -n "$$reason" ]; then echo "coupling: listed miss of $(1): $$reason"; exit 0; fi; \
  if [ $$missed = 0 ] && [ -n "$$reason" ]; then echo "coupling: $(1) passes but is listed as a miss"; exit 1; fi; \
  test $$missed = 0

# bank views under coupling
# One session a corner, on the bank's final layout with the constraints of its own views. Words:
# folder, corners.
coupling_write_views = ( mkdir -p $(1) && for corner in $(2); do \
    log=$(1)/$$corner.log; rm -f $$log $(1)/l3_bank_$$corner*.lib; \
    BANK_BUILD=$(call folder_of,$(COUPLING_VIEWS_DATABASE)) COUPLING_DATABASE=$(COUPLING_VIEWS_DATABASE) COUPLING_SDC=$(COUPLING_VIEWS_SDC) \
    COUPLING_CORNER=$$corner COUPLING_VIEWS=$(1) $(CHECK_LAYOUT) -log $$log flow/l3_bank/coupled_views.tcl > /dev/null || \
      { grep -hE '^Error' $$log; echo "coupling: no $$corner view of the bank with coupling, see $$log"; exit 1; }; \
    grep -hE '^views [a-z]+: ' $$log; \
  done )
folder_of = $(patsubst %/,%,$(dir $(1)))

.PHONY: check-coupling check-coupling-bank check-coupling-bank-eco
check-coupling:
	@$(if $(filter $(coupling_views),$(COUPLING_BANK_VIEWS)),$(call coupling_write_views,$(coupling_views),$(COUPLING_CORNERS)) || exit 1;) \
	$(call coupling_check,$(COUPLING_NAME),$(COUPLING_LOGS),COUPLING_LEVEL=slice COUPLING_DATABASE=$(COUPLING_DATABASE) \
	  COUPLING_SDC=$(COUPLING_SDC) COUPLING_BANK_VIEWS=$(COUPLING_BANK_VIEWS) COUPLING_BANK_LEF=$(COUPLING_BANK_LEF))

# Words: layout name, final database.
coupling_bank = $(call coupling_check,$(1),$(COUPLING_BANK_LOGS)/$(1),COUPLING_LEVEL=bank COUPLING_DATABASE=$(2) \
  COUPLING_SDC=$(COUPLING_BANK_SDC) BANK_BUILD=$(call folder_of,$(2)) BANK_SDC=$(COUPLING_BANK_SDC))

check-coupling-bank: ; @$(call coupling_bank,$(or $(BANK_SIGNOFF),l3_bank),$(BANK_BUILD)/6_final.odb)
check-coupling-bank-eco: ; @$(call coupling_bank,l3_bank_eco,$(BANK_ECO_BUILD)/6_final.odb)

# bad inputs
# The ring outputs' setup budget is raised from 440 to 704 ps, which leaves their paths some
# slack without coupling and none with it.
# The func constraints are copied beside the spoiled file that they source.
coupling_case = $(CASES_BUILD)/coupling
.PHONY: check-case-coupling check-case-coupling-bank check-case-coupling-views
check-case-coupling:
	@$(call case_input,coupling,$(call edited_copy,tests/cases/coupling_ring_out_budget_raised.sed,constraints/l3_slice.sdc,$(coupling_case)/l3_slice.sdc) && \
	  $(call present,constraints/l3_slice.func.sdc) && cp constraints/l3_slice.func.sdc $(coupling_case)/l3_slice.func.sdc)
	@$(call case_check,coupling,check-coupling COUPLING_SDC=$(coupling_case)/l3_slice.func.sdc COUPLING_CORNERS=slow COUPLING_MISSES=/dev/null,coupling takes func slow setup slack from [0-9.]+ to -[0-9.]+ ps at ring_out\[[0-9]+\])

# The setup budget of the bank's output res_victim_tag[6] is raised from 800 to 990 ps, which
# leaves its path some 20 ps of slack without coupling and none with it.
coupling_bank_case = $(CASES_BUILD)/coupling-bank
check-case-coupling-bank:
	@$(call case_input,coupling-bank,$(call edited_copy,tests/cases/coupling_bank_victim_tag_budget_raised.sed,constraints/l3_bank.sdc,$(coupling_bank_case)/l3_bank.sdc) && \
	  $(call present,constraints/l3_bank.func.sdc) && cp constraints/l3_bank.func.sdc $(coupling_bank_case)/l3_bank.func.sdc)
	@$(call case_check,coupling-bank,check-coupling-bank COUPLING_BANK_SDC=$(coupling_bank_case)/l3_bank.func.sdc COUPLING_CORNERS=slow COUPLING_MISSES=/dev/null,coupling takes func slow setup slack from [0-9.]+ to -[0-9.]+ ps at res_victim_tag\[6\])

# The bank's slow view with coupling, as the check writes it, has the setup checks of every
# wr_data pin made 200 ps longer, so that the write bus into the banks becomes the slice's worst
# end with coupling while its slack without coupling stays above zero.
coupling_views_case = $(CASES_BUILD)/coupling-views
check-case-coupling-views:
	@$(call case_input,coupling-views,$(call coupling_write_views,$(coupling_views_case)/written,slow) && mkdir -p $(coupling_views_case)/views && \
	  $(call present,$(coupling_views_case)/written/l3_bank_slow.lib) && \
	  awk -f tests/cases/coupling_views_wr_data_setup_slowed.awk $(coupling_views_case)/written/l3_bank_slow.lib > $(coupling_views_case)/views/l3_bank_slow.lib && \
	  { ! cmp -s $(coupling_views_case)/written/l3_bank_slow.lib $(coupling_views_case)/views/l3_bank_slow.lib || { echo "the slow view is unchanged"; false; }; })
	@$(call case_check,coupling-views,check-coupling COUPLING_BANK_VIEWS=$(coupling_views_case)/views COUPLING_CORNERS=slow COUPLING_MISSES=/dev/null,coupling takes func slow setup slack from [0-9.]+ to -[0-9.]+ ps at u_bank_[a-z]+/wr_data\[[0-9]+\])
