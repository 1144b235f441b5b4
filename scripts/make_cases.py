#!/usr/bin/env python3
"""Write the testbench vectors into tests/cases/ from the reference model.

Port A and port D files hold one byte a line ({sob, byte} for port D), port
B and port C files one {parity, word} a line, all in hex for $readmemh.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dv_bits  # noqa: E402
import dv_codec  # noqa: E402
import dv_vlc  # noqa: E402
import dvt_model  # noqa: E402
from dv_tables import AMP_ESCAPE, EOB_CODE, RUN_ESCAPE  # noqa: E402

CASES = ROOT / "tests" / "cases"


def write_hex(name, values, digits):
    path = CASES / name
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))
    return path


# port A streams
def dif_block(sct, dseq, dbn, payload):
    assert len(payload) == 77
    return bytes([(sct << 5) | 0x10 | 0x7, (dseq << 4) | 0x7, dbn]) + bytes(payload)


def filler_block(sct, dseq, dbn):
    return dif_block(sct, dseq, dbn, bytes([0xFF] * 77))


def config_block(pairs):
    payload = [len(pairs)]
    for address, value in pairs:
        payload += [address, value]
    payload += [0xFF] * (77 - len(payload))
    return dif_block(dvt_model.SCT_CONFIG, 0, 0, payload)


def padding(count):
    return b"".join(filler_block(3, 0, n % 9) for n in range(count))


def dif_sequence(dseq, segments):
    """A full DIF sequence; segments maps video segment number to 385 bytes."""
    out = [filler_block(0, dseq, 0), filler_block(1, dseq, 0), filler_block(1, dseq, 1)]
    out += [filler_block(2, dseq, n) for n in range(3)]
    for group in range(9):
        out.append(filler_block(3, dseq, group))
        for n in range(15):
            dbn = 15 * group + n
            segment = segments.get(dbn // 5)
            if segment is None:
                continue
            mb = dbn % 5
            out.append(dif_block(4, dseq, dbn, segment[77 * mb:77 * mb + 77]))
    return b"".join(out)


def video_blocks(dseq, number, segment):
    return b"".join(dif_block(4, dseq, 5 * number + mb, segment[77 * mb:77 * mb + 77]) for mb in range(5))


# block contents
def random_codes(rng, count, max_amp, runs=(0, 0, 0, 1, 1, 2, 3, 6, 12)):
    codes = []
    position = 0
    while len(codes) < count:
        run = rng.choice(runs)
        if position + run + 1 > 63:
            break
        position += run + 1
        amp = min(max_amp, 1 + int(rng.expovariate(1.0 / (max_amp / 4.0))))
        codes.append((run, amp, rng.randint(0, 1)))
    return codes


def codes_for_bits(target, amp_low=23):
    """Codes at run 0 whose bits (EOB excluded) add up to target exactly."""
    codes = []
    remaining = target
    while remaining >= 16 + 3 and len(codes) < 40:
        codes.append((0, amp_low + len(codes) % 100, len(codes) % 2))
        remaining -= 16
    small = {3: 1, 4: 2, 5: 3}
    while remaining > 0:
        for size in (5, 4, 3):
            rest = remaining - size
            if rest == 0 or rest >= 3:
                codes.append((0, small[size], len(codes) % 2))
                remaining = rest
                break
    assert len(codes) <= 63
    assert sum(dv_vlc.length(r, a) for r, a, s in codes) == target
    return codes


def fit_segment(rng, make_block):
    """A DV segment (five macroblocks) whose codes fit 2,680 bits."""
    while True:
        mbs = []
        for mb in range(5):
            blocks = [make_block(rng, mb, index) for index in range(6)]
            mbs.append((rng.randint(0, 15), rng.randint(6, 15), blocks))
        total = sum(len(dv_bits.block_string(b[3])) for m in mbs for b in m[2])
        if total <= 2680:
            return dv_bits.place_segment(mbs), mbs


def moderate_block(rng, mb, index):
    count = rng.choice([3, 6, 10, 14, 20]) if index < 4 else rng.choice([2, 4, 8])
    return (rng.randint(-200, 200), int(rng.random() < 0.2), rng.choice([0, 1, 1, 2, 2, 3]),
            random_codes(rng, count, 30))


def dense_block(rng, mb, index):
    count = 32 if index < 4 else 21
    return (rng.randint(-200, 200), 0, 1, [(0, 1, rng.randint(0, 1)) for _ in range(count)])


# corrupt segments, built from block bit strings
def code_bits(codes):
    return "".join(dv_vlc.encode(run, amp, sign) for run, amp, sign in codes)


def filling_codes(rng, bits):
    """Random codes whose bits add up to exactly bits, all within position 63."""
    while True:
        codes = []
        remaining = bits
        while remaining > 16:
            code = (rng.choice((0, 0, 0, 1, 2)), rng.randint(1, 6), rng.randint(0, 1))
            codes.append(code)
            remaining -= dv_vlc.length(code[0], code[1])
        codes += codes_for_bits(remaining) if remaining else []
        if sum(run + 1 for run, amp, sign in codes) <= 63:
            return codes


def random_header(rng):
    return (rng.randint(-256, 255), rng.randint(0, 1), rng.randint(0, 3))


def short_string(rng):
    codes = [(rng.randint(0, 3), rng.randint(1, 3), rng.randint(0, 1)) for _ in range(rng.randint(0, 3))]
    return code_bits(codes) + EOB_CODE


def full_string(rng, index, overflow=None):
    """Codes that fill the block's area exactly, with its EOB, or without it and followed by overflow."""
    if overflow is None:
        return code_bits(filling_codes(rng, dv_bits.AREA_BITS[index] - len(EOB_CODE))) + EOB_CODE
    return code_bits(filling_codes(rng, dv_bits.AREA_BITS[index])) + overflow


