Release 2.2 closing run
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 2d1ec3e with the layout pinned to seven
cores (``ROUTE_CPUS=0-6``), sign-off on eight (``SIGNOFF_JOBS``, ``-j 8``), signoff 1.6d, alone on the machine,
in 196 minutes. Its build folder was a copy of the one that ``make signoff`` had filled in a clean clone of
commit cbcaef4 (section Earlier runs), with that run's sign-off output removed. The design, flow, constraints
and sign-off configuration of the two commits are equal; 2d1ec3e adds documents, two unit runs and the
``-j`` of ``make signoff``. Make compares each stage's inputs by content (``build/**/*.sig``), and it redid no
stage from synthesis to the GDS: it rewrote only the final DEF from the GDS (15 s). The project's own checks,
the views and the whole sign-off then ran on that layout, and after them the checks on sign-off's results.
The own scripts, the fill margin, the worst paths and the views exited 0 (``signoff: own scripts exit 0,
sign-off exit 0, fill margin, worst paths and views exit 0``), and sign-off ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  placement    3 of 3 items passed, 2127 s
   PASS  grid         11 of 11 items passed, 2338 s
   PASS  lvs          27 of 27 items passed, 3857 s
   PASS  equiv        6 of 6 items passed, 4508 s
   PASS  crossings    23 of 23 items passed, 4529 s
   PASS  bench        17 of 17 items passed, 4706 s
   OPEN  routing      5 of 6 items passed, 5837 s
   PASS  parasitics   3 of 3 items passed, 5982 s
   PASS  electrical   46 of 46 items passed, 5982 s
   PASS  slack        105 of 105 items passed, 5989 s
   PASS  coverage     3 of 3 items passed, 5990 s
   PASS  corners      21 of 21 items passed, 5991 s
   PASS  macros       19 of 19 items passed, 6242 s
   PASS  power        5 of 5 items passed, 6258 s
   PASS  constrained  40 of 40 items passed, 6358 s
   PASS  clocks       46 of 46 items passed, 6358 s
   PASS  exceptions   3 of 3 items passed, 6358 s
   PASS  sdc          49 of 49 items passed, 6358 s
   PASS  rtl          7 of 7 items passed, 6383 s
   PASS  gatesim      24 of 24 items passed, 6444 s
   PASS  ir           2 of 2 items passed, 6509 s
   PASS  mutants      2 of 2 items passed, 6631 s
   PASS  drc          3 of 3 items passed, 7598 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 3635 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dvt_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The one open item is ``routing:top_layer`` on its 'tool:' row (``70 nets above Metal5``, the signal ports
whose pins are the bond pads on TopMetal2), as in release 2.1. ``parasitics`` passed with the note that nothing
fails under the row ``parasitics:fill`` (section Tried again).

Figures
-------

Release 2.1's column is its closing run of e4cba74 (run record Release 2.1 closing run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (e4cba74)
     - Release 2.2 (2d1ec3e)
   * - Setup slack, slow corner (func, mbist, jtag; shift, capture)
     - +0.647 ns; +15.833 ns
     - +0.707 ns; +15.947 ns
   * - Hold slack, fast corner; slow corner
     - +0.075 ns; +0.109 ns
     - +0.069 ns; +0.150 ns
   * - Setup and hold less the grounded fill's loss (``make fill-margin``)
     - +0.550 ns (loss 0.097 ns); +0.075 ns
     - +0.633 ns (loss 0.074 ns, func, mbist and jtag, slow); +0.045 ns (loss 0.024 ns, fast)
   * - Synthesized cells; placed cells (sign-off)
     - 41,490; 50,465
     - 41,108; 50,256
   * - Utilization (``make layout-metrics``)
     - 55.1%
     - 55.1%
   * - Hold cells (``make layout-metrics``); chains
     - 403, 0.54%; eight of 765 to 766, 0.13%
     - 396, 0.51%; eight of 765 to 766, 0.13%
   * - Output segment, sustained workload; dense segment (sign-off bench)
     - 2,240; 2,704 core cycles
     - 2,242; 2,704 core cycles
   * - Power on the workload
     - 54.57 mW (internal 37.88, switching 16.67)
     - 54.09 mW (internal 37.54, switching 16.54), 19,530 nJ over 361,040 ns
   * - Static IR drop, VDD; VSS
     - 0.127% (1.52 mV); 0.131% (1.57 mV)
     - 0.129% (1.55 mV); 0.128% (1.53 mV)
   * - DRC with the main, extra and density rules; LVS
     - clean (4,028 s); 27 of 27
     - clean (7,598 s, on eight cores); 27 of 27
   * - Crossings; faults; mutants (default draw); coverage
     - 23 of 23; 12 of 12; 29 of 30 and 20 of 20; 98.8% and 96.7%
     - 23 of 23; 15 of 15; 29 of 30 and 20 of 20; 98.8% of lines and 96.7% of branches
   * - Excepted endpoints; timed endpoints
     - 2,204; 100,923
     - 2,146; 100,888

