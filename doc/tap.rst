Test access port
================

The test access port follows the IEEE 1149.1 state machine on ``jtag_tck``, ``jtag_tms``, ``jtag_tdi`` and
``jtag_tdo``. It has a 4-bit instruction register, BYPASS, IDCODE and three private instructions that start
the memory BIST, read its result and read the error counters. There is no boundary-scan register. The
port's flip-flops are not part of the scan chains.

``jtag_trst_n`` clears the port directly, without a synchronizer, to Test-Logic-Reset with IDCODE
selected, so the first rising edge of ``jtag_tck`` after its release already moves the state machine. Five
rising edges with ``jtag_tms`` high also reach Test-Logic-Reset from any state. The board holds
``jtag_trst_n`` low in functional use.

Every flip-flop of the port, the instruction register included, changes on the rising edge of
``jtag_tck``. ``jtag_tdo`` changes on the rising edge too, which departs from the standard's falling edge:
a falling edge would leave half a period of 25 ns for the input pad, the register and the output pad, and
the output pad alone takes about 4.3 ns into 10 pF. A bit shifted out is therefore valid from just after
the rising edge that enters or stays in a Shift state until just after the next rising edge, and the host
samples it on that next rising edge. The next device in a chain sees the fast-corner clock-to-output of
``jtag_tdo`` as its hold margin. Outside the Shift states ``jtag_tdo`` is driven, not released.

Instructions
------------

The instruction register captures 0001 in Capture-IR and takes a new instruction in Update-IR. Codes are
shifted least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - Captures the identification code below. Selected by Test-Logic-Reset.
   * - 0x8
     - BIST_CTRL
     - 2
     - Bit 0 starts the BIST, bit 1 stops it. Captures the last command sent. The command is sent to
       core_clk on Update-DR.
   * - 0x9
     - BIST_STATUS
     - 15
     - Captures the BIST state (table below).
   * - 0xA
     - ERR_COUNT
     - 32
     - Captures the error counters (table below).
   * - 0xF and all other codes
     - BYPASS
     - 1
     - Captures 0.

The identification code is 0x1D7C2001: version 0x1 in bits 31:28, part number 0xD7C2 in bits 27:12, a
manufacturer field of zero in bits 11:1 (no JEDEC code is assigned) and the mandatory 1 in bit 0.

Data registers
--------------

Bit 0 is shifted out first.

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 0
     - Busy: the BIST is switching clocks, running or leaving.
   * - 1
     - Done: the last run completed. Cleared by a start, and left clear by a stopped run.
   * - 2
     - Pass: the last run completed without a mismatch.
   * - 14:3
     - One fail bit per macro port, set by a mismatch in the last run. Bit 3 is fail bit 0.

.. list-table:: Fail bits
   :header-rows: 1
   :widths: 10 40 10 40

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

.. list-table:: ERR_COUNT
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Counter
   * - 7:0
     - Parity errors on port C.
   * - 15:8
     - Malformed words on port C.
   * - 23:16
     - Blocks of corrupt segments that the variable-length decoder leaves unended, one event a block
       (Interface, section Where requests meet).
   * - 31:24
     - Bad blocks on port A.

Each counter saturates at 255 and is cleared by ``core_rst_n``. Events that arrive while the handshake of
``core_rst_n`` or ``io_rst_n`` is in progress are not counted, except the decoder's: ``io_rst_n`` does not stop
the decoder, and what it finds in the segment that it holds is counted. ``io_rst_n`` alone adds no count:
the event toggles that cross from io_clk are cleared only when both resets are low together or BIST
holds the datapath.

Crossings to core_clk
---------------------

The status registers live on core_clk and are copied into the port by a free-running four-phase
handshake, so the value captured in Capture-DR is at most 12 TCK cycles old (Interface, Where requests
meet). A BIST command is carried by a second four-phase handshake that takes about five TCK cycles. A
BIST_CTRL update that arrives while the previous command is still in flight is dropped, so two updates must
be at least ten TCK cycles apart. Both handshakes need core_clk to run.

Memory BIST
-----------

