DV bitstream format
===================

The chip reads 625/50 DV video segments (4:2:0) and writes DVCPRO25 video
segments (4:1:1). Both use the same DIF block, the same compressed
macroblock and the same variable-length code. This chapter defines them as
the chip uses them, bit-exactly. The source of the tables is IEC 61834-2,
*Helical-scan digital video cassette recording system using 6,35 mm
magnetic tape for consumer use, Part 2: SD format for 525-60 and 625-50
systems*, in its section on video compression (the tables of the
variable-length code, the zigzag scans, the areas and the quantization
step, and the definitions of the DCT and its weighting), and SMPTE 314M,
*Data structure for DV-based audio, data and compressed video, 25 and 50
Mb/s*, in its section on video compression. Where the
chip chooses something that the standards leave open, this chapter says so.

``scripts/gen_tables.py`` holds the tables and writes them into
``rtl/dv_tables_pkg.sv`` (package ``dv_tables_pkg``) and
``model/dv_tables.py``. Both outputs are generated and are never edited by
hand. Bits are numbered with bit 7 as the most significant bit of a byte,
and every bit string is sent most significant bit first.

DIF blocks
----------

A DIF block has 80 bytes: three ID bytes and 77 bytes of payload.

.. list-table:: DIF block ID
   :header-rows: 1

   * - byte
     - bits
     - field
   * - ID0
     - [7:5]
     - SCT, section type
   * - ID0
     - [4]
     - reserved (1)
   * - ID0
     - [3:0]
     - Arb, arbitrary bits, ignored
   * - ID1
     - [7:4]
     - Dseq, DIF sequence number (0 to 11)
   * - ID1
     - [3]
     - FSC, channel flag (0 for 25 Mb/s), ignored
   * - ID1
     - [2:0]
     - reserved (111)
   * - ID2
     - [7:0]
     - DBN, DIF block number within the section type

.. list-table:: Section types
   :header-rows: 1

   * - SCT
     - section
     - blocks in a DIF sequence
     - use in the chip
   * - 0
     - header
     - 1
     - ignored
   * - 1
     - subcode
     - 2
     - ignored
   * - 2
     - VAUX
     - 3
     - ignored
   * - 3
     - audio
     - 9
     - ignored
   * - 4
     - video
     - 135
     - decoded
   * - 7
     - reserved in DV
     - none
     - configuration packet
   * - 5, 6
     - reserved in DV
     - none
     - ignored

A frame has 12 DIF sequences (Dseq 0 to 11) of 150 blocks each: H0, SC0,
SC1, VA0, VA1, VA2, then nine groups of one audio block and fifteen video
blocks. The 135 video blocks of a sequence form 27 video segments of five
blocks. Video block DBN belongs to video segment DBN div 5 and holds
macroblock DBN mod 5 of that segment. Each video block payload is one
compressed macroblock. Macroblock j (0 to 4) of video segment k in DIF
sequence i lies in superblock row (i + o_j) mod 12 and superblock column
c_j, with o = (2, 6, 8, 0, 4) and c = (2, 1, 3, 0, 4), and is macroblock k
of that superblock. The chip never uses the picture position, which the
format processor handles.

After io_rst_n the first byte accepted on port A starts a DIF block, and
every 80 bytes start the next one. A video segment is collected from video
blocks DBN 5k to 5k + 4 of one DIF sequence, in that order. Blocks of other
section types may come between them and do not disturb the segment. A video
block with DBN mod 5 = 0, DBN at most 134 and Dseq at most 11 opens a
segment; an open segment that is not complete is then dropped. A video
block that is not the next one expected (other Dseq, other DBN, DBN above
134, Dseq above 11) is dropped, and so is the open segment. Each drop
raises the deframer's error pulse.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A block with SCT 7 is a configuration packet. Its ID bytes other than SCT
are ignored. Payload byte 0 is a count N, and bytes 2n + 1 and 2n + 2
(n = 0 to N - 1) are a register address and a value, written in that order.
A packet with N above 38 is ignored whole and raises the error pulse.

.. list-table:: Configuration registers
   :header-rows: 1

   * - address
     - name
     - reset
     - meaning
   * - 0x00
     - ctrl
     - 0x03
     - bit 0 decode enable, bit 1 encode enable, other bits ignored
   * - 0x01
     - qno_min
     - 0x00
     - bits [3:0], lowest quantization number that the decision picks before the fallback
   * - 0x02
     - sta_out
     - 0x00
     - bits [3:0], STA written into every output macroblock

Other addresses are ignored. A segment that is not decoded produces nothing
on port B, and a segment that is not encoded produces nothing on port D. A
packet takes effect as a whole, from the first video segment completed on
port A after it, as given in Interface, section Configuration, with the lead
for the encode settings under Where requests meet.

Compressed macroblock
---------------------

The 77-byte payload of a video block holds one macroblock.

.. list-table:: Compressed macroblock
   :header-rows: 1

   * - bytes
     - content
     - AC area (bits)
   * - 0
     - STA [7:4], QNO [3:0]
     -
   * - 1 to 14
     - block Y0
     - 100
   * - 15 to 28
     - block Y1
     - 100
   * - 29 to 42
     - block Y2
     - 100
   * - 43 to 56
     - block Y3
     - 100
   * - 57 to 66
     - block Cr
     - 68
   * - 67 to 76
     - block Cb
     - 68

Every block starts with 12 fixed bits: the DC coefficient (9 bits, two's
complement), the DCT mode m (1 bit, 0 for 8-8 and 1 for 2-4-8) and the
class number (2 bits). The rest of the block is its AC area. A macroblock
has 536 bits of AC area and a video segment 2,680.

In the 4:2:0 input, Y0 to Y3 are the four luma blocks of a 16 x 16
macroblock and Cr, Cb its chroma. In the 4:1:1 output, Y0 to Y3 lie side by
side in a 32 x 8 macroblock and Cr, Cb cover its 8 x 8 chroma. The square
macroblocks at the right edge of the 4:1:1 picture are 16 x 16, with Y0 to
Y3 in two rows of two. Their chroma is 4 samples wide and 16 lines high, and
is carried in one 8 x 8 block a component: columns 0 to 3 hold lines 0 to 7
and columns 4 to 7 hold lines 8 to 15.

Variable-length code
--------------------

An AC code stands for a run of zero coefficients followed by one
coefficient of amplitude 0 to 255. A code of amplitude 1 or more is
followed by its sign bit s (0 positive, 1 negative). A code of amplitude 0
has no sign bit and moves the position by run + 1 zero coefficients. The
end of block code EOB is 0110. Lengths below count the sign bit.

.. list-table:: Codes of amplitude 1 to 22 (run, amplitude)
   :header-rows: 1

   * - length
     - codes
   * - 3
     - 00s (0,1)
   * - 4
     - 010s (0,2)
   * - 5
     - 0111s (1,1), 1000s (0,3), 1001s (0,4)
   * - 6
     - 10100s (2,1), 10101s (1,2), 10110s (0,5), 10111s (0,6)
   * - 7
     - 110000s (3,1), 110001s (4,1), 110010s (0,7), 110011s (0,8)
   * - 8
     - 1101000s (5,1), 1101001s (6,1), 1101010s (2,2), 1101011s (1,3),
       1101100s (1,4), 1101101s (0,9), 1101110s (0,10), 1101111s (0,11)
   * - 9
     - 11100000s (7,1), 11100001s (8,1), 11100010s (9,1), 11100011s (10,1),
       11100100s (3,2), 11100101s (4,2), 11100110s (2,3), 11100111s (1,5),
       11101000s (1,6), 11101001s (1,7), 11101010s (0,12), 11101011s (0,13),
       11101100s (0,14), 11101101s (0,15), 11101110s (0,16), 11101111s (0,17)
   * - 10
     - 111100000s (11,1), 111100001s (12,1), 111100010s (13,1),
       111100011s (14,1), 111100100s (5,2), 111100101s (6,2),
       111100110s (3,3), 111100111s (4,3), 111101000s (2,4),
       111101001s (2,5), 111101010s (1,8), 111101011s (0,18),
       111101100s (0,19), 111101101s (0,20), 111101110s (0,21),
       111101111s (0,22)
   * - 11
     - 1111100000s (5,3), 1111100001s (3,4), 1111100010s (3,5),
       1111100011s (2,6), 1111100100s (1,9), 1111100101s (1,10),
       1111100110s (1,11)
   * - 12
     - 11111010000s (6,3), 11111010001s (4,4), 11111010010s (3,6),
       11111010011s (1,12), 11111010100s (1,13), 11111010101s (1,14)
   * - 13
     - 111110110000s (7,2), 111110110001s (8,2), 111110110010s (9,2),
       111110110011s (10,2), 111110110100s (7,3), 111110110101s (8,3),
       111110110110s (4,5), 111110110111s (3,7), 111110111000s (2,7),
       111110111001s (2,8), 111110111010s (2,9), 111110111011s (2,10),
       111110111100s (2,11), 111110111101s (1,15), 111110111110s (1,16),
       111110111111s (1,17)

