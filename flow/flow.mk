FLOW_DIR ?= flow
FLOW_RESULTS ?= $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

export PLATFORM_DIR
export FLOW_DIR
export TOP ?= irkut_cms
export THREADS ?= 8
export VT_FLAVOURS ?= R L SL
export MACRO_MASTERS ?= fakeram7_256x256 fakeram7_64x256
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7

# floorplan
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)
PIN_MAP ?= $(FLOW_DIR)/pin_map.tsv
CORE_UTILIZATION ?= 0.47
CORE_ASPECT ?= 1.2

# outline fixed at RTL freeze: 276.21 x 230.04 um of core, 278.37 x 232.20 um of die
CORE_SITES ?= 5115
CORE_ROWS ?= 852
MACRO_HALO ?= 1.0
export TAP_DISTANCE ?= 25

# placement
FUNC_SDC ?= $(SDC_FUNC)
export PLACE_DENSITY ?= 0.55
export SCAN_CHAINS ?= 8
export SYNC_INPUTS ?= rst_n aresetn
export PORT_BUFFER_CELL ?= BUFx4_ASAP7_75t_R

PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v

# clock tree and repair
REPAIR_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS TT FF
export CLOCK_ESTIMATE_LAYER ?= M5
export CTS_GATE_CELL ?= ICGx4_ASAP7_75t_L
export CTS_GATE_FANOUT ?= 8
export CTS_MAX_SLEW ?= 70
export CTS_BUFFER_SIZES ?= 12 16f 24
export CTS_ROOT_SIZE ?= 24
export CTS_CLUSTER_SIZE ?= 96
export CTS_CLUSTER_DIAMETER ?= 100
export CTS_MAX_SKEW ?= 50
export CTS_MACRO_BUFFER_SIZE ?= 12
# Each macro's clock aims this far ahead of its earliest launching register
# at FF, which clears its pins' hold, and no further ahead of the latest
# register than the skew limit less the reserve, at SS and FF. The reserve
# is the 10 ps that the skew keeps in hand and 25 ps for the placement
# estimate, which read the SS skew over registers and macros 8 to 21 ps
# short of the routed tree's. Every tree net within the reach of the
# macro's buffer is tried.
export MACRO_CLOCK_LEAD ?= 45
export MACRO_SKEW_RESERVE ?= 35
export MACRO_CLOCK_SLEW ?= 60
export MACRO_CLOCK_REACH ?= 150
export CTS_HOOK ?= $(wildcard tools/clock_tree_options.tcl)
export HOLD_DELAY_CELLS ?= HB*xp67_ASAP7_75t_R
export SETUP_MARGIN ?= 20
export HOLD_MARGIN ?= 10
CLOCK_INSERTION_LIMIT ?= 350
DIVIDED_INSERTION_LIMIT ?= 420
export CLOCK_SKEW_LIMIT ?= 80

# routing
export ROUTING_ADJUSTMENT ?= 0.2
export FILL_CELLS ?= DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5

# ECO and Vt recovery
SHIFT_SDC ?= $(SDC_SHIFT)
# The ECO's own hold margin, and each class's, which the specification
# derives from the largest difference seen between the flow's hold slack
# and the sign-off timer's. Paths from ports keep 10 ps more than the ECO's
# own, since their minimum input delay counts from a reference register
# that the sign-off timer picks apart from ours.
export ECO_HOLD_MARGIN ?= 5
export ECO_SRAM_HOLD_MARGIN ?= 9
export ECO_SCAN_HOLD_MARGIN ?= 6
export ECO_REGISTER_HOLD_MARGIN ?= 6
export ECO_PORT_HOLD_MARGIN ?= 16
# Delay cells, with what each adds at FF under a light load and the setup
# slack at SS that it needs: its delay there with what rerouting adds, and
# about 20 ps in hand. At 40 ps for HB1xp67 the 1.25 GHz grade's source
# path ended at +0.3 ps of setup. The setup slack watched for them follows.
export ECO_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R:13:50 HB2xp67_ASAP7_75t_R:20:65 \
	HB3xp67_ASAP7_75t_R:28:80 HB4xp67_ASAP7_75t_R:36:100
export ECO_SETUP_WATCH ?= 200
export RECOVER_SETUP_MARGIN ?= $(SETUP_MARGIN)
# the constraints' setup uncertainty, to which the recovery adds its margin
export CLOCK_SETUP_UNCERTAINTY ?= 30
export RECOVER_SLACK_BANDS ?= 300 200 150 100 75 50
RVT_MIN_SHARE ?= 35

