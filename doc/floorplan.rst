Floorplan and power
===================

The die width is set by the north edge, which carries ports B and C in the board's pin order, and the
core height by the cell area at 52% utilization. The seven macros sit in two strips along the north and
south edges of the core with their pin edges facing the middle, and the standard cells fill the rows
between them. ``flow/floorplan.tcl``, ``flow/macros.tcl`` and ``flow/pdn.tcl`` build this floorplan, and
``make check-floorplan`` holds the placed design to it, and ``make check-floorplan-routed`` the routed
one. On the routed layout a chain link or the scan enable may pass through the delay cells of hold
repair, and a lockup latch and the flop before it through different leaves of one clock tree; the check
follows both. Its failing case (``make check-floorplan-bad``) breaks the utilization, the macros, the
pads, the chains, the scan enable and the grid. It also has a chain that changes clock tree without a
lockup latch, a latch on the wrong phase, one of the wrong kind, one gated from the wrong tree, and a
signal wire on TopMetal1, and each fails.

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

The core keeps 40 um for the supply ring inside the pad ring on every side, so its edges lie
140 + 180 + 40 = 360 um inside the die. The core is 4,205 - 720 = 3,485 um wide, or 3,484.8 um on the
0.48 um site grid.

Core height
-----------

The core height is (standard cell area + macro area) / 0.52 / core width, rounded up to whole 3.78 um
rows. Fill and decap cells are not counted. The seven macros take 688,476 um2 (two of 402.61 x 219.77 um,
two of 419.95 x 136.97 um, one of 702.83 x 136.97 um and two of 784.48 x 191.34 um). The cell area is an
estimate until RTL freeze, and the two assumptions below bound it.

.. list-table:: Core height estimates for 31,000 cells
   :header-rows: 1
   :widths: 46 16 19 19

   * - Assumption
     - Cells (um2)
     - Core height (um)
     - Die height (um)
   * - Every cell 20 um2 on average
     - 620,000
     - 725.8
     - 1,446
   * - A fifth of the cells scan flip-flops of 69 um2 (sg13g2_sdfrbp_1), the rest 12 um2 on average,
       10% added for clock tree, scan enable tree, hold buffers and repair
     - 797,600
     - 820.3
     - 1,540

The die is therefore about 4.2 x 1.45 to 1.54 mm (estimate). The east edge needs 7 x 80 = 560 um and the
west edge 480 um, which fit the 806 um between the corners of the lower estimate.

The floorplan stage computes the height from the synthesized netlist with every flip-flop counted at the
size of the scan flip-flop that replaces it, since the swap happens after the floorplan. At RTL freeze the
height is fixed by setting ``PNR_CORE_HEIGHT``, so later netlists keep the frozen die.

Frozen height
~~~~~~~~~~~~~

The height computed from the netlist gave 873.18 um of rows, and after the clock trees, hold repair, the
macros' pin buffers and the antenna diodes the routed cells and macros filled 54.75% of that core (first
whole sign-off run, layout of commit ab54e33). At RTL freeze the height was set for 52% after routing:
``CORE_HEIGHT = 925.0`` in the Makefile, which the floorplan rounds up to 926.10 um and fills with 244
rows, 922.32 um. The routed layout of commit 8a7a6b7 then reads, in sign-off:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 4,205.00 x 1,666.10 um, 7,005,950 um2
   * - Core (rows)
     - 3,464.64 x 922.32 um, 3,195,507 um2
   * - Standard cells without fill and decap
     - 969,635 um2 (57,490 cells)
   * - Macros
     - 688,476 um2
   * - Utilization
     - 51.89%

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
coefficient stores is held to 60% density, because the first stage of every trial lane is placed there.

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
     - 10, 6
     - 75.6
     - Vertical half of the core ring (6 um from the core, 5 um spacing) and vertical stripes, joined to
       the supply pads.
   * - TopMetal2
     - 10, 6
     - 75.6
     - Horizontal half of the core ring and horizontal stripes.
   * - Metal5
     - 3
     - 20
     - Horizontal straps over every macro across its vertical Metal4 supply pins, joined to the TopMetal1
       stripes above.
   * - Metal1
     - 0.44
     - 3.78
     - Rails along the standard cell rows, joined to TopMetal1.

TopMetal1 and TopMetal2 run in their preferred directions in the kit. The stripe pitch is 20 rows. The
macros' VDDARRAY! pins join VDD.

The static IR drop limit is 2% per rail at 1.25 times the peak power, and the peak is the sustained
six-times workload's. Drop scales with current, so the limit at the workload's own power is 2% / 1.25 =
1.6%, or 19.2 mV of the 1.2 V supply. The chip is one level, so the whole limit belongs to it.

Signals use Metal1 to Metal5. Metal1 serves the cell pins and their access, and the router's signal
layers are Metal2 to Metal5. TopMetal1 and TopMetal2 carry only supply.
