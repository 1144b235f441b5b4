Open items and known weaknesses
===============================

These hold for release 2.2 unless a line says otherwise. Each names the record or chapter with the detail.

Open in sign-off
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Row
     - State
   * - ``routing:top_layer`` (tool)
     - The check counts the 70 signal ports, whose pins are the bond pads on TopMetal2 as every bond pad's
       must be, as nets above Metal5. No signal wire is above Metal5, which ``make check-floorplan-routed``
       holds in its place; its failing case has a wire on TopMetal1 and fails. The row was tried again
       with signoff 1.6d in the closing runs of release 1.1 (clean checkout of 5f1fcbe) and release 1.2 (clean
       checkouts of ec8c92b and b258d58) and fails as before. Tried again with signoff 1.6d on revision 2's
       closing layout (clean checkout of d3b167d, ``--only routing,parasitics``): it fails on the same 70 ports.
       Tried again in release 2.1's closing run (clean checkout of e4cba74): the same 70 ports, and no signal
       wire above Metal5 (``make check-floorplan-routed``). Tried again in release 2.2's closing run (clean
       checkout of 2d1ec3e): the same 70 ports. The chip is not signed off while this row is open.
   * - ``parasitics:fill`` (tool)
     - Sign-off's extraction leaves out the metal fill of the DEF it reads. ``make fill-timing`` times every
       mode at both corners with the fill grounded in the layout tool's extraction, and ``make fill-margin``
       holds sign-off's slack to that loss (run record Density fill). Nothing fails under the row, so
       sign-off prints it as a note. Tried again with signoff 1.6d on the release 1.1 layout of the closing run (clean checkout of
       5f1fcbe): the SPEFs of its final DEF with 705,190 fill boxes equal, but for their date lines, those
       of ``--only parasitics`` on the routed DEF without the fill, at all three corners. Tried again on release 1.2's
       closing layout (clean checkout of b258d58, 694,686 fill boxes) with the same result; sign-off notes that
       nothing fails under the row, but the fault it names is not mended. Tried again on revision 2's closing layout (clean checkout
       of d3b167d, 593,365 fill boxes): the three SPEFs of ``--only parasitics`` on the final DEF equal, but for
       their date lines, those of the same DEF with its FILLS section cut out. Tried again on release 2.1's closing
       layout (clean checkout of e4cba74, 596,857 fill boxes): the three SPEFs of its closing run equal, but for
       their date lines, those of ``--only parasitics`` on the same DEF with its FILLS section cut out, so the
       row stands for the same fault. Tried again on release 2.2's closing layout (clean checkout of cbcaef4,
       whose layout release 2.2's closing run of 2d1ec3e took unchanged): the three SPEFs of its parasitics check equal, but for their date lines, those of ``--only parasitics`` on the
       same DEF with its FILLS section (595,670 rectangles) cut out.

Weaknesses
----------

* The reference model takes the decode enable at a segment's first video block, not at its last, so no
  case file of ``tests/cases`` gives a packet inside a segment. ``test=config`` builds its port A stream in
  the bench and takes port B's expectation from the decoded segments of ``tb_short``; its port D bytes come
  from ``tb_cfgphase_bytes.hex``, which ``scripts/make_tb_cases.py`` encodes with each phase's registers.
* Releases 1.0 to 1.2 carry a decoder fault on corrupt segments that revision 2 mends (commit e5b2366): a
  block that pass 3 left unended inside its own area was marked ended, so an earlier block of its macroblock
  took its unread bits, and on some random corrupt segments the decoder never released its input slot. The
  chip bench's corrupt segments do not reach the case; the unit runs ``decode_vld_unended_inside`` and
  ``decode_vld_unended_random`` do (Mutants, section Decoder fault on corrupt segments). For those releases
  it is read from their RTL and not run.
* The cell count misses the plan of about 31,000: release 2.2 synthesizes to 41,108 cells (sign-off's count; synthesis
  counts 41,135), release 2.1 to 41,490, revision 2 to
  40,307 against release 1.2's 48,784 (run record Release 2.0 area and power, Architecture, section Size). The eight multipliers of
  the converter, the decoder's block table and the encoder's stream and spill arithmetic hold most of the
  rest.
* The reset runs judge each reset from the pins. Where the pins cannot tell whether a segment had left
  the logic in reset (a header in port B's two-word buffer, a slot that port D took up to four cycles
  before its first offer, a last port C word in the three-word queue), the scoreboard lets that one segment
  go, and otherwise requires it. After a core reset it lets go any two output segments whose headers port C
  took and that had not started on port D, which is the pin-level rule; which two are the ones being
  converted and encoded is not seen (run record Reset and configuration bench). The resets of these runs
  keep release 2.1's allowances, which release 2.2 no longer needs on port D and port C, and the first core
  reset with port D stalled still lets two segments go; only the runs added at the end of ``test=core_reset``
  and ``test=io_reset`` hold release 2.2's rules (at most one segment with both output slots held, none for a
  port D segment of which no byte moved, none for a port C segment whose last word came two io_clk cycles or
  more before the reset).
