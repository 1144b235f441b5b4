Open items and known weaknesses
===============================

These hold for release 1.1 unless a line says otherwise. Each names the record or chapter with the detail.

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
       with signoff 1.6d in the closing run of release 1.1 (clean checkout of 5f1fcbe) and fails as before. The chip is not signed off while this row is open.
   * - ``parasitics:fill`` (tool)
     - Sign-off's extraction leaves out the metal fill of the DEF it reads. ``make fill-timing`` times every
       mode at both corners with the fill grounded in the layout tool's extraction, and ``make fill-margin``
       holds sign-off's slack to that loss (run record Density fill). Nothing fails under the row, so
       sign-off prints it as a note. Tried again with signoff 1.6d on the release 1.1 layout of the closing run (clean checkout of
       5f1fcbe): the SPEFs of its final DEF with 705,190 fill boxes equal, but for their date lines, those
       of ``--only parasitics`` on the routed DEF without the fill, at all three corners.

Weaknesses
----------

* The cell count misses the plan of about 31,000 by about 17,000 (Architecture, section Size), and the
  chroma converter has seven multiply-accumulate units, not eight (Departures from the requirements).
* Port B limits back-to-back dense input segments to about 2,530 core cycles a segment, a derived figure
  that no bench run measures. Port C with dense content runs at port C's rate (2,705 cycles measured).
* The interface chapter lists the outcomes of the frozen RTL that an interface would not choose (section
  Where requests meet, Known limitations): a core reset can lose input segments beyond the one it
  restarts, an io reset loses an output segment whose commit falls inside the crossing reset, and the
  configuration has no atomic update. Rules stated from the RTL and not tested by the bench: the 12-TCK
  capture age, the 32-cycle configuration lead, macro word ownership, ``test_mode`` at the ports and the
  5 ns shortest reset pulse.
* The memory clock muxes keep their two gates apart under a change of ``test_mode`` only with ``scan_en``
  low, which the board holds outside shift; the chip bench does not drive ``test_mode``, and the mux unit
  bench holds it.
* A stop that reaches the BIST controller in the same core_clk edge at which busy rises is not judged by
  the bench (either outcome is accepted). The bench's stop through the TAP is held to 11 TCK; only the
  probes hold the 8-cycle bound.
* The probes at the clock muxes, the memory enables and the forced stops run on the RTL only, in ``make
  bench-probes``, since sign-off's bench may not reach inside the chip; on netlists the gate-level BIST watches the mux gates instead.
* A held port D byte was seen to change after port C resumed in the middle of a segment after a BIST
  hold, an input outside the specification; it was not diagnosed further.
* Sign-off's default mutant draw passes (27 of 30, 20 of 20), but its draws 3 and 4 miss the bar of 85%
  (83% and 77%), since sign-off runs only the chip bench. Each of their 22 survivors has a unit bench that
  kills it (16, ``make eco-mutant-kills``) or an argument that it is equivalent (6); the formal runs behind
  five of the arguments are not committed (Mutants, section Release 1.1, other draws).
* The decoder does not end a block at a code that would go past scan position 63 when the code is read in
  the second or third pass, against the DV format chapter's three-pass decoding rule; the rest of that
  segment's output is then misaligned. The unit run ``decode_vld_overrun`` (vectors of
  ``tests/cases/decode_overrun``) fails on it and is kept in ``make eco-unit`` as a listed miss. The cause
  was read from the RTL (the position count starts again at each item of those passes), not traced. Such a
  code appears only in a corrupt input segment. The interface chapter lists it (section Where requests
  meet, Known limitations).
* A core reset a few cycles after the decoder releases an input slot can hand the released slot over
  again, since its done level has not yet reached the producer's side. A probe of the slot hand-over unit
  bench saw it once in about 40 resets. The interface chapter now lists it (Known limitations), and the
  unit bench ``slot_xfer_redo`` keeps its resets out of that window.
* With no decode traffic in test mode, port B sends only the abort word, so the scan-out wiring of
  ``pb_data`` in the chip top is not reached by ``pad_test_mode``.
* The unit benches of ``tests/unit`` were run by hand during development, and ``make ci`` runs them only
  since release 1.1's closing run (``make eco-unit``, 42 runs and one listed miss). The decoder unit
  vectors had no committed generator: ``tests/unit/decode_cases.py`` now writes ``decode_dense`` exactly
  as committed, but the recipe of the old ``decode_stress`` set was not found, so that set was replaced by
  a generated one of the same kind. The VLD unit bench passes on an empty expectation file; ``make
  eco-unit`` holds the files to their generator, which covers the committed cases only.
* The sign-off rtl check rests 181 of about 24,000 compare points (the chroma multipliers) on random
  cycles, not a proof.
* Every macro clock pin leads its registers by less than the lead for input hold without a hold cell, so
  the short paths into the macros carry hold cells (Clocks, resets and modes, section Macro clock lead).
* The SVF poll file waits a fixed 2,000 TCK cycles, since SVF has no loop; a core_clk below about
  104 MHz needs a longer wait. The stop file's compare holds only for a stop during a run.
* The typical and fast timing models are checked against the layout tool's flat timing at their corner,
  not against sign-off's (run record Hand-off views).
* Synthesis warns that ``vld`` reads ``space_failed[mb]`` where the index can pass its five entries. In
  pass 2 the macroblock index stays at 0 to 4. In pass 3 it reaches 5 for one cycle, in which
  ``failing_block`` takes an undefined bit, but every way to the one state that reads ``failing_block``
  passes through pass 3 with the index at 0 to 4, which writes it again (read from the RTL; no assertion
  holds it).
* The views' chain list is traced from the final netlist and compared element by element with the
  stitch's list, which the chain flush reads; the flush does not read the views' file itself.
