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
     - Configuration registers with a staging copy that a packet's last byte releases, a copy of the
       registers for each input slot taken at its commit, and the encode settings of the core.
     - Ten bits staged and ten applied on io_clk, ten in each slot copy, nine on core_clk. ``vld`` reads the
       decode enable of the slot it holds, and the encode settings load from that slot when ``vld`` takes
       it.
   * - ``vld``, ``vld_table``, ``vld_space``, ``vld_words``
     - core_clk
     - Segment scan, fragment walk, variable-length decoding, port B words.
     - Block table of 30 entries (bits used, end flag, scan position, inside-area flag), five macroblock
       space entries, two-entry fragment queue, six-word buffer with a 16-bit decode window, registered
       output word. Table, space and queued words sit on clock gates. Segment reads return two cycles
       after the request (section Variable-length decoder).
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
       that can arrive after ``pc_ready`` falls. ``pc_ready`` is high only while FIFO C has room for four
       words, so a word never waits in the queue.
   * - ``rl_expand``
     - core_clk
     - Parser, dequantizer and packer for port C words.
     - Word register, macroblock and block context, an operation register between the parser and the
       packer, 64-bit packing register, store write request held until granted, pair slot state.
   * - ``chroma_conv``
     - core_clk
     - Vertical pass on each source block by its own DCT mode and half, horizontal merge, output class and
       DC.
     - Eight ``mac_unit`` instances, unit u taking row u of the vertical matrices and output column u of
       the merge. Read, memory, operand, product and accumulate stages. The column sums wait in spare
       words of the fill bank and the merge outputs in the pair slot (section Chroma converter).
   * - ``coef_store``
     - core_clk
     - Ping-pong of ``u_coef0`` and ``u_coef1``. The fill side writes only an empty bank, the refit side
       reads only a full one.
     - Bank full flags, fill and refit bank pointers, the converter's accesses before the expander's
       writes, a read of the fill bank for the converter, two-stage bank selects for the read data, its second stage in six copies of about eleven read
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
     - Four-word input buffer, current word, pair of codes, 64-bit stream buffer, placement state with a
       30-entry table of free bits. The input words, the current word, the pair and each table entry are
       clocked only when written. One access of ``u_seg_out`` port A a cycle (section Encoder).
   * - ``port_d_tx``
     - io_clk
     - Sends the 385 bytes of a committed slot, ``pd_sob`` on the first byte of each block.
     - Four-word prefetch buffer, byte and block counters, output byte register. The slot is committed to
       the pins when byte 0 is taken, which withdraws it from the encoder, and released after its last
       byte is taken.
   * - ``slot_xfer``
     - both
     - Two-slot handover for ``u_seg_in`` (io to core) and ``u_seg_out`` (core to io).
     - Filled flags on the producer side and held flags on the consumer side, each crossing through a
       two-stage synchronizer. A slot stays filled until the consumer commits it (the decoder at its
       release, port D at byte 0), so a consumer reset before the commit hands it over again.
   * - ``rst_ctrl``, ``rst_sync``
     - both
     - Reset release, the BIST hold of the datapath, the crossing reset of both domains together, and the
       handshake of a reset of one domain.
     - Two release stages for each pad reset, each datapath reset and each side's crossing reset, bypassed
       in test_mode; a synchronizer for the hold into io_clk. Request, acknowledge and ``xrst`` registers on
       each side.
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
     - March C- on every macro port through the BIST pins, then a masked-write element on the two ports
       written under a mask. Its busy flag holds the datapath in reset.
     - State machine, 9-bit address, element, operation and mask lane registers, two mask pins,
       two-stage read pipeline, 12 sticky fail bits.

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
close. The macroblock overflow field holds 12 bits and saturates at 4,095, so a larger overflow, which
only a segment that cannot fit produces, never wraps to a small figure. After the turns of a segment's last block the fit bits of all lanes are formed from their records
in one cycle and leave together, ``LANES`` cycles later than when each lane closed its own blocks. The
refit drain therefore waits 6 + ``LANES`` cycles, 12 at six lanes, which adds 6 cycles a segment (the
workload run reads 2,084 against 2,078). Neither unit reads or writes a memory. The store's read port is
read by ``refit_ctrl`` alone, as before. A core reset in mid-segment clears the ring, the turn counter and
the lanes' registers with the rest of the refit side, which then starts again at the next segment.

