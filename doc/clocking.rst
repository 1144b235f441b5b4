Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 20 22

   * - Clock
     - Pin
     - Period
     - Uncertainty (hold, setup)
     - Domain
   * - core_clk
     - ``core_clk``
     - 8.474 ns (118 MHz), 40 ns in shift and capture
     - 0.05, 0.25 ns
     - VLD, expansion, chroma, store, lanes, decision, encoder, BIST
   * - io_clk
     - ``io_clk``
     - 20 ns (50 MHz), 40 ns in shift and capture
     - 0.05, 0.6 ns
     - Ports A to D, deframer, configuration registers
   * - jtag_tck
     - ``jtag_tck``
     - 50 ns (20 MHz) in every mode
     - 0.05, 0.6 ns
     - TAP

The three clocks are asynchronous to each other in the functional modes. In shift and capture the tester
drives both system clocks in phase, so paths between them are timed. There are no divided or generated
clocks. Clock gates (``clk_gate``, a sg13g2_slgcp_1 with test_mode on its test enable) stop idle units.

The io-side ports of ``u_seg_in``, ``u_fifo_c``, ``u_seg_out`` and ``u_fifo_b`` and their pin registers
take their clock through ``clk_mux``, a glitch-free mux that selects core_clk while BIST runs, so BIST
reads are timed at core speed and compared on core_clk. Each half turns its clock gate on only after it has
seen, through a two-stage synchronizer, that the other half's gate is off, so the two gates are never open
together and a switch leaves at least one whole low phase of the new clock. The io half's synchronizers
leave ``io_rst_n`` as if core_clk were selected, so an io reset during a run never opens the io_clk gate,
and the io half lets go of io_clk only once the io datapath has been held in reset for a cycle (BIST
holds it, section Resets). ``test_mode`` asks for io_clk through the same handshake. While shifting, the
io_clk gate's test enable (``test_mode`` and ``scan_en``) passes io_clk whatever the flip-flops hold,
and the core half is held off; in capture the io_clk gate follows its enable flip-flop. ``test_mode``
must change with ``scan_en`` low, which the board holds outside shift.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - core_clk
     - io_clk
     - Case analysis
   * - func
     - 8.474
     - 20
     - test_mode 0, scan_en 0, BIST off, jtag_trst_n 0 (the board holds the TAP in reset)
   * - shift
     - 40
     - 40
     - test_mode 1, scan_en a timed tester input
   * - capture
     - 40
     - 40
     - test_mode 1, scan_en 0
   * - mbist
     - 8.474
     - 20
     - test_mode 0, scan_en 0, BIST on
   * - jtag
     - 8.474
     - 20
     - test_mode 0, scan_en 0, BIST off, the TAP reads status while traffic runs

Resets
------

``core_rst_n`` and ``io_rst_n`` are asserted asynchronously and released through a two-stage synchronizer
in their own domain. In test_mode the synchronizers are bypassed and the tester drives the resets from the
pads, so a shift never resets a domain.

Each domain has three resets. The pad reset goes to the TAP's status and command logic, the BIST controller,
the clock muxes and the configuration registers. The datapath reset goes to every other unit; it is the pad
reset, and also a hold that BIST keeps on from the start of a run to its end. On core_clk the hold is the
BIST controller's busy flag, taken at the next edge. On io_clk it crosses through a synchronizer, and the io
datapath stays in reset until every clock mux is back on io_clk. In test_mode the hold reaches no reset.

The crossing reset goes to the state that the two domains share: the pointers and read-ahead registers of
FIFOs B and C, the flags of the input and output segment slots, the flags by which each FIFO write side
decides on an abort word, the bank flags of the coefficient store, and the io-side toggles by which
port A and parity error events cross to the error counters. It is asserted only while both pad resets are low together, or
while the BIST hold is on, and is released through a two-stage synchronizer in each domain. A reset of one
domain alone leaves that state as it is, and the domain that restarts picks up the crossings at the next
segment boundary. The chip cannot tell resets that overlap from a power-up, since both pads are low in
either case, so overlapping resets empty every crossing as a power-up does. The BIST hold does the same on
both sides, so a run ends with the datapaths as after both pad resets.

