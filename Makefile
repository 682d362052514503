TOP := irkut_cms
CONFIG := signoff/irkut_cms.toml
SDC_FUNC := constraints/irkut_cms_func.sdc
SDC_SHIFT := constraints/irkut_cms_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/irkut_cms_common.sdc

ifeq ($(wildcard design.json),)
RTL := $(sort $(wildcard rtl/*.sv))
else
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_DIR := build/equivalence
CI_DIR := build/ci

# every tool run takes at most four threads
export THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equivalence bench model-test early ci signoff FORCE
all: synth

include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/scan_shift.mk
-include scripts/handoff.mk
-include scripts/picture.mk

# The layout's include names its own results; these are the places it is expected to leave them.
PLACED_DEF ?= $(or $(FLOW_RESULTS),build/flow)/3_place.def
PLACED_NETLIST ?= $(or $(FLOW_RESULTS),build/flow)/3_place.v
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on an edit and not on a date.
%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
$(SYNTH_DIR)/inputs.sha: STAMP_INPUTS = $(RTL) $(SDC_ALL) $(SYNTH_SCRIPTS)
synth: $(SYNTH_NETLIST)

# equivalence of the layout's last netlist with the RTL
$(EQUIVALENCE_DIR)/inputs.sha: STAMP_INPUTS = $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_SCRIPTS)
$(EQUIVALENCE_DIR)/inputs.sha: place $(SYNTH_NETLIST)
equivalence: $(EQUIVALENCE_DIR)/pass

# equivalence of the handed-off netlist, after the hold ECO and the Vt recovery
FINAL_NETLIST ?= $(or $(FLOW_RESULTS),build/flow)/6_final.v
.PHONY: equivalence-final
equivalence-final: $(FINAL_NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FINAL_NETLIST) EQUIVALENCE_DIR=build/equivalence_final

# reference model
model-test:
	python3 -m pytest -q tests

# constraints and taps on the placed design
early: place
	signoff run $(CONFIG) -j 4 --early $(PLACED_DEF)

# landing checks
ci:
	signoff run $(CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff
	$(MAKE) model-test
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) equivalence
	$(MAKE) early

# four-state reset run of the RTL
.PHONY: x-reset
x-reset:
	sh tools/$(SIM)_x_reset.sh

# whole rebuild and sign-off, with the project's own checks beside it
signoff:
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) flow-check-final
	$(MAKE) hold-report
	$(MAKE) equivalence-final
	$(MAKE) clock-check
	$(MAKE) scan-shift
	$(MAKE) x-reset
	$(MAKE) handoff
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS)

# the same, with the release bars, under which nothing may be open and the
# figures must match runs/signoff.csv
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "tb/bench.mk is missing, so the testbench can't run" >&2; exit 1
endif

ifeq ($(wildcard flow/flow.mk),)
floorplan place flow-check layout:
	@echo "flow/flow.mk is missing, so the layout can't run" >&2; exit 1
endif
