Density fill
============

Failing run: the whole sign-off run on the frozen layout (``runs/signoff_0860a66.rst`` before this record; layout
of commit 8a7a6b7). The kit's deck found nothing but its density rules, with the kit's fill script run
without its Activ and GatPoly step:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density before
     - Worst 800 um window before
     - Global density after
     - Windows after
   * - Activ
     - 31.39% (AFil.g, 35% min)
     - 
     - 38.33%
     - 31.95% to 41.84%
   * - GatPoly
     - 11.47% (GFil.g, 15% min)
     - 
     - 20.03%
     - 
   * - Metal1
     - 41.39%
     - 23.52% (1 window under 25%)
     - 48.58%
     - 43.55% to 54.28%
   * - Metal2
     - 36.70%
     - 17.79% (7 windows)
     - 41.69%
     - 36.89% to 50.93%
   * - Metal3
     - 44.49%
     - 19.53% (7 windows)
     - 50.22%
     - 35.73% to 57.61%
   * - Metal4
     - 44.04%
     - 18.21% (7 windows)
     - 53.22%
     - 45.18% to 60.16%
   * - Metal5
     - 43.65%
     - 18.54% (7 windows)
     - 49.99%
     - 39.13% to 56.00%
   * - TopMetal1
     - 52.23%
     - 
     - 49.97%
     - 
   * - TopMetal2
     - 46.60%
     - 
     - 42.11%
     - 

"Before" is the kit's density deck (``run_drc.py --density_only``) on the GDS of the kit's fill script;
"after" is the global figure of that deck on the GDS of ``flow/fill.py``, which found nothing, and the
window range of the fill script's own measurement (the deck lists only failing windows). The GDS was
built by ``make signoff`` at commit 8fdb367.

Diagnosis: the kit's fill script's Activ and GatPoly step does not end on this die, and its metal fill
keeps 1.5 to 2 um from every wire, which leaves little room between the routes over the core's middle.

Fix: ``flow/fill.py`` (commit 8fdb367) fills Activ with GatPoly over it outside the rows, Metal1 to
Metal5 with boxes of 1 to 4.9 um from 0.42 um off the drawn metal, and sparse TopMetal1 and TopMetal2,
clear of every macro, pad, corner, bond pad and the seal ring, following the SG13G2 layout rules
(Rev. 0.4) sections 5.6, 5.9, 5.18, 5.23 and 5.26. It checks its own widths, spaces, the GatPoly end cap,
the grid and the keep-outs, and the densities, and fails otherwise; ``-rd bad=1`` adds broken boxes and
every check fails. It takes about five minutes.

Results on the filled GDS: the kit's main deck (``run_drc.py --disable_extra_rules --no_density``, 46
minutes on four cores) found no fill rule; it found Pad.fR where the bond pads meet their I/O cells and
``metal1_pin_Offgrid`` inside the kit's memory and pad cells, the same counts as on the unfilled GDS.
Sign-off's drc, which reads no marker inside the kit's black boxes, passed every rule (``make signoff``
at commit 8fdb367).

Left open at that run: the fill's capacitance was not in the timing, since sign-off extracted the routed
DEF, which had no fill. The kit's extra rules were not run on the fill. Both are taken up below.

Fill in the sign-off database
-----------------------------

Sign-off read the routed DEF, which had no fill, while the GDS had 706,467 metal fill boxes 0.42 um from
the wires. ``flow/fill_def.py`` (commit 62316ef) now writes the metal fill of the GDS into the routed DEF as
its FILLS section, and sign-off reads that DEF (``build/route/final.def``), so the DEF and the GDS hold
the same fill. Activ and GatPoly fill have no DEF layer and stay in the GDS alone. It checks that every
metal layer has fill and that every box read is written; ``make fill-def-bad`` leaves out Metal3's fill and
fails.

Sign-off's extraction leaves the fill out. A run of its parasitics and slack checks on the DEF with FILLS
(``signoff run --only routing,parasitics,slack``, 706,467 fill boxes in its database) wrote a SPEF equal,
but for its date line, to the one of the DEF without fill, and the same slack (setup +0.221 ns, hold
+0.059 ns). The routing check passed on it, fill included (opens, shorts, the router's rules), apart
from the open ``top_layer`` item. A 'tool:' row (``dvt_chip:parasitics:fill``) says so.

The layout tool's extraction reads the fill. ``make fill-timing`` extracts the final DEF in the layout tool
with sign-off's rules and via resistances three times: with the fill taken out, with the fill as the
database holds it, and with each fill box made a box of a grounded net, which bounds from above what the
floating fill adds. Total wire capacitance is 427.4 pF without fill, 461.3 pF with it (+7.9%) and
484.7 pF grounded (+13.4%). It then times every mode at the slow and the fast corner on each. The loss
is taken against the grounded fill, the larger effect.

.. list-table:: Slack in ns without fill / with fill / with fill grounded, layout tool (make fill-timing)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Sign-off setup, hold less the loss
   * - func, slow
     - 0.301 / 0.294 / 0.302
     - 0.175 / 0.213 / 0.157
     - 0.221, 0.153
   * - func, fast
     - 4.700 / 4.658 / 4.611
     - 0.062 / 0.082 / 0.055
     - 4.655, 0.052
   * - shift and capture, slow
     - 16.190 / 16.144 / 16.103
     - 0.175 / 0.213 / 0.157
     - 16.081, 0.153
   * - shift and capture, fast
     - 17.370 / 17.353 / 17.339
     - 0.062 / 0.082 / 0.055
     - 17.354, 0.052
   * - mbist, slow
     - 0.301 / 0.294 / 0.302
     - 0.175 / 0.213 / 0.206
     - 0.221, 0.171
   * - mbist, fast
     - 2.158 / 2.146 / 2.133
     - 0.062 / 0.082 / 0.078
     - 2.140, 0.059
   * - jtag
     - as func
     - as func
     - as func

The largest losses are 0.089 ns of setup at the fast corner and 0.087 ns in shift at the slow corner,
where the slack is 4.7 and 16 ns, and 0.018 ns of hold. The worst setup path at the slow corner loses
nothing (-0.001 ns): the fill slows its capture clock as much as its data. ``make fill-margin``, run by
``make signoff`` after sign-off, holds each of sign-off's slacks to at least the loss of its mode and
corner; the least that remains is 0.052 ns of hold at the fast corner. The made-up results of
``tests/cases/fill_timing_bad`` (a missing run, an unparsed line, a negative slack, a margin smaller than
the loss, a missing sign-off figure) fail it (``make fill-timing-bad``). No fix was needed.

Both the layout tool and sign-off time the same DEF, but their extractions differ by 4.7% of total
capacitance without fill, so the layout tool's slack is not sign-off's (0.301 against 0.221 ns of setup).
Only the difference between its runs is used. The figures are from ``make fill-timing`` on the final DEF
of the layout of commit 8a7a6b7, which every later run rebuilt unchanged.
