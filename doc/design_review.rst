Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Each finding below names the failing case, its severity, the change made to the design, and
the test or run that covers it. A row whose test does not exist yet says so. Bench runs are named by their
plusargs (``test=workload`` and so on); the bench is ``tb/dvt_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The io-side macro ports read at io_clk while BIST clocks the macro from core_clk, so DOUT changes
       about 2.4 times between samples of the io_clk pin register and good memories fail.
     - high
     - Each BIST clock pin shares its functional clock net. The four io-side ports and their pin
       registers take their clock through a glitch-free mux that selects core_clk while BIST is on. The
       compare runs on core_clk.
     - ``test=bist``; mbist-mode timing of the DOUT paths (sign-off, every corner); gate-level BIST on
       the routed netlist through the JTAG port (``make gds`` and ``make gls-bist`` at commit 8a7a6b7),
       which passes on good macro models, flags a stuck bit in each macro in its own fail bits, and sees
       every io-side port clocked at the core_clk period while BIST_EN is high.
   * - DR-2
     - The reset synchronizers are scan flops. Shifting a 0 into the second stage resets a whole domain
       in the middle of a shift.
     - high
     - In test_mode the synchronizers are bypassed and the reset comes from its pad. The reset crossing
       has its own entry for the test modes.
     - Chain flush on the placed and the routed netlist (``make scan-flush``, ``scan-flush-routed``,
       which also check that both domain resets stay high through the shift); ``crossings`` in sign-off
       (19 of 19 on the routed layout of commit 8a7a6b7).
   * - DR-3
     - A reset of one domain in mid-traffic loses the framing of ports A, B and C, and an asynchronous
       copy of core_rst_n drops pa_ready in the middle of a cycle.
     - high
     - Resets act on an edge of the port's own clock. Framing counters of A and D reset only with
       io_rst_n. Ports B and C carry segment and macroblock headers. The C receiver discards up to the
       next segment header, and the B sender sends an abort word before its next segment header.
     - ``test=core_reset``, ``test=io_reset``.
   * - DR-4
     - The encoder cannot read back its own spill from a write-only port, so a block that overflows
       into the spill space never decodes.
     - high
     - Port A of ``u_seg_out`` reads and writes on core_clk with its own pin register. Free space is
       filled with masked writes.
     - ``test=spill``.
   * - DR-5
     - A dense output segment (every block of 3-bit codes) needs 1,150 words on port C, or 2,714 core
       cycles.
     - high
     - None in the chip, since the requirements fix port C's contents. The specification states the
       bound of about 1,000 words an output segment, and the integration notes pass it to the format
       processor.
     - ``test=dense``, which prints its own rate.
   * - DR-6
     - Lowering BIST_EN while the BIST clock is low and io_clk high makes a short clock pulse inside the
       macro.
     - medium
     - BIST_EN changes only while MEN and BIST_MEN of that port have been low for a cycle on each side,
       with traffic stopped, and both datapath resets follow BIST.
     - ``test=bist`` (traffic, BIST, traffic).
   * - DR-7
     - A synchronized jtag_trst_n release makes the TAP ignore the first two TCK edges, so an
       instruction scan that starts at once ends in Run-Test/Idle.
     - medium
     - jtag_trst_n clears the TAP directly. Its recovery and removal are timed against jtag_tck.
     - ``test=jtag_reset``; recovery and removal in sign-off.
   * - DR-8
     - A fitting segment can overflow more than the 126 words of spill space (2,048 bits waiting for MB0
       of 2,584 AC bits).
     - medium
     - Pass-2 overflow is placed as each macroblock closes. Only pass-3 overflow waits. The lanes model
       the encoder's spill occupancy and the decision rejects numbers whose waiting overflow exceeds
       2,016 bits.
     - ``test=spill`` (both cases).
   * - DR-9
     - Header reads, encoder write stalls and the spill read-back push the refit past
       480 x (ceil(16/K) + 1) cycles.
     - medium
     - Class and DCT mode ride in the DC slot, so a pass reads exactly 480 words. The encoder stalls the
       store read. K below 8 only with the burst case shown to fit.
     - ``test=dense`` and the refit unit bench, which measured 2,119 cycles a segment on average and 2,334
       at worst with six lanes. The chip bench sees only the port D interval, so it has no direct check of
       refit cycles.
   * - DR-10
     - Blocks must leave the VLD whole, and a block that continues in pass 3 waits for later macroblocks,
       which uses up port B's margin.
     - medium
     - A length-only first scan builds a table of block ends and free fragments, and the second scan
       decodes and emits. Both fit in 2,400 cycles.
     - ``test=dense`` (dense-luma segment with pass-3 continuation).
   * - DR-11
     - Hold into the SRAM inputs is 0.55 ns short at the slow corner, which would take about 820 delay
       cells.
     - medium
     - The macros' clock pins are balanced about 0.5 ns ahead of the register tree.
     - Hold at both corners in every mode (sign-off on the routed layout of commit 8a7a6b7: +0.059 ns
       fast, +0.171 ns slow); ``make layout-metrics``: macro clock pins 0.478 ns ahead of the core_clk
       registers on average, 443 hold cells, 0.52% of the cell area. Each macro clock pin on core_clk and
       io_clk is held to the lead range derived in Clocks, resets and modes, section Macro clock lead.
   * - DR-12
     - The planned grid had TopMetal1 horizontal and TopMetal2 vertical, against the kit's preferred
       directions.
     - medium
     - TopMetal1 vertical, TopMetal2 horizontal, horizontal Metal5 straps over the macros.
     - ``grid`` (11 of 11) and ``ir`` (0.431% static drop, fed at the ten core supply pads) in sign-off on
       the layout of commit 8a7a6b7; the floorplan check holds the layer directions.

