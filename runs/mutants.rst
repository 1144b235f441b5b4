Mutants and coverage
====================

The mutants check first stopped before drawing any mutant:

::

   error run: with no mutant on, run test=workload of dvt_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL port D: segment 0 item 0 at 35943142: expected 0000010a, got 00000108

Swapping the units of the mutation front end's netlist into the chip bench one at a time showed that only
``rl_expand`` reproduced it, and a lock-step run of the two copies showed ``pair_classes`` as the only
differing output. The variable-base slice writes ``slot_classes[fill_slot][2 * block[1:0] +: 2]`` were
written out as selects with a negative signed base, which the simulator of that netlist reads at offset 0,
so only the class of Cr_A was kept and the chroma blocks of the other sources were converted with the wrong
class. The writes now use constant slices under a compare, with the same function (commit after 526fcb7).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants, all modules
     - 28 of 30 caught (bar 26)
   * - mutants, control logic
     - 19 of 20 caught (bar 14)
   * - coverage, lines
     - 98.93% (2,784 of 2,814)
   * - coverage, branches
     - 97.05% (1,252 of 1,290)

Survivors, listed as weaknesses of the bench:

* ``trial_lane.sv`` line 212, the excess saturation value 4095 read as 4094. Both lie far beyond every
  later comparison (2,680 and 2,016 bits), so no port shows it.
* ``u_seg_out_xfer.u_sync_older`` first stage stuck at 0. It matters only when port D finds both output
  slots ready with slot 1 the older, which no run reaches; the choice between two ready slots in
  ``slot_xfer`` is also uncovered.
* ``u_seg_in_xfer.take`` with ``!cons_xrst`` stuck at 1. The decoder would take a slot inside the few
  cycles of a crossing reset's round trip, which no run hits exactly.

The chip bench has since gained a phase for each of the last two, and the figures above come from the
sign-off run before them, which has not been repeated:

* ``test=backpressure`` starts with two stops of io_clk for 50 us each. Port C first sends one output
  segment and port D sends it; port C then sends the next two segments at full rate and io_clk stops, so
  the core finishes both before port D can take either. Port D then finds both output slots ready, once
  with slot 1 the older (segments 1 and 2) and once with slot 0 (segments 4 and 5), and the scoreboard
  allows no skip there, so the segments must come out in order.
* ``test=core_reset`` ends with a phase in which port B is held until the decoder holds the second
  segment of a new stream, a configuration packet turns decoding off, and a core reset follows; a
  second packet then turns decoding on for two more segments. The registers reach the core at the next
  segment boundary, so the segment that the decoder restarts after the reset must not appear on port B.

On copies of the RTL with the mutation applied by hand (the first stage of that one synchronizer tied
to 0, and ``!cons_xrst`` read as 1 in ``u_seg_in_xfer`` alone and in both instances), these runs fail
with the simulator on all three copies and with Verilator on the two single-instance copies, and pass on
the RTL with both. With the simulator the other ten runs pass on the two single-instance copies; on the
copy with both instances mutated only ``test=core_reset`` (fails), ``test=io_reset`` and
``test=backpressure`` (pass) were run. The option ``+bad_xfer`` swaps the expected segments 1 and 2 in the
first and leaves decoding on in the second, and both runs then fail. The two phases add about 170 us of
simulated time (``test=backpressure`` 845 to 945 us, ``test=core_reset`` 461 to 528 us).

A sign-off function run after those phases (``make function`` at commit 834d240) caught both and left a
new control survivor: ``rtl/deframer.sv:159``, ``byte_valid & ~odd_byte`` stuck at 1 as the load condition
of ``even_byte``. The even byte of a word is then overwritten while no byte is offered, which no run showed,
since the port A driver held the last byte on ``pa_data`` through its gaps. With ``pa_valid`` low the
data lines carry no byte (interface, port A), so the driver now drives noise there. On a copy of the RTL
with the mutation ``test=backpressure`` (port A gaps of up to 40 cycles) fails with
``BENCH FAIL port B: segment 3 item 1 ... expected 0000a9d0, got 0001a840``; the RTL passes all eleven
runs, and the workload still takes 2,078 cycles a segment.

Uncovered code includes the test_mode side of the scan muxes in ``dvt_chip``, the TAP's PAUSE and EXIT2
states, saturation in ``mac_unit``, and unreachable ``default`` arms of state machines.

