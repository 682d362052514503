HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_RESULTS = $(or $(FLOW_RESULTS),$(BUILD)/flow)
HANDOFF_DESIGN = $(or $(FINAL_ODB),$(HANDOFF_RESULTS)/6_final.odb)
HANDOFF_GDS = $(or $(FINAL_GDS),$(HANDOFF_RESULTS)/6_final.gds)
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= ss ff
HANDOFF_SCRIPTS = $(addprefix $(FLOW_DIR)/,run.tcl handoff.tcl libraries.tcl)
HANDOFF_RUN = FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) $(PNR) $(FLOW_DIR)/run.tcl

# outline fixed at RTL freeze, in um
HANDOFF_DIE ?= 278.37 232.20

# Largest difference between a timing view's arc and the block's own timing.
HANDOFF_ARC_TOLERANCE ?= 5

# The sign-off figures that the report sets beside the standalone constraints' slack.
SIGNOFF_FIGURES ?= $(wildcard build/signoff/$(NAME)/report.json)

HANDOFF_VIEWS_OF = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(mode)_$(corner)$(2)))
HANDOFF_ABSTRACT = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .spef)
HANDOFF_TIMING = $(call HANDOFF_VIEWS_OF,$(HANDOFF_DIR)/$(TOP)_,.lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_READBACK = $(call HANDOFF_VIEWS_OF,$(HANDOFF_WORK)/readback_,.log)
HANDOFF_PORTS = $(call HANDOFF_VIEWS_OF,$(HANDOFF_WORK)/ports_,.tsv)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) $(HANDOFF_SDC) \
	$(addprefix $(HANDOFF_DIR)/$(TOP)_,scan.txt vt.rpt)
HANDOFF_REPORT = $(HANDOFF_DIR)/$(TOP)_handoff.rpt

.PHONY: handoff

handoff: layout $(HANDOFF_VIEWS) $(HANDOFF_REPORT)
	$(or $(PYTHON),python3) scripts/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv --die $(HANDOFF_DIE) \
		--lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v --gds $(HANDOFF_DIR)/$(TOP).gds \
		--liberty $(HANDOFF_TIMING)
	$(FOOTPRINT_CHECK) --def $(HANDOFF_RESULTS)/2_floorplan.def $(or $(FINAL_DEF),$(HANDOFF_RESULTS)/6_final.def) \
		--lef $(HANDOFF_DIR)/$(TOP).lef

# copies
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan.txt: $(HANDOFF_RESULTS)/scan_chains_final.txt
	mkdir -p $(@D)
	cp $< $@

HANDOFF_VT_STAGES = 1_synth 3_place 4_cts 5_route 5_recover
$(HANDOFF_DIR)/$(TOP)_vt.rpt: $(addprefix $(HANDOFF_RESULTS)/,vt_leakage.rpt $(addsuffix .vt_mix,$(HANDOFF_VT_STAGES)))
	mkdir -p $(@D)
	{ cat $(HANDOFF_RESULTS)/vt_leakage.rpt; echo; echo "Vt mix by stage: synthesis, placement, clock tree,"; \
		echo "routing (before recovery) and recovery, all measured on the netlist or database of the stage"; \
		for stage in $(HANDOFF_VT_STAGES); do echo; cat $(HANDOFF_RESULTS)/$$stage.vt_mix; done; } > $@

# abstract, netlist and parasitics
$(HANDOFF_ABSTRACT) &: $(HANDOFF_DESIGN) $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEW=abstract DESIGN=$(HANDOFF_DESIGN) LEF=$(HANDOFF_DIR)/$(TOP).lef NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		SPEF=$(HANDOFF_DIR)/$(TOP).spef STAGE=$(FLOW_DIR)/handoff.tcl $(HANDOFF_RUN) \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# standalone constraints of each mode
# The port delays follow the built tree, so they are taken from the final
# database with both corners of the views loaded.
HANDOFF_MODE_SDC_func = $(or $(SDC_FUNC),constraints/$(TOP)_func.sdc)
HANDOFF_MODE_SDC_shift = $(or $(SDC_SHIFT),constraints/$(TOP)_shift.sdc)
define HANDOFF_MODE_RULES
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_MODE_SDC_$(1)) $(wildcard constraints/$(TOP)_*.sdc) $(HANDOFF_DESIGN) \
		$(HANDOFF_DIR)/$(TOP).spef $(FLOW_DIR)/standalone_sdc.tcl $(FLOW_DIR)/libraries.tcl
	mkdir -p $(HANDOFF_WORK)
	CORNERS="$(shell echo $(HANDOFF_CORNERS) | tr a-z A-Z)" MODE_SDC=$(HANDOFF_MODE_SDC_$(1)) STANDALONE_SDC=$$@ \
		DESIGN=$(HANDOFF_DESIGN) SPEF=$(HANDOFF_DIR)/$(TOP).spef STAGE=$(FLOW_DIR)/standalone_sdc.tcl $(HANDOFF_RUN) \
		> $(HANDOFF_WORK)/standalone_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/standalone_$(1).log; exit 1; }
	grep "^standalone sdc:" $(HANDOFF_WORK)/standalone_$(1).log
	! grep -n "^ *source \|at_mean_arrival\|/opt/" $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_MODE_RULES,$(mode))))

