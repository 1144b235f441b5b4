# formal equivalence of the mutants argued equivalent in the mutant record
FORMAL_OUT := $(BUILD)/formal
FORMAL_CPUS ?= 12
FORMAL_TIMEOUT ?= 600
FORMAL_PROOFS := $(sort $(patsubst tests/formal/%/proof.ys,%,$(wildcard tests/formal/*/proof.ys)))

.PHONY: formal formal-bad

# $(call formal_run,proof,patch,folder): the tree's RTL against a patched copy
# a time-out or an unproven equivalence cell leaves no success line, so the run fails
define formal_run
rm -rf $(3) && mkdir -p $(3)/mutant && cp -r rtl $(3)/rtl && cp -r rtl $(3)/mutant/rtl && \
  patch -s -p1 -d $(3)/mutant < tests/formal/$(1)/$(2) && cp -r tests/formal/$(1) $(3)/proof && \
  (cd $(3) && timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CPUS) yosys -q -l proof.log proof/proof.ys \
    > yosys.out 2>&1; echo "exit $$?" >> proof.log)
endef

# a proof with a miss.txt beside it is a listed miss: it must still run, and fails the target if it passes
formal:
	@for proof in $(FORMAL_PROOFS); do \
	  $(call formal_run,$$proof,mutant.patch,$(FORMAL_OUT)/$$proof); \
	  if grep -q "Equivalence successfully proven" $(FORMAL_OUT)/$$proof/proof.log && \
	    grep -qx "exit 0" $(FORMAL_OUT)/$$proof/proof.log; then \
	    if [ -f tests/formal/$$proof/miss.txt ]; then \
	      echo "FAIL $$proof: passes, but tests/formal/$$proof/miss.txt lists it as a miss"; failed=1; \
	    else echo "PASS $$proof: $$(grep 'are proven and' $(FORMAL_OUT)/$$proof/proof.log | tail -1 | sed 's/^ *//')"; fi; \
	  elif [ -f tests/formal/$$proof/miss.txt ] && grep -q "^ERROR: Found [0-9]* unproven" $(FORMAL_OUT)/$$proof/proof.log; then \
	    echo "MISS $$proof: $$(grep '^ERROR' $(FORMAL_OUT)/$$proof/proof.log | head -1) (listed: $$(head -1 tests/formal/$$proof/miss.txt))"; \
	  else echo "FAIL $$proof: $$(grep -E '^ERROR|^exit' $(FORMAL_OUT)/$$proof/proof.log | head -1) [$(FORMAL_OUT)/$$proof/proof.log]"; \
	    failed=1; fi; \
	done; test -z "$$failed" && test -n "$(FORMAL_PROOFS)"
	@echo "formal: $(words $(FORMAL_PROOFS)) proofs run, $(words $(wildcard tests/formal/*/miss.txt)) of them listed misses"

# each proof must fail on a mutation that is not equivalent
formal-bad:
	@for proof in $(FORMAL_PROOFS); do \
	  $(call formal_run,$$proof,bad.patch,$(FORMAL_OUT)/bad/$$proof); \
	  if grep -q "^ERROR: Found [0-9]* unproven" $(FORMAL_OUT)/bad/$$proof/proof.log && \
	    ! grep -qx "exit 0" $(FORMAL_OUT)/bad/$$proof/proof.log; then \
	    echo "FAIL $$proof: $$(grep '^ERROR' $(FORMAL_OUT)/bad/$$proof/proof.log | head -1), as it must"; \
	  else echo "BAD $$proof: the broken copy was not refuted [$(FORMAL_OUT)/bad/$$proof/proof.log]"; failed=1; fi; \
	done; test -z "$$failed" && test -n "$(FORMAL_PROOFS)"
	@echo "formal-bad: every proof failed on its broken copy, as it must"