Second review
-------------

A later reading of the plan found the cases below. Each is entered here as it held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Four luma blocks of 45 codes of run 0, level 1 give an output macroblock of 564 bits against 536,
       and no quantizer number reduces them, so the decision has nothing to pick.
     - high
     - A fallback: quantizer number 0, and each block ends with an EOB inside its own area, dropping the
       codes that do not fit. The model and the encoder share the rule.
     - ``test=spill`` (fallback segment).
   * - DR-14
     - Merging chroma horizontally before the vertical step mixes a 2-4-8 block's field difference with
       an 8-8 block's vertical frequency.
     - high
     - The vertical matrix is applied to each source block first, selected by its own DCT mode, and the
       horizontal merge follows.
     - ``test=chroma`` (mixed modes).
   * - DR-15
     - Two flat class-0 chroma sources at +112 and -112 merge into a block whose first AC value needs
       class 3, which no unit derived.
     - high
     - chroma_conv derives the output class from the merged block and writes the DC slot last.
     - ``test=chroma`` (class 3 case).
   * - DR-16
     - A 5 ns core reset pulse clears the core side of a FIFO crossing while the io side never samples
       it, so old words are read as new.
     - high
     - A reset request is captured, closes the crossing ports, resets both sides of every FIFO crossing
       and is released only after the other side acknowledges.
     - ``test=core_reset`` (a 3 ns pulse in mid-traffic); the FIFO unit bench with a 5 ns core pulse
       (``tests/unit/infra_async_fifo_tb.sv``).
   * - DR-17
     - After a core reset with pd_ready low, the encoder takes the slot that port D is still sending.
     - high
     - Ownership of the slot in transit stays in io_clk through a core reset and returns to the encoder
       only after the last byte.
     - ``test=core_reset`` (port D stalled for 3,000 cycles across the reset).
   * - DR-18
     - Shifting scan data through the BIST clock mux's select flops stops the clock of the io-side pin
       registers during shift.
     - medium
     - In test_mode the mux is forced to pass io_clk by static gating after its select flops, and the
       shift and capture case analysis sets it.
     - Chain flush on the placed and the routed netlist checks that the four memory clock muxes pass
       io_clk through every shift; shift and capture case analysis in the SDC; the mux unit bench
       (``tests/unit/infra_clk_mux_tb.sv``).

Review of the first full pass
-----------------------------

The first full pass (``make signoff`` at commit 0860a66, SIGNOFF OPEN with one 'tool:' row) was read
against the layout picture, the constraints, the flow scripts, the run records and this repository's
documents. No flow was run for the review. Each finding below names its change and the run or test that
holds it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Finding
     - Change
     - Covered by
   * - FP-1
     - The metal fill is in the GDS only, so sign-off's timing has no fill beside the wires.
     - The routed DEF carries the GDS's metal fill as FILLS (``flow/fill_def.py``, commit 62316ef), and
       sign-off reads it. Sign-off's extraction was seen to leave it out, so a 'tool:' row stands, and the
       layout tool's extraction with the fill, and with the fill grounded, is timed in every mode.
     - ``make fill-timing`` and ``make fill-margin`` (sign-off's slack must hold the loss to the grounded
       fill); failing cases ``fill-def-bad``, ``fill-timing-bad``; run record Density fill.
   * - FP-2
     - The kit's extra DRC rules were never run on the GDS.
     - One sign-off run with the extra rules (run record Whole sign-off run).
     - The closing run at commit 15f6db2 (run record Whole sign-off run): 0 markers with the main, extra
       and density rules.
   * - FP-3
     - The run records name no path.
     - ``scripts/worst_paths.py`` writes the worst setup and hold path of each mode from sign-off's reports.
     - ``make worst-paths`` after sign-off; ``worst-paths-bad``; run record Whole sign-off run.
   * - FP-4
     - ``test=backpressure`` stopped io_clk, which the interface did not define.
     - The interface requires both system clocks to run, and the run reaches two output slots by holding
       ``pd_ready`` low (commit df40e93).
     - Every bench run checks the io_clk period (``+bad_ioclk`` fails it); ``make bench-rules-bad``.
   * - FP-5
     - The floorplan check's lockup-latch test and the stand-in for ``routing:top_layer`` were never seen
       to fail.
     - The failing case has four lockup faults and a TopMetal1 wire (commit 3a59201).
     - ``make check-floorplan-bad`` greps a FAIL line for each.
   * - FP-6
     - A mutant survivor in ``trial_lane``.
     - None: the mutant is equivalent (the argument is in the run record Mutants and coverage).
     - Run record Mutants and coverage.
   * - FP-7
     - The macro clock lead on io_clk was held to nothing.
     - The lead range of each clock is derived in Clocks, resets and modes, section Macro clock lead, and
       every macro clock pin is held to it (commit 3a59201).
     - ``make layout-metrics`` (func and mbist), ``layout-metrics-bad``.
   * - FP-8
     - The plan's size and the seven multiply-accumulate units were not stated as departures.
     - Architecture, sections Size and Departures from the requirements (commit 66b9012); the README's
       targets table.
     - Documents only.
   * - FP-9
     - ``routing:top_layer`` must stay a 'tool:' row; pins stay on TopMetal2.
     - No change.
     - ``make check-floorplan-routed`` and its failing case.