A reset of one domain alone is also captured and held until the other domain has acknowledged it through a
synchronizer (``rst_ctrl``). The handshake keeps ``pc_ready`` low while the core is in reset, and keeps the
error counters from counting events of the restart (Test access port, section Data registers). It ends
within 20 io_clk cycles after the reset pin rises. Until it ends, the decoder takes no input slot and the
expansion reads no FIFO C word, so both start with the configuration that the core copy has taken again
(Interface, section Configuration). A reset of the other domain changes ready and valid only on an edge of
the port's own clock.

An io reset stops the clock of the io-side memory ports, which pass through the clock muxes. FIFO B's read
side therefore frees an entry only when port B takes the word into its own two-word buffer, and after an
io reset fetches again from the first word not taken. The words in that buffer and on the pins are
dropped. FIFO C's write side writes its abort word in the first cycle after the io datapath leaves reset
in which FIFO C has room, and port C writes no word into FIFO C ahead of it.

The io pad reset also reaches the encode settings that the core keeps for the configuration, through a
synchronizer of its own on core_clk, so a core reset alone and the BIST hold leave them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core_rst_n alone
     - VLD, expansion, chroma converter, lanes, decision and encoder restart. The slot of ``u_seg_in`` that
       the VLD holds is decoded again from its start. If the VLD had written the segment header of that slot
       into FIFO B, the write side of FIFO B writes an abort word before any word of the restarted segment,
       so port B sends the words it already had, the abort word, then the segment again in full. The
       expansion discards FIFO C words up to the next segment header. It takes a segment header from FIFO
       C only when it can start that segment, so a segment waiting behind the one it fills is kept whole
       there. A segment in a full bank of the
       coefficient store is evaluated and encoded again from the start of its bank. The encoder's output
       slot that is not committed stays free. Committed input and output slots, port A, the deframer and
       ports B and D go on unchanged. Port C takes no word from at most four io_clk cycles after the
       assertion until the handshake ends, and the words that it has taken go into FIFO C as usual.
   * - io_rst_n alone
     - Ports A to D, the deframer, the configuration registers and the core's encode settings restart.
       The first byte accepted on port A after the reset starts a DIF block, and a partly written input
       segment is dropped. Committed input
       slots and the slot that the VLD holds are kept with their copies of the registers. Port B's first
       word is an abort word, and port B then discards FIFO B words up to the next segment header, so a
       segment of which port B had taken any word from FIFO B is lost, also when it is the segment of the
       slot that the VLD holds. Port C discards words up to the next
       segment header. If port C had written any word other than an abort word into FIFO C since its last
       abort word, it first writes an abort word there, so the expansion drops the segment that was open
       without counting it as malformed. Every word that port C took two io_clk cycles or more before the
       assertion is in FIFO C, since port C takes a word only while FIFO C has room for it. A slot of
       which port D had moved no byte is kept and sent whole after the reset. Port D sends no remainder of
       a segment of which a byte had moved, whose slot returns to the encoder, and then sends the other
       slot if it is committed. The core goes on,
       and only the decoder's next slot and the expansion's next FIFO C word wait for the handshake.
   * - Both together
     - Every unit restarts and every crossing is emptied, as at power-up. This is the outcome of any overlap
       of the two pad resets of at least 5 ns and of the BIST hold.
   * - jtag_trst_n
     - Clears the TAP at once, with no synchronizer, to Test-Logic-Reset with IDCODE selected. An
       instruction scan may start on the first rising jtag_tck edge after release. Its recovery and
       removal are timed against jtag_tck.

