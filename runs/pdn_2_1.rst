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
Floorplan and power, section Straps to the supply pads. The first build of commit 29769d3 left one router
marker, a TopMetal2 spacing of 1.95 um between the west VSS strap and the first VSS stripe (two shapes of
one net). Commit 5248bb0 makes every strap overlap each shape of its own net or keep 5 um from it, and the
route then ends with no marker. The pad stage reports:

.. code-block:: text

   pdn: u_pad_vdd_e0 VDD strap 10.0 um wide on TopMetal2 from the TopMetal1 ring to the pad's TopMetal2 pin
   pdn: u_pad_vdd_s0 VDD strap 30.0 um wide on TopMetal2 from the TopMetal2 ring to the pad's TopMetal2 pin
   pdn: u_pad_vss_e0 VSS strap 30.0 um wide on TopMetal2 from the TopMetal1 ring to the pad's TopMetal1 pin
   pdn: u_pad_vss_s0 VSS strap 30.0 um wide on TopMetal1 from the TopMetal2 ring to the pad's TopMetal1 pin

The floorplan check holds that every core supply pad meets a strap of its net joined to the core ring.
``make check-floorplan-bad`` runs it on a made-up pad ring of six pads whose south VDD strap is taken out
(``tests/cases/floorplan_straps_bad``), where that pad fails and the other five pass.

Runs
----

The layout was built from commit 5248bb0 with ``make synth`` and ``make gds LAYOUT_THREADS=4
ROUTE_CPUS=8-11`` under ``taskset -c 8-11``. Synthesis gave a netlist identical to release 2.0's, so the
two layouts differ in the power grid and in what the placer and router did around it. The IR figures
come from ``signoff run signoff/dvt_chip.toml --only grid,ir --out build/signoff/ir`` on that layout
(signoff 1.6d, SIGNOFF PARTIAL, grid 11 of 11 and ir 2 of 2 passed, 750 s for ir), and the release 2.0
figures from the ir check of its closing sign-off (e5b2366).

.. list-table:: Static IR drop at sign-off, 42.2 mW (limit 1.6%)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - VDD
     - VSS
   * - Release 2.0 (e5b2366)
     - 4.20 mV, 0.350%, at rebuffer2908
     - 2.99 mV, 0.249%, at clkbuf_14_6_0__00381_
   * - Straps to every pad (5248bb0)
     - 1.54 mV, 0.128%, at rebuffer2908
     - 1.54 mV, 0.128%, at _63862_

``make check-floorplan``, ``make check-floorplan-bad`` and ``make check-floorplan-routed`` pass
(``check_floorplan: 0 failed`` on the placed and the routed layout, and the bad cases fail where they
must). ``make ir-estimate`` on the placed layout reads 7.89 mV on VDD and 7.27 mV on VSS at 67.4 mW, with
each pad fed at its own strap. The router ended with 0 violations and global routes without overflow.

DRC
---

The kit's ``run_drc.py`` with the main rules (``--disable_extra_rules --no_density``) ran on windows of
the filled GDS around every strap: for each of the ten pads a square of 120 um from 20 um outside the pad
to beyond the core ring, cut out with KLayout's clip. Every marker lies within 0.5 um of a window's edge,
where the cut splits cells and vias, and none lies inside a window. The same run found a TopMetal2 sliver
of 1 x 20 um placed inside the south VDD window (``TM2.a``), so the window run does see a fault there.
The whole chip was not run with these rules here.

Not run
-------

The whole sign-off, the extra and density rules, LVS and timing at sign-off were not run on this layout.
Sign-off's IR check leaves out the pads' own current, and current density was not judged.
