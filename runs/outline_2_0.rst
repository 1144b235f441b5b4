Release 2.0 outline and routed parasitics
=========================================

Release 2.0 lays the redesigned netlist out on a shallower core. Until its RTL is frozen, the outline
scripts were developed on release 1.2's netlist, synthesized afresh from this tree (48,811 cells,
2,745,309 um2 with the pads), with ``CORE_HEIGHT`` empty, and the shallow core was tried by
``CORE_CELL_AREA``. The outline rules and the figures of these runs are in the design document Floorplan
and power. This record holds what the runs gave at placement and global route, the routed run of the
first outline, and the correlation of the flow's routed timing with sign-off's.

Runs
----

All figures come from the scripts of commit d92dfc6 (the first outline's routed timing and IR estimate were
repeated at 52923ef with the same figures), on two cores (``LAYOUT_THREADS=2``, pinned with
``taskset``).

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Run
     - Die (um)
     - Placed WNS (ns)
     - Global route WNS (ns)
     - Overflow
     - IR drop VDD, VSS
   * - ``make outline``, core from the netlist
     - 4,205.00 x 1,632.08
     - +0.488
     - +0.311
     - 0 (77 edges over the adjusted capacity)
     - 0.71%, 0.53%
   * - ``make outline PNR=build/pnr_area CORE_CELL_AREA=620000``
     - 4,205.00 x 1,469.54
     - +0.472
     - +0.314
     - 0 (128 edges over the adjusted capacity)
     - 0.66%, 0.56%

Slack is core_clk's at the slow corner, with scan flops, clock gates, the SDC's 5% derates and its
uncertainty, on placement estimates and on the global routes of ``make route-estimate``. The second run
put release 1.2's cells into a core sized for 31,000 cells of 20 um2, at 65% utilization, so its
floorplan check failed on utilization alone (``FAIL utilization 64.9% within 50% to 60%``), as it must.
The crowded gcells of both runs lie in the trial lanes' rows above ``u_coef0``, and most are crowded
across north-south wires (56 of the 65 reported gcells in the first run, 86 of 99 in the second), which
fits the known risk: the strips block Metal1 to Metal4, so those wires all cross in the rows between
them. Since the check stopped ``make outline`` in the second run, its IR estimate and pictures were made
by their own targets with the same settings.

The IR figures are the estimate of ``make ir-estimate`` at 67.4 mW, which feeds each pad at the strap end
nearest to it. No strap of the grid meets a south supply pad, so the three south VDD pads and three south
VSS pads fall back on the straps at the east and west ends of the edge. A one-off session on the first outline with a
source added on the ring above each south pad, as straps there would give, read 5.35 mV (0.45%) on VDD
and 4.96 mV (0.41%) on VSS.

Placed slack of every mode on the first outline (``make report-modes``, slow corner, ideal clocks): core_clk
setup +0.488 ns in func, mbist and jtag and +18.337 ns in shift and capture, io_clk +5.120 ns in func.
Hold reads -0.428 ns on core_clk and -0.345 ns on io_clk with ideal clocks, at the SRAM inputs, which the
tree's early macro clocks and hold repair cover (+0.058 ns after routing, below).

The floorplan's new guard was seen to stop a core too shallow for the side pads:
``make PNR=build/pnr_bad CORE_CELL_AREA=0 floorplan`` sized the core for the macros alone (385.56 um) and
ended with ``IO_EAST: 7 pads need 595 um, the edge has 486 um``. With these pads the macro stage's guard
against strips whose halos meet cannot be reached, since the pads stop the floorplan first.

The first outline was then taken through the clock tree and routing (``make route-stages``): 1,900 diodes
at the macros, 0 router violations, 0 antenna violations, 167,857 components with fill.

Correlation
-----------

On release 1.2 the layout tool's routed setup slack read about 0.19 ns above sign-off's, and repair aimed
at a 0.5 ns margin to cover it. The same gap showed on this routed layout. The route stage read