The ring idles for 10 of every 16 cycles at six lanes, so its state sits behind ``clk_gate`` cells with
test_mode on the test enable. The overflow, excess, balance and spill fields tick only while the ring
turns, and the fields of the block's total and flags also in the cycle that loads them, so no field needs
a hold multiplexer.
Variable-length decoder
-----------------------

``vld`` decodes the segment slot that it holds in two scans. ``vld_table`` holds the table of the 30
blocks between them, ``vld_space`` the free space of the five macroblocks, and ``vld_words`` the four
words queued behind the decode window. The first scan finds where each block ends and how much of
each area is left free. The second scan walks each block's fragments in order and sends the block
whole to FIFO B.

State
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Flops
     - Content
   * - Block table entries in ``vld_table``
     - 600
     - For each block, the bits it uses (12), its end flag, the scan position at which an unfinished
       block stopped (6) and whether it ended with bits of its own area left (1). An entry is written
       whole on its own gated clock.
   * - Lengths and starts in ``vld_space``, ``space_failed``, ``segment_space``
     - 117
     - Free space of each macroblock and where pass 2 left it, each written whole on its own gated
       clock, whether pass 2 ran out of it, and the segment's free space that pass 3 shares.
   * - Sequencer and requests
     - 166
     - State, macroblock and block, the cursors into macroblock and segment space, the pass-3 and
       second-scan lengths prepared a cycle ahead, and the request to the walker and the decoder.
   * - Walker and fragment queue
     - 138
     - Skip and remaining length, the fragment being read from the table, two queued fragments.
   * - Reads and word gather
     - 63
     - Three stages that follow each segment read, and the residue of a partly filled word.
   * - Word buffer and window
     - 105
     - Four queued words in ``vld_words``, each written on its own gated clock, and the two-word window.
   * - Decoder and output
     - 151
     - Window position, the item being decoded and two queued items, the result, the pending word with
       its zero run and the output word.

Schedule
~~~~~~~~

The first scan reads the first block's IDs, then for each macroblock the six areas back to back
(pass 1), and at once the unfinished blocks of that macroblock in its free space (pass 2). After the
fifth macroblock, the blocks still unfinished continue in the segment's free space (pass 3). Every
result of the first scan writes the entry of its block. A block ends only at its ending code, so one
that pass 3 leaves unfinished keeps its whole area, and the walker never offers the bits of its dropped
code as free bits of its macroblock. The second scan sends the segment header,
then for each macroblock its header word and its six blocks, each from its area, its share of the
macroblock space and its share of the segment space. The walker turns each request into fragments,
at most one a cycle, and the read stages gather them into words. The decoder takes one code a cycle
from the window.

Entries are not cleared when a segment starts. Pass 1 writes all six entries of a macroblock before
pass 2 or the walker reads any of them, and its result for the first block starts the macroblock's
free length afresh. A segment with the decode enable off reads none of them. The table and the
space are read at the sequencer's and at the walker's index in the same cycle, and written only at
the sequencer's. An index past the five macroblocks or six blocks reads 0, which no state uses.

Cycle budget
~~~~~~~~~~~~

Both scans of a segment must end within the 2,400 core cycles of the segment period while FIFO B
takes every word. The decoder unit runs check each segment against that budget. On commit 28ba33b
the dense segments take 1,892 cycles, the stress segments, whose blocks reach pass 3, at most 2,223,
and the overrun segments at most 1,060. The chip bench's workload run of that commit reads 2,078
cycles a segment, as release 1.2 did.

