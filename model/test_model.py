#!/usr/bin/env python3
import filecmp
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import make_cases as mc
import xsa_model as xm

CASE_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")


# INDEPENDENT REFERENCES

def e4m3_float(byte):
    sign = -1.0 if byte & 0x80 else 1.0
    exponent = (byte >> 3) & 15
    mantissa = byte & 7
    if exponent == 15 and mantissa == 7:
        return 0.0
    if exponent == 0:
        return sign * math.ldexp(mantissa / 8.0, -6)
    return sign * math.ldexp(1.0 + mantissa / 8.0, exponent - 7)


def bf16_fraction(bits):
    exponent = (bits >> 7) & 0xFF
    assert 0 < exponent < 0xFF or bits == 0
    if bits == 0:
        return Fraction(0)
    value = Fraction(128 + (bits & 0x7F), 128) * Fraction(2) ** (exponent - 127)
    return -value if bits & 0x8000 else value


def bf16_float(bits):
    return float(bf16_fraction(bits))


def check_nearest_even(test, bits, exact):
    """bits must be the BF16 value nearest to exact, ties to even."""
    value = bf16_fraction(bits)
    test.assertEqual(bits & 0x8000 != 0, exact < 0)
    for neighbour in (bits - 1, bits + 1):
        if (neighbour & 0x7FFF) in (0, 0x7F80) or neighbour & 0x7F80 == 0:
            continue
        other = bf16_fraction(neighbour & 0xFFFF)
        if (other < 0) != (value < 0):
            continue
        gap, other_gap = abs(exact - value), abs(exact - other)
        test.assertLessEqual(gap, other_gap, (hex(bits), exact))
        if gap == other_gap:
            test.assertEqual(bits & 1, 0, ("tie not to even", hex(bits)))


def float_softmax_row(query, keys, values, scale):
    scores = [sum(q * k for q, k in zip(query, key)) / 2.0 ** 18 * scale / 256
              for key in keys]
    top = max(scores)
    weights = [2.0 ** (s - top) for s in scores]
    total = sum(weights)
    row = []
    spread = []
    for i in range(xm.HEAD):
        row.append(sum(w * v[i] for w, v in zip(weights, values)) / total / 512)
        spread.append(sum(w * abs(v[i]) for w, v in zip(weights, values))
                      / total / 512)
    return row, spread


def window_vectors(data):
    keys = [xm.unpack_elements(mc.pack(key)) for level in data.levels
            for key, _ in level]
    values = [xm.unpack_elements(mc.pack(value)) for level in data.levels
              for _, value in level]
    queries = [xm.unpack_elements(mc.pack(query)) for query in data.queries]
    return queries, keys, values


def unit_query(element=0):
    query = [0] * xm.HEAD
    query[element] = 512
    return query


def keys_with_scores(scores):
    # With a unit query and score_scale 1.0, S = floor(64 * key element 0).
    return [[round(s * 512)] + [0] * 15 for s in scores]


# ARITHMETIC

class TableTest(unittest.TestCase):
    def test_end_values(self):
        self.assertEqual(len(xm.EXP_TABLE), 64)
        self.assertEqual(xm.EXP_TABLE[0], 32768)
        self.assertEqual(xm.EXP_TABLE[63], 64830)

    def test_against_float(self):
        for f, entry in enumerate(xm.EXP_TABLE):
            self.assertEqual(entry, round(2.0 ** (f / 64.0) * 32768), f)
        self.assertTrue(all(a < b for a, b in zip(xm.EXP_TABLE, xm.EXP_TABLE[1:])))


class E4M3Test(unittest.TestCase):
    def test_every_byte(self):
        for byte in range(256):
            self.assertEqual(xm.decode_e4m3(byte) / 512.0, e4m3_float(byte), hex(byte))

    def test_special_values(self):
        self.assertEqual(xm.decode_e4m3(0x7F), 0)
        self.assertEqual(xm.decode_e4m3(0xFF), 0)
        self.assertEqual(xm.decode_e4m3(0x80), 0)
        self.assertEqual(xm.decode_e4m3(0x7E), 448 * 512)
        self.assertEqual(xm.decode_e4m3(0x01), 1)
        self.assertEqual(max(abs(v) for v in xm.E4M3), 448 * 512)

    def test_encoder_round_trip(self):
        for byte in range(256):
            if byte in (0x7F, 0xFF, 0x80):
                continue
            self.assertEqual(mc.encode(e4m3_float(byte)), byte, hex(byte))


