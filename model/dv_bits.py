import dv_vlc
from dv_tables import CHROMA_AREA_BITS, EOB_CODE, LUMA_AREA_BITS

BLOCK_BITS = [112, 112, 112, 112, 80, 80]
AREA_BITS = [LUMA_AREA_BITS] * 4 + [CHROMA_AREA_BITS] * 2
HEADER_BITS = 12


class Block:
    """One decoded block: DC fields and the nonzero coefficients."""

    def __init__(self, dc, mode, cls):
        self.dc = dc
        self.mode = mode
        self.cls = cls
        self.codes = []
        self.position = 0
        self.pending = 0
        self.partial = ""
        self.ended = False

    def consume(self, bits):
        """Decode whole codes from partial + bits; return the bits used from bits."""
        stream = self.partial + bits
        offset = 0
        while not self.ended:
            result = dv_vlc.decode(stream, offset)
            if result is None:
                self.partial = stream[offset:]
                return len(bits)
            length, kind, run, amp, sign = result
            offset += length
            if kind == "eob":
                self.ended = True
                break
            position = self.position + run + 1
            if position > 63:
                self.ended = True
                break
            self.position = position
            if amp == 0:
                self.pending += run + 1
            else:
                self.codes.append((self.pending + run, amp, sign))
                self.pending = 0
        used = offset - len(self.partial)
        self.partial = ""
        return used


def dc_fields(area):
    dc = int(area[0:9], 2)
    if dc >= 256:
        dc -= 512
    return dc, int(area[9]), int(area[10:12], 2)


def bits_of(data):
    return "".join(format(byte, "08b") for byte in data)


def decode_segment(payloads):
    """Undo the three passes of one video segment.

    payloads is the five 77-byte macroblocks. Returns a list of five
    (sta, qno, blocks) with six Block objects each.
    """
    macroblocks = []
    for payload in payloads:
        bits = bits_of(payload)
        sta = payload[0] >> 4
        qno = payload[0] & 15
        blocks = []
        free = []
        start = 8
        for index in range(6):
            area = bits[start:start + BLOCK_BITS[index]]
            start += BLOCK_BITS[index]
            block = Block(*dc_fields(area))
            ac = area[HEADER_BITS:]
            used = block.consume(ac)
            free.append(ac[used:] if block.ended else "")
            blocks.append(block)
        macroblocks.append((sta, qno, blocks, "".join(free)))

    segment_pool = []
    for sta, qno, blocks, pool in macroblocks:
        offset = 0
        for block in blocks:
            if not block.ended and offset < len(pool):
                offset += block.consume(pool[offset:])
                if not block.ended:
                    break
        segment_pool.append(pool[offset:])

    pool = "".join(segment_pool)
    offset = 0
    for sta, qno, blocks, unused in macroblocks:
        for block in blocks:
            if not block.ended and offset < len(pool):
                offset += block.consume(pool[offset:])
    return [(sta, qno, blocks) for sta, qno, blocks, unused in macroblocks]


def block_string(codes):
    """Bit string of a block: codes given as (run, amp, sign), then EOB."""
    return "".join(dv_vlc.encode(run, amp, sign) for run, amp, sign in codes) + EOB_CODE


def dc_header(dc, mode, cls):
    return format(dc & 511, "09b") + str(mode) + format(cls, "02b")


def fallback_string(codes, size):
    """Codes that fit the area together with an EOB, then the EOB."""
    kept = ""
    for run, amp, sign in codes:
        code = dv_vlc.encode(run, amp, sign)
        if len(kept) + len(code) + len(EOB_CODE) > size:
            break
        kept += code
    return kept + EOB_CODE


def place_segment(macroblocks, fallback=False):
    """Place five macroblocks by the three passes.

    macroblocks: five (sta, qno, blocks) with blocks six (dc, mode, cls,
    codes). With fallback, pass 1 only and codes that do not fit are dropped.
    Returns 385 bytes. Raises OverflowError when the codes do not fit.
    """
    strings = []
    for sta, qno, blocks in macroblocks:
        placed = []
        for index, (dc, mode, cls, codes) in enumerate(blocks):
            stream = fallback_string(codes, AREA_BITS[index]) if fallback else block_string(codes)
            placed.append((dc, mode, cls, stream))
        strings.append((sta, qno, placed))
    return place_strings(strings)


def place_strings(macroblocks):
    """Place five macroblocks of block bit strings by the three passes.

    macroblocks: five (sta, qno, blocks) with blocks six (dc, mode, cls,
    bits). The bits need not decode to whole blocks, so corrupt segments can
    be built. Returns 385 bytes. Raises OverflowError when the bits do not fit.
    """
    areas = []
    overflow = []
    free = []
    for sta, qno, blocks in macroblocks:
        mb_areas = []
        mb_overflow = []
        mb_free = []
        for index, (dc, mode, cls, stream) in enumerate(blocks):
            size = AREA_BITS[index]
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
        bits = overflow[mb]
        slots = free[mb]
        for bit, (index, position) in zip(bits, slots):
            areas[mb][index][position] = bit
        rest_overflow.append(bits[len(slots):])
        rest_free.extend((mb, index, position) for index, position in slots[len(bits):])
    bits = "".join(rest_overflow)
    if len(bits) > len(rest_free):
        raise OverflowError(f"{len(bits) - len(rest_free)} bits do not fit")
    for bit, (mb, index, position) in zip(bits, rest_free):
        areas[mb][index][position] = bit

    output = bytearray()
    for mb, (sta, qno, blocks) in enumerate(macroblocks):
        bits = format(((sta & 15) << 4) | (qno & 15), "08b")
        for index, (dc, mode, cls, stream) in enumerate(blocks):
            bits += dc_header(dc, mode, cls) + "".join(areas[mb][index])
        output.extend(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))
    return bytes(output)
