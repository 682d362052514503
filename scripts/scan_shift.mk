SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_RESULTS = $(or $(FLOW_RESULTS),$(BUILD)/flow)
SCAN_SHIFT_PLACED = $(or $(PLACED_NETLIST),$(SCAN_SHIFT_RESULTS)/3_place.v)
SCAN_SHIFT_TREE = $(SCAN_SHIFT_RESULTS)/4_cts.v
SCAN_SHIFT_ROUTED = $(SCAN_SHIFT_RESULTS)/6_final.v
SCAN_SHIFT_CELLS = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SCAN_SHIFT_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv

scan_shift_run = $(or $(PYTHON),python3) scripts/scan_shift.py --chains $(SCAN_SHIFT_RESULTS)/$(3) \
	--netlist $(1) --cell-models $(SCAN_SHIFT_CELLS) --models $(SCAN_SHIFT_MODELS) --bench tb/scan_shift_tb.sv \
	--simulate tools/$(SIM)_scan_shift.sh --out $(SCAN_SHIFT_DIR)/$(2)

.PHONY: scan-shift

# The placed netlist has the chains in their order by location, and the
# clock tree stage stitches them again in their final order.
scan-shift: $(SCAN_SHIFT_PLACED) $(SCAN_SHIFT_TREE) $(SCAN_SHIFT_ROUTED) \
		$(SCAN_SHIFT_RESULTS)/scan_chains.txt $(SCAN_SHIFT_RESULTS)/scan_chains_final.txt
	$(call scan_shift_run,$(SCAN_SHIFT_PLACED),place,scan_chains.txt)
	$(call scan_shift_run,$(SCAN_SHIFT_TREE),cts,scan_chains_final.txt)
	$(call scan_shift_run,$(SCAN_SHIFT_ROUTED),route,scan_chains_final.txt)