class ScoreTest(unittest.TestCase):
    def test_floor_and_saturation(self):
        rng = random.Random(5)
        for _ in range(3000):
            query = [rng.choice(xm.E4M3) for _ in range(16)]
            key = [rng.choice(xm.E4M3) for _ in range(16)]
            scale = rng.randrange(4096)
            exact = Fraction(sum(q * k for q, k in zip(query, key)) * scale, 2 ** 20)
            expected = max(-32768, min(32767, math.floor(exact)))
            self.assertEqual(xm.score(query, key, scale), expected)

    def test_ends(self):
        top = [448 * 512] * 16
        self.assertEqual(xm.score(top, top, 0x05C), 32767)
        self.assertEqual(xm.score(top, [-v for v in top], 0x05C), -32768)
        self.assertEqual(xm.score([1] + [0] * 15, [-1] + [0] * 15, 1), -1)
        self.assertEqual(xm.score(top, top, 0), 0)


class BF16Test(unittest.TestCase):
    def test_random_operands(self):
        rng = random.Random(11)
        for _ in range(4000):
            acc = rng.getrandbits(rng.randrange(1, 42)) * rng.choice((1, -1))
            total = rng.randrange(32768, 192 * 64830 + 1)
            bits = xm.bf16_ratio(acc, total)
            if acc == 0:
                self.assertEqual(bits, 0)
                continue
            check_nearest_even(self, bits, Fraction(acc, total * 512))

    def test_ties_to_even(self):
        for total in (32768, 3 * 32768, 5 * 32768 * 16):
            factor = total // 32768
            for mantissa in range(128, 256):
                for shift in (0, 5, 20):
                    acc = factor * (2 * mantissa + 1) << shift
                    bits = xm.bf16_ratio(acc, total)
                    exact = Fraction(acc, total * 512)
                    check_nearest_even(self, bits, exact)
                    self.assertEqual(bits & 1, 0)
                    rounded = mantissa + (mantissa & 1)
                    self.assertEqual(bf16_fraction(bits),
                                     exact * rounded / (mantissa + Fraction(1, 2)))

    def test_carry_into_exponent(self):
        # 255.5 (a tie) and 255.75 units of 2^-7 round up to 2.0
        cases = [(511 << 16, 0x4000), (1023 << 15, 0x4000), (1021 << 15, 0x3FFF),
                 (509 << 16, 0x3FFE), (-(511 << 16), 0xC000), (511 << 24, 0x4400)]
        for acc, bits in cases:
            self.assertEqual(xm.bf16_ratio(acc, 32768), bits, hex(acc))
            check_nearest_even(self, bits, Fraction(acc, 32768 * 512))

    def test_zero_and_ends(self):
        self.assertEqual(xm.bf16_ratio(0, 32768), 0x0000)
        self.assertEqual(xm.bf16_ratio(512 * 32768, 32768), 0x3F80)
        self.assertEqual(xm.bf16_ratio(-512 * 32768, 32768), 0xBF80)
        smallest = xm.bf16_ratio(1, 192 * 64830)
        self.assertEqual((smallest >> 7) - 127, -33)
        largest = xm.bf16_ratio(192 * 64830 * 229376, 32768)
        check_nearest_even(self, largest, Fraction(192 * 64830 * 229376, 32768 * 512))

    def test_bound_is_enforced(self):
        with self.assertRaises(AssertionError):
            xm.bf16_ratio(1 << 42, 1)


class SoftmaxTest(unittest.TestCase):
    def test_random_windows_against_float(self):
        checked = 0
        for seed in range(6):
            data = mc.realistic_window(mc.Source(2000 + seed), 16)
            queries, keys, values = window_vectors(data)
            for scale in (0x05C, 0x100, 0x030):
                for query in queries:
                    row = [bf16_float(b) for b in xm.result_row(query, keys, values, scale)]
                    expected, spread = float_softmax_row(query, keys, values, scale)
                    for got, want, size in zip(row, expected, spread):
                        self.assertLessEqual(abs(got - want), 0.01 * size)
                        if abs(want) >= 0.3 * size:
                            self.assertLess(abs(got - want), 0.02 * abs(want))
                            checked += 1
        self.assertGreater(checked, 2000)

    def test_dominant_key(self):
        data = mc.dominant_key_window()
        queries, keys, values = window_vectors(data)
        for query in queries:
            acc, total = xm.attend(query, keys, values, 0x100)
            self.assertEqual(total, 32768 + 191 * 64)
            row = [bf16_float(xm.bf16_ratio(a, total)) for a in acc]
            expected, _ = float_softmax_row(query, keys, values, 0x100)
            for got, want in zip(row, expected):
                self.assertGreater(abs(want), 0.008)
                self.assertLess(abs(got - want), 0.01 * abs(want))

    def test_largest_operands(self):
        data = mc.largest_window()
        queries, keys, values = window_vectors(data)
        for query in queries:
            acc, total = xm.attend(query, keys, values, 0x05C)
            self.assertEqual(total, 192 * xm.EXP_TABLE[63 if query[0] > 0 else 0])
            if query[0] > 0:
                self.assertEqual(acc[0], 192 * 64830 * 229376)
                self.assertEqual(acc[15], -192 * 64830 * 229376)
            row = [xm.bf16_ratio(a, total) for a in acc]
            self.assertEqual(row, [0x43E0] * 8 + [0xC3E0] * 8)

    def test_shift_limits(self):
        negative = [-448 * 512] * 16
        zero = [0] * 16
        for rise, expected in ((42, -1), (43, 0)):
            keys = keys_with_scores([-15.0, -15.0 + rise])
            acc, total = xm.attend(unit_query(), keys, [negative, zero], 0x100)
            self.assertEqual(acc, [expected] * 16)
            self.assertEqual(total, 32768)

    def test_distance_limit(self):
        big = [448 * 512] * 16
        zero = [0] * 16
        for distance, expected in ((15, 1), (16, 0)):
            keys = keys_with_scores([0.0, -float(distance)])
            acc, total = xm.attend(unit_query(), keys, [zero, big], 0x100)
            self.assertEqual(total, 32768 + expected)
            self.assertEqual(acc, [expected * 448 * 512] * 16)

    def test_rise_rescales(self):
        keys = keys_with_scores([0.0, 0.5, 3.0])
        ones = [512] * 16
        acc, total = xm.attend(unit_query(), keys, [ones] * 3, 0x100)
        second = 32768 + xm.EXP_TABLE[32]
        self.assertEqual(total, (second >> 3) + 32768)
        self.assertEqual(acc, [(second * 512 >> 3) + 32768 * 512] * 16)


# STREAM

COUNT = 2
SCALE = 0x05C


class Sender:
    def __init__(self, seed=1):
        self.src = mc.Source(seed)
        self.packets = [mc.config_packet(COUNT, SCALE)]
        self.data = {}

    def window(self, w, count=COUNT):
        if w not in self.data:
            self.data[w] = mc.realistic_window(self.src, count)
        return self.data[w]

    def query(self, w, words=None):
        words = mc.query_words(self.window(w)) if words is None else words
        self.packets.append(mc.frame(xm.TYPE_QUERY, w, words))

    def level(self, w, level, words=None):
        words = mc.level_words(self.window(w), level) if words is None else words
        self.packets.append(mc.frame(xm.TYPE_LEVEL0 + level, w, words))

    def levels(self, w):
        for level in range(3):
            self.level(w, level)

    def clean(self, w):
        self.query(w)
        self.levels(w)

    def raw(self, kind, words, tag=0):
        self.packets.append(mc.frame(kind, tag, words))

    def run(self):
        return xm.run_stream(mc.flatten(self.packets))


def summary(out):
    return xm.window_summary(out)


def data_of(out):
    return [beat[2] for beat in out]


