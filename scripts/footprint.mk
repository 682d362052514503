FOOTPRINT_DIR := $(BUILD)/footprint
FOOTPRINT_RESULTS = $(or $(FLOW_RESULTS),$(BUILD)/flow)
FOOTPRINT_MAP := flow/pin_map.tsv
FOOTPRINT_DIE = $(or $(HANDOFF_DIE),278.37 232.20)
FOOTPRINT_CHECK = $(or $(PYTHON),python3) scripts/check_footprint.py --map $(FOOTPRINT_MAP) --die $(FOOTPRINT_DIE)

# The two grades' abstracts must be equal but for the cell name, and equal
# to release 1.2's. tests/cases/release_1_2.lef is the 1.0 GHz grade's
# abstract as make handoff wrote it at release 1.2's commit (9c96e24), less
# its first line, the writer's version comment.
FOOTPRINT_RELEASE_LEF := tests/cases/release_1_2.lef
FOOTPRINT_GRADE_LEFS := build/handoff/$(TOP).lef build/1250/handoff/$(TOP).lef $(FOOTPRINT_RELEASE_LEF)

.PHONY: pin-map footprint-floorplan footprint-final footprint-grades footprint-faults

# The committed map, and the integration notes' table of it, must be what
# the script writes from the RTL's port list.
pin-map: rtl/$(TOP).sv flow/pin_map.py
	mkdir -p $(FOOTPRINT_DIR)
	$(or $(PYTHON),python3) flow/pin_map.py --rtl rtl/$(TOP).sv --out $(FOOTPRINT_DIR)/pin_map.tsv \
		--table $(FOOTPRINT_DIR)/pin_table.rst
	cmp $(FOOTPRINT_DIR)/pin_map.tsv $(FOOTPRINT_MAP)
	cmp $(FOOTPRINT_DIR)/pin_table.rst doc/pin_table.rst

footprint-floorplan: $(FOOTPRINT_RESULTS)/2_floorplan.def pin-map
	$(FOOTPRINT_CHECK) --def $<

footprint-final: $(FOOTPRINT_RESULTS)/2_floorplan.def $(FINAL_DEF) pin-map
	$(FOOTPRINT_CHECK) --def $(FOOTPRINT_RESULTS)/2_floorplan.def $(FINAL_DEF)

footprint-grades:
	$(FOOTPRINT_CHECK) --lef $(FOOTPRINT_GRADE_LEFS)

# Each check is seen to fail once: the map's script on a port list with one
# port left out, the footprint check on a map with one pin moved, and the
# comparison with release 1.2's abstract on a copy whose M1 obstruction ends
# short of the die.
footprint-faults: $(FOOTPRINT_RESULTS)/2_floorplan.def
	rm -rf $(FOOTPRINT_DIR)/faults
	mkdir -p $(FOOTPRINT_DIR)/faults/rtl $(FOOTPRINT_DIR)/faults/flow
	cp rtl/$(TOP).sv $(FOOTPRINT_DIR)/faults/rtl
	cp $(FOOTPRINT_MAP) $(FOOTPRINT_DIR)/faults/flow
	patch -s -d $(FOOTPRINT_DIR)/faults -p1 < tests/cases/port_left_out.patch
	patch -s -d $(FOOTPRINT_DIR)/faults -p1 < tests/cases/pin_moved.patch
	! $(or $(PYTHON),python3) flow/pin_map.py --rtl $(FOOTPRINT_DIR)/faults/rtl/$(TOP).sv \
		--out $(FOOTPRINT_DIR)/faults/pin_map.tsv > $(FOOTPRINT_DIR)/faults/pin_map.log
	cat $(FOOTPRINT_DIR)/faults/pin_map.log
	grep -q "group axi has 108 pins" $(FOOTPRINT_DIR)/faults/pin_map.log
	! $(or $(PYTHON),python3) scripts/check_footprint.py --map $(FOOTPRINT_DIR)/faults/flow/pin_map.tsv \
		--die $(FOOTPRINT_DIE) --def $< > $(FOOTPRINT_DIR)/faults/footprint.log
	cat $(FOOTPRINT_DIR)/faults/footprint.log
	grep -q "^FAIL placed pins.*src_data\[7\]" $(FOOTPRINT_DIR)/faults/footprint.log
	sed '/^ *OBS/,/^ *END/{/LAYER M1 ;/{n;s/278.37/278.3/}}' $(FOOTPRINT_RELEASE_LEF) > $(FOOTPRINT_DIR)/faults/release.lef
	! $(FOOTPRINT_CHECK) --lef $(FOOTPRINT_RELEASE_LEF) $(FOOTPRINT_DIR)/faults/release.lef > $(FOOTPRINT_DIR)/faults/release.log
	cat $(FOOTPRINT_DIR)/faults/release.log
	grep -q "^FAIL abstracts.*278.3 " $(FOOTPRINT_DIR)/faults/release.log
