import dv_bits
import dv_codec

SCT_VIDEO = 4
SCT_CONFIG = 7

WORD_DC = 0x8000
WORD_EOB = 0x9000
WORD_MB = 0xA000
WORD_SEGMENT = 0xB000
WORD_ABORT = 0xC000

RESET_CONFIG = {"ctrl": 0x03, "qno_min": 0, "sta_out": 0}
REGISTER_NAMES = {0x00: "ctrl", 0x01: "qno_min", 0x02: "sta_out"}


def parity(data):
    """Odd parity over data and parity bit."""
    return 1 - (bin(data).count("1") & 1)


def with_parity(data):
    return (parity(data) << 16) | data


def dc_word(dc, mode, cls):
    return WORD_DC | (cls << 10) | (mode << 9) | (dc & 511)


def ac_word(run, sign, amp):
    return (run << 9) | (sign << 8) | amp


class Config:
    def __init__(self):
        self.registers = dict(RESET_CONFIG)

    def write(self, address, value):
        name = REGISTER_NAMES.get(address)
        if name is not None:
            self.registers[name] = value

    @property
    def decode_enable(self):
        return self.registers["ctrl"] & 1

    @property
    def encode_enable(self):
        return (self.registers["ctrl"] >> 1) & 1

    @property
    def qno_min(self):
        return self.registers["qno_min"] & 15

    @property
    def sta_out(self):
        return self.registers["sta_out"] & 15


