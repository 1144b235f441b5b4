Release 1.1 sign-off run
========================

``make signoff`` was run from clean checkouts of commit adf4d63 and of commit 9df6167, which differ only in
the slot-order train of the bench patch. Each built release 1.0 to placement (the frozen layout that the
``[frozen]`` table compares with), then the release 1.1 tree from synthesis to the GDS and the final DEF
with the fill, the project's own scripts and the views, the whole sign-off with the kit's extra DRC rules
(``signoff run signoff/dvt_chip_eco.toml``), and the checks on sign-off's results. The layout of the two
runs is the same (same RTL, scripts and thread count). The run at adf4d63 took 94 minutes, 80 of them the
DRC.

Sign-off gave **SIGNOFF OPEN** in both: 30 checks passed, ``routing:top_layer`` is open on its
'tool:' row, and lock, levels and faults had nothing to judge (the tree lies outside the folder with the
locked limits; faults were added to the configuration later, at c337e8f). From the report::

  PASS  frozen       4 of 4 items passed
  PASS  crossings    20 of 20 items passed
  PASS  drc          3 of 3 items passed, 4804 s
  PASS  lvs          27 of 27 items passed, 1756 s
  PASS  record       ...
  OPEN  routing      5 of 6 items passed
  SIGNOFF OPEN dvt_chip-eco (not signed off): 30 passed; open: routing; not applicable: lock, levels, faults

The target's exit was 2 in both runs: after sign-off, ``make views-check`` failed on one figure. Check (a)
compares a model built from sign-off's parasitics with sign-off's own timing facts, which hold the worst
path at each endpoint. On this layout the worst hold path at ``u_port_c_rx.in_taken`` starts at
``pc_ready`` (0.634 ns), so the hold path from ``pc_valid`` is not in the report::

  FAIL pc_valid hold (?): the flat run holds no hold slack of pc_valid

Commit 6f282cc makes such a figure a skip where the report shows the path that hides it, and a failure
otherwise (a new failing case). ``views-check`` and ``views-bad`` then passed on the views and sign-off
results of the run at adf4d63: 17 of 18 within 0.020 ns and 1 not in the report; the figure stays checked
against the layout tool's flat timing at all three corners.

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

Other scripts on the final layout, in the same runs: the chain flush (eight chains of 925, all pass), the
four-state reset check, the gate-level BIST with its nine cases including io_reset (all pass, and
``gls-bist-bad`` fails its four bad cases), layout metrics (every macro clock pin inside its lead range),
the floorplan check on the placed and the routed layout, fill timing and fill margin, the TAP files, the pin
list, the views and the port timing table.

Not run in these runs: the faults check (run alone in the release 1.1 tree at c337e8f: 3 of 3 caught) and
``signoff run --release``.
