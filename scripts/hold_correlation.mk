HOLD_SIGNOFF_DIR ?= build/signoff/$(NAME)/timing
HOLD_RESULTS ?= $(FLOW_RESULTS)
HOLD_SLACK_BOUND ?= 100

.PHONY: hold-correlation

# the flow's FF hold slack in each mode against the sign-off timer's
hold-correlation: $(FINAL_ODB) $(FINAL_DEF) scripts/hold_slack.tcl scripts/hold_correlation.py
	mkdir -p $(HOLD_RESULTS)
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		rm -f $(HOLD_RESULTS)/6_final_hold_slack_$$mode.tsv; \
		CORNERS="$(REPAIR_CORNERS)" DESIGN=$(FINAL_ODB) HOLD_SDC=$$sdc SLACK_BOUND=$(HOLD_SLACK_BOUND) \
		HOLD_SLACK=$(HOLD_RESULTS)/6_final_hold_slack_$$mode.tsv STAGE=scripts/hold_slack.tcl \
		$(PNR) $(FLOW_DIR)/run.tcl > $(HOLD_RESULTS)/6_final_hold_slack_$$mode.log 2>&1 \
		|| { tail -20 $(HOLD_RESULTS)/6_final_hold_slack_$$mode.log; exit 1; }; \
		grep "^hold slack:" $(HOLD_RESULTS)/6_final_hold_slack_$$mode.log; \
	done
	rm -f $(HOLD_RESULTS)/6_final_hold_correlation.rpt
	$(PYTHON) scripts/hold_correlation.py --def $(FINAL_DEF) --signoff-dir $(HOLD_SIGNOFF_DIR) \
		--bound $(HOLD_SLACK_BOUND) --flow func $(HOLD_RESULTS)/6_final_hold_slack_func.tsv \
		--flow shift $(HOLD_RESULTS)/6_final_hold_slack_shift.tsv --out $(HOLD_RESULTS)/6_final_hold_correlation.rpt
	cat $(HOLD_RESULTS)/6_final_hold_correlation.rpt
