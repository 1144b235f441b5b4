Floorplan and power
===================

The die width is set by the north edge, which carries ports B and C in the board's pin order, and the
core height by the cell area at 52% utilization, set again at each RTL freeze. The seven macros sit in two strips along the north and
south edges of the core with their pin edges facing the middle, and the standard cells fill the rows
between them. ``flow/floorplan.tcl``, ``flow/macros.tcl`` and ``flow/pdn.tcl`` build this floorplan, and
``make check-floorplan`` holds the placed design to it, and ``make check-floorplan-routed`` the routed
one. On the routed layout a chain link or the scan enable may pass through the delay cells of hold
repair, and a lockup latch and the flop before it through different leaves of one clock tree; the check
follows both. Its failing case (``make check-floorplan-bad``) breaks the utilization, the macros, the
pads, the chains, the scan enable and the grid. It also has a chain that changes clock tree without a
lockup latch, a latch on the wrong phase, one of the wrong kind, one gated from the wrong tree, and a
signal wire on TopMetal1, and each fails. A second failing case is a small pad ring of six core supply
pads whose south VDD pad has lost its strap, and the check fails on that pad alone.

Die width
---------

The north edge holds 44 pads: port B (19), port C (19) and three IOVDD and IOVSS pairs. Pads abut, and a
5 um filler stands on each side of every supply pad, one filler between two adjacent supply pads. The
six supply pads stand in three adjacent pairs, and each pair takes three fillers.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Width (um)
   * - 44 pads of 80 um
     - 3,520
   * - 9 fillers of 5 um
     - 45
   * - North edge between the corners
     - 3,565
   * - 2 corner cells of 180 um
     - 360
   * - 2 x 140 um for bond pads and seal ring
     - 280
   * - Die width
     - 4,205

The core keeps 50 um for the supply ring inside the pad ring on every side, so its edges lie
140 + 180 + 50 = 370 um inside the die. The core is 4,205 - 740 = 3,465 um wide, or 3,464.64 um on the
0.48 um site grid. Release 2.0 keeps this edge, and with it the die width.

Core height
-----------

The core height is (standard cell area + macro area) / 0.52 / core width, rounded up to whole 3.78 um
rows. Fill and decap cells are not counted, and every flip-flop outside the TAP counts at the size of the
scan flip-flop (sg13g2_sdfrbp_1) that replaces it, since the swap happens after the floorplan. The seven
macros take 688,476 um2 (two of 402.61 x 219.77 um, two of 419.95 x 136.97 um, one of 702.83 x 136.97 um
and two of 784.48 x 191.34 um).

Release 1.2 froze the height at 925.0 um, for a die of 4,205.00 x 1,666.10 um. Release 2.0 sets it again
at RTL freeze. ``make outline`` runs synthesis of the frozen RTL and every stage to the global route
estimate with ``CORE_HEIGHT`` empty, so that the floorplan stage computes the height from the netlist, then
the floorplan check, the IR estimate and two pictures, and prints the height and die. The height it prints is
then written into ``CORE_HEIGHT``, so that later netlists keep the die. For revision 2 it printed 797.59 um
(748,478 um2 of cells with scan flip-flops and the macros' 688,476 um2), which rounds up to 212 rows:

.. list-table:: Revision 2 outline (``make outline`` at the RTL freeze, run record Release 2.0 outline)
   :header-rows: 1

   * - Core
     - Die
     - Die area
   * - 3,464.64 x 801.36 um (room for 212 rows; the row grid places 211, 797.58 um)
     - 4,205.00 x 1,541.36 um
     - 6,481,419 um2, 7.5% less than release 1.2's 7,005,951 um2

For development only, ``CORE_CELL_AREA`` gives a cell area in um2 that sizes the core in place of the
netlist's, so that the shallow core can be laid out with an older netlist (``make outline
PNR=build/pnr_area CORE_CELL_AREA=620000``). No layout of such a run is a release.

.. list-table:: Development outlines from release 1.2's netlist (48,811 cells), before the freeze
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Cell area that sizes the core
     - Core height (um)
     - Die (um)
     - Die area (um2)
     - Placed utilization
   * - 912,634 um2, the netlist's
     - 892.08 (236 rows)
     - 4,205.00 x 1,632.08
     - 6,862,896
     - 53.3%
   * - 620,000 um2, 31,000 cells of 20 um2 (``CORE_CELL_AREA``)
     - 729.54 (193 rows)
     - 4,205.00 x 1,469.54
     - 6,179,416
     - 65% (the larger netlist in the smaller core)

