#!/usr/bin/env python3
"""Port A vectors with configuration packets at the segment boundaries, and the port B words they give.

A packet applies from the first video segment completed after it, so the expected words follow from the
order of the DIF blocks alone. The segments' words come from the reference model; the decode enable of
each segment is worked out here.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dv_bits  # noqa: E402
import dvt_model  # noqa: E402

DSEQ = 5


def dif_block(sct, dseq, dbn, payload):
    return bytes([(sct << 5) | 0x17, (dseq << 4) | 0x7, dbn]) + bytes(payload)


def config_block(pairs, count=None):
    payload = [len(pairs) if count is None else count]
    for address, value in pairs:
        payload += [address, value]
    payload += [0xFF] * (77 - len(payload))
    return dif_block(dvt_model.SCT_CONFIG, 0, 0, payload)


def audio_block(dbn):
    return dif_block(3, DSEQ, dbn, [0xFF] * 77)


def random_segment(rng):
    macroblocks = []
    for _ in range(5):
        blocks = []
        for index in range(6):
            codes = []
            position = 0
            while len(codes) < rng.randint(2, 6 if index < 4 else 3):
                run = rng.choice((0, 0, 1, 2, 4))
                if position + run + 1 > 63:
                    break
                position += run + 1
                codes.append((run, rng.randint(1, 6), rng.randint(0, 1)))
            blocks.append((rng.randint(-200, 200), rng.randint(0, 1), rng.randint(0, 2), codes))
        macroblocks.append((rng.randint(0, 15), rng.randint(0, 15), blocks))
    data = dv_bits.place_segment(macroblocks)
    return [data[77 * mb:77 * mb + 77] for mb in range(5)]


def main():
    rng = random.Random(21)
    stream = []
    words = [dvt_model.WORD_ABORT]
    pending = 1

    def packet(pairs, count=None):
        nonlocal pending
        stream.append(config_block(pairs, count))
        if count is None:
            for address, value in pairs:
                if address == 0x00:
                    pending = value & 1

    def segment(number, inside=None):
        payloads = random_segment(rng)
        for mb in range(5):
            if inside and mb in inside:
                packet(inside[mb])
            stream.append(dif_block(4, DSEQ, 5 * number + mb, payloads[mb]))
        if pending:
            words.extend(dvt_model.segment_words(DSEQ, number, payloads))

    # a packet between the fourth and fifth video blocks turns its own segment off
    segment(0)
    segment(1, inside={4: [(0x00, 0x02)]})

    # a packet right after a segment's last block waits for the next segment, and two packets before one
    # segment apply together with the later write winning
    packet([(0x00, 0x03)])
    segment(2)
    packet([(0x00, 0x02)])
    packet([(0x05, 0x77), (0x00, 0x03)])
    segment(3)

    # a packet after a segment and audio blocks between it and the next segment
    segment(4)
    packet([(0x00, 0x02)])
    stream.extend(audio_block(n) for n in range(3))
    segment(5)
    packet([(0x00, 0x03), (0x01, 0x04)])
    segment(6)

    # a packet with N above 38 is ignored whole
    packet([(0x00, 0x02)], count=39)
    segment(7)

    data = b"".join(stream)
    (HERE / "decode_pa.hex").write_text("".join(f"{value:02x}\n" for value in data))
    (HERE / "decode_pb_expected.hex").write_text(
        "".join(f"{dvt_model.with_parity(word):05x}\n" for word in words))
    print(f"config_atomic: {len(data)} port A bytes, {len(words)} port B words")


if __name__ == "__main__":
    main()