# layout
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOW_GDS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl

STAGE_TIMING = CORNERS=$* FUNC_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) REPORT=$@ STAGE=$(FLOW_DIR)/timing_report.tcl \
	$(PNR) $(FLOW_DIR)/run.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

.PHONY: floorplan place flow-check flow-check-final hold-report flow-pictures cts route eco recover gds layout clock-check

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.png
cts: $(FLOW_RESULTS)/4_cts.odb $(foreach corner,$(REPAIR_CORNERS),$(FLOW_RESULTS)/4_cts_timing_$(corner).rpt)
route: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.png $(FLOW_RESULTS)/5_route_congestion.png \
	$(foreach corner,$(REPAIR_CORNERS),$(FLOW_RESULTS)/5_route_timing_$(corner).rpt)
eco: $(FLOW_RESULTS)/5_eco.odb
recover: $(FLOW_RESULTS)/5_recover.odb $(FLOW_RESULTS)/vt_leakage.rpt \
	$(foreach corner,$(REPAIR_CORNERS),$(FLOW_RESULTS)/5_recover_timing_$(corner).rpt)
gds: $(FINAL_GDS)
layout: $(FINAL_DEF) $(FINAL_ODB) $(FINAL_GDS) $(FLOW_RESULTS)/vt_leakage.rpt
flow-pictures: $(FLOW_RESULTS)/2_floorplan.png $(FLOW_RESULTS)/3_place.png $(FLOW_RESULTS)/4_cts.png $(FLOW_RESULTS)/5_route.png

$(FLOW_RESULTS)/floorplan_plan.tcl: $(FLOORPLAN_NETLIST) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/flow.mk \
		$(wildcard $(FLOW_DIR)/grade_$(GRADE).mk)
	mkdir -p $(FLOW_RESULTS)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOORPLAN_NETLIST) --lef $(FLOW_LEFS) \
		--utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) --halo $(MACRO_HALO) \
		--core-sites $(CORE_SITES) --core-rows $(CORE_ROWS) --tcl $@ --report $(FLOW_RESULTS)/floorplan_size.rpt
	cat $(FLOW_RESULTS)/floorplan_size.rpt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/floorplan_plan.tcl $(FLOORPLAN_NETLIST) $(PIN_MAP) \
		$(addprefix $(FLOW_DIR)/,run.tcl floorplan.tcl libraries.tcl power.tcl scan_swap.tcl)
	NETLIST=$(FLOORPLAN_NETLIST) FLOOR_PLAN=$(FLOW_RESULTS)/floorplan_plan.tcl PIN_MAP=$(PIN_MAP) RESULTS=$(FLOW_RESULTS) \
		STAGE=$(FLOW_DIR)/floorplan.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/2_floorplan.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/2_floorplan.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/2_floorplan.def --stage floorplan > $(FLOW_RESULTS)/2_floorplan.vt_mix \
		|| { cat $(FLOW_RESULTS)/2_floorplan.vt_mix; exit 1; }
	cat $(FLOW_RESULTS)/2_floorplan.vt_mix
	$(PYTHON) scripts/vt_mix.py --netlist $(FLOORPLAN_NETLIST) --stage synthesis > $(FLOW_RESULTS)/1_synth.vt_mix \
		|| { cat $(FLOW_RESULTS)/1_synth.vt_mix; exit 1; }

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FUNC_SDC) \
		$(addprefix $(FLOW_DIR)/,run.tcl place.tcl libraries.tcl scan_flops.tcl scan_chains.py scan_stitch.tcl)
	FUNC_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) PYTHON=$(PYTHON) \
		STAGE=$(FLOW_DIR)/place.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/3_place.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/3_place.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/3_place.def --stage place > $(FLOW_RESULTS)/3_place.vt_mix \
		|| { cat $(FLOW_RESULTS)/3_place.vt_mix; exit 1; }
	cat $(FLOW_RESULTS)/3_place.vt_mix

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FUNC_SDC) $(CTS_HOOK) \
		$(addprefix $(FLOW_DIR)/,run.tcl cts.tcl libraries.tcl scan_flops.tcl scan_chains.py scan_restitch.tcl)
	CORNERS="$(REPAIR_CORNERS)" FUNC_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) PYTHON=$(PYTHON) \
		STAGE=$(FLOW_DIR)/cts.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/4_cts.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/4_cts.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/4_cts.def --stage cts > $(FLOW_RESULTS)/4_cts.vt_mix \
		|| { cat $(FLOW_RESULTS)/4_cts.vt_mix; exit 1; }
	cat $(FLOW_RESULTS)/4_cts.vt_mix

