FLOORPLAN_PICTURE_RESULTS = $(or $(FLOW_RESULTS),$(BUILD)/flow)
FLOORPLAN_PICTURE_LEF_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef
FLOORPLAN_PICTURE_LEFS = $(foreach flavour,R L SL,$(FLOORPLAN_PICTURE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOORPLAN_PICTURE_LEF_DIR)/fakeram7_256x256.lef $(FLOORPLAN_PICTURE_LEF_DIR)/fakeram7_64x256.lef

.PHONY: floorplan-picture

# cells of the final layout coloured by unit, for the README
floorplan-picture: $(FLOORPLAN_PICTURE_RESULTS)/6_final.def flow/floorplan_picture.py
	mkdir -p doc/images
	$(or $(PYTHON),python3) flow/floorplan_picture.py --def $< --lef $(FLOORPLAN_PICTURE_LEFS) \
		--out doc/images/floorplan.png