class ErrorTableTest(unittest.TestCase):
    def reference(self, sender, edit=None):
        """Output of a clean stream of the same windows, edited first."""
        clean = Sender()
        for w, data in sender.data.items():
            clean.data[w] = mc.WindowData([list(q) for q in data.queries],
                                          [list(level) for level in data.levels])
        if edit:
            edit(clean.data)
        for w in sorted(clean.data):
            clean.clean(w)
        return clean.run()

    def test_clean_query(self):
        s = Sender()
        for w in range(3):
            s.clean(w)
        self.assertEqual(summary(s.run()), [(0, COUNT)] * 3)

    def test_query_tag_ahead(self):
        s = Sender()
        s.clean(0)
        s.query(3)
        for w in (1, 2, 3):
            s.levels(w)
        s.clean(4)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (1, 2), (0, 2), (0, 2)])

        def no_queries(data):
            for w in (1, 2):
                data[w].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, no_queries)))

    def test_query_tag_behind(self):
        for tag in (0, 9):                   # duplicate (d 15) and d 8
            s = Sender()
            s.clean(0)
            s.query(tag, [0] * COUNT)
            s.clean(1)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)], tag)
            self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_short_and_long_query(self):
        for beats in (1, 5):
            s = Sender()
            s.clean(0)
            words = mc.query_words(s.window(1))
            s.query(1, (words + [s.src.word()] * beats)[:beats])
            s.levels(1)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)], beats)

            def cut(data):
                data[1].queries = data[1].queries[:beats] + [[0] * 16] * (COUNT - beats)
            self.assertEqual(data_of(out), data_of(self.reference(s, cut if beats < COUNT else None)))

    def test_kv_stale(self):
        for late in (True, False):
            s = Sender()
            s.clean(0)
            s.query(1)
            if late:
                s.level(0, 1)                # t - e = 15
            s.level(1, 0)
            if not late:
                s.level(9, 2, [s.src.word()] * 128)     # t - e = 8
            s.level(1, 1)
            s.level(1, 2)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)])
            self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_kv_tag_ahead(self):
        s = Sender()
        s.clean(0)
        s.query(1)
        s.level(1, 2)
        s.query(2)
        s.query(3)
        s.levels(3)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (1, 2), (0, 2)])

        def missing(data):
            data[1].levels[0] = data[1].levels[1] = [([0] * 16, [0] * 16)] * 64
            data[2].levels = [[([0] * 16, [0] * 16)] * 64] * 3
        self.assertEqual(data_of(out), data_of(self.reference(s, missing)))

    def test_kv_without_query(self):
        s = Sender()
        s.clean(0)
        s.levels(1)
        s.clean(2)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)])

        def no_queries(data):
            data[1].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, no_queries)))

    def test_kv_without_query_ahead(self):
        # a key-value packet two windows ahead of q queues both windows,
        # so a query of the second one that follows it is stale
        s = Sender()
        s.clean(0)
        s.level(2, 0)
        s.query(2)
        s.level(2, 1)
        s.level(2, 2)
        s.clean(3)
        s.clean(4)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (1, 2), (1, 2), (0, 2)])

        def placeholders(data):
            data[1] = mc.WindowData([[0] * 16] * COUNT, [[([0] * 16, [0] * 16)] * 64] * 3)
            data[2].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, placeholders)))

    def test_query_after_its_key_values(self):
        # the placeholder has taken the tag, so the late query is stale
        s = Sender()
        s.clean(0)
        s.levels(1)
        s.query(1)
        s.clean(2)
        s.clean(3)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (1, 2), (0, 2)])

        def no_queries(data):
            data[1].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, no_queries)))

    def test_stale_query_before_jump(self):
        # the pending flag goes to the first queued window, which the jump
        # flags anyway
        s = Sender()
        s.clean(0)
        s.query(0)
        s.query(2)
        s.levels(1)
        s.levels(2)
        self.assertEqual(summary(s.run()), [(0, 2), (1, 2), (0, 2)])

    def test_kv_duplicate_level(self):
        s = Sender()
        s.clean(0)
        s.query(1)
        s.level(1, 0)
        s.level(1, 0, [s.src.word() for _ in range(128)])
        s.level(1, 1)
        s.level(1, 2)
        s.clean(2)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)])
        self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_kv_short_and_long(self):
        for beats in (1, 101, 127, 129, 200):
            s = Sender()
            s.clean(0)
            s.query(1)
            words = mc.level_words(s.window(1), 1)
            s.level(1, 0)
            s.level(1, 1, (words + [s.src.word() for _ in range(beats)])[:beats])
            s.level(1, 2)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)], beats)
            tokens = min(beats // 2, 64)

            def cut(data):
                level = data[1].levels[1]
                data[1].levels[1] = level[:tokens] + [([0] * 16, [0] * 16)] * (64 - tokens)
            self.assertEqual(data_of(out), data_of(self.reference(s, cut)), beats)

    def test_long_configuration(self):
        s = Sender()
        s.clean(0)
        s.window(1, 3)
        s.window(2, 3)
        s.raw(xm.TYPE_CONFIG, [mc.config_word(3, SCALE), mc.config_word(1, SCALE)])
        s.clean(1)
        s.clean(2)
        self.assertEqual(summary(s.run()), [(0, 2), (1, 3), (0, 3)])

    def test_bad_query_count(self):
        for count in (0, 17, 31):
            s = Sender()
            s.clean(0)
            s.raw(xm.TYPE_CONFIG, [mc.config_word(count, 0x7FF)])
            s.clean(1)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (1, 2), (0, 2)], count)
            self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_reserved(self):
        for kind in (5, 6, 7):
            for place in range(3):
                s = Sender()
                s.clean(0)
                if place == 0:
                    s.raw(kind, [s.src.word()] * 3, tag=1)
                s.query(1)
                if place == 1:
                    s.raw(kind, [s.src.word()] * 2, tag=2)
                s.level(1, 0)
                if place == 2:
                    s.raw(kind, [s.src.word()] * 128, tag=1)
                s.level(1, 1)
                s.level(1, 2)
                s.clean(2)
                out = s.run()
                self.assertEqual(summary(out), [(0, 2)] * 3, (kind, place))
                self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_reserved_one_beat(self):
        # before a query, after it, between levels and after the last level
        for kind in (5, 6, 7):
            for place in range(4):
                s = Sender()
                s.clean(0)
                if place == 0:
                    s.raw(kind, [s.src.word()], tag=1)
                s.query(1)
                if place == 1:
                    s.raw(kind, [s.src.word()], tag=2)
                s.level(1, 0)
                if place == 2:
                    s.raw(kind, [s.src.word()], tag=1)
                s.level(1, 1)
                s.level(1, 2)
                if place == 3:
                    s.raw(kind, [s.src.word()], tag=1)
                s.clean(2)
                s.clean(3)
                out = s.run()
                flagged = 1 if place == 0 else 2
                expected = [(int(w == flagged), 2) for w in range(4)]
                self.assertEqual(summary(out), expected, (kind, place))
                self.assertEqual(data_of(out), data_of(self.reference(s)))

    def test_reserved_one_beat_flags_once(self):
        s = Sender()
        s.clean(0)
        s.query(1)
        s.raw(5, [0])
        s.level(1, 0)
        s.raw(7, [0])
        s.level(1, 1)
        s.level(1, 2)
        s.raw(6, [0])
        s.clean(2)
        s.clean(3)
        self.assertEqual(summary(s.run()), [(0, 2), (0, 2), (1, 2), (0, 2)])

    def test_reserved_configuration_word(self):
        for beats in (1, 2):
            s = Sender()
            s.clean(0)
            position = len(s.packets)
            s.raw(6, [mc.config_word(COUNT, 0x200)] * beats)
            s.clean(1)
            s.clean(2)
            out = s.run()
            self.assertEqual(summary(out), [(0, 2), (int(beats == 1), 2), (0, 2)], beats)
            self.assertEqual(data_of(out), data_of(self.reference(s)))
            s.packets[position] = mc.config_packet(COUNT, 0x200)
            self.assertNotEqual(data_of(s.run())[8:], data_of(out)[8:])

    def test_reserved_in_place_of_query_at_lead_six(self):
        # Q8 is replaced while window 3 receives its key-value packets. Only
        # window 8 is flagged, by the tag jump of Q9.
        s = Sender()
        packets = lead_stream(s, 12, 6)
        position = next(n for n, packet in enumerate(packets)
                        if packet[0][0] == (8 << 3 | xm.TYPE_QUERY))
        block = xm.Block()
        for beat in mc.flatten(packets[:position]):
            block.beat(*beat)
        self.assertEqual((block.q, block.e), (8, 3))
        packets[position] = mc.frame(5, 8, [s.src.word()] * COUNT)
        s.packets = [s.packets[0]] + packets
        out = s.run()
        self.assertEqual(summary(out), [(0, 2)] * 8 + [(1, 2)] + [(0, 2)] * 3)

        def no_queries(data):
            data[8].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, no_queries)))

    def test_two_reserved_queries(self):
        s = Sender()
        s.raw(5, [0] * COUNT, tag=0)
        s.raw(5, [0] * COUNT, tag=1)
        s.levels(0)
        s.levels(1)
        s.clean(2)
        out = s.run()
        self.assertEqual(summary(out), [(1, 2), (1, 2), (0, 2)])

        def no_queries(data):
            for w in (0, 1):
                data[w].queries = [[0] * 16] * COUNT
        self.assertEqual(data_of(out), data_of(self.reference(s, no_queries)))


