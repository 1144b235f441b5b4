Architecture
============

The chip has two halves that meet only through the deck's format processor. The decode half takes DIF
blocks on port A and sends run/level words on port B. The encode half takes run/level words on port C and
sends DVCPRO25 segments on port D. Each half runs its datapath on core_clk and its ports on io_clk, and
the SRAM macros carry the data between the two clocks. The top module ``dvt_chip`` holds the 90 pad cells
and the scan exit multiplexers, and ``dvt_core`` holds everything else. The rate figures (2,428 core
cycles a segment at six times real time, the target of 2,400, the 1,017 io_clk cycles a segment, the loads
of ports B and C, the refit cycles and the spill limit) are derived in the Throughput section of the
Specification.

Data flow
---------

Decode half
~~~~~~~~~~~

``port_a_rx`` registers each byte at its pad and counts the 80 bytes of a DIF block. ``deframer`` writes
the three ID bytes and 77 payload bytes of each video block into the open slot of ``u_seg_in``, passes
the address and value pairs of configuration packets to ``cfg_regs``, and ignores every other block.
After the fifth video block of a segment it commits the slot through ``u_seg_in_xfer``, and while no slot
is free it holds ``pa_ready`` low at the next block boundary.

``vld`` takes a committed slot and reads it twice. The first scan follows the three-pass distribution of
the segment and records, in a table of the 30 blocks, the stream bits that each block uses and the free
space that each macroblock leaves. A second table of the 30 blocks keeps the scan position at which each
unfinished block stopped, after its last complete code, so that in passes 2 and 3 the block goes on from
there and ends at a code that would pass position 63, as in pass 1. The second scan walks the fragments of each block in order, gathers
them into whole words and decodes one code a cycle from a 16-bit window, so every block leaves whole. The
words go into FIFO B through ``u_fifo_b_ctrl``, and ``port_b_tx`` sends them with odd parity.

Encode half
~~~~~~~~~~~

``port_c_rx`` checks the parity of each word and writes it into FIFO C, or an abort word in its place.
``rl_expand`` parses the words of an output segment, dequantizes each coefficient with the class, area
and QNO of its source, and packs the results. Luma goes four coefficients a word into the fill bank of the
coefficient store. Chroma goes two coefficients a word into a pair slot of ``u_chroma``, and the pair is
offered to ``chroma_conv`` with its modes, classes, half and edge flag. ``chroma_conv`` converts the
pair into Cr and Cb of the output macroblock and writes them into the same fill bank.

When the segment is complete, ``coef_store`` hands the bank to the refit side. ``refit_ctrl`` reads the
480 words of the bank once for each trial pass, and every word reaches the ``LANES`` copies of
``trial_lane`` together. Lane k in pass p evaluates quantizer number 15 - (p x ``LANES`` + k), and the
shared close unit ``lane_close`` reports whether the segment fits at that number. ``qdecide`` collects the 16 answers and picks the number. A last
pass feeds the words to ``vlc_enc``, which requantizes, writes the codes into an output slot of
``u_seg_out`` by the three passes, and commits the slot to ``port_d_tx`` through ``u_seg_out_xfer``.

