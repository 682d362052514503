TOP := irkut_cms

# speed grade: 1000 is the 1.0 GHz release, 1250 the 1.25 GHz grade beside it
GRADE ?= 1000
ifeq ($(GRADE),1000)
NAME := $(TOP)
BUILD := build
else
NAME := $(TOP)_$(GRADE)
BUILD := build/$(GRADE)
endif

CONFIG := signoff/$(NAME).toml
SDC_FUNC := constraints/$(NAME)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) $(addprefix constraints/$(TOP)_,func_mode.sdc common.sdc)

ifeq ($(wildcard design.json),)
RTL := $(sort $(wildcard rtl/*.sv))
else
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_DIR := $(BUILD)/equivalence
CI_DIR := $(BUILD)/ci

# every tool run takes at most four threads, and sign-off runs eight jobs
export THREADS ?= 4
SIGNOFF_JOBS ?= 8

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equivalence bench model-test early ci signoff FORCE
all: synth

include tools/tools.mk
-include tb/bench.mk
-include flow/grade_$(GRADE).mk
-include flow/flow.mk
-include scripts/scan_shift.mk
-include scripts/handoff.mk
-include scripts/picture.mk
-include scripts/footprint.mk
-include scripts/hold_correlation.mk

# The layout's include names its own results; these are the places it is expected to leave them.
PLACED_DEF ?= $(or $(FLOW_RESULTS),$(BUILD)/flow)/3_place.def
PLACED_NETLIST ?= $(or $(FLOW_RESULTS),$(BUILD)/flow)/3_place.v
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on an edit and not on a date.
%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
$(SYNTH_DIR)/inputs.sha: STAMP_INPUTS = $(RTL) $(SDC_ALL) $(SYNTH_SCRIPTS) $(wildcard flow/grade_$(GRADE).mk)
synth: $(SYNTH_NETLIST)

# equivalence of the layout's last netlist with the RTL
$(EQUIVALENCE_DIR)/inputs.sha: STAMP_INPUTS = $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_SCRIPTS)
$(EQUIVALENCE_DIR)/inputs.sha: place $(SYNTH_NETLIST)
equivalence: $(EQUIVALENCE_DIR)/pass

# equivalence of the handed-off netlist, after the hold ECO and the Vt recovery
FINAL_NETLIST ?= $(or $(FLOW_RESULTS),$(BUILD)/flow)/6_final.v
.PHONY: equivalence-final
equivalence-final: $(FINAL_NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FINAL_NETLIST) EQUIVALENCE_DIR=$(BUILD)/equivalence_final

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
	$(MAKE) flow-check footprint-floorplan footprint-faults
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) synth place flow-check footprint-floorplan equivalence early GRADE=1250

# four-state reset run of the RTL
.PHONY: x-reset
x-reset:
	sh tools/$(SIM)_x_reset.sh $(CURDIR)/$(BUILD)/x_reset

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
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the same, with the release bars, under which nothing may be open and the
# figures must match runs/signoff.csv
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Both grades with the release bars, side by side, and then their abstracts
# against each other and against release 1.2's. A release is this one command.
.PHONY: release-grades
release-grades:
	mkdir -p build
	$(MAKE) release SIGNOFF_JOBS=6 > build/release.log 2>&1 & first=$$!; \
	$(MAKE) release-1250 SIGNOFF_JOBS=6 > build/release_1250.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 build/release.log build/release_1250.log; exit $$status
	$(MAKE) footprint-grades

# every target of the 1.25 GHz grade, as in make signoff-1250
%-1250: FORCE
	$(MAKE) $* GRADE=1250

ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "tb/bench.mk is missing, so the testbench can't run" >&2; exit 1
endif

ifeq ($(wildcard flow/flow.mk),)
floorplan place flow-check layout:
	@echo "flow/flow.mk is missing, so the layout can't run" >&2; exit 1
endif
