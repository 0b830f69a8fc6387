BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4

.PHONY: help ci FORCE
help:
	@echo "bank partition: synth-bank floorplan-bank scan-bank power-bank global-place-bank place-bank picture-bank equiv-bank"
	@echo "ci: the bank through placement, and the equivalence of its placed netlist"

# stage runner
# Words: stage name, stamp file, inputs, settings, outputs, command. A stage runs again only when
# the digest of its inputs' content and its settings differs from its stamp, or an output is
# missing, so a checkout or a touched file with the same content reruns nothing.
define run_stage
	@mkdir -p $(dir $(2))
	@digest=$$( { sha256sum $(3) && echo "$(4)"; } | sha256sum | cut -c1-64 ) || exit 1; \
	missing=0; for output in $(5); do [ -e $$output ] || missing=1; done; \
	if [ $$missing = 0 ] && [ -f $(2) ] && [ "$$(cat $(2))" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(2); start=$$(date +%s); echo "$(1): running"; \
	  $(6) || exit 1; \
	  echo "$$digest" > $(2); echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

include tools/tools.mk
include flow/l3_bank.mk
-include flow/l3_slice.mk
-include formal/model.mk
-include checks/checks.mk

ci: ci-bank equiv-bank

FORCE:
