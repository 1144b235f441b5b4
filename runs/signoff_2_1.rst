Release 2.1 closing run
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit e4cba74, with the layout pinned to
seven cores (``ROUTE_CPUS=8-14``), signoff 1.6d, in about 95 minutes beside other runs. It built every stage
from synthesis to the final DEF with the fill, ran the project's own checks and the views, then the whole
sign-off and the checks on its results. The own scripts, the fill margin, the worst paths and the views exited
0 (``signoff: own scripts exit 0, sign-off exit 0, fill margin, worst paths and views exit 0``), and sign-off
ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  grid         11 of 11 items passed, 45 s
   PASS  crossings    23 of 23 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   46 of 46 items passed, 126 s
   PASS  corners      21 of 21 items passed, 135 s
   PASS  slack        105 of 105 items passed, 138 s
   PASS  clocks       46 of 46 items passed, 835 s
   PASS  constrained  40 of 40 items passed, 836 s
   PASS  sdc          49 of 49 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 836 s
   PASS  bench        17 of 17 items passed, 854 s
   PASS  macros       19 of 19 items passed, 854 s
   PASS  coverage     3 of 3 items passed, 894 s
   OPEN  routing      5 of 6 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 1242 s
   PASS  power        5 of 5 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  lvs          27 of 27 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  drc          3 of 3 items passed, 4028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1089 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dvt_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The one open item is ``routing:top_layer`` on its 'tool:' row (``70 nets above Metal5``, the signal ports
whose pins are the bond pads on TopMetal2). ``parasitics`` passed with the note that nothing fails under the
row ``parasitics:fill``. The row was tried again: after the run, ``signoff run`` with the configuration's DEF
replaced by a copy of ``build/route/final.def`` without its FILLS section (596,857 boxes), ``--only
parasitics``, wrote three SPEFs equal to the closing run's but for their date lines. The extraction still
leaves the fill out, so the row stands (Open items).

Figures
-------

Release 2.0's column is its closing run of e5b2366 (run record Revision 2 closing run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (e5b2366)
     - Release 2.1 (e4cba74)
   * - Setup slack, slow corner (func, mbist, jtag; shift, capture)
     - +0.460 ns; +16.189 ns
     - +0.647 ns; +15.833 ns
   * - Hold slack, fast corner; slow corner
     - +0.033 ns; +0.096 ns
     - +0.075 ns; +0.109 ns
   * - Setup and hold less the grounded fill's loss (``make fill-margin``)
     - +0.376 ns; +0.033 ns
     - +0.550 ns (loss 0.097 ns, func, mbist and jtag, slow); +0.075 ns (fast)
   * - Synthesized cells; placed cells (sign-off)
     - 40,307; 49,645
     - 41,490; 50,465
   * - Utilization (``make layout-metrics``)
     - 54.7%
     - 55.1%
   * - Hold cells (``make layout-metrics``); chains
     - 448, 0.58%; eight of 757 to 758
     - 403, 0.54%; eight of 765 to 766, 0.13%
   * - Power on the workload
     - 54.07 mW
     - 54.57 mW (internal 37.88, switching 16.67), 19,683 nJ over 360,720 ns
   * - Static IR drop, VDD; VSS
     - 0.350% (4.20 mV); 0.249% (2.99 mV)
     - 0.127% (1.52 mV); 0.131% (1.57 mV)
   * - DRC with the main, extra and density rules; LVS
     - clean (4,603 s); 27 of 27
     - clean (4,028 s); 27 of 27
   * - Crossings; faults; mutants (default draw); coverage
     - 22 of 22; 4 of 4; 28 of 30 and 20 of 20; 98.9% and 96.8%
     - 23 of 23; 12 of 12; 29 of 30 and 20 of 20; 98.8% of lines and 96.7% of branches
   * - Excepted endpoints; timed endpoints
     - 2,156; 99,706
     - 2,204; 100,923

The IR drop fell by the straps to every core supply pad (run record Straps to the core supply pads), and the
setup slack rose by the macro clock lead in placement and the scan flop upsizing (run record Revision 2.1
layout and the coefficient store's read path). The worst setup path now starts at the coefficient store's bank
register ``u_core.u_coef_store.refit_bank_q2[2]`` and ends in a lane's first stage after 28 stages (+0.647 ns);
the worst hold path ends at the chroma macro's data input (+0.075 ns, runs/worst_paths.rst). The synthesized
count rose by 1,183 cells over release 2.0 and by 694 over the first closing run below, whose RTL differs only in
the reset of the two error toggles; the cause of the second step was not read.

The faults check caught each of the twelve patches in the chip bench: the four of release 2.0, the
configuration's pairwise update, the five reset rules, the decoder's double count and the error toggles'
io reset (``caught by bench:run/test=io_reset: BENCH FAIL io_reset: ERR_COUNT 02000002 after a 5 ns io_rst_n
with an odd port A count, expected 01000001 kept``).

The project's checks of the run
-------------------------------

Before sign-off the run passed the chain flush on the routed netlist (eight chains of 765 and 766, 790 and
791 bits compared), the gate-level BIST on the routed netlist (BIST_STATUS 0x0006 on good models, and each
corrupted model flagged: seg_in 0x001a, seg_out 0x0062, fifo_b 0x0182, fifo_c 0x0602, chroma 0x1802, coef0
0x2002, coef1 0x4002, and the two stuck mask bits seg_out_mask 0x0022 and chroma_mask 0x1002), the layout
metrics (hold cells 0.54%, utilization 55.1%, chains within 0.13%, every macro clock lead inside its range),
the floorplan checks on the placed and routed layouts (each of the ten core supply pads meets a strap of its
own net), the fill timing, the TAP sequences, the pin lists, the views and each of their ``-bad`` cases.

The flow's routed timing (``make route-stages`` in the same clone after the run, on sign-off's extraction)
agrees with sign-off within 1 ps in every mode:

.. list-table:: Worst slack (ns), flow's routed timing against sign-off
   :header-rows: 1

   * - Mode, corner
     - Flow setup, hold
     - Sign-off setup, hold
   * - func and jtag, slow
     - +0.647, +0.110
     - +0.647, +0.109
   * - func and jtag, fast
     - +4.757, +0.075
     - +4.757, +0.075
   * - mbist, slow
     - +0.647, +0.110
     - +0.647, +0.109
   * - mbist, fast
     - +2.154, +0.075
     - +2.154, +0.075
   * - shift and capture, slow
     - +15.833, +0.110
     - +15.833, +0.109
   * - shift and capture, fast
     - +17.252, +0.075
     - +17.252, +0.075

Placement and global route
--------------------------

The placed design of the run read core_clk setup +0.944 ns at the slow corner with ideal clocks and the
macro lead, 252 scan flops were made size 2, and ``scan_en`` drives 6,123 scan flops through 1,002
buffers. The floorplan check holds the placed utilization at 53.4% (within its bounds of 50% to 60%);
``make layout-metrics`` reads 55.1% on the routed layout, with the hold and tree cells. ``make route-estimate`` on the same placement after the run read core_clk setup +0.723 ns, and its
congestion report lists 38 gcell edges over the adjusted capacity, 31 of them by one track, 6 by two and one
by three. The placed slack lies 0.297 ns (3.5% of the 8.474 ns period) above sign-off's routed +0.647 ns. The
detailed router finished with 0 violations and 0 antenna violations.

Earlier closing runs of release 2.1
-----------------------------------

The first ``make signoff`` from a clean clone of 842ba2e (``ROUTE_CPUS=0-7``), on a machine since replaced,
ended SIGNOFF FAIL: crossings failed one entry that matched nothing once the test-mode entries were merged
(mended by ec6d6c7, then 23 of 23 on that layout), faults stopped on the five reset patches, whose first line
did not say that they are deliberate test bugs (mended by a211cf6), and record was not applicable without
``--record``. Every other check passed there, with setup +0.626 ns, hold +0.074 ns, 54.45 mW, 40,796
synthesized cells, IR drop 0.129% (VDD) and 0.133% (VSS), DRC clean in 4,613 s and LVS 27 of 27. Its logs went
with that machine.

A closing run of a211cf6 was started on the present machine and stopped in its DRC when the design review's
open finding R21-12 (an io reset adding a count that no event made) was mended in the RTL at e4cba74, whose
run is the one above.

Release run
-----------

``signoff run signoff/dvt_chip.toml --release --out build/signoff/release`` ran once, in the clean clone of
e4cba74 after its closing run, on that run's layout and with the figures that it had written to
runs/signoff.csv (the file that the release commit holds), signoff 1.6d, 46 minutes. It ended **SIGNOFF FAIL**
with 31 checks passed, the lock and the record among them (record 19 of 19 figures equal), and ``routing``
failed, since a release admits no pending row and ``routing:top_layer`` stands on its 'tool:' row:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1757 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1486 s
   PASS  faults       12 of 12 items passed, 1008 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dvt_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

At a release the DRC leaves the kit's extra rules out for a design of this size; the closing run ran them on
the same GDS and found no marker (4,028 s). Every other check passed as in the closing run.
