import random
import struct
import unittest
from fractions import Fraction

import numpy as np

import sucrose_cxe_model as model


def fp32_exact(bits):
    """Value of a binary32 pattern as a Fraction, subnormals flushed, or None for NaN and infinity."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    sign = -1 if bits >> 31 else 1
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150)


def fp32_round_exact(value, negative_zero):
    """Round a Fraction to binary32, nearest even, with subnormal results flushed."""
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    if exponent < -126:
        return sign
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)


def fp32_sum_exact(a, b):
    nan = model.fp32_is_nan(a) or model.fp32_is_nan(b)
    infinite_a = (a & 0x7FFFFFFF) == 0x7F800000
    infinite_b = (b & 0x7FFFFFFF) == 0x7F800000
    if nan or (infinite_a and infinite_b and (a ^ b) >> 31):
        return model.CANONICAL_NAN
    if infinite_a:
        return a
    if infinite_b:
        return b
    value = fp32_exact(a) + fp32_exact(b)
    both_negative = (a >> 31) and (b >> 31)
    return fp32_round_exact(value, negative_zero=bool(both_negative))


def single(bits_a, bits_b, function):
    return int(function(np.array([bits_a], dtype=np.uint32), np.array([bits_b], dtype=np.uint32))[0])


class CrcTest(unittest.TestCase):
    def test_check_strings(self):
        self.assertEqual(model.crc32_beats([int.from_bytes(b"123456789".ljust(32, b"\0"), "little")]),
                         model.zlib.crc32(b"123456789".ljust(32, b"\0")))
        self.assertEqual(model.zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(model.zlib.crc32(b"The quick brown fox jumps over the lazy dog"), 0x414FA339)

    def test_beat_byte_order(self):
        beat = int.from_bytes(bytes(range(32)), "little")
        self.assertEqual(model.beat_bytes(beat)[0], 0)
        self.assertEqual(model.beat_bytes(beat)[31], 31)
        self.assertEqual(beat & 0xFF, 0)
        self.assertEqual((beat >> 248) & 0xFF, 31)

    def test_data_frame_trailer(self):
        payload = [index * 0x0101010101 for index in range(64)]
        beats = model.data_frame(7, 1, model.FP32_SUM, 3, 10, 11, payload)
        self.assertEqual(len(beats), 66)
        covered = b"".join(model.beat_bytes(beat) for beat in beats[:65])
        self.assertEqual(len(covered), 2080)
        self.assertEqual(beats[65], model.zlib.crc32(covered))

    def test_grant_crc(self):
        beat = model.grant_beat(0x12, 2, model.INT32_SUM, 5, 0x100, 0x104)
        self.assertTrue(model.grant_crc_good(beat))
        self.assertFalse(model.grant_crc_good(beat ^ (1 << 40)))
        body = beat & ((1 << 224) - 1)
        self.assertEqual(beat >> 224, model.zlib.crc32(body.to_bytes(32, "little")))


class FieldTest(unittest.TestCase):
    def test_header_layout(self):
        beat = model.header_beat(model.FRAME_DATA, 0xA5, 3, model.FP32_MAX, 0x1234, 0x9C3, 0x9CB)
        self.assertEqual(beat & ((1 << 64) - 1), 0x0000_1234_23A5_0178)
        self.assertEqual((beat >> 64) & ((1 << 64) - 1), 0x9CB9_C378)
        self.assertEqual((beat >> 128) & ((1 << 64) - 1), 0x78)
        self.assertEqual((beat >> 192) & ((1 << 64) - 1), 0x78)
        fields = model.parse_header(beat)
        self.assertEqual(fields["chunk"], 0x1234)
        self.assertEqual(fields["source"], 0x9C3)
        self.assertEqual(fields["destination"], 0x9CB)
        self.assertEqual(beat & ~model.defined_header_mask(False), 0)

    def test_field_overflow(self):
        with self.assertRaises(ValueError):
            model.header_beat(model.FRAME_DATA, 0, 16, 0, 0, 0, 0)

    def test_element_position(self):
        elements = np.arange(512, dtype=np.uint32)
        beats = model.vector_to_beats(elements)
        self.assertEqual((beats[1] >> 96) & 0xFFFFFFFF, 11)
        self.assertTrue(np.array_equal(model.beats_to_vector(beats), elements))


class MergeTest(unittest.TestCase):
    def check(self, function, cases):
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(single(a, b, function), expected)
                self.assertEqual(single(b, a, function), expected)

    def test_fp32_sum_by_hand(self):
        self.check(model.fp32_sum, [
            (0x3F800000, 0x40000000, 0x40400000),   # 1 + 2 = 3
            (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24 ties to even 1
            (0x3F800001, 0x33800000, 0x3F800002),   # odd mantissa ties upward
            (0x3F800000, 0x34400000, 0x3F800002),   # 1 + 1.5 ulp rounds to 1 + 2 ulp
            (0x00000001, 0x00000001, 0x00000000),   # subnormal inputs are zeros
            (0x80000005, 0x80000000, 0x80000000),   # -subnormal + -0 = -0
            (0x00C00000, 0x80800000, 0x00000000),   # subnormal result flushed to +0
            (0x80C00000, 0x00800000, 0x80000000),   # and to -0
            (0x40490FDB, 0xC0490FDB, 0x00000000),   # exact cancellation is +0
            (0x80000000, 0x80000000, 0x80000000),
            (0x00000000, 0x80000000, 0x00000000),
            (0x7F800000, 0xFF800000, 0x7FC00000),   # opposite infinities
            (0x7F800000, 0x3F800000, 0x7F800000),
            (0x7F800001, 0x3F800000, 0x7FC00000),   # signalling NaN
            (0xFFC12345, 0x00000000, 0x7FC00000),
            (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
            (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half an ulp above the largest ties up
            (0xFF7FFFFF, 0xF3000000, 0xFF800000),
        ])

    def test_fp32_sum_against_exact_rounding(self):
        rng = random.Random(5)
        specials = [0, 0x80000000, 1, 0x80000001, 0x007FFFFF, 0x00800000, 0x80800000,
                    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001]
        for _ in range(4000):
            choice = rng.random()
            if choice < 0.2:
                a, b = rng.choice(specials), rng.getrandbits(32)
            elif choice < 0.6:
                a = rng.getrandbits(32)
                exponent = (a >> 23) & 0xFF
                shift = rng.randint(0, 30)
                b = (rng.getrandbits(1) << 31) | (max(0, min(254, exponent - shift)) << 23) | rng.getrandbits(23)
            else:
                a, b = rng.getrandbits(32), rng.getrandbits(32)
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(single(a, b, model.fp32_sum), fp32_sum_exact(a, b))

    def test_int32_sum(self):
        self.check(model.int32_sum, [
            (0x7FFFFFFF, 0x00000001, 0x80000000),
            (0xFFFFFFFF, 0x00000001, 0x00000000),
            (0x80000000, 0x80000000, 0x00000000),
            (0x12345678, 0x11111111, 0x23456789),
        ])

    def test_fp32_max_min(self):
        self.check(model.fp32_max, [
            (0x80000000, 0x00000000, 0x00000000),
            (0x00000001, 0x80000000, 0x00000000),   # flushed +0 above -0
            (0x7FC00000, 0x3F800000, 0x7FC00000),
            (0xFF800001, 0xFF800000, 0x7FC00000),
            (0x3F800000, 0x40000000, 0x40000000),
            (0xFF800000, 0xBF800000, 0xBF800000),
            (0x80000001, 0x80000002, 0x80000000),   # both flush to -0
        ])
        self.check(model.fp32_min, [
            (0x80000000, 0x00000000, 0x80000000),
            (0x80000001, 0x00000000, 0x80000000),
            (0xBF800000, 0xC0000000, 0xC0000000),
            (0x7F800000, 0x7F7FFFFF, 0x7F7FFFFF),
            (0x3F800000, 0x7FA00000, 0x7FC00000),
        ])

    def test_merges_commute_to_the_bit(self):
        rng = np.random.default_rng(3)
        a = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
        b = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
        for operation in range(4):
            self.assertTrue(np.array_equal(model.merge(operation, a, b), model.merge(operation, b, a)))


class OperationTest(unittest.TestCase):
    def test_two_ranks_by_hand(self):
        vectors = np.zeros((2, 1, 512), dtype=np.uint32)
        vectors[0, 0, :] = 0x3F800000
        vectors[1, 0, :] = 0x40000000
        expected = model.operation_expectations(vectors, 1, model.FP32_SUM, rank=1)
        self.assertEqual(int(expected["sent"][0][0, 5]), 0x40000000)
        self.assertEqual(int(expected["received"][0][0, 5]), 0x3F800000)
        self.assertEqual(int(expected["result"][0, 5]), 0x40400000)

    def test_partials_follow_recursive_doubling(self):
        rng = np.random.default_rng(1)
        vectors = rng.integers(0, 1000, (8, 2, 512)).astype(np.uint32)
        for rank in range(8):
            expected = model.operation_expectations(vectors, 3, model.INT32_SUM, rank)
            self.assertTrue(np.array_equal(expected["result"], vectors.sum(axis=0).astype(np.uint32)))
            group = [rank ^ 4 ^ low for low in range(4)]
            self.assertTrue(np.array_equal(expected["received"][2], vectors[group].sum(axis=0).astype(np.uint32)))
        self.assertTrue(model.all_ranks_agree(vectors.view(np.float32).astype(np.float32).view(np.uint32), 3, model.FP32_SUM))

    def test_rank_outside_group_zero(self):
        rng = np.random.default_rng(2)
        vectors = rng.integers(0, 1 << 20, (4, 1, 512)).astype(np.uint32)
        low = model.operation_expectations(vectors, 2, model.INT32_SUM, 1)
        high = model.operation_expectations(vectors, 2, model.INT32_SUM, 0x9C1)
        self.assertTrue(np.array_equal(low["result"], high["result"]))

    def test_round_zero_operation(self):
        vectors = np.full((1, 1, 512), 0x00000003, dtype=np.uint32)
        expected = model.operation_expectations(vectors, 0, model.FP32_SUM, 5)
        self.assertEqual(int(expected["result"][0, 0]), 3)   # no flush at K = 0


class GrantRuleTest(unittest.TestCase):
    def test_rounds_complete_without_deadlock(self):
        for ranks_log2, chunks, seed in [(1, 3, 1), (2, 3, 2), (3, 12, 3), (2, 20, 4)]:
            with self.subTest(ranks_log2=ranks_log2, chunks=chunks):
                trace = model.simulate_exchange(ranks_log2, chunks, seed=seed)
                self.assertEqual(len(trace), (1 << ranks_log2) * chunks * ranks_log2)


class LaneTest(unittest.TestCase):
    def test_scrambler_by_hand(self):
        # Only s[-39] is set: s[0] = s[-39], s[19] = s[-39], s[39] = s[0], s[58] = s[19] ^ s[0] = 0
        scrambler = model.Scrambler(1 << 38)
        self.assertEqual(scrambler.scramble(0), (1 << 0) | (1 << 19) | (1 << 39))

    def test_descrambler_synchronizes(self):
        rng = random.Random(9)
        sender = model.Scrambler(rng.getrandbits(58))
        receiver = model.Scrambler(0)
        payloads = [rng.getrandbits(64) for _ in range(10)]
        received = [receiver.descramble(sender.scramble(payload)) for payload in payloads]
        self.assertEqual(received[1:], payloads[1:])

    def test_link_round_trip(self):
        rng = random.Random(11)
        frames = []
        for chunk in range(3):
            payload = [rng.getrandbits(256) for _ in range(64)]
            frames.append(model.data_frame(9, 0, model.FP32_SUM, chunk, 20, 21, payload))
            frames.append([model.grant_beat(9, 1, model.FP32_SUM, chunk, 20, 22)])
        columns = [("idle", 0)] * 300 + model.link_columns(frames, first_column=300, marker_phase=400,
                                                             idle_between=2)
        self.assertIn(("marker", 0), columns)
        skews = [0, 24, 7, 13]
        offsets = [0, 65, 17, 40]
        received = []
        for lane in range(4):
            pairs = model.lane_blocks(columns, lane, skews[lane])
            words = model.encode_lane(pairs, offsets[lane], model.Scrambler(rng.getrandbits(58)))
            receiver = model.LaneReceiver()
            for word in words:
                receiver.push_word(word)
            self.assertEqual(receiver.lock_events, ["lock"])
            received.append(receiver.blocks)
        columns_out = model.deskew(received)
        marker_at = columns.index(("marker", 0))
        expected = [column for column in columns[marker_at + 1:] if column[0] != "idle"]
        self.assertEqual(columns_out[:len(expected) - 2], expected[:len(expected) - 2])

    def test_lock_lost_on_sixteen_bad_headers(self):
        rng = random.Random(4)
        pairs = [(model.SYNC_CONTROL, model.idle_payload())] * 200
        words = model.encode_lane(pairs, 5, model.Scrambler(rng.getrandbits(58)))
        bad = [word ^ (1 << 5) for word in words[150:181]]
        receiver = model.LaneReceiver()
        for word in words[:150] + bad[:15] + words[165:]:
            receiver.push_word(word)
        self.assertEqual(receiver.lock_events, ["lock"])
        self.assertEqual(receiver.invalid_in_lock, 15)
        self.assertTrue(all(kind in ("idle", "data") for kind, _ in receiver.blocks))
        receiver = model.LaneReceiver()
        for word in words[:150] + bad + words[181:]:
            receiver.push_word(word)
        self.assertEqual(receiver.lock_events[:2], ["lock", "lost"])
        self.assertGreaterEqual(receiver.invalid_in_lock, 15)
        self.assertLessEqual(receiver.invalid_in_lock, 30)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_match_the_generator(self):
        import pathlib
        import gen_cases
        directory = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name, settings in gen_cases.CASES.items():
            with self.subTest(case=name):
                lines = [line for line in (directory / f"{name}.hex").read_text().splitlines()
                         if not line.startswith("//")]
                beats = gen_cases.case_beats(*settings)
                self.assertEqual([int(line, 16) for line in lines], beats)


if __name__ == "__main__":
    unittest.main()