$(FLOW_RESULTS)/4_cts_timing_%.rpt: $(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/timing_report.tcl
	DESIGN_STAGE=4_cts PARASITICS=placement $(STAGE_TIMING)
	head -4 $@

# Any router violation fails the stage.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FUNC_SDC) \
		$(addprefix $(FLOW_DIR)/,run.tcl route.tcl hold_pad.tcl libraries.tcl)
	CORNERS="$(REPAIR_CORNERS)" FUNC_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) \
		STAGE=$(FLOW_DIR)/route.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/5_route.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/5_route.log; exit 1; }
	test -f $(FLOW_RESULTS)/5_route_drc.rpt
	! grep -m 20 . $(FLOW_RESULTS)/5_route_drc.rpt
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/5_route.def --stage route > $(FLOW_RESULTS)/5_route.vt_mix \
		|| { cat $(FLOW_RESULTS)/5_route.vt_mix; exit 1; }
	cat $(FLOW_RESULTS)/5_route.vt_mix

$(FLOW_RESULTS)/5_route_congestion.png: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/congestion.py
	$(PYTHON) $(FLOW_DIR)/congestion.py --guide $(FLOW_RESULTS)/5_route.guide \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layers $(SIGNAL_LAYERS) \
		--adjustment $(ROUTING_ADJUSTMENT) --out $@

$(FLOW_RESULTS)/5_route_timing_%.rpt: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/timing_report.tcl
	DESIGN_STAGE=5_route PARASITICS=extracted $(STAGE_TIMING)
	head -4 $@

# Clock tree limits at every corner, judged on the routed and extracted tree since the placement
# estimate after the tree reads about 30 ps slow at SS.
clock-check: $(FINAL_ODB)
	status=0; for corner in $(CLOCK_CORNERS); do \
		rm -f $(FLOW_RESULTS)/6_final_clock_$$corner.rpt; \
		CORNERS=$$corner DESIGN=$(FINAL_ODB) PARASITICS=extracted \
		REPORT=$(FLOW_RESULTS)/6_final_clock_$$corner.rpt \
		INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) DIVIDED_INSERTION_LIMIT=$(DIVIDED_INSERTION_LIMIT) \
		SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FUNC_SDC=$(FUNC_SDC) STAGE=scripts/clock_report.tcl \
		$(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/6_final_clock_$$corner.log 2>&1 || status=1; \
		cat $(FLOW_RESULTS)/6_final_clock_$$corner.rpt || { tail -5 $(FLOW_RESULTS)/6_final_clock_$$corner.log; status=1; }; \
	done; exit $$status

# One session a mode, shift first, so that the functional session times
# the cells that the shift round added. Any router violation fails the stage.
# The arguments are the stage and the prefix of the cells that it inserts.
ECO_SCRIPTS = $(addprefix $(FLOW_DIR)/,run.tcl eco.tcl eco_setup_slack.tcl hold_pad.tcl libraries.tcl)
define hold_eco
	CORNERS="$(REPAIR_CORNERS)" ECO_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) ECO_STAGE=$(1) \
		ECO_SETUP_SLACK=$(FLOW_RESULTS)/$(1)_setup.tsv \
		STAGE=$(FLOW_DIR)/eco_setup_slack.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/$(1)_setup.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/$(1)_setup.log; exit 1; }
	grep "^eco:" $(FLOW_RESULTS)/$(1)_setup.log
	for sdc in $(SHIFT_SDC) $(FUNC_SDC); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		CORNERS="$(REPAIR_CORNERS)" ECO_SDC=$$sdc RESULTS=$(FLOW_RESULTS) ECO_STAGE=$(1) ECO_CELL_PREFIX=$(2) \
		ECO_SETUP_SLACK=$(FLOW_RESULTS)/$(1)_setup.tsv \
		STAGE=$(FLOW_DIR)/eco.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/$(1)_$$mode.log 2>&1 \
		|| { cp $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1)_failed.odb; tail -30 $(FLOW_RESULTS)/$(1)_$$mode.log; exit 1; }; \
		grep -E "^eco: .*(has|added|reroute|left)" $(FLOW_RESULTS)/$(1)_$$mode.log; \
		! grep -m 20 . $(FLOW_RESULTS)/$(1)_$${mode}_drc.rpt || exit 1; \
	done
