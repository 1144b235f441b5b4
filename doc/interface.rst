Interface
=========

``dvt_chip`` has four data ports on io_clk, a JTAG port on jtag_tck, two system clocks, two datapath
resets and two test pins. Every signal passes through a pad cell. This section gives what the format
processor and the tester see at the pins, and what the chip does where requests meet on one resource.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``pa_data[7:0]``, ``pa_valid``
     - in
     - io_clk
     - Port A: DIF block bytes. A byte moves on a rising io_clk edge with ``pa_valid`` and ``pa_ready``
       both high.
   * - ``pa_ready``
     - out
     - io_clk
     - Port A is able to take a byte. Low while io_clk's domain is in reset, and while BIST holds the
       datapath.
   * - ``pb_data[15:0]``, ``pb_par``, ``pb_valid``
     - out
     - io_clk
     - Port B: run/level words to the format processor. ``pb_par`` makes the 17 bits odd.
   * - ``pb_ready``
     - in
     - io_clk
     - The format processor takes the word on the same edge.
   * - ``pc_data[15:0]``, ``pc_par``, ``pc_valid``
     - in
     - io_clk
     - Port C: run/level words from the format processor, odd parity.
   * - ``pc_ready``
     - out
     - io_clk
     - Port C is able to take a word. Low while io_clk's domain is in reset, from at most four io_clk
       cycles after ``core_rst_n`` falls until the core reset's handshake ends, while BIST holds the
       datapath, and for one io_clk cycle after an edge at which FIFO C had room for fewer than four words
       or port C's queue was left with two words or more. So ``pc_ready`` is low while FIFO C is full.
   * - ``pd_data[7:0]``, ``pd_valid``, ``pd_sob``
     - out
     - io_clk
     - Port D: DVCPRO25 segment bytes. ``pd_sob`` marks the first byte of every 77-byte block.
   * - ``pd_ready``
     - in
     - io_clk
     - The receiver takes the byte on the same edge.
   * - ``core_clk``
     - in
     -
     - Core clock, 118 MHz (8.474 ns). 25 MHz from the tester in the scan modes.
   * - ``io_clk``
     - in
     -
     - Port clock, 50 MHz, system-synchronous with the format processor, asynchronous to core_clk. Runs
       continuously while either datapath reset is high (see Where requests meet).
   * - ``core_rst_n``, ``io_rst_n``
     - in
     - async
     - Datapath resets, active low.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - jtag_tck
     - IEEE 1149.1 test access port, 20 MHz.
   * - ``jtag_tdo``
     - out
     - jtag_tck
     - Changes on the rising edge of jtag_tck (see below).
   * - ``test_mode``, ``scan_en``
     - in
     -
     - Scan test. Held low in functional use.

In ``test_mode`` the eight scan chains enter on ``pc_data[7:0]`` and leave on ``pb_data[7:0]``
(chain i on bit i).

Run/level words
---------------

Ports B and C carry 16-bit words. Bit 15 separates AC words from control words.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Bit 15
     - Bits 14:12
     - Word
     - Fields
   * - 0
     -
     - AC
     - [14:9] run, [8] sign (1 negative), [7:0] amplitude
   * - 1
     - 000
     - DC, opens a block
     - [11:10] class, [9] DCT mode (0 is 8-8, 1 is 2-4-8), [8:0] DC as coded in DV
   * - 1
     - 001
     - EOB, closes a block
     - [11:0] zero
   * - 1
     - 010
     - Macroblock header
     - Port B: [11:8] QNO, [7:4] STA. Port C: [11:8] QNO of source A, [7:4] QNO of source B, [3] square
       edge macroblock, [2] chroma half (0 takes the top rows of the sources, 1 the bottom rows)
   * - 1
     - 011
     - Segment header
     - [11:8] DIF sequence (0 to 11), [7:3] video segment (0 to 26)
   * - 1
     - 100
     - Abort: the open segment is void
     - [11:0] zero
   * - 1
     - 101 to 111
     - Reserved
     - A malformed word

Fields not listed are zero. A port B segment is a segment header and five macroblocks, each a header and
the blocks Y0, Y1, Y2, Y3, Cr and Cb. A port C output segment is a segment header and five output
macroblocks, each a header, Y0 to Y3, then Cr and Cb of source A and Cr and Cb of source B. Y0 and Y1 come
from source A and Y2 and Y3 from source B. A square edge macroblock has one source, so all four luma
blocks come from A and only Cr and Cb of A follow.

While decoding is enabled, every segment that the deframer completes is decoded and sent, also one whose
payload is corrupt, as after a tape dropout. Such a segment has the words of any other segment: its header, then five
macroblocks with STA and QNO as received, each with six blocks of a DC word, AC words and an EOB word. No
abort word is sent for it and nothing is concealed. The AC words follow from the decoding rules of DV
bitstream format, section Three-pass distribution, applied to the bits as they stand. No AC word places
a coefficient beyond scan position 63, so port C words made from them are never void for that reason.
The decoder counts the blocks that such a segment leaves unended in bits 23:16 of ERR_COUNT (What counts
as one event, under Where requests meet) and reports nothing else. Port D carries nothing of
a corrupt input segment itself, only the encoding of what the format processor returns on port C.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Corrupt bits
     - Port B words
   * - A code that would move a block beyond scan position 63, read in pass 1
     - The block ends at that code, which gives no word, and its EOB word follows. The bits after the
       code are free bits of the block and go to its macroblock's pool.
   * - Such a code read in pass 2 or pass 3
     - The block ends at that code as in pass 1. The next block that has not ended, in the order of that
       pass, reads on from the bit after the code.
   * - A block that has not ended when the segment's pool runs out
     - The words of its complete codes, then its EOB word. An incomplete last code and zeros that no
       coefficient follows give no word. A block that had no bits left to read in pass 3 ends with the
       words it had.
   * - A code word that the encoder never writes (the 13-bit code for a run of 0 to 5, the 16-bit
       escape for an amplitude of 1 to 22, the 15-bit escape of amplitude 0, a code of amplitude 0 that
       no code of run 0 and amplitude 1 or more follows)
     - Decoded by its table entry like any other code. The code is complete, so every bit string
       decodes and there is no invalid code word.
   * - DC, DCT mode, class, STA or QNO bits
     - Sent as received.

