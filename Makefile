BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8

.PHONY: help ci FORCE
help:
	@echo "signoff: both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks"
	@echo "bank: synth-bank ... place-bank clock-tree-bank global-route-bank detailed-route-bank final-bank gds-bank views-bank"
	@echo "slice: synth-slice ... place-slice clock-tree-slice global-route-slice detailed-route-slice final-slice gds-slice views-slice"
	@echo "handoff: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff"
	@echo "checks: check-floorplan-bank check-floorplan-slice check-scan-bank check-scan-slice check-xprop check-vt check-flat-timing check-ring-abutment check-coupling check-ir-bank check-ir-slice check-waits, and check-cases on spoiled inputs"
	@echo "900 MHz grade: signoff-900 (release-900), and any target above with -900 appended, such as place-bank-900"
	@echo "800 MHz part: signoff-800 (release-800), bank-800, slice-800, and any check above with -800 appended"
	@echo "ci: the bank through placement, and the equivalence of its placed netlist"
	@echo "model: the protocol models"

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
include eco/eco.mk
include flow/grade_900.mk
include tools/retime.mk
-include flow/l3_slice.mk
-include formal/model.mk
-include checks/checks.mk
-include tb/tb.mk
-include tb/waits.mk
-include flow/handoff.mk
-include flow/l3_800.mk

ci: ci-bank equiv-bank

# sign-off of both levels and the ECO
# Every step runs even when an earlier one fails, so one run shows all that is open. The
# layouts are built first, one stage at a time. The sign-off runs then share the machine in two
# waves, each run with its own log under build/signoff_logs: the two banks first, since each
# slice's levels and power checks read its bank's run, then the two slices. The project's checks
# follow, since flat timing reads the parasitics that the sign-off runs extract.
signoff_builds := gds-bank views-bank views-coupled-bank picture-final-bank bank-eco gds-slice views-slice picture-final-slice slice-eco
signoff_banks := signoff-bank signoff-bank-eco
signoff_slices := signoff-slice signoff-slice-eco
signoff_runs := $(signoff_banks) $(signoff_slices)
signoff_checks := check-floorplan-bank check-floorplan-slice check-scan-bank check-scan-slice check-xprop check-vt \
  check-flat-timing check-flat-timing-eco check-ring-abutment check-ring-abutment-eco check-ring-coupling \
  check-ring-coupling-eco check-ring-mixed check-coupling check-coupling-eco check-coupling-bank check-coupling-bank-eco \
  check-ir-bank check-ir-slice check-power-sources check-depths check-waits check-cases
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# A release runs the same steps with the sign-off's release bars.
SIGNOFF_FLAGS ?=
export SIGNOFF_CORES ?= 4
.PHONY: signoff release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff:
	@failed=""; rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory $(signoff_builds) || failed=" builds"; \
	for wave in "$(signoff_banks)" "$(signoff_slices)"; do \
	  for step in $$wave; do \
	    ( $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$step.status ) & \
	  done; wait; \
	done; \
	for step in $(signoff_runs); do \
	  grep -E '^(PASS|FAIL|N/A|SIGNOFF|figures)' $(SIGNOFF_LOGS)/$$step.log | sed "s/^/$$step: /"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in $(signoff_checks); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: all steps passed"

FORCE:
