# unit benches and mutant kills (make unit, make mutant-kills)
UNIT_OUT := $(BUILD)/unit
UNIT_CPUS ?= 12-14
UNIT_RUN = python3 scripts/unit_runs.py --sim "$(SIMULATOR_RUN)" --random-start "$(SIMULATOR_RANDOM_START)" \
  --cpus $(UNIT_CPUS)
UNIT_BAD := tests/cases/unit_bad
UNIT_BAD_EXPECTATIONS := decode_vld_empty decode_vld_short decode_vld_budget decode_half_empty decode_half_short \
  encfront_empty_events encfront_empty_coef encfront_short refit_empty_rows refit_empty_bytes refit_short_rows \
  refit_short_bytes refit_move_reset_never decode_vld_reset_never
MUTANT_KILLS := $(sort $(wildcard tests/mutants/*/kill.txt))
UNIT_CASES ?= tests/cases
UNIT_GENERATORS := $(sort $(wildcard tests/mutants/*/make_*.py tests/cases/*/make_*.py))
# the generators' folders are compared from their hand-written files alone: the vectors are removed from
# the copy before its generator runs, so that a committed vector file that it no longer writes differs
UNIT_GEN_SRC ?= .
UNIT_GENERATED := \( -name '*.hex' -o -name '*.mem' -o -name '*.exp' \)

.PHONY: unit unit-cases mutant-kills unit-bad

# the committed case files equal what their generators write now
unit-cases:
	rm -rf $(UNIT_OUT)/cases && mkdir -p $(UNIT_OUT)/cases
	cp $(UNIT_CASES)/*_pc.hex $(UNIT_OUT)/cases/
	python3 tests/unit/encfront_cases.py $(UNIT_OUT)/cases > $(UNIT_OUT)/encfront_cases.log
	python3 tests/unit/refit_cases.py $(UNIT_OUT)/cases > $(UNIT_OUT)/refit_cases.log
	diff -rq $(UNIT_CASES)/encfront $(UNIT_OUT)/cases/encfront
	for set in typical dense mixed limits; do diff -rq $(UNIT_CASES)/refit_$$set $(UNIT_OUT)/cases/refit_$$set || exit 1; done
	python3 tests/unit/decode_cases.py $(UNIT_OUT)/cases > $(UNIT_OUT)/decode_cases.log
	for file in decode_dense.mem decode_dense.exp decode_stress.mem decode_stress.exp; do \
	  cmp $(UNIT_CASES)/$$file $(UNIT_OUT)/cases/$$file || exit 1; done
	rm -rf $(UNIT_OUT)/gen && mkdir -p $(UNIT_OUT)/gen/tests && ln -s $(CURDIR)/model $(UNIT_OUT)/gen/model \
	  && ln -s $(CURDIR)/tests/unit $(UNIT_OUT)/gen/tests/unit
	for generator in $(UNIT_GENERATORS); do folder=$$(dirname $$generator); \
	  mkdir -p $(UNIT_OUT)/gen/$$folder && cp -r $(UNIT_GEN_SRC)/$$folder/. $(UNIT_OUT)/gen/$$folder/ && \
	  find $(UNIT_OUT)/gen/$$folder -maxdepth 1 -type f $(UNIT_GENERATED) -delete && \
	  python3 $(UNIT_OUT)/gen/$$generator > /dev/null && diff -rq $(UNIT_GEN_SRC)/$$folder $(UNIT_OUT)/gen/$$folder || exit 1; \
	done
	@echo "unit-cases: the port C, refit and decoder case files and the $(words $(UNIT_GENERATORS)) generated case folders match their generators"

unit: unit-cases
	$(UNIT_RUN) --runs tests/unit/runs.txt --out $(UNIT_OUT)/runs

mutant-kills:
	$(UNIT_RUN) --kills 'tests/mutants/*/kill.txt' --expect-kills $(words $(MUTANT_KILLS)) --out $(UNIT_OUT)/kills

# each check fails on its bad input
unit-bad:
	rm -rf $(UNIT_OUT)/bad && mkdir -p $(UNIT_OUT)/bad/cases
	! $(UNIT_RUN) --runs $(UNIT_BAD)/runs.txt --out $(UNIT_OUT)/bad/runs > $(UNIT_OUT)/bad/runs.log 2>&1
	grep "^FAIL encfront_wrong_events: ERROR" $(UNIT_OUT)/bad/runs.log
	grep "^FAIL infra_cfg_marked: passes, but the list marks it a miss" $(UNIT_OUT)/bad/runs.log
	grep "^FAIL infra_cfg_no_release: ERROR" $(UNIT_OUT)/bad/runs.log
	for run in $(UNIT_BAD_EXPECTATIONS); do grep "^FAIL $$run: FAIL " $(UNIT_OUT)/bad/runs.log || exit 1; done
	! $(UNIT_RUN) --kills '$(UNIT_BAD)/comment_only/kill.txt' --out $(UNIT_OUT)/bad/kills > $(UNIT_OUT)/bad/kills.log 2>&1
	grep "^FAIL comment_only: mutant not killed" $(UNIT_OUT)/bad/kills.log
	! $(UNIT_RUN) --kills '$(UNIT_BAD)/unknown_key/kill.txt' --out $(UNIT_OUT)/bad/keys > $(UNIT_OUT)/bad/keys.log 2>&1
	grep "^FAIL .*unknown_key/kill.txt line 3: not understood" $(UNIT_OUT)/bad/keys.log
	! $(UNIT_RUN) --kills '$(UNIT_BAD)/no_such/kill.txt' --out $(UNIT_OUT)/bad/none > $(UNIT_OUT)/bad/none.log 2>&1
	grep "^FAIL no kill entries match" $(UNIT_OUT)/bad/none.log
	! $(UNIT_RUN) --runs $(UNIT_BAD)/random_start_runs.txt --out $(UNIT_OUT)/bad/random > $(UNIT_OUT)/bad/random.log 2>&1
	grep "^FAIL @random_start=300: needs SEED:MODULE" $(UNIT_OUT)/bad/random.log
	cp -r tests/cases/. $(UNIT_OUT)/bad/cases/
	echo 0 > $(UNIT_OUT)/bad/cases/encfront/tb_errors_events.hex
	! $(MAKE) --no-print-directory unit-cases UNIT_CASES=$(UNIT_OUT)/bad/cases UNIT_OUT=$(UNIT_OUT)/bad/stale \
	  > $(UNIT_OUT)/bad/stale.log 2>&1
	grep "tb_errors_events.hex .*differ" $(UNIT_OUT)/bad/stale.log
	rm -rf $(UNIT_OUT)/bad/gensrc && mkdir -p $(UNIT_OUT)/bad/gensrc/tests && cp -r tests/mutants tests/cases $(UNIT_OUT)/bad/gensrc/tests/
	cp $(UNIT_OUT)/bad/gensrc/tests/cases/decode_overrun/vectors.exp $(UNIT_OUT)/bad/gensrc/tests/cases/decode_overrun/old_vectors.exp
	! $(MAKE) --no-print-directory unit-cases UNIT_GEN_SRC=$(UNIT_OUT)/bad/gensrc UNIT_OUT=$(UNIT_OUT)/bad/orphan \
	  > $(UNIT_OUT)/bad/orphan.log 2>&1
	grep "^Only in .*/decode_overrun: old_vectors.exp" $(UNIT_OUT)/bad/orphan.log
	@echo "unit-bad: every check failed on its bad input, as it must"
