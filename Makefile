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
include scripts/eco.mk

# The layout's include names its own results; these are the places it is expected to leave them.
PLACED_DEF ?= $(or $(FLOW_RESULTS),$(BUILD)/flow)/3_place.def
PLACED_NETLIST ?= $(or $(FLOW_RESULTS),$(BUILD)/flow)/3_place.v
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on an edit and not on a date.
# Each make hashes into a file of its own, since runs side by side may stamp the same stage.
%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) | sha256sum > $@.$$$$.new || { rm -f $@.$$$$.new; exit 1; }; \
		cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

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
	$(MAKE) eco-model-test
	$(MAKE) ci-eco
	$(MAKE) ci-eco GRADE=1250 ECO_CI_CHECKS=lock,design

# four-state reset run of the RTL
.PHONY: x-reset
x-reset:
	sh tools/$(SIM)_x_reset.sh $(CURDIR)/$(BUILD)/x_reset

# whole rebuild and sign-off of one grade's release 1.3 level, with the project's own checks beside it
.PHONY: signoff-base
signoff-base:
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

# One grade's two levels. The ECO's synthesis, layout and checks run beside
# the release's checks and sign-off, and the ECO's sign-off waits for the
# release's, so that at most two sign-off runs share the machine's memory.
LEVEL_LOG = build/signoff_$(NAME).log
ECO_LEVEL_LOG = build/signoff_$(NAME)_$(ECO).log

.PHONY: signoff-levels
signoff-levels:
	mkdir -p build
	$(MAKE) synth layout > $(LEVEL_LOG) 2>&1 || { tail -n 20 $(LEVEL_LOG); exit 1; }
	status=0; \
	$(MAKE) signoff-base >> $(LEVEL_LOG) 2>&1 & release=$$!; \
	$(MAKE) eco-synth eco-layout eco-checks > $(ECO_LEVEL_LOG) 2>&1; eco=$$?; \
	wait $$release || status=1; \
	if [ $$eco -ne 0 ]; then status=1; \
	else $(MAKE) eco-signoff-run >> $(ECO_LEVEL_LOG) 2>&1 || status=1; fi; \
	tail -n 1 $(LEVEL_LOG) $(ECO_LEVEL_LOG); exit $$status

# Every level of both grades side by side, with the patched bench in both
# pipe configurations beside them, and then all four abstracts against each
# other and against release 1.2's. Each grade runs a sign-off at
# three jobs beside a tool run at four threads, about 14 of the machine's 15
# cores. An ECO's sign-off takes six jobs, since by then its grade's release
# sign-off has ended.
LEVEL_SIGNOFF_JOBS ?= 3
LEVEL_ECO_SIGNOFF_JOBS ?= 6
LEVEL_LEFS = $(foreach level,build build/1250 build/$(ECO) build/1250/$(ECO),$(level)/handoff/$(TOP).lef)

signoff:
	$(MAKE) eco-source
	mkdir -p build
	status=0; \
	for grade in 1000 1250; do \
		$(MAKE) signoff-levels GRADE=$$grade SIGNOFF_JOBS=$(LEVEL_SIGNOFF_JOBS) \
			ECO_SIGNOFF_JOBS=$(LEVEL_ECO_SIGNOFF_JOBS) & pids="$$pids $$!"; \
	done; \
	$(MAKE) eco-bench > build/eco_bench.log 2>&1 & bench=$$!; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	wait $$bench || { tail -n 30 build/eco_bench.log; status=1; }; \
	tail -n 1 build/eco_bench.log; exit $$status
	$(MAKE) footprint-grades FOOTPRINT_GRADE_LEFS="$(LEVEL_LEFS) $(FOOTPRINT_RELEASE_LEF)"

# the same, with the release bars, under which nothing may be open and the
# figures must match runs/signoff.csv
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# every target of the 1.25 GHz grade, as in make signoff-base-1250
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