Memory ports
~~~~~~~~~~~~

``vld`` reads port B of ``u_seg_in`` at most once a cycle, only in the slot it holds, and the deframer
writes port A only in the other slot, so no address is read and written in the same cycle. ``vld``
writes FIFO B at most once a cycle and never while it is full. No memory was added or changed, so the
BIST and scan of the macros are as before. The unit's 44 clock gates (30 table entries, ten space
entries, four words) take test_mode on their test enable, so in shift and capture these flops clock
as every other flop.

Size
~~~~

Synthesized alone at the slow corner with its registers kept, the unit of commit 28ba33b takes 7,040
cells, 1,340 of them flops and 44 clock gates. Built apart, ``vld_table`` takes 1,556 of them,
``vld_space`` 327 and ``vld_words`` 135. Release 1.2's unit took 8,228 cells with 1,353 flops. The
word-level operators before mapping are counted below. The table's entries replaced the wide reads
at a computed index and the multiplier of that index, the gates replaced the enable multiplexers of
734 flops, and a single rotation replaced two shifts in the word gather.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Operators
     - Release 1.2 (count, bits)
     - Now (count, bits)
   * - Adders and subtractors
     - 89, 757
     - 83, 700
   * - Multipliers
     - 10, 79
     - 4, 34
   * - Multiplexers and indexed reads
     - 368, 5,141
     - 444, 4,357
   * - Comparators
     - 213, 1,415
     - 198, 1,294
   * - Shifts
     - 5, 126
     - 3, 64
   * - Other
     - 79, 145
     - 50, 145

The four multipliers left are by constants. One gives the video segment number from the block number,
and three scale a block number into the constant table of area offsets.

Resets
~~~~~~

A ``core_rst_n`` in the middle of a segment clears every register of ``vld`` and of its three
storage units through their asynchronous resets, which need no clock edge at the gates. The decoder then takes the
slot it held again and decodes it from the start. ``io_rst_n`` leaves ``vld`` running, and the slot it
holds stays its own until it releases it. The BIST hold keeps ``vld`` in reset while BIST runs.

Encoder
-------

``vlc_enc`` takes the 480 words of the encode pass in store order and writes the output segment into the
slot of ``u_seg_out`` that ``u_seg_out_xfer`` offers. It codes two items a cycle and places up to 16 bits
a cycle. Pass 1 writes each block into its own area. The bits of a block that do not fit go to the spill
space, and when the last block of a macroblock ends they are moved, first into the free bits of the same
macroblock (pass 2) and then into free bits left by earlier macroblocks (pass 3). What finds no free bits
stays in the spill space as pending pass-3 bits and fills free bits that later macroblocks leave.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Work
     - Registers
   * - Input
     - ``level_select`` picks the amplitudes of the chosen number on arrival (``enc_valid``), and the word
       enters the input buffer. ``enc_hold`` is high while the buffered words and the reads in flight
       reach four.
     - Four words of 40 bits (four 8-bit amplitudes, nonzero flags, signs), a write and a read pointer,
       the DC slot of the block
   * - Word
     - Runs of the word at the head, the DC slot closing a run like a coefficient. The word is loaded when
       the previous one has no item left.
     - Runs, amplitudes, signs and header of the current word, items left, zero-run carry
   * - Pair
     - The first two live items of the word become a pair of codes: a header, a code of the code table or
       the EOB first, and a second item only if it is an EOB, a direct code or the run-0 escape. In the
       fallback, codes that no longer fit the area with an EOB are dropped.
     - First code of up to 29 bits, second code of up to 16 bits, their lengths, the fallback's bits used
   * - Append
     - The pair enters the stream buffer when it fits. A pair of more than 32 bits goes as two appends.
       A spill word read back enters the same way, and the two never meet in one cycle. A block's length
       enters a two-entry queue at its EOB.
     - 64-bit stream with its newest bit at the bottom and a 7-bit count, block lengths
   * - Place
     - One access of port A a cycle, chosen by the placement state: a masked write of up to 16 bits from
       the oldest stream bits, or a spill read. A write lowers the stream count by the bits written.
     - Placement state, destination address and bits left, spill pointers, macroblock sums, walker and
       cursor, free-bit table, port A pin registers

