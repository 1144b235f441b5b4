Specification
=============

Bitstream
---------

The DIF blocks, the configuration packets, the compressed macroblock, the
variable-length code, the zigzag scans, the quantization and the
three-pass distribution are defined in the DV bitstream format chapter. The word formats
of ports B and C and the memory maps are given in the Interface chapter. The
reference model in ``model/`` implements both and is the arbiter where a
sentence here leaves a doubt.

Signal processing
-----------------

Decoding
~~~~~~~~

The decode half reads each complete input segment and sends on port B a
segment header (DIF sequence from ID1, video segment DBN div 5), then for
each of the five macroblocks a macroblock header (QNO and STA of its byte
0) and its six blocks Y0, Y1, Y2, Y3, Cr, Cb. A block is a DC word (class,
DCT mode and the 9-bit DC exactly as coded), one AC word for each nonzero
coefficient in scan order, and an EOB word. The run of an AC word is the
number of zero coefficients between it and the previous coefficient
(or the DC), and its amplitude is 1 to 255. The decoder undoes the
three-pass distribution as the DV bitstream format chapter defines it (section Three-pass distribution), including the
ending of blocks that do not fit. It does not dequantize.

Dequantization
~~~~~~~~~~~~~~

The encode half expands each block on port C into 64 coefficients in the
scan order of the block's DCT mode. The DC slot holds the DC word's fields.
Each AC word advances the scan position by run + 1, and its coefficient is
dequantized with the block's class, the area of its position and the QNO
of its source (DV bitstream format, section Quantization). Y0 and Y1 use the QNO of source A, Y2 and
Y3 that of source B, and the chroma of each source its own QNO. In a square
edge macroblock every block comes from source A. Positions without a word
are zero. The luma blocks keep their DCT mode, class and DC.

Chroma conversion
~~~~~~~~~~~~~~~~~

Each output chroma block (Cr, then Cb) is made from two source blocks.
For an ordinary 32 x 8 macroblock these are the chroma blocks of source A
(left) and source B (right), both with the chroma half of the macroblock
header. For a square edge macroblock both are the chroma block of source A:
the first with half 0 and the second with half 1. The pixel operation is as
follows. Each source contributes lines 4h to 4h + 3 of its 8 x 8 block
(h is its half). The four lines are doubled within their own field (output
lines 0 to 7 take source lines 4h + 0, 1, 0, 1, 2, 3, 2, 3), so each field
keeps its own samples. The 16 columns of the two sources are then halved by
averaging pairs (output column j takes columns 2j and 2j + 1), source A
giving output columns 0 to 3 and source B columns 4 to 7. For a square edge
macroblock this is the 4 x 16 chroma of the 16 x 16 area, arranged as
the DV bitstream format chapter describes.

