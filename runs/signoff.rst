Whole sign-off run
==================

This is the closing run of the layout and the run of release 1.0. ``make signoff`` was run from a clean
checkout of commit 15f6db2 (the checkout held only the committed files and an empty build folder). It
built every stage from synthesis to the GDS and the final DEF with the metal fill, ran the project's own
scripts and the hand-off views on the final netlist and layout, then ``signoff run signoff/dvt_chip.toml``
in full, with the kit's main, extra and density DRC rules, in the five modes (func, shift, capture,
mbist, jtag) at the slow (1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC)
corners, and then the checks that read sign-off's results (fill margin, worst paths, the timing models).
Every step passed; the target's exit code was 0. Synthesis to the GDS took about 12 minutes, the rest
1 hour 23 minutes, of which the DRC with the extra rules took 78 minutes (4,696 s). The layout is the one
of commit 8a7a6b7: the routed DEF and the final DEF came out byte for byte equal to the earlier builds.

The checkout lay outside the folder that holds the locked limits, so sign-off's lock check had nothing to
compare (N/A). ``signoff run --only lock`` in the same checkout with the locked limits in reach passed 2
of 2, as did the lock check of the release run (``runs/release.rst``). The record check passed 19 of 19
figures against ``runs/signoff.csv``, which was not renewed.

The tables below were printed by ``python3 scripts/report_table.py build/signoff/dvt_chip/report.json``
from that run's report and are copied here unchanged.

Verdict: OPEN

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - +0.221
     - +0.171
   * - func
     - typ_1p20V_25C
     - +3.270
     - +0.099
   * - func
     - fast_1p32V_m40C
     - +4.744
     - +0.059
   * - shift
     - slow_1p08V_125C
     - +16.168
     - +0.171
   * - shift
     - typ_1p20V_25C
     - +16.937
     - +0.099
   * - shift
     - fast_1p32V_m40C
     - +17.385
     - +0.059
   * - capture
     - slow_1p08V_125C
     - +16.168
     - +0.171
   * - capture
     - typ_1p20V_25C
     - +16.937
     - +0.099
   * - capture
     - fast_1p32V_m40C
     - +17.385
     - +0.059
   * - mbist
     - slow_1p08V_125C
     - +0.221
     - +0.171
   * - mbist
     - typ_1p20V_25C
     - +1.794
     - +0.099
   * - mbist
     - fast_1p32V_m40C
     - +2.165
     - +0.059
   * - jtag
     - slow_1p08V_125C
     - +0.221
     - +0.171
   * - jtag
     - typ_1p20V_25C
     - +3.270
     - +0.099
   * - jtag
     - fast_1p32V_m40C
     - +4.744
     - +0.059

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Summary
   * - lock
     - n/a
     - 0 of 0 items passed
   * - design
     - pass
     - 14 of 14 items passed
   * - bench
     - pass
     - 17 of 17 items passed
   * - coverage
     - pass
     - 3 of 3 items passed
   * - mutants
     - pass
     - 2 of 2 items passed
   * - gatesim
     - pass
     - 24 of 24 items passed
   * - size
     - pass
     - 2 of 2 items passed
   * - equiv
     - pass
     - 6 of 6 items passed
   * - rtl
     - pass
     - 7 of 7 items passed
   * - structure
     - pass
     - 7 of 7 items passed
   * - crossings
     - pass
     - 19 of 19 items passed
   * - frozen
     - n/a
     - 0 of 0 items passed
   * - placement
     - pass
     - 3 of 3 items passed
   * - macros
     - pass
     - 19 of 19 items passed
   * - grid
     - pass
     - 11 of 11 items passed
   * - routing
     - open
     - 5 of 6 items passed; not passed: top_layer
   * - antenna
     - pass
     - 1 of 1 items passed
   * - power
     - pass
     - 5 of 5 items passed
   * - ir
     - pass
     - 2 of 2 items passed
   * - drc
     - pass
     - 3 of 3 items passed
   * - lvs
     - pass
     - 27 of 27 items passed
   * - corners
     - pass
     - 21 of 21 items passed
   * - parasitics
     - pass
     - 3 of 3 items passed
   * - slack
     - pass
     - 105 of 105 items passed
   * - clocks
     - pass
     - 46 of 46 items passed
   * - electrical
     - pass
     - 46 of 46 items passed
   * - sdc
     - pass
     - 49 of 49 items passed
   * - constrained
     - pass
     - 40 of 40 items passed
   * - exceptions
     - pass
     - 3 of 3 items passed
   * - rebuilt
     - pass
     - 6 of 6 items passed
   * - levels
     - n/a
     - 0 of 0 items passed
   * - goals
     - pass
     - 2 of 2 items passed
   * - faults
     - n/a
     - 0 of 0 items passed
   * - record
     - pass
     - 19 of 19 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die width (um)
     - 4205.00
   * - Die height (um)
     - 1666.10
   * - Die area (um2)
     - 7,005,950
   * - Core width (um)
     - 3464.64
   * - Core height, rows (um)
     - 922.32
   * - Core area (um2)
     - 3,195,507
   * - Placed cells (no fill)
     - 57,490
   * - Cell area (um2)
     - 969,635
   * - Macro area (um2)
     - 688,476
   * - Utilization (%)
     - 51.89
   * - Signal wire length (um)
     - 2,670,362
   * - Router violations
     - 0
   * - DRC markers counted
     - 0
   * - Power, workload (mW)
     - 65.47
   * - Static IR drop (%)
     - 0.431
   * - Static IR drop (mV)
     - 5.18
   * - Clock latency (ns)
     - 2.553
   * - Port skew (ns)
     - 0.447
   * - Clock slew (ps)
     - 63.9
   * - Line coverage (%)
     - 98.9
   * - Branch coverage (%)
     - 97.1
   * - Mutants caught (%)
     - 93.3
   * - Control mutants caught (%)
     - 100.0

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast corner of each mode, as
``make worst-paths`` (``scripts/worst_paths.py``) read them from the same run's reports
(``runs/worst_paths.rst``, generated):