The stream buffer is never shifted by a write. Its oldest bits lie just below the count, and one shift of
the registered stream brings them to the bit address of the write, so the write path holds only that shift
and the mask. Spent bits above the count leave at the top as later bits arrive, and the bits that the shift
brings in beside the written ones lie outside the write mask.

State
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Bits
     - Function
   * - Segment
     - 11
     - Busy flag, QNO, sta_out, fallback flag and slot, taken at ``enc_start``
   * - Input buffer
     - 193
     - Four words, each behind its own ``clk_gate`` enabled by a write into that word, pointers, count and
       reads in flight, the block's DC slot and its four step exponents
   * - Current word
     - 99
     - Runs, amplitudes, signs, header and zero-run carry behind one ``clk_gate`` enabled by the load of a
       word, the items left and the word's position in its block
   * - Pair
     - 61
     - Two codes and their lengths behind one ``clk_gate`` enabled when a pair is taken or split, the
       valid, EOB and chroma flags, the macroblock header barrier
   * - Stream buffer
     - 71
     - 64 bits behind one ``clk_gate`` enabled by an append, and the count
   * - Block lengths
     - 42
     - Two block lengths, the length of the open block, its bits used and drop flag in the fallback
   * - Spill pointers
     - 79
     - Head and count of the pending pass-3 bits, tail, start of the macroblock's overflow, read and
       copy-back pointers, bits left to read (all modulo 2,016)
   * - Macroblock sums
     - 84
     - Pass-1 overflow, free bits, excess and free bits left of the macroblock, free bits of earlier
       macroblocks, the pass-2 and pass-3 budgets of a move
   * - Walker and cursor
     - 50
     - Block, address and bits left of the walker through free bits, and of the first free bit of earlier
       macroblocks
   * - Free-bit table
     - 223
     - Used bits of each of the 30 blocks, each entry behind its own ``clk_gate``, and one write port of
       index, data and enable
   * - Block placement
     - 45
     - Placement state, macroblock and block, destination address and bits left, bits of the block written,
       close phase, commit pulse
   * - Port A
     - 73
     - Pin registers for enable, write, address, data and mask, three stages of spill reads in flight

The table takes its writes one cycle after their cause, at the end of a block's pass 1 and after each
write of a move, through the registered port. No read needs the value sooner, since the walker reads only
the block after the one it writes, and a macroblock's moves read the table two cycles after its last block
end at the earliest. The excess and the free bits left of a macroblock are registered at every block end from the
new free sum, so the close reads them from flops.

The 37 clock gates are ``clk_gate`` instances with test_mode on the test enable, so in scan shift and
capture every flop of the encoder is clocked on every cycle. The input words have no reset: a word is read
only after it was written, because the buffer count is reset.

Schedule and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The encode pass reads one word a cycle while ``enc_hold`` is low, so it takes at least 480 cycles. Words
with more than two items take more than a cycle in the pair stage, and a macroblock's close stops the
pair stage for the next macroblock until the close has ended, so the buffer fills and ``enc_hold`` stops
the store read. The close of the fifth macroblock runs while the next segment's trial passes read the
other bank. A close that moves B bits takes about B/8 to 3B/16 cycles, each 16-bit spill read giving one
or two writes, plus three cycles for the first read.

