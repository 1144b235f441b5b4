Test
====

The chip is tested by full scan on the two system clocks and by a March C- memory BIST on the seven
macros, with a masked-write element for the two ports that are written under a mask. Scan uses the test pins and the low bits of ports B and C. BIST is started and read through the
TAP while the datapath is idle. The TAP's own flip-flops are not scanned.

Scan
----

Every flip-flop except the TAP's is replaced by sg13g2_sdfrbp_1 on the placed database, with its scan
enable on the ``scan_en`` pad. The chains are stitched after global placement, so their order follows
the placement.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Implementation
   * - Chains
     - Eight. Chain i (0 to 7) enters on ``pc_data[i]`` and leaves on ``pb_data[i]``. In ``dvt_chip`` a
       multiplexer on test_mode puts ``scan_out[i]`` onto the ``pb_data[i]`` pad. ``dvt_core`` ties
       ``scan_out`` low, and the stitch connects the last flip-flop of each chain to that multiplexer
       input.
   * - Order
     - The scan flip-flops are sorted from south to north and cut into eight bands of equal count, chain
       0 in the southern band, since its pads are the outermost. In each band the chain runs in 20 um
       columns from east to west, serpentine.
   * - Balance
     - Chain lengths differ by at most one flip-flop, which is within 1% for any chain of 100 flip-flops
       or more. In release 2.2's closing run 6,123 scan flip-flops give chains of 765 and 766.
   * - Clock trees
     - A flip-flop's tree is the set of clocks that reach its clock pin: core_clk, io_clk, or both for the
       pin registers behind ``clk_mux``. In each band the largest tree runs through the middle of the
       chain and the others gather at its east and west ends, so a chain changes tree at most twice.
   * - Lockup latches
     - sg13g2_dllrq_1 wherever a chain changes tree, gated by the launching flip-flop's clock and open
       while it is low, so the capturing tree sees the data held for half a cycle more.
   * - Chain ends
     - No chain starts or ends on the first stage of a synchronizer.
   * - Clock gates
     - ``clk_gate`` (sg13g2_slgcp_1) with test_mode on the test enable, so gated registers take every
       shift and capture edge. The core_clk gate of each ``clk_mux`` is held off in test_mode instead,
       so the mux passes io_clk alone.
   * - Reset synchronizers
     - ``rst_sync`` passes the reset pad straight through in test_mode, so shifting through its two
       stages never resets a domain.
   * - Scan enable
     - ``scan_en`` gets its own buffer tree, built in detailed placement. The stage reports the number
       of scan flip-flops and buffers that it drives.

The two system clocks come from the tester at 25 MHz (40 ns), in phase, so paths between the core_clk
and io_clk trees are timed in the shift and capture modes.

.. list-table:: Pins in the scan modes
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     -
   * - ``scan_en``
     - 1
     - 0
     - Timed tester input in shift.
   * - ``core_clk``, ``io_clk``
     - 25 MHz
     - 25 MHz
     - In phase.
   * - ``core_rst_n``, ``io_rst_n``
     - 1
     - 1
     - Act directly on their domains in test_mode.
   * - ``pc_data[7:0]``
     - scan in
     - scan in
     -
   * - ``pb_data[7:0]``
     - scan out
     - scan out
     -
   * - ``jtag_trst_n``
     - 0
     - 0
     - Holds the unscanned TAP constant.

Memory BIST
-----------

``mbist`` runs on core_clk and drives the BIST pins of every macro port at once. The four io-side ports
first move to core_clk through their ``clk_mux``, so every BIST access is timed at 8.474 ns and every
compare is made on core_clk from the pin registers, two cycles after the read.

.. list-table:: Controller sequence
   :header-rows: 1
   :widths: 20 80

   * - State
     - Action
   * - ``CLOCK_ON``
     - Sets busy, which holds both datapaths in reset, selects core_clk in the four ``clk_mux`` instances
       and waits until all four report it. The io halves let go of io_clk only once the io datapath is in
       reset.
   * - ``ENABLE``
     - Raises BIST_EN and waits two cycles with every memory enable low.
   * - ``MARCH``
     - Runs the six March C- elements and the masked-write element on port A of all seven macros, then on
       port B of the five two-port macros.
   * - ``DRAIN``
     - Waits four cycles for the last compares.
   * - ``DISABLE``
     - Lowers BIST_EN and waits two cycles with every memory enable low.
   * - ``CLOCK_OFF``
     - Returns the four ports to io_clk and clears busy. After a run that was not stopped it sets done, and
       pass if no fail bit is set; after a stop both stay low. The datapaths leave reset through the
       crossing-reset handshake.

