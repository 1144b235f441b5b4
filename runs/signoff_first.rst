First whole sign-off run
========================

``signoff run signoff/dvt_chip.toml`` in full (every check, the five modes at the slow, typical and fast
corners), on the layout that ``make gds`` built from commit ab54e33, with ``files.def`` and ``files.gds``
pointed at ``build/route/`` and the kit's extra rules left out (``decks.extra_rules = false``, as a
release run of over 10,000 cells does). The core height was still computed from the netlist: core
3,464.64 x 873.18 um of rows, die 4,205.00 x 1,616.96 um. The run took 25 minutes.

Verdict
-------

``SIGNOFF FAIL``: 18 checks passed; failed gatesim, antenna, power, ir, lvs, parasitics, slack, clocks and
sdc; open routing, drc and record.

Of the failures, all but sdc came from the pending list alone: each of those checks passed every item of
its own, and failed only the item that says a pending row has nothing under it. The rows were written
before there was a routed layout. They were removed.

What failed on the layout
-------------------------

**sdc**, in every mode: the port budgets, measured against the clock's edge at its pin, which is the
default at pads::

    fail input_delay/func: ... pa_data[0], pa_data[1], pa_data[2] and 6 more: [4.023, 11.02] ns against
      the pin edge at slow_1p08V_125C (min at most 2, max at least 9)
    fail output_delay/func: jtag_tdo: [-1.724, 18.28] ns against the pin edge ...; pa_ready, pb_data[0],
      pb_data[10] and 27 more: [-2.023, 5.977] ns against the pin edge at slow_1p08V_125C
      (min at most 0, max at least 8)

Diagnosis: the constraints set each budget against the registers' mean clock arrival (a reference pin
after the tree), which moved every budget by that arrival, 2.02 ns for io_clk and 1.72 ns for jtag_tck.
The specification's budgets are at the pins. Fix (commit c91c594): the budgets name the clock alone, so
the pads' and the tree's delays count against them.

The same reading showed that the stages after the tree had timed with ideal clocks: only the arrival
helper had propagated them, and the routing stage no longer called it before its hold repair. With the
budgets at the pins, the routed layout then read -0.047 ns of hold at the slow corner and -0.062 ns at
the fast one (build with the frozen core height, before the next fix). Fix (same commit): the
constraints propagate every clock once the tree is built. The routed hold then read +0.167 ns slow and
+0.058 ns fast in the flow's own report, with setup +0.314 ns.

**routing:top_layer**: ``70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um,
core_rst_n on TopMetal2 ...``. These are the 70 signal ports: their pin is the bond pad, whose top layer
is TopMetal2, as every bond pad's must be. No signal wire of the router lies above Metal5. The check
cannot serve a padded chip here, so the item stays open with a reason that starts with 'tool:', and the
floorplan check on the routed layout (``make check-floorplan-routed``) holds the wires to Metal5.

**drc**: only the kit's density rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Reading
   * - AFil.g, global Activ 35% min
     - 1
     - 31.4% (own window count of the GDS)
   * - GFil.g, global GatPoly 15% min
     - 1
     - 10.9%
   * - M1Fil.h, Metal1 25% in any 800 um window
     - 1
     - 23.7% in the worst window
   * - M2Fil.h to M5Fil.h
     - 7 each
     - 18% to 23% in the windows over the core's middle

The kit's fill script ran without its Activ and GatPoly step (it does not end on a die of this size), and
its metal fill keeps 1.5 to 2 um from every wire, which leaves little room between the routes of the
core's middle. No other rule of the main deck had a marker; the 1,156 markers where a bond pad meets its
I/O cell (Pad.fR) are noted by sign-off and not counted.

**record**: ``runs/signoff.csv`` had no row yet.

Passed
------

lock, design, size, structure (latches: the 17 listed lockups), equiv, rtl, crossings 19 of 19,
placement, macros, grid, antenna, parasitics, corners, slack (every mode and corner), clocks,
electrical, constrained, exceptions, bench, coverage (98.9% of lines, 97.1% of branches), mutants, gatesim
(the bench on the synthesized and the final netlist, from three random starts and from all ones),
power (65.37 mW), ir (0.44%, 5.31 mV), lvs (every pin and port; the kit's pads and macros as black boxes)
and goals (2,078 cycles a segment against 2,400). Worst slack over the modes: setup +0.041 ns (slow
corner), hold +0.038 ns (fast corner, mbist mode).