def corrupt_segment(rng, kind, strings):
    """Five macroblocks of strings: kind gives the default block, strings maps (mb, block) to bits."""
    mbs = []
    for mb in range(5):
        blocks = []
        for index in range(6):
            bits = strings.get((mb, index))
            if bits is None:
                bits = short_string(rng) if kind == "short" else full_string(rng, index)
            blocks.append(random_header(rng) + (bits,))
        mbs.append((rng.randint(0, 15), rng.randint(0, 15), blocks))
    return mbs


def last_codes(payload, mb, index, count=1):
    decoded = dv_bits.decode_segment([payload[77 * m:77 * m + 77] for m in range(5)])
    return decoded[mb][2][index].codes[-count:]


def corrupt_segments(rng):
    """Segments with an overrunning code in each pass, a block cut by the segment's end, codes that
    the encoder never writes and a dropout; the asserts check that each case lands where it is meant to."""
    segments = []
    ones = [(0, 1, rng.randint(0, 1)) for _ in range(63)]

    # pass 1: MB0 Y0 and MB3 Cb overrun in their own areas, MB0 Y1 resumes after the overrunning code
    strings = {(0, 0): code_bits([(62, 1, 0), (0, 1, 1), (0, 7, 0)]) + EOB_CODE,
               (0, 1): full_string(rng, 1, code_bits([(0, 3, 0)]) + EOB_CODE),
               (3, 5): code_bits([(40, 2, 0), (25, 1, 1), (0, 4, 0)]) + EOB_CODE}
    segments.append(dv_bits.place_strings(corrupt_segment(rng, "short", strings)))
    assert last_codes(segments[-1], 0, 1) == [(0, 7, 0)]

    # pass 2: MB1 Y0 passes 63 by one coefficient and MB3 Y2 by a long run, both in their macroblock's pool
    strings = {(1, 0): code_bits(ones + [(0, 2, 0), (0, 5, 1)]) + EOB_CODE,
               (1, 1): full_string(rng, 1, code_bits([(0, 9, 0)]) + EOB_CODE)}
    codes = filling_codes(rng, dv_bits.AREA_BITS[2])
    position = sum(run + 1 for run, amp, sign in codes)
    strings[(3, 2)] = code_bits(codes + [(64 - position, 1, 1), (0, 1, 0)]) + EOB_CODE
    strings[(3, 3)] = full_string(rng, 3, code_bits([(0, 6, 1)]) + EOB_CODE)
    segments.append(dv_bits.place_strings(corrupt_segment(rng, "short", strings)))
    assert last_codes(segments[-1], 1, 1) == [(0, 5, 1)]
    assert last_codes(segments[-1], 3, 3) == [(0, 1, 0)]

    # pass 3: MB0 and MB1 have no free bits, so their overflow is read from the segment's pool; MB0 Y2
    # passes 63 by a run of zeros, MB1 Y0 by a coefficient, and the block after each takes its tail
    strings = {(0, 2): code_bits(ones[:60]) + "111110101111" + code_bits([(0, 5, 1)]) + EOB_CODE,
               (0, 3): full_string(rng, 3, ""),
               (1, 0): code_bits(ones + [(0, 2, 0), (0, 3, 1)]) + EOB_CODE,
               (1, 1): full_string(rng, 1, "")}
    for mb in (0, 1):
        for index in range(6):
            strings.setdefault((mb, index), full_string(rng, index))
    segments.append(dv_bits.place_strings(corrupt_segment(rng, "short", strings)))
    assert last_codes(segments[-1], 0, 3) == [(0, 5, 1)]
    assert last_codes(segments[-1], 1, 1) == [(0, 3, 1)]

    # cut by the segment's end: MB4 Cb leaves the only 20 free bits, which end inside a code of MB0 Y0
    # after a run of zeros; MB2 Y1 gets nothing in pass 3
    cut = code_bits([(0, 3, 0)]) + "111110101101" + code_bits([(0, 9, 1)])[:3]
    strings = {(0, 0): full_string(rng, 0, cut),
               (2, 1): full_string(rng, 1, ""),
               (4, 5): code_bits(filling_codes(rng, dv_bits.AREA_BITS[5] - 24)) + EOB_CODE}
    segments.append(dv_bits.place_strings(corrupt_segment(rng, "full", strings)))
    assert last_codes(segments[-1], 0, 0) == [(0, 3, 0)]

    # code words that the encoder never writes, read in pass 1 (MB0, MB1 Y3, MB4 Y0), pass 2 (MB2 Y0)
    # and pass 3 (MB3 Y1)
    strings = {(0, 4): RUN_ESCAPE + "000011" + AMP_ESCAPE + "000001011" + AMP_ESCAPE + "00000000"
                       + "11111001111" + "000" + EOB_CODE,
               (0, 5): "001" + RUN_ESCAPE + "000010" + EOB_CODE,
               (1, 3): RUN_ESCAPE + "111111" + EOB_CODE,
               (2, 0): full_string(rng, 0, AMP_ESCAPE + "000000010" + RUN_ESCAPE + "000000" + "11111001110"
                                   + AMP_ESCAPE + "000101101" + EOB_CODE),
               (4, 0): RUN_ESCAPE + "111110" + EOB_CODE}
    strings[(3, 1)] = full_string(rng, 1, RUN_ESCAPE + "000001" + AMP_ESCAPE + "000000100" + EOB_CODE)
    for index in range(6):
        strings.setdefault((3, index), full_string(rng, index))
    segments.append(dv_bits.place_strings(corrupt_segment(rng, "short", strings)))
    assert last_codes(segments[-1], 0, 4, 2) == [(4, 5, 1), (3, 1, 0)]
    assert last_codes(segments[-1], 2, 0, 2) == [(0, 1, 0), (2, 22, 1)]
    assert last_codes(segments[-1], 3, 1) == [(2, 2, 0)]

    # a dropout: every AC bit zero, the STA, QNO and DC fields as read
    strings = {(mb, index): "0" * dv_bits.AREA_BITS[index] for mb in range(5) for index in range(6)}
    segments.append(dv_bits.place_strings(corrupt_segment(random.Random(73), "short", strings)))
    for mb in range(5):
        bits = dv_bits.bits_of(segments[-1][77 * mb + 1:77 * mb + 77])
        starts = [sum(dv_bits.BLOCK_BITS[:index]) for index in range(6)]
        assert all("1" not in bits[start + dv_bits.HEADER_BITS:start + size]
                   for start, size in zip(starts, dv_bits.BLOCK_BITS))
    return segments


