# Output slot order with both output slots committed and slot 1 the older (tests/slot_order): a bench top
# of its own that reuses the chip bench's drivers, monitors and scoreboard. Pinned to two cores.
#   slot-order      the RTL: port D must send segment 1, then segment 2, then segment 3 after a long io_rst_n,
#                   nothing lost, and the state must have been reached
#   slot-order-bad  a copy of slot_xfer in which both crossings take slot 0 of two committed slots instead of
#                   the older one, which must fail on port D; and the RTL with an io reset that ends before the
#                   commit, which must fail the check that the state was reached
SLOT_ORDER := $(BUILD)/slot_order
SLOT_ORDER_CPUS ?= 11-12
SLOT_ORDER_SIM = taskset -c $(SLOT_ORDER_CPUS) $(SIMULATOR_RUN) --top slot_order_tb --seed 1
SLOT_ORDER_PICK := assign take_slot = (slot_avail == 2'b11) ? older_cons : slot_avail[1];
SLOT_ORDER_MUTANT := assign take_slot = (slot_avail == 2'b11) ? 1'b0 : slot_avail[1];

.PHONY: slot-order slot-order-bad

slot-order:
	mkdir -p $(SLOT_ORDER)
	$(SLOT_ORDER_SIM) -f tests/slot_order/files.f > $(SLOT_ORDER)/rtl.log 2>&1; \
	  grep -E "^BENCH|^  port D after|committed into|first slot taken" $(SLOT_ORDER)/rtl.log; \
	  test "$$(tail -1 $(SLOT_ORDER)/rtl.log)" = "BENCH PASS" || { echo "slot-order: no BENCH PASS on the RTL"; exit 1; }

slot-order-bad:
	rm -rf $(SLOT_ORDER)/bad; mkdir -p $(SLOT_ORDER)/bad
	test "$$(grep -cF "$(SLOT_ORDER_PICK)" rtl/slot_xfer.sv)" = 1 || { echo "slot-order-bad: the slot choice line is not in rtl/slot_xfer.sv"; exit 1; }
	sed 's/? older_cons : slot_avail\[1\];/? 1'"'"'b0 : slot_avail[1];/' \
	  rtl/slot_xfer.sv > $(SLOT_ORDER)/bad/slot_xfer.sv
	test "$$(grep -cF "$(SLOT_ORDER_MUTANT)" $(SLOT_ORDER)/bad/slot_xfer.sv)" = 1 -a \
	  "$$(diff rtl/slot_xfer.sv $(SLOT_ORDER)/bad/slot_xfer.sv | grep -c '^[<>]')" = 2 || \
	  { echo "slot-order-bad: the mutation was not applied to exactly one line"; exit 1; }
	sed 's|^rtl/slot_xfer\.sv$$|$(SLOT_ORDER)/bad/slot_xfer.sv|' tests/slot_order/files.f > $(SLOT_ORDER)/bad/files.f
	test "$$(grep -c '^$(SLOT_ORDER)/bad/slot_xfer\.sv$$' $(SLOT_ORDER)/bad/files.f)" = 1 -a \
	  "$$(grep -c '^rtl/slot_xfer\.sv$$' $(SLOT_ORDER)/bad/files.f)" = 0 || \
	  { echo "slot-order-bad: the file list does not name the mutated copy"; exit 1; }
	$(SLOT_ORDER_SIM) -f $(SLOT_ORDER)/bad/files.f > $(SLOT_ORDER)/bad/mutant.log 2>&1; \
	  line=$$(grep "^BENCH FAIL" $(SLOT_ORDER)/bad/mutant.log); echo "mutant: $${line:-no BENCH FAIL line}"; \
	  echo "$$line" | grep -q "^BENCH FAIL port D: segment 1 item" || { echo "slot-order-bad: the mutant did not fail on port D"; exit 1; }; \
	  ! grep -q "^BENCH PASS" $(SLOT_ORDER)/bad/mutant.log || { echo "slot-order-bad: the mutant passed"; exit 1; }
	sed 's|^rtl/slot_xfer\.sv$$|$(SLOT_ORDER)/bad/slot_xfer.sv|' tb/files.f > $(SLOT_ORDER)/bad/chip_files.f
	test "$$(grep -c '^$(SLOT_ORDER)/bad/slot_xfer\.sv$$' $(SLOT_ORDER)/bad/chip_files.f)" = 1 || \
	  { echo "slot-order-bad: the chip file list does not name the mutated copy"; exit 1; }
	taskset -c $(SLOT_ORDER_CPUS) $(SIMULATOR_RUN) -f $(SLOT_ORDER)/bad/chip_files.f --top dvt_tb --seed 1 +test=io_reset \
	  > $(SLOT_ORDER)/bad/chip_io_reset.log 2>&1; \
	  line=$$(grep "^BENCH FAIL" $(SLOT_ORDER)/bad/chip_io_reset.log); echo "chip bench io_reset: $${line:-no BENCH FAIL line}"; \
	  echo "$$line" | grep -q "^BENCH FAIL port D: segment 1 item" || { echo "slot-order-bad: the chip bench's io_reset did not fail on port D"; exit 1; }; \
	  ! grep -q "^BENCH PASS" $(SLOT_ORDER)/bad/chip_io_reset.log || { echo "slot-order-bad: the chip bench's io_reset passed"; exit 1; }
	$(SLOT_ORDER_SIM) -f tests/slot_order/files.f +short_reset > $(SLOT_ORDER)/bad/short_reset.log 2>&1; \
	  line=$$(grep "^BENCH FAIL" $(SLOT_ORDER)/bad/short_reset.log); echo "short reset: $${line:-no BENCH FAIL line}"; \
	  echo "$$line" | grep -q "^BENCH FAIL slot_order: state not reached" || { echo "slot-order-bad: the short reset did not fail the state check"; exit 1; }; \
	  ! grep -q "^BENCH PASS" $(SLOT_ORDER)/bad/short_reset.log || { echo "slot-order-bad: the short reset passed"; exit 1; }