.. code-block:: text

   route: slow setup wns 0.494 ns, tns 0.000 ns; hold wns 0.193 ns, tns 0.000 ns
   route: fast setup wns 4.706 ns, tns 0.000 ns; hold wns 0.077 ns, tns 0.000 ns

and ``signoff run build/correlation/outline.toml --only slack --out build/signoff/outline_slack``, a
configuration under the build folder whose ``def`` is a copy of the same ``route.def``, read

.. code-block:: text

   PASS  slack        105 of 105 items passed, 464 s
   figures: period_ns=8.474 setup_slack_ns=0.31141 hold_slack_ns=0.060052

The route stage extracted in the layout tool after ``load_stage`` had sourced the platform's
``setRC.tcl``, whose ``set_layer_rc -via`` lines write into the technology's cut layers: Via1 to Via4 went
from the LEF's 20 ohm to 2 ohm, TopVia1 from 4 to 0.4 and TopVia2 from 2.2 to 0.22. Sign-off reads fresh
LEF views and sets the LEF's values. The route stage also read one nominal extraction for both corners,
where sign-off scales the kit's nominal rules by 1.12 at the slow corner and 0.88 at the fast one through
the SPEF's ``C_UNIT`` line.

With the cuts put back and the same scaling, the layout tool's extraction read 0.202 ns at the slow
corner, now 0.109 ns below sign-off (a one-off session on the routed database with an intermediate version
of the scripts). The worst path is the same in both, from ``u_core.u_coef1.a_rdata[37]`` to
``u_core.g_lane[3].u_lane.s1_partial[4]``: the flow's launch clock arrived 0.070 ns later, its data path
took 0.119 ns longer and its capture clock 0.073 ns later. Sign-off's own slow SPEF, read into the same
layout tool session, gave 0.312 ns, so the timer agrees with sign-off and the rest lies in the extractor.
Over the 47,556 nets that both files name alike, the layout tool's extraction holds 4.3% more
capacitance (median 7% a net; 10% on nets under 5 fF, 1% on nets over 50 fF) and the same resistance
within 0.5%, and 49% of its capacitance is coupling against 31% in sign-off's. Its files couple each
wire to the pin and blockage metal of the cells and macros beside it (nodes such as
``u_core.u_coef0.u_macro:L_HI``), which sign-off's extractor leaves out.

The fix times routed wires on the open tool's extraction, which is sign-off's: ``flow/route_rc.tcl``
reads the routed DEF with the platform's LEF views, so the cuts keep their LEF resistances, and extracts
with the kit's nominal rules (``make route-stages`` writes ``route_rc.spef``). ``flow/route_timing.tcl``
then writes copies scaled to 1.12 and 0.88, reads them into each scene of its corner, and times all five
modes. The extraction counts equal sign-off's (``Extract 57252 nets, 396005 rsegs, 396005 caps, 502258
ccs`` in both logs).

.. list-table:: Worst slack (ns) on one routed layout, the flow before and after the fix against sign-off
   :header-rows: 1
   :widths: 22 16 20 16 14 12

   * - Mode, corner, check
     - Before
     - Cuts and scaling mended
     - After
     - Sign-off
     - After less sign-off
   * - func slow setup
     - +0.494
     - +0.202
     - +0.312
     - +0.311
     - +0.001
   * - func slow hold
     - +0.193
     - +0.225
     - +0.225
     - +0.225
     - 0.000
   * - func fast setup
     - +4.706
     - +4.794
     - +4.717
     - +4.717
     - 0.000
   * - func fast hold
     - +0.077
     - +0.062
     - +0.058
     - +0.060
     - -0.002
   * - shift and capture slow setup
     - +15.589
     - +15.369
     - +15.502
     - +15.503
     - -0.001
   * - shift and capture fast setup
     - +17.141
     - +17.021
     - +17.122
     - +17.122
     - 0.000
   * - mbist slow setup
     - not timed
     - not timed
     - +0.312
     - +0.311
     - +0.001
   * - mbist fast setup
     - not timed
     - not timed
     - +2.147
     - +2.147
     - 0.000
   * - jtag slow and fast setup
     - not timed
     - not timed
     - +0.312, +4.717
     - +0.311, +4.717
     - +0.001, 0.000