# port C streams
def block_words(dc, mode, cls, codes):
    words = [dvt_model.dc_word(dc, mode, cls)]
    words += [dvt_model.ac_word(run, sign, amp) for run, amp, sign in codes]
    words.append(dvt_model.WORD_EOB)
    return words


def macroblock_words(qno_a, qno_b, edge, half, blocks):
    header = dvt_model.WORD_MB | (qno_a << 8) | (qno_b << 4) | (edge << 3) | (half << 2)
    words = [header]
    for block in blocks:
        words += block_words(*block)
    assert len(blocks) == (6 if edge else 8)
    return words


def segment_words(dseq, number, macroblocks):
    words = [dvt_model.WORD_SEGMENT | (dseq << 8) | (number << 3)]
    for mb in macroblocks:
        words += macroblock_words(*mb)
    return words


def flat(dc=0, cls=0, mode=0):
    return (dc, mode, cls, [])


def random_output_mb(rng, edge=False, luma_count=(4, 8, 12, 18), chroma_count=(2, 4, 8), max_amp=12):
    qno_a = rng.randint(9, 15)
    qno_b = rng.randint(9, 15)
    luma = [(rng.randint(-200, 200), int(rng.random() < 0.2), rng.choice([0, 1, 2]),
             random_codes(rng, rng.choice(luma_count), max_amp)) for _ in range(4)]
    chroma = [(rng.randint(-100, 100), int(rng.random() < 0.25), rng.choice([0, 1, 2]),
               random_codes(rng, rng.choice(chroma_count), max_amp)) for _ in range(2 if edge else 4)]
    return (qno_a, qno_b, int(edge), rng.randint(0, 1), luma + chroma)