A start runs March C- on all seven macros through their BIST pins on core_clk, both ports of every
two-port macro, followed by a masked-write element that tests the write masks of ``u_seg_out`` port A and
``u_chroma`` port B. The four io-side ports are first moved to core_clk by their clock multiplexers. The
march runs on every A port (and the single port of each coefficient store) together, then on every B port.
A data word is all zeros or all ones, except in the two masked ports during the masked element.
A run takes about 13,400 core_clk cycles, 114 us at 118 MHz or about 2,270 TCK cycles at 20 MHz. A stop while busy is high ends the run within 8 core_clk cycles
and leaves done and pass clear. A stop after a run has completed has no effect: done, pass and the fail bits
stay until the next start.

From the start until the end of the run BIST holds both datapaths in reset, as ``core_rst_n`` and
``io_rst_n`` together would. The ports behave as in a reset (Interface, section Where requests meet), and
the io datapath is in reset, with every io-side memory enable low, before the clock muxes hand the io-side
ports to core_clk. The TAP, the error counters, the BIST result, the configuration registers and the clock
muxes are not held. When the run ends the chip behaves as after power-up, with the configuration and the
counters kept, and traffic may resume without a reset. A start during traffic voids the traffic in flight,
so a tester stops traffic first where it needs it.

Sequences
---------

The sequences start and end in Run-Test/Idle. TMS and TDI are listed in the order in which they are
applied, one value for each rising edge of ``jtag_tck``.

.. list-table:: Building blocks
   :header-rows: 1
   :widths: 22 28 30 20

   * - Step
     - TMS
     - TDI
     - TCK cycles
   * - Reset to Run-Test/Idle
     - 1 1 1 1 1 0
     - any
     - 6
   * - Load instruction c
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - any for 4 cycles, then c[0] c[1] c[2] c[3], then any
     - 10
   * - Scan a data register of n bits
     - 1 0 0, then n - 1 zeros and a 1, then 1 0
     - any for 3 cycles, then d[0] to d[n-1], then any
     - n + 5

In the data scan, bit i of the captured register is on ``jtag_tdo`` at the rising edge that applies d[i].

.. list-table:: Hand-off sequences
   :header-rows: 1
   :widths: 22 50 28

   * - Sequence
     - Steps
     - Expected
   * - Read IDCODE
     - Reset, then scan 32 bits.
     - 0x1D7C2001 (first bits out 1, 0, 0, 0).
   * - Bypass check
     - Load 0xF, scan 8 bits of 0xA5.
     - 0x4A (the input delayed by one bit).
   * - Start BIST
     - Load 0x8, scan 2 bits with d = 1, 0.
     - Captures the previous command.
   * - Poll BIST
     - Wait at least 20 TCK cycles after the start, then load 0x9 and scan 15 bits, and repeat until bit 1
       is 1 and bit 0 is 0.
     - 0x0006 on good memories (done and pass). Any bit of 14:3 names a failing port.
   * - Stop BIST
     - Load 0x8, scan 2 bits with d = 0, 1.
     - BIST_STATUS bits 2:0 read 000 afterwards, for a stop during a run.
   * - Read error counters
     - Load 0xA, scan 32 bits.
     - The four counters.

A complete BIST run from reset is: reset, start, a wait of about 2,300 TCK cycles, poll until done.

The hand-off files in ``tap/`` give these sequences in Serial Vector Format (IEEE 1149.1), one file for each
of reset and IDCODE read (with the bypass check), BIST start, poll, result and error counters, and BIST stop.
They are generated by ``scripts/gen_svf.py`` (``make tap``), which checks its instruction codes, register
lengths, identification code and run time against this chapter. SVF has no loop, so the poll file waits a
fixed 2,600 TCK cycles (130 us at 20 MHz) before it compares done and busy: the 2,272 TCK cycles of a run
at 118 MHz, the command crossing and the status copy, and 10% more. A core_clk below about 104 MHz needs a
longer wait. The result file compares BIST_STATUS with the good word 0x0006, so that a failing part fails
that compare. The stop file expects bits 2:0 clear, which holds only for a stop during a run.

The gate-level BIST run plays these very files on the final netlist, on good macro models and with each
macro model in turn holding a stuck bit, which sets exactly that macro's fail bits. Two more runs hold one
write-mask bit stuck enabled in ``u_seg_out`` port A and in ``u_chroma`` port B, which sets that port's
fail bit alone.