The March C- elements are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. Every operation
takes one cycle, so March C- over 512 addresses takes 10 x 512 = 5,120 cycles. The 256-word macros are
enabled for addresses 0 to 255 of the same sweep. The data background is solid, every bit of a word
written with the same value. The masked-write element follows March C- on the same sweeps. With the
clock handovers busy is high for 13,334 core_clk cycles, about 113 us at 118 MHz (BIST unit bench,
``make unit``). A stop taken in any state of a run ends it within 8 core_clk cycles and leaves done and
pass low. This includes a stop that reaches the controller at the edge at which it takes the start and busy
rises: the run goes straight to ``CLOCK_OFF`` without switching a clock, busy falls at the next edge, and the status is that of
any stopped run (done and pass low, fail bits clear). A BIST_CTRL command 11 with no run in progress
reaches the controller as a start alone, so it still starts a run. That edge cannot be reached through the
TAP, since commands cross one at a time at least ten TCK cycles apart, so only a stop forced inside the chip
meets it. Busy is then high for one core_clk cycle, which the core datapath hold and the core side of the crossing
reset follow but the io side's synchronizers may miss. The crossing state can then be emptied on the core
side alone, which leaves FIFOs B and C and the input slots in a state that no reset row defines, so both
resets must be applied after such a stop. A stop that reaches the controller at the edge at which busy falls also leaves done
and pass low; one that arrives after it finds no run.

.. list-table:: Fail bits
   :header-rows: 1
   :widths: 12 44 12 32

   * - Bit
     - Macro port
     - Bit
     - Macro port
   * - 0
     - ``u_seg_in`` A
     - 6
     - ``u_fifo_c`` A
   * - 1
     - ``u_seg_in`` B
     - 7
     - ``u_fifo_c`` B
   * - 2
     - ``u_seg_out`` A
     - 8
     - ``u_chroma`` A
   * - 3
     - ``u_seg_out`` B
     - 9
     - ``u_chroma`` B
   * - 4
     - ``u_fifo_b`` A
     - 10
     - ``u_coef0``
   * - 5
     - ``u_fifo_b`` B
     - 11
     - ``u_coef1``

Masked-write element
~~~~~~~~~~~~~~~~~~~~

The converter writes ``u_chroma`` port B and the encoder writes ``u_seg_out`` port A under the macros'
bit-write mask. March C- writes with every mask bit set, so it cannot see a mask bit stuck enabled, which
the macro writes although its mask pin is low. A masked write would then overwrite the other lane of the
word. A mask bit stuck disabled is never written, so March C- already finds it. The masked-write element
runs after March C- on both ports and drives their BIST mask pins in two lanes:

.. list-table:: Mask lanes
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Lane 0
     - Lane 1
   * - ``u_seg_out`` A
     - Even bits
     - Odd bits
   * - ``u_chroma`` B
     - Bits 15:0
     - Bits 31:16

The halves of ``u_chroma`` are the converter's own lanes. The encoder's masks cover any run of bits, and
with alternate bits every mask bit has a neighbour in the other lane.

Each word, in ascending order, holds zeros from the last March C- element. The element writes ones under
lane 0 alone, reads, writes zeros under lane 1 alone and reads again. Both reads must return ones in lane 0
and zeros in lane 1. A lane 1 bit stuck enabled takes the ones of the first write, and a lane 0 bit stuck
enabled takes the zeros of the second, so every mask bit stuck enabled fails one of the reads. A lane 0
bit stuck disabled also fails the first read. The other ports take the same operations with their mask
tied high, as w1 r1 w0 r0 with solid data, and are compared as in March C-. A failure sets the fail bit of
its port, so BIST_STATUS keeps its layout.

.. list-table:: Masked-write element length
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sweep
     - Words
     - Operations a word
     - Cycles
   * - Port A (``u_seg_out`` A masked)
     - 512
     - 4
     - 2,048
   * - Port B (``u_chroma`` B masked)
     - 256
     - 4
     - 1,024

The port B sweep of the element ends at word 255, the last word of ``u_chroma``. The march takes
2 x 5,120 + 2,048 + 1,024 = 13,312 cycles in all.

TAP
---