Port C can carry at most about 1,000 words an output segment, headers included, while the chip keeps one
segment every 2,400 core cycles. A denser segment is still converted exactly, at a lower rate.

Configuration
-------------

A DIF block of section type 7 on port A is a configuration packet. Its payload byte 0 holds a count N (0
to 38), and N pairs of register address and value follow.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Address
     - Register
     - Reset
     - Function
   * - 0x00
     - ctrl
     - 0x03
     - Bit 0 enables the decode half, bit 1 the encode half.
   * - 0x01
     - qno_min
     - 0x00
     - Lowest quantizer number that the decision picks while any number fits.
   * - 0x02
     - sta_out
     - 0x00
     - STA value written into every output macroblock.

Writes to other addresses are ignored.

A packet takes effect as a whole, for the decode half and the encode half together, at one segment
boundary of the input stream. The deframer writes the pairs of a packet into a staging copy of the
registers in io_clk order, and copies the whole staging copy into the registers on the third io_clk edge
after the packet's last byte (byte 79 of its DIF block) is taken, as a segment is committed. A packet that
``io_rst_n`` or the BIST hold reaches before that edge changes nothing, also when all its bytes were taken,
and a packet with N above 38 is ignored whole.

When the deframer commits the slot of an input segment, after the segment's fifth video block, the slot
takes a copy of the registers, and the copy travels with the slot to core_clk. It holds every packet
whose last byte was taken on port A before the segment's last byte. The decoder decodes the segment with
the decode enable of this copy. At the core_clk edge at which the decoder takes the slot, the switch edge
of the segment, the encode enable, ``qno_min`` and ``sta_out`` of the copy become the encode settings of
the core. The expansion opens an output segment with the encode settings in force when it takes the
segment header word from FIFO C, and the segment keeps them through the refit and the encoder to port D.

A packet therefore applies from the first input segment completed after it that the decoder takes. That
segment and every later one are decoded with the packet's decode enable, and every output segment whose
header word the expansion takes after that segment's switch edge is encoded with the packet's encode
settings. A packet that no video segment follows on port A waits in the registers and changes nothing in
the core. The encode settings follow the decoder because a port C segment header does not identify the
input segment that its output segment was made from.

.. list-table:: Configuration after a reset
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Registers, staging copy, slot copies and encode settings of the core
   * - Both, at power-up
     - Reset values.
   * - ``core_rst_n`` alone
     - All kept. The slot that the decoder held is decoded again with its own copy, and its switch edge
       comes again with the same values.
   * - ``io_rst_n`` alone
     - The registers, the staging copy and the encode settings of the core return to the reset values. A
       packet partly received, and a complete packet that no committed slot's copy holds, are lost. The
       slot copies are kept with their slots, so a packet in the copy of a slot committed before the reset
       still applies at that slot's switch edge after the reset, and the first slot committed after the
       reset brings the reset values back.
   * - The BIST hold
     - All kept, but the input slots are emptied with their copies. A packet whose segment was emptied
       applies from the first segment completed after the hold.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Instance
     - Macro
     - Contents
   * - ``u_seg_in``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - Two segment slots at words 0 and 256. Block b (0 to 4) of a slot starts 40 words in, with its
       three ID bytes and 77 payload bytes packed two a word, first byte high.
   * - ``u_seg_out``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - Slot 0 at words 0 to 192 and slot 1 at 193 to 385, each 385 bytes packed two a word, first byte
       high. Words 386 to 511 are the encoder's spill space (2,016 bits).
   * - ``u_fifo_b``, ``u_fifo_c``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - Port FIFOs of 256 words.
   * - ``u_chroma``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Two chroma pair slots of 128 words (Cr and Cb of sources A and B, 32 words each, two coefficients a
       word). While the converter holds a slot, it writes the merge outputs of each output block over
       the source A block of that component, at their 8-8 scan positions.
   * - ``u_coef0``, ``u_coef1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - One segment each. Block k (k = 6 x macroblock + block) at words 16k to 16k + 15, four coefficients a
       word in zigzag order. The DC slot holds the DCT mode in bit 11, the class in bits 10:9 and the DC
       value in bits 8:0. Words 480 to 511 of the bank being filled hold the converter's column sums of
       the block it converts and are not read by the refit passes.

Where requests meet
-------------------

This section gives, for every place where two requests meet on one address, port or resource, what the
chip does, or says that the order of the two events is free. The outcomes are those of release 2.1's
RTL. Where the RTL does something that an interface would not choose, the outcome is given as it is and
listed again under Known limitations. Where a sentence of another chapter reads differently, this section
names it and takes its place. The last column names the bench run or the bench check that holds the
rule: a check named "every run" is built into the port drivers, the port monitors or the bench top and
acts in all runs of the chip bench. The bench sees only the pins, so a rule about a macro word inside the
chip is held by the exact output of the runs and, on the RTL, by the probes at the macro pins (``make
bench-probes``).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - io_clk or core_clk stopped in functional use
     - io_clk and core_clk run continuously, at their periods, while either ``core_rst_n`` or ``io_rst_n``
       is high. A stopped or slowed io_clk or core_clk is outside this specification: the port handshakes,
       the slot and FIFO crossings, the reset handshake and the TAP handshakes all assume that both run.
       jtag_tck may stop at any point (see Test access port and BIST below).
     - every run: the bench's io_clk edges are one period apart (``+bad_ioclk`` stops io_clk once)

