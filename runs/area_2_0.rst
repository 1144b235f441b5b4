Release 2.0 area and power
==========================

Release 2.0 starts from release 1.2's RTL (commit eafbdc3). Every figure below was made from the scripts of
commit 0d0e930, whose RTL is that of eafbdc3, with ``taskset -c 10-11 make area-table`` (slow corner, the synthesis
version that ``tools/README.rst`` gives). The same command makes the same tables on a redesigned tree.

Whole chip
----------

``make synth`` (``tools/synth.tcl``) writes 48,811 cells. Less the seven SRAM macros and the 20 supply pads,
that is 48,784 cells, release 1.2's recorded figure, of which 7,698 are flip-flops.

The flat netlist names its flip-flops after the RTL registers but its logic cells only by number.
``scripts/area_table.py chip`` therefore gives each logic cell to the units whose flip-flops, clock gates,
macros, pads or output ports its outputs reach through logic alone. A cell that reaches several units is split
evenly between them, and the last column gives that shared part. The units are the instance names under
``u_core`` (all six ``g_lane`` instances under ``trial_lane``), and ``pads`` holds the signal pads and the
logic in front of the output ports.

=========================  =====  =====  ===========  =======================
Unit                       Cells  Flops  Other cells  Shared with other units
=========================  =====  =====  ===========  =======================
chroma_conv                14205   2803        11402                        6
vlc_enc                     9973   1007         8966                      414
vld                         9467   1353         8114                        1
trial_lane                  8124    678         7446                      413
qdecide                      158     24          134                        4
rl_expand                   1586    330         1256                       52
deframer                     568    107          461                        3
mbist                        568     61          507                        6
port_d_tx                    496    119          377                        6
fifo_c_ctrl                  485    146          339                       61
fifo_b_ctrl                  450    146          304                       26
tap                          400    100          300                        5
port_b_tx                    299     58          241                       14
status_regs                  290     95          195                        2
port_c_rx                    267     75          192                        7
coef1                        176     64          112                       87
coef0                        174     64          110                       87
refit_ctrl                   159     54          105                        9
coef_store                   118     40           78                        2
fifo_c                        98     32           66                       14
pads                          86      0           86                        5
seg_out                       76     32           44                        5
cfg_sync                      72     27           45                        2
seg_out_xfer                  70     26           44                        7
seg_in_xfer                   68     26           42                        5
chroma                        64     64            0                        0
port_a_rx                     63     34           29                        3
fifo_b                        43     32           11                       10
cfg_regs                      40     10           30                        1
rst_ctrl                      38     25           13                        3
seg_in                        33     32            1                        0
clk_mux_seg_out               17      8            9                        3
clk_mux_seg_in                17      8            9                        3
clk_mux_fifo_b                17      8            9                        3
clk_mux_fifo_c                17      8            9                        2
io_datapath_core_rst_sync      2      2            0                        0
all                        48784   7698        41086                     1271
=========================  =====  =====  ===========  =======================

Units alone
-----------