def lead_stream(sender, windows, lead, lost=()):
    """Packets of windows 0 to windows-1 at a query lead, without those lost.

    lost holds windows (all packets of their key-value part) and
    (window, level) pairs.
    """
    data = [sender.window(w) for w in range(windows)]
    packets = mc.clean_stream([mc.WindowData(d.queries, d.levels) for d in data],
                              mc.lead_slots(windows, lead))
    kept = []
    for packet in packets:
        kind = packet[0][0] & 7
        tag = packet[0][0] >> 3
        if kind >= xm.TYPE_LEVEL0 and (tag in lost or
                                      (tag, kind - xm.TYPE_LEVEL0) in lost):
            continue
        kept.append(packet)
    return kept


class QueryCloseTest(unittest.TestCase):
    reference = ErrorTableTest.reference

    def test_lost_burst_at_lead_six(self):
        # Window 2's level 2 and all of windows 3 and 4 are lost. Q8, Q9 and
        # Q10 close windows 2, 3 and 4, so the queue never holds nine windows.
        s = Sender()
        s.packets += lead_stream(s, 12, 6, lost=((2, 2), 3, 4))
        block = xm.Block()
        for beat in mc.flatten(s.packets):
            block.beat(*beat)
            self.assertLessEqual(block.q - block.e, 6)
        out = s.run()
        self.assertEqual(summary(out), [(0, 2)] * 2 + [(1, 2)] * 3 + [(0, 2)] * 7)

        def missing(data):
            data[2].levels[2] = [([0] * 16, [0] * 16)] * 64
            for w in (3, 4):
                data[w].levels = [[([0] * 16, [0] * 16)] * 64] * 3
        self.assertEqual(data_of(out), data_of(self.reference(s, missing)))

    def test_close_order_and_moment(self):
        # Q6 closes window 0 before it is queued, so window 0's key-value
        # packets that follow are stale.
        s = Sender()
        for w in range(6):
            s.query(w)
        s.level(0, 0)
        before = xm.Block()
        for beat in mc.flatten(s.packets):
            before.beat(*beat)
        self.assertEqual((before.q, before.e), (6, 0))
        s.query(6)
        after = xm.Block()
        for beat in mc.flatten(s.packets):
            after.beat(*beat)
        self.assertEqual((after.q, after.e), (7, 1))
        self.assertTrue(after.windows[0].closed and after.windows[0].flagged)
        self.assertFalse(after.windows[1].closed)

    def test_jump_closes_behind(self):
        # A query tag jump of seven from q = e = 0 queues windows 0 to 6 and
        # closes windows 0 and 1, flagged.
        s = Sender()
        s.query(7)
        out = s.run()
        self.assertEqual(summary(out), [(1, 2), (1, 2)])

    def test_stale_query_closes_nothing(self):
        s = Sender()
        for w in range(6):
            s.query(w)
        s.query(14)                          # d 8 from q = 6: stale
        for w in range(6):
            s.levels(w)
        self.assertEqual(summary(s.run()), [(0, 2)] * 6)


