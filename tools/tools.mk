SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

export FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE ?= $(shell command -v $(PNR))

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk
EQUIVALENCE_SCRIPTS := tools/eqcheck.py tools/tools.mk

# synthesis
# Any constraint that matches nothing fails the run, since the same files drive layout and sign-off.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -n "SDC-002\|ERROR" $(SYNTH_DIR)/synth.log
	grep "FLOW-040" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# equivalence
$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha
	rm -f $@
	tools/eqcheck.py --out $(EQUIVALENCE_DIR)/run --top $(TOP) --netlist $(EQUIVALENCE_NETLIST) \
		--stages $(SYNTH_DIR)/stages $(RTL) > $(EQUIVALENCE_DIR)/run.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/run.log; exit 1; }
	grep "Verdict: EQUIVALENT" $(EQUIVALENCE_DIR)/run.log
	touch $@

# equivalence of a netlist with another that has the same registers
# arguments: the folder, the netlist, the golden netlist
define netlist_equivalence
	tools/eqcheck.py --out $(1)/run --top $(TOP) --netlist $(2) --golden-netlist $(3) > $(1)/run.log 2>&1 \
		|| { tail -20 $(1)/run.log; exit 1; }
	grep "Verdict: EQUIVALENT" $(1)/run.log
endef

.PHONY: eqcheck
eqcheck: equivalence