def parity_values(words):
    return [dvt_model.with_parity(w) for w in words]


def port_d_values(data):
    return [((1 << 8) if n % 77 == 0 else 0) | byte for n, byte in enumerate(data)]


# cases
def decode_case(name, stream, written):
    words, config = dvt_model.decode_stream(stream)
    written.append(write_hex(f"{name}_pa.hex", stream, 2))
    written.append(write_hex(f"{name}_pb_expected.hex", parity_values(words), 5))
    return config


def encode_case(name, words, written, config=None, values=None):
    values = values if values is not None else parity_values(words)
    data, decisions = dvt_model.encode_stream(values, config)
    written.append(write_hex(f"{name}_pc.hex", values, 5))
    written.append(write_hex(f"{name}_pd_expected.hex", port_d_values(data), 3))
    return decisions


def workload(written):
    rng = random.Random(1)
    segments = {k: fit_segment(rng, moderate_block)[0] for k in range(27)}
    decode_case("workload", dif_sequence(5, segments), written)

    words = []
    for number in range(24):
        mbs = [random_output_mb(rng, edge=(number % 6 == 5 and mb == 4)) for mb in range(5)]
        words += segment_words(number % 12, number % 27, mbs)
    return encode_case("workload", words, written)


def dense(written):
    rng = random.Random(2)
    stream = b"".join(video_blocks(1, k, fit_segment(rng, dense_block)[0]) for k in range(2))
    decode_case("dense", stream, written)

    words = []
    for number in range(4):
        mbs = []
        for mb in range(5):
            luma = [(0, 0, 1, [(0, 1, rng.randint(0, 1)) for _ in range(32)]) for _ in range(4)]
            chroma = [(0, 0, 1, [(0, 1, rng.randint(0, 1)) for _ in range(21)]) for _ in range(4)]
            mbs.append((8, 8, 0, mb % 2, luma + chroma))
        words += segment_words(2, number, mbs)
    return encode_case("dense", words, written)


