# Checks of the interface rules where requests meet (interface chapter): the chip bench's directed run,
# the run that holds both output slots, and three runs that are not among sign-off's twelve (BIST holds
# that cut port C, test mode with the board connected, 5 ns pulses on each reset pin), on the RTL, and each
# rule check of the bench seen to fail once on an input that breaks its rule on purpose. Pinned to two
# cores.
BENCH_RULES := $(BUILD)/bench_rules
BENCH_RULES_CPUS ?= 11-12
BENCH_FILES ?= tb/files.f
BENCH_RULES_SIM = taskset -c $(BENCH_RULES_CPUS) $(SIMULATOR_RUN) -f $(BENCH_FILES) --top dvt_tb --seed 1

# run, option, text that the failing line must hold
BENCH_RULES_BAD := \
  iface:bad_withdraw:port.D:.segment \
  iface:bad_boundary:pa_ready.low.at \
  iface:bad_pd_gap:pd_valid.low.at \
  iface:bad_ioclk:io_clk.rising.edges \
  backpressure:bad_hold:changed.from \
  backpressure:bad_xfer:port.D:.segment.1.item.0 \
  bist:bad_bist_quiet:during.the.BIST.hold \
  bist:bad_io_low_wait:with.io_rst_n.held.low,.busy.still.high \
  bist_rules:bad_handshake_reset:cycles.into.a.start.s.handshake,.expected.no.run \
  bist_rules:bad_tap_stop:busy.still.high.[0-9]*.TCK.after.a.stop \
  bist_rules:bad_quiet:after.a.run,.before.any.new.traffic \
  bist_cut:bad_cut_hold:byte.changed.from \
  iface:bad_full_eleven:after.a.run.started.by.command.11 \
  iface:bad_stop_eleven:after.command.11.during.a.run \
  core_reset:bad_resume_again:cut.on.port.C.by.a.reset.and.resumed \
  core_reset:bad_resume_count:after.the.rest.of.a.cut.port.C.segment \
  io_reset:bad_resume_header:the.next.after.the.rest.of.a.cut.segment \
  io_reset:bad_overlap_first:first.segment.after.the.abort.word \
  errors:bad_decoder_count:ERR_COUNT.reads.11220502,.expected.11210502 \
  bist:bad_pair_reset:after.resets.around.the.end.of.a.run,.expected.all.clear \
  bist:bad_busy_poll:after.a.start,.expected.busy \
  iface:bad_traffic_start:after.a.run.started.during.traffic,.expected.done.and.pass \
  test_mode:bad_scan_window:in.test.mode,.not.the.scan.outputs \
  test_mode:bad_test_mode_reset:before.any.new.traffic \
  short_reset:bad_short_io:segments.after.a.5.ns.io_rst_n.pulse \
  short_reset:bad_short_core:after.a.5.ns.core_rst_n.pulse,.expected.all.clear \
  io_reset:bad_reset_window:losses.allowed \
  io_reset:bad_abort_first:after.io_rst_n.is.not.an.abort.word \
  io_reset:bad_commit_short:committed.during.io_rst_n \
  core_reset:bad_core_abort:abort.word.at.[0-9]*.without.a.reset \
  core_reset:bad_pc_close:more.than.four.io.cycles.after.core_rst_n \
  core_reset:bad_xfer:port.B:.segment.[0-9]*.item.0 \
  config:bad_config_whole:port.D:.segment.5.item \
  config:bad_config_boundary:port.[BD]:.segment.[23].item \
  config:bad_config_lead:port.D:.segment.1.item \
  config:bad_config_reset:port.[BD]:.segment.[68].item \
  config:bad_config_hold:port.[BD]:.segment.[79].item

.PHONY: bench-rules bench-rules-bad

bench-rules:
	mkdir -p $(BENCH_RULES)
	for run in iface backpressure bist_cut test_mode short_reset; do \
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