``make area-units`` synthesizes each large unit alone (``tools/synth_unit.tcl``, ``constraints/unit.sdc``:
core_clk on the unit's clock port, 0.25 ns of uncertainty, 5% derates and a fifth of the period at each port)
with LANES = 6, ``trial_lane`` as lane 0. The rest of the chip is one run of ``dvt_chip`` with the six large
units left as black boxes, under the chip's own ``constraints/func.sdc``. Cells are standard cells, signal pads
included, macros and supply pads left out.

Flops, clock gates and logic are counted exactly from each run's cells. The split of the logic by kind is an
estimate. ``scripts/area_kinds.py`` reads the unit into Yosys as words, maps its arrays to registers and gathers
each kind of operator into a module of its own, and the same synthesis then builds that text with the kind
modules kept apart. The logic of each row is divided in the proportions of the cells of those modules. A
comparison with a constant (a case or table decode) counts as other logic, and constant shifts are wires. The
kind build is far larger than the unit's own build (last column), since no logic is shared or folded across the
kinds, so its proportions show where the logic lies and its counts are not the unit's.

================  =========  ==========  =====  ===========  =====  ===================  ===========  ============  ========  ===========  ===========  ==========
Unit              Instances  Cells each  Flops  Clock gates  Logic  Adders, subtractors  Multipliers  Multiplexers  Shifters  Comparators  Other logic  Kind build
================  =========  ==========  =====  ===========  =====  ===================  ===========  ============  ========  ===========  ===========  ==========
chroma_conv               1       13873   2803           21  11049                 2276         5663          2774         0          210          126       27456
vlc_enc                   1        7968   1007            0   6961                 1674            5          3009      1219          300          754       23403
vld                       1        8309   1353            0   6956                 1719           86          3966       426          205          554       22739
trial_lane                6        1151    113            0   1038                  282            3           552         0           39          162        3652
qdecide                   1         136     24            0    112                    9            2            82         7            0           12         635
rl_expand                 1        1331    330            0   1001                  149            0           657        60           29          106        3236
rest of dvt_chip          1        6097   1503            8   4586                    -            -             -         -            -            -           -
================  =========  ==========  =====  ===========  =====  ===================  ===========  ============  ========  ===========  ===========  ==========

units alone, summed over instances: 44620

The units alone add up to 44,620 cells against 48,784 in the chip. The chip's own build is larger in the
units that meet the store and the lanes' wide input words under the chip's constraints: ``vlc_enc`` by 2,005,
``trial_lane`` by 1,218 (1,354 a lane against 1,151 alone), ``vld`` by 1,158, ``rl_expand`` by 255 and
``chroma_conv`` by 332, while the units' ports get a fifth of the period each when they stand alone. The
chip's split is the figure to hold a redesign against; the unit runs give its causes.

By register
-----------

``scripts/area_table.py serve UNIT`` splits each unit's own netlist in the same way by the register that its
cells feed (register names from the run's register record, bits gathered). A register's row holds its flops and
the logic in front of them. The ten largest groups of each unit follow. In the rest of the chip, a row named
after an instance of a large unit holds the logic that feeds that unit's inputs, such as the store's read
multiplexers in front of ``u_vlc_enc``.

``chroma_conv``

=================================  =====  =====  ===========
Register or output                 Cells  Flops  Other cells
=================================  =====  =====  ===========
gen_mac[1].gen_unit.u_mac.product    949     29          920
gen_mac[0].gen_unit.u_mac.product    941     29          912
gen_mac[3].gen_unit.u_mac.product    939     29          910
gen_mac[6].gen_unit.u_mac.product    938     29          909
gen_mac[7].gen_unit.u_mac.product    937     29          908
gen_mac[2].gen_unit.u_mac.product    934     29          905
gen_mac[5].gen_unit.u_mac.product    932     29          903
fill_wr_data                         656     64          592
ac_above                             417      1          416
gen_mac[2].gen_unit.u_mac.chain      394    232          162
109 further groups                  5836   2303         3533
all                                13873   2803        11070
=================================  =====  =====  ===========

``vlc_enc``

==================  =====  =====  ===========
Register or output  Cells  Flops  Other cells
==================  =====  =====  ===========
stream               1332     64         1268
used                  672    210          462
fifo_amp              612    128          484
pair_first_bits       425     29          396
walk_addr             280     13          267
spill_head            204     11          193
word_amp              203     32          171
spill_pending         192     12          180
walk_left             183      7          176
read_left             175     12          163
72 further groups    3690    489         3201
all                  7968   1007         6961
==================  =====  =====  ===========

``vld``

==================  =====  =====  ===========
Register or output  Cells  Flops  Other cells
==================  =====  =====  ===========
total                1187    360          827
block_coefficient     466    180          286
request_length        370     12          358
fragment_base         242     12          230
space_length          241     50          191
queue                 239     64          175
request_area_start    195     12          183
fragment_used         195      1          194
segment_cursor        192     12          180
resume_coefficient    180      6          174
107 further groups   4802    644         4158
all                  8309   1353         6956
==================  =====  =====  ===========

``trial_lane`` (lane 0)

===================  =====  =====  ===========
Register or output   Cells  Flops  Other cells
===================  =====  =====  ===========
s1_partial             227      6          221
block_bits             223     10          213
s1_first_amp           134      5          129
excess                 111     13           98
spill_over_seen        104      1          103
mb_over                 74     12           62
u_level.block_shift     45     12           33
balance                 41     13           28
s1_saturated            31      1           30
s1_trailing             23      3           20
20 further groups      138     37          101
all                   1151    113         1038
===================  =====  =====  ===========

``qdecide``

==================  =====  =====  ===========
Register or output  Cells  Flops  Other cells
==================  =====  =====  ===========
fits                   62     16           46
qno                    42      4           38
fallback               23      1           22
result_pass             8      2            6
decide_done             1      1            0
all                   136     24          112
==================  =====  =====  ===========

``rl_expand``

==================  =====  =====  ===========
Register or output  Cells  Flops  Other cells
==================  =====  =====  ===========
packed_word           349     64          285
fill_wr_data          199     64          135
chroma_wr_data         69     32           37
op_addr                62      9           53
word                   57     16           41
slot_classes           44     16           28
op_word                42     12           30
luma_base              33      9           24
fill_wr_addr           32      9           23
slot_modes             27      8           19
47 further groups     417     91          326
all                  1331    330         1001
==================  =====  =====  ===========

Rest of the chip

================================  =====  =====  ===========
Register or output                Cells  Flops  Other cells
================================  =====  =====  ===========
u_core.u_vlc_enc                    797      0          797
u_core.u_mbist.fail                 351     12          339
u_core.u_fifo_b_ctrl.held_data      221     64          157
u_core.u_port_d_tx.buffer_word      220     64          156
u_core.u_fifo_c_ctrl.held_data      216     64          152
u_core.u_tap.dr_shift               166     32          134
u_core.u_status_regs.status_data    158     47          111
u_core.u_tap.status_copy            156     47          109
u_core.u_coef1.u_macro              109      0          109
u_core.u_coef0.u_macro              108      0          108
380 further groups                 3595   1173         2422
all                                6097   1503         4594
================================  =====  =====  ===========

Power by unit
-------------

Release 1.2 drew 67.41 mW in sign-off's power check, on the routed layout with its extracted parasitics.
``taskset -c 10-11 make power-units`` at commit 064ae76 (the RTL of eafbdc3) gives 65.87 mW for the
synthesized netlist over the same window of the same workload, 2.3% less. It takes about three minutes.

The method has four steps, all in ``scripts/power_units.py run``.

#. The chip bench runs ``test=workload`` on the RTL. It must pass, and its figures ``steady_start_ns`` and
   ``steady_end_ns`` (106,383 and 441,003 ns) give the window, as the power section of the sign-off
   configuration names them. The netlist keeps every register of the RTL, so its cycles are the same.
#. The bench runs the same test on the synthesized netlist (``build/syn/dvt_chip.v``) with the kit's cell,
   pad and memory models, without timing, and with ``tests/power/power_window.sv`` as a second top. That
   module dumps every net of the flat netlist from the start of the window to its end and then ends the run.
#. The dump gives each net its transitions and its time high over the window, 334,620 ns or 39,488 core_clk
   periods. Each driving pin (49,104 nets) and each input port gets that activity and duty through
   ``set_power_activity``.
#. The timer (OpenSTA, ``scripts/power_units.tcl``) reads the typical corner's Liberty (1.20 V, 25 C, as
   sign-off takes it), the netlist and ``constraints/func.sdc``, and reports the power of every instance.
   Flops, clock gates, macros and pads count in the unit of their instance name. A logic cell counts in the
   units whose endpoints its outputs reach, split evenly, as in the area split above.

=========================  =============  ==============  ============  ==========
Unit                       Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=========================  =============  ==============  ============  ==========
chroma_conv                       10.156           1.490         0.003      11.649
vlc_enc                            6.845           0.205         0.002       7.052
vld                                9.348           0.161         0.002       9.511
trial_lane                         5.015           0.382         0.001       5.398
qdecide                            0.169           0.000         0.000       0.169
rl_expand                          2.245           0.031         0.000       2.276
pads                               4.052          11.607         0.000      15.659
coef1                              3.240           0.008         0.000       3.248
coef0                              2.826           0.007         0.000       2.834
chroma                             1.565           0.001         0.000       1.566
fifo_c_ctrl                        0.871           0.010         0.000       0.881
status_regs                        0.597           0.000         0.000       0.597
fifo_b_ctrl                        0.587           0.006         0.000       0.593
mbist                              0.402           0.005         0.000       0.407
refit_ctrl                         0.397           0.009         0.000       0.406
port_d_tx                          0.371           0.012         0.000       0.383
fifo_c                             0.353           0.007         0.000       0.360
seg_in                             0.349           0.006         0.000       0.354
deframer                           0.325           0.012         0.000       0.337
seg_out                            0.316           0.006         0.000       0.322
coef_store                         0.267           0.000         0.000       0.267
fifo_b                             0.260           0.005         0.000       0.265
port_c_rx                          0.224           0.007         0.000       0.232
port_b_tx                          0.175           0.009         0.000       0.184
cfg_sync                           0.131           0.002         0.000       0.132
seg_in_xfer                        0.127           0.000         0.000       0.127
seg_out_xfer                       0.120           0.000         0.000       0.120
rst_ctrl                           0.119           0.000         0.000       0.119
port_a_rx                          0.109           0.002         0.000       0.111
tap                                0.109           0.000         0.000       0.109
clk_mux_fifo_c                     0.038           0.000         0.000       0.038
clk_mux_seg_in                     0.038           0.000         0.000       0.038
clk_mux_seg_out                    0.038           0.000         0.000       0.038
clk_mux_fifo_b                     0.038           0.000         0.000       0.038
cfg_regs                           0.027           0.000         0.000       0.027
io_datapath_core_rst_sync          0.015           0.000         0.000       0.015
all                               51.862          13.992         0.010      65.865
=========================  =============  ==============  ============  ==========

The timer's groups: sequential 39.47 mW (mostly the internal power of the 7,698 flops at their clock pins),
combinational 3.46, clock 0.29, macros 6.99 and pads 15.66 mW (the 10 pF board load on each output).
The memory wrappers' rows (``coef0``, ``coef1``, ``chroma``, ``seg_in``, ``seg_out``, ``fifo_b``,
``fifo_c``) hold their macros.