LEAD_SENTENCE = ("windows 0 to L-7 are closed early and windows 0 to L-6 are "
                 "flagged, for a lead L from 7 to 14. At a lead of six or less "
                 "no window is flagged.")


class LeadTest(unittest.TestCase):
    reference = ErrorTableTest.reference

    def test_note_states_the_rule(self):
        with open(os.path.join(os.path.dirname(HERE), "doc", "interface.rst")) as handle:
            note = " ".join(handle.read().split())
        self.assertIn(LEAD_SENTENCE, note)

    def lead_run(self, lead):
        s = Sender(seed=40 + lead)
        for w in range(lead):
            s.query(w)
        for w in range(lead):
            s.levels(w)
        return s, s.run()

    def test_flagged_windows_by_lead(self):
        # The rule of the interface note, checked at leads 1 to 14
        for lead in range(1, 15):
            s, out = self.lead_run(lead)
            flagged = [w for w, (flag, _) in enumerate(summary(out)) if flag]
            expected = list(range(lead - 5)) if lead >= 7 else []
            self.assertEqual(flagged, expected, lead)
            self.assertEqual(len(summary(out)), lead)

            def early(data):
                for w in range(lead - 6):
                    data[w].levels = [[([0] * 16, [0] * 16)] * 64] * 3
            self.assertEqual(data_of(out), data_of(self.reference(s, early)), lead)

    def test_leads_six_to_nine(self):
        expected = {6: [], 7: [0, 1], 8: [0, 1, 2], 9: [0, 1, 2, 3]}
        for lead, windows in expected.items():
            _, out = self.lead_run(lead)
            self.assertEqual([w for w, (flag, _) in enumerate(summary(out)) if flag],
                             windows, lead)

    def test_legal_streams_flag_nothing(self):
        rng = random.Random(17)
        for trial in range(40):
            windows = rng.randrange(8, 30)
            slots = []
            for w in range(windows):
                # the query of window w goes before some packet of a window
                # from w-5 on, and never before one of window w-6
                window = rng.randrange(max(0, w - 5), w + 1)
                slot = (window, 0 if window == w else rng.randrange(3))
                slots.append(max(slot, slots[-1]) if slots else slot)
            orders = [tuple(rng.sample(range(3), 3)) for _ in range(windows)]
            s = Sender(seed=100 + trial)
            data = [s.window(w) for w in range(windows)]
            s.packets += mc.clean_stream(data, slots, orders)
            mc.check_sender_rules(s.packets)
            block = xm.Block()
            for beat in mc.flatten(s.packets):
                block.beat(*beat)
                self.assertLessEqual(block.q - block.e, 6)
            out = block.output()
            self.assertEqual(summary(out), [(0, COUNT)] * windows, trial)
            self.assertEqual(data_of(out), data_of(self.reference(s)), trial)