The instruction register has 4 bits and captures 0001. Test-Logic-Reset selects IDCODE. Every code not
listed selects BYPASS. ``jtag_tdo`` changes on the rising edge of jtag_tck (see TDO edge in Clocks,
resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - Length
     - Data register (bit 0 is shifted out first)
   * - 0x1
     - IDCODE
     - 32
     - 0x1D7C2001
   * - 0x8
     - BIST_CTRL
     - 2
     - Bit 0 start, bit 1 stop. Captures the last command. The command is sent on Update-DR, and an update
       while the previous command is still in flight is dropped.
   * - 0x9
     - BIST_STATUS
     - 15
     - Bit 0 busy, bit 1 done, bit 2 pass, bits 14:3 fail bits 11:0.
   * - 0xA
     - ERR_COUNT
     - 32
     - Saturating counts: bits 7:0 parity errors on port C, 15:8 malformed words on port C, 23:16 VLD
       errors, 31:24 port A errors.

The status registers are copied into the TAP by a free-running handshake, so a value captured in
Capture-DR is at most 12 TCK cycles old (Interface, Where requests meet).

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Stop port A and port C traffic if it must not be voided. core_clk and io_clk keep running.
   * - 2
     - Release ``jtag_trst_n`` and move the TAP to Run-Test/Idle.
   * - 3
     - Load 0x8 and shift 01 (start).
   * - 4
     - Load 0x9 and shift the 15 bits until done (bit 1) is 1 and busy (bit 0) is 0.
   * - 5
     - Pass is bit 2. Bits 14:3 name the failing macro ports.
   * - 6
     - Hold ``jtag_trst_n`` low again. Traffic may resume without a reset.

Gate-level simulations
----------------------

On the final netlist the simulations must show that every chain shifts, that BIST passes, and that BIST
flags a macro whose simulation model has been corrupted, in that macro's fail bit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Simulation
     - State
   * - Chain flush through all eight chains (``make scan-flush``, ``scan-flush-routed``)
     - Passes on the placed netlist and on the routed netlist (``build/route/route.v``; in release 2.2's
       closing run chains of 765 and 766 flops, both domain resets held high and the four memory clock muxes
       passing io_clk through 1,556 shifts). Fails on a copy of the placed netlist with one link of chain 3 cut
       (``make scan-flush-bad``).
   * - No control output unknown after reset (``make xcheck``, ``xcheck-netlist``, ``xcheck-placed``,
       ``xcheck-routed``)
     - Passes on the RTL, the synthesized, the placed and the routed netlist. Fails when io_rst_n is never
       asserted (``make xcheck-bad``).
   * - BIST pass on the final netlist (``make gls-bist``; ``gls-bist-placed`` in CI)
     - The bench plays the hand-off SVF files of ``tap/`` through its SVF player on the JTAG port alone
       (reset and IDCODE, start, poll, result and error counters, then a second start and a stop during
       that run) on the routed netlist with the kit's cell and macro models, zero delay. Good models read
       BIST_STATUS 0x0006 when the result file is played, 2,710 TCK cycles after the start on the placed
       netlist (``make gls-bist-placed``), and the error counters read 0. The bench also watches the twelve macro ports: BIST_EN changes only
       with MEN and BIST_MEN low, exactly twice, no pin is unknown, no clock pulse is shorter than 4.2 ns
       and every period with BIST_EN high is core_clk's, which shows the four io-side ports on core_clk.
   * - BIST with a corrupted macro model on the final netlist (same runs)
     - A stuck data bit in each of the seven macros in turn sets exactly that macro's fail bits (0x001a,
       0x0062, 0x0182, 0x0602, 0x1802, 0x2002, 0x4002). A write-mask bit stuck enabled in ``u_seg_out``
       port A (bit 9) and in ``u_chroma`` port B (bit 3) sets that port's fail bit alone (0x0022, 0x1002).
       The result file's compare of the good word then fails once, as a tester's would. ``make
       gls-bist-bad`` expects the good word from a corrupted model and from the stuck ``u_seg_out`` mask bit,
       disturbs BIST_EN and a clock pin of one macro, and plays an SVF file with a wrong instruction code
       and one with a statement that the player does not take; each must fail, and does.
   * - io_rst_n during a BIST run on the final netlist (``make gls-bist``, case ``io_reset``)
     - Good models; io_rst_n pulses (7 to 40 ns) as the io_clk gate of u_clk_mux_seg_in closes at the start,
       20 and 80 us into the march, 112 us in, just before its end, and two core_clk cycles after BIST_EN
       falls.
       The run must still read 0x0006 with the port watch clean; then core_rst_n and io_rst_n overlap, the BIST
       runs again and must read 0x0006, and both resets overlap the other way round before the stopped run. In
       every case the bench watches the GCLK pins of the two sg13g2_slgcp_1 gates of each of the four memory
       clock muxes and the macro clock pin that they drive: never both gates high, a switch leaves the pin low
       for a whole low phase of the incoming clock, and no high or low phase on the pin is shorter than the
       high phase of the clock that drives it (10 ns for io_clk, 4.237 ns for core_clk). Fails on the release
       1.0 netlist: each io_rst_n pulse in the march opens the io_clk gates beside the core_clk gates, the
       four pins see runt low phases down to 0.657 ns, and BIST_STATUS reads 0x014a; the run after both resets
       passes. ``make gls-bist-bad`` forces two 1 ns pulses and an unknown onto the io_clk gate of
       u_clk_mux_fifo_c, and each gate check fails.

What the gate-level BIST run leaves out: cell and wire delays (no SDF; the macro clock timing is the
mbist mode's static timing), faults other than one data bit a macro and one mask bit of each masked port,
a stop after a completed run,
core_rst_n during a run, and traffic around the run, which the RTL bench covers. The
disturbed-pin self-test shows that the port watch fails, not that March C- finds a lost BIST_EN cycle: the
status still read 0x0006 in that case.