The same operation is done on the coefficients with integer matrices.
``MV[mode][half]`` (8 x 8, by the source block's own DCT mode and half)
converts the rows of one source to 8-8 mode, and ``MH`` (8 x 8) is the
horizontal matrix of source A. Source B uses (-1)^(k+m) MH[k][m]. The
matrices are the products of the DCT definitions, the weighting, the line
selection and the column averaging above, in fixed point with
``CONV_FRAC_BITS`` = 12 fraction bits, rounded to nearest
(``gen_tables.py``). The SystemVerilog functions are ``mv_coef(mode, half,
row, col)`` and ``mh_coef(k, m)``. Their entries are at most 4,394 and
2,048 in magnitude.

For each source s, X_s is its block by coefficient index (row r = vertical
frequency, column c = horizontal frequency), with X_s[0][0] = 2 dc and the
dequantized AC values elsewhere. The converter computes, with exact integer
arithmetic and an arithmetic right shift:

1. Vertical pass, for each source, row r and column c:
   T_s[r][c] = (sum over j of MV[mode_s][half_s][r][j] X_s[j][c] + 2048) >> 12.
   The magnitude of T is at most 24,204, so T fits 16 bits.
2. Horizontal pass, for each row r and output column k:
   Y[r][k] = (sum over m of MH[k][m] (T_A[r][m] + (-1)^(k+m) T_B[r][m]) + 2048) >> 12.
   A 29-bit accumulator holds every sum.
3. The AC values Y[r][k] (all but r = k = 0) are saturated to -32,768 to
   32,767 and written into the coefficient store in 8-8 scan order.
4. The output class is 3 when any AC value has a magnitude above 255, and
   otherwise the larger of the two source classes (the class of source A
   for a square edge macroblock). The output mode is 0.
5. The DC is dc = (Y[0][0] + 1) >> 1, limited to -256 to 255. The DC slot
   is written last, with the mode and class.

Because the vertical pass runs on each source before the two are merged,
sources of different DCT modes are each converted by their own matrix.

Lane evaluation
~~~~~~~~~~~~~~~

Each trial lane evaluates one quantization number q over the whole output
segment (30 blocks in macroblock order and block order). For each block it
requantizes the AC values in scan order with the block's class, and counts
its code bits c_b(q): the sum of ``vlc_length(run, min(a, 255))`` over the
nonzero amplitudes a, plus 4 for the EOB. The lane also flags the number as
saturating when any amplitude exceeds 255. With area A_b (100 or 68 bits)
the lane forms, for each macroblock m, the pass-1 overflow O_m, the sum of
c_b - A_b over its blocks with c_b > A_b, and the free space F_m, the sum of
A_b - c_b over the others. The overflow left after pass 2 is R_m = max(0,
O_m - F_m) and the free space left is L_m = max(0, F_m - O_m).

The encoder keeps each macroblock's pass-1 overflow in the spill space
until the macroblock closes, and keeps there the pass-3 overflow that has no
free bits yet. Its occupancy while macroblock m is coded is at most
S_(m-1) + O_m, where S_(-1) = 0 and S_m = max(0, sum over n up to m of
(R_n - L_n)) is what remains after macroblock m closes. The peak of q is
P(q), the largest S_(m-1) + O_m over the five macroblocks.

Number q fits when all three hold:

* the total T(q), the sum of c_b(q) over the 30 blocks, is at most 2,680,
* P(q) is at most 2,016 bits (the 126 spill words),
* q = 0 or q does not saturate.

Decision rule
~~~~~~~~~~~~~

One QNO is used for the whole output segment. It is the largest q from
qno_min to 15 that fits. When none fits, the segment is encoded with the
fallback placement of the DV bitstream format chapter (section Fallback placement) at QNO 0. A segment that fits at a
number below qno_min but at none above it also takes the fallback. The
rule cost is the spill limit: a segment whose detail sits in its first
macroblocks is coded coarser than the 2,680 bits alone would allow.

Encoder
~~~~~~~

The encoder requantizes with the chosen QNO (saturating amplitudes at
255), writes the codes by the rules of the DV bitstream format chapter, and places them
by the three passes, most significant bit first, with free bits written as
1. Byte 0 of each macroblock is sta_out in bits [7:4] and the QNO in bits
[3:0]. Every block carries its DC, mode and class from the coefficient
store: luma as received, chroma as converted. The slot in ``u_seg_out``
holds the 385 bytes of the segment, byte k of block b at byte 77b + k, two
bytes a word with the even byte in bits [15:8]. The low byte of the last
word is written as 0xFF. Port D sends bytes 0 to 384 of the slot, with
pd_sob on bytes 0, 77, 154, 231 and 308.

Throughput
----------

A 625/50 frame has 12 x 27 = 324 video segments, so real time is 8,100
segments a second and six times real time 48,600. At 118 MHz that leaves
118,000,000 / 48,600 = 2,428 core cycles a segment. The chip is designed
for one output segment every 2,400 cycles (6.07 times real time), which
leaves 28 cycles of margin on the rate the decks need.

A segment has 30 blocks of 64 coefficients, which the coefficient store
holds as 480 words of four. Each trial pass reads the 480 words once, and K
lanes cover the 16 quantization numbers in ceil(16/K) passes. One more pass
encodes. The refit therefore takes 480 x (ceil(16/K) + 1) cycles: 1,440 for
K = 8 to 12 and 1,920 for K = 6 or 7, plus 6 + K cycles of drain and one of
decision after the last trial pass. Words 480 to 511 are not read in these
passes, because the class and mode of a block ride in its DC slot, and they
hold the chroma converter's column sums while the bank is filled.

At 2,400 core cycles a segment, an io_clk port has 2,400 x 50 / 118 = 1,017
cycles a segment, and ports B and C move one word a cycle. Port B carries at
most 919 words: 2,680 AC bits less 30 EOB codes leave 2,560 bits, or 853
codes of 3 bits, plus 30 DC words, 30 EOB words, 5 macroblock headers and
the segment header. A corrupt segment can carry more, since its blocks need
not end in an EOB code: a payload of zeros, as after a dropout, decodes as
3-bit codes of run 0 in every area and gives 946 words, and the bound is
about 960. Port C repeats each source chroma block for both output
macroblocks that overlap it, so it carries up to 1,150 words for a dense
segment (every block packed with 3-bit codes: 34 words a luma block and 23 a
chroma block). The chip holds 2,400 cycles only while the format processor
sends at most about 1,000 words an output segment, headers included. A
segment above that bound is still transcoded exactly, at a lower rate.

The spill space of ``u_seg_out`` is the 126 words from 386 to 511, 2,016
bits. The decision keeps the encoder's spill occupancy within it, so a
segment that overflows more than 2,016 bits while waiting for later free
space is coded at a coarser number.

Reference model and vectors
---------------------------

The reference model is plain Python in ``model/``. ``dvt_model.decode_stream``
turns a port A byte stream into port B words, and
``dvt_model.encode_stream`` turns port C words into port D bytes with a
given configuration. ``python3 -m unittest`` in ``model/`` runs its own
tests: the code table is prefix-free and complete, every (run, amplitude)
encodes and decodes back, the generated SystemVerilog functions equal the
Python tables for every input (compiled with Icarus Verilog), random
segments survive the three passes, and the chroma matrices reproduce the
pixel operation within 3 units. ``model/check_cases.py`` recomputes every
expected file in ``tests/cases/`` from its inputs and reports each
difference. It was seen to fail on a copy of ``overflow_pa.hex`` with one
payload bit changed.

``scripts/make_cases.py`` writes the vectors, one value a line in hex for
``$readmemh``. Port A files hold bytes. Port B and C files hold 17-bit values
with the parity bit in bit 16. Port D files hold 9-bit values with pd_sob in
bit 8. Each case starts from reset, so every port B file begins with the
abort word (0x1C000 with its parity bit). The configuration case sends
``config_pa.hex`` first, and starts port C only after port A has finished and
port B is empty, because the encode half uses the settings that the last
input segment carried. Its port A stream has 30 audio blocks after each configuration packet,
so that the segments before the packet have left the core before the next
segment arrives.

.. list-table:: Vector files
   :header-rows: 1

   * - case
     - files (lines)
     - content
   * - workload
     - ``workload_pa.hex`` (12,000), ``workload_pb_expected.hex`` (7,503),
       ``workload_pc.hex`` (9,048), ``workload_pd_expected.hex`` (9,240)
     - one full DIF sequence (27 segments, with header, subcode, VAUX and
       audio blocks) and 24 output segments of moderate content with square
       edge macroblocks, for the sustained rate
   * - dense
     - ``dense_pa.hex`` (800), ``dense_pb_expected.hex`` (1,833),
       ``dense_pc.hex`` (4,584), ``dense_pd_expected.hex`` (1,540)
     - every block packed with 3-bit codes: 2 input segments, and 4 output
       segments of 1,146 words each, above the port C bound
   * - overflow
     - ``overflow_pa.hex`` (1,200), ``overflow_pb_expected.hex`` (765),
       ``overflow_pc.hex`` (208), ``overflow_pd_expected.hex`` (385)
     - input segments with pass-2 overflow, with dense luma whose MB0 Y3
       needs pass 3, and with a block that has no EOB; an output segment
       with pass-2 and pass-3 overflow at QNO 15
   * - spill
     - ``spill_pc.hex`` (671), ``spill_pd_expected.hex`` (770)
     - MB0 detailed with 2,584 AC bits and MB1 to MB4 flat (2,680 bits at
       QNO 15, spill peak 2,176, coded at QNO 5), and three chroma blocks of
       857 bits (2,679 bits, peak 1,983, coded at QNO 15)
   * - nofit
     - ``nofit_pc.hex`` (986), ``nofit_pd_expected.hex`` (385)
     - four luma blocks of 45 codes of run 0 and amplitude 1 in every
       macroblock, coded by the fallback
   * - mixed
     - ``mixed_pc.hex`` (405), ``mixed_pd_expected.hex`` (385)
     - left and right chroma sources of different DCT modes, both halves,
       and a square edge macroblock with a 2-4-8 source
   * - class3
     - ``class3_pc.hex`` (86), ``class3_pd_expected.hex`` (385)
     - flat chroma sources at DC +224 and -224 (pixel offsets +112 and
       -112), merged into blocks of class 3
   * - config
     - ``config_pa.hex`` (9,040), ``config_pb_expected.hex`` (848),
       ``config_pc.hex`` (621), ``config_pd_expected.hex`` (770)
     - packets setting sta_out 5 and qno_min 12, turning decoding off for
       one segment and on again, with an unknown address; one output
       segment at QNO 15 and one taking the fallback because of qno_min
   * - errors
     - ``errors_pa.hex`` (4,400), ``errors_pb_expected.hex`` (1,943),
       ``errors_pc.hex`` (2,826), ``errors_pd_expected.hex`` (1,540)
     - port A with a missing block, a missing first block, swapped blocks,
       a packet with N = 39, an audio block inside a segment and Dseq 12,
       and five corrupt segments: codes past position 63 read in passes 1,
       2 and 3, a block cut by the segment's end, and code words that the
       encoder never writes;
       port C with words before the first header, a parity error, a
       reserved word, a coefficient beyond position 63, a segment cut by the
       next header and an abort word; four segments survive
   * - light
     - ``light_pc.hex`` (1,290), ``light_pd_expected.hex`` (5,775)
     - fifteen output segments of flat blocks, 86 words each, for port C
       traffic that leaves a segment's last word at a nearly full FIFO C
       and for paced port D segments
   * - heavy
     - ``heavy_pc.hex`` (9,019), ``heavy_pd_expected.hex`` (4,620)
     - twelve output segments of 727 to 774 words with short runs in every
       block, whose spill and conversion meet a core reset
