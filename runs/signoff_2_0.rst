Revision 2 closing run
======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 7a82bb1 (the RTL freeze 3e6a62c and
documents), pinned to eight cores for the layout (``ROUTE_CPUS=4-11``), signoff 1.6d. It built every stage
from synthesis to the final DEF with the fill, ran the project's own checks and the views, then the whole
sign-off and the checks on its results. The own scripts, the fill margin, the worst paths and the views exited
0, and sign-off ended:

.. code-block:: text

   FAIL  crossings    21 of 22 items passed, 594 s
   OPEN  routing      5 of 6 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 4242 s
   PASS  faults       4 of 4 items passed, 361 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dvt_chip (not signed off): 28 passed; failed: crossings; open: routing; not applicable: lock, frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (func, mbist, jtag; shift, capture)
     - +0.475 ns; +16.012 ns
   * - Hold slack, fast corner; slow corner
     - +0.040 ns; +0.121 ns
   * - Setup and hold less the grounded fill's loss (``make fill-margin``)
     - +0.364 ns (jtag and func, slow); +0.040 ns (fast)
   * - Synthesized cells; placed cells (fill, decap, taps and pads aside)
     - 40,899; 47,978
   * - Die; core
     - 4,205.00 x 1,541.36 um (6,481,400 um2); 3,464.64 x 801.36 um
   * - Power on the workload
     - 53.90 mW (internal 37.40, switching 16.49), 19,442 nJ over 360,720 ns
   * - Static IR drop
     - VDD 0.348% (4.17 mV), VSS 0.249% (2.99 mV)
   * - DRC; LVS
     - 0 markers with the main, extra and density rules; 27 of 27
   * - Coverage; mutants
     - 98.9% of lines, 96.8% of branches; 28 of 30 and 20 of 20
   * - Hold buffers; chains
     - 378 cells, 0.53% of the cell area; eight chains of 757 to 758 flops, 0.13%

Crossings
---------

The one failing item:

.. code-block:: text

   fail synchroniser/u_core.u_fifo_b_ctrl.wr_gray: u_core.u_fifo_c_ctrl.rd_gray[8] to
   u_core.u_fifo_c_ctrl.u_sync_rd_gray.sync_stage1[8]: stage 1 of 2 must feed one flip-flop of its own clock
   and nothing else, and feeds scan_lockup_5_0, u_core.u_fifo_c_ctrl.u_sync_rd_gray.data_out[8]

Chain 5 ran from the io_clk flops of the FIFO C control into the core_clk flops with that first stage as the
last io_clk element, so the lockup latch's input was a second load on it. The stitch kept only the end of each
tree's run clear of first stages, which the order of the band did not always leave at the change. Commit
c06dae3 checks every clock tree change in a chain and moves the nearest earlier flop of the same tree that is
not a first stage to the change, or stops the stage. In the development tree the stages from the stitch to the
final DEF were run again with it, and ``signoff run signoff/dvt_chip.toml --only crossings,slack,electrical,structure``
then read crossings 22 of 22, slack 105 of 105 (setup +0.381 ns, hold +0.069 ns), electrical 46 of 46 and
structure 7 of 7. A second ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of d3b167d, whose design is that of c06dae3,
ended SIGNOFF OPEN (29 passed, only routing:top_layer open; setup +0.381 ns, hold +0.069 ns, 54.17 mW), and
wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  placement    3 of 3 items passed, 798 s
   PASS  lvs          27 of 27 items passed, 1189 s
   OPEN  routing      5 of 6 items passed, 1217 s
   PASS  grid         11 of 11 items passed, 1242 s
   PASS  coverage     3 of 3 items passed, 1277 s
   PASS  bench        17 of 17 items passed, 1295 s
   PASS  crossings    22 of 22 items passed, 1328 s
   PASS  parasitics   3 of 3 items passed, 1362 s
   PASS  electrical   46 of 46 items passed, 1363 s
   PASS  corners      21 of 21 items passed, 1364 s
   PASS  slack        105 of 105 items passed, 1365 s
   PASS  power        5 of 5 items passed, 1389 s
   PASS  ir           2 of 2 items passed, 1527 s
   PASS  clocks       46 of 46 items passed, 1544 s
   PASS  constrained  40 of 40 items passed, 1545 s
   PASS  exceptions   3 of 3 items passed, 1545 s
   PASS  sdc          49 of 49 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1550 s
   PASS  macros       19 of 19 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1572 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 3879 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 404 s
   SIGNOFF OPEN dvt_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record

The project's own checks of that run (chain flush, gate-level BIST, layout metrics, floorplan checks, TAP and
pin lists, views files) passed before sign-off started.

Release run
-----------