Limits of the method:

* The synthesized netlist has no clock tree, scan multiplexers, hold buffers or repair buffers, and no wires,
  so switching power counts pin capacitance alone. The routed layout adds about 9,300 cells and its wires,
  which this count leaves out. That it comes within 2.3% of the sign-off figure is partly chance: the
  missing tree and wires add power, and the flops of the routed layout are scan flops of another size.
* The simulation has no delays, so glitches are not counted, as in sign-off's check.
* A logic cell shared between units is split evenly, whatever its own activity on each side.
* Figures compare redesigns with each other. They are not a sign-off figure. On a redesigned tree the
  same target gives the figure for its own netlist and window.

Trial lanes with a shared close
-------------------------------

The six ``trial_lane`` instances each carried their own block close (stages 3 and 4: block excess,
macroblock overflow, spill occupancy, excess and balance), which works once a block and idles for the other
15 words. The lanes now keep stages 1 and 2 and hand each block's total to ``lane_close``, which holds one
record a lane in a ring on gated clocks and turns it through one copy of the close arithmetic in the six
cycles after each close. The word's position one stage on is registered once for all lanes. The refit drain
grows from 6 to 12 cycles. The Architecture chapter's section on the trial lanes gives the schedule.

The figures below come from ``taskset -c 10-11 make area-table`` and ``make power-units`` at commit 38d7e0c
against the baseline above. The Makefile names ``trial_lanes`` (lanes and close together) as the large unit
where the tree has it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eafbdc3)
     - Shared close (38d7e0c)
   * - Lanes synthesized alone, cells (flops)
     - 6 x 1,151 = 6,906 (678)
     - 5,554 (663), ``trial_lanes`` at LANES = 6
   * - Lanes in the chip's flat netlist, cells
     - 8,124
     - 6,697
   * - Chip synthesized, cells (flops)
     - 48,784 (7,698)
     - 47,555 (7,685)
   * - Lanes' power on the workload window, mW
     - 5.398
     - 3.799
   * - Chip power on the workload window, mW
     - 65.865
     - 63.999
   * - Workload, cycles a segment
     - 2,078
     - 2,084