.. list-table:: Codes of amplitude 0 and escape codes
   :header-rows: 1

   * - code
     - length
     - meaning
   * - 11111001110
     - 11
     - run 0, amplitude 0
   * - 11111001111
     - 11
     - run 1, amplitude 0
   * - 1111101011rr
     - 12
     - run 2 + rr (2 to 5), amplitude 0
   * - 1111110 rrrrrr
     - 13
     - run rrrrrr (0 to 63), amplitude 0
   * - 1111111 aaaaaaaa s
     - 16
     - run 0, amplitude aaaaaaaa (1 to 255)
   * - 1111111 00000000
     - 15
     - run 0, amplitude 0 (no sign bit)

The code is prefix-free and complete, so every bit string decodes. No code
is longer than 16 bits, so a decoder resolves one code from a 16-bit window.

The encoder writes run r (0 to 62) and amplitude a (1 to 255) as follows.

1. When the table above has a code of amplitude 1 to 22 for (r, a), that
   code and the sign.
2. Otherwise, when r = 0, the escape 1111111, a in 8 bits, and the sign.
3. Otherwise the code of run r - 1 and amplitude 0 (the 11 or 12-bit code
   for r - 1 up to 5, else 1111110 and r - 1 in 6 bits), followed by the
   code for run 0 and amplitude a by rules 1 and 2.

The longest code of rule 3 has 13 + 16 = 29 bits. Codes of rules 1 and 2
are never longer than 16 bits. The encoder never writes a code of amplitude
0 except as the first part of rule 3, and never writes the 13-bit code for
a run up to 5 or the 16-bit escape for an amplitude up to 22; the decoder
accepts them.

.. list-table:: SystemVerilog functions in ``dv_tables_pkg``
   :header-rows: 1

   * - function
     - result
   * - ``vlc_encode(run[5:0], amp[7:0], sign)``
     - ``vlc_code_t`` {len[4:0], bits[28:0]}, the code by the three rules,
       right-aligned in bits, sign included
   * - ``vlc_length(run[5:0], amp[7:0])``
     - [4:0], the length of that code
   * - ``vlc_direct_len(run[3:0], amp[4:0])``, ``vlc_direct_code(run[3:0], amp[4:0])``
     - length with sign (0 when there is no code) and code without sign, of
       the table of amplitudes 1 to 22
   * - ``vlc_zero_run(run[5:0])``
     - [17:0], {length[4:0], code[12:0]} of run and amplitude 0
   * - ``vlc_decode(window[15:0])``
     - ``vlc_symbol_t`` {len[4:0], eob, run[5:0], amp[7:0], sign} of the code
       that starts at window[15]; len includes the sign bit

The Python model has the same functions in ``model/dv_vlc.py``
(``encode``, ``length``, ``decode``).

Zigzag scans and areas
----------------------

A coefficient index is 8 x row + column, where the row is the vertical
frequency and the column the horizontal frequency. In 2-4-8 mode rows 0 to 3
hold vertical frequencies 0 to 3 of the sum of the two fields and rows 4 to
7 those of their difference. The scan position k (0 to 63) is the order of
the coefficients in the code; k = 0 is the DC coefficient.

.. list-table:: Coefficient index by scan position
   :header-rows: 1

   * - mode
     - positions 0 to 63
   * - 8-8 (``zigzag_88``)
     - 0 1 8 16 9 2 3 10 17 24 32 25 18 11 4 5 12 19 26 33 40 48 41 34 27
       20 13 6 7 14 21 28 35 42 49 56 57 50 43 36 29 22 15 23 30 37 44 51 58
       59 52 45 38 31 39 46 53 60 61 54 47 55 62 63
   * - 2-4-8 (``zigzag_248``)
     - 0 32 1 33 8 40 2 34 9 41 16 48 24 56 17 49 10 42 3 35 4 36 11 43 18
       50 25 57 26 58 19 51 12 44 5 37 6 38 13 45 20 52 27 59 28 60 21 53 14
       46 7 39 15 47 22 54 29 61 30 62 23 55 31 63