* The new reset runs place some resets from measured periods (the heavy traffic's next segment on port D,
  the idle port D's due times), so a change of the core's timing can move them off the point they aim at;
  their checks still hold the rules wherever the resets land. The sweep before byte 0 uses light segments,
  whose timing varies by about three io_clk cycles, and the pins do not show which of its resets met a slot
  that port D had already taken. With the mended port C a segment's last word never waits in port C's
  queue, so ``test=io_reset`` checks the port C rule at its offsets but cannot show the wait that release 2.1
  had.
* That each word port C takes goes into FIFO C at the second io_clk edge after it is read from
  ``port_c_rx`` and ``async_fifo`` (``pc_ready`` needs room for four words before the edge that decides it);
  no assertion holds it.
* A bench run that fails prints ``BENCH FAIL`` and still exits 0 in both simulators, since the fail routine
  ends the run with ``$finish``; every make target and sign-off judge the runs by their ``BENCH`` lines.
* Both slot hand-overs are now of the redo kind, so ``slot_xfer`` without ``REDO_AFTER_CONSUMER_RESET`` is
  used only by unit benches (``slot_xfer_held`` among the mutant kills).
* The datapath resets are asserted asynchronously, and the registers that a reset of one domain alone keeps
  (FIFO pointers, slot flags, the coefficient store's bank flags) take their next value from logic that the
  assertion clears. At the clock edge nearest the assertion such a register can go metastable. Neither the
  benches nor the timing checks see this; the reset's assertion is not timed against those registers. Port
  D's commit flag is one of them: an ``io_rst_n`` that meets the edge at which byte 0 moves may leave the
  receiver and the chip disagreeing on whether it moved.
* Two resets that overlap by less than 5 ns are outside the specification and were not run: the crossing
  reset then may reach one side only.
* The refit unit bench clears the coefficient store's bank flags with its own core reset, so the banks that
  a core reset keeps are run only in the chip bench.
* The masked-write element of BIST (design review R20-2) sees a mask bit stuck enabled or a lane 0 bit
  stuck disabled, and not a short between two mask lines of the same lane. It runs at gate level on the
  placed netlist (``make gls-bist-placed``, in ``make ci``) and on the routed netlist (``make gls-bist``,
  in ``make signoff``), with one model of each masked port that has a mask bit stuck enabled.
* The decoder's block table is not cleared at a segment's start; pass 1 writes all six entries of a
  macroblock before any read, which the benches hold and no assertion does. The formal run
  ``vld_space_room`` reads stand-ins of the decoder's three storage units built of enabled flops, since the
  proof steps every register on one clock (Mutants).
* Release 2.0's layout has no strap of its own at eight of the ten core supply pads (the six south pads and
  the east and west VDD pads), which reach the grid through the pad ring's rails. The grid now straps every
  pad, and the floorplan check holds it (run record Straps to the core supply pads). Release 2.0's
  recorded figures are those of its own layout.
* Port B limits back-to-back dense input segments to about 2,530 core cycles a segment, a derived figure
  that no bench run measures. Port C with dense content runs at port C's rate (2,705 cycles measured).
* Rules that sign-off's bench does not hold, since it runs twelve runs at most: the capture age and macro
  word ownership are tested with the probes only (``make bench-probes``), and ``test_mode`` at the ports and
  the 5 ns ``core_rst_n`` pulse only in ``make bench-rules``. The core resets at each decoder pass, at a FIFO B
  hand-over and in the encoder's spill (``test=core_reset_points``) run with the probes only, which find those
  points inside the chip. A 5 ns ``io_rst_n`` is also in sign-off's
  ``test=io_reset``, which reads ERR_COUNT across it. The configuration's 8-cycle encode lead is derived from
  the synchronizer depths; ``test=config`` takes every output segment's header at exactly that lead, not
  inside the window where either setting may apply.
* Listed miss: macro word ownership fails for ``u_fifo_c`` (Interface, section Where requests meet, One
  word of a two-port macro). Port B, on core_clk, reads a word from 16.95 ns (two core_clk periods) after
  port A writes it at an io_clk edge, inside that write's 20 ns cycle, in every probe run with port C
  traffic (``test=workload``: word 1 written at 544.142 ns and read at 563.521 ns). The FIFO's pointer
  crossing gives that distance, and the macro has no conflict handling of its own. The rule or the FIFO
  must change; the probe runs count these clashes (``+words_skip=u_fifo_c``), and ``make bench-probes``
  requires ``test=workload`` without that option to fail on them.
* The memory clock muxes keep their two gates apart under a change of ``test_mode`` only with ``scan_en``
  low, which the board holds outside shift. The mux unit bench holds it; the chip bench drives ``test_mode``
  only in ``test=test_mode``, with ``scan_en`` low at each change, which ``make bench-probes`` runs with the
  mux probes.
* A stop at the start edge of a BIST run is judged by the controller's status alone, not at the ports, which
  the Test chapter leaves to either of two outcomes there (design review R12-7). That edge and the edge at
  which busy falls are reached only by forcing the stop inside the chip; the bench's stop through the TAP is
  held to 11 TCK; only the probes hold the 8-cycle bound.
* The probes at the clock muxes, the memory enables and the forced stops run on the RTL only, in ``make
  bench-probes``, since sign-off's bench may not reach inside the chip; on netlists the gate-level BIST watches the mux gates instead.
* Sign-off's mutant draws 3 and 4 on release 1.1 missed the bar of 85% (83% and 77%), since sign-off runs only
  the chip bench. Of their 22 survivors, 16 are killed by unit benches (``make mutant-kills``) and 6 are proved
  equivalent by committed formal runs (``make formal``, Mutants, section Release 1.1, other draws). The
  proofs prove the induction step from equal states; that their lemmas hold from reset is read from the RTL.
  ``seg_out_read_enable`` holds only with BIST off. The draws were not repeated on release 1.2.
* On revision 2 (RTL of 375a39f), sign-off's draw 3 catches 13 of 20 mutants in control logic, under the bar of 70%, for the
  same reason. Every survivor of draws 3 and 4 has a unit kill, a formal run or, for ``vld.sv:685``, the
  decoder fault above, now mended, as its reason (Mutants, section Revision 2's survivors). Four of the lane kills rest on
  one or two segments of the general refit cases, so a new case set could lose them (``make mutant-kills``
  would then fail). ``vld_table_inside_reset`` rests on a textual rewrite of the gated registers into enabled ones, checked by
  reading, and assumes ``test_mode`` low.
* ``make unit-cases`` judges a generated folder by its vector files (``.hex``, ``.mem``, ``.exp``): it removes
  them from a copy, runs the generator and compares both ways, so a committed vector file that the generator no
  longer writes fails (``make unit-bad`` holds a stale ``old_vectors.exp``). A stale file of another kind in such a
  folder is compared only with itself and is not noticed.
* Sign-off's bench never raises ``test_mode``, so the scan-out wiring of ``pb_data`` in the chip top is not
  reached there. ``test=test_mode`` (``make bench-rules``) holds a port B word with a low byte other than
  zero and sees ``pb_data[7:0]`` low in test mode.
* The unit benches of ``tests/unit`` were run by hand during development, and ``make ci`` runs them only
  since release 1.1's closing run. The decoder unit vectors had no committed generator: ``tests/unit/decode_cases.py``
  now writes ``decode_dense`` exactly as committed, but the recipe of the old ``decode_stress`` set was not
  found, so that set was replaced by a generated one of the same kind. Since release 1.2 each unit bench that
  reads an expectation fails on an empty or a short one (``make unit-bad``).
* The sign-off rtl check rests 181 of about 24,000 compare points (the chroma multipliers) on random
  cycles, not a proof.
* Every macro clock pin leads its registers by less than the lead for input hold without a hold cell, so
  the short paths into the macros carry hold cells (Clocks, resets and modes, section Macro clock lead).
* The SVF poll file waits a fixed 2,600 TCK cycles, since SVF has no loop; a core_clk below about
  104 MHz needs a longer wait. The stop file's compare holds only for a stop during a run.
* The typical and fast timing models are checked against the layout tool's flat timing at their corner,
  not against sign-off's (run record Hand-off views).
* The views' chain list is traced from the final netlist and compared element by element with the
  stitch's list, which the chain flush reads; the flush does not read the views' file itself.
* The tests of the slot hand-over after a core reset (``test=release_reset``) and of the BIST stop on the start
  edge need the probes, so they run in ``make bench-probes`` and not in sign-off's bench; sign-off's faults check
  has no fault for them. ``test=bist_cut`` is not one of sign-off's twelve runs either (``make bench-rules``).
  The chip-level test of the slot hand-over judges port B, where a repeated segment would appear; port D carries
  only what port C brings back, which the bench supplies.
* The overlapping resets of design review R12-4 and the resumed port C segments of R12-9 are each tested at one
  offset, found from the pins.