Latest result
-------------

The whole sign-off run of ``make signoff`` at commit 0860a66 (``runs/signoff_0860a66.rst``), with the bench phases
and the port A driver above: 29 of 30 mutants caught over all modules (96.7%), 20 of 20 in control logic;
coverage 98.93% of lines and 97.13% of branches. The one survivor is ``trial_lane.sv`` line 212, the
excess saturation value 4095 read as 4094, which no port can show (both lie beyond every later
comparison); it stays listed. No coverage exclusion is listed in the configuration; sign-off itself leaves
out 21 points in constant functions or in code that constants switch off.

The survivor ``rtl/cdc_sync.sv:14``, ``u_core.u_seg_out_xfer.u_sync_older.sync_stage1`` stuck at 0, is
now met by a test outside the sign-off bench, ``tests/slot_order`` (``make slot-order``, its own bench top
with the chip bench's drivers, monitors and scoreboard), so the mutants check, which runs only the chip
bench, still counts it. With ``pd_ready`` held low from power-on, port D holds segment 0 of ``tb_short``
in slot 0 and the encoder commits segment 1 into slot 1, the older; a train of 40 ``io_rst_n`` pulses of
5 ns (intervals of 8, five times 7, then 8 io_clk cycles) frees slot 0 and keeps the output crossing reset
up while the encoder commits segment 2 into slot 0 in a gap of ``core_xrst``, so that port D finds both
slots committed with slot 1 the older. After the train the port D scoreboard allows no skip and the
bench demands segments 1, 2 and 3 in that order; two read-only probes of ``u_seg_out_xfer`` demand that
the commit fell inside the train with a pulse after it and that port D's first take saw both slots with
slot 1 the older, so that a drift of the timing fails. Runs with ``taskset -c 11-12``: on the RTL it
passes (``port D after the train: 1 2 3``, ``BENCH PASS``; also with 4 or 6 short intervals and with 37
pulses, while 3 or 7 short intervals lose segment 2 and fail on port D). ``make slot-order-bad`` makes a
copy of ``slot_xfer`` whose output instance takes slot 0 of two committed slots in place of the older one,
which fails with ``BENCH FAIL port D: segment 1 item 0 at 122283142: expected 0000010b, got 00000108``,
and runs the RTL with a train six pulses shorter, which fails with ``BENCH FAIL slot_order: state not
reached: segment 2 was not committed while the train ran``. A copy with the first synchronizer stage of
``u_sync_older`` itself tied to 0 (in both ``slot_xfer`` instances; port A carries no traffic in this
test) failed with the same port D line; that copy is not a make target.

The survivor in trial_lane is equivalent
----------------------------------------

The mutant changes ``13'sd4095`` to ``13'sd4094`` in

.. code-block:: systemverilog

   assign excess_sum = (s2_block == 3'd0 && s2_mb == 3'd0 ? 14'sd0 : 14'(excess)) + 14'(block_excess);
   assign excess_next = excess_sum > 14'sd4095 ? 13'sd4095 : 13'(excess_sum);

The argument below was made by reading ``rtl/trial_lane.sv`` and ``rtl/dv_tables_pkg.sv``; no run was made
for it. The lane's only outputs are ``fit_valid`` and ``fit``.

Ranges. ``block_bits`` is a 10-bit register, so ``block_excess`` = ``block_bits`` less the block's area
(100 bits luma, 68 chroma) lies in [-100, 955]. A segment has 5 macroblocks of 4 luma and 2 chroma blocks,
so its 30 blocks can take at most 5 x (4 x 100 + 2 x 68) = 2,680 bits off the sum. ``excess`` restarts at
the first block of each segment (the ``14'sd0`` arm), so ``excess_sum`` lies in [-2,680, 4,095 + 955] =
[-2,680, 5,050], inside the 14-bit signed range, and the saturation is reached only from above.

Boundary values of ``excess_next``:

.. list-table::
   :header-rows: 1

   * - ``excess_sum``
     - RTL
     - mutant
   * - 4,094
     - 4,094
     - 4,094
   * - 4,095
     - 4,095
     - 4,095
   * - 4,096
     - 4,095
     - 4,094
   * - 5,050 (largest)
     - 4,095
     - 4,094

So from the first block in a segment at which ``excess_sum`` passes 4,095, the mutant's ``excess`` is the
RTL's or one less, until the segment ends. With at most 29 blocks left, ``excess`` stays at or above
4,094 - 2,680 = 1,414 in both versions up to the segment's close. ``excess`` reaches the outputs in two ways:

* ``fit`` at the segment's close requires ``excess <= 0``. Both versions hold at least 1,414 there, so
  ``fit`` is 0 in both.
* ``balance`` (``excess`` at each macroblock close) sets ``pending`` and so ``occupancy`` and
  ``spill_over_seen``, which can differ by one at an occupancy of exactly 2,017 bits. ``spill_over_seen``
  only enters ``fit``, which is already 0 in that segment, and it restarts at the next segment's first
  block, as ``pending`` does (it is 0 while ``s2_mb`` is 0).

Neither ``excess`` nor ``balance`` is carried into the next segment, so ``fit_valid`` and ``fit`` are the
same in both versions for every input: the mutant is equivalent, and no bench test can kill it. It stays in
the mutants check's count as a survivor; the design is not changed.

Release 1.1
-----------

Sign-off's mutants check on the release 1.1 tree (``signoff run signoff/dvt_chip_eco.toml --only mutants``
in ``build/eco/tree``, RTL of ``eco/rtl.patch`` and bench of ``eco/bench.patch`` at commit 2c93525) caught
27 of 30 (90%) and 20 of 20 in control logic. The output slot-order mutant is no longer drawn as a survivor
since ``test=io_reset`` starts with the ``io_rst_n`` train that reaches the choice, and ``make slot-order-bad``
now also requires that run to fail on the mutant. The draw moved with the changed RTL text, and three
survivors remain:

* ``rtl/trial_lane.sv:212``, the constant of ``excess_sum``'s saturation, equivalent as argued above.
* ``rtl/cfg_regs.sv:23``, ``cfg_wr_en`` stuck at 1 as the condition of the write to ``qno_min``. The deframer
  changes ``cfg_wr_addr`` and ``cfg_wr_data`` only in the cycle in which it raises ``cfg_wr_en`` and holds them
  between writes, so with the address at 0x01 the mutant writes ``qno_min`` again with the value it already
  holds. ``cfg_regs`` is cleared by the pad reset and the deframer by the datapath reset of the same pad,
  which never leaves reset before the pad reset does, so the address is 0x00 whenever ``qno_min`` is
  cleared. The mutant is equivalent, read from the RTL. A bench check of "no write pending and address 0x01
  means ``qno_min`` equals the data", and a copy of the RTL with the mutation, passed all twelve runs (not
  committed).