The area number of scan position k (``area_of``) is 0 for k from 0 to 5, 1
for 6 to 20, 2 for 21 to 42 and 3 for 43 to 63, in both modes.

Quantization
------------

The class number (0 to 3) is chosen by the encoder for each block, and the
quantization number QNO (0 to 15) for each macroblock; 15 is the finest.
The step of a coefficient is 2 to the power ``quant_shift(qno, class,
area)``, given below. The table is the standard's step table (steps 1, 2, 4,
8 and 16 by QNO, class and area) with the doubling of class 3 included,
because a block of class 3 has its AC coefficients halved before
quantization.

.. list-table:: Step exponent by QNO (rows) and class (groups of four areas)
   :header-rows: 1

   * - QNO
     - class 0
     - class 1
     - class 2
     - class 3
   * - 15
     - 0 0 0 0
     - 0 0 0 0
     - 0 0 0 0
     - 1 1 1 1
   * - 14
     - 0 0 0 0
     - 0 0 0 0
     - 0 0 0 1
     - 1 1 1 1
   * - 13
     - 0 0 0 0
     - 0 0 0 0
     - 0 0 1 1
     - 1 1 1 2
   * - 12
     - 0 0 0 0
     - 0 0 0 0
     - 0 0 1 1
     - 1 1 2 2
   * - 11
     - 0 0 0 0
     - 0 0 0 1
     - 0 1 1 2
     - 1 1 2 2
   * - 10
     - 0 0 0 0
     - 0 0 1 1
     - 0 1 1 2
     - 1 2 2 3
   * - 9
     - 0 0 0 0
     - 0 0 1 1
     - 1 1 2 2
     - 1 2 2 3
   * - 8
     - 0 0 0 1
     - 0 1 1 2
     - 1 1 2 2
     - 2 2 3 3
   * - 7
     - 0 0 1 1
     - 0 1 1 2
     - 1 2 2 3
     - 2 2 3 3
   * - 6
     - 0 0 1 1
     - 1 1 2 2
     - 1 2 2 3
     - 2 3 3 4
   * - 5
     - 0 1 1 2
     - 1 1 2 2
     - 2 2 3 3
     - 2 3 3 4
   * - 4
     - 0 1 1 2
     - 1 2 2 3
     - 2 2 3 3
     - 3 3 4 4
   * - 3
     - 1 1 2 2
     - 1 2 2 3
     - 2 3 3 4
     - 3 3 4 4
   * - 2
     - 1 1 2 2
     - 2 2 3 3
     - 2 3 3 4
     - 3 4 4 5
   * - 1
     - 1 2 2 3
     - 2 2 3 3
     - 3 3 4 4
     - 3 4 4 5
   * - 0
     - 1 2 2 3
     - 2 3 3 4
     - 3 3 4 4
     - 4 4 5 5

Dequantization of an AC code of amplitude a and sign s at scan position k
is v = (1 - 2s) x (a << quant_shift(qno, class, area_of(k))). Its magnitude
is at most 255 x 32 = 8,160, so it fits the 16-bit coefficient slot.

Requantization of a value v with exponent e = quant_shift(qno, class,
area_of(k)) gives the amplitude a = (|v| + r) >> e, with r = 0 for e = 0
and r = 2^(e-1) - 1 otherwise, and the sign s = 1 when v < 0. This rounds
to the nearest level, with a tie rounded towards zero. An amplitude above
255 is saturated to 255 and flags the number as saturating (see the
decision rule in the specification). Zero amplitudes are not coded. A
value that was dequantized at the same step comes back exactly.

The DC coefficient is never quantized. The DC value dc (-256 to 255) is
one quarter of the DC of the DCT defined below.

DCT and weighting
-----------------

The coefficients are those of the weighted DCT of the standards. With
C(0) = 1 / (2 sqrt 2), C(k) = 1/2 for k above 0 and pixels P(x, y) (x the
column, y the line, both 0 to 7), the 8-8 DCT is

   F(v, h) = C(v) C(h) sum over x, y of P(x, y) cos(pi v (2y + 1) / 16) cos(pi h (2x + 1) / 16)

