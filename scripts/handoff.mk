HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RESULTS = $(or $(FLOW_RESULTS),build/flow)
HANDOFF_DESIGN = $(or $(FINAL_ODB),$(HANDOFF_RESULTS)/6_final.odb)
HANDOFF_GDS = $(or $(FINAL_GDS),$(HANDOFF_RESULTS)/6_final.gds)
HANDOFF_CORNERS ?= ss ff
HANDOFF_SCRIPTS = $(addprefix $(FLOW_DIR)/,run.tcl handoff.tcl libraries.tcl)

# outline fixed at RTL freeze, in um
HANDOFF_DIE ?= 278.37 232.20

HANDOFF_ABSTRACT = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .spef)
HANDOFF_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) \
	$(addprefix $(HANDOFF_DIR)/$(TOP)_,func.sdc shift.sdc common.sdc scan.txt vt.rpt)
HANDOFF_VIEW_SDC = $(addprefix $(HANDOFF_WORK)/$(TOP)_,func.sdc common.sdc)

.PHONY: handoff

handoff: layout $(HANDOFF_VIEWS)
	$(or $(PYTHON),python3) scripts/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv --die $(HANDOFF_DIE) \
		--lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v --gds $(HANDOFF_DIR)/$(TOP).gds \
		--liberty $(HANDOFF_TIMING)

# copies
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan.txt: $(HANDOFF_RESULTS)/scan_chains_final.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_vt.rpt: $(HANDOFF_RESULTS)/vt_leakage.rpt
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist and parasitics
$(HANDOFF_ABSTRACT) &: $(HANDOFF_DESIGN) $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEW=abstract DESIGN=$(HANDOFF_DESIGN) LEF=$(HANDOFF_DIR)/$(TOP).lef NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		SPEF=$(HANDOFF_DIR)/$(TOP).spef STAGE=$(FLOW_DIR)/handoff.tcl $(PNR) $(FLOW_DIR)/run.tcl \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# constraints of the timing views
# The committed constraints stay as they are for sign-off; the views get a
# copy without the port driving cell, which the model would add into every arc.
$(HANDOFF_WORK)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	mkdir -p $(@D)
	sed "/^ *set_driving_cell/d" $< > $@
	! grep -n "set_driving_cell" $@

# timing views, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DESIGN) $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_VIEW_SDC) $(HANDOFF_SCRIPTS)
	CORNERS=$$(echo $* | tr a-z A-Z) VIEW=timing DESIGN=$(HANDOFF_DESIGN) TOP=$(TOP) \
		VIEW_SDC=$(HANDOFF_WORK)/$(TOP)_func.sdc SPEF=$(HANDOFF_DIR)/$(TOP).spef LIBRARY=$(TOP)_$* LIBERTY=$@ \
		STAGE=$(FLOW_DIR)/handoff.tcl $(PNR) $(FLOW_DIR)/run.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	grep "^handoff:" $(HANDOFF_WORK)/timing_$*.log