The second row places 1.2's cells in a core sized for 31,000 cells of 20 um2 each, so its utilization is
over the 60% that the floorplan check allows, and the check fails on it as it must. Its rows, pads, grid
and routes are still those of the shallow core. The cell area of the redesigned netlist is an estimate
until RTL freeze. At 20 um2 a cell the core is 729.54 um high. If a fifth of the cells are scan
flip-flops of 69 um2 and the rest 12 um2 on average (725,400 um2), it is about 785 um.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pads in order
   * - North
     - West to east: IOVSS, IOVDD, ``pb_ready``, ``pb_valid``, ``pb_par``, ``pb_data[0]`` to
       ``pb_data[15]``, IOVSS, IOVDD, ``pc_data[15]`` to ``pc_data[0]``, ``pc_par``, ``pc_valid``,
       ``pc_ready``, IOVDD, IOVSS. The pads abut as above.
   * - South
     - West to east: VSS, VDD, ``pa_data[0]`` to ``pa_data[7]``, ``pa_valid``, ``pa_ready``, IOVSS, IOVDD,
       ``core_clk``, ``io_clk``, VDD, VSS, ``test_mode``, ``scan_en``, ``pd_data[0]`` to ``pd_data[7]``,
       ``pd_valid``, ``pd_sob``, ``pd_ready``, VDD, VSS. The 33 pads are spread evenly.
   * - East
     - South to north: ``jtag_tck``, ``jtag_tms``, VDD, VSS, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``, spread evenly.
   * - West
     - South to north: ``core_rst_n``, ``io_rst_n``, VDD, VSS, IOVDD, IOVSS, spread evenly.

The ten core supply pads (five VDD, five VSS) are on the south, east and west edges. The five I/O supply
pairs are on the north (three), south (one) and west (one) edges.

Each edge other than the north keeps its pads and their order at its new length, and spreads them evenly
along it. The floorplan stops if an edge is shorter than its pads with a 5 um filler between each two, so
the east edge's seven pads need 595 um between the corners, a core at least 495 um high.

.. list-table:: Pad pitch of the spread edges (um)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline
     - South (33 pads)
     - East (7 pads)
     - West (6 pads)
   * - Release 1.2's netlist, core 892.08 um
     - 108.0
     - 141.7
     - 165.3
   * - 620,000 um2, core 729.54 um
     - 108.0
     - 118.5
     - 138.3

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 20

   * - Instance
     - Strip
     - Position
     - Orientation
   * - ``u_fifo_b``
     - north
     - Centred under the ``pb_data`` pads
     - R0, pins south
   * - ``u_fifo_c``
     - north
     - Centred under the ``pc_data`` pads, moved west if needed to keep a 40 um channel to ``u_chroma``
     - R0, pins south
   * - ``u_chroma``
     - north
     - Against the east edge of the core
     - R0, pins south
   * - ``u_seg_in``
     - south
     - South-west corner of the core, near port A
     - MX, pins north
   * - ``u_coef0``, ``u_coef1``
     - south
     - Centred in the core, 40 um apart
     - MX, pins north
   * - ``u_seg_out``
     - south
     - South-east corner of the core, near port D
     - MX, pins north

Every macro has a 20 um halo without rows. The channels between ``u_coef0`` and ``u_coef1`` and between
``u_fifo_c`` and ``u_chroma`` are blocked for cells. A band 30 um high along the pin edge of the two
coefficient stores is held to 85% density, because the first stage of every trial lane is placed there.

The macros block Metal1 to Metal4, so every wire between the north and the south of the core runs in the
rows between the strips. The macro stage finds the strips' edges from the placed macros, reports the
height of these rows, and stops if the halos of the two strips meet. With the release 1.2 netlist the rows
between the strips are 488.7 um high (55% of the core), and 326.1 um (45%) in the core for 620,000 um2.
In both, the global route's crowded gcells lie in the trial lanes' rows above ``u_coef0``, about 1,600 to
1,800 um from the die's west edge (pictures ``placed.png`` and ``congestion.png`` of ``make outline``).