class OpenBoundTest(unittest.TestCase):
    def test_guard_message(self):
        block = xm.Block()
        for _ in range(xm.QUEUE_ENTRIES):
            block.queue([], True)
        with self.assertRaises(xm.StreamError) as raised:
            block.queue([], True)
        self.assertIn("at most 8 open", str(raised.exception))

    def test_random_streams_stay_within(self):
        # Packets of any type, tag and length in any order never open more
        # windows than the queue holds.
        rng = random.Random(23)
        for trial in range(300):
            block = xm.Block()
            block.query_count = rng.choice((1, 2, 16))
            for _ in range(rng.randrange(10, 80)):
                kind = rng.choice((0, 1, 1, 1, 2, 3, 4, 2, 3, 4, 5, 7))
                tag = rng.randrange(16)
                if kind == xm.TYPE_CONFIG:
                    words = [mc.config_word(rng.choice((1, 2, 16, 0)), 0x05C)]
                elif kind == xm.TYPE_QUERY:
                    words = [0] * rng.choice((1, 2, 16))
                else:
                    words = [0] * rng.choice((2, 128, 128))
                for n, word in enumerate(words):
                    block.beat(tag << 3 | kind, int(n == len(words) - 1), word)
                self.assertLessEqual(block.q - block.e, xm.QUEUE_ENTRIES, trial)


class FramingTest(unittest.TestCase):
    def test_first_beat_decides(self):
        s = Sender()
        s.clean(0)
        out = s.run()
        beats = mc.flatten(s.packets)
        altered = [(tuser if n == 0 or beats[n - 1][1] else tuser ^ 0x5D, last, data)
                   for n, (tuser, last, data) in enumerate(beats)]
        self.assertNotEqual(altered, beats)
        self.assertEqual(xm.run_stream(altered), out)

    def test_configuration_tag_ignored(self):
        outs = set()
        for tag in (0, 5, 15):
            s = Sender()
            s.packets[0] = mc.config_packet(COUNT, SCALE, tag=tag)
            s.clean(0)
            outs.add(tuple(s.run()))
        self.assertEqual(len(outs), 1)

    def test_unfinished_packet(self):
        s = Sender()
        s.clean(0)
        out = s.run()
        beats = mc.flatten(s.packets) + mc.flatten([mc.query_packet(1, s.window(1))])[:-1]
        self.assertEqual(xm.run_stream(beats), out)

    def test_open_window_has_no_output(self):
        s = Sender()
        s.clean(0)
        s.query(1)
        s.level(1, 0)
        self.assertEqual(summary(s.run()), [(0, 2)])

    def test_row_packing(self):
        s = Sender()
        s.clean(0)
        out = s.run()
        queries, keys, values = window_vectors(s.data[0])
        for r, query in enumerate(queries):
            row = xm.result_row(query, keys, values, SCALE)
            for b in range(4):
                flag, last, data = out[4 * r + b]
                self.assertEqual(data, sum(row[4 * b + i] << 16 * i for i in range(4)))
                self.assertEqual(last, int(r == COUNT - 1 and b == 3))

    def test_tag_wrap(self):
        s = Sender()
        for w in range(20):
            s.clean(w)
        self.assertEqual(summary(s.run()), [(0, 2)] * 20)

    def test_width_checks(self):
        with self.assertRaises(AssertionError):
            xm.run_stream([(0x80, 1, 0)])
        with self.assertRaises(AssertionError):
            xm.run_stream([(1, 1, 1 << 128)])


