Density fill
============

Failing run: the whole sign-off run on the frozen layout (``runs/signoff.rst`` before this record; layout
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

Left open: the fill's capacitance is not in the timing, since sign-off extracts the routed DEF, which
has no fill; the metal fill stands 0.42 um from wires. The kit's extra rules were not run on the fill.
