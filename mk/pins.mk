# pin list of the routed layout, by scripts/pin_list.py: each pad's edge, position in the board's order, bond
# pad centre, pad cell, signal, direction and role; it checks every edge against the board's order in the
# floorplan description. doc/pins.csv is the committed copy.
.PHONY: pins pins-bad
PIN_VIEWS := $(BUILD)/views
PIN_LEF := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PINS_BAD := $(BUILD)/pins_bad

pins: $(PIN_VIEWS)/pins.csv

$(PIN_VIEWS)/pins.csv: $(ROUTE)/route.odb scripts/pin_list.py doc/floorplan.rst
	@mkdir -p $(PIN_VIEWS); rm -f $@
	python3 scripts/pin_list.py --def $(ROUTE)/route.def --lef $(PIN_LEF) --out $@

# the script must write nothing and fail on a pad ring with one defect for each check (the north edge out of
# the board's order first), on a floorplan description that it cannot read, on inputs that are not what they
# should be, and on a missing layout
pins-bad:
	@rm -rf $(PINS_BAD); mkdir -p $(PINS_BAD)
	python3 scripts/pin_list.py --def tests/cases/pins_bad/layout.def --lef $(PIN_LEF) --out $(PINS_BAD)/pins.csv \
	  > $(PINS_BAD)/layout.log 2>&1; status=$$?; grep "^FAIL " $(PINS_BAD)/layout.log; \
	  test $$status -ne 0 -a ! -e $(PINS_BAD)/pins.csv || exit 1; \
	  for check in "north edge: 44 pads, 44 in the board's order; first difference at position 9: pb_data[4] in the layout, pb_data[3] in the board's order" \
	    "component IO_BOND_u_pad_jtag_tdi: master bondpad_60x60 is in no LEF given" \
	    "pad cell u_pad_jtag_tdi (sg13g2_IOPadIn) has no bond pad in front of it" \
	    "port pa_data[1] has no pin at the centre (698.000, 105.000)" \
	    "pad cell u_pad_pd_valid: sg13g2_IOPadIn is an input cell, the port pd_valid is OUTPUT" \
	    "pad cell u_pad_pd_sob (sg13g2_IOPadAnalog): no pad-to-core or core-to-pad pin in the LEF" \
	    "bond pad IO_BOND_u_pad_io_rst_n at (105.000, 675.000) stands in front of 0 pad cells, not one" \
	    "pad cell u_pad_core_rst_n has two bond pads" "bond pad IO_BOND_extra of u_pad_core_rst_n is on no net" \
	    "pad cell u_pad_vdd_w0 (sg13g2_IOPadVdd): its bond pad is on VSS, not VDD" \
	    "pad cell u_pad_pc_valid: the net pc_valid of its bond pad does not reach its pad pin" \
	    "pad cell u_pad_pc_par: the net pc_par of its bond pad has no port of its name" \
	    "signal scan_enable of pad cell u_pad_scan_en has no role" "86 pads listed, not 90"; do \
	    grep -qF "FAIL $$check" $(PINS_BAD)/layout.log || { echo "pins-bad: no FAIL line for: $$check"; exit 1; }; \
	  done
	python3 scripts/pin_list.py --def tests/cases/pins_bad/layout.def --floorplan tests/cases/pins_bad/floorplan.rst \
	  --lef $(PIN_LEF) --out $(PINS_BAD)/pins.csv > $(PINS_BAD)/floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL floorplan" $(PINS_BAD)/floorplan.log; test $$status -ne 0 -a ! -e $(PINS_BAD)/pins.csv || exit 1; \
	  for check in "'pb_data[0] through pb_data[15]' in the North row is not understood" \
	    "the South row 'Clockwise: VSS, VDD....' is not understood" "no order for the west edge"; do \
	    grep -qF "$$check" $(PINS_BAD)/floorplan.log || { echo "pins-bad: no FAIL line for: $$check"; exit 1; }; \
	  done
	python3 scripts/pin_list.py --def tests/cases/pins_bad/floorplan.rst --floorplan tests/cases/pins_bad/layout.def \
	  --lef $(PIN_LEF) --out $(PINS_BAD)/pins.csv > $(PINS_BAD)/swapped.log 2>&1; status=$$?; cat $(PINS_BAD)/swapped.log; \
	  test $$status -ne 0 -a ! -e $(PINS_BAD)/pins.csv && grep -q "^FAIL floorplan description .*: no section Pads" \
	  $(PINS_BAD)/swapped.log && grep -q "^FAIL layout .*: no DIEAREA" $(PINS_BAD)/swapped.log
	python3 scripts/pin_list.py --def $(PINS_BAD)/no_such.def --lef $(PIN_LEF) --out $(PINS_BAD)/pins.csv \
	  > $(PINS_BAD)/missing.log 2>&1; status=$$?; cat $(PINS_BAD)/missing.log; \
	  test $$status -ne 0 -a ! -e $(PINS_BAD)/pins.csv && grep -q "^FAIL input .*no_such.def is missing" $(PINS_BAD)/missing.log