# CASE FILES

class SenderRuleTest(unittest.TestCase):
    def stream(self, windows, lead):
        src = mc.Source(3)
        data = [mc.realistic_window(src, 1) for _ in range(windows)]
        before = {0: [mc.config_packet(1, SCALE)]}
        return mc.clean_stream(data, mc.lead_slots(windows, lead), before_query=before)

    def test_largest_lead_passes(self):
        mc.check_sender_rules(self.stream(9, 6))

    def test_broken_rules_fail(self):
        with self.assertRaises(AssertionError):
            mc.check_sender_rules(self.stream(9, 7))
        packets = self.stream(2, 1)
        broken = [
            packets[:1] + packets[2:3] + packets[1:2] + packets[3:],     # level before query
            packets[:3] + packets[2:],                                   # duplicate level
            packets[:-1],                                                # window left open
            packets + [mc.frame(5, 0, [0])],                             # reserved type
            packets[:1] + [mc.frame(xm.TYPE_QUERY, 0, [0, 0])] + packets[2:],   # long query
        ]
        for stream in broken:
            with self.assertRaises(AssertionError):
                mc.check_sender_rules(stream)


class CaseFileTest(unittest.TestCase):
    LINE_IN = re.compile(r"^[0-7][0-9a-f] [01] [0-9a-f]{32}$")
    LINE_OUT = re.compile(r"^[01] [01] [0-9a-f]{16}$")
    NAMES = ["sustained", "single", "quarter", "mixed", "partial", "malformed",
             "lost", "extreme", "interleave", "reset_a", "reset_b", "lead_8", "lead_9",
             "queue_full", "queue_jump", "reserved_config", "reserved_kv",
             "reserved_query", "reserved_long", "long_query"]

    def test_reproducible_and_committed(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            runs = [subprocess.Popen([sys.executable, os.path.join(HERE, "make_cases.py"),
                                      directory], stdout=subprocess.DEVNULL)
                    for directory in (first, second)]
            self.assertEqual([run.wait() for run in runs], [0, 0])
            files = sorted(os.listdir(first))
            self.assertEqual(files, sorted(name + suffix for name in self.NAMES
                                           for suffix in (".in", ".out")))
            self.assertEqual(files, sorted(os.listdir(second)))
            match, mismatch, errors = filecmp.cmpfiles(first, second, files, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))
            match, mismatch, errors = filecmp.cmpfiles(first, CASE_DIR, files, shallow=False)
            self.assertEqual((mismatch, errors), ([], []), "tests/cases is stale")

    def test_line_format(self):
        for name in self.NAMES:
            for suffix, pattern in ((".in", self.LINE_IN), (".out", self.LINE_OUT)):
                with open(os.path.join(CASE_DIR, name + suffix)) as handle:
                    lines = handle.read().split("\n")
                self.assertEqual(lines[-1], "")
                self.assertGreater(len(lines), 1)
                for line in lines[:-1]:
                    self.assertRegex(line, pattern, name + suffix)

    def test_replay_matches(self):
        for name in self.NAMES:
            beats = xm.read_beats(os.path.join(CASE_DIR, name + ".in"))
            expected = xm.read_beats(os.path.join(CASE_DIR, name + ".out"))
            self.assertEqual(xm.run_stream(beats), expected, name)


if __name__ == "__main__":
    unittest.main()