and the 2-4-8 DCT, for v = 0 to 3, is

   F(v, h) = C(v) C(h) sum over x and z = 0..3 of (P(x, 2z) + P(x, 2z + 1)) cos(pi v (2z + 1) / 8) cos(pi h (2x + 1) / 16)

   F(v + 4, h) = the same with (P(x, 2z) - P(x, 2z + 1))

The coded value of AC coefficient (v, h) is F(v, h) w(v) w(h) / 2 in 8-8
mode and F(v, h) w(2 (v mod 4)) w(h) / 2 in 2-4-8 mode, and dc = F(0, 0) /
4, with w(0) = 1, w(1) = CS4 / (4 CS7 CS2), w(2) = CS4 / (2 CS6), w(3) = 1 /
(2 CS5), w(4) = 7/8, w(5) = CS4 / CS3, w(6) = CS4 / CS2, w(7) = CS4 / CS1
and CSm = cos(m pi / 16). With the DC counted as 2 dc, the weighting is
separable: every coefficient is F times a row weight times a column weight
times 1/2. The chroma converter uses this, and its matrices (see the
specification) are computed from these definitions by ``gen_tables.py``.

Three-pass distribution
-----------------------

The AC codes of a block, followed by its EOB, form the block's bit string.
The five macroblocks of a video segment share their AC areas in three
passes. The decoder and the encoder follow the same order.

Encoding:

1. Pass 1. The first bits of each block's string fill its own AC area.
   When the string is shorter than the area, the bits after it are free
   bits of that block. When it is longer, the rest is the block's
   overflow.
2. Pass 2, in each macroblock. The overflow of its blocks, taken in block
   order (Y0, Y1, Y2, Y3, Cr, Cb), fills the free bits of its blocks, taken
   in the same block order and in bit order within a block. What is left
   of either goes to pass 3.
3. Pass 3, in the segment. The overflow left after pass 2, taken in
   macroblock order and block order, fills the free bits left after pass 2,
   taken in the same order.

Bits still free after pass 3 are written as 1. Every bit of a code may land
in a different place. Codes are split at any bit boundary.

Decoding:

1. Pass 1. Each block is decoded from bit 12 of its area. When the block
   ends inside its area, the bits after the ending code are its free bits.
   When the area ends first, the bits of an incomplete last code are kept
   and the decoding of that block resumes with them.
2. Pass 2, in each macroblock. The free bits of its ended blocks, in block
   order, form the macroblock's pool. The blocks that have not ended
   resume in block order, each reading on from where the previous one
   stopped. When the pool runs out before a block ends, pass 2 of this
   macroblock stops there. Otherwise the rest of the pool goes to the
   segment's pool.
3. Pass 3, in the segment. The segment's pool is the rest of each
   macroblock's pool, in macroblock order. The blocks that have not ended
   resume in macroblock order and block order.

A block ends at its EOB code or at the first code that would move it
beyond scan position 63, in whichever pass that code is read. Every code
moves the position by its run + 1, counted from 0 before the first AC code,
so a code of amplitude 0 can end a block too. A code of rule 3 is two codes
to the decoder, and the first of them ends the block when it alone takes
the position past 63. The ending code places no coefficient, and its bits count as
read. In pass 1 the bits after it are the block's free bits. In passes 2
and 3 the next block that has not ended reads on from the bit after it.
These rules apply to corrupt segments as they stand: a bit string that no
encoder wrote is decoded like any other, and what it gives on port B is
listed in Interface, section Run/level words.

A block that has not ended when the segment's pool runs out ends after its
last complete code: the decoder emits what it has decoded and an EOB word.
The bits of an incomplete code are dropped. Zero coefficients that no
later coefficient follows are not emitted, and the run of an emitted
coefficient counts every zero position before it, including those of
amplitude-0 codes.

Fallback placement
~~~~~~~~~~~~~~~~~~

When the decision finds no quantization number that fits, the encoder uses
QNO 0 and pass 1 only. For each block it writes its codes in order while the
code and a following EOB both fit in the AC area. At the first code that
does not, that code and all later codes of the block are dropped, the EOB is
written, and the rest of the area is written as 1. Each code of rule 3 is
kept or dropped whole.