* ``rtl/rst_sync.sv:19``, ``!hold`` stuck at 1 in the second release stage of the io datapath reset. The io
  datapath then enters reset one io_clk cycle later at a start, in the cycle in which the clock muxes let go
  of io_clk. The pins cannot show it: the cycle falls inside the 20 TCK that the rules leave for the close,
  and what it writes into a macro is overwritten by the march and never read. The probe bench shows it:
  ``make bench-probes-hold-mutant`` applies exactly this mutation to a copy and requires the probe runs to
  fail, which they do (``BENCH FAIL enable of u_fifo_b: MEN 0 at the first core_clk pulse at 106530891, 1 at
  the last io_clk pulse before it``). Sign-off's check, which runs only the main bench, still counts it.

Release 1.1, other draws
------------------------

Sign-off's mutants check was run on the release 1.1 tree of the closing run with two other draws
(``signoff run signoff/dvt_chip_eco.toml --only mutants --seed 3`` and ``--seed 4``, signoff 1.6d). Both
miss the bar, since the chip bench alone decides them::

  FAIL  mutants      1 of 2 items passed, 497 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  FAIL  mutants      1 of 2 items passed, 508 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (5 others proved equivalent)

Each of their 22 survivors was answered by a unit bench that kills it or by an argument that it is
equivalent. A kill is a folder of ``tests/mutants/`` with the bench, the mutation as a patch on the release
1.1 RTL and the failure line that the mutant must give. ``make eco-mutant-kills`` (in ``make ci``) runs
each bench on the release 1.1 RTL, where it must pass, and on a copy with the patch, where it must fail
with that line. It killed 16 of 16 in 6 seconds. The benches check rules of the specification at the
module's pins (the BIST fail bits at the TAP, the slot hand-over rules, the refit's fits and port D bytes
against the model), not the mutated signal. Case files are written by a generator in each folder, which
``make eco-unit`` holds to them.

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Draw
     - Survivor
     - Answer
     - Mutant run
   * - 3, 94
     - ``mbist.sv:214``, ``!port_b`` inverted in the port A memory enable
     - ``bist_port_a_fail_bits``
     - ``FAIL port A of u_seg_in stuck: status 0006, expected 000a``
   * - 3, 110
     - ``mbist.sv:216``, ``!stop`` stuck at 1 in the port B memory enable
     - ``bist_port_b_fail_bits``
     - ``FAIL port B of u_seg_in stuck: status 0006, expected 0012``
   * - 4, 30
     - ``A_BIST_WEN`` of ``u_coef1`` stuck at 1
     - ``bist_stuck_cells``
     - ``FAIL cell of u_coef1 stuck: status 0006, expected 4002``
   * - 4, 90
     - ``status_regs.sv:107``, ``!status_ack`` inverted in the snapshot enable
     - ``status_snapshot_held``
     - ``FAIL status_data changed ... while status_ack was high``
   * - 3, 5
     - ``dvt_chip.sv:124``, the ``test_mode`` pad stuck at 0
     - ``pad_test_mode``
     - ``FAIL test_mode pad: release took 18 edges in test mode and 18 in functional mode``
   * - 4, 27
     - ``rst_sync.sv:25``, the core reset bypass input inverted
     - ``reset_test_mode_bypass``
     - ``FAIL test mode entry: core reset 0, core pad 1``
   * - 4, 29
     - ``clk_gate.sv:8``, the clock of a MAC's ``p``/``q`` gate inverted
     - ``mac_gated_registers``
     - ``FAIL functional cycle 15: result[7] 8024, expected 5e64``
   * - 3, 21
     - ``mac_unit.sv:103``, ``p`` never reset
     - ``mac_reset_clears``
     - ``FAIL after power-on reset cycle 3: result[7] xxxx, expected 0000``
   * - 3, 8
     - ``slot_xfer.sv:133``, the held term stuck at 0 (output hand-over)
     - ``slot_xfer_held``
     - ``FAIL ... slot 0 offered to the producer while the consumer holds it``
   * - 4, 9
     - ``slot_xfer.sv:137``, the release term stuck at 1 (input hand-over)
     - ``slot_xfer_redo``
     - ``FAIL ... token 6 cut by a consumer reset was not taken again``
   * - 3, 3; 3, 101; 4, 0
     - ``trial_lane.sv:204``, ``:169`` and ``:192`` (block excess bit, zero-group run constant, saturation
       flag)
     - ``lane_block_over_bit``, ``lane_zero_group_run``, ``lane_saturation_reset``
     - ``FAIL segment 0 qno 15: lane 0 fit 0, expected 1`` and the like
   * - 4, 16
     - ``level_select.sv:29``, a bit of ``block_shift`` stuck at 0
     - ``level_area3_shift``
     - ``FAIL segment 0 qno 12: lane 3 fit 0, expected 1``
   * - 3, 22
     - ``requant_levels.sv:20``, a bit of ``scaled`` stuck at 1
     - ``requant_step5_nonzero``
     - ``FAIL port D segment 0 byte 4: 7f, expected ff``
   * - 4, 100
     - ``vld.sv:1206``, the coefficient load condition stuck at 0
     - ``decoder_coefficient_limit``
     - ``FAIL segment 0 word 4: got 0101 expected 9000``

