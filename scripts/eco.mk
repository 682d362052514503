# The ECO level carries the reference enable and then the write hold, each
# a patch set of its own, on release 1.3.
ECO := ref_enable
ECO_CHANGES := ref_enable write_hold
ECO_PATCHES := $(foreach change,$(ECO_CHANGES),$(sort $(wildcard eco/$(change)/*.patch)))

# patched copy, shared by the grades
ECO_SRC := build/$(ECO)/src
ECO_TREES := rtl tb model tests sim
ECO_COPIED = $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc')) \
	design.json tools/$(SIM)_x_reset.sh
ECO_RTL = $(shell $(or $(PYTHON),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_SRC)/design.json)

# each grade's build of the ECO
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/$(NAME)_$(ECO).toml
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

.PHONY: eco-source eco-synth eco-bench eco-bench-ready eco-model-test eco-layout eco-checks eco-signoff-run \
	signoff-eco ci-eco scan-shift-final eco-x-reset

# The copy follows the content of the checkout and of the patches. Patches
# apply in name order and with no fuzz, so that a patch written for other RTL
# stops here.
$(ECO_SRC)/inputs.sha: STAMP_INPUTS = $(ECO_COPIED) $(ECO_PATCHES) scripts/eco.mk scripts/eco_design.py

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES) tools) $@
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 -f -F 0 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(or $(PYTHON),python3) scripts/eco_design.py --design $@ --copy $(ECO_SRC) --trees $(ECO_TREES)

eco-source: $(ECO_SRC)/design.json

# the unchanged synthesis on the patched RTL
eco-synth: eco-source
	test -n "$(ECO_RTL)"
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# The patched bench runs in the copy, with its own build folder there. A
# change without its bench patch would leave a bench that passes without
# testing it, so every run of the bench stops instead.
eco-bench-ready:
	@for change in $(ECO_CHANGES); do \
		test -f eco/$$change/tb.patch || { echo "eco/$$change/tb.patch is missing, so the patched bench can't run" >&2; exit 1; }; \
	done

eco-bench: eco-source eco-bench-ready
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench

eco-model-test: eco-source
	cd $(ECO_SRC) && $(or $(PYTHON),python3) -m pytest -q -p no:cacheprovider tests

# ECO layout
ECO_LAYOUT_RULES := flow/eco_$(ECO).mk
ifneq ($(wildcard $(ECO_LAYOUT_RULES)),)
include $(ECO_LAYOUT_RULES)
else
eco-layout:
	@echo "$(ECO_LAYOUT_RULES) is missing, so the ECO layout can't run" >&2; exit 1
endif

# own checks on the ECO layout
# The checks are the release's own targets, run with the ECO's build as BUILD.
# The ECO layout leaves only the final results, so -o keeps make from
# rebuilding them, or anything before them, with the release's flow rules.
# The floorplan, the stage DEFs that the hold report counts from and the Vt
# mix of each stage are release 1.3's, copied beside the ECO's results by
# content, so that the checks never start the release's flow. The hand-off's
# Vt report adds the ECO's mix before and after its recovery.
ECO_LAYOUT_RESULTS := $(addprefix $(ECO_FLOW)/,6_final.odb 6_final.def 6_final.gds 6_final.v \
	scan_chains_final.txt vt_leakage.rpt 7_eco.vt_mix 7_recover.vt_mix)
ECO_RELEASE_RESULTS := 2_floorplan.def 4_cts.def 5_route.def $(addsuffix .vt_mix,1_synth 3_place 4_cts 5_route 5_recover)

ECO_CHECK = $(MAKE) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_LAYOUT_RULES= RTL="$(ECO_RTL)" CONFIG=$(ECO_CONFIG) \
	SIGNOFF_FIGURES="$(wildcard build/signoff/$(NAME)_$(ECO)/report.json)" \
	$(addprefix -o ,$(ECO_LAYOUT_RESULTS) $(addprefix $(ECO_FLOW)/,$(ECO_RELEASE_RESULTS)) place layout)

# The patched synthesized netlist is proved equal to the patched RTL by the
# release's equivalence target, run directly, because equivalence-final
# starts a make of its own, which -o does not reach, and that make would
# place the design again.
eco-checks: eco-layout
	test -n "$(ECO_RTL)"
	mkdir -p $(ECO_FLOW)
	for file in $(ECO_RELEASE_RESULTS); do \
		cmp -s $(FLOW_RESULTS)/$$file $(ECO_FLOW)/$$file || cp $(FLOW_RESULTS)/$$file $(ECO_FLOW)/$$file || exit 1; \
	done
	+$(ECO_CHECK) flow-check-final
	+$(ECO_CHECK) hold-report
	+$(ECO_CHECK) equivalence EQUIVALENCE_NETLIST=$(ECO_SYNTH_NETLIST) EQUIVALENCE_DIR=$(ECO_BUILD)/equivalence
	$(MAKE) eco-equivalence
	+$(ECO_CHECK) clock-check
	cmp tb/scan_shift_tb.sv $(ECO_SRC)/tb/scan_shift_tb.sv
	+$(ECO_CHECK) scan-shift-final
	$(MAKE) eco-x-reset
	+$(ECO_CHECK) handoff HANDOFF_VT_STAGES="1_synth 3_place 4_cts 5_route 5_recover 7_eco 7_recover"
	+$(ECO_CHECK) footprint-grades FOOTPRINT_GRADE_LEFS="$(ECO_BUILD)/handoff/$(TOP).lef $(FOOTPRINT_RELEASE_LEF)"

# The ECO's final netlist is proved equal to the patched synthesized netlist
# register by register, and that netlist to the patched RTL above. A direct
# proof of the final netlist against the RTL found no relation between the
# registers within its budget, since the synthesis hints name the patched
# netlist's gates and the ECO keeps release 1.3's.
ECO_EQUIVALENCE_DIR := $(ECO_BUILD)/equivalence_final
$(ECO_EQUIVALENCE_DIR)/inputs.sha: STAMP_INPUTS = $(ECO_FLOW)/6_final.v $(ECO_SYNTH_NETLIST) $(EQUIVALENCE_SCRIPTS)
$(ECO_EQUIVALENCE_DIR)/pass: $(ECO_EQUIVALENCE_DIR)/inputs.sha
	rm -f $@
	$(call netlist_equivalence,$(ECO_EQUIVALENCE_DIR),$(ECO_FLOW)/6_final.v,$(ECO_SYNTH_NETLIST))
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/pass

# Scan shift through the final netlist alone, since the ECO has no placed or
# tree netlist of its own. The shift bench is the checkout's, which the ECO
# checks hold equal to the copy's.
scan-shift-final: $(SCAN_SHIFT_ROUTED) $(SCAN_SHIFT_RESULTS)/scan_chains_final.txt
	$(call scan_shift_run,$(SCAN_SHIFT_ROUTED),route,scan_chains_final.txt)

# four-state reset run of the patched RTL, by the copy's own script
eco-x-reset: eco-source
	sh $(ECO_SRC)/tools/$(SIM)_x_reset.sh $(CURDIR)/$(ECO_BUILD)/x_reset

# ECO sign-off
eco-signoff-run: eco-bench-ready
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco:
	$(MAKE) eco-source
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) eco-checks
	$(MAKE) eco-signoff-run

# landing checks of the ECO
# Both grades' ECO levels read the same patched design and bench, so the
# bench, its coverage and its mutants run once, at the 1.0 GHz level.
ECO_CI_CHECKS ?= lock,design,bench,coverage,mutants
ci-eco:
	$(MAKE) eco-synth
	signoff run $(ECO_CONFIG) -j 4 --early $(ECO_SYNTH_NETLIST) --out $(ECO_BUILD)/ci/early
	$(MAKE) eco-bench-ready
	signoff run $(ECO_CONFIG) -j 8 --only $(ECO_CI_CHECKS) --out $(ECO_BUILD)/ci/signoff
