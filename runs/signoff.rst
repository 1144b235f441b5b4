Whole sign-off run on the frozen layout
=======================================

``signoff run signoff/dvt_chip.toml --record`` in full: every check, the five modes (func, shift,
capture, mbist, jtag) at the slow (1.08 V, 125 C, maximum RC), typical and fast (1.32 V, -40 C, minimum
RC) corners. Layout: ``make gds`` at commit 8a7a6b7 (core height frozen, port budgets at the pins, clocks
propagated after the tree); configuration of commit 27b4a60 (the pending list's reason for the routing item was reworded after the run). The run took 29 minutes on
nine cores and wrote ``runs/signoff.csv``.

The tables below were printed by ``python3 scripts/report_table.py REPORT`` from that run's
``report.json``, and are copied here unchanged.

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
     - open
     - 3 of 10 items passed; not passed: rule/AFil.g, rule/GFil.g, rule/M1Fil.h, rule/M2Fil.h, rule/M3Fil.h, rule/M4Fil.h and more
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
     - n/a
     - 0 of 0 items passed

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
     - 31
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
     - 95.0

Excerpts
--------

Open items, as the run printed them (cut at the first place)::

    OPEN  routing      5 of 6 items passed, 522 s
            fail top_layer: 70 nets above Metal5: core_clk on TopMetal2 at 1886.000 105.000 um,
            core_rst_n on TopMetal2 at 105.000 406.000 um, io_clk on TopMetal2 at 1994.000 105.000 um ...
    OPEN  drc          3 of 10 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
              800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 800.00)
            fail rule/M2Fil.h (7), M3Fil.h (7), M4Fil.h (7), M5Fil.h (7), the same rule on Metal2 to Metal5
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
              10,000 cells
            note: not counted: 1156 markers inside black boxes, where a bond pad meets its I/O cell
    SIGNOFF OPEN dvt_chip (not signed off): 27 passed; open: routing, drc; not applicable: frozen,
      rebuilt, levels, faults, record

Notes of the run worth keeping: the rtl check proved 23,983 of 24,164 compare points and rests 181 (the
products of the chroma multipliers) on 20,000 random cycles; activity for power comes from a run without
cell delays, so glitch power is left out; the IR drop is static, fed at the five VDD and five VSS pads on
TopMetal2, and leaves out IOVDD and IOVSS, which feed no core cell; IHP's extraction rules are nominal
only, and sign-off takes maximum and minimum RC as their capacitance times 1.12 and 0.88.