Handshakes
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Port A, ``pa_valid`` and ``pa_ready`` changing in the same cycle
     - Defined under Pins: a byte moves on a rising io_clk edge with both high.
     - every run
   * - Port A sender: ``pa_valid`` low inside a DIF block, an offer withdrawn
     - ``pa_valid`` may be low in any cycle, also inside a DIF block, and no byte moves then. While
       ``pa_ready`` is low the deck may lower ``pa_valid`` and change ``pa_data``: the byte offered is not
       taken. The 80-byte framing counts only the bytes taken.
     - ``test=iface`` (the deck withdraws 30% of the offers that wait), ``test=backpressure`` (gaps)
   * - Port C transfer
     - A word moves only on a rising io_clk edge at which ``pc_valid`` and ``pc_ready`` are both high. A
       word offered while ``pc_ready`` is low is not taken; the format processor may hold it or withdraw
       it. The three-word queue ahead of FIFO C takes the words that the chip itself has let in after its
       decision to lower ``pc_ready``; the sender needs no room for words in flight. The chip lets a word in
       only while FIFO C has room for it and for every word ahead of it, so it takes no word while FIFO C
       is full, and each word taken goes into FIFO C at the second io_clk edge after the edge that took it.
     - ``test=iface`` (30% of the waiting offers withdrawn); ``+bad_withdraw`` drops a withdrawn word
   * - Ports B and D, valid and ready changing in the same cycle
     - Defined under Pins and in Integration notes, section Board timing.
     - every run
   * - Ports B and D, what the pins hold while ready is low
     - Once ``pb_valid`` is high it stays high, and ``pb_data`` and ``pb_par`` stay unchanged, until the
       io_clk edge at which ``pb_ready`` is high. The same holds for ``pd_valid``, ``pd_data`` and
       ``pd_sob``. Only ``io_rst_n`` and the BIST hold withdraw an offer: ``pb_valid`` and ``pd_valid`` fall
       with them.
       ``core_rst_n`` leaves the word on port B's pins until it is taken.
     - every run (port B and D monitors); ``+bad_hold``
   * - Gaps inside a segment on ports B and D
     - Port B: ``pb_valid`` may be low between any two words, also inside a segment (FIFO B running empty),
       and the format processor takes the words that follow as usual. Port D: from byte 0 to byte 384 of a
       segment, ``pd_valid`` is high in every cycle, whatever ``pd_ready`` does; between two segments it is
       low for at least one cycle.
     - every run (port D monitor); ``+bad_pd_gap``

Slots and FIFOs
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Port A data while both input slots are full
     - Defined in Architecture, section Data flow, and Integration notes, section Port loads: port A
       stops at the next block boundary, for every block type.
     - ``test=workload``, ``test=backpressure``
   * - When port A pauses at a segment boundary
     - Outside a reset and the BIST hold, ``pa_ready`` is low only while the next byte to be taken is byte
       0 or byte 79 of a DIF block, with one exception: a stop that arrives in the cycle in which byte 0 is taken leaves ``pa_ready`` low for
       that one cycle before byte 1, and the block goes on. From the block number of the fifth video block
       of a segment, ``pa_ready`` is low for one cycle before byte 79 and again from the next byte 0 until
       a cycle after the commit; with the other input slot free that is at most 8 io_clk cycles (5 in the
       RTL). No byte is lost or taken twice. This is how the pause of Integration notes, section Port loads,
       falls on the pins.
     - every run (``+bad_boundary``); ``test=iface`` (at most 8 cycles with a free slot)
   * - Both input slots empty
     - Defined (Architecture, section Data flow): the decoder waits and port B has nothing to send.
     - every run
   * - Input slot handed from io_clk to core_clk
     - Defined in Architecture, section Crossings: the slot is stable while the decoder holds it.
     - every run
   * - When the decoder releases an input slot
     - The decoder releases a slot once the segment's last word is written into FIFO B, not when it is
       taken on port B. After ``core_rst_n`` the slot that the decoder held is decoded again from its
       start, and the segments in FIFO B are sent as usual (Resets below).
     - ``test=core_reset`` (every segment in FIFO B sent whole)
   * - FIFO B full, ``pb_ready`` held low
     - For any pattern of ``pb_ready``, also low for any time, no port B word is lost, repeated or
       reordered. With FIFO B full the decoder waits and keeps its slot; once both input slots are held,
       port A stops at its next block boundary. Traffic resumes with the next word when ``pb_ready`` rises.
     - ``test=backpressure`` (``pb_ready`` low for 4,000 and 5,000 cycles, and 60% at random)
   * - FIFO B empty
     - Port B sends only words written into FIFO B; with FIFO B empty ``pb_valid`` is low (gaps above).
     - every run
   * - FIFO C full
     - Defined under Pins: ``pc_ready`` is low while FIFO C is full.
     - ``test=dense``
   * - FIFO C empty
     - The expansion reads only words written into FIFO C and waits otherwise.
     - every run
   * - Port C words while the core still reads the previous segment
     - Defined in Architecture, section Units (coef_store): the next segment fills the other bank. With no
       empty bank the expansion waits, FIFO C fills and ``pc_ready`` falls.
     - ``test=dense``, ``test=backpressure``
   * - Both fill writers of the coefficient store in one cycle
     - Defined in Architecture, section Chroma converter: the converter goes first and the expansion writes
       in the cycles between its accesses.
     - every run with port C traffic
   * - Both chroma pair slots occupied
     - The expansion writes a pair slot only after the converter has read the whole pair held there and
       the output words it wrote there. Until
       then it waits at the DC word of the next chroma block, and the wait reaches ``pc_ready`` through
       FIFO C. No coefficient is lost.
     - ``test=dense``, ``test=chroma`` (exact output)
   * - Both output slots held (port D stalled)
     - While one output slot is being sent or offered on port D and the other is committed, the encoder
       starts no segment, the refit side waits with a full bank, the expansion waits, FIFO C fills and
       ``pc_ready`` falls. For any pattern of ``pd_ready``, no output segment is lost, repeated or
       reordered. A ``pd_ready`` held low is the way to reach this state: io_clk keeps running.
     - ``test=backpressure`` (``pd_ready`` low for 50 us with both slots held, twice; ``+bad_xfer``)
   * - Both output slots empty
     - Port D is idle (Architecture, section Units, port_d_tx).
     - every run
   * - Output slot handed from core_clk to io_clk
     - Defined in Architecture, sections Units and Crossings: the slot is released after its last byte.
     - every run
   * - Spill space shared by consecutive output segments
     - The encoder starts the encode pass of segment n + 1 only once segment n's slot is committed, so it
       writes no word of ``u_seg_out`` for n + 1, spill words included, before then. The trial passes of
       n + 1, which read only the coefficient store, may run while the spill of n is placed.
     - ``test=spill``, ``test=workload`` (exact output)
   * - ``u_seg_out`` port A: encoder writes against spill reads
     - Defined in Architecture, section Encoder (Port A of u_seg_out): one access a cycle, a write first.
     - ``test=spill``
   * - Encode-pass store reads against the encoder's input buffer
     - Defined in Architecture, section Data flow (enc_hold).
     - every run with port C traffic
   * - One word of a two-port macro addressed by both ports
     - Outside BIST a unit reads a macro word only while it owns it: a slot word while it holds the slot,
       a FIFO entry between its write and the pointer update that frees it, a chroma pair while its pair
       slot is full, a coefficient bank while it is full (refit side) or empty (fill side). On port A of
       ``u_chroma`` the expansion writes the slot it fills and the converter reads the slot it holds, and the
       write takes the port when both come in one cycle. The two ports
       of a macro therefore never write and read one word in overlapping cycles outside BIST.
     - exact output of every run; with probes, every run: both ports of each two-port macro, a word at a
       time, a cycle lasting one period of the port's clock (``+bad_word_owner``). ``u_fifo_c`` fails, a
       listed miss: port B reads a word from 16.95 ns after port A writes it, inside that write's io_clk
       cycle
   * - Clock mux handover on the io-side macro ports
     - Defined in Architecture, section Crossings. For traffic during the handover see BIST below.
     - ``test=bist``