Hold is +0.225 ns at the slow corner and +0.058 ns at the fast one in every mode after the fix, against
+0.225 and +0.060 in sign-off.

The second outline, release 1.2's cells in the core for 620,000 um2 at 65%, was routed the same way
(``make PNR=build/pnr_area ROUTE=build/route_area CORE_CELL_AREA=620000 route-stages``, 0 router
violations) and timed by sign-off's slack check with a configuration of its own
(``--out build/signoff/outline_area_slack``: ``setup_slack_ns=0.32106 hold_slack_ns=0.057623``).

.. list-table:: Worst slack (ns) of the second outline, the flow after the fix against sign-off
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode, corner
     - Flow setup, hold
     - Sign-off setup, hold
     - Largest difference
   * - func and jtag slow
     - +0.320, +0.095
     - +0.321, +0.095
     - 0.001
   * - func and jtag fast
     - +4.764, +0.058
     - +4.764, +0.058
     - 0.000
   * - shift and capture slow
     - +16.189, +0.095
     - +16.189, +0.095
     - 0.000
   * - shift and capture fast
     - +17.492, +0.058
     - +17.492, +0.058
     - 0.000
   * - mbist slow
     - +0.320, +0.219
     - +0.321, +0.219
     - 0.001
   * - mbist fast
     - +2.330, +0.065
     - +2.330, +0.065
     - 0.000 Every mode now agrees with sign-off within 2 ps, so the 0.19 ns that the
0.5 ns margin was to cover is gone from the flow's routed reading, and a repair that reads these
parasitics aims at sign-off's figure. The one repair on routed wires, the ECO stage, still reads its own
extraction (below).

Not changed
-----------

- The ECO stage of release 1.2 (``flow/eco.tcl``) still extracts in the layout tool and repairs setup to
  its 0.5 ns margin; it was not run here. Its margin also covers the grounded fill's loss, which this
  correlation does not touch.
- The hand-off views and the fill timing (``make views``, ``make fill-timing``) still extract the filled
  DEF in the layout tool, whose 4.7% more capacitance their own records state.
- Placement and the clock tree stage still time on the platform's wire estimate with the lowered cuts.
- No whole sign-off, GDS or DRC was run on these layouts; only the slack check above.

Revision 2 outline
------------------

``make outline`` on the frozen RTL of revision 2 (commit 375a39f, the RTL of the freeze 3e6a62c, eight threads)
gave:

.. code-block:: text

   floorplan: cells 748478 um2 with scan flops, macros 688476 um2
   floorplan: core height 797.59 um for 52% utilization
   floorplan: die 4205.00 x 1541.36 um, core 3464.64 x 801.36 um
   macros: 398.0 um of rows between the strips, 50% of the core height
   pdn: 11 TopMetal2 stripes at a pitch of 71.82 um, the first 34.69 um above the core
   place_detail: core_clk worst setup slack 0.527 ns
   [INFO GRT-9010] 81 gcell edges exceed the adjusted capacity by 93 tracks; all have free tracks.
   route_estimate: core_clk worst setup slack 0.486 ns
   ir_estimate: VDD fed at 4 strap ends, worst drop 8.85 mV, 0.737% of 1.2 V
   check_floorplan: 0 failed

The global routes have no overflow. The few crowded gcells of the congestion picture lie in the rows above
``u_coef0``, where the trial lanes sit, and beside the north macros. The height was frozen in the Makefile
(``CORE_HEIGHT = 797.59``). Sign-off's IR check on the routed layout of the closing run read 0.348% on VDD and
0.249% on VSS (run record Revision 2 closing run), below this estimate, which feeds each pad at one strap end.