``signoff run signoff/dvt_chip.toml --release`` ran once, in the clean clone of d3b167d after its closing run,
on that run's layout and figures (signoff 1.6d, 44 minutes). It ended SIGNOFF FAIL with 30 checks passed,
the record check among them (19 of 19 figures equal those in runs/signoff.csv), and ``routing`` failed, since
a release admits no pending row and ``routing:top_layer`` stands on its 'tool:' row:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1596 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 2033 s
   PASS  faults       4 of 4 items passed, 623 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dvt_chip (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

At a release the DRC leaves the kit's extra rules out for a design of this size. The closing run before it
ran them on the same GDS and found no marker (3,879 s). The lock check read N/A in both runs, since the clone
stood outside the project's workspace; ``make lock`` passes in the project's tree (``make ci``).

Closing run of the decoder fix
------------------------------

The decoder fault on corrupt segments (Mutants, section Decoder fault on corrupt segments) was mended at
e5b2366, after the d3b167d runs, so the layout was built again. ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of e5b2366 (``ROUTE_CPUS=4-11``, signoff 1.6d, 95 minutes) built every stage, passed the project's
own checks, the fill margin, the worst paths and the views (exit 0), and ended SIGNOFF OPEN, with only
``routing:top_layer`` open on its 'tool:' row. Its figures are those of runs/signoff.csv and the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - d3b167d
     - e5b2366
   * - Setup slack, slow corner (func, mbist, jtag; shift, capture)
     - +0.381 ns; +15.804 ns
     - +0.460 ns; +16.189 ns
   * - Hold slack, fast corner; slow corner
     - +0.069 ns; +0.173 ns
     - +0.033 ns; +0.096 ns
   * - Setup and hold less the grounded fill's loss (``make fill-margin``)
     - +0.128 ns; +0.046 ns
     - +0.376 ns; +0.033 ns
   * - Synthesized cells; placed cells (sign-off)
     - 40,899; 50,521
     - 40,307; 49,645
   * - Hold cells (``make layout-metrics``)
     - 490, 0.69%
     - 448, 0.58%
   * - Power on the workload
     - 54.17 mW
     - 54.07 mW
   * - Static IR drop, VDD; VSS
     - 0.350%; 0.248%
     - 0.350%; 0.249%
   * - DRC with the main, extra and density rules; LVS
     - clean (3,879 s); 27 of 27
     - clean (4,603 s); 27 of 27
   * - Crossings; faults; mutants (default draw)
     - 22 of 22; 4 of 4; 28 of 30 and 20 of 20
     - 22 of 22; 4 of 4; 28 of 30 and 20 of 20

The worst setup path is still a coefficient store read into a lane's partial sum, and the worst hold path at
the fast corner ends at the chroma macro's input (runs/worst_paths.rst). ``signoff run --release`` then ran
once on that layout (33 minutes, beside other runs):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  faults       4 of 4 items passed, 412 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dvt_chip (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

As on d3b167d, the release admits no pending row, so ``routing:top_layer`` fails it, and its DRC leaves the
kit's extra rules out; the closing run ran them on the same GDS and found no marker.

Rebuilds of releases 1.0 to 1.2
-------------------------------

Each earlier release was rebuilt by its own ``make signoff`` in a clean clone of its commit (signoff 1.6d,
layout pinned to eight cores). The runs of releases 1.1 and 1.2 went side by side with revision 2's release run, so
their times are longer than alone. In every rebuild the lock check read N/A, since each clone stood outside the project's
workspace.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Release
     - Commit
     - Verdict
     - Figures against the closing run
   * - 1.0
     - 15f6db2
     - SIGNOFF OPEN, 29 passed, only ``routing:top_layer`` open, and lock, frozen, levels and faults not
       applicable, as in its closing run; own checks, fill margin, worst paths and views exit 0 (90 minutes,
       alone on the machine). Third attempt: the first sign-off was stopped by the kernel when the machine ran
       out of memory with four runs side by side, and the second was cut off in DRC at the end of a session.
       The third reran ``make signoff`` in the same clone, where make found the layout that the first had
       built from the commit up to date, so only the project's checks and sign-off ran again
     - equal: setup +0.221 ns, hold +0.059 ns, 65.47 mW, 48,194 cells, 2,092 excepted endpoints; record 19 of 19
   * - 1.1
     - 6f282cc
     - SIGNOFF OPEN, 31 passed, only ``routing:top_layer`` open; own checks, fill margin, worst paths and
       views exit 0 (122 minutes)
     - equal: setup +0.323 ns, hold +0.053 ns, 65.55 mW, 48,294 cells
   * - 1.2
     - b258d58
     - SIGNOFF FAIL, 30 passed, ``routing:top_layer`` open, and ``record`` failed on one figure
       (144 minutes)
     - equal: setup +0.233 ns, hold +0.070 ns, 67.41 mW, 48,784 cells, 2,182 excepted endpoints

Release 1.2's record check reads runs/signoff.csv as committed at b258d58, which holds 2,176 excepted
endpoints; the closing run of that commit measured 2,182 and recorded it afterwards (c8cd615). The rebuild
measures 2,182 again, so it repeats the closing run, and the record check fails only because the figure
came in after the release commit.