With ``LANES`` = 6 the refit takes 3 x 480 cycles of trial passes, 6 + ``LANES`` cycles of drain (section
Trial lanes and the shared close) and one of decision, 13 in all, and the encode pass with its stalls, at
least 1,933 cycles a segment. The encoder alone keeps release 1.2's cycle counts. With the shared lane close
and the converter of revision 2 the chip bench's workload run gives 2,240 cycles a segment, so the
encoder's port A accesses and its commit fall on other cycles than in release 1.2.

Port A of ``u_seg_out``
~~~~~~~~~~~~~~~~~~~~~~~

Port A is used by ``vlc_enc`` alone, one access a cycle. In pass 1 and in the pads of free bits it writes
the slot it holds, in the overflow states it writes the spill words 386 to 511, and in a move it reads
spill words and writes free bits of the slot or copies spill bits back. A write takes the cycle when one is
ready, and a spill read is issued only in a move cycle without a write. Port B is read by ``port_d_tx``
from a committed slot only, so the two ports never address the same word in one cycle. The memory's use
is that of release 1.2, and its BIST and scan access are unchanged.

Resets
~~~~~~

A core datapath reset (``core_rst_n`` or the BIST hold) clears the encoder in mid-segment: the segment
state, the stage registers, the placement state and the free-bit table, whose asynchronous reset acts
with its clock gates closed. The output slot being written is not committed and stays free. The bank flags
of the coefficient store are kept by ``core_rst_n`` alone, so a segment whose bank is still full is
evaluated and encoded again from its start, and only a segment whose bank the encode pass has read to the
end is lost. An io reset does not reset the encoder, and a commit in it takes effect as usual. The refit bench applies core resets at a chosen spill read of a
move (``refit_move_reset``, ``refit_move_reset_late``, ``refit_move_reset_typical``), a core reset and an io
reset at fixed cycles (``refit_core_reset``, ``refit_io_reset``), and checks every slot that port D sends
against the reference model.

Size
~~~~

The encoder alone was synthesized at the slow corner with an 8.474 ns clock, the technology LEF and no
wire load model, and the register policy of the chip's synthesis. Release 1.2's RTL gives 7,858 cells
there (the trial netlist run recorded 9,746 with other settings) and this RTL 7,544, both meeting the clock
by the layout estimate. Cells by kind follow the mapped cells and the operators of the word-level stage.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Kind
     - Release 1.2
     - This design
   * - Flops
     - 1,007
     - 1,031
   * - Clock gates
     - 0
     - 37
   * - Multiplexer cells and AND-OR cells (mostly multiplexers)
     - 294 and 1,703
     - 7 and 1,332
   * - XOR and XNOR cells (mostly adders)
     - 362
     - 349
   * - Inverters and buffers
     - 1,148
     - 870
   * - Other logic cells
     - 3,344
     - 3,918
   * - Adders and subtractors (word-level operators, bits)
     - 93 (686)
     - 92 (679)
   * - Multipliers
     - 1 (the 4-bit block index times 6)
     - 1
   * - Multiplexers and indexed reads (operators, bits)
     - 182 (1,422)
     - 177 (1,420)
   * - Comparators (1-bit results)
     - 303
     - 302
   * - Variable shifts (operators, result bits)
     - 11 (277)
     - 10 (277)

Each cell is counted below for the register group that its output reaches. A cell that reaches two groups
is counted with the pair, and one that reaches three or more (the write count, the pair handshake, the
placement state decode) in the last row. The flops of each group are included.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Function
     - Release 1.2
     - This design
   * - Input buffer and level selection
     - 919
     - 562
   * - Current word and runs
     - 427
     - 345
   * - Pair of codes and the code tables
     - 779
     - 721
   * - Stream buffer, write data and port A pin registers
     - 1,563
     - 1,650
   * - Block lengths
     - 209
     - 221
   * - Block placement
     - 304
     - 359
   * - Spill pointers and macroblock sums
     - 1,215
     - 1,531
   * - Walker, cursor and free-bit table
     - 1,140
     - 873
   * - Other groups and pairs of groups, clock gate enables
     - 272
     - 304
   * - Reaching three or more groups
     - 1,030
     - 978

