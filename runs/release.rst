Release run
===========

``signoff run signoff/dvt_chip.toml --release --out build/signoff/release`` was run once, at commit 15f6db2,
in the clean checkout of the closing run (run record Whole sign-off run) after its ``make signoff``, on the
files that run built. With ``--release`` nothing may be open: a pending row does not turn a failure into
an open item. The locked limits were in reach, so the lock check compared them.

Verdict: **SIGNOFF FAIL** (exit 1), 30 checks passed, one failed, three not applicable.

Every item that the run names:

* routing, item ``top_layer``, failed: "70 nets above Metal5: core_clk on TopMetal2 at 1886.000
  105.000 um, core_rst_n on TopMetal2 at 105.000 406.000 um, io_clk on TopMetal2 at 1994.000 105.000 um,
  io_rst_n on TopMetal2 at 105.000 577.000 um, jtag_tck on TopMetal2 at 4100.000 393.000 um and 65 more".
  These are the 70 signal ports, whose pins are the bond pads on TopMetal2, as every bond pad's must be.
  No signal wire is above Metal5 (``make check-floorplan-routed``: 0 of 55,935 routed signal nets). This is
  the 'tool:' row ``dvt_chip:routing:top_layer`` of ``signoff/pending``, which a release does not accept.
  The other five routing items passed.
* parasitics passed, with the note "nothing fails under the pending row dvt_chip:parasitics:fill in
  signoff 1.6d: remove the row if its fault is mended". The row stands because the fault is in the
  extraction, which leaves out the DEF's fill and so cannot fail (``runs/fill.rst``).
* drc passed with the note "the kit's extra rules were not run: this is a release of over 10,000 cells".
  They were run, clean, by the closing run.
* frozen, levels and faults: not applicable (the configuration freezes nothing, no macro is a hardened
  block of the project's own, no [[fault]] is listed).

The check lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  crossings    19 of 19 items passed, 121 s
    PASS  grid         11 of 11 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   46 of 46 items passed, 158 s
    PASS  corners      21 of 21 items passed, 166 s
    PASS  slack        105 of 105 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 361 s
    PASS  constrained  40 of 40 items passed, 362 s
    PASS  clocks       46 of 46 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  sdc          49 of 49 items passed, 367 s
    PASS  macros       19 of 19 items passed, 576 s
    PASS  power        5 of 5 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 628 s
    FAIL  routing      5 of 6 items passed, 644 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  rtl          7 of 7 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  lvs          27 of 27 items passed, 1519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL dvt_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The figures of the run equal those of the closing run (record 19 of 19). Release 1.0 is declared on
commit 15f6db2 with the verdict above: the chip is not signed off while ``routing:top_layer`` is open.

Release 2.0
-----------

Release 2.0 is declared on commit e5b2366 with the verdicts of its own runs (run record Revision 2 closing
run): its closing run ``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF OPEN with 29 checks passed and
only ``routing:top_layer`` open on its 'tool:' row, and ``signoff run --release`` on that layout ended
SIGNOFF FAIL on ``routing`` alone, with record 19 of 19. As for releases 1.0 to 1.2, the chip is not signed
off while ``routing:top_layer`` is open.
