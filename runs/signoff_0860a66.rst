Whole sign-off run at commit 0860a66
====================================

``make signoff`` at commit 0860a66: every stage from synthesis to the GDS (all up to date from the
frozen layout of commit 8a7a6b7 but the GDS, whose fill is ``flow/fill.py`` of commit 8fdb367), the
project's own scripts on the final netlist and layout, all passing with their failing cases failing,
then ``signoff run signoff/dvt_chip.toml`` in full: every check, the five modes (func, shift, capture,
mbist, jtag) at the slow (1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum RC)
corners. The whole target took 30 minutes. The record check compared the run with ``runs/signoff.csv``
(written by the run on the frozen layout before the fill) and passed all 19 figures.

The tables below were printed by ``python3 scripts/report_table.py build/signoff/dvt_chip/report.json``
from that run's report, and are copied here unchanged.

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
     - pass
     - 2 of 2 items passed
   * - design
     - pass
     - 14 of 14 items passed
   * - bench
     - pass
     - 16 of 16 items passed
   * - coverage
     - pass
     - 3 of 3 items passed
   * - mutants
     - pass
     - 2 of 2 items passed
   * - gatesim
     - pass
     - 22 of 22 items passed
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
     - n/a
     - 0 of 0 items passed
   * - levels
     - n/a
     - 0 of 0 items passed
   * - goals
     - pass
     - 1 of 1 items passed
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
     - 96.7
   * - Control mutants caught (%)
     - 100.0

Excerpts
--------

The run's open item and verdict, as printed (cut at the first place)::

    OPEN  routing      5 of 6 items passed, 645 s
            fail top_layer: 70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um,
            core_rst_n on TopMetal2 at 105.000 406.000 um, io_clk on TopMetal2 at 1994.000 105.000 um ...
            [open: tool: the check counts each of the 70 signal ports, whose pin is the bond pad's ...]
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
              10,000 cells
            note: not counted: 1156 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): rtl/trial_lane.sv:212: bit 0 of a constant inverted in
              'excess_sum > 14'sd4095 ? 13'sd4095 : 13'(excess_sum)'
    SIGNOFF OPEN dvt_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt,
      levels, faults

Notes of the run worth keeping: the rtl check proved 23,983 of 24,164 compare points and rests 181 (the
products of the chroma multipliers) on 20,000 random cycles; equiv and rtl compare with scan_en and
test_mode at 0; activity for power comes from a run without cell delays, so glitch power is left out;
the IR drop is static, fed at the five VDD and five VSS pads on TopMetal2, and leaves out IOVDD and IOVSS,
which feed no core cell; IHP's extraction rules are nominal only, and sign-off takes maximum and minimum
RC as their capacitance times 1.12 and 0.88; parasitics are extracted from the routed DEF, which has no
fill (``runs/fill.rst``).

The own scripts of the same target: chain flush of the routed netlist (8 chains, 923 and 924 flops),
four-state reset check of the routed netlist, memory BIST through the JTAG port on the routed netlist
(good models and a stuck bit in each of the seven macros), layout metrics (443 hold cells, 0.52% of the
cell area; 51.9% utilization; chains within 0.11%; core_clk insertion 2.384 to 2.783 ns at the slow
corner, skew 0.399 ns; io_clk 1.677 to 2.185 ns, skew 0.508 ns; jtag_tck 1.483 to 1.492 ns; macro clock
pins 0.478 ns ahead of the core_clk registers), the floorplan check on the placed and the routed layout,
and the failing cases of each.

The run before this one, on the frozen layout with the kit's fill script, was OPEN with 27 checks passed
and drc open on the density rules alone (``runs/fill.rst``); the first whole run is in
``runs/signoff_first.rst``.