The mutations of ``trial_lane`` and ``level_select`` are in one lane of the netlist, and their patches change
the module, so every lane. The patch of draw 4, 30 ties the pin at the ``u_coef1`` instance of
``dvt_core.sv`` only.

Six survivors are equivalent, as read from the RTL:

* Draw 3, 92 (``clk_mux.sv:77``, the ``test_mode`` term of ``test_mode && scan_en`` stuck at 1 at one gate).
  The gate then follows ``scan_en`` alone, which differs only with ``scan_en`` high and ``test_mode`` low,
  a state the specification excludes (Test, section Scan).
* Draw 4, 97 (``mbist.sv:123``, the ``if (stop)`` match inverted for ``second_op``). ``second_op`` stays set
  only after a stopped run, and each march starts in its first element, where ``second_op`` is unused and
  cleared in one cycle. Outside the march only ``bist_data`` differs, which the memories read only in write
  cycles of the march.
* Draw 4, 33 (``dvt_core.sv:239``, the port A read enable of ``u_seg_out`` stuck at 1). In the kit's memory
  model it only changes the output register after a write, and the encoder and the BIST take each word two
  cycles after the read that loads it. It costs read power in write cycles.
* Draw 3, 106 (``rl_expand.sv:394``, ``~op_valid`` stuck at 0 in ``op_ready``). With ``op_valid`` low the
  other term is already 1.
