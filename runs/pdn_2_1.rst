Straps to the core supply pads
==============================

Cause
-----

Release 2.0's grid joined the core ring to the pad ring only with the grid generator's own pad straps.
These run from the ring in TopMetal2's preferred direction, so they exist on the east and west edges
alone, and they land on the pad ring's rails wherever a pad or filler lies. No strap reached the south
edge, where the pad ring's VSS rail on TopMetal1 lies between the core and a VDD pad's pins. The six south
pads fed the grid only through the pad ring's rails. The new floorplan check shows that the east and west
VDD pads had no strap of their own either, since the straps nearest to them land on the fillers beside
them. On release 2.0's placed DEF it reads:

.. code-block:: text

   PASS 10 core supply pads (10 in the layout)
   FAIL core supply pad u_pad_vdd_e0 (east) meets no VDD strap from the core ring
   FAIL core supply pad u_pad_vdd_s0 (south) meets no VDD strap from the core ring
   FAIL core supply pad u_pad_vdd_s1 (south) meets no VDD strap from the core ring
   FAIL core supply pad u_pad_vdd_s2 (south) meets no VDD strap from the core ring
   FAIL core supply pad u_pad_vdd_w0 (west) meets no VDD strap from the core ring
   PASS core supply pad u_pad_vss_e0 (east) meets a VSS strap from the core ring on TopMetal1
   FAIL core supply pad u_pad_vss_s0 (south) meets no VSS strap from the core ring
   FAIL core supply pad u_pad_vss_s1 (south) meets no VSS strap from the core ring
   FAIL core supply pad u_pad_vss_s2 (south) meets no VSS strap from the core ring
   PASS core supply pad u_pad_vss_w0 (west) meets a VSS strap from the core ring on TopMetal1

Fix
---

``flow/pdn.tcl`` now lays a strap from the core ring to each core supply pad after the grid generator,
with the pads found by master and net. VDD pads get TopMetal2 over the VSS rail, south VSS pads get
TopMetal1 under the VDD ring, and east and west VSS pads get TopMetal2 over the VDD ring, with TopVia2
arrays where the strap changes layer. The layers, widths and placement rules are in the design document
Floorplan and power, section Straps to the supply pads. Two builds before the last one each showed a
fault of the straps, which the next commit mended:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Commit
     - Fault
     - Mended by
   * - 29769d3
     - One router marker, a TopMetal2 spacing of 1.95 um between the west VSS strap and the first VSS
       stripe (two shapes of one net).
     - 5248bb0: each strap overlaps every shape of its own net or keeps 5 um from it.
   * - 5248bb0
     - ``Slt.c.TM2`` of the kit's extra rules at the west VSS strap: with the grid generator's strap that
       it overlaps it made a TopMetal2 plate 30.5 um across, where 30 um is the widest without slits.
     - 86db816: a strap and its net's shapes beside it stay within 30 um, so the west VSS strap is 20 um.

The pad stage of 86db816 reports:

.. code-block:: text

   pdn: u_pad_vdd_e0 VDD strap 10.0 um wide on TopMetal2 from the TopMetal1 ring to the pad's TopMetal2 pin
   pdn: u_pad_vdd_s0 VDD strap 30.0 um wide on TopMetal2 from the TopMetal2 ring to the pad's TopMetal2 pin
   pdn: u_pad_vss_e0 VSS strap 30.0 um wide on TopMetal2 from the TopMetal1 ring to the pad's TopMetal1 pin
   pdn: u_pad_vss_s0 VSS strap 30.0 um wide on TopMetal1 from the TopMetal2 ring to the pad's TopMetal1 pin
   pdn: u_pad_vss_w0 VSS strap 20.0 um wide on TopMetal2 from the TopMetal1 ring to the pad's TopMetal1 pin

The floorplan check holds that every core supply pad meets a strap of its net joined to the core ring.
``make check-floorplan-bad`` runs it on a made-up pad ring of six pads whose south VDD strap is taken out
(``tests/cases/floorplan_straps_bad``), where that pad fails and the other five pass.

Runs
----

The layout was built from commit 86db816 with ``make synth`` and ``make gds LAYOUT_THREADS=4
ROUTE_CPUS=8-11`` under ``taskset -c 8-11``. Synthesis gave a netlist identical to release 2.0's, so the
two layouts differ in the power grid and in what the placer and router did around it. The IR figures
come from ``signoff run signoff/dvt_chip.toml --only grid,ir --out build/signoff/ir`` on that layout
(signoff 1.6d, SIGNOFF PARTIAL, grid 11 of 11 and ir 2 of 2 passed, 1,151 s for ir), and the release 2.0
figures from the ir check of its closing sign-off (e5b2366). The same run on the layout of 5248bb0 gave
the same drops.

.. list-table:: Static IR drop at sign-off, 42.2 mW (limit 1.6%)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - VDD
     - VSS
   * - Release 2.0 (e5b2366)
     - 4.20 mV, 0.350%, at rebuffer2908
     - 2.99 mV, 0.249%, at clkbuf_14_6_0__00381_
   * - Straps to every pad (86db816)
     - 1.54 mV, 0.128%, at rebuffer2908
     - 1.54 mV, 0.128%, at _63862_

``make check-floorplan``, ``make check-floorplan-bad`` and ``make check-floorplan-routed`` pass
(``check_floorplan: 0 failed`` on the placed and the routed layout, and the bad cases fail where they
must). ``make ir-estimate`` on the placed layout reads 7.89 mV on VDD and 7.27 mV on VSS at 67.4 mW, with
each pad fed at its own strap. The router ended with 0 violations and global routes without overflow.

DRC
---

The kit's ``run_drc.py`` ran on the filled GDS of 86db816 in two ways. These are development checks, and
the whole sign-off's DRC with the main, extra and density rules was not run.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Run
     - Rules
     - Result
   * - Windows around the ten straps
     - main and extra (``--no_density``)
     - No marker inside any window
   * - Whole chip, ``--mp=4``, 3,200 s
     - main (``--disable_extra_rules --no_density``)
     - 2,552 markers, none within the ten strap windows: 1,156 ``Pad.fR`` and 1,396 ``metal1_pin_Offgrid``

Each window is a square of 120 um that spans a pad with 20 um to either side and reaches from the pad's
rails to beyond the core ring, cut out of the GDS with KLayout's clip. Markers within 0.5 um of a window's edge, where the cut splits cells and vias, are
left out, and none lies deeper inside. The window run sees faults there. On the GDS of 5248bb0 it found
the ``Slt.c.TM2`` plate at the west VSS strap (``300.0, 846.0`` to ``366.08, 876.5`` um), and a TopMetal2
sliver of 1 x 20 um placed inside the south VDD window gave ``TM2.a``.

The whole-chip markers are not at the straps. ``Pad.fR`` is the kit's recommended exit length of metal
at a bond pad, and every one lies in the band where the pads' bond-side pins meet the bond pads; the same
table on release 2.0's GDS gives the same 1,156 markers. ``metal1_pin_Offgrid`` marks Metal1 pin
shapes off the 5 nm grid, 1,024 of them within 60 um of the die's edge, at the seal ring, and 372 in the
pad ring, none nearer the core.
The offgrid table on release 2.0's GDS gives the same 1,396 markers.

Not run
-------

The whole sign-off, the density rules, the extra rules on the whole chip, LVS and timing at sign-off
were not run on this layout. Sign-off's IR check leaves out the pads' own current, and current density was not judged.
