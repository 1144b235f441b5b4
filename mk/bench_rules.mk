# Checks of the interface rules where requests meet (interface chapter): the chip bench's directed run
# and the run that holds both output slots, on the RTL, and each rule check of the bench seen to fail
# once on an input that breaks its rule on purpose. Pinned to two cores.
BENCH_RULES := $(BUILD)/bench_rules
BENCH_RULES_CPUS ?= 11-12
BENCH_RULES_SIM = taskset -c $(BENCH_RULES_CPUS) $(SIMULATOR_RUN) -f tb/files.f --top dvt_tb --seed 1

# run, option, text that the failing line must hold
BENCH_RULES_BAD := \
  iface:bad_withdraw:port.D:.segment \
  iface:bad_boundary:pa_ready.low.at \
  iface:bad_pd_gap:pd_valid.low.at \
  iface:bad_ioclk:io_clk.rising.edges \
  backpressure:bad_hold:changed.from \
  backpressure:bad_xfer:port.D:.segment.1.item.0 \
  bist:bad_bist_quiet:during.BIST

.PHONY: bench-rules bench-rules-bad

bench-rules:
	mkdir -p $(BENCH_RULES)
	for run in iface backpressure; do \
	  $(BENCH_RULES_SIM) +test=$$run > $(BENCH_RULES)/$$run.log 2>&1; \
	  tail -1 $(BENCH_RULES)/$$run.log; \
	  test "$$(tail -1 $(BENCH_RULES)/$$run.log)" = "BENCH PASS" || exit 1; \
	done

bench-rules-bad:
	mkdir -p $(BENCH_RULES)
	for item in $(BENCH_RULES_BAD); do \
	  run=$${item%%:*}; rest=$${item#*:}; option=$${rest%%:*}; text=$${rest#*:}; \
	  log=$(BENCH_RULES)/$$run.$$option.log; \
	  $(BENCH_RULES_SIM) +test=$$run +$$option > $$log 2>&1; \
	  line=$$(grep "^BENCH FAIL" $$log); echo "$$run +$$option: $${line:-no BENCH FAIL line}"; \
	  echo "$$line" | grep -q "$$text" || { echo "$$run +$$option did not fail as expected"; exit 1; }; \
	  ! grep -q "^BENCH PASS" $$log || { echo "$$run +$$option passed"; exit 1; }; \
	done
