# the ECO stage, for a functional change on a routed release: the release's routed database (route.odb,
# route.v), its synthesized netlist and its scan chain list are copied into ECO_START, the changed RTL is
# synthesized as usual into build/syn, scripts/eco_patch.py finds the register, macro and pad pins whose input
# cones changed, scripts/eco_apply.py turns them into edits of the routed netlist and the chains, and
# flow/eco.tcl makes the edits on a copy of the database, places and repairs the new cells and routes what
# changed (eco/README.rst)
ECO := $(BUILD)/eco
ECO_START ?= $(ECO)/start
ECO_ROUTE := $(ECO)/route
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO_LEF := $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_PLATFORM)/lef/sg13g2_io.lef \
  $(ECO_PLATFORM)/lef/bondpad_70x70.lef $(ECO_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(ECO_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(ECO_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(ECO_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ECO_LIBERTY := $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-route eco-frozen eco-patch-check

# the ECO, redone when a script, the start or the new netlist changes
eco_inputs := flow/eco.tcl flow/corners.tcl tools/route_settings.tcl scripts/eco_patch.py scripts/eco_apply.py \
  $(CONSTRAINTS) $(ECO_START)/dvt_chip.v $(NETLIST) $(ECO_START)/route.odb $(ECO_START)/scan_chains.txt

eco-route: $(ECO_ROUTE)/route.odb

$(ECO_ROUTE)/route.odb: $(ECO)/eco.sig
	mkdir -p $(ECO_ROUTE)
	python3 scripts/eco_patch.py --old $(ECO_START)/dvt_chip.v --new $(NETLIST) \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --out $(ECO_ROUTE)/eco_patch.json --report $(ECO_ROUTE)/eco_patch.txt
	python3 scripts/eco_apply.py --patch $(ECO_ROUTE)/eco_patch.json --netlist $(ECO_START)/route.v \
	  --chains $(ECO_START)/scan_chains.txt --lef $(ECO_LEF) --out $(ECO_ROUTE)/eco.v \
	  --edits $(ECO_ROUTE)/eco_edits.tcl --chains-out $(ECO_ROUTE)/scan_chains.txt \
	  --report $(ECO_ROUTE)/eco_apply.txt
	ROUTE_BUILD=$(ECO_ROUTE) ROUTE_SDC=constraints/func.sdc ECO_START_DB=$(abspath $(ECO_START))/route.odb \
	  ECO_EDITS=$(ECO_ROUTE)/eco_edits.tcl $(ROUTE_RUN) flow/eco.tcl > $(ECO_ROUTE)/eco.log 2>&1 || \
	  (tail -20 $(ECO_ROUTE)/eco.log; exit 1)
	@grep -h "^eco[a-z_]*:\|^route:.*wns" $(ECO_ROUTE)/eco.log

# the [frozen] table that holds the ECO's layout to its start, for the ECO's own sign-off configuration
eco-frozen: $(ECO_ROUTE)/route.odb
	python3 scripts/eco_frozen.py --start $(ECO_START)/route.def --final $(ECO_ROUTE)/route.def \
	  --out $(ECO)/frozen.toml

# the patch scripts find exactly the changed pins of a known edit, and refuse a netlist they cannot read
eco-patch-check:
	python3 tests/eco_patch/check.py --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --out $(BUILD)/eco_patch_check
