Integration notes
=================

What the board and the chip integration need, in one place: die and pads, supplies, power, clocks,
resets, timing at the pads, port loads, test and the known limits. The functions of the pins are in the
Interface chapter (section Pins); the rules of every handshake and reset are in its section Where requests
meet.

Sources
-------

Every figure below names one of these runs. Figures that rest on the typical corner alone or on an
abstract model are marked *estimate*.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - What was run
     - Figures taken from it
   * - Closing run
     - Release 2.2's closing run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
       2d1ec3e (run record Release 2.2 closing run): the routed layout of that commit, five modes at the
       slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, its bench, power and
       IR drop, and the chain flush and gate-level BIST on the routed netlist.
     - Die, power, IR drop, port budgets and scan timing in sign-off, chain lengths, bench rates
   * - Views
     - ``make views`` in the run of commit cbcaef4, whose layout the closing run took unchanged (run record
       Release 2.2 closing run): timing models at the pads for each corner, written from that routed layout
       with its metal fill; ``make views-check`` on them in the closing run.
     - Port timing at the pads, ``jtag_tdo`` hold margin
   * - Pin list
     - ``make pins``: ``scripts/pin_list.py`` reads the routed layout and writes ``doc/pins.csv``.
     - Pads, bond pad positions
   * - TAP sequences
     - ``make tap``: ``scripts/gen_svf.py`` writes the SVF files in ``tap/``.
     - BIST sequences and expected values