No port accepts a transfer while the logic behind it is in reset: ``pa_ready`` is low and ``pb_valid`` and
``pd_valid`` are low while the io datapath is in reset. ``pc_ready`` is low while the io datapath is in
reset, and from at most four io_clk cycles after ``core_rst_n`` is asserted until the core reset's
handshake has ended. Port C and FIFO C's write side are on io_clk and are not reset by ``core_rst_n``, so
the words taken in those cycles go into FIFO C and are kept.

TDO edge
--------

``jtag_tdo`` changes on the rising edge of jtag_tck, which departs from IEEE 1149.1. On the falling edge
the input pad, the register and the output pad (4.3 ns alone into 10 pF) would share 5 ns of the 40%
budget. On the rising edge the budget is 29.4 ns. The next device in the chain samples on its rising edge,
so its hold margin is the chip's fast-corner clock-to-output at ``jtag_tdo``, given in the timing results.

Macro clock lead
----------------

The clock pins of the seven SRAM macros are clocked ahead of the registers around them. The lead of a macro
clock pin is the mean clock arrival of its clock's registers minus the arrival at the pin, each taken midway
between the early and the late arrival, at one corner. The tree stage aims each macro clock pin 0.5 ns ahead of
that mean at the slow corner, on core_clk and on io_clk alike. ``make layout-metrics`` measures the lead of every
macro clock pin at the fast and at the slow corner and holds it to the range below: the func mode's core_clk and
io_clk pins, then the mbist mode's core_clk pins, which include the four io-side ports behind their ``clk_mux``.

Placement, the global route estimate and the placed report of each mode time the macro clock pins with the
same 0.5 ns lead, given as an ideal clock latency, because the tree does not exist yet. Without it the read
paths into the pin registers would read 0.5 ns short there, and setup repair would size the rest of the
design down to them.

A lead L moves the macro's clock edge L earlier than the registers' edge. Four checks bound it:

- Input hold. The registers that drive the address, data, mask and enable pins launch L after the macro
  captures, so hold needs L >= macro hold time + hold uncertainty - register clock-to-Q + clock branch
  variation, taken for a register wired straight to the pin. Each cell or wire in the path lowers the need by
  its delay.
- Read setup. The read data leave the macro L early, so the path into the pin register has the period plus L:
  L >= macro clock-to-output + pin register setup + setup uncertainty - period.
- Read hold. The same early data must not overrun the pin register's hold at the same edge:
  L <= macro clock-to-output (shortest) - pin register hold - hold uncertainty - clock branch variation.
- Input setup. The macro captures L early, so every path into its inputs loses L: L <= that path's setup slack
  at zero lead.

Shortest delays carry the early derate of the board constraints (0.95), longest delays the late derate (1.05).
The hold checks apply at the fast and at the slow corner, since sign-off times hold at both; the setup checks
apply at the slow corner. Delays shrink at the fast corner, and with them the lead (to about half on most pins),
so each corner's lead is held to its own bounds.

Figures
~~~~~~~

Liberty figures are the kit's views: the SRAM macros at 1.32 V, -55 C (fast) and 1.08 V, 125 C (slow), the
standard cells at 1.32 V, -40 C and 1.08 V, 125 C. The macros' constraint tables are read at a clock slew of
0.040 ns (fast) and 0.10 ns (slow), just above the largest slews at the macro clock pins in sign-off's hold
reports of the func mode (0.027 to 0.038 ns fast, 0.091 ns slow), and at the tables' smallest data slew,
0.008 ns, since the hold time grows as the data edge gets faster. The shortest delays are read at the tables'
smallest slew and load, the longest at 0.107 ns of clock slew and 64 fF, the largest load that the macros' outputs
allow.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Figure
     - Fast (ns)
     - Slow (ns)
     - Source
   * - Macro input hold, largest on a core_clk macro (RM_IHPSG13_1P_512x64_c2_bm_bist, A_DIN and A_BM)
     - 0.415
     - 1.079
     - Liberty, hold_rising
   * - Macro input hold, largest on an io_clk macro (RM_IHPSG13_2P_512x16_c2_bm_bist and
       RM_IHPSG13_2P_256x16_c2_bm_bist, A_ADDR and B_ADDR; data and mask 0.322 and 0.84, enables 0.216 and 0.50)
     - 0.368
     - 0.936
     - Liberty, hold_rising
   * - sg13g2_sdfrbp_1 clock to Q, shortest (falling Q, 0.0186 ns clock slew, 1 fF)
     - 0.119
     - 0.270
     - Liberty
   * - Macro clock to data out, shortest (RM_IHPSG13_2P_256x16_c2_bm_bist, on both clocks)
     - 1.820
     - 4.965
     - Liberty, rising_edge
   * - Macro clock to data out, longest on core_clk (RM_IHPSG13_1P_512x64_c2_bm_bist) and on io_clk
       (RM_IHPSG13_2P_512x16_c2_bm_bist)
     -
     - 6.592, 6.533
     - Liberty, rising_edge
   * - sg13g2_sdfrbp_1 D hold, largest, and D setup, largest (data slew 0.0186 to 0.25 ns, clock slew 0.0186
       to 0.1 ns)
     - -0.077
     - -0.194, 0.429
     - Liberty
   * - Early and late derate of cell and net delays
     - 0.95, 1.05
     - 0.95, 1.05
     - board constraints
   * - Hold uncertainty; setup uncertainty of core_clk and io_clk
     - 0.05
     - 0.05; 0.25, 0.6
     - clock constraints
   * - Clock branch variation: 5% of the launching and of the capturing clock branch below their common
       buffer (0.43 and 0.24 ns fast, 1.03 and 0.66 ns slow)
     - 0.033
     - 0.084
     - sign-off hold reports, func mode, path into ``u_chroma`` B_ADDR[3]

Sign-off's timing results (the sign-off run of commit 0860a66 on the routed layout of commit 8a7a6b7) give the
setup slack of the paths as built. The leads of the pins they end on are from ``make layout-metrics`` on the same
layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Path (mode, slow corner)
     - Worst
     - Slack
     - Lead
     - Zero-lead slack
   * - Read, core_clk (func)
     - ``u_seg_out`` A_DOUT[1] to its pin register, through the macro output buffers
     - 1.071
     - 0.467
     - 0.604
   * - Read, core_clk through the clock muxes (mbist)
     - ``u_seg_out`` B_DOUT[14] to its pin register
     - 1.149
     - 0.270
     - 0.879
   * - Read, io_clk (func)
     - ``u_seg_in`` A_DOUT[0] to its pin register
     - 12.404
     - 0.463
     - 11.941
   * - Input, core_clk (func)
     - ``u_coef_store`` bank_full[0] to ``u_coef0`` A_DIN[38]
     - 2.760
     - 0.393
     - 3.153
   * - Input, core_clk through the clock muxes (mbist)
     - ``u_mbist`` bist_addr[1] to ``u_seg_out`` B_BIST_ADDR[1]
     - 3.194
     - 0.270
     - 3.464
   * - Input, io_clk (func)
     - ``u_rst_ctrl`` io_xrst to ``u_fifo_c`` A_MEN
     - 13.449
     - 0.414
     - 13.863

Paths between core_clk and io_clk are left out: their delay limit ignores clock latency, so the lead does not
move them.