endef

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS)
	cp $< $@
	$(call hold_eco,5_eco,eco_hold)

$(FLOW_RESULTS)/5_recover.odb: $(FLOW_RESULTS)/5_eco.odb $(FUNC_SDC) \
		$(addprefix $(FLOW_DIR)/,run.tcl recover.tcl libraries.tcl)
	CORNERS="$(REPAIR_CORNERS) TT" FUNC_SDC=$(FUNC_SDC) RESULTS=$(FLOW_RESULTS) \
		STAGE=$(FLOW_DIR)/recover.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/5_recover.log 2>&1 \
		|| { tail -30 $(FLOW_RESULTS)/5_recover.log; exit 1; }
	grep "^recover:" $(FLOW_RESULTS)/5_recover.log
	cat $(FLOW_RESULTS)/vt_leakage.rpt
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/5_recover.def --stage recover --rvt-min $(RVT_MIN_SHARE) \
		> $(FLOW_RESULTS)/5_recover.vt_mix || { cat $(FLOW_RESULTS)/5_recover.vt_mix; exit 1; }
	cat $(FLOW_RESULTS)/5_recover.vt_mix

$(FLOW_RESULTS)/5_recover.def $(FLOW_RESULTS)/vt_leakage.rpt: $(FLOW_RESULTS)/5_recover.odb

$(FLOW_RESULTS)/5_recover_timing_%.rpt: $(FLOW_RESULTS)/5_recover.odb $(FLOW_DIR)/timing_report.tcl
	DESIGN_STAGE=5_recover PARASITICS=extracted $(STAGE_TIMING)
	head -4 $@

# Hold at FF in both modes as the sign-off timer reads it on the recovered
# layout. The ECO pads every end that it finds short by the shortfall and a
# little more, on top of what the flow's timer sees there, and the class
# margin is then raised for the next build. A sign-off failure of the slack
# check is expected here, and only the timer's missing tables stop the stage.
SIGNOFF_HOLD_DIR ?= $(BUILD)/signoff_hold
export ECO_SIGNOFF_HOLD_MARGIN ?= 3

$(FLOW_RESULTS)/5_hold_ends.tsv: $(FLOW_RESULTS)/5_recover.odb scripts/signoff_hold_ends.py $(CONFIG)
	-signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only slack -D layout=$(FLOW_RESULTS)/5_recover \
		--out $(SIGNOFF_HOLD_DIR) > $(FLOW_RESULTS)/5_hold_signoff.log 2>&1
	tail -3 $(FLOW_RESULTS)/5_hold_signoff.log
	$(PYTHON) scripts/signoff_hold_ends.py --timing $(SIGNOFF_HOLD_DIR)/timing --margin 0 --out $@

$(FLOW_RESULTS)/5_hold.odb: $(FLOW_RESULTS)/5_hold_ends.tsv $(FLOW_RESULTS)/5_recover.odb $(ECO_SCRIPTS)
	cp $(FLOW_RESULTS)/5_recover.odb $@
	if [ -s $< ]; then \
		$(MAKE) --no-print-directory hold-signoff-eco; \
	else \
		cp $(FLOW_RESULTS)/5_recover.def $(FLOW_RESULTS)/5_hold.def; \
		cp $(FLOW_RESULTS)/5_recover.v $(FLOW_RESULTS)/5_hold.v; \
	fi

.PHONY: hold-signoff-eco
hold-signoff-eco: export ECO_SHORT_ENDS = $(FLOW_RESULTS)/5_hold_ends.tsv
hold-signoff-eco:
	$(call hold_eco,5_hold,eco_hold_signoff)

$(FLOW_RESULTS)/5_hold.def $(FLOW_RESULTS)/5_hold.v: $(FLOW_RESULTS)/5_hold.odb

$(FINAL_DEF): $(FLOW_RESULTS)/5_hold.odb
	cp $(FLOW_RESULTS)/5_hold.def $@

$(FINAL_ODB): $(FLOW_RESULTS)/5_hold.odb
	cp $< $@