# the chip bench's twelve runs and the runs that need the probes, and the probe checks seen to fail on
# a bad option. The macro word check of u_fifo_c fails on the RTL, a listed miss: the runs count its
# clashes without failing, and one run without that allowance must fail on it.
BENCH_PROBES := $(BUILD)/bench_probes
BENCH_PROBES_CPUS ?= 4-7
BENCH_PROBE_FILES ?= tb/probes.f
BENCH_PROBES_SIM = taskset -c $(BENCH_PROBES_CPUS) $(SIMULATOR_RUN) -f $(BENCH_PROBE_FILES) --top dvt_tb --seed 1
BENCH_PROBES_MISS := +words_skip=u_fifo_c
BENCH_PROBES_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PROBES_ONLY := release_reset bist_cut capture_age decoder_count test_mode short_reset core_reset_points

BENCH_PROBES_BAD := \
  bist:bad_mux_gap:no.whole.core_clk.low.phase \
  bist:bad_mux_pulse:shorter.than.the \
  bist:bad_men_check:enable.of \
  bist_rules:stop_bound=7:core_clk.cycles.after.a.stop \
  bist_rules:bad_last_stop:at.the.edge.at.which.busy.falls,.expected.the.run.stopped \
  workload:bad_word_owner:word.of.u_seg_in \
  capture_age:bad_capture_age:which.no.core_clk.edge.of.the.12.TCK.before.it.held \
  decoder_count:bad_decoder_io:after.a.dropout.segment.decoded.under.io_rst_n \
  core_reset_points:bad_points:abort.words.after.a.core.reset.in.decoder.pass.1 \
  core_reset:bad_reset_window:losses.allowed

.PHONY: bench-probes bench-probes-bad

bench-probes:
	mkdir -p $(BENCH_PROBES)
	test "$$(echo $(BENCH_PROBES_RUNS) | wc -w)" = 12 || { echo "bench-probes: design.json does not list twelve runs"; exit 1; }
	status=0; for run in $(BENCH_PROBES_RUNS) $(BENCH_PROBES_ONLY); do \
	  $(BENCH_PROBES_SIM) $(BENCH_PROBES_MISS) +test=$$run > $(BENCH_PROBES)/$$run.log 2>&1; \
	  line=$$(tail -1 $(BENCH_PROBES)/$$run.log); echo "$$run: $$line"; \
	  test "$$line" = "BENCH PASS" || status=1; \
	done; \
	$(BENCH_PROBES_SIM) +test=workload > $(BENCH_PROBES)/word_miss.log 2>&1; \
	line=$$(grep "^BENCH FAIL" $(BENCH_PROBES)/word_miss.log); echo "workload, listed miss: $${line:-no BENCH FAIL line}"; \
	echo "$$line" | grep -q "^BENCH FAIL word of u_fifo_c" || { echo "the listed miss of u_fifo_c did not fail as listed"; status=1; }; \
	exit $$status

