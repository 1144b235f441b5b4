#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import dv_codec  # noqa: E402
import refit_cases  # noqa: E402

# run-0 amplitudes by code length, class 0 at a number with step exponent 0
AMPLITUDE_OF_LENGTH = {3: 1, 4: 2, 5: 3, 6: 5, 7: 7, 8: 9, 9: 12, 10: 18, 16: 100}


def filled_block(rng, target, head, qno, cls=0):
    """A block whose codes at qno take exactly target bits: head (position, value) pairs, then run-0 codes."""
    values = [refit_cases.dc_slot(rng, cls)] + [0] * 63
    for position, value in head:
        values[position] = value
    position = max(p for p, v in head) + 1 if head else 1
    codes, saturated = dv_codec.block_codes(dv_codec.CoefBlock(0, 0, cls, values), qno)
    left = target - dv_codec.block_bits(codes)
    while left > 0:
        if left >= 19 or left == 16:
            length = 16
        elif left <= 10:
            length = left
        else:
            length = left - 8
        values[position] = rng.choice([-1, 1]) * AMPLITUDE_OF_LENGTH[length]
        position += 1
        left -= length
    codes, saturated = dv_codec.block_codes(dv_codec.CoefBlock(0, 0, cls, values), qno)
    assert dv_codec.block_bits(codes) == target and not saturated and position <= 64
    return values


def flat_segment(rng):
    return [refit_cases.flat(rng) for _ in range(30)]


def write_cases(folder, segments, seed):
    rng = random.Random(seed)
    coef = []
    expect = []
    data = []
    for blocks in segments:
        sta = rng.randrange(16)
        macroblocks = refit_cases.model_blocks(blocks)
        qno, fallback, evaluations = dv_codec.decide(macroblocks, 0)
        fits = sum(1 << q for q in range(16) if dv_codec.fits(evaluations[q], q))
        output, unused_qno, unused_fallback = dv_codec.encode_segment(macroblocks, 0, sta)
        coef.extend(f"{word:016x}" for word in refit_cases.store_words(blocks))
        expect.append(f"{fits:04x}0{sta:x}{qno:x}{int(fallback):x}")
        data.extend(f"{byte:02x}" for byte in output)
        print(f"segment {len(expect) - 1}: fits {fits:04x} qno {qno} fallback {int(fallback)}",
              " ".join(f"{q}:{evaluations[q][0]}/{evaluations[q][1]}/{int(evaluations[q][2])}" for q in (15, 12, 10, 9, 6, 4, 3, 2, 0)))
    (folder / "refit_coef.hex").write_text("\n".join(coef) + "\n")
    (folder / "refit_expect.hex").write_text("\n".join(expect) + "\n")
    (folder / "refit_bytes.hex").write_text("\n".join(data) + "\n")


def main():
    rng = random.Random(41)
    segments = []

    # class 2 blocks with one area-3 coefficient: 300 needs step exponent 1 (QNO 14 to 12), 1,500 needs 3 (QNO 7 and 6)
    for value, position in [(300, 50), (-1500, 47)]:
        blocks = flat_segment(rng)
        blocks[0][0] = refit_cases.dc_slot(rng, 2)
        blocks[0][position] = value
        segments.append(blocks)
    segments.append(flat_segment(rng))
    write_cases(HERE, segments, 42)


if __name__ == "__main__":
    main()