Review of the release 1.1 change
--------------------------------

The changed plan for release 1.1 (the memory clock muxes, the BIST command, BIST and the data ports, the
BIST stop, ``io_rst_n`` during a run, and the bank select of the coefficient store) was reviewed against the
requirements and the plan alone, without the RTL, by working cases through it. The plan was then changed as
the Fix column gives, before the RTL's second round.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - With the ports closed only until the first ``io_rst_n`` after a run, a start during traffic leaves
       slot ownership and a committed output slot in place. With ``io_rst_n`` first and ``core_rst_n`` 5 us
       later, port D sends a segment encoded from BIST's data and the decoder decodes its held slot, now
       holding BIST's zeros, again.
     - high
     - BIST holds both datapaths in reset from the start to the end of the run, as both pad resets together
       would, so every slot and FIFO is emptied and no reset is needed after a run.
     - ``test=bist_rules`` (three starts in full traffic, then no reset or both resets in either order: no
       port B header and no ``pd_valid`` before new traffic, then exact traffic); ``+bad_quiet``
   * - EC-2
     - A port C word taken at the edge before the close is written into FIFO C after the io_clk gate has
       closed, with an enable launched on io_clk and sampled by core_clk edges; likewise the deframer's
       writes and the port B and D prefetch reads.
     - medium
     - The io datapath is in reset, with every io-side memory enable low, for at least one io_clk cycle
       before the io side closes its gate, and the gate is open again before the io datapath leaves reset.
     - ``test=bist_rules`` with probes (ten starts with port C offers at io_clk phases of 1 to 19 ns; every
       io-side memory enable low at each clock switch and BIST_EN change); ``+bad_men_check``
   * - EC-3
     - With release 1.0's static bypass, ``test_mode`` rising mid-run while core_clk is high and io_clk
       is low opens the io_clk gate while the core_clk gate still holds 1; ``test_mode`` falling after a
       scan load can leave both select flops open.
     - medium
     - ``test_mode`` enters the mux handshake: the select is ``select_core && !test_mode``, the core half is
       cleared while ``test_mode`` is high and ``scan_en`` low, and the io_clk gate's test enable is
       ``test_mode && scan_en``. ``test_mode`` must change with ``scan_en`` low, which the board holds
       outside shift.
     - The mux unit bench (``test_mode`` rising mid-run in both clock phases, and falling after a scan
       load); the chain flush on the final netlist
   * - EC-4
     - A poll during or just after ``core_rst_n`` can read the BIST result from before the reset, so a start
       lost to the reset reads as a pass.
     - medium
     - A capture counts only 12 TCK cycles or more after the release of ``core_rst_n`` (Interface, Test
       access port and BIST). A cut start leaves busy and done clear, so the poll shows it was lost.
     - ``test=bist_rules`` (a start cut at each of 26 core_clk cycles of its handshake, read 12 TCK and
       more after the release); ``+bad_handshake_reset``
   * - EC-5
     - "A stop ends a run within a few cycles" has no bound, and the handover back could wait for an io side
       held in reset by ``io_rst_n``.
     - medium
     - The bound is given in cycles, and the handover back does not wait for the io side.
     - ``test=bist`` (a stop and a run's end with ``io_rst_n`` held low; ``+bad_io_low_wait``); forced stops
       with probes, bound 8 cycles (``+stop_bound=7``)
   * - EC-6
     - Whether an ``io_rst_n`` that spans the end of a run counts as the reset after it was not defined.
     - medium
     - No reset is needed after a run. The io datapath leaves reset at the later of the hold's end and the
       release of ``io_rst_n``.
     - ``test=bist`` (reset pairs in both orders around the end of a run and around a stop, then exact
       traffic)
   * - EC-7
     - Closing the ports breaks rules that every run checks: ``pa_ready`` low mid DIF block, ``pd_valid``
       low mid segment; the Pins table and the Integration notes keep withdrawn rules.
     - medium
     - The BIST hold is a reset for the port rules, and the Pins table, Integration notes, Test and TAP
       chapters say so.
     - ``test=bist_rules`` (starts mid DIF block and mid segment pass); ``+bad_boundary`` and
       ``+bad_pd_gap`` still fail outside a run
   * - EC-8
     - Copies of the bank select register with the same input can be merged back by synthesis, and the
       change has no acceptance figure.
     - medium
     - Synthesis keeps registers one to one with the RTL. The worst setup path must no longer start at the
       bank select, with at least release 1.0's +0.221 ns at the slow corner.
     - Six ``refit_bank_q2`` registers in the final netlist; the worst paths of the release 1.1 run (run record
       Release 1.1 sign-off run)

Review of the release 1.2 change
--------------------------------

The changed plan for release 1.2 (corrupt segments in every decoding pass, no second hand-over of a released
input slot, port C resumed after a hold, a held port D offer, and a BIST stop on the start edge) was reviewed
against the requirements and the plan alone, without the RTL or the benches, by working cases through it. The
plan was then changed as the Fix column gives.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - An overrun in pass 2 and a core reset just after a release: Known limitations still described release
       1.1's outcomes, against the new rows of the same section.
     - high
     - Both items leave Known limitations, whose opening now names what release 1.2 changes.
     - ``test=errors`` (exact port B words for overruns in passes 1 to 3); slot hand-over unit bench (a core
       reset in every cycle from 0 to 15 after a release)
   * - R12-2
     - A BIST hold while the decoder holds a slot: the new reset row named the hold and promised that a held
       slot is decoded again, against the BIST row, which empties every slot.
     - high
     - The row covers ``core_rst_n`` only, and says that the BIST hold empties both input slots whatever the
       cycle.
     - ``test=bist_rules`` (starts in full traffic, no port B header before new traffic; ``+bad_quiet``)
   * - R12-3
     - A core reset near the release: the rule was stated at an internal edge, and at the pins a released
       and a held segment look alike.
     - medium
     - The row gives what the pins show: a segment near the reset is sent once, or once more in full after
       the abort word, never a third time and never in part after it.
     - ``test=release_reset`` (probes bench: resets placed 0 to 7 cycles after a release, judged at port B)
   * - R12-4
     - ``io_rst_n`` held while the decoder decodes segment n, with a short ``core_rst_n`` inside it: the two
       reset rows gave opposite outcomes for n.
     - high
     - The ``io_rst_n`` row gives the outcome: the segment is not sent at all, since the io reset has
       already emptied the input slots, and the first segment after the abort word is the first whose
       opening video block port A delivers after ``io_rst_n`` rises.
     - ``test=io_reset`` (``io_rst_n`` over a segment in the decoder with a ``core_rst_n`` pulse inside;
       ``+bad_overlap_first``)
   * - R12-5
     - BIST_CTRL 11 with no run: the stop row, extended to the start edge, would make it a stopped run,
       against the BIST_CTRL row (a start alone).
     - high
     - The stop row excludes command 11 with no run in progress.
     - ``test=iface`` (command 11 with no run runs to 0x0006, command 11 during a run reads 000;
       ``+bad_full_eleven``, ``+bad_stop_eleven``)
   * - R12-6
     - A stop at the start edge: the controller table set done and pass unconditionally in ``CLOCK_OFF``.
     - medium
     - ``CLOCK_OFF`` sets done only after a run that was not stopped, and pass only with no fail bit.
     - With probes: a stop forced at the start edge must read the stopped status; gate-level BIST with a
       corrupted model keeps pass low
   * - R12-7
     - A stop at the start edge during traffic: busy is high for one cycle, which the io datapath's
       synchronizer may miss, and the edge cannot be reached through the TAP.
     - medium
     - The Test chapter says that only a forced stop meets that edge, and that the ports then show the outcome
       of ``core_rst_n`` alone or of both resets.
     - Probes bench, forced stops (controller status only; the port outcome is not judged)
   * - R12-8
     - After a run, port D offers a byte and ``io_rst_n`` pulses: the new sentence kept the offer, against the
       Handshakes row, which withdraws it.
     - medium
     - The sentence excepts ``io_rst_n`` and a new BIST hold.
     - ``test=iface`` (withdrawals at a reset, ``+bad_withdraw``)
   * - R12-9
     - A port C segment cut by ``core_rst_n`` and resumed: the row called it outside the specification and
       then gave an outcome, with only the BIST hold tested.
     - medium
     - The format processor must not send the rest of a cut segment; if it does, the chip behaves as given,
       and after ``io_rst_n`` the next header also counts one malformed segment.
     - ``test=core_reset`` and ``test=io_reset`` (a segment cut on port C by each reset and resumed: never
       on port D, the next segment exact, ERR_COUNT; ``+bad_resume_again``, ``+bad_resume_count``,
       ``+bad_resume_header``); ``test=bist_cut`` for the hold
   * - R12-10
     - A block that crosses both pass boundaries before its overrunning code: the plan's block table held no
       scan position to resume from.
     - medium
     - Architecture names the scan position table of 30 entries of 6 bits.
     - ``test=errors`` (overruns in passes 2 and 3); unit run ``decode_vld_overrun``
   * - R12-11
     - A segment of zeros, as after a dropout: port B carries more than the 919 words of the throughput
       figures, and port C's answer more than 1,000 words.
     - medium
     - Specification and Integration notes give the corrupt-segment bound and the lower rate.
     - ``test=errors`` (a segment of zeros, 946 port B words, exact)
   * - R12-12
     - The decoder's error count (ERR_COUNT bits 23:16) for corrupt segments is left unspecified, and the bench
       masks it.
     - low
     - Not changed in release 1.2. Revision 2 specifies the count (one event for each block that a decoded
       segment leaves unended, nothing else), and the reference model computes it from the port A stream.
       Release 2.0 counted each such block twice. The decoder now counts it once, as it writes the block's
       EOB word, and ``tests/faults/decoder_count_twice.patch`` restores the double count.
     - ``test=errors`` (all 32 bits of ERR_COUNT from the model, 34 decoder events, then saturation;
       ``+bad_decoder_count``); probes bench, ``test=decoder_count`` (the count under ``io_rst_n``)
   * - R12-13
     - "Every segment is decoded" missed "while decoding is enabled", and the pass 2 and 3 row said that the
       next block takes the ended block's bits.
     - low
     - Both sentences corrected.
     - none (wording)
   * - R12-14
     - A stop at the edge at which busy falls: the stop row pointed both ways.
     - low
     - The Test chapter says that such a stop leaves done and pass low and a later one finds no run.
     - Probes bench (a stop forced at the edge at which busy falls reads the stopped status, one an edge later
       the completed run's; ``+bad_last_stop``)

The five changes of release 1.2 and the tests that hold them, each of which fails on release 1.1's RTL or on a
bad input (run record Release 1.2 ECO):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Tests
   * - A block ends at a code past scan position 63 in every pass; a segment of zeros is read as it stands
     - ``test=errors`` (five corrupt segments and a segment of zeros); unit runs ``decode_vld_overrun`` and
       ``decode_half_errors``; sign-off fault ``decoder_overrun_1_1``
   * - A released input slot is never handed over again
     - Slot hand-over unit bench (a core reset in each of 16 cycles after a release); ``test=release_reset``
       with the probes
   * - A held port D offer after a BIST hold (the changing byte was the bench's option matching by prefix)
     - ``test=bist_cut`` (``make bench-rules``, ``+bad_cut_hold``)
   * - One outcome for a BIST stop on the start edge
     - ``test=bist_rules`` with the probes (forced stops, ``+stop_bound=7``)
   * - Tests that cannot fail
     - ``make unit-bad`` (empty and short expectations of every unit bench that reads one); ``make formal`` and
       ``make formal-bad`` (six proofs of mutant equivalence, each failing on a broken copy)


Revision 2
----------

The changed plan of revision 2 (the converter's sums in the coefficient store's spare words and its eight
units, the encoder's gated banks, the decoder's storage units, the trial lanes' shared close and the
shallower outline) was reviewed against the requirements and the changed plan alone, with cases worked
through the cycle budget of each changed unit, every memory port's users in one cycle, BIST and scan of the
memories whose use changed, and a reset of each domain alone in mid-segment.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20-1
     - The refit drain was given as 6 + ``LANES`` cycles (plus one of decision) in the lanes' section and as 7
       in the encoder's, which also claimed release 1.2's cycle counts. A refit control built to 7 cycles
       decides before the last pass's fit bits arrive; built to 13, every commit moves, and the io reset
       outcomes that depend on a commit's cycle move with it.
     - medium
     - One figure, 6 + ``LANES`` + 1 cycles, in both sections, and the encoder's section no longer claims
       release 1.2's cycles. The bench's io reset runs were run again on the integrated RTL.
     - Refit unit runs (fit bits against the model); chip bench, ``test=io_reset`` and ``test=workload``
       (2,240 cycles a segment)
   * - R20-2
     - BIST writes every word of ``u_chroma`` port B and ``u_seg_out`` port A with all mask bits set, so a
       mask bit stuck enabled passes BIST, while the converter's and the encoder's masked writes then
       overwrite the other lane of a word.
     - medium
     - A masked-write element after March C- writes ones under lane 0 alone, reads, writes zeros under
       lane 1 alone and reads again, on every word of both ports, so a mask bit stuck enabled fails a read
       and sets that port's fail bit. It adds 3,072 cycles, and the SVF poll wait grows to 2,600 TCK cycles
       (Test, section Memory BIST).
     - BIST unit bench (four mask bits stuck enabled and two stuck disabled; ``make unit-bad`` case
       ``infra_bist_mask_expect_good``); ``make gls-bist-placed`` cases ``seg_out_mask`` and
       ``chroma_mask``; ``make gls-bist-bad``
   * - R20-3
     - The refit takes at least 1,440 + 13 + 480 = 1,933 cycles at K = 6, above the requirements'
       480 x (ceil(16/K) + 1) = 1,920, and the size table wrote 480 x (16/K + 1).
     - low
     - The specification and the plan give the drain and decision cycles beside the formula, and the size
       table uses ceil. The segment rate of 2,400 cycles, which the figure serves, is held.
     - Chip bench ``test=workload`` (2,240) and ``test=dense`` (2,705, port C bound)
   * - R20-4
     - The converter's budget of 2,045 cycles for five pairs held "for any content", but the fill side needs
       about 2,240 cycles a segment, and a pair whose Cb vertical passes meet ``rl_expand``'s port A writes
       loses its Cr word reads, about 2,300 in all.
     - low
     - The plan gives about 2,240 to 2,300 cycles and a margin of about 100.
     - Front unit runs with the store's grants withheld (``encfront_mixed_stall``, ``encfront_workload_stall``);
       chip bench ``test=workload``
   * - R20-5
     - The 12-bit macroblock overflow field must hold overflows up to 5,536 bits; a wrap would read 4,096 as 0.
     - low
     - The field saturates at 4,095 (as in release 1.2), which the plan now states; a saturated field only
       arises in a segment that cannot fit at that number.
     - Mutant kill ``lane_block_over_bit``; refit unit runs ``refit_limits``
   * - R20-6
     - The clock gate section gave three and then five gates for each multiply-accumulate unit and broke off
       in mid-sentence.
     - low
     - One paragraph with the gates of every unit.
     - none (wording)
   * - R20-7
     - The specification still called words 480 to 511 the header words, which the converter now uses for its
       column sums; a header written there would overwrite the sums of the pair in progress.
     - low
     - The specification names them as the converter's sums, never read by the refit passes.
     - Front unit runs (the store stand-in holds the sums); chip bench ``test=workload`` and ``test=dense``
   * - R20-8
     - The shallow core was sized for 31,000 cells, while the plan's own unit sizes gave about 44,600 cells and
       a taller core.
     - low
     - The floorplan sets the height from the netlist at RTL freeze (Floorplan and power); the 31,000-cell
       outline stays a development case only.
     - ``make outline`` on the revision 2 netlist (run record Release 2.0 outline, section Revision 2 outline)

Atomic configuration update
---------------------------

The changed Interface chapter (section Configuration and the configuration rows of Where requests meet)
and the units ``deframer``, ``cfg_regs`` and ``cfg_sync`` were reviewed against the rule that a
configuration packet takes effect as a whole at one segment boundary, for the decode and encode settings
together. Each case below fails on release 2.0's update, which ``tests/faults/config_pairwise.patch``
plants in a copy of the changed RTL, in the configuration unit bench (``infra_cfg``, 12 of 56 checks
fail on the patched copy).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-1
     - The pairs of a packet took effect one by one, and the core refreshed its copy of the registers
       continuously, so a segment header taken while a packet crossed was encoded with part of the packet.
       On the patched copy the registers read 0x01C after two pairs of a packet that ends at 0x2DC.
     - high
     - ``cfg_regs`` stages the pairs and releases the whole packet after its last byte.
     - ``infra_cfg`` (between the pairs of a packet); chip bench ``test=config``, which fails on
       the fault ``config_pairwise``
   * - R21-2
     - The decode enable was taken when the decoder took a slot and the encode settings whenever the
       expansion took a header, so the two halves of one packet switched at unrelated points, and encode
       settings changed with no input segment after the packet. On the patched copy a packet that no slot
       follows sets the core's settings to encode 0, qno_min 7 and sta_out 11, and a packet completed
       after a slot's commit reaches that slot.
     - high
     - Each input slot takes a copy of the registers at its commit. The decoder reads the copy of the slot
       it holds, and the core's encode settings load from it when the decoder takes the slot.
     - ``infra_cfg`` (a packet that no slot follows, two packets close together); chip bench
       ``test=config`` (a packet that no segment follows, two packets close together)
   * - R21-3
     - The registers kept the pairs of a packet that the BIST hold cut, so part of that packet applied
       after the hold. On the patched copy the registers read 0x166 after the hold instead of 0x392.
     - medium
     - A packet starts from the released registers at its count byte, so a cut packet is never released.
     - ``infra_cfg`` (a packet cut by the BIST hold)

Resets of one domain alone
--------------------------

The reset chapters were changed so that a reset of one domain alone keeps the crossings and loses only the
segments that the logic in reset was moving. The change was reviewed with cases worked through each
crossing's registers under a reset of either side, overlapping resets and the BIST hold, and the faults
below were each shown by a failing run before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-4
     - An io reset alone asserted the crossing reset on io_clk: its hold was the io datapath's copy of the
       BIST hold, which an io reset forces on, so the input slots committed before the reset were emptied.
       The slot hand-over bench lost token 414 of the input slots after an io reset from 101.18 to 101.21 us
       (seed 1).
     - high
     - The crossing reset on io_clk takes the BIST hold through a synchronizer of its own, which an io reset
       clears.
     - Slot hand-over unit bench (a committed slot lost outside overlapping resets fails); reset unit bench
       (a crossing reset asserted by one domain alone fails)
   * - R21-5
     - That synchronizer was first reset by the two pads together, so a pad drove the last stage of the
       crossing reset's synchronizer through logic: signoff's crossings check failed on the placed layout
       (``reset/core_rst_n``, stage 1 of 2 feeding 104 flops).
     - medium
     - It is reset by the synchronized io pad reset, as the datapath's copy is, and the reset entry names it
       among its gates.
     - ``crossings`` in sign-off, 21 of 21 on the placed layout of the RTL of commit c3717fd
   * - R21-6
     - After a core reset the decoder took its held slot again at once, before the core copy of the
       configuration was back, and decoded it with the reset values: with decoding turned off before the
       reset, port B sent the held segment (``test=core_reset``, its decode-off case, in a copy of the chip
       bench whose port B monitor takes the abort words of this rule).
     - high
     - The decoder takes no slot and the expansion reads no FIFO C word until the reset's handshake is over,
       as the crossing reset did before.
     - ``test=core_reset`` (decoding turned off before a core reset stays off)
   * - R21-7
     - An io reset stops the clock of FIFO C's write port and FIFO B's read port. The abort word that FIFO
       C's write side wrote during the reset never reached the macro, so the next header voided the cut
       segment and counted it as malformed (``test=io_reset`` in the same copy of the chip bench: ERR_COUNT
       bits 15:8 up by one). Reads of FIFO B in flight at the reset returned no data, and the words they had
       freed were lost. The FIFO unit bench, with the io-side memory clock stopped in an io reset, fails on
       both (FIFO B read 0002 where 0001 was written, FIFO C read 0747 where the abort word was due).
     - high
     - The abort word waits for the io datapath's release. FIFO B's read side frees an entry only when its
       word is taken, and a reader that restarts fetches again from the first word not taken.
     - FIFO unit bench (memory clock stopped in an io reset); ``test=io_reset``

Review of the changed reset, configuration and BIST chapters
------------------------------------------------------------

The changed chapters were reviewed by a reviewer who had no part in the changes and was given only the
requirements and those chapters: Clocks, resets and modes (section Resets), Interface (Configuration, the
reset, configuration, error count, test access port and BIST rows of Where requests meet, and Known
limitations), Integration notes (After a reset), Test (Memory BIST and its masked-write element) and Test
access port (Memory BIST, ERR_COUNT). The cases were worked from the documents first: each reset of one
domain alone at each phase of a segment on ports A to D, the first access after each reset ends, a
configuration packet at each phase of a segment, overlapping resets and a new pulse inside a handshake,
and the masked-write element's cycles against the poll wait of the TAP sequence. Each case below was then
held against the RTL and, where a run could reach it, against the chip bench on the RTL. Where the fix is
a change of wording, it has been made in the chapters named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21-8
     - An io reset with port B stalled and both input slots held. The row on held slots said that the
       segment of the slot that the decoder holds appears on port B whole after the reset, but the port B
       row cuts every segment whose header has left FIFO B, and the decoder does not decode it again. In
       ``test=io_reset`` (seed 1, ``+segments``) the pulse at 384.0 us found the decoder holding segment 15
       with its header and two more words taken from FIFO B and none taken on the pins. Segment 15 never
       appeared on port B. The format processor saw only an abort word with no segment open.
     - medium
     - Wording, in Interface (the held-slot and port B rows of Resets, Known limitations), Clocks, resets
       and modes (``io_rst_n`` alone, and which buffer frees a FIFO B entry) and Integration notes (After a
       reset). The loss stays within the limit of one segment on each io-side port.
     - ``test=io_reset`` (its both-slots-held pulse reaches the case, and the scoreboard allows the loss)
   * - R21-9
     - A packet whose segment is committed but not yet taken by the decoder when ``io_rst_n`` arrives. The
       configuration table and the ``io_rst_n`` row called every packet not yet applied at a switch edge
       lost, and tied the outcome to a crossing reset that an io reset alone no longer asserts. The slot
       copies have no reset and the committed slot is kept, so after the handshake the decoder takes that
       slot and its switch edge applies the packet's decode enable and encode settings. The stale sentence
       of the decoder count row (FIFO B taking no word during the crossing reset) came from the same model.
     - medium
     - Wording, in Interface (Configuration after a reset, the ``io_rst_n`` configuration row, What counts
       as one event) and Integration notes (After a reset): a packet in a committed slot's copy is kept
       with the slot.
     - none (no run holds a committed slot with a packet in its copy across ``io_rst_n``)
   * - R21-10
     - A 5 ns ``core_rst_n`` pulse while port C carries a segment. Pins, Resets and After a reset said that
       ``pc_ready`` is low while either datapath is in reset, but the Resets row of Where requests meet
       lets it fall up to four io_clk cycles after the assertion, so port C takes words during the whole
       pulse. ``test=core_reset +bad_pc_close``, which allows no such cycle, fails: ``pc_ready still high
       at 204383142, more than four io cycles after core_rst_n at 204363142``. The words go into FIFO C,
       whose write side is on io_clk and not in reset, so no transfer reaches logic in reset.
     - medium
     - Wording, in Interface (Pins), Clocks, resets and modes (the ``core_rst_n`` alone row and the closing
       rule) and Integration notes (After a reset): the four-cycle bound is the rule at the pins.
     - ``test=core_reset`` (``pc_ready`` closed within four io_clk cycles; ``+bad_pc_close``)
   * - R21-11
     - A packet that turns decoding off arrives while the decoder holds a segment, then ``core_rst_n``. The
       row on the held slot decoded it again "with the decode enable in force then", which is off, while
       the configuration table decodes it with its own copy, which is on.
     - low
     - Wording, in Interface (the ``core_rst_n`` held-slot row): its own copy.
     - ``test=core_reset`` (decode-off case: ``port B segment 28 held by the decoder sent``)
   * - R21-12
     - One bad block on port A (bits 31:24 read 1), then a 5 ns ``io_rst_n``. The chapters keep the
       counters across an io reset and count nothing in its handshake, so 1 is due. The io reset returns
       the event toggle to zero, and that change reaches the counter one core_clk cycle before the
       handshake stops counting. A copy of the chip bench's ``test=short_reset`` with one bad block instead
       of two, not kept in the repository, read ERR_COUNT 02000000. The same holds for bits 7:0 after an odd
       number of parity errors.
     - medium
     - RTL: the two event toggles are reset by the crossing reset, so an io reset alone keeps them and no
       count is added (``dvt_core``). Clocks, resets and modes lists them with the crossing state; the
       limitation leaves Interface, section Known limitations, and Integration notes and Test access port
       say that an io reset adds no count. Fault ``tests/faults/err_toggle_io_reset.patch`` restores the
       release 2.0 reset, and ``test=io_reset`` fails on it (ERR_COUNT 02000002 for 01000001).
     - ``test=io_reset`` (one bad block and one parity error leave both counts odd; a 5 ns ``io_rst_n``
       then keeps ERR_COUNT)
   * - R21-13
     - An io reset while FIFO C is full, for example with port D stalled and both output slots held. Clocks,
       resets and modes said that FIFO C's abort word is written in the first cycle after the io datapath
       leaves reset, which cannot happen while FIFO C has no room. The write side waits for room and
       lets no port C word in ahead of the abort word, which keeps the outcome of the Resets rows.
     - low
     - Wording, in Clocks, resets and modes (Resets).
     - none
   * - R21-14
     - The BIST hold reaching the io datapath one or two io_clk cycles after the last byte of a packet is
       taken. The byte passes the pad register and the deframer before the release, which loads the
       registers on the third edge after the byte, so the hold cuts a packet of which every byte moved. The
       chapter said that the registers load on the next edge and that only a packet cut before its last
       byte changes nothing.
     - low
     - Wording, in Interface (Configuration, and the BIST hold configuration row): the third edge, as for a
       segment's commit.
     - none
   * - R21-15
     - A stop forced at the edge at which the controller takes a start. Busy is high for one core_clk cycle,
       which the core side of the crossing reset takes but the io side's synchronizer of the hold may miss,
       so FIFO B and C pointers and the slot flags can be cleared on the core side alone. Test said that
       the data ports then show the outcome of ``core_rst_n`` alone or of both resets, which neither
       describes. The TAP cannot reach this edge.
     - low
     - Wording, in Test (Memory BIST): both resets after such a stop.
     - none

The following cases were worked and found sound. Overlapping resets are decided by the two reset pins
themselves, so a pulse that starts after the other pin has risen is a reset of one domain alone, and a
further pulse inside a handshake repeats its row without touching the crossings. A core reset at each
phase on ports A to D, the abort word after a header already written to FIFO B, and the three cycles
between a segment's last FIFO B word and its release give the stated outcomes. An io reset before the
third edge after a segment's last byte drops it, and one over an output slot commit leaves port D to take
the older slot first. Port C writes its abort word only after a non-abort word. The first access after
each reset finds ``pa_ready`` behind the synchronizer, ``pc_ready`` low until the handshake ends and port
B's word held. Packets between video blocks, right after a segment's last byte, two close together and
one with N above 38 apply as the Configuration section says. After a core reset the switch edge of the
slot taken first comes two core_clk cycles before the expansion loads a segment's settings, so the encode lead of 8 io_clk cycles
holds across the reset. The masked-write element drives ones under lane 0 and zeros under lane 1, so a
mask bit stuck enabled in either lane fails one read. The march takes 2 x 5,120 + 2,048 + 1,024 = 13,312
cycles, and busy lasts 13,334. The poll file's capture comes about 2,633 TCK after the start's Update-DR,
so with the command crossing and a status copy of up to 12 TCK the run completes in time down to about
102 MHz, inside the stated 104 MHz. A stop during a run reads 000 within the stop file's 20 TCK.
