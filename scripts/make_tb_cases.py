#!/usr/bin/env python3
"""Write the testbench's combined cases into tests/cases/tb_*.hex.

Each combined case joins the inputs of generated cases (port A bytes, port C
words) and takes its expected outputs from the reference model run on the
joined stream, so a case that follows another is checked exactly. Run
scripts/make_cases.py first.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import dv_bits  # noqa: E402
import dvt_model  # noqa: E402
import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
SEGMENT_BYTES = 385


def read_hex(name):
    return [int(line, 16) for line in (CASES / name).read_text().split()]


def write_hex(name, values, digits):
    (CASES / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))


def port_a(name):
    path = CASES / f"{name}_pa.hex"
    return bytes(read_hex(path.name)) if path.exists() else b""


def port_c(name):
    path = CASES / f"{name}_pc.hex"
    return read_hex(path.name) if path.exists() else []


def port_c_segments(name):
    """Port C values of a case cut at each segment header."""
    values = port_c(name)
    segments = []
    for value in values:
        data = value & 0xFFFF
        if data & 0xF000 == dvt_model.WORD_SEGMENT:
            segments.append([])
        if segments:
            segments[-1].append(value)
    return segments


def combine(name, inputs_a, inputs_c):
    stream = b"".join(inputs_a)
    config = None
    if stream:
        words, config = dvt_model.decode_stream(stream)
        write_hex(f"{name}_pa.hex", stream, 2)
        write_hex(f"{name}_pb_expected.hex", [dvt_model.with_parity(w) for w in words], 5)
    values = [v for part in inputs_c for v in part]
    if values:
        data, decisions = dvt_model.encode_stream(values, config)
        write_hex(f"{name}_pc.hex", values, 5)
        write_hex(f"{name}_pd_expected.hex",
                  [((1 << 8) if n % 77 == 0 else 0) | byte for n, byte in enumerate(data)], 3)
        _, events = dvt_model.parse_port_c(values)
        return len(data) // SEGMENT_BYTES, events
    return 0, None


def main():
    written = {}

    # dense segments on both halves, then the dense-luma segment whose MB0 Y3 ends in pass 3
    written["tb_dense"] = combine("tb_dense", [port_a("dense"), port_a("overflow")], [port_c("dense")])

    # overflow into pass 2 and pass 3, both spill-space cases and the fallback
    written["tb_spill"] = combine("tb_spill", [port_a("overflow")],
                                  [port_c("overflow"), port_c("spill"), port_c("nofit")])

    # mixed DCT modes between the chroma sources, square edge macroblocks, class 3 merges
    written["tb_chroma"] = combine("tb_chroma", [], [port_c("mixed"), port_c("class3")])

    # malformed input, then ordinary traffic that must come through exactly; port C adds an AC word
    # where a DC word is due, a block without its EOB word and a parity error on a segment header
    good = port_c_segments("workload")
    ac_first = list(good[0])
    ac_first.insert(2, dvt_model.with_parity(dvt_model.ac_word(1, 0, 5)))
    no_eob = list(good[1])
    eobs = [n for n, value in enumerate(no_eob) if value & 0xFFFF == dvt_model.WORD_EOB]
    del no_eob[eobs[2]]
    bad_header = list(good[2])
    bad_header[0] ^= 1 << 16
    written["tb_errors"] = combine("tb_errors", [port_a("errors"), port_a("overflow")],
                                   [port_c("errors"), ac_first, no_eob, bad_header, good[3],
                                    port_c("mixed"), port_c("class3")])

    # ERR_COUNT after the errors run, all four counters from the model
    stream = port_a("tb_errors")
    values = port_c("tb_errors")
    expected = dvt_model.error_counts(stream, values)
    # then eight dropout segments (30 decoder events each) saturate the decoder count, 300 words of bad
    # parity and 300 segments cut by a reserved word the two port C counts, and a good segment on each
    # half must still come through; each reserved word follows a segment header, so it is seen outside
    # the discard state
    dropouts = b""
    for number in range(8):
        strings = {(mb, index): "0" * dv_bits.AREA_BITS[index] for mb in range(5) for index in range(6)}
        segment = dv_bits.place_strings(make_cases.corrupt_segment(random.Random(81 + number), "short", strings))
        dropouts += make_cases.video_blocks(5, number, segment)
    bad_parity = [dvt_model.with_parity(dvt_model.ac_word(0, 0, 1)) ^ (1 << 16)] * 300
    reserved = [dvt_model.with_parity(dvt_model.WORD_SEGMENT), dvt_model.with_parity(0xD000)] * 300
    combine("tb_saturate", [dropouts, port_a("overflow")], [bad_parity, reserved, port_c("class3")])
    saturated = dvt_model.error_counts(stream + port_a("tb_saturate"), values + port_c("tb_saturate"))
    write_hex("tb_errors_counts.hex", [expected, saturated], 8)
    print(f"tb_errors  ERR_COUNT {expected:08x}, then {saturated:08x}")
    # the saturation case's port A stream alone from reset, for the decoder count under io_rst_n
    alone = dvt_model.error_counts(port_a("tb_saturate"))
    write_hex("tb_saturate_counts.hex", [alone], 8)
    print(f"tb_saturate ERR_COUNT {alone:08x} from its port A stream alone")

    # configuration phases around the generated case: its port C words under the reset values first,
    # then encoding turned off for one segment and on again with new values
    written["tb_cfgpre"] = combine("tb_cfgpre", [], [port_c("config")])
    good = port_c_segments("workload")
    off = make_cases.config_block([(0x00, 0x01)]) + make_cases.padding(30)
    written["tb_cfgoff"] = combine("tb_cfgoff", [off], [good[4]])
    on = make_cases.config_block([(0x00, 0x03), (0x01, 0x00), (0x02, 0x03)]) + make_cases.padding(30)
    written["tb_cfgon"] = combine("tb_cfgon", [on], [good[5]])

    # port C side of the packet phases run: eleven output segments, each encoded with the registers that
    # its phase gives (reset values, before, inside, at the boundary, two packets together, encoding off,
    # then the later of two packets around a segment's last byte, a packet that no segment follows, the
    # reset values again after an io reset that cuts a packet, and a waiting packet kept by a BIST run);
    # the port A side is built by the bench. The files are not named as a case, since no single register
    # state gives their expected bytes.
    phase_registers = [(0x03, 0, 0), (0x03, 5, 9), (0x02, 2, 4), (0x02, 2, 4), (0x03, 7, 1), (0x03, 10, 11),
                       (0x01, 3, 11), (0x03, 3, 6), (0x03, 3, 6), (0x03, 0, 0), (0x03, 0, 5)]
    phase_segments = port_c_segments("workload")[:len(phase_registers)]
    phase_bytes = b""
    for values, (ctrl, qno_min, sta_out) in zip(phase_segments, phase_registers):
        config = dvt_model.Config()
        for address, value in ((0x00, ctrl), (0x01, qno_min), (0x02, sta_out)):
            config.write(address, value)
        data, _ = dvt_model.encode_stream(values, config)
        phase_bytes += data
    write_hex("tb_cfgphase_words.hex", [v for values in phase_segments for v in values], 5)
    write_hex("tb_cfgphase_bytes.hex",
              [((1 << 8) if n % 77 == 0 else 0) | byte for n, byte in enumerate(phase_bytes)], 3)
    written["tb_cfgphase"] = (len(phase_bytes) // SEGMENT_BYTES, None)

    # the first output segments of the workload for the reset and backpressure runs
    workload_a = port_a("workload")
    written["tb_short"] = combine("tb_short", [workload_a[:80 * 70]],
                                  [sum(port_c_segments("workload")[:10], [])])

    for name, (segments, events) in written.items():
        print(f"{name:10s} {segments:3d} output segments {events or ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
