Release 1.1 sign-off run
========================

The closing run is ``make signoff`` from a clean checkout of commit 5f1fcbe, whose design, scripts and
sign-off configuration are those of the release commit 6f282cc (the commits after it change documents and
run records only). It built release 1.0 to placement (the frozen layout that the ``[frozen]`` table
compares with), then the release 1.1 tree from synthesis to the GDS and the final DEF with the fill, the
project's own scripts and the views, the whole sign-off with the kit's extra DRC rules (``signoff run
signoff/dvt_chip_eco.toml``, signoff 1.6d), and the checks on sign-off's results. It took 116 minutes, 94
of them the DRC, with the landing checks of ``make ci`` running beside it on other cores; the target
exited 0.

Sign-off gave **SIGNOFF OPEN**: 31 checks passed, ``routing:top_layer`` is open on its 'tool:' row, and
lock and levels had nothing to judge (the tree lies outside the folder with the locked limits; no macro is
a hardened block). From the report::

  PASS  frozen       4 of 4 items passed, 249 s
  PASS  crossings    20 of 20 items passed, 400 s
  PASS  bench        17 of 17 items passed, 630 s
  PASS  gatesim      24 of 24 items passed, 842 s
  OPEN  routing      5 of 6 items passed, 860 s
          fail top_layer: 70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um, ...
  PASS  mutants      2 of 2 items passed, 950 s
  PASS  lvs          27 of 27 items passed, 1919 s
  PASS  drc          3 of 3 items passed, 5626 s
  PASS  faults       3 of 3 items passed, 343 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN dvt_chip-eco (not signed off): 31 passed; open: routing; not applicable: lock, levels

The record check passed on ``runs/signoff.csv`` as committed, whose dvt_chip-eco figures equal this run's
(setup 0.322525 ns, hold 0.052833 ns, 48,294 cells, 65.555 mW), so the file was not renewed again. The
three faults (release 1.0's io gate reset and command acknowledge, and the slot-order mutant) ran inside
the whole run and were each caught.

The views check passed: the model from sign-off's parasitics against sign-off's flat timing, 17 of 18
within 0.020 ns and 1 not in the report (the hold figure of ``pc_valid``, hidden at its endpoint by the
path from ``pc_ready``); each delivered model (slow, typical, fast) against the layout tool's flat timing
of the filled parasitics at its own corner, 18 of 18 within 0.020 ns, with IOVDD at 3.00, 3.30 and 3.60 V.
Each model is written in a session of its own with only its corner's Liberty loaded: the fast model's
clock-to-output of ``pb_valid`` reads 2.43 to 3.95 ns over its load table, the slow one's 5.78 to
8.98 ns. ``views-bad`` failed each of its bad inputs, as it must.

Earlier runs: ``make signoff`` from a clean checkout of adf4d63 (94 minutes, 80 of them the DRC) gave the
same figures and SIGNOFF OPEN with 30 passed (faults not yet in the configuration); its target exited 2 on
the views check's ``pc_valid`` hold figure, which 6f282cc turned into a 'not in the report' line where
sign-off's report shows the path that hides it. A run from a clean checkout of 9df6167 was cut off by the
machine's shutdown during its DRC; no figure here comes from it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (15f6db2)
     - Release 1.1
   * - Setup slack, slow corner, func, mbist, jtag
     - +0.221 ns
     - +0.323 ns
   * - Setup slack, shift and capture
     - +16.168 ns
     - +15.686 ns
   * - Hold slack, fast corner; slow corner
     - +0.059 ns; +0.171 ns
     - +0.053 ns; +0.144 ns
   * - Slack less the loss to the grounded fill (layout tool)
     - setup +0.221, hold +0.052 ns
     - setup +0.190, hold +0.022 ns
   * - Cells synthesized; placed
     - 48,194; 57,490
     - 48,294; 57,983
   * - Utilization
     - 51.89%
     - 52.05%
   * - Power, sustained workload; IR drop
     - 65.47 mW; 0.431%
     - 65.55 mW; 0.435% (5.22 mV)
   * - DRC markers (main, extra, density); LVS
     - 0; 27 of 27
     - 0; 27 of 27
   * - Router violations; signal wire length
     - 0; 2.67 m
     - 0; 2.68 m
   * - Hold buffers; chain spread
     - 0.52% (443); 0.11%
     - 0.63% (519); 0.00% (eight chains of 925)
   * - Coverage, lines and branches
     - 98.9%, 97.1%
     - 98.6%, 96.8%
   * - Mutants
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Output segment rate; dense segment
     - 2,078; 2,705 cycles
     - 2,078; 2,704 cycles

The worst setup path is no longer the coefficient store's bank select: at sign-off it runs 26 stages inside
the decoder, from ``u_vld.walk_block[2]`` to ``u_vld.fragment_base[11]`` (``runs/worst_paths.rst``). In the
layout tool's extraction with the fill grounded, a path from one of the six bank select copies
(``refit_bank_q2[1]`` to lane 3) is still the worst, at +0.357 ns. The worst hold path is the seg_in address
from the deframer.

Other scripts on the final layout, in the closing run: the chain flush (eight chains of 925, all pass), the
four-state reset check, the gate-level BIST with its nine cases including io_reset (all pass, and
``gls-bist-bad`` fails its four bad cases), layout metrics (every macro clock pin inside its lead range),
the floorplan check on the placed and the routed layout, fill timing and fill margin, the TAP files, the pin
list, the views and the port timing table.

Not run: ``signoff run --release``, which allows nothing open.

Landing checks: ``.ci/run`` on a clean clone of commit 30c8961, with an empty HOME and only PATH set,
passed in 18 minutes (exit 0), the unit benches (42 runs passed, one listed miss) and the mutant kills
(16 of 16) included.
