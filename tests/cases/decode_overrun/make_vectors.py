#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dv_bits  # noqa: E402
import dv_vlc  # noqa: E402
import dvt_model  # noqa: E402
from dv_tables import EOB_CODE  # noqa: E402

DSEQ = 3


def codes_string(codes):
    return "".join(dv_vlc.encode(run, amp, sign) for run, amp, sign in codes)


def place(macroblocks):
    """Three-pass placement of given block bit strings: five lists of six (dc, mode, cls, bits)."""
    areas = []
    overflow = []
    free = []
    for blocks in macroblocks:
        mb_areas = []
        mb_overflow = []
        mb_free = []
        for index, (dc, mode, cls, stream) in enumerate(blocks):
            size = dv_bits.AREA_BITS[index]
            area = list(stream[:size])
            mb_overflow.append(stream[size:])
            mb_free.extend((index, bit) for bit in range(len(area), size))
            area.extend("1" * (size - len(area)))
            mb_areas.append(area)
        areas.append(mb_areas)
        overflow.append("".join(mb_overflow))
        free.append(mb_free)
    rest_overflow = []
    rest_free = []
    for mb in range(5):
        for bit, (index, position) in zip(overflow[mb], free[mb]):
            areas[mb][index][position] = bit
        rest_overflow.append(overflow[mb][len(free[mb]):])
        rest_free.extend((mb, index, position) for index, position in free[mb][len(overflow[mb]):])
    bits = "".join(rest_overflow)
    assert len(bits) <= len(rest_free)
    for bit, (mb, index, position) in zip(bits, rest_free):
        areas[mb][index][position] = bit
    payloads = []
    for mb, blocks in enumerate(macroblocks):
        bits = format(0x5F if mb % 2 else 0xA3, "08b")
        for index, (dc, mode, cls, stream) in enumerate(blocks):
            bits += dv_bits.dc_header(dc, mode, cls) + "".join(areas[mb][index])
        payloads.append(bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8)))
    return payloads


def short_block(rng):
    codes = [(rng.randrange(3), rng.randrange(1, 4), rng.randrange(2)) for _ in range(rng.randrange(4))]
    return (rng.randrange(-256, 256), rng.randrange(2), rng.randrange(4), codes_string(codes) + EOB_CODE)


def main():
    rng = random.Random(61)
    segments = []

    # a code that would place a coefficient at 64 after one at 63, inside the block's own area
    blocks = [[short_block(rng) for _ in range(6)] for _ in range(5)]
    blocks[0][0] = (17, 0, 0, codes_string([(62, 1, 0), (0, 1, 1)]) + EOB_CODE)
    segments.append(blocks)

    # 63 codes of run 0 fill every position, so the 64th code ends the block in the free space of its macroblock
    blocks = [[short_block(rng) for _ in range(6)] for _ in range(5)]
    codes = [(0, 1, rng.randrange(2)) for _ in range(63)] + [(0, 2, 0), (1, 1, 1)]
    blocks[1][2] = (-40, 1, 1, codes_string(codes) + EOB_CODE)
    segments.append(blocks)

    # the same reaching into segment space, with a run that passes position 63
    blocks = [[short_block(rng) for _ in range(6)] for _ in range(5)]
    for index in range(6):
        blocks[2][index] = (5, 0, 2, codes_string([(0, 3, index % 2)] * 30) + EOB_CODE)
    codes = [(0, 1, 0)] * 40 + [(22, 1, 1), (3, 2, 0)]
    blocks[2][3] = (-5, 0, 2, codes_string(codes) + EOB_CODE)
    segments.append(blocks)

    # an ordinary segment
    segments.append([[short_block(rng) for _ in range(6)] for _ in range(5)])

    memory = []
    expected = []
    for number, blocks in enumerate(segments):
        payloads = place(blocks)
        data = b""
        for mb, payload in enumerate(payloads):
            data += bytes([0x9F, (DSEQ << 4) | 0x7, 5 * (number + 1) + mb]) + payload
        words = [int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2)]
        memory.extend(words + [0] * (256 - len(words)))
        result = dvt_model.segment_words(DSEQ, number + 1, payloads)
        expected.append(len(result))
        expected.extend(result)
    (HERE / "vectors.mem").write_text("\n".join(f"{word:04x}" for word in memory) + "\n")
    (HERE / "vectors.exp").write_text("\n".join(f"{word:04x}" for word in expected) + "\n")


if __name__ == "__main__":
    main()