* Draw 3, 107 (``vlc_enc.sv:737``, the ``enc_start`` match stuck at 1 for ``spill_pending``). The refit
  controller raises ``enc_start`` only while the encoder is idle, and both share a reset, so the match is
  only taken in the idle state, where both versions agree. With the lemma that ``spill_pending`` agrees
  outside the idle state, the encoder alone proves equivalent.
* Draw 4, 92 (``vld.sv:591``, the ``S_BLOCK`` match inverted for ``space_room``). The register is read
  only when a block is issued, which never happens in the first cycle after ``S_BLOCK``, and in that cycle
  the mutant loads it from the same unchanged values. That no block is issued then rests on the decoder
  being idle or flushing between passes; an induction without those facts starts from unreachable states and
  stays undecided. The committed proof adds four lemmas on the sequencer and the items in flight, each
  asserted in the unmutated copy and needed (the proof fails with any one of them left out).
  Since the decoder keeps its block table, macroblock space and queued words in units of gated entries
  (``vld_table``, ``vld_space``, ``vld_words``), the proof reads a stand-in of each with the same ports
  and enabled flops in place of the gates, because the induction steps every register on one clock. On
  that tree (commit 28ba33b) it reads ``Of those cells 2050 are proven and 0 are unproven.``, and 30
  cells stay unproven on the broken copy.

Release 1.2 commits a formal run for each of them in ``tests/formal/`` (``make formal``, part of ``make ci``):
a Yosys script that reads the tree's RTL and a copy with the mutation, matches the two and proves them equal
by induction (``equiv_simple`` and ``equiv_induct`` over 5 cycles, ``equiv_status -assert``). Where the mutant
differs in a signal that nothing reads in the cycles where it differs, a wrapper compares that signal only in
the cycles where it is used and adds the lemmas that the induction needs, and the signal is listed as
unmatched. Each proof ends decided within its 600 s time-out, and each fails on a copy with a mutation that is
not equivalent (``make formal-bad``). Lines of the runs, on the release 1.2 tree:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Proof
     - Result
     - Broken copy
   * - ``clk_mux_scan_enable``
     - ``Of those cells 52 are proven and 0 are unproven.``
     - 2 unproven cells
   * - ``mbist_second_op``
     - ``Of those cells 437 are proven and 0 are unproven.``
     - 2 unproven cells
   * - ``seg_out_read_enable``
     - ``Of those cells 6541 are proven and 0 are unproven.``
     - 16 unproven cells
   * - ``rl_expand_op_ready``
     - ``Of those cells 538 are proven and 0 are unproven.``
     - 1 unproven cell
   * - ``vlc_enc_spill_pending``
     - ``Of those cells 2346 are proven and 0 are unproven.`` (105 s)
     - 12 unproven cells
   * - ``vld_space_room``
     - ``Of those cells 1805 are proven and 0 are unproven.`` (32 s)
     - 20 unproven cells

The proofs start both copies from the same reset state and pair registers by name, which holds because each
mutation keeps the register set. The induction proves the step only. That each lemma holds from reset is read
from the RTL (the sequencer starts in ``S_IDLE``, where every lemma holds, and cannot reach the states they
constrain within five cycles), not proved. ``clk_mux_scan_enable`` assumes ``scan_en`` high only with ``test_mode`` high,
as the specification requires (Test, section Scan), and replaces the kit's clock gate by a logic stand-in with
its ports. ``seg_out_read_enable`` holds only with ``bist_en`` low: with BIST free, a BIST write without read
enable keeps the old output word, which in the mutant can be a written-through word, so the proof does not
cover a BIST start while an encoder spill read is in flight. It uses a stand-in for the macro with the kit
model's port A output register, and the other units as free inputs.

Revision 2
----------

