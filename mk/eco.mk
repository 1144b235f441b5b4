# release 1.1, a functional ECO on the frozen release 1.0: eco/rtl.patch changes the RTL and eco/bench.patch the
# benches. Both are applied to a copy of the tracked files in build/eco/tree, which builds into build/eco/build with
# the same scripts and floorplan, and is signed off with signoff/dvt_chip_eco.toml. The release 1.0 database
# still builds from the top folder (make gds, make signoff-level).
ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCH := eco/bench.patch
ECO_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)
ECO_MAKE = $(MAKE) -C $(ECO_TREE) SIGNOFF_CONFIG=signoff/dvt_chip_eco.toml SIGNOFF_OUT=build/signoff/dvt_chip_eco \
  VIEWS_COMMIT=$(ECO_COMMIT)
export VIEWS_COMMIT

.PHONY: ci-1.1 signoff-1.1 eco-tree eco-frozen
eco-tree:
	scripts/eco_tree.sh $(ECO_TREE) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

# any target of the ECO's tree, for example make eco-gds
eco-%: eco-tree
	$(ECO_MAKE) $*

# the frozen design's placed layout, which the ECO's outline, pins and pin order must keep
eco-frozen: $(PNR)/place_detail.odb
	@mkdir -p $(ECO)/build/frozen
	cp $(PNR)/place_detail.def $(ECO)/build/frozen/place_detail.def

# lock against the top folder, then the landing checks of the release 1.1 tree
ci-1.1: eco-tree
	$(SIGNOFF) run signoff/dvt_chip.toml --only lock --out $(BUILD)/signoff/lock
	$(ECO_MAKE) ci-level bench-probes bench-probes-bad bench-probes-hold-mutant unit unit-bad mutant-kills
	$(MAKE) eco-bench-base

# the frozen design to placement, then release 1.1 from its netlist to the GDS and its whole sign-off;
# the worst-path table is copied back to runs/
signoff-1.1: eco-tree eco-frozen
	$(ECO_MAKE) signoff-level; status=$$?; \
	  cp $(ECO_TREE)/runs/worst_paths.rst runs/worst_paths.rst; exit $$status

# the release 1.1 bench on the release 1.0 RTL: each run that holds a changed rule must fail there, the rest pass
.PHONY: eco-bench-base
ECO_BASE := $(ECO)/base
ECO_MUST_FAIL := test=bist test=bist_rules
eco-bench-base:
	scripts/eco_tree.sh $(ECO_BASE)/tree $(ECO_BENCH_PATCH)
	cd $(ECO_BASE)/tree && $(SIGNOFF) run signoff/dvt_chip.toml --only design,bench --out build/signoff/bench > /dev/null; \
	  python3 scripts/eco_base_bench.py build/signoff/bench/report.json --must-fail $(ECO_MUST_FAIL)
