Release 1.2 ECO
===============

Release 1.2 is a functional ECO on release 1.1's routed database. The release 1.1 RTL, benches and scripts stay
as they are, and ``make signoff-1.1`` still builds and signs off release 1.1. The changes are two patches,
``eco/1.2/rtl.patch`` and ``eco/1.2/bench.patch``, applied after release 1.1's own in ``build/eco12/tree``
(``make eco12-tree``). The layout change is the scripted stage ``make eco12-route`` on a copy of release 1.1's
routed database, which the same make call rebuilds from release 1.1's own flow.

Changes and their tests
-----------------------

Each test below was run on release 1.1's RTL before the fix, where it failed with the lines given, and passes on
release 1.2. ``make eco12-bench-base`` (part of ``make ci``) applies only the release 1.2 bench patch to the
release 1.1 tree and repeats those runs, each of which must fail there with the line of its rule. Run by hand on
the release 1.2 tree instead, the same loop reports ``release_reset`` and ``infra_slot_xfer`` as not failing, as it
must. The unit bench's connection of the new kept-reset port is left out on release 1.1, which has no such port.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Item
     - Test
     - On release 1.1's RTL
   * - Decoder overrun in passes 2 and 3
     - unit run ``decode_vld_overrun`` (no longer a listed miss); chip run ``test=errors`` with five corrupt
       segments and a segment of zeros
     - ``segment 1 word 95: got 86f6 expected 8f4d``, ``ERROR: tests/unit/decode_vld_tb.sv:191: 173 mismatches``;
       ``BENCH FAIL port B: segment 3 item 90 at 70783142: expected 000087b9, got 00008d6b``; the segment
       of zeros alone, through the decoder unit bench: ``word 108: got 0813e expected 083cf`` (10 mismatches)
   * - Released input slot handed over again
     - unit run ``infra_slot_xfer`` (a core reset in each cycle from 0 to 15 after a release); chip run
       ``test=release_reset`` with the probes
     - ``FAIL infra_slot_xfer_tb: 6 errors``, first ``slot 0 handed over again with token 21, released up to token
       21``; ``BENCH FAIL release_reset: port B sends segment b510 again at 50703142, its input slot released
       before core_rst_n``
   * - Held port D byte
     - chip run ``test=bist_cut`` (``make bench-rules``): three BIST holds cut port C in a segment, port C
       resumes, port D stalled, 5,225 held offers judged
     - passes: release 1.1 never changed a held byte (see below); ``+bad_cut_hold`` fails with ``BENCH FAIL port
       D: byte changed from 00b to 00a at 148023142 while stalled``
   * - BIST stop on the start edge
     - chip run ``test=bist_rules`` with the probes (one outcome at that edge)
     - ``BENCH FAIL bist_rules: busy still high 10261 core_clk cycles after a stop at the edge at which busy
       rises`` (the run completed)
   * - Tests that cannot fail
     - ``make unit-bad``: an empty and a short expectation for each unit bench that reads one; ``make formal`` and
       ``make formal-bad``
     - ``decode_vld_tb`` passed on an empty expectation file

The held port D byte that was seen to change was the bench's doing. ``$test$plusargs("bad_hold")`` matches by
prefix, so the option ``+bad_hold_restart`` also switched on the monitor's deliberate corruption of its held copy
(037 read as 036). The pins held the byte. The option is now ``+bad_cut_streams``, and no option of the bench is
the prefix of another.

The segment of zeros, added after the design review (R12-11), showed a second fault of the decoder, in release
1.1 as well: after a block of pass 3 that does not end, the pool cursor counted the block's unread bits as if
they lay in the pool, while they can lie in its own area. The next requests then asked for pool bits that do not
exist, the decoder read padding, and a later DC word was taken 2 bits late. The cursor now stands at the end of
the pool after such a block, as the DV format chapter gives (the bits of an incomplete code are dropped).

The decoder keeps, for each of the 30 blocks, the scan position at which it stopped (six bits, 180 registers), and
resumes each unfinished block from there in passes 2 and 3. The input slot hand-over keeps a copy of each slot's
release flag that a core reset does not clear; it is reset by the io datapath reset through a new reset
synchronizer on core_clk, and it alone crosses to the io side. A stop that meets the start sends the BIST
controller straight to ``CLOCK_OFF``.

ECO on the routed database
--------------------------