The chip's total moves by more than the lanes' change alone: every change of the text draws the cells of
the whole flat netlist anew, and ``chroma_conv`` and ``vlc_enc``, whose RTL did not change, came out 187 and
131 cells larger in this run (the run of commit bb80d66, one step earlier, gave 47,379 in all). Unit
figures are therefore compared through the flat split or the runs alone, not through the chip's total. The
chip's latest path by the synthesis estimate still runs from the store's read data into stage 1 of a lane,
as before, and the estimate meets the clock with 0.03 ns to spare.

Checks run on commit 38d7e0c: the chip bench (``signoff run signoff/dvt_chip.toml --only design,bench``,
12 of 12 runs, 17 of 17 items), the refit unit runs (4 of 4, fit bits against the model), the mutant
kills (16 of 16, the three lane kills moved to the new text), all 43 unit runs (``make unit``) and
``make unit-bad`` (the refit bench fails on its empty and short expectations), and the formal run
``seg_out_read_enable``, which reads the lanes, with its broken copy refuted. Coverage (``--only coverage``) was run on commit
bb80d66, with the same checks otherwise: 98.65% of lines and 96.82% of branches.

Revision 2 against release 1.2
------------------------------

Revision 2 holds the redesigns of the converter (run record Chroma converter area), the encoder, the decoder
and the trial lanes (Architecture, sections Chroma converter, Encoder, Variable-length decoder and Trial
lanes and the shared close), and the converter's merge reads ahead of its last column's writes (run record
Revision 2 integration). The figures below come from ``taskset -c 12 make area-table`` and ``taskset -c 0
make power-units`` on the frozen RTL of commit 3e6a62c, against the baseline above.