Die, seal ring and bond pads
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Value
     - Run
   * - Die
     - 4,205.00 x 1,541.36 um (6,481,419 um2)
     - Closing run (sign-off's goals)
   * - Core
     - 3,464.64 x 801.36 um; its 211 rows of 3.78 um fill 797.58 um of that height (2,763,328 um2)
     - Closing run (floorplan stage; sign-off's core figures, which count the rows)
   * - Bond pads
     - 90, 70 x 70 um on TopMetal2 (the kit's ``bondpad_70x70``), one in front of each pad cell, centres
       105.0 um from the die edge (105.36 um on the north edge)
     - Pin list
   * - Seal ring
     - The kit's seal ring around the die edge, added by ``make gds``, in the outer 140 um band that it
       shares with the bond pads (Floorplan and power, section Die width)
     - Closing run (DRC and LVS clean on the sealed, filled GDS)

The LEF abstract has the 90 bond pads as its pins on TopMetal2 and blocks every other layer and the rest of
TopMetal2. Bond pad centres are in ``doc/pins.csv`` in um from the die's lower-left corner.

Pads
----

The pad list is ``doc/pins.csv``: one row for each of the 90 pads with edge, position in the board's
order, bond pad centre, pad cell, instance, signal, direction and role. ``make pins`` writes it from the
routed layout with ``scripts/pin_list.py``, which fails if a pad's bond pad, net, port or direction does
not match, or if an edge's order differs from the Pads table of the Floorplan and power chapter. The file
is generated; do not edit it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 40 26

   * - Edge
     - Pads
     - Signal
     - Supply
     - Signals (board order)
     - Bond pad centres (um)
   * - North
     - 44
     - 38
     - 6
     - Port B (``pb_ready``, ``pb_valid``, ``pb_par``, ``pb_data[0:15]``), then port C
       (``pc_data[15:0]``, ``pc_par``, ``pc_valid``, ``pc_ready``), west to east
     - y 1,436.0; x 365.0 to 3,840.0, 80 um pitch, 85 um beside a supply pad
   * - South
     - 33
     - 25
     - 8
     - Port A, ``core_clk``, ``io_clk``, ``test_mode``, ``scan_en``, port D, west to east
     - y 105.0; x 374.0 to 3,831.0, 108 or 109 um pitch
   * - East
     - 7
     - 5
     - 2
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``, south to north
     - x 4,100.0; y 384.0 to 1,157.0, 128 or 129 um pitch
   * - West
     - 6
     - 2
     - 4
     - ``core_rst_n``, ``io_rst_n``, south to north
     - x 105.0; y 395.0 to 1,146.0, 150 or 151 um pitch
   * - All
     - 90
     - 70
     - 20
     - 39 inputs (``sg13g2_IOPadIn``), 31 outputs (``sg13g2_IOPadOut30mA``)
     -

The supply pads' places in each edge are in the Pads table of the Floorplan and power chapter and in the
pin list.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 10 11 11 11 11

   * - Supply
     - Nominal
     - Slow to fast corner
     - Pads
     - North
     - South
     - East
     - West
   * - VDD (core)
     - 1.20 V
     - 1.08 to 1.32 V
     - 5
     - 0
     - 3
     - 1
     - 1
   * - VSS (core)
     - 0 V
     -
     - 5
     - 0
     - 3
     - 1
     - 1
   * - IOVDD (pads)
     - 3.3 V
     - 3.0 to 3.6 V
     - 5
     - 3
     - 1
     - 0
     - 1
   * - IOVSS (pads)
     - 0 V
     -
     - 5
     - 3
     - 1
     - 0
     - 1

Pad counts are from the pin list; voltages are the corners of the kit's standard cell and I/O libraries
that sign-off uses. VDD feeds the core cells and the seven macros (their VDDARRAY! pins join VDD) through
the core ring and the TopMetal1 and TopMetal2 grid (Floorplan and power, section Power grid). IOVDD and
IOVSS feed only the pad ring. These documents set no order for powering VDD and IOVDD. The timing models of
Views map IOVDD to the pads' voltage of their corner, 3.0 V slow, 3.3 V typical and 3.6 V fast, and VDD to the
core's. The board uses 3.3 V.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Figure
     - Value
     - Run, conditions
   * - Power, sustained workload (estimate)
     - 54.09 mW
     - Closing run: ``test=workload``, func mode, typical corner only, activity from a simulation without
       cell delays (no glitch power)
   * - Of which: internal, switching
     - 37.54, 16.54 mW
     - Closing run, as above
   * - VDD current, if the whole power is drawn at 1.20 V (estimate)
     - at most 45.1 mA
     - 54.09 mW / 1.20 V; sign-off does not split power by supply, and the pad cells draw part of it from
       IOVDD
   * - Static IR drop, VDD (estimate)
     - 0.129% (1.55 mV), limit 1.6%
     - Closing run: at the workload's typical power, ideal supplies at the five VDD pads, the pads' own
       current left out
   * - Static IR drop, VSS (estimate)
     - 0.128% (1.53 mV), limit 1.6%
     - Closing run, as above, at the five VSS pads

The IR drop limit is 2% at 1.25 times the workload's power, so 1.6% at the workload's own power (Floorplan
and power, section Power grid). IOVDD and IOVSS were not analysed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Clock
     - Functional use
     - Scan (shift, capture)
     - Relation
   * - ``core_clk``
     - 118 MHz (8.474 ns)
     - 25 MHz from the tester
     - Asynchronous to io_clk and jtag_tck
   * - ``io_clk``
     - 50 MHz (20 ns)
     - 25 MHz, in phase with core_clk
     - System-synchronous with the format processor: ports A to D launch and sample on its rising edge at
       the pads
   * - ``jtag_tck``
     - 20 MHz at most (50 ns)
     - 20 MHz at most
     - Asynchronous to both; may stop at any point

The three clocks are asynchronous in the functional modes, and the chip has no generated clocks (Clocks,
resets and modes, section Clocks). core_clk and io_clk must run continuously, at their periods, while
``core_rst_n`` or ``io_rst_n`` is high: a stopped or slowed system clock is outside the specification
(Interface, section Where requests meet, Clocks). The reset release and the TAP handshakes also need them
running. The SVF poll waits a fixed time that holds for core_clk at 104 MHz or more.

After a reset
-------------

``core_rst_n`` and ``io_rst_n`` are asserted asynchronously and released through a two-stage synchronizer in
their own domain (Clocks, resets and modes, section Resets). A low pulse of at least 5 ns has the full
effect; shorter pulses are outside the specification. ``pa_ready``, ``pb_valid``, ``pd_valid`` and
``pc_ready`` are low while io_clk's domain is in reset. After ``core_rst_n`` falls, ``pc_ready`` falls
within four io_clk cycles and stays low until the core reset's handshake has ended. Port C keeps the words
taken before it falls. A reset of one domain alone leaves the segments that the other domain and the crossings hold where they are,
and the two domains are emptied together only when both pads are low together, at power-up or when the
resets overlap. A BIST run holds both datapath domains in reset from its start to its end, with the effect
of both resets at the ports.

Power-up sequence:

#. Hold ``core_rst_n``, ``io_rst_n`` and ``jtag_trst_n`` low and ``test_mode`` and ``scan_en`` low.
#. Start core_clk and io_clk, and keep them running from then on.
#. Release ``core_rst_n`` and ``io_rst_n``, in either order. Each port opens once its own domain has left
   reset, and ``pc_ready`` once both have. The first port B word is an abort word.
#. Send a configuration packet on port A if registers other than their reset values are needed
   (Interface, section Configuration).
#. Keep ``jtag_trst_n`` low in functional use; release it only for TAP access.

After ``test_mode``, apply ``core_rst_n`` and ``io_rst_n`` together again before traffic. After a BIST run no
reset is needed: the run ends with the datapath as after power-up, the configuration and the error counters
kept.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What the board and the format processor must do
   * - ``core_rst_n`` alone
     - Nothing on ports A and D. Port B may carry the part of a segment, an abort word and then the same
       segment again in full; the format processor drops the part on the abort word as usual. Port C stays
       in step: the chip keeps every word taken. The format processor goes on with the segment open on
       port C; ``core_rst_n`` cuts no segment there. The output segment being converted and the one being
       encoded may be lost, at most two segments that were sent on port C before the reset and have not
       started on port D; the format processor sends them again if it still needs them. The error counters
       and the BIST result are cleared.
   * - ``io_rst_n`` alone
     - The deck starts port A with the first byte of a DIF block and sends again the segment that port A
       was receiving. Port B starts with an abort word, and the format processor drops the segment that it
       was receiving. The next segment may be missing as well when port B had fetched it before the reset,
       which the format processor finds by the segment headers. The format processor starts port C with a
       segment header and sends the segment that was open again in full if it is still wanted. A segment
       whose last word was taken two io_clk cycles or more before ``io_rst_n`` fell is sent on port D. A
       segment of which port D had moved no byte is sent whole after the reset. Port D starts a whole
       segment with its next byte, and the receiver drops a segment that was cut, which it knows by the
       bytes that it took. The configuration registers return to their reset
       values, so a configuration packet that set other values must be sent again on port A. Segments
       committed before the reset keep the values that they were committed with. ERR_COUNT keeps its
       counts.
   * - Both, at power-up or overlapping
     - As for ``io_rst_n``, and every segment inside the chip is lost. The first port B word is an abort
       word.
   * - The end of a BIST run
     - As for both resets, except that the configuration registers, the error counters and the BIST result
       are kept. The first port B word is an abort word.
   * - ``jtag_trst_n``
     - No effect on the data ports or a BIST run. Clears the TAP at once to Test-Logic-Reset with IDCODE
       selected; the first rising jtag_tck edge after release moves the state machine. The board holds it
       low in functional use.

A parity error on port C also makes the receiver write an abort word and discard up to the next segment
header, so the output segment in progress produces nothing on port D. The count of such errors can be
read through the TAP (ERR_COUNT, Test access port, section Data registers).

Board timing
------------

The specification's budgets at the pads, counted from the clock's edge at its own pad and met in every
mode and corner in sign-off. Every output drives 10 pF, and board inputs reach the pads with a 1.5 ns
transition.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Input delay (max, min)
     - Output delay (max, min)
     - Clock
   * - ``pa_data``, ``pa_valid``
     - 9 ns, 2 ns
     -
     - io_clk
   * - ``pc_data``, ``pc_par``, ``pc_valid``, ``pb_ready``, ``pd_ready``
     - 10 ns, 2 ns
     -
     - io_clk
   * - ``pb_*``, ``pd_*``, ``pa_ready``, ``pc_ready`` outputs
     -
     - 8 ns, 0 ns
     - io_clk
   * - ``jtag_tms``, ``jtag_tdi``; ``jtag_tdo``
     - 20 ns, 2 ns
     - 20 ns, 0 ns
     - jtag_tck
   * - Every pin in shift and capture
     - 10 ns, 2 ns
     - 10 ns, 0 ns
     - core_clk, io_clk

``pb_ready`` and ``pd_ready`` act in the same cycle. A word or byte moves on the rising io_clk edge at
which valid and ready are both high, and none is sent while ready is low, so the receiver needs no room
for words in flight.

Port timing at the pads
~~~~~~~~~~~~~~~~~~~~~~~

The table is printed by ``make integration-timing`` (``scripts/integration_timing.py``) from the three timing
models of Views (``build/views/dvt_chip_*.lib``), as the run of commit cbcaef4 built them from its routed
layout with the metal fill; it is copied here unchanged. Each row is the worst pin of its group at 1.5 ns input transition and 10 pF. Setup and hold
are the chip's requirements at its pads; clock-to-out is from the clock's edge at its pad, longest and
shortest, with the 5% derates of the board constraints. The budget is the Board timing table less the clock
uncertainty. ``make views-check`` compares each corner's model with flat timing of the same parasitics at
that corner: setup and hold of one pin of ports A and C, and the longest and shortest clock-to-out of ports B
and D and ``jtag_tdo``. In the closing run each compared figure was within 0.020 ns of flat timing at each
corner, and the slow model written from sign-off's parasitics within 0.007 ns of sign-off's own flat timing.

.. Generated by scripts/integration_timing.py; do not edit. Models:
   dvt_chip_slow_1p08V_125C.lib sha256 e3e943ebfc8f, built at cbcaef4
   dvt_chip_typ_1p20V_25C.lib sha256 bcf9b0195bca, built at cbcaef4
   dvt_chip_fast_1p32V_m40C.lib sha256 ecc12ebd79b7, built at cbcaef4
   layout: build/route/route.odb sha256 5e698a307ff5, build/route/final.def sha256 9fbb7aea46d7, build/route/dvt_chip.gds sha256 9d136d2dc3a4
   conditions: 1.5 ns input transition, 10 pF load, clock-to-out derated 1.05 (longest) and 0.95 (shortest)

.. list-table::
   :header-rows: 1
   :widths: 26 16 9 9 9 21 10

   * - Pins
     - Figure (clock)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Budget (ns)
     - Least margin (ns)
   * - Port A: ``pa_data[7:0]``, ``pa_valid``
     - setup (io_clk)
     - 1.23
     - 1.17
     - 1.09
     - at most 10.40 (20 - 9 - 0.6)
     - +9.17
   * - Port A: ``pa_data[7:0]``, ``pa_valid``
     - hold (io_clk)
     - 1.18
     - 0.77
     - 0.55
     - at most 1.95 (2 - 0.05)
     - +0.77
   * - Port C: ``pc_data[15:0]``, ``pc_par``, ``pc_valid``
     - setup (io_clk)
     - 1.31
     - 1.25
     - 1.17
     - at most 9.40 (20 - 10 - 0.6)
     - +8.09
   * - Port C: ``pc_data[15:0]``, ``pc_par``, ``pc_valid``
     - hold (io_clk)
     - 1.16
     - 0.72
     - 0.47
     - at most 1.95 (2 - 0.05)
     - +0.79
   * - ``pb_ready``, ``pd_ready``
     - setup (io_clk)
     - 3.64
     - 2.68
     - 2.08
     - at most 9.40 (20 - 10 - 0.6)
     - +5.76
   * - ``pb_ready``, ``pd_ready``
     - hold (io_clk)
     - 0.81
     - 0.55
     - 0.42
     - at most 1.95 (2 - 0.05)
     - +1.14
   * - Port B: ``pb_data[15:0]``, ``pb_par``, ``pb_valid``
     - clock-to-out, longest (io_clk)
     - 8.31
     - 5.15
     - 3.55
     - at most 11.40 (20 - 8 - 0.6)
     - +3.09
   * - Port B: ``pb_data[15:0]``, ``pb_par``, ``pb_valid``
     - clock-to-out, shortest (io_clk)
     - 6.31
     - 3.73
     - 2.52
     - at least 0.05 (0.05 - 0)
     - +2.47
   * - Port D: ``pd_data[7:0]``, ``pd_valid``, ``pd_sob``
     - clock-to-out, longest (io_clk)
     - 7.89
     - 4.87
     - 3.35
     - at most 11.40 (20 - 8 - 0.6)
     - +3.51
   * - Port D: ``pd_data[7:0]``, ``pd_valid``, ``pd_sob``
     - clock-to-out, shortest (io_clk)
     - 6.29
     - 3.70
     - 2.47
     - at least 0.05 (0.05 - 0)
     - +2.42
   * - ``pa_ready``, ``pc_ready``
     - clock-to-out, longest (io_clk)
     - 7.80
     - 4.85
     - 3.37
     - at most 11.40 (20 - 8 - 0.6)
     - +3.60
   * - ``pa_ready``, ``pc_ready``
     - clock-to-out, shortest (io_clk)
     - 6.47
     - 3.80
     - 2.53
     - at least 0.05 (0.05 - 0)
     - +2.48
   * - ``jtag_tms``, ``jtag_tdi``
     - setup (jtag_tck)
     - 3.27
     - 2.35
     - 1.78
     - at most 29.40 (50 - 20 - 0.6)
     - +26.13
   * - ``jtag_tms``, ``jtag_tdi``
     - hold (jtag_tck)
     - -0.23
     - -0.03
     - 0.05
     - at most 1.95 (2 - 0.05)
     - +1.90
   * - ``jtag_tdo``
     - clock-to-out, longest (jtag_tck)
     - 9.08
     - 5.59
     - 3.84
     - at most 29.40 (50 - 20 - 0.6)
     - +20.32
   * - ``jtag_tdo``
     - clock-to-out, shortest (jtag_tck)
     - 6.87
     - 4.03
     - 2.66
     - at least 0.05 (0.05 - 0)
     - +2.61

Sign-off's own timing at the pins, which has no fill, met every budget of the Board timing table in every
mode and corner in the closing run (49 of 49 items).

``jtag_tdo`` changes on the rising edge of jtag_tck, against the falling edge of IEEE 1149.1 (Clocks,
resets and modes, section TDO edge). The next device in the chain samples it on its own rising edge, so its
hold margin is the shortest clock-to-out at ``jtag_tdo`` less the jtag_tck skew between the two devices on
the board: 2.66 ns at the fast corner in the table above. A device that needs more hold must take TDO
on a falling edge or from a delayed TCK.

Port loads
----------

At one output segment every 2,400 core cycles each port has 1,017 io_clk cycles a segment (Specification,
section Throughput). A DIF sequence of 150 blocks carries 27 video segments, so port A moves
150 x 80 / 27 = 444 bytes a segment on average; port D moves the 385 bytes of one output segment.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Port
     - Transfers a segment
     - Share of 1,017 cycles
     - Derived in
   * - A
     - 444 bytes on average
     - 44%
     - this section
   * - B
     - at most 919 words
     - 90%
     - Specification, Throughput
   * - C
     - at most about 1,000 words (content bound below)
     - 98%
     - Specification, Throughput
   * - D
     - 385 bytes
     - 38%
     - this section

Port A also pauses at each segment boundary, from the first byte of the fifth video block until a cycle
after the segment's slot is committed, and whenever both input slots are full (Interface, section Where
requests meet, Slots and FIFOs). In the sign-off bench the sustained workload took
2,242 core cycles an output segment (closing run), against 2,400.

Port C content bound
~~~~~~~~~~~~~~~~~~~~

Port C carries each source chroma block twice, once for each output macroblock that overlaps it, so its
load depends on the content. For the chip to hold 2,400 core cycles a segment, the format processor keeps
each output segment to about 1,000 words, headers included, and sends them back to back while
``pc_ready`` is high. A denser segment is still converted exactly, at the rate of port C: the dense case of
1,146 words takes 1,146 x 118 / 50 = 2,705 core cycles, and the sign-off bench of the closing run
(``test=dense``) measured 2,704, or 5.39 times real time.

Port B with dense input
~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back dense input segments are limited by port B to about 2,530 core cycles a segment (estimate):
919 words at one an io_clk cycle take about 2,170 core cycles, and FIFO B covers only part of the
decoder's first scan of the next segment. No bench run measures the input-side rate. A corrupt segment can carry up
to about 960 words on port B (Specification, Throughput), which takes about 2,270 core cycles, and the
format processor's answer to it can pass the 1,000 words of port C, so a run of dropouts is transcoded at a
lower rate (about 2,800 core cycles a segment, 5.2 times real time, for a segment of zeros, an estimate
from the word counts).

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - Low in functional use
   * - ``scan_en``
     - 1
     - 0
     - Timed tester input in shift
   * - ``core_clk``, ``io_clk``
     - 25 MHz
     - 25 MHz
     - Both from the tester, in phase
   * - ``core_rst_n``, ``io_rst_n``
     - 1
     - 1
     - Act directly on their domains in test_mode
   * - ``pc_data[7:0]``
     - scan in
     - scan in
     - Chain i on bit i
   * - ``pb_data[7:0]``
     - scan out
     - scan out
     - Chain i on bit i
   * - ``jtag_trst_n``
     - 0
     - 0
     - Holds the unscanned TAP constant

The chain list is ``build/views/dvt_chip_scan.txt`` (``make views``): the eight chains in shift order, traced
on the hand-off netlist, with each element's clock and the setup above, and equal to the stitch's own list. In
the closing run the chains hold 765 or 766 flip-flops (6,123 in all) and a lockup latch wherever a chain
changes clock tree, so one load takes 766 shift cycles, 31 us at 25 MHz. Sign-off timed shift and capture at
40 ns with 10 ns tester budgets: setup +15.947 ns (slow), hold +0.069 ns (fast). The chain flush on the routed
netlist shifts all eight chains (Test, section Gate-level simulations). No test patterns are generated here.
While ``test_mode`` is high, ports A to D carry scan data and no transfers; after it, apply both datapath
resets.

Memory BIST
~~~~~~~~~~~

The TAP starts a March C- run on all seven macros and reads its result (Test access port, sections Memory
BIST and Sequences). The hand-off sequences are the SVF files in ``tap/``, played in this order at up to
20 MHz, with the chip alone on the scan path:

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - File
     - Steps
     - Expected
   * - ``reset_idcode.svf``
     - ``jtag_trst_n`` released, Test-Logic-Reset, Run-Test/Idle, IDCODE read, bypass check
     - IDCODE 0x1D7C2001; 0xA5 through BYPASS returns 0x4A
   * - ``bist_start.svf``
     - Read BIST_STATUS, send start (BIST_CTRL d = 1, 0), 20 TCK
     - Busy clear before the start
   * - ``bist_poll.svf``
     - Wait 2,600 TCK and at least 130 us, read BIST_STATUS
     - Done set, busy clear (0x0002 under mask 0x0003)
   * - ``bist_result.svf``
     - Read BIST_STATUS, then ERR_COUNT
     - 0x0006 (done and pass); any of bits 14:3 names a failing macro port. ERR_COUNT is not compared
   * - ``bist_stop.svf``
     - Send stop (BIST_CTRL d = 0, 1), 20 TCK, read BIST_STATUS; only during a run
     - Bits 2:0 clear

Before the start: ports A and C idle, ports B and D drained, core_clk and io_clk running. A run takes
about 13,400 core cycles, 114 us at 118 MHz; the poll's fixed wait needs core_clk at 104 MHz or more. After
the run: ``jtag_trst_n`` low again, then ``core_rst_n`` and ``io_rst_n`` before traffic. The gate-level
BIST played these files on the placed netlist without delays (``make gls-bist-placed``) and read 0x0006,
2,710 TCK cycles after the start. A stuck bit in each macro's model set that macro's fail bits, and a stuck
write-mask bit in ``u_seg_out`` port A or ``u_chroma`` port B set that port's fail bit (Test, section
Gate-level simulations).

Known limits
------------

* Port C content bound: about 1,000 words an output segment for 2,400 core cycles; a dense segment of
  1,146 words takes 2,705 (section Port loads).
* Port B with back-to-back dense input segments: about 2,530 core cycles a segment (estimate).
* io_clk and core_clk must run while either datapath reset is high; ``pd_ready`` held low, not a stopped
  io_clk, is the way to stall port D.
* Reset pulses of at least 5 ns. A BIST command cut by ``core_rst_n`` is lost, not delivered twice; read
  BIST_STATUS 12 TCK cycles or more after the release to see whether a start took effect.
* A BIST start during traffic voids the traffic in flight (the run holds the datapath in reset).
* ``test_mode`` must rise and fall with ``scan_en`` low, which the board holds outside shift.
* A reset of one domain alone cuts only the segments that the logic in reset was moving: a core reset
  at most the output segment being converted and the one being encoded, and it sends the input segment
  being decoded again; an io reset the segment on each io-side port. Overlapping resets empty the chip.
* A configuration packet applies from the first video segment completed on port A after it. Its encode
  settings reach an output segment definitely only with the lead given in the Interface chapter, and a
  packet waits in the registers until a video segment follows it.
* ``jtag_tdo`` changes on the rising edge of jtag_tck (section Board timing).
* Sign-off's timing has no metal fill; the Views models with the fill give up to 0.38 ns more
  clock-to-out at the slow corner (run record Hand-off views).

The full list, with the outcome of every case where two requests meet, is in the Interface chapter,
section Where requests meet, Known limitations.

Hand-off views
--------------

``make views`` builds the views into ``build/views/`` from the routed layout as it stands, and
``build/views/MANIFEST`` lists each file with its size, sha256 and the commit it was built at (run record
Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Checked
   * - GDS
     - The chip with pads, seal ring and fill.
     - DRC and LVS clean in sign-off
   * - LEF
     - Die, 90 bond pads as pins on TopMetal2, blockages.
     - Size, pins and blockages by ``make views``
   * - Liberty
     - Timing at the pads, slow, typical and fast corners, func mode.
     - Each corner's model against flat timing at that corner, 18 figures within 0.02 ns; supply voltages
       against the pads' Liberty
   * - Netlists
     - Without physical-only cells, and with supply connections.
     - No LVS run with the supply netlist
   * - SPEF
     - Maximum, nominal and minimum RC, with the fill.
     - As sign-off extracts, with the fill added
   * - SDC
     - One constraint set a mode (func, shift, capture, mbist, jtag).
     - Not compared with sign-off's constraints
   * - Scan chains
     - Chain list and test-mode setup.
     - Equal to the stitch's list
   * - Pin list, TAP sequences
     - ``doc/pins.csv`` and ``tap/*.svf``, listed in the manifest.
     - Their generators' checks