Segment order
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Order from port A to port B and from port C to port D
     - Port B sends decoded segments in the order in which their slots were committed on port A (the
       decoder takes the older of two committed slots). Port D sends output segments in the order of their
       segment headers on port C. No segment is sent twice, except the segment that the decoder decodes
       again after ``core_rst_n``.
     - every run (the scoreboards of ports B and D allow neither reordering nor, outside a reset, a
       skip); ``test=backpressure +bad_xfer``

Configuration
~~~~~~~~~~~~~

The switch edge of a segment is not seen at the pins, so the encode rows give a lead. The lead of 8 io_clk
cycles is derived from the RTL, not from a run. The slot is committed three io_clk cycles after the
segment's last byte is taken, its filled flag crosses two synchronizer stages, and the take of an earlier
segment with decoding off in the other slot adds five core_clk cycles, so the decoder takes the slot
within 3 io_clk and 9 core_clk cycles (about 136 ns) of the later of that byte and the release of the
segment before it. The expansion takes a word at least three core_clk cycles after port C takes it. In
the rows below, S is the first input segment that is completed on port A after a given packet and that
the decoder takes.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Packet between the video blocks of one segment
     - The segment is built as without the packet (DV bitstream format, section DIF blocks). The packet is
       complete before the segment, so the segment is S and is decoded with the packet's decode enable.
     - ``test=iface`` (two packets inside a segment, and a packet between the second and third video
       blocks that turns the segment off), ``test=config``
   * - Decode enable changed while input segments are in flight
     - An input segment is decoded with the decode enable of every packet whose last byte is taken on port
       A before the segment's last byte, and of no later packet. The order of the DIF blocks on port A
       decides, with no lead and no window. A segment that the deframer drops takes no copy, and its
       packets apply from the next segment that is committed. After ``core_rst_n`` the slot that the
       decoder takes again is decoded with its own copy.
     - ``test=config``, ``test=iface``, ``test=core_reset``; decode-half unit run
       ``decode_half_config_atomic`` (packets before a segment's fifth video block, right after its last,
       two before one segment, and one with N = 39)
   * - Encode settings changed while output segments are in flight
     - An output segment whose segment header word is taken on port C 8 io_clk cycles or more after both
       the last byte of S on port A and the last port B word of every input segment before S is encoded
       with the packet's encode settings. An output segment whose first byte appears on port D before the
       last byte of S is taken on port A is encoded with the settings in force before the packet. Any other
       output segment is encoded with either of the two, whole, and which one is free. A port B held low
       delays the switch, because the decoder takes S only once the segments before it are in FIFO B.
     - ``test=config``
   * - Whether a packet takes effect as a whole
     - Always. The decode enable and the encode settings of a packet switch at the same switch edge, and
       every output segment is encoded with the encode enable, ``qno_min`` and ``sta_out`` of one
       register state, never a mix of two packets or part of one.
     - ``test=config``; configuration unit bench (``tests/unit/infra_cfg_tb.sv``)
   * - Two packets close together
     - Packets whose last bytes are taken before the last byte of the same segment apply together at its
       switch edge, in port A order. A packet completed after the last byte of S waits for the next
       segment. The encode settings of the earlier packet then apply only to the output segments whose
       headers the expansion takes between the two switch edges, which may be none.
     - ``test=config``; configuration unit bench
   * - One register written twice
     - In one packet, or in two packets that apply at the same switch edge, the later write wins.
     - ``test=config``
   * - Packet that no video segment follows
     - The packet waits in the registers, and neither half changes until a segment completed after it is
       taken. Port C traffic alone never applies it.
     - ``test=config``
   * - Encode half disabled while port C carries a segment
     - Port C takes the segment's words as for any segment, and the expansion fills a bank that the refit
       side then frees without encoding; nothing appears on port D. ``pc_ready`` is held low only as for an
       encoded segment, and errors in the segment's words are counted as usual.
     - ``test=config`` (one segment with encoding off)
   * - Configuration after ``core_rst_n`` alone
     - Unchanged (Configuration, table Configuration after a reset). ``core_rst_n`` reaches neither the
       registers nor the slot copies nor the encode settings of the core. A packet on port A during the
       reset is received whole. The decoder takes no slot and the expansion reads no FIFO C word until the
       reset's handshake has ended. No packet needs to be sent again.
     - ``test=core_reset`` (a packet that turns decoding off while the decoder holds a segment across a
       core reset: that segment is decoded again with its own copy, and the segments after the packet are
       not decoded), ``test=config``
   * - Packet partly received or not yet applied when ``io_rst_n`` arrives
     - The registers and the encode settings of the core return to the reset values. A packet partly
       received, or complete after the last byte of the last committed segment, is lost. A packet in the
       copy of a committed slot is kept with it: the decoder takes no slot until the reset's handshake has
       ended, and at the switch edge of that slot the packet's decode enable and encode settings apply as
       usual. The slot that the decoder holds is decoded with its own copy, and its encode settings are
       not applied again.
     - ``test=io_reset``, ``test=config``
   * - Packet partly received or not yet applied at the BIST hold
     - A packet that the hold reaches before the third io_clk edge after its last byte changes nothing,
       and the rest of its DIF block is not read as a packet. A
       complete packet that has not reached a switch edge stays in the registers and applies from the
       first segment completed after the hold.
     - ``test=config``

