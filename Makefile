include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
SIGNOFF_CONFIG ?= signoff/dvt_chip.toml
SYN := $(BUILD)/syn
PNR := $(BUILD)/pnr

NETLIST ?= $(SYN)/dvt_chip.v
SDC ?= constraints/func.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
RTL := $(sort $(wildcard rtl/*.sv))

# the core height in um, frozen with revision 2's RTL: make outline computed 797.59 um for 52% utilization,
# which the floorplan rounds up to 212 rows (801.36 um); empty, the floorplan computes it from the netlist
# (Floorplan and power, Core height)
CORE_HEIGHT ?= 797.59

# development only: a cell area in um2, scan flops counted, that sizes the core in place of the netlist's
CORE_CELL_AREA ?=

export SYN_BUILD := $(SYN)
export PNR_BUILD := $(PNR)
export PNR_NETLIST := $(NETLIST)
export PNR_SDC := $(SDC)
ifneq ($(CORE_HEIGHT),)
export PNR_CORE_HEIGHT := $(CORE_HEIGHT)
endif
ifneq ($(CORE_CELL_AREA),)
export PNR_CELL_AREA := $(CORE_CELL_AREA)
endif
SETTINGS := $(NETLIST) $(SDC) $(CORE_HEIGHT) $(CORE_CELL_AREA)

STAGES := floorplan macros scan_swap pdn place_global scan_stitch place_detail

.PHONY: all ci-level report-modes model-check function equiv-placed synth pnr $(STAGES) route-estimate check-logs picture check-floorplan check-floorplan-bad scan-flush scan-flush-bad xcheck xcheck-netlist xcheck-placed xcheck-bad early clean-pnr FORCE
.SECONDEXPANSION:
.SECONDARY:

all: pnr check-floorplan

# what CI runs on every landing: the lock, the landing checks of the tree, the unit benches, the mutant kills
# and the formal runs
.PHONY: ci lock
ci: lock ci-level bench-probes bench-probes-bad bench-probes-hold-mutant unit unit-bad mutant-kills formal formal-bad

lock:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff/lock

ci-level: model-check function synth pnr check-logs check-floorplan check-floorplan-bad equiv-placed early \
    xcheck xcheck-bad scan-flush scan-flush-bad gls-bist-placed gls-bist-bad layout-metrics-bad \
    tap tap-bad svf-player-bad pins-bad fill-timing-bad worst-paths-bad slot-order slot-order-bad bench-rules bench-rules-bad

# tables up to date, model self-tests, vectors agree with the model
model-check:
	python3 scripts/gen_tables.py --check
	cd model && python3 -m unittest -q
	python3 model/check_cases.py

# the sign-off command's function checks on the RTL and the bench
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the placed netlist, scan stitched, against the RTL
equiv-placed: $(PNR)/place_detail.odb
	$(EQUIV_RUN) placed $(PNR)/place_detail.v

# synthesis
synth: $(NETLIST)

$(SYN)/dvt_chip.v: $(SYN)/synth.sig
	$(SYNTH_RUN) tools/synth.tcl > $(SYN)/synth.log 2>&1 || (tail -20 $(SYN)/synth.log; exit 1)

# each large unit synthesized alone, once as written and once with its operators gathered by kind, and
# the tables of the area record from these runs and the chip's netlist
UNIT_SYN := $(BUILD)/syn_unit
export SYN_UNIT_BUILD := $(UNIT_SYN)
# release 1.2 built six trial_lane instances, each with its own close; trial_lanes holds them and their shared close
AREA_LANES := $(if $(wildcard rtl/trial_lanes.sv),trial_lanes,trial_lane)
AREA_UNITS := chroma_conv vlc_enc vld $(AREA_LANES) qdecide rl_expand
AREA_COUNTS := $(patsubst trial_lane,trial_lane:6,$(AREA_UNITS))
AREA_PARAMS_trial_lane := LANES=6 INDEX=0
AREA_PARAMS_trial_lanes := LANES=6
AREA_PARAMS_qdecide := LANES=6
AREA_RUNS := $(foreach unit,$(AREA_UNITS),$(UNIT_SYN)/$(unit)/cells.txt $(UNIT_SYN)/$(unit)_kinds/cells.txt) \
    $(UNIT_SYN)/rest/cells.txt
unit_inputs := tools/synth_unit.tcl constraints/unit.sdc $(RTL)

.PHONY: area-units area-table
area-units: $(AREA_RUNS)

area-table: $(AREA_RUNS) $(NETLIST)
	python3 scripts/area_table.py units $(UNIT_SYN) $(AREA_COUNTS)
	python3 scripts/area_table.py chip $(NETLIST) $(AREA_UNITS)
	for unit in $(AREA_UNITS) rest; do python3 scripts/area_table.py serve $$unit $(UNIT_SYN); done

$(UNIT_SYN)/%/cells.txt: $(unit_inputs)
	@mkdir -p $(UNIT_SYN)
	$(SYNTH_RUN) tools/synth_unit.tcl $* $(foreach param,$(AREA_PARAMS_$*),-param $(param)) \
	  > $(UNIT_SYN)/$*.log 2>&1 || (tail -20 $(UNIT_SYN)/$*.log; exit 1)

$(UNIT_SYN)/rest/cells.txt: $(unit_inputs) $(CONSTRAINTS)
	@mkdir -p $(UNIT_SYN)
	$(SYNTH_RUN) tools/synth_unit.tcl rest -top dvt_chip -sdc constraints/func.sdc \
	  $(foreach unit,$(AREA_UNITS),-blackbox $(unit)) > $(UNIT_SYN)/rest.log 2>&1 || (tail -20 $(UNIT_SYN)/rest.log; exit 1)

$(UNIT_SYN)/%_kinds/cells.txt: $(unit_inputs) scripts/area_kinds.py
	@mkdir -p $(UNIT_SYN)/$*_kinds
	python3 scripts/area_kinds.py $* $(UNIT_SYN)/$*_kinds/words_$*.v $(foreach param,$(AREA_PARAMS_$*),-G $(param))
	$(SYNTH_RUN) tools/synth_unit.tcl $*_kinds -top $* -files $(UNIT_SYN)/$*_kinds/words_$*.v -keep '$*_$*_kind_*' \
	  > $(UNIT_SYN)/$*_kinds.log 2>&1 || (tail -20 $(UNIT_SYN)/$*_kinds.log; exit 1)

# power by unit on the bench's steady workload window: the RTL run gives the window, the synthesized netlist
# runs the workload with its activity dumped over it, and the timer's power of each instance is summed by unit
POWER := $(BUILD)/power
STA ?= sta
.PHONY: power-units
power-units: $(NETLIST)
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" STA="$(STA)" python3 scripts/power_units.py run --netlist $(NETLIST) \
	  --out $(POWER) | tee $(POWER).txt

# stage inputs, by content
synth_inputs := tools/synth.tcl $(RTL) $(CONSTRAINTS)
common_inputs := flow/setup.tcl $(CONSTRAINTS)
floorplan_inputs := $(common_inputs) flow/floorplan.tcl $(NETLIST)
macros_inputs := $(common_inputs) flow/macros.tcl $(PNR)/floorplan.odb
scan_swap_inputs := $(common_inputs) flow/scan_swap.tcl $(PNR)/macros.odb
pdn_inputs := $(common_inputs) flow/pdn.tcl $(PNR)/scan_swap.odb
place_global_inputs := $(common_inputs) flow/place_global.tcl $(PNR)/pdn.odb
scan_stitch_inputs := $(common_inputs) flow/scan_stitch.tcl $(PNR)/place_global.odb
place_detail_inputs := $(common_inputs) flow/place_detail.tcl $(PNR)/scan_stitch.odb

$(BUILD)/%.sig: $$($$(notdir $$*)_inputs) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(if $(filter synth,$(notdir $*)),,$(SETTINGS))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR)/%.odb: $(PNR)/%.sig
	$(LAYOUT_RUN) flow/$*.tcl > $(PNR)/$*.log 2>&1 || (tail -20 $(PNR)/$*.log; exit 1)
	@grep -h "^$*:" $(PNR)/$*.log || true

pnr: $(PNR)/place_detail.odb

$(STAGES): %: $(PNR)/%.odb

# global routes of the placed design, for overflow and slack on routed wires
route-estimate: $(PNR)/route_estimate.log
	@grep -h "^route_estimate:" $<

$(PNR)/route_estimate.log: $(PNR)/place_detail.odb flow/route_estimate.tcl
	$(LAYOUT_RUN) flow/route_estimate.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

# static drop on VDD and VSS of the placed design, fed where the grid's straps join the pad ring, at the
# default activity scaled to the workload's power (release 1.2's sign-off figure)
IR_WORKLOAD_MW ?= 67.4
.PHONY: ir-estimate outline
ir-estimate: $(PNR)/place_detail.odb
	IR_WORKLOAD_MW=$(IR_WORKLOAD_MW) $(LAYOUT_RUN) flow/ir_estimate.tcl > $(PNR)/ir_estimate.log 2>&1 || (tail -20 $(PNR)/ir_estimate.log; exit 1)
	@grep -h "^ir_estimate:" $(PNR)/ir_estimate.log

# the placed layout and the global route's crowded gcells, drawn over the macros and pads
$(PNR)/placed.png: $(PNR)/place_detail.odb flow/picture.tcl
	PICTURE_DEF=$(PNR)/place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=2000 $(VIEWER_RUN) flow/picture.tcl > $(PNR)/placed_picture.log 2>&1

$(PNR)/congestion.png: $(PNR)/route_estimate.log flow/picture.tcl
	PICTURE_DEF=$(PNR)/place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=2000 PICTURE_CONGESTION=$(PNR)/route_estimate_congestion.rpt \
	  $(VIEWER_RUN) flow/picture.tcl > $(PNR)/congestion_picture.log 2>&1
	@grep -h "^picture:" $(PNR)/congestion_picture.log

# release 2.0's outline in one command, on the netlist of the frozen RTL: the core height computed for 52%,
# the stages, global routes, the floorplan check, the IR estimate and both pictures
outline:
	$(MAKE) CORE_HEIGHT= synth pnr route-estimate check-floorplan ir-estimate $(PNR)/placed.png $(PNR)/congestion.png
	@grep -h "^floorplan: \(core\|die\)\|^macros:\|^pdn:" $(PNR)/floorplan.log $(PNR)/macros.log $(PNR)/pdn.log
	@grep -h "GRT-9010\|^route_estimate: core_clk" $(PNR)/route_estimate.log

# every stage read the constraints without a miss
check-logs: $(PNR)/place_detail.odb
	tools/check_layout_log.sh $(foreach stage,$(STAGES),$(PNR)/$(stage).log)

# layout picture for the readme
picture: doc/layout.png

# the routed layout: pads, macros, cells and signal wires, supplies hidden
doc/layout.png: $$(ROUTE)/route.odb flow/picture.tcl
	PICTURE_DEF=$(ROUTE)/route.def PICTURE_PNG=$@ $(VIEWER_RUN) flow/picture.tcl > $(ROUTE)/picture.log 2>&1

# floorplan and scan targets on the placed design
check-floorplan: $(PNR)/place_detail.odb
	CHECK_DEF=$(PNR)/place_detail.def CHECK_CHAINS=$(PNR)/scan_chains.txt \
	  $(VIEWER_RUN) scripts/check_floorplan.tcl

# the same check on the routed layout: chains through the tree and hold cells, signal wires up to Metal5
check-floorplan-routed: $$(ROUTE)/route.odb
	CHECK_DEF=$(ROUTE)/route.def CHECK_CHAINS=$(PNR)/scan_chains.txt \
	  $(VIEWER_RUN) scripts/check_floorplan.tcl > $(ROUTE)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^FAIL |^check_floorplan:" $(ROUTE)/check_floorplan.log; exit $$status

# the check must run to its end on a layout that breaks the targets, and fail there, with a FAIL line for each
# lockup latch fault, the chain without one, each broken chain link and exit, and the signal wire above Metal5;
# then on a pad ring whose south VDD pad has lost its strap, which must fail on that pad alone
check-floorplan-bad:
	@mkdir -p $(PNR)
	CHECK_DEF=tests/cases/floorplan_bad/layout.def CHECK_CHAINS=tests/cases/floorplan_bad/scan_chains.txt \
	  $(VIEWER_RUN) scripts/check_floorplan.tcl > $(PNR)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^check_floorplan:" $(PNR)/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q "^check_floorplan: [1-9][0-9]* failed" $(PNR)/check_floorplan_bad.log || exit 1; \
	  for check in "chain 0 .* breaks: clock tree change at u_core.second without lockup latch" \
	    "chain 1 .* breaks: lockup scan_lockup_1_0 is open while the clock of u_core.third is high" \
	    "chain 2 .* breaks: lockup scan_lockup_2_0 is sg13g2_dlhq_1, not a latch open while its gate is low" \
	    "chain 3 .* breaks: lockup scan_lockup_3_0 is gated by another clock tree than u_core.seventh" \
	    "chain 4 .* breaks: scan input of u_core.tenth is not wired from the element before it" \
	    "chain 5 .* breaks: lockup scan_lockup_5_0 is not wired from u_core.eleventh" \
	    "chain 6 .* breaks: the last flop does not reach pb_data.6. through a test_mode mux" \
	    "signal wires stay at or below Metal5 .*second_q on TopMetal1"; do \
	    grep -q "^FAIL $$check" $(PNR)/check_floorplan_bad.log || { echo "no FAIL line for $$check"; exit 1; }; \
	  done
	CHECK_DEF=tests/cases/floorplan_straps_bad/layout.def CHECK_CHAINS=/dev/null \
	  $(VIEWER_RUN) scripts/check_floorplan.tcl > $(PNR)/check_floorplan_straps_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) core supply pad|^check_floorplan:" $(PNR)/check_floorplan_straps_bad.log; \
	  test $$status -ne 0 || exit 1; \
	  grep -q "^FAIL core supply pad u_pad_vdd_s0 (south) meets no VDD strap from the core ring" \
	    $(PNR)/check_floorplan_straps_bad.log || { echo "no FAIL line for the pad without a strap"; exit 1; }; \
	  test `grep -c "^PASS core supply pad .* meets a V[DS][DS] strap" $(PNR)/check_floorplan_straps_bad.log` -eq 5 || \
	    { echo "the five pads with straps do not all pass"; exit 1; }

# hold-buffer area, utilization, chain balance, clock insertion and skew, macro clock lead on the routed design;
# then the macro clock lead once more in the mbist mode, where core_clk reaches the io-side ports through their
# clock muxes (the parasitics that the first run extracted are read again)
.PHONY: layout-metrics layout-metrics-bad
METRICS := $(BUILD)/metrics
layout-metrics: $$(ROUTE)/route.odb
	@mkdir -p $(METRICS)
	METRICS_DEF=$(ROUTE)/route.def METRICS_CHAINS=$(PNR)/scan_chains.txt METRICS_SDC=$(SDC) METRICS_OUT=$(METRICS) \
	  $(VIEWER_RUN) scripts/layout_metrics.tcl > $(METRICS)/layout_metrics.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^layout_metrics:" $(METRICS)/layout_metrics.log; \
	  METRICS_DEF=$(ROUTE)/route.def METRICS_CHAINS=$(PNR)/scan_chains.txt METRICS_SDC=constraints/mbist.sdc \
	  METRICS_SPEF=$(METRICS)/route.spef METRICS_LEAD_CLOCKS=core_clk METRICS_OUT=$(METRICS) \
	  $(VIEWER_RUN) scripts/layout_metrics.tcl > $(METRICS)/layout_metrics_mbist.log 2>&1; \
	  mbist=$$?; echo "layout_metrics: mbist mode"; \
	  grep -E "^(PASS|FAIL) macro clock lead |^layout_metrics: (macro clock pins? |[0-9]+ failed)" $(METRICS)/layout_metrics_mbist.log; \
	  test $$status -eq 0 -a $$mbist -eq 0

# the metrics must fail on a made-up layout that breaks each target, and on a missing input
layout-metrics-bad:
	@mkdir -p $(METRICS)
	METRICS_DEF=tests/cases/layout_metrics_bad/layout.def METRICS_CHAINS=tests/cases/layout_metrics_bad/scan_chains.txt \
	  METRICS_SDC=tests/cases/layout_metrics_bad/clocks.sdc METRICS_OUT=$(METRICS) \
	  $(VIEWER_RUN) scripts/layout_metrics.tcl > $(METRICS)/layout_metrics_bad.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |^layout_metrics:" $(METRICS)/layout_metrics_bad.log; test $$status -ne 0 || exit 1; \
	  for check in "hold-buffer area" "utilization" "8 scan chains balanced" "clock jtag_tck not measured: no clock tree" \
	    "macro clock lead on core_clk at the slow corner .* 1 below" \
	    "macro clock lead on io_clk at the fast corner .* 1 above" "macro clock lead on io_clk at the slow corner .* 1 above"; do \
	    grep -q "^FAIL $$check" $(METRICS)/layout_metrics_bad.log || { echo "no FAIL line for $$check"; exit 1; }; \
	  done
	METRICS_DEF=tests/cases/layout_metrics_bad/layout.def METRICS_CHAINS=tests/cases/layout_metrics_bad/no_such_list.txt \
	  METRICS_SDC=tests/cases/layout_metrics_bad/clocks.sdc METRICS_OUT=$(METRICS) \
	  $(VIEWER_RUN) scripts/layout_metrics.tcl > $(METRICS)/layout_metrics_missing.log 2>&1; \
	  status=$$?; grep -E "^FAIL (input|scan)|^layout_metrics: [0-9]+ failed" $(METRICS)/layout_metrics_missing.log; \
	  test $$status -ne 0 && grep -q "^FAIL input scan chain list is missing" $(METRICS)/layout_metrics_missing.log

# every chain of the placed netlist shifts, and a chain with a cut link is caught
scan-flush: $(PNR)/place_detail.odb
	SIMULATOR="$(SIMULATOR_RUN)" python3 tests/scan_flush/flush.py --netlist $(PNR)/place_detail.v \
	  --chains $(PNR)/scan_chains.txt --out $(PNR)/flush

scan-flush-bad: $(PNR)/place_detail.odb
	SIMULATOR="$(SIMULATOR_RUN)" python3 tests/scan_flush/flush.py --netlist $(PNR)/place_detail.v \
	  --chains $(PNR)/scan_chains.txt --out $(PNR)/flush --self-test > $(PNR)/flush_bad.log 2>&1; \
	  status=$$?; cat $(PNR)/flush_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL chain 3" $(PNR)/flush_bad.log

# no control output unknown after reset, from an all-unknown start
xcheck:
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/xcheck/xcheck.py --out $(BUILD)/gls/xcheck $(RTL)

xcheck-netlist: $(NETLIST)
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/xcheck/xcheck.py --out $(BUILD)/gls/xcheck --netlist $(NETLIST)

xcheck-placed: $(PNR)/place_detail.odb
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/xcheck/xcheck.py --out $(BUILD)/gls/xcheck --netlist $(PNR)/place_detail.v

# the check must fail when io_rst_n is never asserted
xcheck-bad:
	@mkdir -p $(BUILD)/gls
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/xcheck/xcheck.py --out $(BUILD)/gls/xcheck --skip-reset io_rst_n $(RTL) \
	  > $(BUILD)/gls/xcheck_bad.log 2>&1; \
	  status=$$?; grep -E "^FAIL |^xcheck:" $(BUILD)/gls/xcheck_bad.log; \
	  test $$status -ne 0 && grep -q "^FAIL pa_ready" $(BUILD)/gls/xcheck_bad.log

# memory BIST through the JTAG port: good macro models, then a stuck bit in each macro in turn, then io_rst_n
# pulses in a run (case io_reset) with the two gates of each memory clock mux watched
# (ROUTE is set further down, so its prerequisite is expanded in the second phase)
.PHONY: gls-bist gls-bist-placed gls-bist-bad
gls-bist: $$(ROUTE)/route.odb
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/gls_bist/gls_bist.py --netlist $(ROUTE)/route.v --out $(BUILD)/gls_bist/route

gls-bist-placed: $(PNR)/place_detail.odb
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/gls_bist/gls_bist.py --netlist $(PNR)/place_detail.v --out $(BUILD)/gls_bist/placed

# the run must fail on a stuck bit or a stuck-enabled mask bit when good memories are expected, on disturbed
# BIST_EN and clock pins, on an io_clk gate that passes with core_clk's, and on a TAP sequence with a wrong
# instruction code or a statement that the player does not take
gls-bist-bad: $(PNR)/place_detail.odb
	@mkdir -p $(BUILD)/gls_bist
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/gls_bist/gls_bist.py --netlist $(PNR)/place_detail.v \
	  --out $(BUILD)/gls_bist/bad --self-test > $(BUILD)/gls_bist/bad.log 2>&1; \
	  status=$$?; grep -E "^FAIL |^gls_bist: .* (passed|failed) " $(BUILD)/gls_bist/bad.log; \
	  test $$status -ne 0 && grep -q "^gls_bist: self-test: 5 of 5 bad cases failed as they must" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in: BIST_STATUS 0x001a, expected 0x0006" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_out_mask: BIST_STATUS 0x0022, expected 0x0006" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in A: BIST_EN changed next to MEN or BIST_MEN high" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL seg_in A: macro clock pulse of 1.000 ns" $(BUILD)/gls_bist/bad.log && \
	  grep -q "^FAIL u_clk_mux_fifo_c: io_clk and core_clk gates both pass their clock" $(BUILD)/gls_bist/bad.log

# placed slack of every mode at the slow corner
report-modes: $(PNR)/place_detail.odb
	for mode in func shift capture mbist jtag; do \
	  PNR_MODE=$$mode $(LAYOUT_RUN) flow/report_modes.tcl > $(PNR)/report_$$mode.log 2>&1 || exit 1; \
	  grep -h "^report_modes:" $(PNR)/report_$$mode.log; \
	done

# constraints and taps on the placed design
early: $(PNR)/place_detail.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR)/place_detail.def

# clock trees, routing and the GDS
ROUTE := $(BUILD)/route
ROUTE_STAGES := cts route

export ROUTE_BUILD := $(ROUTE)
export ROUTE_SDC := $(SDC)
export ROUTE_TEST_SDC := constraints/shift.sdc constraints/capture.sdc

.PHONY: route-stages gds $(ROUTE_STAGES)

route_inputs_common := flow/corners.tcl tools/route_settings.tcl $(CONSTRAINTS)
cts_inputs := $(route_inputs_common) flow/cts.tcl $(ROUTE)/place_detail.odb
route_inputs := $(route_inputs_common) flow/route.tcl $(ROUTE)/cts.odb

# the tree stage works on its own copy of the placed database
$(ROUTE)/place_detail.odb: $(PNR)/place_detail.odb
	@mkdir -p $(ROUTE)
	cp $< $@

$(ROUTE)/%.odb: $(ROUTE)/%.sig
	$(ROUTE_RUN) flow/$*.tcl > $(ROUTE)/$*.log 2>&1 || (tail -20 $(ROUTE)/$*.log; exit 1)
	@grep -h "^$*[a-z_]*:" $(ROUTE)/$*.log || true

route-stages: $(ROUTE)/route.odb $(ROUTE)/route_timing.log

# routed wires extracted in the open tool as sign-off extracts them, then every mode timed at both corners
$(ROUTE)/route_rc.spef: $(ROUTE)/route.odb flow/route_rc.tcl
	RC_DEF=$(ROUTE)/route.def RC_SPEF=$@ $(VIEWER_RUN) flow/route_rc.tcl > $(ROUTE)/route_rc.log 2>&1 || (tail -20 $(ROUTE)/route_rc.log; exit 1)

$(ROUTE)/route_timing.log: $(ROUTE)/route_rc.spef flow/route_timing.tcl $(route_inputs_common)
	ROUTE_TEST_SDC="$(ROUTE_TEST_SDC) constraints/mbist.sdc constraints/jtag.sdc" $(ROUTE_RUN) flow/route_timing.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	@grep -h "^route:" $@

$(ROUTE_STAGES): %: $(ROUTE)/%.odb

# cells from their GDS, then the kit's seal ring at the die's edge, then the density fill of flow/fill.py inside it
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ROUTE_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ROUTE_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

gds: $(ROUTE)/dvt_chip.gds $(ROUTE)/final.def

# the seal ring's PCell takes the die's height as its width; redone when the routed database or a script changes
gds_inputs := $(ROUTE)/route.odb flow/finish.py flow/fill.py
$(ROUTE)/dvt_chip.gds: $(ROUTE)/gds.sig
	$(PYTHON_EXE) flow/finish.py --def $(ROUTE)/route.def --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(ROUTE_LEF) \
	  --gds $(ROUTE_GDS) --out $(ROUTE)/merged.gds --die $(ROUTE)/die.txt > $(ROUTE)/finish.log 2>&1 || (tail -20 $(ROUTE)/finish.log; exit 1)
	read width height < $(ROUTE)/die.txt; \
	  $(KIT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=$(ROUTE)/merged.gds -rd output=$(ROUTE)/sealed.gds >> $(ROUTE)/finish.log 2>&1
	$(KIT_RUN) -r flow/fill.py -rd input=$(ROUTE)/sealed.gds -rd output=$@ >> $(ROUTE)/finish.log 2>&1 || \
	  (grep -h "^fill:" $(ROUTE)/finish.log | tail -30; exit 1)
	@grep -h "^finish:\|^fill:" $(ROUTE)/finish.log

# the routed DEF with the GDS's metal fill as its FILLS, the database that sign-off reads
$(ROUTE)/final.def: $(ROUTE)/dvt_chip.gds $(ROUTE)/route.odb flow/fill_def.py
	$(PYTHON_EXE) flow/fill_def.py --gds $(ROUTE)/dvt_chip.gds --def $(ROUTE)/route.def --out $@ > $(ROUTE)/fill_def.log 2>&1 || \
	  (cat $(ROUTE)/fill_def.log; rm -f $@; exit 1)
	@grep -h "^fill_def:" $(ROUTE)/fill_def.log

# the DEF's fill check must fail when a layer's fill is left out
.PHONY: fill-def-bad fill-timing fill-timing-bad fill-margin
fill-def-bad: $(ROUTE)/dvt_chip.gds
	$(PYTHON_EXE) flow/fill_def.py --gds $(ROUTE)/dvt_chip.gds --def $(ROUTE)/route.def --out $(ROUTE)/final_bad.def --bad \
	  > $(ROUTE)/fill_def_bad.log 2>&1; status=$$?; rm -f $(ROUTE)/final_bad.def; grep "FAIL" $(ROUTE)/fill_def_bad.log; \
	  test $$status -ne 0 && grep -q "^fill_def: FAIL no Metal3 fill" $(ROUTE)/fill_def_bad.log

# setup and hold of every mode at the slow and fast corners without the fill, with it, and with it grounded
FILL_TIMING := $(BUILD)/fill_timing
fill-timing: $(ROUTE)/final.def
	FILL_TOOL="$(ROUTE_RUN)" python3 scripts/fill_timing.py --def $(ROUTE)/final.def --out $(FILL_TIMING) --jobs 4

# after sign-off: its slack must hold the loss to the grounded fill as margin
fill-margin:
	python3 scripts/fill_timing.py --out $(FILL_TIMING) --summary --signoff $(SIGNOFF_OUT)/report.json

# the summary must fail on made-up results with a missing, an unparsed, a negative and an unheld figure
fill-timing-bad:
	python3 scripts/fill_timing.py --out tests/cases/fill_timing_bad --summary \
	  --signoff tests/cases/fill_timing_bad/report.json > $(BUILD)/fill_timing_bad.log 2>&1; \
	  status=$$?; grep "FAIL" $(BUILD)/fill_timing_bad.log; test $$status -ne 0 || exit 1; \
	  for check in "no slack line for ground mbist slow" "no result of ground jtag fast" \
	    "func slow: sign-off's setup slack 0.020 ns does not hold" "func fast: hold slack with the fill is negative" \
	    "sign-off has no figure hold_slack_shift_slow"; do \
	    grep -q "^fill_timing: FAIL $$check" $(BUILD)/fill_timing_bad.log || { echo "no FAIL line for $$check"; exit 1; }; \
	  done

# the worst setup path (slow corner) and hold path (fast corner) of each mode, from sign-off's reports
.PHONY: worst-paths worst-paths-bad
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing > runs/worst_paths.rst.new && mv runs/worst_paths.rst.new runs/worst_paths.rst

# it must fail on a folder without the reports
worst-paths-bad:
	python3 scripts/worst_paths.py tests/cases/fill_timing_bad > /dev/null 2> $(BUILD)/worst_paths_bad.log; \
	  status=$$?; cat $(BUILD)/worst_paths_bad.log; test $$status -ne 0 && grep -q "^worst_paths: FAIL .* is missing" $(BUILD)/worst_paths_bad.log

clean-pnr:
	rm -rf $(PNR)/*.odb $(PNR)/*.def $(PNR)/*.sig $(PNR)/*.log

# the final netlist: every chain shifts, and no control output is unknown after reset
scan-flush-routed: $(ROUTE)/route.odb
	SIMULATOR="$(SIMULATOR_RUN)" python3 tests/scan_flush/flush.py --netlist $(ROUTE)/route.v \
	  --chains $(PNR)/scan_chains.txt --out $(ROUTE)/flush

xcheck-routed: $(ROUTE)/route.odb
	SIMULATOR="$(SIMULATOR_RUN) -nospecify" python3 tests/xcheck/xcheck.py --out $(BUILD)/gls/xcheck --netlist $(ROUTE)/route.v

# every stage from the netlist to the GDS, the project's own scripts and the hand-off views on the final layout,
# then the whole sign-off; then the checks that read sign-off's results (fill margin, the views' timing models);
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
OWN_FINAL := scan-flush-routed xcheck-routed gls-bist gls-bist-bad layout-metrics layout-metrics-bad \
  check-floorplan check-floorplan-routed check-floorplan-bad fill-def-bad fill-timing fill-timing-bad \
  tap tap-bad svf-player-bad pins pins-bad views-files integration-timing integration-timing-bad
SIGNOFF_OUT ?= $(BUILD)/signoff/dvt_chip
SIGNOFF_FLAGS ?=
# fifteen fault builds side by side outgrow 48 GB
SIGNOFF_JOBS ?= 8

.PHONY: signoff scan-flush-routed xcheck-routed check-floorplan-routed
signoff: gds
	$(MAKE) -k $(OWN_FINAL); own=$$?; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); verdict=$$?; \
	  $(MAKE) -k fill-margin worst-paths views-check views-bad; margin=$$?; \
	  echo "signoff: own scripts exit $$own, sign-off exit $$verdict, fill margin, worst paths and views exit $$margin"; \
	  test $$own -eq 0 -a $$verdict -eq 0 -a $$margin -eq 0

# hand-off views, pin list, TAP sequences and further checks, one include a subject
include $(sort $(wildcard mk/*.mk))