The gates take the hold multiplexers of 573 flops, and the free-bit table loses its two write paths. The
stream change removes the 64-bit drain shifter from the write path, and the code table of the second item is
built once. The excess and free bits left of a macroblock gain 24 flops, and their subtractors now count
with the macroblock sums. The rest of the size is the function: the 64-bit stream with a 6-level append shift, the
placement's 12-bit sums and modulo-2,016 pointers, and the code table of the first item with its zero-run
prefix shift. Two further changes were built and dropped because they move the encoder's cycles: a 48-bit
stream (about 240 cells less, 20 to 50 cycles a segment more) and a prefix code sent as two parts of one
pair (about 80 cells less). With the first, the commit of one segment in the chip bench's io_reset run fell
inside the crossing reset and was lost.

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
     - core_clk, written by ``rl_expand``, read by ``chroma_conv`` in the cycles that ``rl_expand`` leaves
       free
     - core_clk, read and written with lane masks by ``chroma_conv``
     - Two pair slots of 128 words, each the Cr and Cb of sources A and B. The converter writes the merge
       outputs of a block over the source A block of the slot it holds.
   * - ``u_coef0``, ``u_coef1``
     - core_clk, through ``coef_store``
     -
     - One output segment each, 480 words of four coefficients. The refit passes read words 0 to 479 only,
       since the class and DCT mode of a block ride in its DC slot and the QNO is chosen for the whole
       segment. Words 480 to 511 of the fill bank hold the converter's column sums of one output block.

Chroma converter
----------------

``chroma_conv`` converts the two output blocks of a pair, Cr and then Cb, one block at a time, in the
order of arithmetic that the Specification gives. A block passes through three steps: the vertical passes,
the merge and the output words.

.. list-table:: State of the converter
   :header-rows: 1
   :widths: 30 70

   * - Held in
     - State
   * - Pair slot of ``u_chroma``
     - The four source blocks as ``rl_expand`` wrote them. After the vertical passes of a block, its merge
       outputs, saturated, at their 8-8 scan positions over the source A block of the same component
       (lanes of row 4 are not written and are sent as zero).
   * - Words 480 to 511 of the fill bank
     - The column sums T of both sources of the block in progress. Word 480 + 4c + p holds column c of
       the p-th pair of used rows (rows 0 and 1, 2 and 3, 5 and 6, 7): T_A and T_B of the first row in bits
       31:0 and of the second in bits 63:32, source A in the low half of each. 28 words are used.
   * - ``mac_unit`` u
     - Its coefficient, product and 29-bit accumulator. The held sum (17 bits) keeps T_A of the current
       column, or the merge output of the last row before saturation. The held pair (T_A and T_B of the last
       column, 32 bits) feeds the store writes while the next column runs.
   * - ``chroma_conv``
     - The pair context, the sequencer, two 17-bit operands shared by the units of even and of odd output
       column, the output class flag, and the output word being written (64 bits) with the low half of the
       next (32 bits).

Unit u takes row u of the vertical matrices. Row 4 of every vertical matrix is zero, so unit 4 has no
vertical work and no held pair. In the merge, unit k takes output column k, so all eight units work there.
The units of column 4 of the merge and of row 4 of the vertical passes are the same unit, and the
vertical passes leave it idle: a second column pass at the same time would need a second source read
each cycle, which the pair slot's one read port does not give.

Schedule of one output block:

1. Vertical passes, 112 cycles. For each used column c (all but column 4, which no horizontal coefficient
   uses), eight steps of source A and then eight of source B, one source coefficient a cycle read on port B
   of ``u_chroma``, every unit adding its coefficient times that value. At the end of the A pass each unit
   holds T_A, at the end of the B pass it moves T_A and T_B into its held pair, and the converter writes
   the four words of column c into the fill bank during the next column. The last step of a B pass waits
   until the writes of the column before have been granted.
