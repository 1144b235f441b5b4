# release 1.2, a functional ECO on release 1.1's routed database. eco/1.2/rtl.patch and eco/1.2/bench.patch go
# onto the release 1.1 tree in build/eco12/tree. Its RTL is synthesized again, scripts/eco_patch.py finds the
# register, macro and pad pins whose input cones changed, scripts/eco_apply.py turns that into edits of the
# routed netlist and the scan chains, and flow/eco.tcl makes them on a copy of release 1.1's routed database,
# places and repairs the new cells, and routes what changed. The tree then takes that database through the GDS
# and is signed off with signoff/dvt_chip_eco12.toml.
ECO12 := $(BUILD)/eco12
ECO12_TREE := $(ECO12)/tree
ECO12_BUILD := $(ECO12)/build
ECO12_PATCHES := eco/rtl.patch eco/bench.patch eco/1.2/rtl.patch eco/1.2/bench.patch
ECO12_MAKE = $(MAKE) -C $(ECO12_TREE) SIGNOFF_CONFIG=signoff/dvt_chip_eco12.toml \
  SIGNOFF_OUT=build/signoff/dvt_chip_eco12 VIEWS_COMMIT=$(ECO_COMMIT)
ECO12_KEEP = -o build/route/route.odb

.PHONY: eco12-tree eco12-synth eco12-route eco12-frozen
eco12-tree:
	scripts/eco_tree.sh $(ECO12_TREE) $(ECO12_PATCHES)

eco12-%: eco12-tree
	$(ECO12_MAKE) $(ECO12_KEEP) $*

# release 1.1's routed database, from its own tree
$(ECO)/build/route/route.odb: eco-tree
	$(ECO_MAKE) route-stages

eco12-synth: eco12-tree
	$(ECO12_MAKE) synth