.. list-table:: Cells in the chip's flat netlist, by unit (``area_table.py chip``)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Revision 2
     - Change
   * - ``chroma_conv``
     - 14,205
     - 11,368
     - -2,837
   * - ``vlc_enc``
     - 9,973
     - 8,334
     - -1,639
   * - ``vld``
     - 9,467
     - 7,132
     - -2,335
   * - trial lanes (six ``trial_lane``, then ``trial_lanes``)
     - 8,124
     - 6,680
     - -1,444
   * - ``rl_expand``
     - 1,586
     - 1,596
     - +10
   * - the coefficient store and its two wrappers
     - 468
     - 715
     - +247, the converter's read of the fill bank
   * - the rest
     - 4,961
     - 5,074
     - +113
   * - Chip
     - 48,784 (7,698 flops)
     - 40,899 (6,157 flops)
     - -7,885, 16.2%

Each unit alone (``make area-units``): ``chroma_conv`` 13,873 to 11,144, ``vlc_enc`` 7,968 to 7,622,
``vld`` 8,309 to 7,076, the six lanes 6,906 to 5,554, with 42, 37, 44 and 2 clock gates. The flat split
moves more than the units alone in ``vlc_enc`` and ``vld``, since the chip's build of the logic around their
inputs changed with them.

The units that stay above their plan need their cells for these registers and functions:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Where the cells are
   * - ``chroma_conv``
     - 5,000
     - Eight multipliers of 17 by 13 or 14 bits, about 850 cells each (5,929 of the kind build's split), which
       the requirements' eight multiply-accumulate units fix; the column sums now sit in the coefficient
       store's spare words and the merge chain of 1,624 flops is gone
   * - ``vlc_enc``
     - 4,000
     - 1,031 flops (input words, free-bit table of the 30 blocks, the 64-bit stream, spill pointers and
       sums) and the stream's append shift, the code tables and the 12-bit sums and modulo-2,016 pointers
       of the spill; with the clock relaxed to 16 ns it only fell to 7,790, so its logic is not timing-driven
   * - ``vld``
     - 4,000
     - The block table of the 30 blocks (600 flops and two read ports, about 1,550 cells), 1,340 flops in
       all, the 12-bit cursor, skip and length arithmetic of the sequencer and walker, and the 16-bit decode
       window with its code table
   * - trial lanes
     - about 1,000 a lane
     - About 930 a lane and the shared close; each lane's requantize, run count, code length and running total
       stay two cycles from the store's registered data, as the architecture fixes

No memory was added. The converter's sums use words 480 to 511 of the coefficient store, which release 1.2's
passes did not read.

Lane count
~~~~~~~~~~

``LANES`` stays 6. Each lane adds about 930 cells, so 6 gives about 40,900, the count nearest 31,000 in the
range of 6 to 12 (8 would give about 42,800). At six lanes the refit takes 480 x (ceil(16/6) + 1) = 1,920
cycles of store reads plus 13 of drain and decision, and the chip bench's workload run reads 2,240 cycles a
segment, within 2,400.

Power by unit
~~~~~~~~~~~~~

``make power-units`` on the revision 2 netlist, over the workload run's own steady window (the same
definition, the same segments of the same workload), gives 51.60 mW against 65.87 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Revision 2 (mW)
     - What saved it
   * - ``chroma_conv``
     - 11.65
     - 6.40
     - The merge chain's 1,624 flops gone, the sums in the store, five gated banks a unit
   * - ``vld``
     - 9.51
     - 4.27
     - 44 clock gates on the block table, the macroblock space and the queued words
   * - ``vlc_enc``
     - 7.05
     - 3.78
     - 37 clock gates on the input words, the free-bit table and the stream
   * - trial lanes
     - 5.40
     - 3.71
     - One shared close on two gated clocks in place of six
   * - ``coef0`` and ``coef1`` with their macros
     - 6.08
     - 8.44
     - More: the converter's reads and writes of the sums in the fill bank
   * - pads
     - 15.66
     - 13.43
     - Not a saving: the same bytes over a longer window
   * - Chip
     - 65.87
     - 51.60
     -

The workload runs at 2,240 cycles a segment against 2,078, so the window holds the same segments over 7.8%
more time. Per segment the energy falls from 65.87 mW x 2,078 x 8.474 ns = 1.160 uJ to 51.60 x 2,240 x
8.474 ns = 0.979 uJ, 15.6% less, and most of that is the clock power of the flops gone or gated. The
limits of the method above hold; sign-off's power check on the routed layout is the chip's figure (README).