2. Merge, 56 cycles and any waits for the store. For each used row r, eight steps m: a read of word
   480 + 4m + p (none in step 4), whose two values T_A and T_B give their sum and difference, the units of
   even output column taking the sum when m is even and the difference when m is odd, and the odd units
   the other one. The merge reads go to the store before the four writes of the last column, which take
   the empty steps 4 of the first rows. A read of the last column waits only for the word of its own row
   pair, and that word is written before the row starts, except for the first row, which finds it written
   in its own step 4. The eight merge outputs of a row are written into the pair slot one a cycle during
   the next row, which the empty step 4 makes possible. The output class flag is set by any written AC
   value above 255 in magnitude.
3. Output words 15 down to 1, then word 0 with the DC, class and mode 0, two reads of the pair slot for
   each word. The Cr words are read on port A while the vertical passes of Cb run. The Cb words are read on
   port B, and the slot is released after the last of them. A word that arrives while the previous word
   still waits for its store grant, or whose read met a write of ``rl_expand`` on port A, is read again.

Measured in the front bench's workload run, leaving out the cycles in which the store was not writable, a
block takes 112 cycles of vertical passes, 2 cycles between the passes and the merge, 56 cycles of merge and
13 to 14 cycles until the last merge row is written, and the Cb words take 36 cycles more. A pair takes
about 403 cycles and the five pairs of a segment about 2,013, within the budget of 2,400 core cycles a
segment. The run reports 2,313 core cycles a segment, and the chip bench's workload run 2,240. Before the
merge reads went first, the writes of the last column held the first merge row for 4 cycles, and these
figures were 409, 2,045, 2,351 and 2,280. The end of the Cb merge now meets the last Cr word reads on port A
more often, which costs about half a cycle a block. These figures leave out the cycles in which the store
was not writable. When ``rl_expand`` starts the next segment only after the last pair of a segment, the
fill side needs about 2,240 cycles a segment whatever the content, and a pair whose Cb vertical passes all
meet ``rl_expand``'s writes on port A loses its Cr word reads to them, which brings a segment to about
2,300 cycles. The margin to the 2,400-cycle budget is therefore about 100 cycles. The sustained rate of the chip is set by the port C traffic and by the wait of
``rl_expand`` for the last pair of a segment before it starts the next one.

.. list-table:: Memory ports used by the converter, in any cycle
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Readers and writers
   * - ``u_chroma`` port A
     - ``rl_expand`` writes a word of the slot it fills. In the cycles without that write, ``chroma_conv``
       reads a Cr output word of the slot it holds. A read that meets a write is not made, and the
       converter reads that word again. The two slots differ, so the two never address one word.
   * - ``u_chroma`` port B
     - ``chroma_conv`` alone, one access a cycle: a source read in the vertical passes, a 16-bit merge
       output write with a lane mask in the merge, or a Cb output word read. These belong to different
       steps and never meet.
   * - Fill bank of ``u_coef0`` and ``u_coef1``
     - One access a cycle, granted by ``coef_store``. The converter goes first, with one request at a time:
       a merge read, else a column sum write, else an output word write. ``rl_expand`` writes a luma word in
       the other cycles. A block makes 28 writes and 49 reads of the spare words and 16 output word
       writes, 93 accesses, and a segment 930 of them and 320 luma writes.
   * - Refit bank
     - ``refit_ctrl`` reads it. The converter never addresses it.

While the converter holds a pair, the fill bank is open and not full: the pair's luma was written into
it first, and ``rl_expand`` ends the fill of a segment only after the converter's last output word. The
converter's store accesses are therefore granted in the cycle they are requested.

A core reset clears the converter with ``rl_expand`` and ``coef_store``, as ``core_rst_n`` reaches all
three through ``core_datapath_rst_n``. The words of the pair slots and the spare words of the banks keep
their contents, but a block writes every spare word and every merge output lane before it reads them, so
nothing from before the reset is used. An io reset does not reach the converter.