# the ECO stage, redone when a script, the start database or the new netlist changes
ECO12_START := $(ECO)/build/route
ECO12_ROUTE := $(ECO12_BUILD)/route
ECO12_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO12_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO12_LEF := $(ECO12_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO12_PLATFORM)/lef/sg13g2_io.lef \
  $(ECO12_PLATFORM)/lef/bondpad_70x70.lef $(ECO12_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(ECO12_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(ECO12_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(ECO12_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
eco_inputs := flow/eco.tcl flow/corners.tcl tools/route_settings.tcl scripts/eco_patch.py scripts/eco_apply.py \
  $(CONSTRAINTS) $(ECO)/build/syn/dvt_chip.v $(ECO12_BUILD)/syn/dvt_chip.v $(ECO12_START)/route.odb \
  $(ECO)/build/pnr/scan_chains.txt

eco12-route: $(ECO12_ROUTE)/route.odb

$(ECO12_BUILD)/syn/dvt_chip.v: eco12-synth

$(ECO12_ROUTE)/route.odb: $(ECO12_ROUTE)/eco.sig
	mkdir -p $(ECO12_ROUTE) $(ECO12_BUILD)/pnr
	python3 scripts/eco_patch.py --old $(ECO)/build/syn/dvt_chip.v --new $(ECO12_BUILD)/syn/dvt_chip.v \
	  --lef $(ECO12_LEF) --liberty $(ECO12_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(ECO12_ROUTE)/eco_patch.json --report $(ECO12_ROUTE)/eco_patch.txt
	python3 scripts/eco_apply.py --patch $(ECO12_ROUTE)/eco_patch.json --netlist $(ECO12_START)/route.v \
	  --chains $(ECO)/build/pnr/scan_chains.txt --lef $(ECO12_LEF) --out $(ECO12_ROUTE)/eco.v \
	  --edits $(ECO12_ROUTE)/eco_edits.tcl --chains-out $(ECO12_BUILD)/pnr/scan_chains.txt \
	  --report $(ECO12_ROUTE)/eco_apply.txt
	cd $(ECO12_TREE) && ROUTE_BUILD=build/route ROUTE_SDC=constraints/func.sdc \
	  ECO_START_DB=$(abspath $(ECO12_START))/route.odb ECO_EDITS=build/route/eco_edits.tcl \
	  $(ROUTE_RUN) flow/eco.tcl > build/route/eco.log 2>&1 || (tail -20 build/route/eco.log; exit 1)
	@grep -h "^eco[a-z_]*:\|^route:.*wns" $(ECO12_ROUTE)/eco.log

# the start of the ECO, which [frozen] compares the final layout with
eco12-frozen: $(ECO)/build/route/route.odb
	mkdir -p $(ECO12_BUILD)/frozen
	cp $(ECO)/build/route/route.def $(ECO12_BUILD)/frozen/route.def

# in the release 1.2 tree: the routed database comes from the ECO stage, so the own checks that read the
# placed database of a full flow run on the routed one
OWN12 := scan-flush-routed xcheck-routed gls-bist gls-bist-bad-routed layout-metrics layout-metrics-bad \
  check-floorplan-routed check-floorplan-bad fill-def-bad fill-timing fill-timing-bad \
  tap tap-bad svf-player-bad pins pins-bad views-files integration-timing integration-timing-bad

.PHONY: eco12-signoff-level gls-bist-bad-routed
eco12-signoff-level: gds
	$(MAKE) -k $(ECO12_KEEP) $(OWN12); own=$$?; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); verdict=$$?; \
	  $(MAKE) -k $(ECO12_KEEP) fill-margin worst-paths views-check views-bad; margin=$$?; \
	  echo "signoff: own scripts exit $$own, sign-off exit $$verdict, fill margin, worst paths and views exit $$margin"; \
	  test $$own -eq 0 -a $$verdict -eq 0 -a $$margin -eq 0

gls-bist-bad-routed: $$(ROUTE)/route.odb
	@mkdir -p $(BUILD)/gls_bist
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/gls_bist/gls_bist.py --netlist $(ROUTE)/route.v \
	  --out $(BUILD)/gls_bist/bad --self-test > $(BUILD)/gls_bist/bad.log 2>&1; \
	  status=$$?; grep -E "^FAIL |^gls_bist: .* (passed|failed) " $(BUILD)/gls_bist/bad.log; \
	  test $$status -ne 0 && grep -q "^gls_bist: self-test: 4 of 4 bad cases failed as they must" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in: BIST_STATUS 0x001a, expected 0x0006" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in A: BIST_EN changed next to MEN or BIST_MEN high" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in A: macro clock pulse of 1.000 ns" $(BUILD)/gls_bist/bad.log

# lock against the top folder, then the landing checks of the release 1.2 tree, the patch scripts on a known
# change, and each release's new bench on the RTL before it
.PHONY: ci signoff eco12-bench-base eco-patch-check
ci: eco12-tree
	$(SIGNOFF) run signoff/dvt_chip.toml --only lock --out $(BUILD)/signoff/lock
	$(ECO12_MAKE) ci-level bench-probes bench-probes-bad bench-probes-hold-mutant unit unit-bad mutant-kills formal formal-bad
	$(MAKE) eco-patch-check
	$(MAKE) eco-bench-base
	$(MAKE) eco12-bench-base

# release 1.1 to its routed database, the ECO on it, and the whole sign-off of the result; the worst-path table
# and the recorded figures are copied back to runs/ (SIGNOFF_FLAGS=--record renews the figures)
signoff: eco12-tree eco12-frozen eco12-route
	python3 scripts/eco_frozen.py --check --start $(ECO)/build/route/route.def --final $(ECO12_ROUTE)/route.def \
	  --out signoff/dvt_chip_eco12_frozen.toml; frozen=$$?; \
	  $(ECO12_MAKE) $(ECO12_KEEP) eco12-signoff-level; status=$$?; \
	  cp $(ECO12_TREE)/runs/worst_paths.rst runs/worst_paths.rst; cp $(ECO12_TREE)/runs/signoff.csv runs/signoff.csv; \
	  test $$frozen -eq 0 -a $$status -eq 0

# the release 1.2 bench on the release 1.1 RTL: the runs that hold the changed rules must fail there, each with
# the line of its rule; release 1.1's slot hand-over has no kept-reset port, so the unit bench leaves it out
ECO12_BASE := $(ECO12)/base
ECO12_BASE_SIM = taskset -c $(BENCH_RULES_CPUS) $(SIMULATOR_RUN) --seed 1
eco12-bench-base:
	scripts/eco_tree.sh $(ECO12_BASE)/tree eco/rtl.patch eco/bench.patch eco/1.2/bench.patch
	cd $(ECO12_BASE)/tree && $(SIGNOFF) run signoff/dvt_chip_eco12.toml --only design,bench \
	  --out build/signoff/bench > /dev/null; \
	  python3 scripts/eco_base_bench.py build/signoff/bench/report.json --must-fail test=errors
	cd $(ECO12_BASE)/tree && sed -i '/\.cons_keep_rst_n(/d' tests/unit/infra_slot_agent.sv
	cd $(ECO12_BASE)/tree && mkdir -p build/base && status=0; \
	  for run in "release_reset|tb/probes.f|dvt_tb|+test=release_reset|^BENCH FAIL release_reset: port B sends segment .* again" \
	    "bist_rules|tb/probes.f|dvt_tb|+test=bist_rules|^BENCH FAIL bist_rules: busy still high .* at which busy rises" \
	    "infra_slot_xfer|tests/unit/infra_slot_xfer.f|infra_slot_xfer_tb||handed over again" \
	    "decode_vld_overrun|tests/unit/decode_vld.f|decode_vld_tb|+vectors=tests/cases/decode_overrun/vectors|mismatches"; do \
	    IFS='|'; set -- $$run; IFS=' '; name=$$1; files=$$2; top=$$3; plusargs=$$4; text=$$5; \
	    log=build/base/$$name.log; \
	    $(ECO12_BASE_SIM) -f $$files --top $$top $$plusargs > $$log 2>&1; result=$$?; \
	    line=$$(grep -m1 -E "$$text" $$log); \
	    if [ -n "$$line" ]; then echo "eco12-bench-base: $$name fails on the release 1.1 RTL, as it must: $$line"; \
	    else echo "eco12-bench-base: $$name did not fail as it must (exit $$result, $$log)"; status=1; fi; \
	  done; exit $$status

# the patch scripts find exactly the changed pins of a known edit, and refuse a netlist they cannot read
eco-patch-check:
	python3 tests/eco_patch/check.py --lef $(ECO12_LEF) \
	  --liberty $(ECO12_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(BUILD)/eco_patch_check
