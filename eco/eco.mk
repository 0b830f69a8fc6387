ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_originals = $(sort $(shell find rtl tb model -type f))

# patched copy of the sources
# The frozen sources stay as they are, so make still rebuilds the signed-off bank. Every patch in
# eco/ applies to a fresh copy, in name order, relative to the project root. A hunk that needs
# fuzz or that fails stops the target.
eco_copy = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb model $(ECO_SOURCE)/ && \
  for patch in $(ECO_PATCHES); do \
    echo "applying $$patch"; \
    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
  done

.PHONY: eco-sources
eco-sources: $(BUILD)/eco/sources.stamp
$(BUILD)/eco/sources.stamp: FORCE
	$(call run_stage,eco-sources,$@,$(eco_originals) $(ECO_PATCHES),$(ECO_PATCHES),$(ECO_SOURCE)/rtl/l3_bank.sv,$(eco_copy))

include flow/l3_bank_eco.mk
include flow/l3_slice_eco.mk

# hand-off of the ECO
# make handoff copies both ECO levels beside the closed design: the bank's database, GDS,
# views, parasitics and constraints, and the slice's database, GDS and views on the ECO bank.
ECO_BANK_BUILD := $(BANK_ECO_BUILD)
ECO_SLICE_BUILD := $(SLICE_ECO_BUILD)
eco-handoff-inputs: gds-bank-eco views-bank-eco $(BANK_ECO_BUILD)/views_handoff.stamp slice-eco
