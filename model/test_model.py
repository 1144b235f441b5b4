import random
import shutil
import tempfile
import unittest
from pathlib import Path

import check_cases
import dv_bits
import dv_codec
import dv_vlc
import dvt_model
from dv_tables import AMP_ESCAPE, EOB_CODE, RUN_ESCAPE

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_codes(rng, count):
    codes = []
    position = 0
    while len(codes) < count:
        run = rng.choice([0, 0, 0, 1, 2, 5, 14, 15, 30])
        if position + run + 1 > 63:
            break
        position += run + 1
        codes.append((run, rng.choice([1, 1, 2, 3, 9, 22, 23, 200, 255]), rng.randint(0, 1)))
    return codes


def random_segment(rng):
    while True:
        mbs = []
        for mb in range(5):
            blocks = [(rng.randint(-256, 255), rng.randint(0, 1), rng.randint(0, 3),
                       random_codes(rng, rng.choice([0, 2, 6, 12, 30]))) for _ in range(6)]
            mbs.append((rng.randint(0, 15), rng.randint(0, 15), blocks))
        if sum(len(dv_bits.block_string(b[3])) for m in mbs for b in m[2]) <= 2680:
            return mbs


def split(data):
    return [data[77 * m:77 * m + 77] for m in range(5)]


class Distribution(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(11)
        passes = set()
        for _ in range(60):
            mbs = random_segment(rng)
            decoded = dv_bits.decode_segment(split(dv_bits.place_segment(mbs)))
            for (sta, qno, blocks), (dsta, dqno, dblocks) in zip(mbs, decoded):
                self.assertEqual((sta, qno), (dsta, dqno))
                for (dc, mode, cls, codes), block in zip(blocks, dblocks):
                    self.assertEqual((dc, mode, cls, codes), (block.dc, block.mode, block.cls, block.codes))
                    self.assertTrue(block.ended)
            for mb in range(5):
                sizes = [len(dv_bits.block_string(b[3])) for b in mbs[mb][2]]
                overflow = sum(max(0, s - a) for s, a in zip(sizes, dv_bits.AREA_BITS))
                free = sum(max(0, a - s) for s, a in zip(sizes, dv_bits.AREA_BITS))
                passes.add(1 if overflow == 0 else 2 if overflow <= free else 3)
        self.assertEqual(passes, {1, 2, 3})

    def test_overfull_segment_is_refused(self):
        blocks = [(0, 0, 0, [(0, 200, 0)] * 40) for _ in range(6)]
        with self.assertRaises(OverflowError):
            dv_bits.place_segment([(0, 0, blocks)] * 5)

    def test_fallback_ends_blocks_in_their_areas(self):
        blocks = [(0, 0, 2, [(0, 1, 0)] * 45) for _ in range(4)] + [(0, 0, 0, [])] * 2
        data = dv_bits.place_segment([(0, 0, blocks)] * 5, fallback=True)
        decoded = dv_bits.decode_segment(split(data))
        for sta, qno, dblocks in decoded:
            self.assertEqual([len(b.codes) for b in dblocks], [32, 32, 32, 32, 0, 0])

    def test_block_without_eob_is_ended(self):
        rng = random.Random(5)
        data = bytearray(dv_bits.place_segment(random_segment(rng)))
        data[1:15] = bytes([data[1], (data[2] & 0xF0) | 0x0F]) + bytes([0xFF] * 12)
        decoded = dv_bits.decode_segment(split(bytes(data)))
        self.assertTrue(all(block.ended for mb in decoded for block in mb[2]))


def code_bits(codes):
    return "".join(dv_vlc.encode(run, amp, sign) for run, amp, sign in codes)


def filling(bits):
    """Codes of run 0 and amplitude 1 or 2 whose bits add up to exactly bits."""
    fours = bits % 3
    return [(0, 1, n % 2) for n in range((bits - 4 * fours) // 3)] + [(0, 2, 0)] * fours


def full(index, tail=EOB_CODE):
    """Codes that fill the area of block index exactly, then tail."""
    size = dv_bits.AREA_BITS[index] - (len(EOB_CODE) if tail == EOB_CODE else 0)
    return filling(size), code_bits(filling(size)) + tail


class CorruptSegment(unittest.TestCase):
    ONES = [(0, 1, n % 2) for n in range(63)]

    def decode(self, strings, default="short"):
        """strings maps (mb, block) to bits; other blocks hold one code or fill their area exactly."""
        mbs = []
        for mb in range(5):
            blocks = []
            for index in range(6):
                bits = strings.get((mb, index))
                if bits is None:
                    bits = code_bits([(1, 1, 0)]) + EOB_CODE if default == "short" else full(index)[1]
                blocks.append((8 * mb + index, 0, 1, bits))
            mbs.append((0, 9, blocks))
        data = dv_bits.place_strings(mbs)
        return dv_bits.decode_segment(split(data)), split(data)

    def test_overrun_in_pass_1(self):
        codes, y1 = full(1, code_bits([(0, 3, 0)]) + EOB_CODE)
        strings = {(2, 0): code_bits([(62, 1, 0), (0, 1, 1), (0, 7, 0)]) + EOB_CODE, (2, 1): y1}
        decoded, payloads = self.decode(strings)
        blocks = decoded[2][2]
        self.assertEqual(blocks[0].codes, [(62, 1, 0)])
        self.assertTrue(blocks[0].ended)
        # the bits after the overrunning code are free bits, which Y1 reads first in pass 2
        self.assertEqual(blocks[1].codes, codes + [(0, 7, 0)])
        words = dvt_model.segment_words(3, 5, payloads)
        start = words.index(dvt_model.dc_word(16, 0, 1))
        self.assertEqual(words[start + 1:start + 3], [dvt_model.ac_word(62, 0, 1), dvt_model.WORD_EOB])

    def test_overrun_in_pass_2(self):
        codes, y1 = full(1, "")
        strings = {(1, 0): code_bits(self.ONES + [(0, 2, 0), (0, 5, 1)]) + EOB_CODE, (1, 1): y1}
        decoded, payloads = self.decode(strings)
        blocks = decoded[1][2]
        self.assertEqual(blocks[0].codes, self.ONES)
        self.assertTrue(blocks[0].ended)
        self.assertEqual(blocks[1].codes, codes + [(0, 5, 1)])
        self.assertTrue(all(block.ended for mb in decoded for block in mb[2]))

    def test_overrun_by_a_run_in_pass_2(self):
        codes, y3 = full(3, "")
        head = filling(dv_bits.AREA_BITS[2])
        strings = {(0, 2): code_bits(head + [(64 - len(head), 1, 1), (0, 6, 0)]) + EOB_CODE, (0, 3): y3}
        decoded, payloads = self.decode(strings)
        self.assertEqual(decoded[0][2][2].codes, head)
        # a code of rule 3 is two codes to the decoder: the zero run ends Y2 and Y3 takes the coefficient
        self.assertEqual(decoded[0][2][3].codes, codes + [(0, 1, 1), (0, 6, 0)])

    def test_overrun_in_pass_3(self):
        strings = {(mb, index): full(index)[1] for mb in (0, 1) for index in range(6)}
        y3_codes, strings[(0, 3)] = full(3, "")
        y1_codes, strings[(1, 1)] = full(1, "")
        strings[(0, 2)] = code_bits(self.ONES[:60]) + "111110101111" + code_bits([(0, 5, 1)]) + EOB_CODE
        strings[(1, 0)] = code_bits(self.ONES + [(0, 2, 0), (0, 3, 1)]) + EOB_CODE
        decoded, payloads = self.decode(strings)
        self.assertEqual(decoded[0][2][2].codes, self.ONES[:60])
        self.assertEqual(decoded[0][2][3].codes, y3_codes + [(0, 5, 1)])
        self.assertEqual(decoded[1][2][0].codes, self.ONES)
        self.assertEqual(decoded[1][2][1].codes, y1_codes + [(0, 3, 1)])

    def test_block_cut_by_segment_end(self):
        y0_codes, y0 = full(0, code_bits([(0, 3, 0)]) + "111110101101" + code_bits([(0, 9, 1)])[:3])
        y1_codes, y1 = full(1, "")
        cb = code_bits(filling(dv_bits.AREA_BITS[5] - 20 - len(EOB_CODE))) + EOB_CODE
        decoded, payloads = self.decode({(0, 0): y0, (2, 1): y1, (4, 5): cb}, default="full")
        # the zero run and the incomplete code at the end of the pool are dropped
        self.assertEqual(decoded[0][2][0].codes, y0_codes + [(0, 3, 0)])
        self.assertEqual(decoded[2][2][1].codes, y1_codes)
        words = dvt_model.segment_words(3, 5, payloads)
        start = words.index(dvt_model.dc_word(0, 0, 1))
        end = start + 1 + len(y0_codes) + 1
        self.assertEqual(words[end - 1:end + 2], [dvt_model.ac_word(0, 0, 3), dvt_model.WORD_EOB,
                                                  dvt_model.dc_word(1, 0, 1)])

    def test_codes_the_encoder_never_writes(self):
        strings = {(0, 4): RUN_ESCAPE + "000011" + AMP_ESCAPE + "000001011" + AMP_ESCAPE + "00000000"
                           + "11111001111" + "000" + EOB_CODE,
                   (0, 5): "001" + RUN_ESCAPE + "000010" + EOB_CODE,
                   (1, 3): RUN_ESCAPE + "111111" + EOB_CODE,
                   (4, 0): RUN_ESCAPE + "111110" + EOB_CODE}
        decoded, payloads = self.decode(strings)
        self.assertEqual(decoded[0][2][4].codes, [(4, 5, 1), (3, 1, 0)])
        self.assertEqual(decoded[0][2][5].codes, [(0, 1, 1)])
        self.assertEqual(decoded[1][2][3].codes, [])
        self.assertEqual(decoded[4][2][0].codes, [])
        self.assertTrue(all(block.ended for mb in decoded for block in mb[2]))


class DecoderCount(unittest.TestCase):
    decode = CorruptSegment.decode

    def count(self, strings, default="short"):
        decoded, payloads = self.decode(strings, default)
        return dvt_model.segment_decoder_errors(payloads)

    def test_ended_blocks_count_nothing(self):
        self.assertEqual(self.count({}), 0)
        self.assertEqual(self.count({(2, 0): code_bits([(62, 1, 0), (0, 1, 1), (0, 7, 0)]) + EOB_CODE}), 0)
        self.assertEqual(self.count({(0, 5): "001" + RUN_ESCAPE + "000010" + EOB_CODE}), 0)

    def test_one_for_each_unended_block(self):
        y0 = full(0, code_bits([(0, 3, 0)]) + "111110101101" + code_bits([(0, 9, 1)])[:3])[1]
        y1 = full(1, "")[1]
        cb = code_bits(filling(dv_bits.AREA_BITS[5] - 20 - len(EOB_CODE))) + EOB_CODE
        self.assertEqual(self.count({(0, 0): y0, (2, 1): y1, (4, 5): cb}, default="full"), 2)

    def test_dropout(self):
        strings = {(mb, index): "0" * dv_bits.AREA_BITS[index] for mb in range(5) for index in range(6)}
        self.assertEqual(self.count(strings), 30)

    def test_error_counts_saturate(self):
        strings = {(mb, index): "0" * dv_bits.AREA_BITS[index] for mb in range(5) for index in range(6)}
        decoded, payloads = self.decode(strings)
        stream = b"".join(bytes([0x9F, 0x37, 5 * number + mb]) + payloads[mb] for number in range(9) for mb in range(5))
        self.assertEqual(dvt_model.error_counts(stream), 0xFF << 16)
        self.assertEqual(dvt_model.error_counts(stream[:80 * 40]), 240 << 16)
        self.assertEqual(dvt_model.error_counts(stream[:80 * 10]), 60 << 16)
        off = bytes([0xF7, 0x07, 0x00, 1, 0x00, 0x02]) + bytes([0xFF] * 74)
        self.assertEqual(dvt_model.error_counts(off + stream[:80 * 10]), 0)


class Quantization(unittest.TestCase):
    def test_requantize_same_step_is_exact(self):
        for q in range(16):
            for c in range(4):
                for scan in range(1, 64):
                    for amp in (1, 2, 77, 255):
                        value = dv_codec.dequantize(amp, 1, q, c, scan)
                        self.assertEqual(dv_codec.requantize(value, q, c, scan), (amp, 1))

    def test_rounding(self):
        self.assertEqual(dv_codec.requantize(3, 0, 0, 1), (1, 0))
        self.assertEqual(dv_codec.requantize(-4, 0, 2, 1), (0, 1))
        self.assertEqual(dv_codec.requantize(-5, 0, 2, 1), (1, 1))
        self.assertEqual(dv_codec.requantize(12, 0, 2, 1), (1, 0))
        self.assertEqual(dv_codec.requantize(13, 0, 2, 1), (2, 0))


class Decision(unittest.TestCase):
    def blocks_of(self, name):
        values = [int(line, 16) for line in (CASES / f"{name}_pc.hex").read_text().split()]
        segments, events = dvt_model.parse_port_c(values)
        return [dvt_model.expand_segment(segment) for segment in segments]

    def test_spill_limit(self):
        detailed, chroma = self.blocks_of("spill")
        self.assertEqual(dv_codec.evaluate(detailed, 15), (2680, 2176, False))
        self.assertEqual(dv_codec.decide(detailed, 0)[0], 5)
        self.assertEqual(dv_codec.evaluate(chroma, 15), (2679, 1983, False))
        self.assertEqual(dv_codec.decide(chroma, 0)[:2], (15, False))

    def test_no_number_fits(self):
        (blocks,) = self.blocks_of("nofit")
        self.assertEqual(dv_codec.decide(blocks, 0)[:2], (0, True))

    def test_qno_min(self):
        (blocks,) = self.blocks_of("class3")
        self.assertEqual(dv_codec.decide(blocks, 0)[0], 15)
        self.assertEqual(blocks[0][4].cls, 3)
        self.assertEqual(blocks[2][4].cls, 0)


class PortC(unittest.TestCase):
    def test_errors_void_segments(self):
        values = [int(line, 16) for line in (CASES / "errors_pc.hex").read_text().split()]
        segments, events = dvt_model.parse_port_c(values)
        self.assertEqual(len(segments), 4)
        self.assertEqual(events["parity"], 1)
        self.assertEqual(events["abort"], 1)
        self.assertGreaterEqual(events["malformed"], 3)


class Checker(unittest.TestCase):
    def test_cases_match_model(self):
        names, failed, failures = check_cases.check(CASES)
        self.assertEqual(failures, [])
        self.assertGreaterEqual(len(names), 9)

    def test_counts_match_model(self):
        def values(name):
            path = CASES / name
            return [int(line, 16) for line in path.read_text().split()] if path.exists() else []

        errors_a, saturate_a = bytes(values("tb_errors_pa.hex")), bytes(values("tb_saturate_pa.hex"))
        errors_c, saturate_c = values("tb_errors_pc.hex"), values("tb_saturate_pc.hex")
        self.assertEqual(values("tb_errors_counts.hex"),
                         [dvt_model.error_counts(errors_a, errors_c),
                          dvt_model.error_counts(errors_a + saturate_a, errors_c + saturate_c)])
        self.assertEqual(values("tb_saturate_counts.hex"), [dvt_model.error_counts(saturate_a)])

    def test_checker_sees_a_corrupted_code(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder)
            for name in ("overflow_pa.hex", "overflow_pb_expected.hex"):
                shutil.copy(CASES / name, copy / name)
            lines = (copy / "overflow_pa.hex").read_text().split()
            lines[3 + 5] = f"{int(lines[3 + 5], 16) ^ 0x40:02x}"
            (copy / "overflow_pa.hex").write_text("\n".join(lines) + "\n")
            names, failed, failures = check_cases.check(copy)
            self.assertEqual(failed, {"overflow"})


if __name__ == "__main__":
    unittest.main()
