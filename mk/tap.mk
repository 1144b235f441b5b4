# TAP sequences in Serial Vector Format (IEEE 1149.1 SVF) for testers and boards, written by scripts/gen_svf.py
# from the instruction codes and register lengths that it holds and checks against the test access port
# description. tap/*.svf are the committed copies, which the gate-level BIST run (gls-bist) plays.
.PHONY: tap tap-bad
TAP_VIEWS := $(BUILD)/views/tap
TAP_BAD := $(BUILD)/tap_bad

tap:
	rm -rf $(TAP_VIEWS)
	python3 scripts/gen_svf.py --out $(TAP_VIEWS)

# the generator must write nothing and fail on a description that differs from its figures (each compare
# once), on a document without the description's sections, and on a missing description
tap-bad:
	@rm -rf $(TAP_BAD); mkdir -p $(TAP_BAD)
	sed -e 's/It has a 4-bit instruction register/It has a 5-bit instruction register/' \
	  -e 's/captures 0001 in Capture-IR/captures 0011 in Capture-IR/' \
	  -e 's/The identification code is 0x1D7C2001/The identification code is 0x1D7C2003/' \
	  -e 's/A run takes about 13,400 core_clk/A run takes about 13,500 core_clk/' \
	  -e 's/^   \* - 0x9$$/   * - 0xB/' -e 's/^     - 2$$/     - two/' \
	  -e 's/^   \* - 14:3$$/   * - 13:3/' -e 's/``u_coef1``/``u_coef2``/' doc/tap.rst > $(TAP_BAD)/tap.rst
	python3 scripts/gen_svf.py --doc $(TAP_BAD)/tap.rst --out $(TAP_BAD)/svf > $(TAP_BAD)/differs.log 2>&1; \
	  status=$$?; cat $(TAP_BAD)/differs.log; test $$status -ne 0 -a ! -e $(TAP_BAD)/svf || exit 1; \
	  for check in "instruction register of 5 bits, here 4" "Capture-IR gives 0011, here 0001" \
	    "identification code 0x1D7C2003, here 0x1D7C2001" "a BIST run of 13,500 core_clk cycles, here 13,400" \
	    "instruction row ['0x8', 'BIST_CTRL', 'two'] not understood" \
	    "instruction BIST_STATUS: code 0xB, length 15 in the description, code 0x9, length 15 here" \
	    "BIST_STATUS bits 14:3: 'absent' in the description, 'One fail bit' here" \
	    "fail bit 11: u_coef2 in the description, u_coef1 here"; do \
	    grep -qF "$$check" $(TAP_BAD)/differs.log || { echo "tap-bad: no FAIL line for: $$check"; exit 1; }; \
	  done
	python3 scripts/gen_svf.py --doc doc/floorplan.rst --out $(TAP_BAD)/svf > $(TAP_BAD)/other.log 2>&1; \
	  status=$$?; cat $(TAP_BAD)/other.log; test $$status -ne 0 -a ! -e $(TAP_BAD)/svf || exit 1; \
	  for check in "no instruction register length found" "no Capture-IR value found" "no identification code found" \
	    "no BIST run time found" 'no section "Instructions"' 'no section "Data registers"'; do \
	    grep -qF "$$check" $(TAP_BAD)/other.log || { echo "tap-bad: no FAIL line for: $$check"; exit 1; }; \
	  done
	python3 scripts/gen_svf.py --doc $(TAP_BAD)/no_such.rst --out $(TAP_BAD)/svf > $(TAP_BAD)/missing.log 2>&1; \
	  status=$$?; cat $(TAP_BAD)/missing.log; test $$status -ne 0 -a ! -e $(TAP_BAD)/svf && \
	  grep -q "^FAIL gen_svf: the description .* is missing" $(TAP_BAD)/missing.log

# the bench's SVF player alone, without the chip (a second or so): it must play every file of tap/ whole, and
# must report, and not play, each statement and file of the bad cases in tests/cases/svf_bad
.PHONY: svf-player-bad
svf-player-bad:
	SIMULATOR="$(SIMULATOR_RUN)" python3 tests/gls_bist/svf_player_test.py --out $(BUILD)/gls_bist/player
