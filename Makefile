# Bismuth-RSP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build
THREADS := 6

# Run a stage again only when the content of its inputs or settings changed,
# or when one of its outputs is missing. The hash of the inputs is stored
# beside the stage's outputs.
# $(call content_stage,TARGET,STAMP,INPUT FILES,SETTINGS,OUTPUTS)
define content_stage
	@mkdir -p $(dir $(2))
	@hash=$$({ sha256sum $(3); echo "$(4)"; } | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$hash" ] && ls $(5) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(2); \
	  echo "$(1): running"; \
	  $(MAKE) --no-print-directory $(1)-run; \
	  echo "$$hash" > $(2); \
	  echo "$(1): done"; \
	fi
endef

.PHONY: help ci signoff
help:
	@echo "Targets: ci signoff synth-bank count-bank place-bank ci-bank equiv-bank check-floorplan-bank abstract-bank early-bank rules-bank fit-rc-bank synth-top place-top final-top early-top rules-top fit-rc"
	@echo "ECO targets: eco-source eco-final signoff-eco eco-checks eco-views, with ECO_FLOW_RTL_PATCH, ECO_FLOW_REGISTERS and ECO_FLOW_SIGNOFF (tools/README.rst)"

# Checks that run on every landing
ci:
	bash scripts/ci.sh

# Every level from the checkout to GDS, its whole sign-off, the project's own
# checks and the views of every level. Each runs even when one before it fails.
signoff:
	status=0; \
	for target in signoff-bank signoff-top checks scan-shift four-state reset-skew reset-skew-bad idle-ratio \
	  bank-ir-context views; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ECO 2 of release 1.4.1 (tools/eco2.mk) runs at that release's commit only.
include $(filter-out tools/eco2.mk,$(sort $(wildcard tools/*.mk)))
-include scripts/checks.mk
