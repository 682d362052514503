# reference enable and write hold ECO on the grade's release 1.3 database
ECO_BASE_RESULTS_DIR := $(FLOW_RESULTS)
ECO_BASE_ODB := $(ECO_BASE_RESULTS_DIR)/6_final.odb
ECO_BASE_CHAINS := $(ECO_BASE_RESULTS_DIR)/scan_chains_final.txt
ECO_LAYOUT_SCRIPTS := $(addprefix $(FLOW_DIR)/,run.tcl eco_ref_enable.tcl eco_write_hold.tcl libraries.tcl)
ECO_HOLD_SCRIPTS := $(addprefix $(FLOW_DIR)/,run.tcl eco.tcl eco_setup_slack.tcl hold_pad.tcl libraries.tcl)
ECO_CELL_PREFIX := eco_ref_enable
# the names of the cells that the two changes add, which the recovery may swap
ECO_NEW_CELLS := eco_ref_enable eco_write_hold

# A scan link longer than the reach gets a buffer, and one whose register
# has less setup slack than the floor is passed over. A new register takes
# the leaf with the fewest new sinks among those within the reach of the
# nearest.
export ECO_LINK_REACH ?= 15
export ECO_LINK_SLACK ?= 100
export ECO_LEAF_REACH ?= 40
# An end may lose this much setup slack to rerouting before the ECO swaps
# a cell on its path.
export ECO_SETUP_TOLERANCE ?= 3

eco-layout: $(addprefix $(ECO_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.gds vt_leakage.rpt \
	scan_chains_final.txt 7_eco.vt_mix 7_recover.vt_mix)

# the change, placed and routed
$(ECO_FLOW)/7_eco.odb: $(ECO_BASE_ODB) $(ECO_BASE_CHAINS) $(FUNC_SDC) $(ECO_LAYOUT_SCRIPTS)
	mkdir -p $(ECO_FLOW)
	CORNERS="$(REPAIR_CORNERS)" ECO_BASE=$(ECO_BASE_ODB) FUNC_SDC=$(FUNC_SDC) RESULTS=$(ECO_FLOW) \
		SCAN_CHAINS=$(ECO_BASE_CHAINS) SCAN_CHAINS_OUT=$(ECO_FLOW)/scan_chains_final.txt \
		STAGE=$(FLOW_DIR)/eco_ref_enable.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(ECO_FLOW)/7_eco.log 2>&1 \
		|| { tail -30 $(ECO_FLOW)/7_eco.log; exit 1; }
	grep -E "^eco: ([0-9]|chain|resized)" $(ECO_FLOW)/7_eco.log
	test -f $(ECO_FLOW)/7_eco_drc.rpt
	! grep -m 20 . $(ECO_FLOW)/7_eco_drc.rpt

$(ECO_FLOW)/7_eco.def $(ECO_FLOW)/scan_chains_final.txt $(ECO_FLOW)/7_eco_resized.txt: $(ECO_FLOW)/7_eco.odb

# Hold on the new paths, by the release's hold ECO, one session a mode with
# shift first, on the ECO's results. Any router violation fails the stage.
$(ECO_FLOW)/7_hold.odb: $(ECO_FLOW)/7_eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_HOLD_SCRIPTS)
	cp $< $@
	CORNERS="$(REPAIR_CORNERS)" ECO_SDC=$(FUNC_SDC) RESULTS=$(ECO_FLOW) ECO_STAGE=7_hold \
		ECO_SETUP_SLACK=$(ECO_FLOW)/7_hold_setup.tsv \
		STAGE=$(FLOW_DIR)/eco_setup_slack.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(ECO_FLOW)/7_hold_setup.log 2>&1 \
		|| { tail -30 $(ECO_FLOW)/7_hold_setup.log; exit 1; }
	for sdc in $(SHIFT_SDC) $(FUNC_SDC); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		CORNERS="$(REPAIR_CORNERS)" ECO_SDC=$$sdc RESULTS=$(ECO_FLOW) ECO_STAGE=7_hold \
		ECO_CELL_PREFIX=$(ECO_CELL_PREFIX)_hold ECO_SETUP_SLACK=$(ECO_FLOW)/7_hold_setup.tsv \
		STAGE=$(FLOW_DIR)/eco.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(ECO_FLOW)/7_hold_$$mode.log 2>&1 \
		|| { cp $@ $(ECO_FLOW)/7_hold_failed.odb; tail -30 $(ECO_FLOW)/7_hold_$$mode.log; rm -f $@; exit 1; }; \
		grep -E "^eco: .*(has|added|reroute|left)" $(ECO_FLOW)/7_hold_$$mode.log; \
		! grep -m 20 . $(ECO_FLOW)/7_hold_$${mode}_drc.rpt || { rm -f $@; exit 1; }; \
	done

$(ECO_FLOW)/7_hold.def $(ECO_FLOW)/7_hold.v: $(ECO_FLOW)/7_hold.odb

# Vt recovery of the new and touched cells
$(ECO_FLOW)/7_recover.odb: $(ECO_FLOW)/7_hold.odb $(ECO_FLOW)/7_eco_resized.txt $(FUNC_SDC) \
		$(addprefix $(FLOW_DIR)/,run.tcl eco_recover.tcl libraries.tcl)
	CORNERS="$(REPAIR_CORNERS) TT" FUNC_SDC=$(FUNC_SDC) RESULTS=$(ECO_FLOW) ECO_CELL_PREFIX="$(ECO_NEW_CELLS)" \
		STAGE=$(FLOW_DIR)/eco_recover.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(ECO_FLOW)/7_recover.log 2>&1 \
		|| { tail -30 $(ECO_FLOW)/7_recover.log; exit 1; }
	grep "^recover:" $(ECO_FLOW)/7_recover.log
	cat $(ECO_FLOW)/vt_leakage.rpt

$(ECO_FLOW)/7_recover.def $(ECO_FLOW)/7_recover.v $(ECO_FLOW)/vt_leakage.rpt: $(ECO_FLOW)/7_recover.odb

# Vt mix before and after the recovery, on the routed ECO database
$(ECO_FLOW)/7_eco.vt_mix: $(ECO_FLOW)/7_hold.odb
	$(PYTHON) scripts/vt_mix.py --def $(ECO_FLOW)/7_hold.def --stage eco --rvt-min $(RVT_MIN_SHARE) > $@ \
		|| { cat $@; rm -f $@; exit 1; }
	cat $@

$(ECO_FLOW)/7_recover.vt_mix: $(ECO_FLOW)/7_recover.odb
	$(PYTHON) scripts/vt_mix.py --def $(ECO_FLOW)/7_recover.def --stage recover --rvt-min $(RVT_MIN_SHARE) > $@ \
		|| { cat $@; rm -f $@; exit 1; }
	cat $@

# final results, as the release's flow names them
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/7_recover.odb
	cp $< $@

$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/7_recover.odb
	cp $(ECO_FLOW)/7_recover.def $@

$(ECO_FLOW)/6_final.v: $(ECO_FLOW)/7_recover.odb
	cp $(ECO_FLOW)/7_recover.v $@

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS) --gds $(FLOW_GDS) \
		--abstract 'fakeram7_*' --out $@