The worst setup path now starts at the coefficient store's read register ``u_core.u_coef1.a_rdata[16]`` and
ends in a lane's first stage after 32 stages (+0.707 ns); the worst hold path ends at the input segment
macro's read address (+0.069 ns, ``runs/worst_paths.rst``). The differences from release 2.1 come from a new
synthesis and placement of the changed RTL; their causes were not read path by path.

The faults check caught each of the fifteen patches in the chip bench. The three of this release:

.. code-block:: text

   expand_header_core_reset caught by bench:run/test=core_reset: BENCH FAIL port D: no expected segment from 27
     on matches item 0 = 0000010a at 742183142 (segment 27 has 0000010b; losses allowed: [4..6, 1 left: ...
   port_d_offer_io_reset caught by bench:run/test=io_reset: BENCH FAIL port D: segment 28 item 0 at 859623142:
     expected 0000010a, got 0000010b (losses allowed: [4..4, 1 left: slot taken by port D] ...
   port_c_queue_io_reset caught by bench:run/test=io_reset: BENCH FAIL io_reset: port D idle for 50 us without
     segment 49, of which every word was taken at least 2.5 io_clk cycles before io_rst_n ...

The project's checks of the run
-------------------------------

Before sign-off the run passed the chain flush on the routed netlist (eight chains of 765 and 766, 790 and
791 bits compared), the gate-level BIST on the routed netlist (BIST_STATUS 0x0006 on good models, and each
corrupted model flagged: seg_in 0x001a, seg_out 0x0062, fifo_b 0x0182, fifo_c 0x0602, chroma 0x1802, coef0
0x2002, coef1 0x4002, and the two stuck mask bits seg_out_mask 0x0022 and chroma_mask 0x1002), the layout
metrics (hold cells 0.51%, utilization 55.1%, chains within 0.13%, every macro clock lead inside its range),
the floorplan checks on the placed and routed layouts, the fill timing, the TAP sequences, the pin lists, the
views and each of their ``-bad`` cases. After it, ``make views-check`` compared the timing models with flat
timing: the model written from sign-off's parasitics against sign-off's own flat timing (17 figures within
0.007 ns; ``pc_valid`` hold is not in sign-off's report, which keeps one hold path an endpoint), and each
corner's delivered model against the layout tool's flat timing of the filled parasitics (18 of 18 within
0.020 ns at the slow, typical and fast corners). The timing models are the files that the cbcaef4 run wrote
(sha256 as in the Integration notes); the port timing table that ``make integration-timing`` prints from them
equals the one in the notes.

The flow's routed timing (``make route-stages`` in the same clone after the run, on the layout tool's
extraction as sign-off extracts) agrees with sign-off within 1 ps in every mode:

.. list-table:: Worst slack (ns), flow's routed timing against sign-off
   :header-rows: 1

   * - Mode, corner
     - Flow setup, hold
     - Sign-off setup, hold
   * - func and jtag, slow
     - +0.707, +0.150
     - +0.707, +0.150
   * - func and jtag, fast
     - +4.805, +0.070
     - +4.805, +0.069
   * - mbist, slow
     - +0.707, +0.264
     - +0.707, +0.264
   * - mbist, fast
     - +2.126, +0.070
     - +2.126, +0.069
   * - shift and capture, slow
     - +15.947, +0.150
     - +15.947, +0.150
   * - shift and capture, fast
     - +17.397, +0.070
     - +17.397, +0.069

Placement
---------

The placed design read core_clk setup +0.395 ns at global placement and +1.040 ns after detailed placement
with ideal clocks and the macro lead; 239 scan flops were made size 2, and ``scan_en`` drives 6,123 scan
flops through 1,020 buffers. ``make route-estimate`` was not run on this placement; on the same layout
(trial run below) global route read +0.815 ns of setup slack at the slow corner and +0.092 ns of hold at the
fast corner, against +0.723 ns in release 2.1's route estimate. The detailed router finished with 0 violations
and 0 antenna violations.

Earlier runs
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit cbcaef4, with ``ROUTE_CPUS=0-6``, built
every stage from synthesis to the final DEF with the fill and ran the project's own checks, which exited 0 with
the figures above. Its sign-off passed 21 checks, crossings 23 of 23 among them, and was then killed by the
kernel for want of memory (exit 137) while a trial run and a CI rehearsal built simulators beside it. Run again
in the same clone, where make found every layout stage up to date, sign-off was killed for want of memory in
its faults check, whose fifteen simulator builds ran side by side with nothing else on the machine (sign-off
then used every core). It wrote no report. ``make signoff`` now passes ``-j 8`` to sign-off; in the closing
run above the readings of ``free`` taken during that check showed at most 27 GB in use.

``make signoff`` in a clean clone of 7c7d39d, whose RTL is that of cbcaef4, built the same layout: the timing
models of its views have the same sha256. Its sign-off passed every check up to faults but one, with DRC clean
(7,656 s beside other runs), LVS 27 of 27, bench 17 of 17, slack 105 of 105 and ``routing`` open on
``top_layer``. Crossings failed: the output slot hand-over, now of the redo kind, sends its kept commit flags
(``done_kept``) in place of ``done``. Commit c3838da lists them, and ``signoff run --only crossings`` on that
layout then passed 23 of 23. The run was stopped in its faults check to free memory.

Tried again
-----------

``parasitics:fill``: the three SPEFs of the cbcaef4 run's parasitics check equal, but for their date lines,
those of ``signoff run --only parasitics`` on the same final DEF with its FILLS section (595,670 rectangles)
cut out. The row stands.

``routing:top_layer``: the closing run fails it on the same 70 bond-pad ports as release 2.1. The row stands.

Release run
-----------

A first ``signoff run signoff/dvt_chip.toml --release --out build/signoff/release -j 8``, in the clean clone of
2d1ec3e after its closing run, had not finished its faults and record checks when that session's time ran out,
and wrote no verdict; every check that it had finished passed but ``routing``.

The same command ran again, alone on the machine, in the same clone, on the closing run's layout and with the
figures that the closing run had written to runs/signoff.csv (the file that commit 461b634 holds), signoff
1.6d, 143 minutes. It ended **SIGNOFF FAIL** with 31 checks passed, the lock and the record among them
(record 19 of 19 figures equal), and ``routing`` failed, since a release admits no pending row and
``routing:top_layer`` stands on its 'tool:' row:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  crossings    23 of 23 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 1412 s
   PASS  lvs          27 of 27 items passed, 3005 s
   PASS  drc          3 of 3 items passed, 3063 s
   PASS  parasitics   3 of 3 items passed, 3094 s
   PASS  electrical   46 of 46 items passed, 3095 s
   PASS  corners      21 of 21 items passed, 3099 s
   PASS  slack        105 of 105 items passed, 3099 s
   PASS  bench        17 of 17 items passed, 4708 s
   PASS  clocks       46 of 46 items passed, 4996 s
   PASS  constrained  40 of 40 items passed, 4996 s
   PASS  exceptions   3 of 3 items passed, 4996 s
   PASS  sdc          49 of 49 items passed, 4997 s
   FAIL  routing      5 of 6 items passed, 5056 s
           fail top_layer: 70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um, [cut here]
   PASS  grid         11 of 11 items passed, 5146 s
   PASS  coverage     3 of 3 items passed, 5173 s
   PASS  macros       19 of 19 items passed, 5220 s
   PASS  rtl          7 of 7 items passed, 5222 s
   PASS  gatesim      24 of 24 items passed, 5254 s
   PASS  power        5 of 5 items passed, 5282 s
   PASS  mutants      2 of 2 items passed, 5382 s
   PASS  ir           2 of 2 items passed, 5406 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 3185 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dvt_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

At a release the DRC leaves the kit's extra rules out; the closing run ran them on the same GDS and found no
marker (7,598 s).