def deframe(data, config=None):
    """Port A bytes to complete segments.

    Returns (segments, config, errors); each segment is (dseq, segment,
    payloads, decode_enable).
    """
    config = config or Config()
    segments = []
    errors = 0
    open_segment = None
    for start in range(0, len(data) - 79, 80):
        block = data[start:start + 80]
        sct = block[0] >> 5
        dseq = block[1] >> 4
        dbn = block[2]
        payload = bytes(block[3:])
        if sct == SCT_CONFIG:
            count = payload[0]
            if count > 38:
                errors += 1
                continue
            for n in range(count):
                config.write(payload[2 * n + 1], payload[2 * n + 2])
            continue
        if sct != SCT_VIDEO:
            continue
        expected = (open_segment is not None and dseq == open_segment["dseq"]
                    and dbn == open_segment["next"] and dbn % 5 != 0)
        if expected:
            open_segment["payloads"].append(payload)
            open_segment["next"] += 1
            if len(open_segment["payloads"]) == 5:
                segments.append((dseq, dbn // 5, open_segment["payloads"], open_segment["enable"]))
                open_segment = None
            continue
        if open_segment is not None:
            errors += 1
            open_segment = None
        if dbn % 5 == 0 and dbn <= 134 and dseq <= 11:
            open_segment = {"dseq": dseq, "next": dbn + 1, "payloads": [payload],
                            "enable": config.decode_enable}
        else:
            errors += 1
    return segments, config, errors


def segment_words(dseq, segment, payloads):
    words = [WORD_SEGMENT | (dseq << 8) | (segment << 3)]
    for sta, qno, blocks in dv_bits.decode_segment(payloads):
        words.append(WORD_MB | (qno << 8) | (sta << 4))
        for block in blocks:
            words.append(dc_word(block.dc, block.mode, block.cls))
            words.extend(ac_word(run, sign, amp) for run, amp, sign in block.codes)
            words.append(WORD_EOB)
    return words


def segment_decoder_errors(payloads):
    """Decoder events of one decoded segment: one for each block that its bits leave unended."""
    decoded = dv_bits.decode_segment(payloads)
    return sum(not block.ended for sta, qno, blocks in decoded for block in blocks)


def error_counts(data=b"", values=(), config=None):
    """ERR_COUNT after a port A stream and port C values, from reset, each counter saturating at 255.

    A segment that is not decoded counts nothing in bits 23:16.
    """
    segments, _, port_a_errors = deframe(data, config)
    decoder = sum(segment_decoder_errors(payloads) for dseq, segment, payloads, enable in segments if enable)
    _, events = parse_port_c(list(values))
    counts = [events["parity"], events["malformed"], decoder, port_a_errors]
    return sum(min(count, 255) << (8 * n) for n, count in enumerate(counts))


def decode_stream(data, config=None):
    """Port A bytes to port B words (16-bit, no parity); starts with the abort word after reset."""
    segments, config, errors = deframe(data, config)
    words = [WORD_ABORT]
    for dseq, segment, payloads, enable in segments:
        if enable:
            words.extend(segment_words(dseq, segment, payloads))
    return words, config


class Malformed(Exception):
    pass


def parse_port_c(values):
    """Port C values ({par, data}) to complete output segments.

    Returns (segments, events) where each segment is a list of five
    macroblocks (header, list of blocks), a block being (dc, mode, cls,
    [(run, sign, amp)]); events counts voided segments and errors.
    """
    segments = []
    events = {"parity": 0, "malformed": 0, "abort": 0}
    state = "discard"
    current = None
    macroblock = None
    block = None

    def void(kind):
        nonlocal state, current, macroblock, block
        events[kind] += 1
        state = "discard"
        current = None
        macroblock = None
        block = None

    for value in values:
        data = value & 0xFFFF
        if (value >> 16) != parity(data):
            void("parity")
            continue
        kind = (data >> 12) & 0xF if data & 0x8000 else None
        if kind is not None and kind >= 0xD:
            if state != "discard":
                void("malformed")
            else:
                events["malformed"] += 1
            continue
        if kind == 0xB:
            if state != "discard" and current is not None:
                events["malformed"] += 1
            current = []
            state = "mb"
            macroblock = None
            block = None
            continue
        if kind == 0xC:
            if state != "discard":
                void("abort")
            continue
        if state == "discard":
            continue
        if state == "mb":
            if kind != 0xA:
                void("malformed")
                continue
            header = {"qno_a": (data >> 8) & 15, "qno_b": (data >> 4) & 15,
                      "edge": (data >> 3) & 1, "half": (data >> 2) & 1}
            macroblock = (header, [])
            current.append(macroblock)
            state = "dc"
            continue
        if state == "dc":
            if kind != 0x8:
                void("malformed")
                continue
            dc = data & 511
            if dc >= 256:
                dc -= 512
            block = (dc, (data >> 9) & 1, (data >> 10) & 3, [])
            position = 0
            state = "ac"
            continue
        if state == "ac":
            if kind is None:
                run = (data >> 9) & 63
                position += run + 1
                if position > 63:
                    void("malformed")
                    continue
                block[3].append((run, (data >> 8) & 1, data & 255))
                continue
            if kind != 0x9:
                void("malformed")
                continue
            macroblock[1].append(block)
            needed = 6 if macroblock[0]["edge"] else 8
            if len(macroblock[1]) < needed:
                state = "dc"
            elif len(current) < 5:
                state = "mb"
            else:
                segments.append(current)
                current = None
                state = "discard"
            continue
    return segments, events


def expand_segment(segment):
    """Dequantize and convert one port C segment into five lists of six CoefBlock."""
    output = []
    for header, blocks in segment:
        qno_a = header["qno_a"]
        qno_b = qno_a if header["edge"] else header["qno_b"]
        luma_qno = [qno_a, qno_a, qno_b, qno_b] if not header["edge"] else [qno_a] * 4
        coefs = [dv_codec.expand(dc, mode, cls, words, luma_qno[i])
                 for i, (dc, mode, cls, words) in enumerate(blocks[:4])]
        source_qno = [qno_a, qno_a, qno_b, qno_b]
        chroma = [dv_codec.expand(dc, mode, cls, words, source_qno[i])
                  for i, (dc, mode, cls, words) in enumerate(blocks[4:])]
        if header["edge"]:
            cr = dv_codec.convert_chroma(chroma[0], None, header["half"], True)
            cb = dv_codec.convert_chroma(chroma[1], None, header["half"], True)
        else:
            cr = dv_codec.convert_chroma(chroma[0], chroma[2], header["half"], False)
            cb = dv_codec.convert_chroma(chroma[1], chroma[3], header["half"], False)
        output.append(coefs + [cr, cb])
    return output


def encode_stream(values, config=None):
    """Port C values to port D bytes; returns (bytes, per-segment (qno, fallback))."""
    config = config or Config()
    segments, events = parse_port_c(values)
    output = bytearray()
    decisions = []
    if not config.encode_enable:
        return bytes(output), decisions
    for segment in segments:
        blocks = expand_segment(segment)
        data, qno, fallback = dv_codec.encode_segment(blocks, config.qno_min, config.sta_out)
        output.extend(data)
        decisions.append((qno, fallback))
    return bytes(output), decisions