Sign-off's mutants check ran on the frozen RTL of revision 2 (commit 375a39f, whose RTL is that of the freeze)
with the default draw and with the draws of release 1.1's other runs (``signoff run signoff/dvt_chip.toml
--only design,bench,mutants``, with ``--seed 3`` and ``--seed 4``, signoff 1.6d, one core each):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Verdict
   * - default
     - 28 of 30 caught, 2 proved equivalent and replaced (93%)
     - 20 of 20 (100%)
     - pass
   * - 3
     - 26 of 30 (87%)
     - 13 of 20 (65%)
     - fail
   * - 4
     - 27 of 30, 5 proved equivalent and replaced (90%)
     - 16 of 20, 4 proved equivalent and replaced (80%)
     - pass

Release 1.1's draws 3 and 4 read 83% and 77% on all modules. On revision 2 both pass that bar, and draw 3
misses the control bar by one mutant. Its seven control survivors are a clock gate's test enable stuck at 1
(``clk_mux.sv`` line 77, reached through a converter gate), the BIST port select in ``bist_men_a_deep``, the
shared lane close's ``closing[4]`` stuck at 1, a lane's ``zero_carry[5]`` stuck at 0, the converter's pair
acceptance stuck at 1, ``rl_expand``'s ``op_ready`` and the encoder's ``spill_pending`` clear at
``enc_start``, the last two the same mutants as release 1.1's ``rl_expand_op_ready`` and
``vlc_enc_spill_pending`` proofs.

Revision 2's survivors
~~~~~~~~~~~~~~~~~~~~~~

Each survivor of draws 3 and 4 on revision 2 now has a kill in ``tests/mutants/``, a formal run in
``tests/formal/`` or a reason why no test can pass on the design and fail on it. Ten are the mutants of
release 1.1's draws, at moved line numbers, and keep their earlier answers (``slot_xfer_held``,
``requant_step5_nonzero``, ``bist_port_a_fail_bits``, ``bist_stuck_cells``, ``status_snapshot_held``, the
arguments for ``clk_mux.sv:77`` and ``mbist.sv:124``, and the formal runs ``rl_expand_op_ready``,
``vlc_enc_spill_pending`` and ``vld_space_room``). The eight new ones:

.. list-table::
   :header-rows: 1
   :widths: 10 38 20 32

   * - Draw
     - Survivor
     - Answer
     - Mutant run
   * - 3, 3
     - ``dv_tables_pkg.sv:693``, bit 4 of an escape code's length stuck at 0 in lane 3's short codes
     - ``lane_short_prefix_bit``
     - ``segment 0: fits 1fff qno 12 fallback 0, expected fits 0fff qno 11``
   * - 3, 15
     - ``trial_lane.sv:137``, bit 1 of the first code's slot index inverted in lane 3
     - ``lane_first_amp_slot``
     - ``FAIL segment 0 qno 12: lane 3 fit 0, expected 1``
   * - 3, 94
     - ``lane_close.sv:138``, ``closing[4]`` of the shared close stuck at 1
     - ``close_closing_flag`` (new bench)
     - ``FAIL segment 0 pass 2: lane 4 has no number but gave a result (fit 1)``
   * - 3, 97
     - ``trial_lane.sv:149``, bit 5 of lane 5's carried zero run stuck at 0
     - ``lane_zero_carry_bit``
     - ``segment 0: fits 001f qno 4 fallback 0, expected fits 000f qno 3``
   * - 4, 21
     - ``level_select.sv:47``, bit 0 of the area index inverted for slot 0 of lane 1
     - ``level_slot_area_index``
     - ``segment 2: fits 3fff qno 13 fallback 0, expected fits 7fff qno 14``
   * - 3, 99
     - ``chroma_conv.sv:351``, the pair acceptance stuck at 1 for ``mb``
     - equivalent, formal run ``chroma_conv_pair_mb``
     - 3,610 cells proved, none unproven
   * - 4, 1
     - ``vld_table.sv:46``, the inside flag of entry (1, 5) without a reset
     - equivalent, formal run ``vld_table_inside_reset``
     - 3,189 cells proved, none unproven
   * - 4, 101
     - ``vld.sv:685``, the ``S_PASS3_WAIT`` term of ``table_done_data`` stuck at 0
     - none: the design departed from the specification there, and the mutant is the fix (below)
     - the old marking is now the kill ``decoder_unended_inside``