# Constraints of the timing views and of their check: no port driving cell,
# which the model would add into every arc. The views also take axi_clk as
# clk itself, because the model keeps one launching clock for an output and
# drops the slower one of an output launched by both (pred_ready from the
# reset synchronizer on axi_clk, for one). Both rise at the same clk edges.
$(HANDOFF_WORK)/$(TOP)_%_view.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	sed -e "/^ *set_driving_cell/d" -e "/^ *create_generated_clock/d" -e "s/-clock axi_clk /-clock clk /" $< > $@
	! grep -v "^#" $@ | grep -n "set_driving_cell\|axi_clk"

$(HANDOFF_WORK)/$(TOP)_%_ports.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	sed "/^ *set_driving_cell/d" $< > $@
	! grep -n "set_driving_cell" $@

# timing views, one session a corner, and the checks on the hand-off netlist
define HANDOFF_CORNER_RULES
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DESIGN) $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_WORK)/$(TOP)_$(1)_view.sdc \
		$(HANDOFF_SCRIPTS)
	CORNERS=$(shell echo $(2) | tr a-z A-Z) VIEW=timing DESIGN=$(HANDOFF_DESIGN) \
		VIEW_SDC=$(HANDOFF_WORK)/$(TOP)_$(1)_view.sdc SPEF=$(HANDOFF_DIR)/$(TOP).spef LIBRARY=$(TOP)_$(1)_$(2) \
		LIBERTY=$$@ STAGE=$(FLOW_DIR)/handoff.tcl $(HANDOFF_RUN) > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
	grep "^handoff:" $(HANDOFF_WORK)/timing_$(1)_$(2).log

$(HANDOFF_WORK)/readback_$(1)_$(2).log: $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
		scripts/sdc_readback.tcl $(FLOW_DIR)/libraries.tcl
	rm -f $$@
	CORNERS=$(shell echo $(2) | tr a-z A-Z) MODE=$(1) NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP).spef \
		CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc STAGE=scripts/sdc_readback.tcl $(HANDOFF_RUN) > $$@.new 2>&1 \
		|| { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
	grep "^readback:" $$@

$(HANDOFF_WORK)/ports_$(1)_$(2).tsv: $(HANDOFF_WORK)/$(TOP)_$(1)_ports.sdc $(HANDOFF_DIR)/$(TOP).v \
		$(HANDOFF_DIR)/$(TOP).spef scripts/sdc_readback.tcl $(FLOW_DIR)/libraries.tcl
	CORNERS=$(shell echo $(2) | tr a-z A-Z) MODE=$(1) NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP).spef \
		CHECK_SDC=$(HANDOFF_WORK)/$(TOP)_$(1)_ports.sdc PORT_TIMING=$$@ STAGE=scripts/sdc_readback.tcl \
		$(HANDOFF_RUN) > $(HANDOFF_WORK)/ports_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/ports_$(1)_$(2).log; exit 1; }
	grep "^readback:" $(HANDOFF_WORK)/ports_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULES,$(mode),$(corner)))))

# comparison tables and the checks of the views
$(HANDOFF_REPORT): $(HANDOFF_TIMING) $(HANDOFF_READBACK) $(HANDOFF_PORTS) $(HANDOFF_DIR)/$(TOP).lef \
		scripts/check_timing_views.py $(SIGNOFF_FIGURES)
	$(or $(PYTHON),python3) scripts/check_timing_views.py --top $(TOP) --modes $(HANDOFF_MODES) \
		--corners $(HANDOFF_CORNERS) --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) --lef $(HANDOFF_DIR)/$(TOP).lef \
		--clock-reports $(wildcard $(HANDOFF_RESULTS)/6_final_clock_*.rpt) --tolerance $(HANDOFF_ARC_TOLERANCE) \
		$(if $(SIGNOFF_FIGURES),--signoff $(SIGNOFF_FIGURES)) --report $@.new
	mv $@.new $@
