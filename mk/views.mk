# Hand-off views of the routed chip, into build/views (run record: Hand-off views): the GDS, two netlists,
# the LEF abstract, a timing model for each corner, the parasitics with the metal fill, the constraints of
# each mode, the scan chain list, and a MANIFEST that also lists the pin list (mk/pins.mk) and the TAP
# sequences (mk/tap.mk). They read the layout in build/route as it stands (make gds makes it, final.def
# included) and rebuild none of it; a missing input stops them. Each view is remade when the content of its
# inputs changes (signatures in build/views/work, as the stages'). Layout-tool sessions run on cores 8 to 11
# with at most four threads (flow/views/views_common.tcl).

VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_DB ?= $(ROUTE)/route.odb
# the routed DEF with the GDS's metal fill as FILLS (make gds): the views' parasitics carry the fill
VIEWS_DEF ?= $(ROUTE)/final.def
# the extraction must find fill in the DEF (1) where it is the final one
VIEWS_FILLED ?= $(if $(filter $(ROUTE)/final.def,$(VIEWS_DEF)),1,0)
VIEWS_GDS ?= $(ROUTE)/dvt_chip.gds
VIEWS_CPUS ?= 8-11
VIEWS_THREADS ?= 4
VIEWS_RUN = taskset -c $(VIEWS_CPUS) $(LAYOUT_RUN)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift capture mbist jtag
VIEWS_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CDL := $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(PLATFORM_DIR)/cdl/sg13g2_io.cdl
VIEWS_CELL_LEF := $(filter-out %/sg13g2_tech.lef,$(ROUTE_LEF))
VIEWS_SIGNOFF := $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C
# the two binding Liberty checks compare a model with flat timing of the same parasitics, so that the model's
# abstraction alone is left: 0.02 ns (the run record Hand-off views gives the reasons)
VIEWS_MODEL_TOLERANCE ?= 0.02
VIEWS_FLAT_TOLERANCE ?= $(VIEWS_MODEL_TOLERANCE)
views_flat = $(VIEWS_WORK)/flat_filled/$(1)
VIEWS_FLAT := $(call views_flat,slow_1p08V_125C)
VIEWS_SIGNOFF_FILES = $(VIEWS_SIGNOFF)/sta.tsv $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
VIEWS_ENV = VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DB=$(VIEWS_DB) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_STAMP = $(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS) --stamp

# parasitics of each corner, as sign-off times them: maximum RC at the slow corner, minimum at the fast one
views_rc_slow_1p08V_125C := max
views_rc_typ_1p20V_25C := nom
views_rc_fast_1p32V_m40C := min

# the pads' Liberty of each corner, as flow/views/views_common.tcl reads it, for the supply voltages
views_io_slow_1p08V_125C := slow_1p08V_3p0V_125C
views_io_typ_1p20V_25C := typ_1p2V_3p3V_25C
views_io_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
views_pads = $(firstword $(wildcard $(PLATFORM_DIR)/lib/sg13g2_io_$(views_io_$(1)).lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_$(views_io_$(1)).lib) $(PLATFORM_DIR)/lib/sg13g2_io_$(views_io_$(1)).lib)

VIEWS_FILES := $(VIEWS)/dvt_chip.gds $(VIEWS)/dvt_chip.v $(VIEWS)/dvt_chip.pg.v $(VIEWS)/dvt_chip.lef \
  $(foreach rc,max nom min,$(VIEWS)/dvt_chip_$(rc).spef) $(VIEWS)/func_models.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/dvt_chip_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/dvt_chip_$(mode).sdc) $(VIEWS)/dvt_chip_scan.txt

.PHONY: views views-files views-check views-bad views-inputs views-signoff-inputs views-pins views-tap

views: views-files views-check

views-files: $(VIEWS_FILES) views-pins views-tap
	$(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS) --inputs $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS) \
	  --expected pins.csv 'tap/*.svf'

# the layout as make gds leaves it; make views makes none of it
views-inputs:
	@for file in $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: FAIL $$file is missing; make views reads the layout and does not make it (make gds)"; exit 1; }; \
	done
	@$(if $(filter $(ROUTE)/final.def,$(VIEWS_DEF)),for file in $(ROUTE)/route.def $(VIEWS_GDS); do \
	  test ! $$file -nt $(VIEWS_DEF) || { echo "views: FAIL $(VIEWS_DEF) is older than $$file; make gds remakes it"; exit 1; }; \
	done,true)

# sign-off's last run, for the Liberty checks
views-signoff-inputs:
	@for file in $(VIEWS_SIGNOFF_FILES); do \
	  test -f $$file || { echo "views: FAIL $$file is missing; the Liberty checks compare with sign-off's last run (make signoff)"; exit 1; }; \
	done

# the pin list of mk/pins.mk. Its rule names the routed database, and make would bring the layout's stages
# before it up to date; a second make reads flow/views/hold_layout.mk after the Makefile, which takes the
# database as a file without prerequisites, so that the list is made anew where the database is newer and
# no stage is remade
views-pins: views-inputs
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f flow/views/hold_layout.mk pins
	@stamp=$(VIEWS_WORK)/stamps/pins.csv.commit; test -f $$stamp -a ! $(VIEWS)/pins.csv -nt $$stamp || $(VIEWS_STAMP) $(VIEWS)/pins.csv

# the TAP sequences of mk/tap.mk, written anew on each run
views-tap: tap
	@for file in $(VIEWS)/tap/*.svf; do $(VIEWS_STAMP) $$file || exit 1; done

# inputs of each view, by content; files outside build/views are read as they are, never remade here
views_common := mk/views.mk flow/views/views_common.tcl
views_gds_inputs = mk/views.mk $(VIEWS_GDS)
views_netlist_inputs = $(views_common) flow/views/views_netlist.tcl $(VIEWS_DB) $(VIEWS_CDL)
views_lef_inputs = $(views_common) flow/views/views_lef.tcl scripts/views_lef.py $(VIEWS_DB) $(VIEWS_DEF)
views_spef_inputs = $(views_common) flow/views/views_spef.tcl scripts/views_spef.py $(VIEWS_DEF) $(ROUTE_LEF) $(VIEWS_RULES)
views_models_sdc_inputs = mk/views.mk scripts/views_sdc_strip.py $(CONSTRAINTS)
views_scan_inputs = mk/views.mk scripts/views_scan.py $(VIEWS)/dvt_chip.v $(VIEWS_WORK)/clocks_shift.txt \
  $(VIEWS)/dvt_chip_shift.sdc $(PNR)/scan_chains.txt doc/test.rst $(VIEWS_CELL_LEF)
$(foreach corner,$(VIEWS_CORNERS),$(eval views_lib_$(corner)_inputs = $(views_common) flow/views/views_lib.tcl $(VIEWS_DB) \
  $(VIEWS)/dvt_chip_$(views_rc_$(corner)).spef $(VIEWS)/func_models.sdc))
$(foreach corner,$(VIEWS_CORNERS),$(eval views_flat_$(corner)_inputs = $(views_common) flow/views/views_flat.tcl $(VIEWS_DB) \
  $(VIEWS)/dvt_chip_$(views_rc_$(corner)).spef $(VIEWS)/func_models.sdc))
$(foreach mode,$(VIEWS_MODES),$(eval views_sdc_$(mode)_inputs = $(views_common) flow/views/views_sdc.tcl $(VIEWS_DB) $(CONSTRAINTS)))

# views that other views are made from must be up to date before their signature is taken
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_WORK)/views_lib_$(corner).sig: $(VIEWS)/dvt_chip_$(views_rc_$(corner)).spef $(VIEWS)/func_models.sdc))
$(VIEWS_WORK)/views_scan.sig: $(VIEWS)/dvt_chip.v $(VIEWS)/dvt_chip_shift.sdc $(VIEWS_WORK)/clocks_shift.txt
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_WORK)/views_flat_$(corner).sig: $(VIEWS)/dvt_chip_$(views_rc_$(corner)).spef $(VIEWS)/func_models.sdc))

# a missing input stops the build
$(VIEWS_WORK)/%.sig: FORCE views-inputs
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.list || { rm -f $@.list; echo "views: an input of $* is missing"; exit 1; }
	@{ cat $@.list; echo "$($*_inputs)"; } | sha256sum > $@.new; rm -f $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# 1. the final GDS, copied
$(VIEWS)/dvt_chip.gds: $(VIEWS_WORK)/views_gds.sig
	cp $(VIEWS_GDS) $@
	$(VIEWS_STAMP) $@

# 2. netlists: without physical-only cells, and with supplies and every cell that holds devices
$(VIEWS)/dvt_chip.v $(VIEWS)/dvt_chip.pg.v &: $(VIEWS_WORK)/views_netlist.sig
	$(VIEWS_ENV) VIEWS_CDL="$(VIEWS_CDL)" $(VIEWS_RUN) flow/views/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 || \
	  (tail -20 $(VIEWS_WORK)/netlist.log; exit 1)
	@grep -h "^views_netlist:" $(VIEWS_WORK)/netlist.log
	$(VIEWS_STAMP) $(VIEWS)/dvt_chip.v && $(VIEWS_STAMP) $(VIEWS)/dvt_chip.pg.v

# 3. the abstract: die, pads as pins on TopMetal2, the rest blocked
$(VIEWS)/dvt_chip.lef: $(VIEWS_WORK)/views_lef.sig
	$(VIEWS_ENV) $(VIEWS_RUN) flow/views/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || (tail -20 $(VIEWS_WORK)/lef.log; exit 1)
	$(PYTHON_EXE) scripts/views_lef.py $(VIEWS_WORK)/abstract.lef $@ --def $(VIEWS_DEF)
	$(VIEWS_STAMP) $@

# 5. parasitics of the final DEF with its fill: one nominal extraction by the layout tool with sign-off's rules and
# via resistances, scaled to maximum and minimum RC as sign-off does
$(VIEWS)/dvt_chip_max.spef $(VIEWS)/dvt_chip_nom.spef $(VIEWS)/dvt_chip_min.spef &: $(VIEWS_WORK)/views_spef.sig
	$(VIEWS_ENV) VIEWS_DEF=$(VIEWS_DEF) VIEWS_FILLED=$(VIEWS_FILLED) VIEWS_LEF="$(ROUTE_LEF)" VIEWS_RULES=$(VIEWS_RULES) \
	  $(VIEWS_RUN) flow/views/views_spef.tcl \
	  > $(VIEWS_WORK)/spef.log 2>&1 || (tail -20 $(VIEWS_WORK)/spef.log; exit 1)
	@grep -h "^views_spef:" $(VIEWS_WORK)/spef.log
	$(PYTHON_EXE) scripts/views_spef.py $(VIEWS_WORK)/nominal.spef $(VIEWS)
	rm -f $(VIEWS_WORK)/nominal.spef
	for rc in max nom min; do $(VIEWS_STAMP) $(VIEWS)/dvt_chip_$$rc.spef || exit 1; done

# 4. timing models, one corner a session, from the functional constraints without driving cells
$(VIEWS)/func_models.sdc: $(VIEWS_WORK)/views_models_sdc.sig
	$(PYTHON_EXE) scripts/views_sdc_strip.py constraints/func.sdc $@
	$(VIEWS_STAMP) $@

$(VIEWS)/dvt_chip_%.lib: $(VIEWS_WORK)/views_lib_%.sig
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS)/dvt_chip_$(views_rc_$*).spef VIEWS_SDC=$(VIEWS)/func_models.sdc \
	  $(VIEWS_RUN) flow/views/views_lib.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/lib_$*.log; exit 1)
	@grep -h "^views_lib:" $(VIEWS_WORK)/lib_$*.log
	$(VIEWS_STAMP) $@

# 6. each mode's constraints as sign-off reads them, with the registers' clocks in that mode
$(VIEWS)/dvt_chip_%.sdc: $(VIEWS_WORK)/views_sdc_%.sig
	$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_RUN) flow/views/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || \
	  (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	@grep -h "^views_sdc:" $(VIEWS_WORK)/sdc_$*.log
	$(VIEWS_STAMP) $(VIEWS)/dvt_chip_$*.sdc

# written by the same session, after the SDC
$(VIEWS_WORK)/clocks_%.txt: $(VIEWS)/dvt_chip_%.sdc
	@test -f $@ || { echo "views: $@ was not written with $<"; exit 1; }

# 7. scan chains traced on the netlist, against the stitch's list, with the test-mode setup
$(VIEWS)/dvt_chip_scan.txt: $(VIEWS_WORK)/views_scan.sig
	$(PYTHON_EXE) scripts/views_scan.py --netlist $(VIEWS)/dvt_chip.v --lef $(VIEWS_CELL_LEF) --clocks $(VIEWS_WORK)/clocks_shift.txt \
	  --listed $(PNR)/scan_chains.txt --spec doc/test.rst --sdc $(VIEWS)/dvt_chip_shift.sdc --out $(VIEWS_WORK)/scan.txt \
	  > $(VIEWS_WORK)/scan.log 2>&1; status=$$?; grep -E "^(FAIL|NOTE)|^views_scan:" $(VIEWS_WORK)/scan.log; test $$status -eq 0
	mv $(VIEWS_WORK)/scan.txt $@
	$(VIEWS_STAMP) $@

# Liberty checks of the models, func mode, at the pins (scripts/views_check_lib.py), each a model against
# flat timing of the same parasitics, where only the model's abstraction differs:
#  (a) binding: a slow model written the same way from sign-off's own slow parasitics, which leave out the
#      fill and the 70 nets from bond pad to pad cell as sign-off's timing does, against sign-off's flat
#      timing of its last run;
#  (b) binding, each corner: the delivered model (that corner's filled SPEF) against flat timing of the same
#      SPEF in the layout tool, one corner a session (flow/views/views_flat.tcl), and the model's supply
#      voltages against the corner's pad Liberty;
#  (c) reported, not judged: the delivered slow model against sign-off's figures, the difference split into
#      the model's part (b) and the part between the two flat runs: the fill, which sign-off's extraction
#      leaves out, and the two extractors' difference.
# All run; the target fails where (a) or (b) fails or a figure of any is missing.
views_check_corner = echo "views-check (b) $(1): the delivered model against flat timing of the filled parasitics in the layout tool"; \
  $(PYTHON_EXE) scripts/views_check_lib.py --lib $(VIEWS)/dvt_chip_$(1).lib --facts $(call views_flat,$(1)) \
    --name "the layout tool's flat timing, filled SPEF" --label "Filled flat" --pads $(call views_pads,$(1)) \
    --tolerance $(VIEWS_FLAT_TOLERANCE) --tolerance-pct 0 --table $(VIEWS_WORK)/liberty_check_flat_$(1).rst || status=1;
views-check: $(VIEWS)/dvt_chip_slow_1p08V_125C.lib $(VIEWS_WORK)/model_signoff_rc.lib \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/dvt_chip_$(corner).lib $(call views_flat,$(corner))/sta.tsv) views-signoff-inputs
	@status=0; \
	echo "views-check (a): the model from sign-off's parasitics against sign-off's flat timing"; \
	$(PYTHON_EXE) scripts/views_check_lib.py --lib $(VIEWS_WORK)/model_signoff_rc.lib --facts $(VIEWS_SIGNOFF) \
	  --per-endpoint --name "sign-off's flat timing" --label "Sign-off flat" --report $(SIGNOFF_OUT)/report.json \
	  --tolerance $(VIEWS_MODEL_TOLERANCE) --tolerance-pct 0 \
	  --table $(VIEWS_WORK)/liberty_check_signoff_rc.rst || status=1; \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check_corner,$(corner))) \
	echo "views-check (c), reported: the delivered model against sign-off's flat timing, which has no fill"; \
	$(PYTHON_EXE) scripts/views_check_lib.py --lib $< --facts $(VIEWS_SIGNOFF) --per-endpoint --name "sign-off's flat timing" \
	  --label "Sign-off flat" --report $(SIGNOFF_OUT)/report.json --report-only --split $(VIEWS_FLAT) \
	  --split-name "the layout tool's flat timing of the filled SPEF" --split-label "Filled flat" \
	  --table $(VIEWS_WORK)/liberty_fill_effect.rst || status=1; \
	exit $$status

views_model_rc_inputs = $(views_common) flow/views/views_lib.tcl $(VIEWS_DB) $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  $(VIEWS)/func_models.sdc
$(VIEWS_WORK)/views_model_rc.sig: $(VIEWS)/func_models.sdc views-signoff-inputs
$(VIEWS_WORK)/model_signoff_rc.lib: $(VIEWS_WORK)/views_model_rc.sig
	$(VIEWS_ENV) VIEWS_CORNER=slow_1p08V_125C VIEWS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef VIEWS_SDC=$(VIEWS)/func_models.sdc \
	  VIEWS_LIB=$@ VIEWS_PORT_NETS_BARE=1 $(VIEWS_RUN) flow/views/views_lib.tcl > $(VIEWS_WORK)/model_signoff_rc.log 2>&1 || \
	  (tail -20 $(VIEWS_WORK)/model_signoff_rc.log; exit 1)

# flat timing of each delivered model's own inputs
$(call views_flat,%)/sta.tsv: $(VIEWS_WORK)/views_flat_%.sig
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS)/dvt_chip_$(views_rc_$*).spef VIEWS_SDC=$(VIEWS)/func_models.sdc \
	  VIEWS_FACTS=$@ $(VIEWS_RUN) flow/views/views_flat.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/flat_$*.log; exit 1)
	@grep -h "^views_flat:" $(VIEWS_WORK)/flat_$*.log

# the checks must fail. Liberty checks (a) and (b): a copy of each check's model with a lost arc, a word in a
# table and an arc 1 ns late; (a) on sign-off figures with a hold slack cut out (tests/cases/views_bad); (b) on
# the flat run's facts with a hold slack cut out, with the last line cut off, and in pF; (c) on the cut sign-off
# figures. (b) at the typical and fast corners: each model with the three faults, the fast run's facts without
# pc_valid's hold slack and jtag_tdo's output hold slack, the typical model against the fast run; the supplies
# of each model with IOVDD at the core voltage, of the fast model without IOVDD's voltage and against a pad
# Liberty that does not exist. Then a chain list with two flops swapped; a pad count that is not the layout's;
# the extraction of a DEF without fill where fill is expected; a missing and an outdated final DEF; a manifest
# missing a file.
VIEWS_BAD_LIB = $(PYTHON_EXE) scripts/views_check_lib.py --tolerance $(VIEWS_MODEL_TOLERANCE) --tolerance-pct 0
define views_bad_corner
$(PYTHON_EXE) scripts/views_check_lib.py --lib $(VIEWS)/dvt_chip_$(1).lib --make-bad $(VIEWS_WORK)/bad_$(1).lib
$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/bad_$(1).lib --facts $(call views_flat,$(1)) --name "flat, layout tool" \
  > $(VIEWS_WORK)/bad_b_lib_$(1).log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_b_lib_$(1).log; \
  test $$status -ne 0 && $(call views_bad_three,$(VIEWS_WORK)/bad_b_lib_$(1).log)

endef

define views_bad_supply
core=$$(sed -n 's/^ *nom_voltage : \([0-9.]*\);$$/\1/p' $(VIEWS)/dvt_chip_$(1).lib); test -n "$$core" && \
  sed "s/voltage_map(\"IOVDD\", [0-9.]*)/voltage_map(\"IOVDD\", $$core)/" $(VIEWS)/dvt_chip_$(1).lib > $(VIEWS_WORK)/bad_core_$(1).lib
$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/bad_core_$(1).lib --facts $(call views_flat,$(1)) --name "flat, layout tool" \
  --pads $(call views_pads,$(1)) > $(VIEWS_WORK)/bad_core_$(1).log 2>&1; status=$$?; grep -E "^FAIL |supplies against" \
  $(VIEWS_WORK)/bad_core_$(1).log; test $$status -ne 0 && grep -q "^FAIL supply IOVDD: the model maps 1\.[0-9]* V, " \
  $(VIEWS_WORK)/bad_core_$(1).log

endef

views_bad_three = grep -q "^FAIL pa_valid setup (io_clk): the model has 0 setup_rising arcs" $(1) && \
  grep -q "^FAIL pc_data\[0\] hold .*not a number" $(1) && \
  grep -q "^FAIL jtag_tdo clock-to-out .*difference +1\.[0-9]* ns, allowed 0\.020" $(1)
views-bad: $(VIEWS)/dvt_chip_slow_1p08V_125C.lib $(VIEWS_WORK)/model_signoff_rc.lib \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/dvt_chip_$(corner).lib $(call views_flat,$(corner))/sta.tsv) \
  $(VIEWS)/dvt_chip_scan.txt $(VIEWS)/dvt_chip.lef views-signoff-inputs
	$(PYTHON_EXE) scripts/views_check_lib.py --lib $(VIEWS_WORK)/model_signoff_rc.lib --make-bad $(VIEWS_WORK)/bad_signoff_rc.lib
	$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/bad_signoff_rc.lib --facts $(VIEWS_SIGNOFF) --name sign-off \
	  > $(VIEWS_WORK)/bad_a_lib.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_a_lib.log; \
	  test $$status -ne 0 && $(call views_bad_three,$(VIEWS_WORK)/bad_a_lib.log)
	$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/model_signoff_rc.lib --facts tests/cases/views_bad --name sign-off \
	  > $(VIEWS_WORK)/bad_a_facts.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_a_facts.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid" $(VIEWS_WORK)/bad_a_facts.log
	@mkdir -p $(VIEWS_WORK)/bad_signoff
	grep -v -P '^slack\t.*\tpc_valid$$' $(VIEWS_SIGNOFF)/sta.tsv > $(VIEWS_WORK)/bad_signoff/cut.tsv
	$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/model_signoff_rc.lib --facts $(VIEWS_WORK)/bad_signoff/cut.tsv --per-endpoint \
	  --name sign-off > $(VIEWS_WORK)/bad_a_cut.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_a_cut.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid" $(VIEWS_WORK)/bad_a_cut.log
	$(PYTHON_EXE) scripts/views_check_lib.py --lib $< --make-bad $(VIEWS_WORK)/bad.lib
	$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/bad.lib --facts $(VIEWS_FLAT) --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_b_lib.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_b_lib.log; \
	  test $$status -ne 0 && $(call views_bad_three,$(VIEWS_WORK)/bad_b_lib.log)
	@mkdir -p $(VIEWS_WORK)/bad_flat
	grep -v -P '^slack\tmin\thold\t.*\tpc_valid$$' $(VIEWS_FLAT)/sta.tsv > $(VIEWS_WORK)/bad_flat/cut.tsv
	$(VIEWS_BAD_LIB) --lib $< --facts $(VIEWS_WORK)/bad_flat/cut.tsv --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_b_cut.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_b_cut.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid" $(VIEWS_WORK)/bad_b_cut.log
	sed '$$d' $(VIEWS_FLAT)/sta.tsv > $(VIEWS_WORK)/bad_flat/unended.tsv
	$(VIEWS_BAD_LIB) --lib $< --facts $(VIEWS_WORK)/bad_flat/unended.tsv --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_b_end.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad_b_end.log; \
	  test $$status -ne 0 && grep -q "^FAIL the facts of flat, layout tool cannot be read: .* has no 'end' line" $(VIEWS_WORK)/bad_b_end.log
	sed 's/^\(sdc\tset_cmd_units\t.*\)1fF/\11pF/' $(VIEWS_FLAT)/sta.tsv > $(VIEWS_WORK)/bad_flat/pf.tsv
	$(VIEWS_BAD_LIB) --lib $< --facts $(VIEWS_WORK)/bad_flat/pf.tsv --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_b_units.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad_b_units.log; \
	  test $$status -ne 0 && grep -q "^FAIL .*not understood (units 1ns and 1pF, not 1ns and 1fF)" $(VIEWS_WORK)/bad_b_units.log
	$(PYTHON_EXE) scripts/views_check_lib.py --lib $< --facts tests/cases/views_bad --name sign-off --report-only \
	  --split $(VIEWS_FLAT) > $(VIEWS_WORK)/bad_c.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_c.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid" $(VIEWS_WORK)/bad_c.log
	$(foreach corner,$(filter-out slow_1p08V_125C,$(VIEWS_CORNERS)),$(call views_bad_corner,$(corner)))
	@mkdir -p $(VIEWS_WORK)/bad_fast
	grep -v -P '^slack\tmin\t(hold\t.*\tpc_valid|output hold\t.*\tjtag_tdo\t.*)$$' \
	  $(call views_flat,fast_1p32V_m40C)/sta.tsv > $(VIEWS_WORK)/bad_fast/cut.tsv
	$(VIEWS_BAD_LIB) --lib $(VIEWS)/dvt_chip_fast_1p32V_m40C.lib --facts $(VIEWS_WORK)/bad_fast/cut.tsv --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_fast_cut.log 2>&1; status=$$?; grep -E "^FAIL |^views_check_lib:" $(VIEWS_WORK)/bad_fast_cut.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid" $(VIEWS_WORK)/bad_fast_cut.log && \
	  grep -q "^FAIL jtag_tdo clock-to-out, shortest (?): the flat run holds no output hold slack of jtag_tdo" $(VIEWS_WORK)/bad_fast_cut.log
	$(VIEWS_BAD_LIB) --lib $(VIEWS)/dvt_chip_typ_1p20V_25C.lib --facts $(call views_flat,fast_1p32V_m40C) --name "flat, layout tool" \
	  > $(VIEWS_WORK)/bad_fast_corner.log 2>&1; status=$$?; grep -E "^FAIL .*(hold|shortest)|^views_check_lib:" $(VIEWS_WORK)/bad_fast_corner.log; \
	  test $$status -ne 0 && grep -q "^FAIL pc_valid hold (io_clk): .*difference +0\.[0-9]* ns, allowed 0\.020" $(VIEWS_WORK)/bad_fast_corner.log && \
	  grep -q "^FAIL jtag_tdo clock-to-out, shortest (jtag_tck): .*difference +1\.[0-9]* ns, allowed 0\.020" $(VIEWS_WORK)/bad_fast_corner.log
	$(foreach corner,$(VIEWS_CORNERS),$(call views_bad_supply,$(corner)))
	grep -v 'voltage_map("IOVDD"' $(VIEWS)/dvt_chip_fast_1p32V_m40C.lib > $(VIEWS_WORK)/bad_unmapped.lib
	$(VIEWS_BAD_LIB) --lib $(VIEWS_WORK)/bad_unmapped.lib --facts $(call views_flat,fast_1p32V_m40C) --name "flat, layout tool" \
	  --pads $(call views_pads,fast_1p32V_m40C) > $(VIEWS_WORK)/bad_unmapped.log 2>&1; status=$$?; \
	  grep -E "^FAIL |supplies against" $(VIEWS_WORK)/bad_unmapped.log; \
	  test $$status -ne 0 && grep -q "^FAIL supply IOVDD: the model maps no voltage to IOVDD" $(VIEWS_WORK)/bad_unmapped.log
	$(VIEWS_BAD_LIB) --lib $(VIEWS)/dvt_chip_fast_1p32V_m40C.lib --facts $(call views_flat,fast_1p32V_m40C) --name "flat, layout tool" \
	  --pads $(VIEWS_WORK)/bad_fast/no_such_pads.lib > $(VIEWS_WORK)/bad_no_pads.log 2>&1; status=$$?; \
	  grep -E "^FAIL |supplies against" $(VIEWS_WORK)/bad_no_pads.log; \
	  test $$status -ne 0 && grep -q "^FAIL supplies: the pad Liberty .*no_such_pads.lib cannot be read" $(VIEWS_WORK)/bad_no_pads.log
	sed '5{h;d};6{G}' $(PNR)/scan_chains.txt > $(VIEWS_WORK)/bad_chains.txt
	$(PYTHON_EXE) scripts/views_scan.py --netlist $(VIEWS)/dvt_chip.v --lef $(VIEWS_CELL_LEF) --clocks $(VIEWS_WORK)/clocks_shift.txt \
	  --listed $(VIEWS_WORK)/bad_chains.txt --spec doc/test.rst --sdc $(VIEWS)/dvt_chip_shift.sdc --out $(VIEWS_WORK)/bad_scan.txt \
	  > $(VIEWS_WORK)/bad_scan.log 2>&1; status=$$?; grep -E "^FAIL|^views_scan:" $(VIEWS_WORK)/bad_scan.log; \
	  test $$status -ne 0 && grep -q "^FAIL chain 0: the netlist's chain" $(VIEWS_WORK)/bad_scan.log
	$(PYTHON_EXE) scripts/views_lef.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/bad.lef --def $(VIEWS_DEF) --pads 91 \
	  > $(VIEWS_WORK)/bad_lef.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad_lef.log; \
	  test $$status -ne 0 && grep -q "90 pad rectangles on TopMetal2, 91 expected" $(VIEWS_WORK)/bad_lef.log
	$(VIEWS_ENV) VIEWS_DEF=$(ROUTE)/route.def VIEWS_FILLED=1 VIEWS_LEF="$(ROUTE_LEF)" VIEWS_RULES=$(VIEWS_RULES) \
	  $(VIEWS_RUN) flow/views/views_spef.tcl > $(VIEWS_WORK)/bad_spef.log 2>&1; status=$$?; grep "views: FAIL" $(VIEWS_WORK)/bad_spef.log; \
	  test $$status -ne 0 && grep -q "views: FAIL $(ROUTE)/route.def holds no fill" $(VIEWS_WORK)/bad_spef.log
	@rm -rf $(VIEWS_WORK)/bad_route; mkdir -p $(VIEWS_WORK)/bad_route
	$(MAKE) --no-print-directory views-inputs VIEWS_DEF=$(VIEWS_WORK)/bad_route/no_such.def > $(VIEWS_WORK)/bad_inputs.log 2>&1; \
	  status=$$?; grep "views: FAIL" $(VIEWS_WORK)/bad_inputs.log; \
	  test $$status -ne 0 && grep -q "views: FAIL $(VIEWS_WORK)/bad_route/no_such.def is missing" $(VIEWS_WORK)/bad_inputs.log
	touch -d '2000-01-01' $(VIEWS_WORK)/bad_route/final.def; touch $(addprefix $(VIEWS_WORK)/bad_route/,route.odb route.def dvt_chip.gds)
	$(MAKE) --no-print-directory views-inputs ROUTE=$(VIEWS_WORK)/bad_route > $(VIEWS_WORK)/bad_old.log 2>&1; \
	  status=$$?; grep "views: FAIL" $(VIEWS_WORK)/bad_old.log; \
	  test $$status -ne 0 && grep -q "views: FAIL $(VIEWS_WORK)/bad_route/final.def is older than $(VIEWS_WORK)/bad_route/route.def" \
	  $(VIEWS_WORK)/bad_old.log
	$(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS) --manifest $(VIEWS_WORK)/bad_manifest --expected pins.csv 'tap/*.svf' \
	  'tap/no_such*.svf' > $(VIEWS_WORK)/bad_manifest.log 2>&1; status=$$?; cat $(VIEWS_WORK)/bad_manifest.log; \
	  test $$status -ne 0 -a ! -e $(VIEWS_WORK)/bad_manifest && grep -q "^FAIL tap/no_such\*.svf: expected, none found" $(VIEWS_WORK)/bad_manifest.log
	@echo "views-bad: every check failed on its bad input, as it must"

# the port timing table of the integration notes, from the timing models; it must fail on each bad model
.PHONY: integration-timing integration-timing-bad
integration-timing:
	python3 scripts/integration_timing.py --views $(VIEWS)

integration-timing-bad:
	python3 scripts/integration_timing.py --views $(VIEWS) --bad
