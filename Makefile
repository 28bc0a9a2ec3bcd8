# Sobral-PBUF: synthesis, layout, checks and sign-off of the bank-group partition and the slice

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

REV ?= a0
REVISIONS := a0 b0
$(if $(filter $(REV),$(REVISIONS)),,$(error REV must be one of: $(REVISIONS)))
LEVELS := bank_group slice
BUILD := $(CURDIR)/build
PYTHON ?= python3

# build folder of a revision
# a0 keeps the folders it was closed in, at the top of build/, and every later revision builds in a folder
# of its own below it (build/b0), so that both can be judged side by side.
rev_folder = build$(if $(filter-out a0,$(1)),/$(1))
REV_FOLDER := $(call rev_folder,$(REV))
REV_BUILD := $(CURDIR)/$(REV_FOLDER)

# The sign-off configurations find the revision's files through their layout entry.
SIGNOFF ?= signoff
# threads of a sign-off run, the layout's own stages keep TOOL_THREADS
SIGNOFF_THREADS ?= $(TOOL_THREADS)
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_THREADS) -D rev=$(REV) -D layout=$(REV_FOLDER)

# layout inputs, read by the flow's stages
LAYOUT_BUILD := $(REV_BUILD)
NETLIST_bank_group := $(REV_BUILD)/bank_group/synth/pbuf_bank_group.v
NETLIST_slice := $(REV_BUILD)/slice/synth/pbuf_slice.v
SDC_bank_group := $(CURDIR)/constraints/bank_group_func.sdc
SDC_slice := $(CURDIR)/constraints/slice_func.sdc

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include scripts/sim_checks.mk
include scripts/timing_checks.mk
include scripts/revision_checks.mk

# RTL and defines of a level, as the revision's design file lists them
design_file = designs/$(1)_$(REV).json
sources = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_file))
defines = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' \
  $(design_file))

# A stage runs again only when the content of its inputs or its command has changed, whatever the files'
# dates: the stamp holds a digest of both. $(call stage,STAMP,INPUTS,COMMAND)
quote = $(subst ','\'',$(1))
define stage
	@mkdir -p $(dir $(1))
	@digest=$$({ sha256sum $(sort $(2)); printf '%s' '$(call quote,$(3))'; } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ]; then \
	  echo "$(patsubst $(BUILD)/%/,%,$(dir $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(3); \
	  echo "$$digest" > $(1); \
	fi
endef

.PHONY: FORCE help
help:
	@echo "targets: synth-bank_group synth-slice lint bench mutants model equiv-bank_group rev-equivalence early project-checks revision-identity views ci signoff"
	@echo "revision: REV=$(REV) of $(REVISIONS), built in $(REV_FOLDER)/"

# synthesis
# The top reads the partition as a black box until its timing view is built.
PARTITION_LIB = $(wildcard $(BANK_GROUP_ABSTRACT)/pbuf_bank_group_ss.lib)
synth_inputs_bank_group = $(call sources,bank_group) $(call design_file,bank_group)
synth_inputs_slice = $(call sources,slice) $(call design_file,slice) $(PARTITION_LIB)

define synth_level
$(NETLIST_$(1)): FORCE
	$$(call stage,$(REV_BUILD)/$(1)/synth/inputs.sha256,$$(synth_inputs_$(1)) constraints/$(1)_func.sdc tools/synth.tcl,\
	  PARTITION_LIB=$$(PARTITION_LIB) $$(call synth_command,$(1),$(REV_BUILD)/$(1)/synth,$$(call sources,$(1)),$$(call defines,$(1))))

.PHONY: synth-$(1)
synth-$(1): $(NETLIST_$(1))
	@grep -h 'FLOW-040' $(REV_BUILD)/$(1)/synth/synth.log
	@sed -n '/^ *[0-9]* *[0-9.]* cells$$$$/p' $(REV_BUILD)/$(1)/synth/cells.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# lint