bench-probes-bad:
	mkdir -p $(BENCH_PROBES)
	for item in $(BENCH_PROBES_BAD); do \
	  run=$${item%%:*}; rest=$${item#*:}; option=$${rest%%:*}; text=$${rest#*:}; \
	  log=$(BENCH_PROBES)/$$run.$${option%%=*}.log; \
	  $(BENCH_PROBES_SIM) $(BENCH_PROBES_MISS) +test=$$run +$$option > $$log 2>&1; \
	  line=$$(grep "^BENCH FAIL" $$log); echo "$$run +$$option: $${line:-no BENCH FAIL line}"; \
	  echo "$$line" | grep -q "$$text" || { echo "$$run +$$option did not fail as expected"; exit 1; }; \
	  ! grep -q "^BENCH PASS" $$log || { echo "$$run +$$option passed"; exit 1; }; \
	done

# the io datapath reset synchronizer with hold dropped from its second stage, in a copy of the RTL in which
# only u_io_datapath_rst_sync takes the changed module; the main bench cannot see it from the pins, so the
# probe runs must fail on it, one of them with a memory enable line (bist_rules, whose BIST runs meet traffic)
HOLD_MUTANT := $(BENCH_PROBES)/hold_mutant
HOLD_LINE := release_stage2 <= release_stage1 && !hold;
HOLD_MUTATED := release_stage2 <= release_stage1 && 1'b1;

.PHONY: bench-probes-hold-mutant

bench-probes-hold-mutant:
	rm -rf $(HOLD_MUTANT); mkdir -p $(HOLD_MUTANT)
	awk '/^-f /{ file = $$2; while ((getline line < file) > 0) print line; close(file); next } { print }' \
	  $(BENCH_PROBE_FILES) > $(HOLD_MUTANT)/flat.f
	! grep -q '^-f ' $(HOLD_MUTANT)/flat.f || { echo "bench-probes-hold-mutant: file lists nested too deep"; exit 1; }
	test "$$(grep -c '/rst_sync\.sv$$' $(HOLD_MUTANT)/flat.f)" = 1 -a "$$(grep -c '/rst_ctrl\.sv$$' $(HOLD_MUTANT)/flat.f)" = 1 || \
	  { echo "bench-probes-hold-mutant: rst_sync.sv and rst_ctrl.sv not listed once each"; exit 1; }
	sync=$$(grep '/rst_sync\.sv$$' $(HOLD_MUTANT)/flat.f); ctrl=$$(grep '/rst_ctrl\.sv$$' $(HOLD_MUTANT)/flat.f); \
	test "$$(grep -cF '$(HOLD_LINE)' $$sync)" = 1 -a "$$(grep -c '^  rst_sync u_io_datapath_rst_sync ($$' $$ctrl)" = 1 || \
	  { echo "bench-probes-hold-mutant: the second stage line or the io datapath instance is not there exactly once"; exit 1; }; \
	sed -e 's/^module rst_sync (/module rst_sync_hold_mutant (/' \
	  -e 's/release_stage2 <= release_stage1 && !hold;/release_stage2 <= release_stage1 \&\& 1'"'"'b1;/' \
	  $$sync > $(HOLD_MUTANT)/rst_sync_hold_mutant.sv; \
	sed 's/^  rst_sync u_io_datapath_rst_sync (/  rst_sync_hold_mutant u_io_datapath_rst_sync (/' $$ctrl > $(HOLD_MUTANT)/rst_ctrl.sv; \
	test "$$(grep -cF "$(HOLD_MUTATED)" $(HOLD_MUTANT)/rst_sync_hold_mutant.sv)" = 1 -a \
	  "$$(diff $$sync $(HOLD_MUTANT)/rst_sync_hold_mutant.sv | grep -c '^[<>]')" = 4 -a \
	  "$$(diff $$ctrl $(HOLD_MUTANT)/rst_ctrl.sv | grep -c '^[<>]')" = 2 || \
	  { echo "bench-probes-hold-mutant: the mutation was not applied to exactly one line and one instance"; exit 1; }; \
	sed -e "s|^$$ctrl\$$|$(HOLD_MUTANT)/rst_ctrl.sv|" -e "s|^$$sync\$$|&\n$(HOLD_MUTANT)/rst_sync_hold_mutant.sv|" \
	  $(HOLD_MUTANT)/flat.f > $(HOLD_MUTANT)/files.f
	test "$$(grep -c '^$(HOLD_MUTANT)/rst_ctrl\.sv$$' $(HOLD_MUTANT)/files.f)" = 1 -a \
	  "$$(grep -c '^$(HOLD_MUTANT)/rst_sync_hold_mutant\.sv$$' $(HOLD_MUTANT)/files.f)" = 1 -a \
	  "$$(grep -c '/rst_ctrl\.sv$$' $(HOLD_MUTANT)/files.f)" = 1 || \
	  { echo "bench-probes-hold-mutant: the file list does not name the mutated copy"; exit 1; }

	! $(MAKE) --no-print-directory bench-probes BENCH_PROBE_FILES=$(HOLD_MUTANT)/files.f BENCH_PROBES=$(HOLD_MUTANT) || \
	  { echo "bench-probes-hold-mutant: the probe runs passed on the mutant"; exit 1; }
	line=$$(grep -h "^BENCH FAIL enable of u_" $(HOLD_MUTANT)/*.log | head -1); \
	  echo "memory enable failure on the mutant: $${line:-none}"; \
	  test -n "$$line" || { echo "bench-probes-hold-mutant: no probe run failed on a memory enable"; exit 1; }