The four lane kills other than ``close_closing_flag`` reuse the refit bench or the zero-group bench, with the
patch limited to the drawn lane by its index. Survivor 97 passed every listed refit run because they ran at
eight lanes only, where lane 5 evaluates numbers 10 and 2. The unit list now also runs the refit bench at the
chip's six lanes (``refit_six_lanes_*``, 2,125 cycles a segment on ``refit_typical``). Survivor 94 gives
lanes 4 and 5, which have no number in the last pass, a result that the decision unit ignores, so the chip
bench can never see it; ``close_closing_flag`` requires silence from such lanes.

``chroma_conv_pair_mb`` holds with one lemma: ``mb`` follows ``pair_mb`` only while the converter is idle,
both copies load it on leaving the idle state, and it is read only at a merge's end. ``vld_table_inside_reset``
turns the decoder's gated storage units into enabled registers, read from the RTL of each copy by
``enable_flops.py``, and proves with three lemmas that the flag is unread until macroblock 1's pass 1 writes
it after a reset. Each lemma is needed, and each run's broken copy leaves 3 cells unproven. Both prove the
induction step only, as the other runs do. Four decoder unit runs (``decode_vld_reset_pass1`` to ``_scan``)
reset the decoder in mid-segment from a random start of the block table; they pass on the design and on the
mutant, which is evidence for the argument and not a kill.

Decoder fault on corrupt segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 101 changed port B only where a block that pass 3 leaves unended stops inside its own area. The
decoder marked such a block ended and inside its area, and its second scan then read the block's unread bits
as free bits of the macroblock, which an earlier block of that macroblock took. The three-pass rules of DV
bitstream format give those bits to no block, and the model and the mutant give none. On six built segments
(``decode_vld_unended_inside``) the design failed five, first with ``segment 0 word 36: got 0201 expected
0001``. On twelve random corrupt segments (``decode_vld_unended_random``) it sent wrong words on eight and
never released the input slot on three, so decoding stopped until a core reset. In 300 further random corrupt
segments, run by hand and not committed, the design was wrong on 198 and the mutant on none. Both cases are
written by ``tests/mutants/decoder_unended_inside/make_vectors.py``. The chip bench's corrupt segments do not
reach the case, and the same marking stands in release 1.2's decoder (read from its RTL, not run).

Commit e5b2366 mends the decoder: a block is marked ended only at its ending code, so one that pass 3 leaves
unfinished keeps its whole area. The two unit runs now pass, and the old marking is the kill
``decoder_unended_inside`` (its random case times out in segment 3). On the mended RTL the chip bench passed
its twelve runs, and sign-off's function checks (``make function``: bench 17 of 17, coverage, mutants 2 of 2),
the unit runs (60 of 60), the mutant kills and the eight formal runs passed.

Default draw
~~~~~~~~~~~~

The default draw on revision 2 leaves two survivors. ``cfg_regs.sv:23`` is the equivalent mutant argued under
Release 1.1. ``lane_close.sv:138``, ``saturated[2]`` of the shared close stuck at 0, clears the saturation
flag of every lane as its record turns through that place; the saturation bench kills it
(``close_saturated_flag``: ``FAIL segment 0 qno 15: lane 0 fit 1, expected 0``).

Sign-off's mutants check runs only the chip bench, so its figures for draws 3 and 4 stay as above (draw 3
catches 13 of 20 in control logic) until a chip-bench run sees these mutants. ``make mutant-kills`` runs every
kill, 25 of them, on the tree's RTL and on each patched copy.

Two of the six formal runs needed the revision 2 encoder's clock gates. ``vlc_enc_spill_pending`` now reads
``clk_gate`` with a stub of the kit's gate cell, whose output the proof takes as a free input shared by both
copies. That stands for the real gate because no gate enable of ``vlc_enc`` reads ``spill_pending`` or
``pending_fill``, the two signals that may differ (read from the RTL), and the run proves 2,810 cells with
none unproven. ``seg_out_read_enable`` leaves 16 cells of the encoder's ``stream_added`` unproven in the same
way: with its clock free, the stream may capture the port A word in a cycle in which no spill read was asked
for, which is where the mutant's read enable differs. It is a listed miss (``tests/formal/seg_out_read_enable/miss.txt``):
``make formal`` runs it and fails if it ever passes, and ``make formal-bad`` still needs its broken copy
refuted. The mutant (the port A read enable of ``u_seg_out`` stuck at 1) was not drawn on revision 2.