.. list-table:: Global route estimate (``make route-estimate``)
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Gcell edges over the adjusted capacity
     - Overflow of real capacity
   * - Release 1.2's netlist, core 892.08 um
     - 77 (by 89 tracks)
     - 0
   * - 620,000 um2, core 729.54 um
     - 128 (by 148 tracks)
     - 0

The placer has no region constraints. Connectivity to the macros and pads sets where the logic lands,
and the decode half (port A,
``u_seg_in``, ``vld``, ``u_fifo_b``) takes the west third of the core. The encode half runs from port C
and ``u_fifo_c`` through ``rl_expand`` and ``chroma_conv`` beside ``u_chroma`` down to the coefficient
stores, with the trial lanes in a row along the stores' pin edge, then east through ``qdecide`` and
``vlc_enc`` to ``u_seg_out`` and port D. The scan chains enter at the ``pc_data`` pads in the north-east
and leave at the ``pb_data`` pads in the north-west, so each chain crosses the core from east to west.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - TopMetal1
     - 15, 10
     - 50.4
     - Vertical half of the core ring (4 um from the core, 5 um spacing) and vertical stripes, joined to
       the supply pads. Straps to the south VSS pads.
   * - TopMetal2
     - 15, 10
     - whole rows, about 20
     - Horizontal half of the core ring and horizontal stripes. Straps to the south VDD pads and to the
       east and west pads.
   * - Metal5
     - 3
     - 20
     - Horizontal straps over every macro across its vertical Metal4 supply pins, joined to the TopMetal1
       stripes above.
   * - Metal1
     - 0.44
     - 3.78
     - Rails along the standard cell rows, joined to TopMetal1.

TopMetal1 and TopMetal2 run in their preferred directions in the kit. The horizontal stripes are spread
over the core's height: their number is the core height over 20 rows, rounded, their pitch a whole number
of rows, and the set is centred between the south and north rings. The core of 892.08 um gets 12 stripes
at 71.82 um, the core of 729.54 um gets 10. The macros' VDDARRAY! pins join VDD.

The VDD ring is the outer one, 20 um outside the VSS ring. The grid generator joins the ring to the pad
ring with short straps on the east and west edges, where TopMetal2 runs towards the pads in its preferred
direction. These straps land on the pad ring's rails wherever they meet a pad or filler, and on release
2.0's layout they met the pins of the east and west VSS pads only.

Straps to the supply pads
~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the ten core supply pads meets a strap of its own net from the core ring. ``flow/pdn.tcl``
lays them after the grid generator, and finds the pads by their master (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) and the net on its ``vdd`` or ``vss`` pin, never by name.

In the pads' LEF the pad ring's VSS rail lies nearer the core than its VDD rail. Measured from a pad's
outer edge, the VSS rail is on TopMetal1 from 160 to 178 um and the VDD rail on TopMetal1 from 140 to
158 um, and a VDD pad also has its ``vdd`` pin on TopMetal2 from 141.5 to 156.5 um. A TopMetal1 strap to
a VDD pad would cross the VSS rail, so each VDD pad is joined on TopMetal2, which passes over the rail.
On the south edge that strap runs north to south, against TopMetal2's preferred direction. It is one
rectangle about 65 um long and 30 um wide, and the kit's TopMetal2 rules (width 2 um, space 2 um, and
5 um beside lines wider than 5 um over runs longer than 50 um) hold in either direction (SG13G2 layout
rules, sections 5.22 to 5.25). A VSS pad's ``vss`` pin is the rail nearest the core, so a south VSS pad
takes a TopMetal1 strap, which passes under the VDD ring. Every strap runs 65 to 67 um from the pad's pin
to the far edge of its ring.

.. list-table:: Straps to the core supply pads
   :header-rows: 1
   :widths: 22 26 52

   * - Pads
     - Strap
     - Joins
   * - South VDD (3)
     - TopMetal2, 30 um wide
     - The pad's TopMetal2 pin to the VDD ring on the same layer.
   * - South VSS (3)
     - TopMetal1, 30 um wide
     - The pad's TopMetal1 rail to the VSS ring through a TopVia2 array, passing under the VDD ring.
   * - East and west VDD
     - TopMetal2, 10 um wide
     - The pad's TopMetal2 pin to the VDD ring on TopMetal1 through a TopVia2 array.
   * - East and west VSS
     - TopMetal2, 30 um (east) and 20 um (west) wide
     - The pad's TopMetal1 rail and the VSS ring on TopMetal1, each through a TopVia2 array, passing over
       the VDD ring.