Between the trial passes and the encode pass ``refit_ctrl`` waits 6 + ``LANES`` cycles for the lanes and
their shared close to drain and one cycle for the decision, and during the encode pass it stops the store read whenever the words held
by ``vlc_enc`` and the reads in flight reach four (``enc_hold``). ``vlc_enc`` finishes the placement of a segment's spill while the next
segment's trial passes run.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 9 40 35

   * - Unit
     - Clock
     - Function
     - Main registers and pipeline
   * - ``port_a_rx``
     - io_clk
     - Port A handshake and DIF block framing.
     - Pad registers for data and valid, registered ``pa_ready``, 7-bit framing counter reset only by
       io_rst_n. The stop at a block boundary is applied one byte early when that byte could close the
       block.
   * - ``deframer``
     - io_clk
     - Sorts blocks by section type, writes video blocks into ``u_seg_in``, decodes configuration
       packets, raises an error pulse for a dropped block or a packet with N above 38.
     - Video block count (0 to 4), even byte register, write address and data registers, configuration
       pair counter and address register.
   * - ``cfg_regs``, ``cfg_sync``
     - io_clk, core_clk
     - Configuration registers, and their transfer to core_clk by a request and acknowledge handshake.
     - Ten bits on each side. The decode enable is taken while ``vld`` holds no slot, the encode settings
       at the encode half's segment boundary.
   * - ``vld``
     - core_clk
     - Segment scan, fragment walk, variable-length decoding, port B words.
     - Block table (30 entries of 12 bits), scan position table (30 entries of 6 bits), five macroblock
       space entries, two-entry fragment queue,
       six-word buffer with a 16-bit decode window, registered output word. Segment reads return two
       cycles after the request.
   * - ``async_fifo``
     - both
     - FIFO B and FIFO C control around ``u_fifo_b`` and ``u_fifo_c``.
     - 9-bit binary and Gray pointers, two-stage pointer synchronizers, a read prefetch into four holding
       registers for first-word fall-through.
   * - ``port_b_tx``
     - io_clk
     - Abort word after a reset, discard up to the next segment header, odd parity.
     - Two-word buffer and the pad registers. ``pb_ready`` drives the load enable of the pad registers
       directly from its pad.
   * - ``port_c_rx``
     - io_clk
     - Parity check, discard up to the next segment header after a reset or a parity error.
     - Pad registers, registered ``pc_ready``, three-word queue ahead of FIFO C that absorbs the two words
       that can arrive after ``pc_ready`` falls.
   * - ``rl_expand``
     - core_clk
     - Parser, dequantizer and packer for port C words.
     - Word register, macroblock and block context, an operation register between the parser and the
       packer, 64-bit packing register, store write request held until granted, pair slot state.
   * - ``chroma_conv``
     - core_clk
     - Vertical pass on each source block by its own DCT mode and half, horizontal merge, output class and
       DC.
     - Six stages (read request, memory, operands, product, accumulate, round). The multiply-accumulate
       units are laid out one for each row r of the vertical matrices. Row 4 of every vertical matrix is
       zero for the chosen line selection, so the unit of row 4 would only produce zeros and seven
       ``mac_unit`` instances are built, with 29-bit accumulators and the merge chain of the horizontal
       pass. This departs from the eight units that the requirements name.
   * - ``coef_store``
     - core_clk
     - Ping-pong of ``u_coef0`` and ``u_coef1``. The fill side writes only an empty bank, the refit side
       reads only a full one.
     - Bank full flags, fill and refit bank pointers, alternating priority between the two fill writers,
       two-stage bank select for the read data, its second stage in six copies of about eleven read
       multiplexer bits each, so that no flop drives the whole 64-bit read word of the six lanes.
   * - ``refit_ctrl``
     - core_clk
     - Reads the store once for each of the ceil(16/``LANES``) trial passes, drains the lanes, starts the
       decision and reads the encode pass. The drain lasts 6 + ``LANES`` cycles (12 at six lanes).
     - 9-bit word address, pass, block and macroblock counters, two-stage delay of the word position to
       match the store's read latency.
   * - ``trial_lanes``, ``trial_lane``
     - core_clk
     - Code bits of each block for one quantizer number a lane, and the saturation flag.
     - Stage 1 requantizes four coefficients (``requant_group``). Stage 2 forms runs, code lengths and the
       block total. The word's position one stage on is registered once for all lanes. At the block's last
       word each lane hands its total and flags to ``lane_close``.
   * - ``lane_close``
     - core_clk
     - Block close of all lanes: macroblock overflow, spill occupancy, pass-2 balance, the fit bits.
     - A ring of one record a lane (overflow, excess, balance, spill flag, the block's total and flags). It
       turns once in the ``LANES`` cycles after each block close, through one set of close arithmetic. The
       fit bits of all lanes leave together one cycle after the segment's last turn.
   * - ``qdecide``
     - core_clk
     - Largest fitting number from qno_min up, or the fallback.
     - 16 fit bits, pass counter, registered QNO and fallback flag.
   * - ``vlc_enc``
     - core_clk
     - Requantization with the chosen number, code generation, three-pass placement with spill, output
       slot commit.
     - Four-word input buffer, stage 1 requantize, stage 2 runs and codes, stage 3 two items a cycle into
       a 96-bit stream buffer. One access of ``u_seg_out`` port A a cycle, a masked write of up to 16 bits
       or a spill read.
   * - ``port_d_tx``
     - io_clk
     - Sends the 385 bytes of a committed slot, ``pd_sob`` on the first byte of each block.
     - Four-word prefetch buffer, byte and block counters, output byte register. The slot is released
       after its last byte is taken.
   * - ``slot_xfer``
     - both
     - Two-slot handover for ``u_seg_in`` (io to core) and ``u_seg_out`` (core to io).
     - Filled flags on the producer side and held flags on the consumer side, each crossing through a
       two-stage synchronizer.
   * - ``rst_ctrl``, ``rst_sync``
     - both
     - Reset release, the BIST hold of the datapath, crossing resets and their acknowledge.
     - Two release stages for each pad reset and each datapath reset, bypassed in test_mode; a synchronizer
       for the hold into io_clk. Request, acknowledge and ``xrst`` registers on each side.
   * - ``clk_mux``
     - both
     - Clock of the io-side macro ports and their pin registers. Selects core_clk while BIST runs.
     - Select and gate-state synchronizers on each side, two ``clk_gate`` cells whose outputs are combined
       by an OR. Each gate opens only after the other is seen off.
   * - ``tap``
     - jtag_tck
     - IEEE 1149.1 controller with IDCODE, BYPASS and the BIST and status instructions.
     - 16-state controller, 4-bit instruction register, one 32-bit data shift register, a status copy
       of 47 bits. Not in the scan chains.
   * - ``status_regs``
     - core_clk
     - Error counters, BIST command and status handshakes with the TAP.
     - Four saturating 8-bit counters, a 47-bit status snapshot, toggle synchronizers for the io_clk
       errors.
   * - ``mbist``
     - core_clk
     - March C- on every macro port through the BIST pins. Its busy flag holds the datapath in reset.
     - State machine, 9-bit address, element and operation registers, two-stage read pipeline, 12
       sticky fail bits.

Trial lanes and the shared close
--------------------------------

Each ``trial_lane`` keeps the two stages that the refit's timing fixes: requantization, runs and code
lengths of a four-coefficient group, then the running block total, two cycles from the registered store
data. The lanes see the same words in the same cycle, so their blocks close together, once in 16 cycles
at most. The arithmetic of a block close (block excess, macroblock overflow, spill occupancy, excess and
balance) is needed only then, and ``lane_close`` holds one copy of it for all lanes.

.. list-table::
   :header-rows: 1

   * - State
     - Held in
     - Written
   * - Word, block and macroblock of the word one stage on
     - One register of ``trial_lanes`` for all lanes
     - Every cycle
   * - Block total, saturation flag, quantizer-zero flag
     - Stage 2 registers of each lane
     - Every word
   * - Macroblock overflow (12 bits), excess (13), balance (13), spill flag, closing flag, the block's total
       and flags
     - One record a lane in the ring of ``lane_close``, on two gated clocks
     - The block's total and flags load in the cycle after the close, then all fields turn for ``LANES``
       cycles
   * - Fit bit and its valid pulse, one a lane
     - Output registers of ``lane_close``
     - One cycle after the segment's last turn

In the cycle after the lanes close a block, every record loads its lane's total and flags and the closing
flag of its lane (a lane past number 0 in the last pass does not close). For the next ``LANES`` cycles the
ring turns by one record a cycle: the head record passes through the close arithmetic and enters at the
tail, the others move up, so after ``LANES`` turns each record is back at its lane. The next close comes
16 cycles after the last at the earliest, and ``LANES`` is at most 12, so a turn never meets the next
close. After the turns of a segment's last block the fit bits of all lanes are formed from their records
in one cycle and leave together, ``LANES`` cycles later than when each lane closed its own blocks. The
refit drain therefore waits 6 + ``LANES`` cycles, 12 at six lanes, which adds 6 cycles a segment (the
workload run reads 2,084 against 2,078). Neither unit reads or writes a memory. The store's read port is
read by ``refit_ctrl`` alone, as before. A core reset in mid-segment clears the ring, the turn counter and
the lanes' registers with the rest of the refit side, which then starts again at the next segment.

The ring idles for 10 of every 16 cycles at six lanes, so its state sits behind ``clk_gate`` cells with
test_mode on the test enable. The overflow, excess, balance and spill fields tick only while the ring
turns, and the fields of the block's total and flags also in the cycle that loads them, so no field needs
a hold multiplexer.

Memories
--------

Every macro is behind a wrapper (``sram_2p_512x16``, ``sram_2p_256x16``, ``sram_2p_256x32``,
``sram_1p_512x64``) that registers each read port's output in a pin register with no logic in front of
it, so read data reaches a unit two cycles after its read request. The same pin registers feed the BIST
compare. Each macro's BIST clock pin shares the net of its functional clock pin, and the ``_DLY`` pins
are tied high. The word maps are given in the Memories section of the Interface chapter.

.. list-table::
   :header-rows: 1
   :widths: 13 22 22 43

   * - Instance
     - Port A
     - Port B
     - Use
   * - ``u_seg_in``
     - io_clk through ``clk_mux``, written by ``deframer``
     - core_clk, read by ``vld``
     - Two input segment slots of 200 words.
   * - ``u_seg_out``
     - core_clk, read and written by ``vlc_enc`` with bit masks
     - io_clk through ``clk_mux``, read by ``port_d_tx``
     - Two output slots of 193 words and the 126 words of spill space that ``vlc_enc`` reads back.
   * - ``u_fifo_b``
     - core_clk, FIFO write
     - io_clk through ``clk_mux``, FIFO read
     - FIFO B, 256 words.
   * - ``u_fifo_c``
     - io_clk through ``clk_mux``, FIFO write
     - core_clk, FIFO read
     - FIFO C, 256 words.
   * - ``u_chroma``
     - core_clk, written by ``rl_expand``
     - core_clk, read by ``chroma_conv``
     - Two pair slots of 128 words, each the Cr and Cb of sources A and B.
   * - ``u_coef0``, ``u_coef1``
     - core_clk, through ``coef_store``
     -
     - One output segment each, 480 words of four coefficients. Words 480 to 511 are not written, since
       the class and DCT mode of a block ride in its DC slot and the QNO is chosen for the whole segment.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Method
   * - Input and output segment slots
     - ``slot_xfer`` levels through two-stage synchronizers. The data in the slot is stable while the
       consumer holds it.
   * - FIFO B and FIFO C
     - Gray-coded pointers through two-stage synchronizers. Both sides are cleared by ``xrst`` after a
       reset of either domain.
   * - Configuration
     - ``cfg_sync`` request and acknowledge. The core copy is refreshed continuously and applied at a
       segment boundary.
   * - Resets
     - ``rst_ctrl`` request and acknowledge in each direction, with ``xrst`` held until both have
       completed.
   * - Error events from io_clk
     - Toggles through a synchronizer into the core_clk counters of ``status_regs``.
   * - TAP commands and status
     - Request and acknowledge between jtag_tck and core_clk, with the data held stable while the
       acknowledge is high.
   * - BIST clock select
     - ``clk_mux`` enables the core_clk gate only after the io_clk gate has been seen off, and the other way
       round.

Clock gates
-----------

Clock gates are instances of ``clk_gate``, a wrapper of sg13g2_slgcp_1. Each ``mac_unit`` has three of
them, for the held vertical result of source A, the sum and difference registers of the two sources, and
the merge chain, with test_mode on the test enable. ``lane_close`` has two, for the state of its ring and
for the block totals that it loads. Each ``clk_mux`` has two. Its io_clk gate takes test_mode on the test enable, while its
core_clk gate has the test enable tied low and its enable forced low in test_mode, so the mux passes io_clk
alone during shift and capture. Synthesis infers no clock gates of its own.

Size
----

The requirements plan about 31,000 standard cells, and 29,000 to 35,000 for lane counts of 6 to 12. The
measured size is larger. With LANES = 6, the count nearest the plan, the chip synthesizes to about 48,000
cells (48,194 in the sign-off run of commit 0860a66), and about 57,500 cells are placed after scan, the
clock trees and timing repair (57,490, fill and decap aside). Synthesis of each unit alone gives the cause,
as recorded in the trial netlist run record.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells synthesized alone
     - Plan
     - Cause
   * - ``chroma_conv``
     - 14,162
     - 5,000
     - A 29-bit running sum for each of the 56 nonzero outputs of the vertical pass, since each source
       block is read once
   * - ``vlc_enc``
     - 9,746
     - 4,000
     - Not broken down further (its stages are listed under Units)
   * - ``vld``
     - 7,978
     - 4,000
     - Not broken down further (its stages are listed under Units)
   * - ``trial_lane``
     - about 1,250 each, six lanes
     - in the plan's range
     - The lane count sets the refit time (480 x (16 / K + 1) cycles)

Release 1.1 synthesizes to 48,294 cells and places 57,983 (sign-off run from a clean checkout of commit 5f1fcbe). Layout adds about
9,300 cells to the synthesized netlist: the clock trees, 519 hold buffers and the buffers
of timing and slew repair. Scan replaces each flop by a scan flop one for one.

Departures from the requirements
--------------------------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Design
     - Reason
   * - About 31,000 standard cells
     - About 48,000 synthesized and 57,500 placed at LANES = 6
     - The three units above; no lane count in the accepted range reaches the plan
   * - Eight multiply-accumulate units in the chroma converter
     - Seven ``mac_unit`` instances
     - Row 4 of every vertical matrix is zero for the chosen line selection, so its unit would only
       produce zeros (Units, ``chroma_conv``)