The macros and their wrappers are unchanged. BIST drives each port through its own BIST pins and selects
them with BIST_EN, so the converter's new reads and masked writes do not reach the macros during BIST, and
BIST covers every word of both ports as before. The converter's registers are scanned like all others.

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
     - Gray-coded pointers through two-stage synchronizers. Both sides are cleared only by the crossing
       reset, while both pad resets are low or BIST holds the datapath. The write side adds an abort word
       after a reset of its own domain alone if a segment was open. The read pointer that crosses counts
       the words taken, and the read-ahead is fetched again from it after a reset of the reader's domain.
   * - Configuration
     - Each input slot's copy of the registers is written at the slot's commit and read on core_clk only
       while ``vld`` holds the slot, so it is stable through the slot hand-over as the slot's data is. The
       encode settings on core_clk are reset by ``io_rst_n`` through a synchronizer of their own, not by
       ``core_rst_n``.
   * - Resets
     - ``rst_ctrl`` request and acknowledge in each direction, with ``xrst`` held until both have
       completed; it closes ``pc_ready`` during a core reset and holds the error counters. The crossing
       reset is the OR of the two pad resets, released through a synchronizer on each side.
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

Clock gates are instances of ``clk_gate``, a wrapper of sg13g2_slgcp_1, with test_mode on the test enable,
and synthesis infers none of its own. Each ``mac_unit`` has five, for its coefficient, product,
accumulator, held sum and held pair of sources (unit 4, whose vertical row is zero, has no held pair), and
``chroma_conv`` has three, for the two shared operands, the low half of an output word and the output
word. ``lane_close`` has two, for its ring and for the block totals that it loads. ``vlc_enc`` has 37 and
``vld`` 44 for their register banks (sections Encoder and Variable-length decoder). Each ``clk_mux`` has
two. Its io_clk gate takes test_mode on the test enable, while its core_clk gate has the test enable tied
low and its enable forced low in test_mode, so the mux passes io_clk alone during shift and capture.

Size
----

The requirements plan about 31,000 standard cells, and 29,000 to 35,000 for lane counts of 6 to 12. The
measured size is larger. With LANES = 6, the count nearest the plan, revision 2 synthesizes to 40,307 cells,
6,157 of them flip-flops, and sign-off counts 49,645 placed cells after scan, the clock trees and timing
repair (the closing run of commit e5b2366). Release 1.2 had 48,784 and 61,669. Each lane adds about
930 cells. The run record Release 2.0 area and power gives every unit's cells by kind and by register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells in the chip
     - Plan
     - Cause
   * - ``chroma_conv``
     - 11,368 (14,205 in release 1.2)
     - 5,000
     - Eight multipliers of 17 by 13 or 14 bits, about 850 cells each, are 60% of the unit
   * - ``vlc_enc``
     - 8,334 (9,973)
     - 4,000
     - Flops (1,031), the 64-bit stream and its shifts, the placement's sums and pointers (section Encoder,
       Size)
   * - ``vld``
     - 7,132 (9,467)
     - 4,000
     - The block table, 600 flops with its two read ports (about 1,550 cells), and the 12-bit cursor,
       skip and length arithmetic of the sequencer and the walker (section Variable-length decoder)
   * - ``trial_lanes``
     - 6,680 for six lanes (8,124)
     - about 1,000 a lane
     - The lane count sets the refit time (480 x (ceil(16 / K) + 1) cycles and the drain)

Layout adds about 7,100 cells to the synthesized netlist: the clock trees, 378 hold buffers, the buffers of
timing and slew repair and the lockup latches. Scan replaces each flop by a scan flop one for one.

Departures from the requirements
--------------------------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Design
     - Reason
   * - About 31,000 standard cells
     - 40,307 synthesized and 49,645 placed at LANES = 6
     - The four units above; no lane count in the accepted range reaches the plan