A strap is laid on the layer of the pin that no rail of the other net hides from the core. Where that
layer would cross the other net's ring, as it does on the east and west edges for VSS, the strap moves to
the other top layer. Across its pin the strap takes the place nearest the pin's middle that keeps 5 um
from every shape of the other net on its layer, and that either overlaps each shape of its own net or
keeps 5 um from it too, since a smaller gap between two shapes of one net is a notch to the rules. The
strap and the shapes of its net that run beside it for more than 30 um must together stay within 30 um
across, the widest top metal that needs no slits (SG13G2 layout rules, section 7.3). It tries 30, 20 and
then 10 um, and the flow stops if none fits. The east and west VDD straps are 10 um wide because the grid
generator's VSS straps lie on either side, and the west VSS strap is 20 um wide because it overlaps one of
them. The TopVia2 arrays (0.9 um cuts at a 1.96 um
pitch, at least 0.55 um enclosure) fill the overlap but keep a cut space from the arrays that the ring
and the stripes already have there.

``make check-floorplan`` and ``make check-floorplan-routed`` find the same pads by master and net, and
pass a pad when a shape of its net on the layer of one of its pin shapes, or a TopVia2 array onto it,
overlaps that pin shape and is joined to the core ring through TopMetal1, TopMetal2 and TopVia2. The pad
ring's own rails do not count. On release 2.0's placed layout the check fails on eight pads, the six
south pads and the east and west VDD pads, whose nearest grid straps land on the fillers beside them.

IR drop
~~~~~~~

The static IR drop limit is 2% per rail at 1.25 times the peak power, and the peak is the sustained
six-times workload's. Drop scales with current, so the limit at the workload's own power is 2% / 1.25 =
1.6%, or 19.2 mV of the 1.2 V supply. The chip is one level, so the whole limit belongs to it.

Sign-off's IR check feeds each net at its five bond pads on TopMetal2 and solves the drop at the
workload's power (42.2 mW on release 2.0's netlist, which the strapped layout keeps). The straps cut
the worst drop by 63% on VDD and by 49% on VSS.

.. list-table:: Static IR drop at sign-off (ir check, 42.2 mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - VDD
     - VSS
     - Run
   * - Release 2.0, two of ten pads strapped
     - 4.20 mV, 0.350%
     - 2.99 mV, 0.249%
     - Release 2.0's closing sign-off (e5b2366)
   * - Every core supply pad strapped
     - 1.54 mV, 0.128%
     - 1.54 mV, 0.128%
     - Run record Straps to the core supply pads

``make ir-estimate`` solves the static drop of VDD and VSS on the placed design at the default activity
and scales it to the workload's power, 67.4 mW at release 1.2's sign-off. Each pad is fed at the strap
end nearest to it in the pad ring, which is now its own strap, and the resistance of the pad ring's
rails is left out. The first three rows were estimated before the straps, when the south pads were fed
at the straps near the corners, and the revision 2 outline's record gives its VDD figure only.

.. list-table:: Static IR drop estimate at 67.4 mW (``make ir-estimate``)
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - VDD
     - VSS
   * - Release 1.2's netlist, core 892.08 um
     - 8.49 mV, 0.71%
     - 6.31 mV, 0.53%
   * - 620,000 um2, core 729.54 um
     - 7.86 mV, 0.66%
     - 6.67 mV, 0.56%
   * - Revision 2 outline at the RTL freeze (run record Release 2.0 outline)
     - 8.85 mV, 0.74%
     - not recorded
   * - Release 2.0's netlist and core, every pad strapped (run record Straps to the core supply pads)
     - 7.89 mV, 0.66%
     - 7.27 mV, 0.61%

Signals use Metal1 to Metal5. Metal1 serves the cell pins and their access, and the router's signal
layers are Metal2 to Metal5. TopMetal1 and TopMetal2 carry only supply.
