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

LANES = 6
NOTE = "// written by make_cases.py beside this file\n"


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
        last_pass = " ".join(f"{q}:{int(dv_codec.fits(evaluations[q], q))}" for q in range(15 - 2 * LANES, -1, -1))
        print(f"segment {len(expect) - 1}: fits {fits:04x} qno {qno} fallback {int(fallback)}, last pass {last_pass}")
    (folder / "refit_coef.hex").write_text(NOTE + "\n".join(coef) + "\n")
    (folder / "refit_expect.hex").write_text(NOTE + "\n".join(expect) + "\n")
    (folder / "refit_bytes.hex").write_text(NOTE + "\n".join(data) + "\n")


def last_pass_mixed(blocks):
    macroblocks = refit_cases.model_blocks(blocks)
    results = {dv_codec.fits(dv_codec.evaluate(macroblocks, q), q) for q in range(15 - 2 * LANES + 1)}
    return results == {False, True}


def main():
    rng = random.Random(51)

    # the last pass leaves lanes 4 and 5 without a number; one segment fits at every number, one at none,
    # and one fits at some of numbers 3 to 0 and not at others
    segments = [refit_cases.segment(rng, "zero"), refit_cases.segment(rng, "fallback")]
    for attempt in range(200):
        blocks = [refit_cases.block(rng, 0.25, 20) for _ in range(30)]
        if last_pass_mixed(blocks):
            break
    else:
        raise SystemExit("no segment with a mixed last pass in 200 draws")
    segments.append(blocks)
    write_cases(HERE, segments, 52)


if __name__ == "__main__":
    main()