.PHONY: lint
lint:
	$(call lint_command,pbuf_slice,$(call sources,slice),$(wildcard rtl/model/*.sv),$(REV_BUILD)/lint,$(call defines,slice))

# testbench, coverage and mutants through the sign-off command, each in its own folder
# Coverage is in from RTL freeze on.
.PHONY: bench mutants
bench:
	$(SIGNOFF_RUN) signoff/slice.toml --only lock,design,bench,coverage --out $(REV_BUILD)/signoff-bench

mutants:
	$(SIGNOFF_RUN) signoff/slice.toml --only mutants --out $(REV_BUILD)/signoff-mutants

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# equivalence of the partition's stitched placement with its RTL
PLACED_bank_group := $(LAYOUT_BUILD)/bank_group/scan_stitch
EQUIV_DIR := $(LAYOUT_BUILD)/bank_group/equiv
.PHONY: equiv-bank_group
equiv-bank_group: $(PLACED_bank_group).odb
	$(call stage,$(EQUIV_DIR)/inputs.sha256,$(PLACED_bank_group).odb $(call sources,bank_group) $(equiv_inputs),\
	  $(call layout_netlist_command,$(PLACED_bank_group).odb,$(EQUIV_DIR)/placed.v,$(EQUIV_DIR)/netlist.log) && \
	  $(call equiv_command,bank_group,$(EQUIV_DIR)/placed.v,$(EQUIV_DIR)/work,$(REV_BUILD)/bank_group/synth/stages,clk,\
	    $(call sources,bank_group),$(call defines,bank_group)) > $(EQUIV_DIR)/equiv.log 2>&1 || { tail -5 $(EQUIV_DIR)/equiv.log; false; })
	@$(call equiv_summary,$(EQUIV_DIR)/equiv.log)

# constraints and taps before routing: the partition as placed, the top as synthesized
.PHONY: early early-bank_group early-slice
early: early-bank_group early-slice
early-bank_group: $(PLACED_bank_group).odb
	$(SIGNOFF_RUN) signoff/bank_group.toml --early $(PLACED_bank_group).def
early-slice: $(NETLIST_slice)
	$(SIGNOFF_RUN) signoff/slice.toml -D views=$(BANK_GROUP_ABSTRACT) --early $(NETLIST_slice)

# every landing
# Each step runs even when an earlier one failed, so one landing shows every failure. A program that is
# missing fails at once. Mutants wait for a passing testbench, and the placed partition's checks wait for
# its placement. The layout steps build REV alone, but the bench runs for every revision, because b0's
# compaction and its test run exist only there.
.PHONY: ci
ci:
	@for program in $(TOOL_PROGRAMS) $(SIGNOFF) $(IMAGE_TOOL); do \
	  command -v $$program > /dev/null || { echo "ci: $$program is not installed"; exit 1; }; \
	done
	@failed=""; \
	step() { echo "== ci: $$*"; $(MAKE) --no-print-directory "$$@" || { failed="$$failed $$*"; return 1; }; }; \
	if step bench; then step mutants || true; fi; \
	for revision in $(filter-out $(REV),$(REVISIONS)); do step bench REV=$$revision || true; done; \
	step synth-bank_group || true; \
	step sdc-check-case || true; \
	if step bank_group-scan_stitch; then \
	  step equiv-bank_group || true; \
	  step early-bank_group || true; \
	  step floorplan-check || true; \
	  step floorplan-check-case || true; \
	  step project-checks-case || true; \
	  step bank_group-abstract || true; \
	fi; \
	if step synth-slice; then step early-slice || true; fi; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

# whole sign-off, outside CI
# Both levels of each revision are rebuilt from the RTL to GDS and views, a0 first and then b0, each step in a
# make of its own, so that the top is synthesized against the partition's placed view once that exists. The
# command then judges the partition and the top, one whole run at a time, and the project's own checks
# follow. Once both revisions are built, their layouts are compared. Every step runs even when an earlier one
# failed, and the target fails if any did. SIGNOFF_RECORD=--record writes the figures of every run to
# runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_REVISIONS ?= $(REVISIONS)
SIGNOFF_STEPS := synth-bank_group bank_group-abstract synth-slice bank_group-final slice-final views \
  signoff-bank_group signoff-slice floorplan-check-routed floorplan-check-slice-routed project-checks flat-timing port-clocks \
  ir-levels
.PHONY: signoff signoff-bank_group signoff-slice
signoff:
	@failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  for target in $(SIGNOFF_STEPS); do \
	    echo "== signoff $$revision: $$target"; \
	    $(MAKE) --no-print-directory REV=$$revision $$target || failed="$$failed $$revision:$$target"; \
	  done; \
	done; \
	if [ $(words $(SIGNOFF_REVISIONS)) -gt 1 ]; then \
	  echo "== signoff: revision-identity"; \
	  $(MAKE) --no-print-directory revision-identity || failed="$$failed revision-identity"; \
	else \
	  echo "== signoff: revision-identity not run: it compares two revisions and this run built $(SIGNOFF_REVISIONS) only"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every project check of $(SIGNOFF_REVISIONS) passed"

signoff-bank_group signoff-slice: signoff-%:
	$(SIGNOFF_RUN) signoff/$*.toml $(SIGNOFF_RECORD)