def overflow(written):
    rng = random.Random(3)
    stream = b""

    # pass 2 only: Y0 spills into Y1 to Cb of its own macroblock
    mbs = [(0, 15, [(10, 0, 0, codes_for_bits(146)), (0, 0, 0, []), (0, 0, 0, []), (0, 0, 0, []),
                    (0, 0, 0, []), (0, 0, 0, [])])]
    mbs += [(0, 15, [(5 * mb, 0, 1, codes_for_bits(60)) for _ in range(6)]) for mb in range(1, 5)]
    stream += video_blocks(0, 0, dv_bits.place_segment(mbs))

    # dense luma: MB0 Y3 needs pass 3
    mbs = []
    for mb in range(5):
        blocks = [(0, 0, 0, codes_for_bits(120 if mb == 0 else 96)) for _ in range(4)]
        blocks += [(0, 0, 0, codes_for_bits(20)), (0, 0, 0, codes_for_bits(20))]
        mbs.append((0, 15, blocks))
    total = sum(len(dv_bits.block_string(b[3])) for m in mbs for b in m[2])
    assert total <= 2680, total
    stream += video_blocks(0, 1, dv_bits.place_segment(mbs))

    # Y0 of MB0 overwritten with ones has no EOB: the decoder ends it
    segment = bytearray(fit_segment(rng, moderate_block)[0])
    bits = dv_bits.bits_of(segment[0:15])[:20] + "1" * 100
    segment[0:15] = bytes(int(bits[i:i + 8], 2) for i in range(0, 120, 8))
    stream += video_blocks(0, 2, bytes(segment))
    decode_case("overflow", stream, written)

    mbs = []
    luma_bits = [[146, 40, 40, 40], [180, 170, 160, 150], [60, 60, 60, 60], [70, 40, 40, 40], [20, 20, 20, 20]]
    for mb in range(5):
        luma = [(10 * mb, 0, 0, codes_for_bits(bits)) for bits in luma_bits[mb]]
        chroma = [flat(16 * mb) for _ in range(4)]
        mbs.append((15, 15, 0, 0, luma + chroma))
    return encode_case("overflow", segment_words(0, 0, mbs), written)


def heavy_chroma_pair(rng, target):
    """Two chroma sources whose merged block has target code bits at QNO 15."""
    values_a = [0] * 64
    values_b = [0] * 64
    for position in range(1, 40):
        values_a[position] = rng.randint(-90, 90)
        values_b[position] = rng.randint(-90, 90)

    def measure():
        a = dv_codec.CoefBlock(0, 0, 0, values_a)
        b = dv_codec.CoefBlock(0, 0, 0, values_b)
        out = dv_codec.convert_chroma(a, b, 0, False)
        codes, saturated = dv_codec.block_codes(out, 15)
        if out.cls != 0 or saturated:
            return None
        return dv_codec.block_bits(codes)

    bits = measure()
    while bits != target:
        values = values_a if rng.random() < 0.5 else values_b
        position = rng.randint(1, 63)
        old = values[position]
        values[position] = rng.randint(-90, 90)
        new_bits = measure()
        if new_bits is None or bits is not None and abs(new_bits - target) > abs(bits - target):
            values[position] = old
        else:
            bits = new_bits

    def to_block(values):
        codes = []
        run = 0
        for position in range(1, 64):
            if values[position] == 0:
                run += 1
                continue
            codes.append((run, abs(values[position]), int(values[position] < 0)))
            run = 0
        return (0, 0, 0, codes)

    return to_block(values_a), to_block(values_b)