Bounds
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Bound
     - core_clk (func, and mbist through the clock muxes)
     - io_clk (func)
   * - Input hold, fast
     - 0.415 + 0.05 - 0.95 x 0.119 + 0.033 = 0.385, so at least 0.39
     - 0.368 + 0.05 - 0.95 x 0.119 + 0.033 = 0.338, so at least 0.34
   * - Input hold, slow
     - 1.079 + 0.05 - 0.95 x 0.270 + 0.084 = 0.957, so at least 0.96
     - 0.936 + 0.05 - 0.95 x 0.270 + 0.084 = 0.814, so at least 0.82
   * - Read setup, slow
     - A pin register beside the macro: 1.05 x 6.592 + 0.429 + 0.25 - 8.474 = -0.87. As built: -0.604 (func),
       -0.879 (mbist). At least -0.60
     - 1.05 x 6.533 + 0.429 + 0.6 - 20 = -12.11. As built: -11.941. At least -11.94
   * - Read hold, fast
     - 0.95 x 1.820 + 0.077 - 0.05 - 0.033 = 1.723, so at most 1.72
     - the same, at most 1.72
   * - Read hold, slow
     - 0.95 x 4.965 + 0.194 - 0.05 - 0.084 = 4.777, so at most 4.77
     - the same, at most 4.77
   * - Input setup, slow
     - As built: 3.153 (func), 3.464 (mbist). At most 3.15
     - As built: 13.863. At most 13.86

The input hold bound is the lead at which a register wired straight to a macro input meets hold without a
hold cell. It sets no floor of its own: where the lead is smaller, hold repair delays the path into the macro,
at the cost of hold cells and of the same delay, about 2.3 times larger, taken from the input's setup slack at
the slow corner, which is 3.15 ns or more. The floor is the read setup: a macro clocked later than that starves
its read path. The ceiling is the read hold at the fast corner, and at the slow corner the input setup
(core_clk) or the read hold (io_clk). The setup floor of the slow corner is held at the fast corner too, where
every lead is about half as large, which errs on the safe side. The tree stage aims at 0.5 ns on both clocks,
inside the range and well clear of both ends: the read path of core_clk keeps 1.071 ns of slack.

.. list-table:: Lead range
   :header-rows: 1
   :widths: 36 32 32

   * - Clock
     - Fast corner (ns)
     - Slow corner (ns)
   * - core_clk, every macro clock pin in func and in mbist
     - -0.60 (read setup) to 1.72 (read hold)
     - -0.60 (read setup) to 3.15 (input setup)
   * - io_clk, the macro clock pins on io_clk in func
     - -11.94 (read setup) to 1.72 (read hold)
     - -11.94 (read setup) to 4.77 (read hold)
   * - Lead for input hold without a hold cell (not held)
     - 0.39 (core_clk), 0.34 (io_clk)
     - 0.96 (core_clk), 0.82 (io_clk)

Measured
~~~~~~~~

``make layout-metrics`` on the routed layout of commit 8a7a6b7, with the parasitics that it extracts from the
routed wires, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Fast corner (ns)
     - Slow corner (ns)
     - Against the range
   * - core_clk, func, 16 pins
     - 0.158 to 0.229
     - 0.393 to 0.561
     - inside
   * - core_clk, mbist, 24 pins (``u_seg_out`` port B the least)
     - 0.136 to 0.233
     - 0.270 to 0.565
     - inside
   * - io_clk, func, 8 pins (``u_seg_out`` port B the least)
     - 0.051 to 0.221
     - 0.057 to 0.510
     - inside

Every pin is below the lead for hold without a hold cell, so the short paths into the macros carry hold cells
(the worst, into ``u_chroma`` B_ADDR[3], runs through hold9468 in sign-off's hold report). They are counted in
the hold-buffer figure of the layout metrics. No pin comes near an upper bound. The failing case of the
metrics (``make layout-metrics-bad``) holds a core_clk pin 0.86 ns behind its registers at the slow corner and an
io_clk pin 5.09 ns ahead, and both fail.

What the check does not see: it takes each pin's lead on the mean of all its clock's registers, not on the
registers that drive that macro, and the bounds assume those registers at the mean. The setup bounds from the
built paths hold for this netlist and layout; a new one needs them read again from its sign-off results.
