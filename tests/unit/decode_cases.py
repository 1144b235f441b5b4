#!/usr/bin/env python3
"""Segment buffer images for the VLD unit bench and the port B words the reference model gives for them.

Usage: decode_cases.py [CASES_DIR]

Writes decode_dense and decode_stress. NAME.mem holds 256 words a segment, the five DIF blocks
at words 0, 40, 80, 120 and 160 as the deframer stores them (two bytes a word, first byte high)
and zeros after them. NAME.exp holds, for each segment, its word count and then its words.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dv_bits  # noqa: E402
import dvt_model  # noqa: E402

SEGMENT_WORDS = 256
BLOCK_WORDS = 40
SEGMENT_CODE_BITS = 2680

# a stress segment holds the most 3-bit codes that fit, 2,679 bits with the 30 EOBs
STRESS_CODES = (SEGMENT_CODE_BITS - 30 * 4) // 3


def code_bits(mbs):
    return sum(len(dv_bits.block_string(block[3])) for sta, qno, blocks in mbs for block in blocks)


def dense_segment(rng):
    """Every luma block of 32 and every chroma block of 21 codes of 3 bits."""
    while True:
        mbs = []
        for mb in range(5):
            blocks = []
            for index in range(6):
                count = 32 if index < 4 else 21
                blocks.append((rng.randint(-200, 200), 0, 1, [(0, 1, rng.randint(0, 1)) for _ in range(count)]))
            mbs.append((rng.randint(0, 15), rng.randint(6, 15), blocks))
        if code_bits(mbs) <= SEGMENT_CODE_BITS:
            return dv_bits.place_segment(mbs)


def stress_segment(rng):
    """A full segment whose codes land on the blocks at random, so most blocks spill."""
    counts = [0] * 30
    for _ in range(STRESS_CODES):
        counts[rng.randrange(30)] += 1
    mbs = []
    for mb in range(5):
        blocks = []
        for index in range(6):
            codes = [(0, 1, rng.randint(0, 1)) for _ in range(counts[6 * mb + index])]
            blocks.append((rng.randint(-256, 255), rng.randint(0, 1), rng.randint(0, 3), codes))
        mbs.append((rng.randint(0, 15), rng.randint(0, 15), blocks))
    assert code_bits(mbs) == SEGMENT_CODE_BITS - 1
    return dv_bits.place_segment(mbs)


def segment_image(dseq, number, data):
    image = [0] * SEGMENT_WORDS
    for mb in range(5):
        block = bytes([0x9F, (dseq << 4) | 0x7, 5 * number + mb]) + data[77 * mb:77 * mb + 77]
        for word in range(BLOCK_WORDS):
            image[BLOCK_WORDS * mb + word] = (block[2 * word] << 8) | block[2 * word + 1]
    return image


def write_case(cases, name, segments):
    memory = []
    expected = []
    for dseq, number, data in segments:
        memory.extend(segment_image(dseq, number, data))
        words = dvt_model.segment_words(dseq, number, [data[77 * mb:77 * mb + 77] for mb in range(5)])
        expected.append(len(words))
        expected.extend(words)
    (cases / f"{name}.mem").write_text("".join(f"{w:04x}\n" for w in memory))
    (cases / f"{name}.exp").write_text("".join(f"{w:04x}\n" for w in expected))
    print(f"{name}: {len(segments)} segments, {len(expected) - len(segments)} words")


def main():
    cases = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)

    rng = random.Random(2)
    write_case(cases, "decode_dense", [(1, number, dense_segment(rng)) for number in range(2)])

    rng = random.Random(8)
    stress = []
    for _ in range(4):
        dseq = rng.randint(0, 11)
        number = rng.randint(0, 26)
        stress.append((dseq, number, stress_segment(rng)))
    write_case(cases, "decode_stress", stress)


if __name__ == "__main__":
    main()