Port C words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Segment header or abort word while an output segment is open; abort word with none open
     - A segment header inside an open output segment voids that segment, which produces nothing on port
       D, opens the new one and counts one malformed word. An abort word voids the open segment and counts
       nothing. An abort word with no segment open has no effect and counts nothing. A reserved word counts
       one malformed word, inside or outside a segment, and voids a segment that is open.
     - ``test=errors`` (counts given with the vector)
   * - Parity error on port C
     - Defined in Integration notes, section After a reset. It counts one in bits 7:0 of ERR_COUNT only;
       the abort word that replaces it is not counted as malformed.
     - ``test=errors``
   * - On port A, a segment opening or an unexpected video block while a segment is open
     - Defined in DV bitstream format, section DIF blocks.
     - ``test=errors``
   * - On port A, a complete video segment whose payload is corrupt
     - Decoded and sent whole on port B, as given under Run/level words. Nothing is voided or counted
       outside bits 23:16, and the segments after it are decoded as usual.
     - ``test=errors`` (codes past position 63 read in each pass, a block cut by the segment's end,
       codes that the encoder never writes)

Resets
~~~~~~

The outcomes of each reset are given in Clocks, resets and modes, section Resets. The rows below give what
the pins show. A segment that a reset cuts on port B is followed by an abort word, and one cut on port D is
followed by byte 0, with ``pd_sob`` high, of a whole segment; no segment is sent in part without either.
``test=core_reset`` and ``test=io_reset`` apply each reset at several points of the traffic that the pins
show, named in the last column, and check every segment on ports B and D against the outcomes below. Points
inside the core that the pins do not show (the decoder's passes, its hand-over to FIFO B, the encoder's
spill) are reached by ``test=core_reset_points`` in the probes bench (``make bench-probes``).

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - ``core_rst_n`` during a port A transfer
     - Port A and the deframer are not reset. No byte is lost, and every input segment is written and
       committed as usual; port A pauses only as it does while both input slots are held (rows on port A
       above).
     - ``test=core_reset``; every run (block boundary check)
   * - ``core_rst_n`` while the decoder holds an input slot
     - The decoder takes the slot that it held again and decodes it from its start, with the decode
       enable of its own copy (Configuration). Committed slots follow in commit order. No input segment is lost.
     - ``test=core_reset_points`` (probes bench, a reset in each of the decoder's three passes)
   * - ``core_rst_n`` during a port B transfer
     - Port B is not reset and sends every word that FIFO B holds, in order. If the decoder had written the
       segment header of the slot that it held, an abort word follows the last word that it wrote, so port
       B sends the part of the segment that was written, the abort word, then the segment again in full
       from its header. If the decoder had written no word of it, no abort word is sent. The word on port
       B's pins stays until taken.
     - ``test=core_reset`` (at the first word of a port B segment, and inside segments on ports B, C and
       D); ``test=core_reset_points`` (probes bench: each decoder pass, 20 core_clk cycles after the header
       is written, and at a FIFO B hand-over, the segment's last word written and its slot not yet
       released); port B monitor
   * - ``core_rst_n`` just after the decoder releases an input slot
     - A slot that the decoder has released is never handed to it again, whatever core_clk cycle the reset
       is asserted in, also before the release has reached io_clk. The release is acted on at the core_clk
       edge at which the hand-over samples it. Only a slot that the decoder still held at that edge is
       decoded again. Between writing a segment's last word and releasing its slot the decoder takes three
       core_clk cycles; a reset in them gives on port B the whole segment, an abort word and the segment
       again in full. A segment is never sent a third time and never in part after an abort word. The
       BIST hold is not such a reset: it empties both input slots, whatever the cycle.
     - ``test=core_reset_points`` (probes bench, at a FIFO B hand-over); ``test=release_reset`` (probes
       bench, a core reset 0 to 7 core_clk cycles after a release); slot hand-over unit bench (every cycle
       from 0 to 15 after a release)
   * - ``core_rst_n`` during a port C transfer
     - Port C is not reset. ``pc_ready`` falls within four io_clk cycles of the assertion and rises again
       when the handshake has ended; words taken before it falls go into FIFO C. The expansion discards
       FIFO C words up to the next segment header, and segments from that header on are converted as
       usual.
     - ``test=core_reset``; every run (``pc_ready`` low in the reset)
   * - ``core_rst_n`` with output segments in the core
     - The segment that the expansion is filling, from the cycle at which it takes the segment header from
       FIFO C, is lost. The expansion takes a segment header from FIFO C only when it can start filling that
       segment at once, after the segment before it is complete, so the segments behind it wait whole in
       FIFO C and are converted after the reset. A segment in a full bank of the coefficient store, waiting, in its trial passes or
       in its encode pass, is evaluated and encoded again from the start of its bank. A segment whose
       encode pass has read its bank to the end and whose slot is not committed yet (the encoder placing
       its last spill words) is lost. At the pins at most two output segments are lost, the one being
       converted and the one being encoded, and every other one is sent once and whole.
     - ``test=core_reset`` (port D stalled until port C is held off, once with the next segment header
       waiting, at most one segment lost; heavy traffic 200 ns before a segment is due on port D, at most
       two); ``test=core_reset_points`` (probes bench, in the encoder's spill)
   * - ``core_rst_n`` while port D sends a segment, or with output slots committed
     - Port D and the committed output slots are not touched: the segment being sent is completed, and a
       committed slot is sent whole after it, in the order of their commits.
     - ``test=core_reset`` (port D stalled with both output slots committed)
   * - ``io_rst_n`` during a port A transfer
     - The DIF block being received is cut, and the input segment that the deframer was writing is dropped.
       A segment is committed on the third io_clk edge after the last byte of its fifth video block is
       taken, so a reset before that edge drops it too. The first byte accepted after the reset starts a DIF block.
     - ``test=io_reset`` (inside a video block)
   * - ``io_rst_n`` with input slots committed or held by the decoder
     - Committed slots and the slot that the decoder holds are kept. The decoder goes on, and the
       segments of the committed slots appear on port B after the reset, each whole. The segment of the
       slot that the decoder holds appears whole only if port B had taken none of its words from FIFO B.
       Otherwise it is the segment cut on port B (next row), and it is lost, because an io reset does not
       make the decoder decode it again.
     - ``test=io_reset`` (port B stalled, so that both input slots are held)
   * - ``io_rst_n`` during a port B transfer
     - ``pb_valid`` falls with the reset, which withdraws the offer, and the words in port B's buffers are
       dropped. After the reset port B's first word is an abort word. It then discards FIFO B words up to
       the next segment header and sends on from there. The segment cut is the one whose segment header
       had left FIFO B and whose last word had not been taken, also when no word of it had been taken on
       the pins. Such a segment is then missing on port B, with the abort word arriving while no segment
       is open. Every later segment is sent whole.
     - ``test=io_reset`` (while port B sends a segment)
   * - ``io_rst_n`` during a port C transfer
     - The segment open on port C is cut. After the reset port C discards words up to the next segment
       header. If any word other than an abort word had gone into FIFO C since port C's last abort word, it
       first writes an abort word into FIFO C, and the expansion drops the cut segment on it and counts
       nothing. A segment whose last word was taken two io_clk cycles or more before ``io_rst_n`` falls is
       encoded and sent on port D. One whose last word was taken later is the segment cut.
     - ``test=io_reset`` (a segment cut on port C and resumed; resets 2.5, 3.5 and 8.5 io_clk cycles after a
       segment's last word taken with FIFO C nearly full)
   * - ``io_rst_n`` with output segments in the core
     - The core is not reset. The segments being converted and encoded are committed as usual, also while
       ``io_rst_n`` is low, and port D sends them after the reset.
     - ``test=io_reset`` (at an output slot commit)
   * - ``io_rst_n`` during a port D transfer
     - ``pd_valid`` falls with the reset. A segment of which no byte has been transferred when ``io_rst_n``
       falls is kept and sent whole after the reset, also when its byte 0 was offered. A segment of which a
       byte has moved is cut and is not sent again: its slot returns to the encoder, and port D's next byte
       is byte 0, with ``pd_sob`` high, of the next committed slot. A receiver counts a cut only by the
       bytes that it took. A committed slot that port D had not taken is kept and sent whole.
     - ``test=io_reset`` (while port D sends; resets of 5 and 60 ns while byte 0 is offered, resets 0, 1 and
       2 io_clk cycles after byte 0 moved, and a sweep from 0.4 to 7.4 io_clk cycles before byte 0 is due on
       an idle port D)
   * - ``io_rst_n`` while both output slots are committed
     - Port D takes the older first: when the reset ends with both output slots committed, port D sends the
       segment committed first, then the other, so the order of the segment headers on port C holds. An
       ``io_rst_n`` that lasts while the encoder commits into the slot that the reset freed reaches this
       state.
     - slot order test, outside the chip bench (``make slot-order``, slot 1 the older; ``make
       slot-order-bad``)
   * - Port C resumed in the middle of a segment after ``io_rst_n`` or the BIST hold
     - The format processor must not send the rest of a segment that ``io_rst_n`` or the BIST hold cut on
       port C. If it does, the chip takes those words and discards every one of them up to
       the next segment header, which opens a segment as usual. The discarded words produce nothing on port
       D and count nothing, except a word with a parity error, which counts one in bits 7:0 of ERR_COUNT.
       What port C carries does not change an offer on port D: once ``pd_valid`` is high after the hold,
       ``pd_valid``, ``pd_data`` and ``pd_sob`` stay unchanged until the byte is taken, unless ``io_rst_n``
       or a new BIST hold withdraws the offer (Handshakes).
     - ``test=bist_cut`` (three holds that cut port C in the middle of a segment, port D stalled; ``make
       bench-rules``); ``test=io_reset`` (a segment cut by the reset and resumed)
   * - Reset taking effect at the io_clk edge of a transfer
     - The resets are asserted asynchronously, so a transfer at the io_clk edge nearest the assertion may or
       may not happen. One that happens belongs to the stream before the reset: on port A it is lost with
       the partly written segment, on ports B and D it is part of the cut segment, on port C it is
       discarded up to the next segment header.
     - ``test=io_reset``, ``test=core_reset`` (pulses at odd offsets)
   * - Overlapping resets
     - While both pads are low together for at least 5 ns the crossing reset is asserted, and the outcome is
       that of both resets together: every crossing is emptied, as at power-up. A pulse that starts after
       the other pad has risen, also while the other domain is still leaving reset or its handshake runs,
       is a reset of one domain alone, and the two have the outcomes of their own rows. An overlap shorter
       than 5 ns is outside this specification.
     - ``test=iface`` (two overlapping pairs), ``test=core_reset`` and ``test=io_reset`` (a pulse of the
       other domain just after the first ends), ``test=bist``
   * - A new pulse during a reset's handshake, or at the first cycle after a reset ends
     - A further pulse of the same domain restarts it once more, with the outcome of its row again. The
       decoder restarts its held slot again, and FIFO B gets a second abort word only if the decoder wrote
       a segment header between the two pulses; port B sends a second abort word, and port C writes a
       second abort word into FIFO C only if a word went in between. Crossing state is not touched.
     - ``test=core_reset``, ``test=io_reset`` (two pulses one cycle apart)
   * - Shortest reset pulse
     - A low pulse of at least 5 ns on ``core_rst_n`` or ``io_rst_n`` has the full outcome of its row;
       shorter pulses are outside this specification. The minimum reset pulse of the kit's flip-flops behind
       the pads was not checked here.
     - ``test=short_reset`` (``make bench-rules``; 5 ns on each pin: with no traffic ``io_rst_n`` keeps the
       counters and the BIST result and restarts the decode enable, and ``core_rst_n`` clears both; then
       each pin in the middle of a segment on the ports, with abort words and exact traffic;
       ``+bad_short_io``, ``+bad_short_core``). ``test=core_reset`` and ``test=io_reset`` apply 3 ns and
       4 ns, below the bound
   * - First cycle after ``io_rst_n``, the deck already driving ``pa_valid``
     - Defined in Clocks, resets and modes, section Resets, and Integration notes, section After a reset.
     - ``test=io_reset``
   * - First cycle after ``core_rst_n``
     - Defined in Clocks, resets and modes, section Resets, and Test access port, section Data registers.
     - ``test=core_reset``
   * - First jtag_tck edge after ``jtag_trst_n``
     - Defined in Clocks, resets and modes, section Resets.
     - ``test=jtag_reset``
   * - Both resets at power-up
     - Defined in Integration notes, section After a reset.
     - every run

Test access port and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - Status read during traffic
     - All 47 bits captured in Capture-DR (the four counters and BIST_STATUS) come from one core_clk edge,
       at most 12 TCK periods before the Capture-DR edge: one round trip of the free-running copy. The
       copy is refreshed only while jtag_tck runs, so the bound counts jtag_tck periods, and a capture soon
       after jtag_tck resumes from a stop can be older in time.
     - ``test=iface`` (an event about 40 TCK before a capture is in it), ``test=errors``. With probes
       (``test=capture_age``): every capture equals what one core_clk edge of the 12 TCK before it held,
       parity errors whose count lands 12 TCK and at most 1.7 ns more before a Capture-DR edge are in the
       capture and errors taken after the edge are not, and the end of a BIST run the same
       (``+bad_capture_age``)
   * - Error counters read while they count
     - A read changes no counter. Outside the handshake of a reset each event adds exactly one, up to 255, also
       events on consecutive io_clk cycles. ``io_rst_n`` alone neither clears the counters nor adds to them:
       the event toggles that cross to core_clk are kept through it, like the other crossing state. An
       event in the cycle of the snapshot lands in this read or the next.
     - ``test=iface`` (two reads agree; two bad blocks add two), ``test=errors``, ``test=io_reset`` (one
       bad block leaves the port A count odd and one parity error the parity count; a 5 ns ``io_rst_n``
       keeps both)
   * - What counts as one event
     - Bits 7:0: one for each port C word with a parity error. Bits 15:8: one for each output segment voided
       by a word other than an abort word (a segment header, a reserved word, a word out of place, a
       coefficient beyond position 63), and one for each reserved word outside a segment; words that port
       C discards after a reset or a parity error count nothing. Bits 31:24: one for each dropped video
       block and one for a packet with N above 38; a block that ends the open segment and is itself dropped
       counts two. A dropped video block counts when its ID bytes are taken, so one that ``io_rst_n`` then
       cuts may have counted, and counts again when it is sent again. Bits 23:16: exactly one for each
       block of a decoded segment that has not ended when the
       segment's bits run out (Run/level words, the third row of the corrupt bits table). The event is
       counted as the decoder writes the block's EOB word, and the pass that leaves the block unended adds
       nothing. Every such block counts, with no limit for a segment, so a dropout segment whose AC bits
       are all zero counts 30 and nine of them saturate the counter. A code beyond scan position 63, a code
       word that the encoder never writes, the DC, STA and QNO fields and a segment that is not decoded
       count nothing. The count follows from the input bits alone, whatever the traffic on the other ports.
       ``io_rst_n`` alone does not stop the decoder, so the segment that it holds counts in full, whether
       port B sends it or not. A segment that ``core_rst_n`` or the BIST hold cuts in the decoder may
       have counted the events of the blocks that the decoder wrote before the cut.
     - ``test=errors`` (all 32 bits after 18 input segments, three of them with 34 unended blocks, then
       eight dropout segments that saturate bits 23:16; ``+bad_decoder_count``), ``test=iface``. With
       probes (``test=decoder_count``): a dropout segment that the decoder holds across ``io_rst_n``, 29 of
       its events after ``io_rst_n`` falls, counts 30 (``+bad_decoder_io``). A segment cut by
       ``core_rst_n`` or the BIST hold is read from the RTL
   * - Other TAP activity during traffic
     - No TAP activity other than a BIST_CTRL command that starts a run changes a data port, FIFO, slot or
       counter. jtag_tck may stop at any point.
     - ``test=jtag_reset`` (a TAP reset inside a scan), ``test=iface`` (empty command and stop during
       traffic)
   * - BIST start during traffic
     - The start is carried out. From its acceptance until the end of the run BIST holds both datapaths in
       reset, as ``core_rst_n`` and ``io_rst_n`` together would (Test access port, section Memory BIST).
       The bytes and words taken between the Update-DR and the hold, and the segments in flight, are void;
       every slot and FIFO is emptied, so no segment made from BIST's data appears afterwards. When the
       hold ends the chip behaves as after power-up, with the configuration registers and the error counters
       as they were. No reset is needed after a run; applying both resets is allowed.
     - ``test=bist_rules`` (three starts in full traffic, then no reset, or both resets in either order: no
       segment from BIST's data, then exact traffic); ``+bad_quiet``; ``test=iface`` (a run started during
       traffic reads 0x0006; ``+bad_traffic_start``)
   * - Data ports during the BIST hold
     - As in a reset: ``pa_ready`` and ``pc_ready`` are low, and ``pb_valid`` and ``pd_valid`` fall, which
       withdraws an offer on port B or D, from no later than 20 TCK cycles after the Update-DR of the start
       until the run has ended and the io datapath has left reset. A DIF block on port A and a segment
       on port D are cut where the hold finds them. No word taken on a data port is written into a macro
       after its clock mux has switched to core_clk.
     - ``test=bist``, ``test=bist_rules`` (every port as in a reset from 20 TCK after the Update-DR until
       the run ends; starts mid DIF block and mid segment); ``+bad_bist_quiet``. With probes (``make
       bench-probes``): no port A or C transfer while the io_clk gate is closed,
       and every io-side memory enable low at each clock switch (``+bad_men_check``)
   * - BIST stop during a run; stop with no run
     - A stop that reaches core_clk while busy is high ends the run: busy falls within 8 core_clk
       cycles, done and pass are clear and the fail bits found so far are kept. This holds in every cycle of
       the run, the switch-on of BIST_EN and the cycles after the last march operation included, and also
       while ``io_rst_n`` is held low, since the handover back does not wait for the io side. A stop that
       reaches the controller at the edge at which it takes a start ends that run as well (Test, section
       Memory BIST), except for BIST_CTRL command 11 with no run in progress, which is a start alone. A stop with no
       run in progress changes nothing: not done, pass, the fail bits or the data ports. The result 000 of
       the Stop BIST sequence (Test access port, section Sequences) holds for a stop during a run.
     - ``test=bist_rules`` (stops through the TAP early in a run, ended within 11 TCK; ``+bad_tap_stop``);
       ``test=bist`` (a stop with ``io_rst_n`` held low; ``+bad_io_low_wait``). With probes: a stop forced in
       each of the first 24 and the last 14 cycles of a run, ended within 8 cycles (``+stop_bound=7``), one
       at the edge at which busy falls, which reads the stopped status (``+bad_last_stop``), and one at the
       edge after it, which leaves done and pass
   * - BIST start while BIST runs
     - Ignored. The running march continues and ends once, with one clock handover each way, and done and
       pass are set as for a single start.
     - ``test=iface`` (second start 800 TCK into a run; the run ends within 400 TCK of the run length that
       Test, section Memory BIST gives, plus 5%)
   * - BIST_CTRL values 11 and 00; capture after a dropped update
     - 11 starts a run when none is in progress and stops a run in progress. 00 is sent and takes the
       handshake like any command, so the ten-cycle spacing applies, and does nothing in the core. The
       capture shows the last command accepted into the handshake since ``jtag_trst_n`` (00 after
       ``jtag_trst_n``; Test-Logic-Reset reached with TMS keeps it); a dropped update is not captured.
     - ``test=iface``
   * - Two BIST_CTRL updates close together
     - Order free inside the window of Test access port, section Crossings to core_clk; defined outside
       it.
     - ``test=bist``
   * - Status read during a run; a poll soon after a start
     - A start, when it reaches core_clk, clears done, pass and the twelve fail bits and sets busy. The
       fail bits are sticky and may be read during the run. Pass is 1 only together with done. A capture
       20 TCK cycles or more after the Update-DR of a start shows busy, or the end of the run.
     - ``test=bist``, ``test=iface`` (every capture during a run on good macro models reads busy alone;
       ``+bad_busy_poll``)
   * - ``jtag_trst_n`` or Test-Logic-Reset during a run
     - Neither stops nor changes the run. BIST_STATUS read afterwards shows the run's own result.
     - ``test=iface``
   * - ``jtag_trst_n`` with a command or status handshake in flight
     - A command whose Update-DR came before ``jtag_trst_n`` is delivered once or not at all, never twice.
       Both handshakes recover by themselves: a command sent ten TCK cycles or more after the release is
       delivered, and a capture 12 TCK cycles or more after the release shows current status; an earlier
       capture may show zeros or the status from before the reset.
     - ``test=iface`` (TAP reset just after the Update-DR of a start: busy or the last result, and a run
       that follows completes), ``test=jtag_reset``
   * - ``core_rst_n`` during the TAP handshakes; the BIST result after ``core_rst_n``
     - ``core_rst_n`` clears the error counters and the BIST result (busy, done, pass and the fail bits).
       A capture during the reset or within 12 TCK cycles after it may show the old values or zeros; later
       captures show the values after the reset, so a capture counts only 12 TCK cycles or more after the
       release. A BIST_CTRL command is acted on at most once, in whatever core_clk cycle of its handshake
       ``core_rst_n`` is asserted or released. A command that the reset cuts before the core has acted on it
       is lost; the handshake completes by itself, and a command whose Update-DR comes 10 TCK cycles or more
       after the release is delivered. BIST_STATUS shows whether a start took effect.
     - ``test=bist_rules`` (``core_rst_n`` in each of 26 core_clk cycles of a start's handshake, then a
       command 10 TCK after the release; ``+bad_handshake_reset``), ``test=iface``
   * - ``core_rst_n`` or ``io_rst_n`` during a run
     - ``core_rst_n`` ends the run at once: BIST_EN and the memory enables fall together, the core_clk
       gates of the clock muxes close and their io_clk gates open again about three io_clk cycles later,
       so no macro clock pulse is shortened; done, pass and the fail bits are clear. ``io_rst_n`` during a
       run, any number of times and also held low across its end, neither ends nor disturbs it: the io-side
       macro ports stay on core_clk, the march completes with the macros' own result, and the io datapath
       leaves reset at the later of the hold's end and the release of ``io_rst_n``.
     - ``test=bist`` (``io_rst_n`` pulses in the handover, the march and near the end, held low across the
       end, and reset pairs in both orders around the end and around a stop, after which the status reads
       all clear; ``+bad_pair_reset``), ``test=iface``; the
       gate-level BIST on the final netlist (``make gls-bist``, case io_reset)
   * - The two clock gates of a memory clock mux
     - The io_clk gate and the core_clk gate are never enabled together, under either reset asserted or
       released in any order and at any phase, any change of the BIST clock select, and ``test_mode``
       changing while ``scan_en`` is low. After the last pulse of one clock the mux output stays low for at
       least one whole low phase of the other before its first pulse, and no pulse is shorter than the high
       phase of its clock.
     - with probes, every run (``make bench-probes``); ``+bad_mux_gap``, ``+bad_mux_pulse``; the gate-level BIST
       watches both gates of every mux on the final netlist; ``test_mode`` in the mux unit bench
       (``tests/unit/infra_clk_mux_tb.sv``)

Test mode
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Where
     - Outcome
     - Bench
   * - ``test_mode`` and ``scan_en`` with the format processor connected; leaving ``test_mode``
     - While ``test_mode`` is high, ports A to D carry scan data and no transfers, and the board ignores
       them. After ``test_mode`` falls, ``core_rst_n`` and ``io_rst_n`` are applied before traffic, as
       after BIST.
     - ``test=test_mode`` (``make bench-rules``, and with probes): traffic stopped in the middle of a
       transfer on every port, 300 io_clk cycles of test mode with noise on ``pc_data[7:0]`` and
       ``scan_en`` pulsing, ``pb_data[7:0]`` low throughout (the RTL ties the scan outputs low), then both
       resets, nothing of the old traffic and exact new traffic (``+bad_scan_window``,
       ``+bad_test_mode_reset``). The scan chains are checked by the chain flush (Test, section Scan)

Known limitations
~~~~~~~~~~~~~~~~~

None remain. The losses that a reset of one domain alone cannot avoid are those of the reset table above.

With io_clk running (a stopped io_clk is outside this specification), port D takes a committed output
slot as soon as it holds no other, so it finds both output slots committed only after an ``io_rst_n``
(from reading ``slot_xfer``): one that keeps it from taking a slot across the second commit, or one that
gives back a slot of which no byte had moved while the other is committed. Port D then takes the older
slot first, so the segments leave in the order of their commits (reset table above). The chip bench
reaches that case in ``test=io_reset``, which starts with one ``io_rst_n`` of 30 us while port D sends one
slot, ten bytes taken, and the encoder commits into the slot that the reset frees.

A reset of one domain alone loses no segment beyond those of the reset table above: a core reset at most
the output segment being converted and the one being encoded, and repeats the input segment being decoded;
an io reset at most the segment on each io-side port. Each cut segment that had begun on its port is marked
there. A port B segment that port B had fetched but not begun on the pins is marked only by the abort word,
so the format processor finds it missing by its segment header. Every other segment leaves the chip whole.