``make eco12-route`` runs four steps. The release 1.2 RTL is synthesized with release 1.1's script and
settings. ``scripts/eco_patch.py`` compares that netlist with release 1.1's: every input pin of a register, clock
gate, macro or pad is compared by the function of its cone, with both netlists in one and-inverter graph and SAT
sweeping (ABC's ``fraig``) merging the nodes it proves equal. Flat synthesis restructures logic far from any
change, so a compare by structure or by module would have replaced most of the chip. ``scripts/eco_apply.py``
turns the difference into edits of release 1.1's routed netlist and of its scan chain list, and ``flow/eco.tcl``
makes them on a copy of the routed database and places, repairs and routes what they touch.

.. code-block:: text

   eco_patch: 5615 pins differ in structure, 5561 of them proved equal
   eco_patch: 54 changed pins, 198 new flops, 0 removed flops, 2075 cells in the new cones
   eco_apply: 2273 cells added, 294 removed, chains of 948 to 951 flops

The 54 changed pins are the data inputs of ``coefficient`` and ``segment_cursor`` in the decoder, of the input
and output slot hand-overs' ``held``, ``cons_valid``, ``cons_slot`` and the first stage of ``u_sync_done``, and of
fifteen BIST controller registers. The 198 new flops are the decoder's scan position table (180), its resume and
result positions (12), the kept release flags (4, two of them in the output hand-over, where they stay 0) and the
two stages of the new reset synchronizer. Each new flop follows a flop of the same clock tree in the nearest chain
that is at most two flops longer than the shortest, so no lockup latch is needed, and the eight chains end at 948
to 951 flops (0.32%).

``flow/eco.tcl`` then:

* reads the routed database, removes the fillers and opens an incremental global-route session;
* applies the edits, removes the old cones that no longer drive anything, and places each new cell by
  incremental global placement and legalisation, with every start cell locked;
* hangs the new flops, 8 at most to a group within 60 um, on 53 new leaf buffers fed by the nearest net with room
  that feeds leaves of the same tree, so they sit as deep in the tree as the old ones (at first they hung on their
  neighbour's leaf, 188 sinks on one buffer, which broke the fanout, slew and port skew limits);
* repairs slew, capacitance and fanout, then setup with a margin of 0.5 ns, with every start cell under
  ``dont_touch``, so that only the new cells are sized and buffers added;
* feeds a new leaf through two ``sg13g2_buf_1`` (about 0.25 ns at the slow corner) where its flops end paths
  under 1 ns of slack and the paths they start have over 1 ns more, so that they capture later (5 leaves);
* lifts ``dont_touch`` from the start's logic cells on the paths still under the 0.5 ns margin (116 cells;
  registers, macros, pads and clock cells stay held), repairs setup again, then hold with a margin of 0.1 ns;
* clears the wires of every net whose pins changed or moved, closes the session, and routes (0 violations,
  one antenna repair of 3 diodes and 4 jumpers, 0 left); lays the fillers again and writes the database.

.. code-block:: text

   eco_start: slow setup wns 0.505 ns, tns 0.000 ns; hold wns 0.117 ns, tns 0.000 ns
   eco: 53 leaf buffers for new flops
   eco_global: slow setup wns -3.646 ns, tns -665.888 ns; hold wns -0.229 ns, tns -2.398 ns
   eco: leaf eco_clkbuf_0 (flops end at 0.553 ns, start at 4.789 ns) fed through two buffers
   eco: 5 new leaves fed later
   eco: 116 cells of the start opened to sizing on paths under 0.5 ns
   eco_repaired: slow setup wns 0.522 ns, tns 0.000 ns; hold wns 0.239 ns, tns 0.000 ns
   eco: 3980 cells added, 296 removed, 17 resized, 87 moved
   route: slow setup wns 0.426 ns, tns 0.000 ns; hold wns 0.211 ns, tns 0.000 ns
   route: fast setup wns 4.636 ns, tns 0.000 ns; hold wns 0.092 ns, tns 0.000 ns

These are the layout tool's own figures (its count of added cells includes the leaf buffers and repair's cells
and differs by 3 from sign-off's); sign-off reads setup about 0.19 ns lower. Sign-off's frozen check on the
closing run:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 3,977
     - 294
     - 17
     - 87
     - 7,490

The 17 resized cells are start cells on the slowest paths, sized by the second setup repair; 12 of them moved
too. The other moved cells were moved by one to five sites in legalisation, although they were locked; the 87 and the 294
removed cells are named in ``[frozen]`` ``except`` (``scripts/eco_frozen.py`` writes the table from the two
layouts, and ``make signoff`` checks that the committed one matches). Every other start cell keeps its place and
size. The nets rerouted include the nets of the moved and the new cells and their neighbours, which the router
moves as well.

The layout tool's own command for a netlist change on a routed design was tried first. On release 1.1's database
with its own routed netlist, unchanged, it found 7,402 register inputs with another signal and stopped on a cell
under ``dont_touch`` (lines in ``tools/README.rst``, section Release 1.2 ECO), so the edits are made with database
commands; no step fell back to release 1.1's flow. Release 1.1's database was rebuilt by the closing run from its
own flow with the same figures as its sign-off run (layout tool setup +0.505 ns, hold +0.043 ns), and the routed
DEF of the ECO in the closing run is byte for byte the one of the development run (SHA-256 35582c6d...).

Fill margin
-----------

The first closing run (clean checkout of ec8c92b) repaired setup to 0.25 ns with every start cell held, and sign-off
read +0.145 ns. ``make fill-margin`` then failed: with the fill grounded, the layout tool's slack at the slow
corner fell from 0.287 ns to 0.077 ns (0.210 ns), more than sign-off's slack:

.. code-block:: text

   fill_timing: func slow: setup 0.287 / 0.189 / 0.077 (+0.210), hold 0.235 / 0.266 / 0.234 (+0.001)
   fill_timing: FAIL func slow: sign-off's setup slack 0.145 ns does not hold the fill's loss of 0.210 ns

The worst path with the fill grounded was not sign-off's worst path but one of the new logic, from
``u_vld.position[3]`` to the new flop ``u_vld.result_coefficient[2]``, about 30 stages of new cells. Timed in the
layout tool on a development build with a margin of 0.5 ns, that path lost 0.286 ns to the grounded fill (0.455
to 0.169 ns): its launch clock arrived 0.132 ns later, its capture clock 0.081 ns later, and its data 0.2 ns
later. Its capture flop hung on the new leaf ``eco_clkbuf_0``, which reached it at 2.48 ns against 2.75 ns at
the launching register. The new leaves, buffers of size 8 fed from the tree's last level but one, reached their
flops 2.18 to 2.86 ns after the clock's input, against 2.19 to 3.09 ns for the old registers, and the five whose
flops ended the tightest paths started paths with over 4 ns to spare. So the ECO now feeds those five through
two more buffers, and repairs setup to 0.5 ns, allowing the start's logic cells on paths still short of it to
be sized. Tried on the development build, and not kept:

* a margin of 0.5 ns on the new cells alone: the layout tool's routed slack rose from 0.308 to 0.403 ns, and
  sign-off read +0.210 ns against a grounded-fill loss of 0.212 ns (short by 0.002 ns);
* a margin of 0.65 ns with the start's cells opened as well: repair could not reach it, and the routed slack
  was 0.390 ns.

With the delayed leaves the grounded fill's worst path is old logic into ``u_vlc_enc.fifo_amp[0][3]``, and the
loss at the slow corner is 0.074 ns.

Worst paths
-----------

Sign-off's worst setup path (slow corner, func, mbist and jtag) runs from ``u_vld.mb[0]`` to
``u_vld.request_length[11]``, 37 stages, at +0.233 ns, against release 1.1's +0.323 ns from ``u_vld.walk_block[2]``
to ``fragment_base[11]``. Its cells are mostly release 1.1's, but its early nets (the macroblock and block
indexes) now also drive the new scan position table's read and write logic, placed where the free sites are;
repair buffered those nets and sized some of the path's cells, and the capture register's clock arrives 0.23 ns
before the launch register's, as in release 1.1. Hold at the fast corner is +0.070 ns (release 1.1 +0.053 ns) on
``u_vlc_enc.used`` in shift and func. The table is ``runs/worst_paths.rst``.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b258d58 (started 18:08, ended 20:03, DRC 5,309 s
with the kit's extra rules; the make target exited 0). It rebuilt release 1.1 from synthesis (layout tool setup
+0.505 ns, as before), ran the ECO (``scripts/eco_frozen.py --check``: 294 removed, 87 moved, as committed) and the
GDS, the project's own checks (exit 0: the chain flush of 948 to 951 flops, the four-state reset check, the
gate-level BIST with 0x0006 on good models and each corrupted macro flagged, layout metrics with 850 hold cells
(0.93%), the floorplan check on the routed layout, the views), the whole sign-off, and then ``make fill-margin``,
the worst-path table and the views' checks (exit 0):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 361 s
   PASS  slack        105 of 105 items passed, 650 s
   OPEN  routing      5 of 6 items passed, 871 s
   PASS  lvs          27 of 27 items passed, 2016 s
   PASS  drc          3 of 3 items passed, 5309 s
   PASS  faults       4 of 4 items passed, 397 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dvt_chip-eco12 (not signed off): 30 passed; open: routing; not applicable: lock, levels, record
   fill_timing: func slow: setup 0.399 / 0.405 / 0.325 (+0.074), hold 0.235 / 0.272 / 0.234 (+0.001); sign-off setup 0.233, hold 0.244, setup less the loss 0.159, hold less the loss 0.243
   fill_timing: func fast: setup 4.634 / 4.594 / 4.551 (+0.083), hold 0.076 / 0.075 / 0.054 (+0.022); sign-off setup 4.684, hold 0.070, setup less the loss 4.601, hold less the loss 0.048
   fill_timing: every check passes
   signoff: own scripts exit 0, sign-off exit 0, fill margin, worst paths and views exit 0