def spill(written):
    rng = random.Random(4)
    words = []

    mbs = [(15, 15, 0, 0, [(0, 0, 0, codes_for_bits(640)) for _ in range(4)] + [flat(40)] * 4)]
    mbs += [(15, 15, 0, 0, [flat(0)] * 4 + [flat(-20)] * 4) for _ in range(4)]
    words += segment_words(0, 0, mbs)

    cr_a, cr_b = heavy_chroma_pair(rng, 857)
    mbs = [(15, 15, 0, 0, [flat(0)] * 4 + [cr_a, cr_a, cr_b, cr_b])]
    mbs += [(15, 15, 0, 0, [flat(0)] * 4 + [cr_a, flat(0), cr_b, flat(0)])]
    mbs += [(15, 15, 0, 0, [flat(0)] * 8) for _ in range(3)]
    words += segment_words(0, 1, mbs)
    return encode_case("spill", words, written)


def nofit(written):
    luma = [(0, 0, 2, [(0, 1, n % 2) for n in range(45)]) for _ in range(4)]
    mbs = [(0, 0, 0, 0, luma + [flat(8, 2)] * 4) for _ in range(5)]
    return encode_case("nofit", segment_words(0, 0, mbs), written)


def mixed(written):
    rng = random.Random(5)
    mbs = []
    for mb in range(4):
        qno_a, qno_b, edge, half, blocks = random_output_mb(rng)
        blocks = list(blocks)
        for index in range(4, 8):
            dc, mode, cls, codes = blocks[index]
            blocks[index] = (dc, 1 if index < 6 else 0, cls, random_codes(rng, 10, 20))
        if mb % 2:
            blocks[4:8] = blocks[6:8] + blocks[4:6]
        mbs.append((qno_a, qno_b, 0, mb // 2, blocks))
    qno_a, qno_b, edge, half, blocks = random_output_mb(rng, edge=True)
    blocks = list(blocks)
    blocks[4] = (blocks[4][0], 1, blocks[4][2], random_codes(rng, 10, 20))
    mbs.append((qno_a, qno_b, 1, 0, blocks))
    return encode_case("mixed", segment_words(1, 3, mbs), written)


def class3(written):
    mbs = [(15, 15, 0, 0, [flat(0)] * 4 + [flat(224), flat(224), flat(-224), flat(-224)])]
    mbs += [(15, 15, 0, 1, [flat(0)] * 4 + [flat(-224), flat(0), flat(224), flat(0)])]
    mbs += [(15, 15, 0, 0, [flat(0)] * 8) for _ in range(3)]
    return encode_case("class3", segment_words(0, 0, mbs), written)


def config(written):
    rng = random.Random(6)
    stream = config_block([(0x02, 0x05), (0x01, 0x0C)]) + padding(30)
    stream += video_blocks(2, 0, fit_segment(rng, moderate_block)[0])
    stream += video_blocks(2, 1, fit_segment(rng, moderate_block)[0])
    stream += config_block([(0x00, 0x02)]) + padding(30)
    stream += video_blocks(2, 2, fit_segment(rng, moderate_block)[0])
    stream += config_block([(0x00, 0x03), (0x7F, 0x55)]) + padding(30)
    stream += video_blocks(2, 3, fit_segment(rng, moderate_block)[0])
    final = decode_case("config", stream, written)

    mbs = [random_output_mb(rng, luma_count=(2, 4), chroma_count=(1, 2), max_amp=3) for _ in range(5)]
    words = segment_words(0, 0, mbs)
    luma = [(0, 0, 0, codes_for_bits(300)) for _ in range(4)]
    mbs = [(15, 15, 0, 0, luma + [flat(0)] * 4)] + [random_output_mb(rng) for _ in range(4)]
    words += segment_words(0, 1, mbs)
    return encode_case("config", words, written, config=final)


def errors(written):
    rng = random.Random(7)
    segment = fit_segment(rng, moderate_block)[0]
    stream = video_blocks(3, 0, segment)
    stream += video_blocks(3, 1, segment)[:80 * 3] + video_blocks(3, 1, segment)[80 * 4:]
    stream += video_blocks(3, 2, segment)[80:]
    blocks = video_blocks(3, 3, segment)
    stream += blocks[:80] + blocks[160:240] + blocks[80:160] + blocks[240:]
    stream += config_block([(0x02, 0x09)])[:3] + bytes([39]) + bytes([0xFF] * 76)
    stream += blocks[:80 * 2] + filler_block(3, 3, 0) + blocks[80 * 2:]
    stream += video_blocks(12, 4, segment)
    for number, corrupt in enumerate(corrupt_segments(random.Random(71)), start=5):
        stream += video_blocks(3, number, corrupt)
    decode_case("errors", stream, written)

    def good(number):
        return parity_values(segment_words(0, number, [random_output_mb(rng) for _ in range(5)]))

    values = parity_values([0x1234, dvt_model.WORD_EOB])
    values += good(0)
    bad = good(1)
    bad[40] ^= 1 << 16
    values += bad
    values += good(2)
    bad = good(3)
    bad = bad[:30] + parity_values([0xD000]) + bad[30:]
    values += bad
    mbs = [random_output_mb(rng) for _ in range(5)]
    mbs[1] = (mbs[1][0], mbs[1][1], 0, 0, [(0, 0, 0, [(40, 3, 0), (30, 2, 1)])] + list(mbs[1][4][1:]))
    values += parity_values(segment_words(0, 4, mbs))
    values += good(5)[:100]
    values += good(6)
    values += good(7)[:50] + parity_values([dvt_model.WORD_ABORT])
    values += good(8)
    return encode_case("errors", [], written, values=values)


def light(written):
    """Segments of flat blocks alone, 86 words each."""
    rng = random.Random(10)
    words = []
    for number in range(15):
        mbs = []
        for mb in range(5):
            blocks = [flat(rng.randint(-200, 200), rng.choice([0, 1, 2])) for _ in range(8)]
            mbs.append((rng.randint(9, 15), rng.randint(9, 15), 0, rng.randint(0, 1), blocks))
        words += segment_words(number % 12, number, mbs)
    return encode_case("light", words, written)


def heavy(written):
    """Segments of 700 to 900 words, short runs in every block."""
    rng = random.Random(11)
    words = []
    for number in range(12):
        while True:
            mbs = []
            for mb in range(5):
                luma = [(rng.randint(-200, 200), 0, rng.choice([1, 2]),
                         random_codes(rng, rng.randint(16, 26), 20, runs=(0, 0, 1))) for _ in range(4)]
                chroma = [(rng.randint(-100, 100), 0, rng.choice([1, 2]),
                           random_codes(rng, rng.randint(8, 16), 20, runs=(0, 0, 1))) for _ in range(4)]
                mbs.append((rng.randint(8, 12), rng.randint(8, 12), 0, mb % 2, luma + chroma))
            segment = segment_words(number % 12, number, mbs)
            if 700 <= len(segment) <= 900:
                break
        words += segment
    return encode_case("heavy", words, written)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    written = []
    summary = {}
    for case in (workload, dense, overflow, spill, nofit, mixed, class3, config, errors, light, heavy):
        summary[case.__name__] = case(written)
    for path in written:
        count = len(path.read_text().splitlines())
        print(f"{path.name:32s} {count:6d}")
    for name, decisions in summary.items():
        print(f"{name}: " + " ".join(f"{q}{'F' if f else ''}" for q, f in decisions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
