Runs
====

Each row is one build from the committed scripts at the commit given. Slack is the slow corner
(1.08 V, 125 C) with the SDC's 5% derates, worst over the modes; hold is the fast corner where a clock tree
exists and the slow corner with ideal clocks otherwise. Overflow counts gcell edges over their real
capacity. Area is the standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - 526fcb7
     - synthesis
     - +0.010 (synthesis estimate)
     - 0
     - not timed
     - not run
     - not run
     - 48,221 cells, 2,728,133 um2
     - Trial netlist: size and lane count
   * - d7e78fb
     - detailed placement, global route estimate
     - +0.252 (core_clk, func, global route estimate); +0.477 placed
     - 0
     - -0.396 (ideal clocks, into the SRAM inputs)
     - 0 (74 edges over the adjusted capacity, all with free tracks)
     - not run
     - 1,607,145 um2, 53%
     - Scan stitch and the synchronizers; Placement density and the store channel
   * - 9ca4fa5
     - GDS merged, sealed and filled (``make gds``); no sign-off run on it yet
     - +0.102 (slow, func SDC, global route parasitics of the router's own report)
     - 0
     - +0.035 (fast)
     - 0
     - 0 router violations after detailed routing; kit DRC and LVS not run
     - as d7e78fb
     - none yet; macros clocked 0.50 to 0.60 ns ahead of the register tree
   * - ab54e33
     - first whole sign-off run (``runs/signoff_first.rst``)
     - +0.041 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.038 (sign-off, fast, mbist)
     - 0
     - 31 markers, density rules only
     - 967,966 um2 cells, 54.75% (core height from the netlist, 873.18 um of rows)
     - SIGNOFF FAIL: sdc (port budgets counted from the registers, not the pins); stale pending rows
   * - 8a7a6b7
     - GDS, whole sign-off run (``runs/signoff_0860a66.rst``)
     - +0.221 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.059 (sign-off, fast); +0.171 slow
     - 0
     - 0 router violations; 31 kit DRC markers, density rules only; LVS clean
     - 969,635 um2 cells, 51.89% (core height frozen, 922.32 um of rows)
     - SIGNOFF OPEN: routing:top_layer (tool), drc density
   * - 0860a66
     - ``make signoff``: GDS with the own fill (8fdb367), own scripts, whole sign-off (``runs/signoff_0860a66.rst``)
     - +0.221 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.059 (sign-off, fast); +0.171 slow
     - 0
     - 0 router violations; sign-off drc clean (extra rules not run); LVS clean
     - 969,635 um2 cells, 51.89%
     - SIGNOFF OPEN: routing:top_layer (tool) only; density fill (``runs/fill.rst``)
   * - 15f6db2
     - ``make signoff`` from a clean checkout: every stage, final DEF with the fill, own scripts, views,
       whole sign-off with the extra DRC rules (``runs/signoff.rst``); release 1.0, and
       ``signoff run --release`` (``runs/release.rst``)
     - +0.221 (sign-off, slow, func, mbist, jtag); loss to the grounded fill -0.001
     - 0
     - +0.059 (sign-off, fast); +0.171 slow; 0.052 left after the fill's loss
     - 0
     - 0 router violations; sign-off drc clean with the main, extra and density rules; LVS clean
     - 969,635 um2 cells, 51.89%
     - SIGNOFF OPEN: routing:top_layer (tool) only; parasitics:fill (tool) noted
   * - 2c93525 (release 1.1 tree, working copy)
     - ``make eco-gds``, then sign-off's layout and timing checks alone (``runs/eco_1_1.rst``)
     - +0.401 (global route estimate); +0.505 (layout tool after routing); +0.323 (sign-off)
     - 0
     - +0.043 (layout tool, fast); +0.053 (sign-off, fast)
     - 0
     - 0 router violations
     - 974,832 um2 cells, 52.05%
     - crossings 20 of 20 and frozen 4 of 4 after the configuration's fixes
   * - adf4d63
     - ``make signoff`` from a clean checkout: release 1.0 to placement, release 1.1 from synthesis to the
       GDS, own scripts, views, whole sign-off with the extra DRC rules (``runs/signoff_1_1.rst``)
     - +0.323 (sign-off, slow, func, mbist, jtag); less the grounded fill's loss +0.190
     - 0
     - +0.053 (sign-off, fast); +0.144 slow; +0.022 left after the fill's loss
     - 0
     - 0 router violations; sign-off drc clean with the main, extra and density rules; LVS clean
     - 974,832 um2 cells, 52.05%
     - SIGNOFF OPEN: routing:top_layer (tool) only; target exit 2 on one views-check figure, mended at 6f282cc
   * - 5f1fcbe (the design of 6f282cc)
     - ``make signoff`` from a clean checkout, as above, faults included (``runs/signoff_1_1.rst``)
     - +0.323 (sign-off, slow, func, mbist, jtag); less the grounded fill's loss +0.190
     - 0
     - +0.053 (sign-off, fast); +0.144 slow; +0.022 left after the fill's loss
     - 0
     - 0 router violations; sign-off drc clean with the main, extra and density rules; LVS clean
     - 974,832 um2 cells, 52.05%
     - SIGNOFF OPEN: routing:top_layer (tool) only, 31 passed, faults 3 of 3; target exit 0
   * - d92dfc6
     - release 1.2's netlist on the release 2.0 outline (core height from the netlist): ``make outline``,
       ``make route-stages``, sign-off's slack check alone on the routed DEF
     - +0.311 (sign-off, slow, func, mbist, jtag); +0.312 in the flow's routed timing; +0.311 at global route
     - 0
     - +0.060 (sign-off, fast); +0.225 slow
     - 0 (77 edges over the adjusted capacity)
     - 0 router violations; no GDS or DRC run
     - 53.3% placed; die 4,205.00 x 1,632.08 um
     - Release 2.0 outline and routed parasitics
   * - 7a82bb1 (revision 2)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone (``runs/signoff_2_0.rst``)
     - +0.475 (sign-off, slow, func, mbist, jtag); less the grounded fill's loss +0.364
     - 0
     - +0.040 (sign-off, fast); +0.121 slow
     - 0 (global route of ``make outline``: 81 edges over the adjusted capacity, all with free tracks)
     - 0 router violations; sign-off drc clean with the main, extra and density rules; LVS clean
     - 40,899 cells synthesized, 823,747 um2 placed, 54.7%
     - SIGNOFF FAIL: crossings (a lockup latch on a synchronizer's first stage, mended at c06dae3);
       routing:top_layer (tool) open
   * - c06dae3 (development tree)
     - stitch to final DEF again, sign-off ``--only crossings,slack,electrical,structure``
     - +0.381 (sign-off, slow)
     - 0
     - +0.069 (sign-off, fast)
     - not read
     - 0 router violations; kit DRC and LVS not run
     - as 7a82bb1
     - crossings 22 of 22; the whole run not made
   * - d13a774 (revision 2.1)
     - new synthesis, every stage, ``make route-stages`` and ``make gds``, sign-off ``--only slack,electrical``
     - +0.559 (sign-off, slow, func, mbist, jtag); +0.558 in the flow's routed timing; +0.706 at global route
     - 0
     - +0.055 (sign-off, fast); +0.093 slow
     - 0 (79 edges over the adjusted capacity, all with free tracks)
     - 0 router violations; kit DRC and LVS not run
     - 40,334 cells synthesized, 53.0% placed, 54.8% routed
     - Revision 2.1 layout and the coefficient store's read path
   * - 86db816 (straps to the supply pads)
     - synthesis to final DEF (``make synth gds``), sign-off ``--only grid,ir``
     - +0.572 (router's global route timing, slow)
     - 0
     - +0.076 (router's global route timing, fast)
     - 0 (218 edges over the adjusted capacity)
     - 0 router violations; kit DRC main and extra rules clean in windows around the straps, main rules on
       the whole chip with markers at the bond pads and the pad cells' pins only
     - release 2.0's netlist, unchanged
     - grid 11 of 11, ir 2 of 2 (VDD 0.128%, VSS 0.128%); run record Straps to the core supply pads
   * - 842ba2e (release 2.1, first closing run)
     - ``make signoff`` from a clean checkout, on a machine since replaced
     - +0.626 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.074 (sign-off, fast)
     - not read
     - 0 markers with the main, extra and density rules; LVS 27 of 27
     - 40,796 cells synthesized, 50,661 placed, 55.2%
     - SIGNOFF FAIL: crossings (one entry matched nothing), faults (patch headers), record not applicable;
       run record Release 2.1 closing run
   * - e4cba74 (release 2.1)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - +0.647 (sign-off, slow, func, mbist, jtag); +0.647 in the flow's routed timing; +0.723 at global route
     - 0
     - +0.075 (sign-off, fast); +0.109 slow
     - 38 edges over the adjusted capacity, by one to three tracks
     - 0 markers with the main, extra and density rules (4,028 s); LVS 27 of 27
     - 41,490 cells synthesized, 50,465 placed, 55.1%
     - SIGNOFF OPEN, 30 passed, only ``routing:top_layer`` open; run record Release 2.1 closing run
   * - 7c7d39d (release 2.2, trial)
     - ``make signoff`` from a clean checkout, stopped in its faults check to free memory
     - +0.815 at global route
     - 0
     - +0.092 at global route (fast)
     - not read
     - 0 markers with the main, extra and density rules (7,656 s beside other runs)
     - 41,135 cells synthesized, 55.1%
     - crossings FAIL (the output hand-over's kept commit flags unlisted, mended by c3838da and then 23 of 23
       on that layout); every other check up to faults passed; run record Release 2.2 closing run
   * - cbcaef4 (release 2.2, first closing run)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - not read (sign-off killed for want of memory)
     - 0
     - not read
     - not read
     - not finished
     - 41,135 cells synthesized (synthesis's count), 55.1%
     - no verdict: own checks exit 0, sign-off killed twice for want of memory (the second time in faults); its
       layout serves the run of 2d1ec3e; run record Release 2.2 closing run
   * - 2d1ec3e (release 2.2)
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, on the layout stages of the cbcaef4 run
       (equal inputs, none redone), sign-off ``-j 8``
     - +0.707 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.069 (sign-off, fast); +0.150 slow
     - not read
     - 0 markers with the main, extra and density rules (7,598 s); LVS 27 of 27
     - 41,108 cells synthesized, 50,256 placed, 55.1%
     - SIGNOFF OPEN, 30 passed, only ``routing:top_layer`` open, faults 15 of 15; run record Release 2.2
       closing run
   * - 461b634 (release 2.2, release run)
     - ``signoff run signoff/dvt_chip.toml --release -j 8`` on the closing run's layout and recorded figures
     - +0.707 (sign-off, slow, func, mbist, jtag)
     - 0
     - +0.069 (sign-off, fast); +0.150 slow
     - not read
     - drc 3 of 3 without the extra rules (3,063 s); LVS 27 of 27
     - 41,108 cells synthesized, 50,256 placed, 55.1%
     - SIGNOFF FAIL on ``routing`` alone, 31 passed, record 19 of 19, faults 15 of 15; run record Release 2.2
       release run

Placed slack per mode at commit d7e78fb (``make report-modes``, ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk setup
     - io_clk setup
     - jtag_tck setup
     - Worst hold
   * - func
     - +0.477
     - +3.468
     - +19.861
     - -0.396
   * - mbist
     - +0.477
     - +3.468
     - +19.861
     - -0.396
   * - jtag
     - +0.477
     - +3.468
     - +19.861
     - -0.396
   * - shift
     - +18.241
     - +18.189
     - +19.861
     - -0.396
   * - capture
     - +18.241
     - +18.189
     - +19.861
     - -0.396

The hold misses are at the SRAM inputs before the clock tree, which the plan covers by clocking the macros
about 0.5 ns early.