The only open check is ``routing:top_layer`` on its 'tool:' row, tried again with signoff 1.6d: it fails as
before, on the 70 signal ports' bond pads. ``parasitics:fill`` was tried again as well: ``--only parasitics`` on
the development build's routed DEF without the fill (byte for byte the closing run's) wrote SPEFs equal, but
for their date lines, to the closing run's from the final DEF with its 694,686 fill boxes, at all three corners,
so its row stays although sign-off notes that nothing fails under it. mbist and jtag give the same fill margins as func at the slow corner;
the smallest margin left at the fast corner is hold, 0.048 ns. Setup is +0.233 ns in func, mbist and jtag and
+15.658 ns in shift and capture; hold +0.070 ns at the fast corner and +0.244 ns at the slow one.

The first closing run, from a clean checkout of ec8c92b (14:00 to 16:00 of the same day), read SIGNOFF FAIL, with
30 checks passed: ``routing:top_layer`` failed because ``signoff/pending`` then had its 'tool:' row only under the
names of releases 1.0 and 1.1, and ``make fill-margin`` failed (section Fill margin), so the target exited 2.
Its figures were setup +0.145 ns, hold +0.070 ns, cells_added 3,849, cells_resized 0, cells_moved 46 and
nets_rerouted 7,169.

Release run
-----------