$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/5_hold.odb
	cp $(FLOW_RESULTS)/5_hold.v $@

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds.py
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS) --gds $(FLOW_GDS) \
		--abstract 'fakeram7_*' --out $@

$(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/1_synth.vt_mix: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/3_place.vt_mix: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/4_cts.vt_mix: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/5_route.vt_mix: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_recover.vt_mix: $(FLOW_RESULTS)/5_recover.odb

$(FLOW_RESULTS)/3_place.def $(PLACED_NETLIST) $(FLOW_RESULTS)/scan_chains.txt: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/4_cts.v $(FLOW_RESULTS)/scan_chains_final.txt: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/%.png: $(FLOW_RESULTS)/%.def $(FLOW_DIR)/picture.tcl
	$(FLOW_PICTURE) > $(FLOW_RESULTS)/$*_picture.log 2>&1 || { tail -20 $(FLOW_RESULTS)/$*_picture.log; exit 1; }

# the small picture of the routed block that a run record shows
.PHONY: route-picture
route-picture: $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.7 PICTURE_DEF=$< PICTURE=$(FLOW_RESULTS)/6_final_small.png \
		$(OPENROAD) -exit -no_splash $(FLOW_DIR)/picture.tcl > $(FLOW_RESULTS)/route_picture.log 2>&1 \
		|| { tail -20 $(FLOW_RESULTS)/route_picture.log; exit 1; }

flow-check: $(PLACED_DEF) $(FLOW_RESULTS)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(PLACED_DEF) \
		--chains $(FLOW_RESULTS)/scan_chains.txt --settings $(FLOW_DIR)/flow.mk --lef-dir $(PLATFORM_DIR)/lef $(FLOW_CHECK_FLAGS)

# the same checks on the final layout, with the chains in their final order
.PHONY: flow-check-final
flow-check-final: $(FINAL_DEF) $(FLOW_RESULTS)/scan_chains_final.txt
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FINAL_DEF) \
		--chains $(FLOW_RESULTS)/scan_chains_final.txt --settings $(FLOW_DIR)/flow.mk --lef-dir $(PLATFORM_DIR)/lef $(FLOW_CHECK_FLAGS)

# hold and delay cells by the kind of path they pad and the stage that inserted them
.PHONY: hold-report
hold-report: $(FINAL_ODB) $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_route.def
	DESIGN=$(FINAL_ODB) TREE_DEF=$(FLOW_RESULTS)/4_cts.def ROUTE_DEF=$(FLOW_RESULTS)/5_route.def \
		REPORT=$(FLOW_RESULTS)/6_final_hold.rpt STAGE=scripts/hold_cells.tcl \
		$(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/6_final_hold.log 2>&1 \
		|| { tail -20 $(FLOW_RESULTS)/6_final_hold.log; exit 1; }
	cat $(FLOW_RESULTS)/6_final_hold.rpt

# failing setup endpoints by class at a stage, slow corner, functional mode
ENDPOINT_STAGE ?= 3_place
ENDPOINT_BOUND ?= 100
.PHONY: endpoint-classes
endpoint-classes: $(FLOW_RESULTS)/$(ENDPOINT_STAGE).odb scripts/endpoint_slack.tcl scripts/endpoint_classes.py
	DESIGN=$< CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(ENDPOINT_STAGE)),0,1) FUNC_SDC=$(FUNC_SDC) \
		$(if $(wildcard $(FLOW_RESULTS)/$(ENDPOINT_STAGE).spef),SPEF=$(FLOW_RESULTS)/$(ENDPOINT_STAGE).spef) \
		ENDPOINTS=$(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.tsv SLACK_BOUND=$(ENDPOINT_BOUND) \
		STAGE=scripts/endpoint_slack.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.log 2>&1 \
		|| { tail -20 $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.log; exit 1; }
	grep "^endpoints:" $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.log
	$(PYTHON) scripts/endpoint_classes.py --endpoints $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.tsv --bound 0 \
		--title "endpoints with negative setup slack at $(ENDPOINT_STAGE), SS, func" | tee $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_classes.rpt
	$(PYTHON) scripts/endpoint_classes.py --endpoints $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_endpoints.tsv --bound $(ENDPOINT_BOUND) \
		--title "endpoints under $(ENDPOINT_BOUND) ps of setup slack at $(ENDPOINT_STAGE), SS, func" | tee -a $(FLOW_RESULTS)/$(ENDPOINT_STAGE)_classes.rpt