.. include:: worst_paths.rst

Setup in func, mbist and jtag is bound by one core_clk path of 35 stages from ``refit_bank_q2`` in the
coefficient store, the registered bank select of the refit, through the level select of the coefficient
bank into the first-stage bit count of lane 5. No SRAM read, crossing or pad is on it. The largest stage
is a sg13g2_nor3_1 (``_068669_``) at 0.777 ns, which drives the select into every lane's operand; the
launching flop's clock-to-output is the next, at 0.435 ns. The capture clock arrives 0.08 ns after the
launch clock's period. The next fix would be an upsizing ECO of that gate and its load, or a copy of the
bank select for each lane in the RTL; neither was needed. The SRAM read paths, which the plan expected to
bind, have 1.071 ns (core_clk) and 12.4 ns (io_clk) of slack (Clocks, resets and modes, section Macro
clock lead).

Hold in every mode is bound by the address input of ``u_chroma`` from ``chroma_rd_addr[3]``: the macro's
clock pin leads the register by 0.085 ns at the fast corner, less than the lead at which the path would
meet hold without a hold cell, so hold repair put hold9468 into it. In shift and capture the worst setup
path is the lockup latch of chain 7 into a core_clk to io_clk link, with 16 ns to spare at 40 ns.

With the fill
-------------

Sign-off's extraction leaves the DEF's fill out (runs record Density fill). ``make fill-timing`` in the
same run gave the same losses as recorded there, and ``make fill-margin`` passed: each of sign-off's
slacks holds the loss to the grounded fill of its mode and corner, and 0.052 ns of hold at the fast corner
is the least that remains.

Excerpts
--------

The run's open item, DRC and verdict, as printed (cut at the first place)::

    OPEN  routing      5 of 6 items passed, 753 s
            fail top_layer: 70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um,
            core_rst_n on TopMetal2 at 105.000 406.000 um, ... [open: tool: the check counts each of the
            70 signal ports, whose pin is the bond pad's TopMetal2 ...]
    PASS  drc          3 of 3 items passed, 4696 s
            note: not counted: 1156 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  mutants      2 of 2 items passed, 724 s
            note: survivor 5 (all): rtl/trial_lane.sv:212: bit 0 of a constant inverted in ...
            note: survivor 29 (all): rtl/cdc_sync.sv:14: u_core.u_seg_out_xfer.u_sync_older.sync_stage1 stuck at 0
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN dvt_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, faults

The kit's extra rules ran in six parts, each reporting "Number of DRC errors for maximum rule set: 0".
The same rules had run once before on the same GDS content (``signoff run --only drc`` with the extra
rules, 4,313 s), also clean.

Notes of the run: the rtl check proved 23,983 of 24,164 compare points and rests 181 (the products of the
chroma multipliers) on 20,000 random cycles; equiv and rtl compare with scan_en and test_mode at 0;
activity for power comes from a run without cell delays, so glitch power is left out; the IR drop is
static, fed at the five VDD and five VSS pads on TopMetal2, and leaves out IOVDD and IOVSS, which feed no
core cell. Of the two mutant survivors, the first is equivalent (runs record Mutants and coverage); the
second is killed by ``make slot-order``, which sign-off's mutants check does not run.

Own scripts of the same target, each passing and each failing case failing: chain flush and four-state
reset check of the routed netlist; memory BIST through the JTAG port on the routed netlist, playing
``tap/*.svf`` (good models, and a stuck bit in each of the seven macros, whose fail bits alone are set);
layout metrics (443 hold cells, 0.52% of the cell area; 51.9% utilization; chains within 0.11%; core_clk
insertion 2.384 to 2.783 ns at the slow corner, skew 0.399 ns; io_clk 1.677 to 2.185 ns, skew 0.508 ns;
jtag_tck 1.483 to 1.492 ns; every macro clock pin inside its lead range, core_clk 0.393 to 0.561 ns and
io_clk 0.057 to 0.510 ns at the slow corner); the floorplan check on the placed and the routed layout;
fill timing; the TAP files and the pin list, equal to the committed ones (sign-off's rebuilt, 6 of 6); the
views and their timing models (13 of 13 port figures within 0.02 ns against sign-off and against flat
timing of the filled parasitics).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 0860a66 (``runs/signoff_0860a66.rst``)
     - 15f6db2 (this run)
   * - Verdict
     - OPEN, 29 passed, routing open
     - OPEN, 29 passed, routing open
   * - DRC rules run
     - main and density
     - main, extra and density, 0 markers counted
   * - DEF read by sign-off
     - routed DEF, no fill
     - final DEF with 706,467 metal fill boxes
   * - Bench runs, mutants caught
     - 11 runs; 29 of 30, 20 of 20
     - 12 runs; 28 of 30, 20 of 20
   * - Line and branch coverage
     - 98.93%, 97.13%
     - 98.93%, 97.05%
   * - Setup, hold WNS
     - +0.221, +0.059 ns
     - +0.221, +0.059 ns
   * - Own checks on sign-off's results
     - none
     - fill margin, worst paths, timing models