``signoff run signoff/dvt_chip_eco12.toml --release`` ran once, on the closing run's tree and layout (clean
checkout of b258d58, 20:04 to 20:48, 39 minutes), with the figures that the closing run recorded. It did not run
the kit's extra DRC rules, which sign-off leaves out of a release of more than 10,000 cells:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  lvs          27 of 27 items passed, 1909 s
   PASS  faults       4 of 4 items passed, 429 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dvt_chip-eco12 (not signed off): 31 passed; failed: routing; not applicable: lock, levels

The release bars allow no open row, so ``routing:top_layer`` fails there whatever the pending list says; every
other check passed, the record check among them. The first closing run's release run (on the development build of
ec8c92b) had failed on routing and on the record check, for want of a release 1.2 row.

Not run or weak
---------------

* Sign-off's mutant draws were not repeated on release 1.2 beyond the default draw (27 of 30, 20 of 20).
* The 87 start cells that legalisation moved (75 of them locked, moved by one to five sites) are listed rather
  than held.
* The five delayed leaves were chosen by the layout tool's slack on global routes. Their later clock costs the
  paths that their flops start about 0.25 ns, against 4.3 to 7.2 ns of slack there before the delay in the layout
  tool; sign-off's slack on those paths was not read one by one, only its worst slack per mode. Hold repair
  padded the paths into them.

Landing checks
--------------

``.ci/run`` on clean clones, with only ``PATH`` set and an empty ``HOME``: of ec8c92b, exit 0 in 35 minutes; of
c44725b, which adds the base bench's line checks, exit 0 in 33 minutes; of c8cd615, which holds the ECO stage
of b258d58 and its run record, exit 0 in 41 minutes.
