#!/usr/bin/env python3
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xsa_model as xm

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), "tests", "cases")

NAN = 0x7F
NEGATIVE_ZERO = 0x80
MAX_BYTE = 0x7E                 # 448
ONE_BYTE = 0x38                 # 1.0
SQRT2 = math.sqrt(2.0)


# E4M3 ENCODING

_POSITIVE = sorted((xm.E4M3[byte], byte) for byte in range(0x7F))
_POSITIVE_VALUES = [value for value, _ in _POSITIVE]


def encode(x):
    """Nearest E4M3 byte to a real value, ties to even, clamped to 448."""
    magnitude = min(abs(x) * 512.0, float(xm.E4M3[MAX_BYTE]))
    index = bisect.bisect_left(_POSITIVE_VALUES, magnitude)
    if index == len(_POSITIVE):
        index -= 1
    best = _POSITIVE[index]
    if index > 0:
        below = _POSITIVE[index - 1]
        gap_below = magnitude - below[0]
        gap_above = best[0] - magnitude
        if gap_below < gap_above or (gap_below == gap_above and
                                     below[1] % 2 == 0):
            best = below
    byte = best[1]
    return byte | 0x80 if x < 0 and byte else byte


def exact(x):
    """Byte of a value that E4M3 holds exactly."""
    byte = encode(x)
    assert xm.E4M3[byte] == x * 512, x
    return byte


# RANDOM SOURCE

class Source:
    # Only random() and getrandbits() are used, because their sequences
    # are the same in every Python 3 release.
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.rng.random()

    def gauss(self, sigma=1.0):
        # Sum of six uniforms, close enough to normal. Library log and cos
        # can differ in the last bit between machines and flip a rounding.
        total = sum(self.rng.random() for _ in range(6))
        return sigma * (total - 3.0) * SQRT2

    def below(self, n):
        return self.rng.getrandbits(32) % n

    def pick(self, items):
        return items[self.below(len(items))]

    def word(self, bits=128):
        return self.rng.getrandbits(bits)


# WINDOW DATA

class WindowData:
    def __init__(self, queries, levels):
        self.queries = queries      # byte lists of 16
        self.levels = levels        # per level, 64 (key bytes, value bytes)


def realistic_window(src, count):
    # Roughly normal elements with a spread that changes per window. A
    # shared direction makes some keys line up with the queries, and the
    # coarser levels carry larger keys, so the running maximum keeps rising
    # through a pass.
    query_sigma = src.uniform(0.9, 1.7)
    key_sigma = src.uniform(0.9, 1.7)
    value_sigma = src.uniform(0.25, 2.0)
    direction = [src.gauss() for _ in range(xm.HEAD)]
    queries = []
    for _ in range(count):
        weight = src.uniform(0.3, 1.0)
        queries.append([encode(query_sigma * (weight * direction[j] + src.gauss()))
                        for j in range(xm.HEAD)])
    levels = []
    for level in range(xm.LEVELS):
        gain = (0.8, 1.0, 1.2)[level]
        tokens = []
        for _ in range(xm.TOKENS):
            align = src.uniform(0.0, 0.9) if src.below(4) == 0 else 0.0
            key = [encode(key_sigma * gain * (align * direction[j] + src.gauss()))
                   for j in range(xm.HEAD)]
            value = [encode(src.gauss(value_sigma)) for _ in range(xm.HEAD)]
            tokens.append((key, value))
        levels.append(tokens)
    return WindowData(queries, levels)


def random_bytes_window(src, count, choices):
    def vector():
        return [src.pick(choices) for _ in range(xm.HEAD)]
    queries = [vector() for _ in range(count)]
    levels = [[(vector(), vector()) for _ in range(xm.TOKENS)]
              for _ in range(xm.LEVELS)]
    return WindowData(queries, levels)


def window_from_keys(queries, keys, values):
    levels = [list(zip(keys[xm.TOKENS * level:xm.TOKENS * (level + 1)],
                       values[xm.TOKENS * level:xm.TOKENS * (level + 1)]))
              for level in range(xm.LEVELS)]
    return WindowData(queries, levels)


# PACKETS

def pack(elements):
    word = 0
    for j, byte in enumerate(elements):
        word |= byte << (8 * j)
    return word


def frame(kind, tag, words):
    tuser = (tag % xm.TAGS) << 3 | kind
    return [(tuser, 1 if n == len(words) - 1 else 0, word)
            for n, word in enumerate(words)]


def config_word(count, scale, junk=0):
    ignored = ((1 << 128) - 1) ^ 0x0FFF001F
    return (junk & ignored) | (scale & 0xFFF) << 16 | (count & 0x1F)


def config_packet(count, scale, junk=0, tag=0):
    return frame(xm.TYPE_CONFIG, tag, [config_word(count, scale, junk)])


def query_words(data):
    return [pack(query) for query in data.queries]


def level_words(data, level):
    words = []
    for key, value in data.levels[level]:
        words.append(pack(key))
        words.append(pack(value))
    return words


def query_packet(window, data):
    return frame(xm.TYPE_QUERY, window, query_words(data))


def level_packet(window, data, level):
    return frame(xm.TYPE_LEVEL0 + level, window, level_words(data, level))


# SENDER RULES

def check_sender_rules(packets, open_end=False):
    count = xm.RESET_QUERY_COUNT
    queries = 0
    complete = 0
    levels = set()
    for packet in packets:
        assert len({beat[0] for beat in packet}) == 1
        assert packet[-1][1] == 1 and all(beat[1] == 0 for beat in packet[:-1])
        kind = packet[0][0] & 7
        tag = packet[0][0] >> 3
        if kind == xm.TYPE_CONFIG:
            assert len(packet) == 1
            count = packet[0][2] & 0x1F
            assert 1 <= count <= xm.HEAD
        elif kind == xm.TYPE_QUERY:
            assert tag == queries % xm.TAGS
            assert len(packet) == count
            assert complete >= queries - 5, "query lead above six windows"
            queries += 1
        else:
            level = kind - xm.TYPE_LEVEL0
            assert 0 <= level < xm.LEVELS
            assert tag == complete % xm.TAGS
            assert complete < queries, "key-value packet before its query"
            assert level not in levels
            assert len(packet) == xm.KV_BEATS
            levels.add(level)
            if len(levels) == xm.LEVELS:
                complete += 1
                levels = set()
    if not open_end:
        assert complete == queries and not levels


# CLEAN STREAMS

def lead_slots(windows, lead):
    # A lead of k sends the query of window w right after the last
    # key-value packet of window w-k.
    return [(max(0, w - lead + 1), 0) for w in range(windows)]


def clean_stream(data, slots, orders=None, before_query=None):
    """Packets of clean windows.

    slots[w] = (v, j) sends the query of window w just before key-value
    packet j of window v. before_query[w] lists packets sent just before
    that query.
    """
    windows = len(data)
    orders = orders or [(0, 1, 2)] * windows
    before_query = before_query or {}
    packets = []
    pending = list(range(windows))

    def queries_up_to(position):
        while pending and slots[pending[0]] <= position:
            w = pending.pop(0)
            packets.extend(before_query.get(w, []))
            packets.append(query_packet(w, data[w]))

    for w in range(windows):
        for j, level in enumerate(orders[w]):
            queries_up_to((w, j))
            packets.append(level_packet(w, data[w], level))
    queries_up_to((windows, 0))
    assert not pending
    return packets


# CASES

def case_single():
    src = Source(111)
    data = [realistic_window(src, 16)]
    return clean_stream(data, lead_slots(1, 1)), None


def case_sustained():
    src = Source(102)
    data = [realistic_window(src, 16) for _ in range(12)]
    return clean_stream(data, lead_slots(12, 6)), None


def case_quarter():
    src = Source(103)
    data = [realistic_window(src, 16) for _ in range(4)]
    return clean_stream(data, lead_slots(4, 2)), None


def case_mixed():
    src = Source(104)
    settings = [(16, 0x05C), (8, 0x100), (12, 0x030), (16, 0x200),
                (4, 0x05C), (16, 0x000), (10, 0x0B8), (16, 0xFFF)]
    data = [realistic_window(src, count) for count, _ in settings]
    configs = {}
    for w, (count, scale) in enumerate(settings):
        configs[w] = [config_packet(count, scale, junk=src.word(),
                                    tag=src.below(16))]
    return clean_stream(data, lead_slots(len(data), 2), before_query=configs), None


def case_partial():
    src = Source(105)
    settings = [(1, 0x05C), (2, 0x100), (3, 0x040), (5, 0x05C), (15, 0x0C0),
                (16, 0x180), (1, 0x05C), (16, 0x05C), (2, 0x300)]
    data = [realistic_window(src, count) for count, _ in settings]
    configs = {w: [config_packet(count, scale)]
               for w, (count, scale) in enumerate(settings)}
    slots = lead_slots(6, 1) + [(6, 0), (6, 0), (6, 1)]
    return clean_stream(data, slots, before_query=configs), None


def case_interleave():
    src = Source(106)
    orders = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]
    windows = 18
    data = [realistic_window(src, 16) for _ in range(windows)]
    slots = [(0, 0)] * 6 + [(1, 0), (2, 1), (4, 0), (5, 2), (7, 0), (9, 0),
                            (11, 0), (13, 0), (14, 0), (14, 2), (16, 0), (17, 0)]
    return clean_stream(data, slots, [orders[w % 6] for w in range(windows)]), None


def dominant_key_window():
    # Queries 0-7 see key 0 at score 4 and every other key at -5, queries
    # 8-15 see key 191 at 4 and the rest at -5, so each small term has
    # p = 2^-9 and the small values 2^-5 give products of 2^-14.
    eight, big, small = exact(8.0), exact(0.5), exact(-0.625)
    queries = []
    for r in range(16):
        query = [0] * 16
        query[0 if r < 8 else 1] = eight
        queries.append(query)
    keys = []
    values = []
    for n in range(xm.KEYS):
        key = [0] * 16
        key[0] = big if n == 0 else small
        key[1] = big if n == xm.KEYS - 1 else small
        keys.append(key)
        if n in (0, xm.KEYS - 1):
            values.append([0] * 8 + [ONE_BYTE] * 8)
        else:
            values.append([exact(2.0 ** -5)] * 16)
    return window_from_keys(queries, keys, values)


def largest_window():
    queries = [[MAX_BYTE] * 16 for _ in range(12)] + [[MAX_BYTE | 0x80] * 16] * 4
    keys = [[MAX_BYTE] * 16] * xm.KEYS
    values = [[MAX_BYTE] * 8 + [MAX_BYTE | 0x80] * 8] * xm.KEYS
    return window_from_keys(queries, keys, values)


def saturation_window(src):
    large = [byte for byte in range(0x60, 0x7F)]
    choices = large + [byte | 0x80 for byte in large] + [NAN, 0xFF, 0x00, 0x01]
    data = random_bytes_window(src, 16, choices)
    data.queries[0] = [MAX_BYTE] * 16
    data.levels[0][0] = ([MAX_BYTE | 0x80] * 16, [MAX_BYTE | 0x80] * 16)
    data.levels[0][1] = ([MAX_BYTE] * 16, [0] * 8 + [0x01] * 8)
    return data


def directed_window(src):
    # With score_scale 1.0 and query r equal to 1.0 in element r alone,
    # element r of each key is the score that query r sees.
    low = -448.0
    values = [[0] * 16, [MAX_BYTE | 0x80] * 16, [0] * 8 + [0x01] * 8,
              [MAX_BYTE] * 16, [0x01] * 16, [0x81] * 16, [0] * 16]
    while len(values) < xm.KEYS - 1:
        values.append([encode(src.gauss(2.0 ** -4)) for _ in range(16)])
    values.append([0] * 16)

    representable = sorted({xm.E4M3[byte] / 512 for byte in range(256)
                            if byte not in (NAN, 0xFF) and
                            abs(xm.E4M3[byte]) <= 16 * 512})
    columns = []
    columns.append([4.0] + [-5.0] * 191)                      # dominant first
    columns.append([-5.0] * 191 + [4.0])                      # dominant last
    columns.append([low, -14.0, 28.0] + [low] * 189)          # rise 42, A < 0
    columns.append([low, -15.0, 28.0] + [low] * 189)          # rise 43, A < 0
    columns.append([0.0, -16.0, low, -15.0] + [low] * 188)    # d 15 and 16
    columns.append([0.0, low, low, low, -15.0] + [low] * 187)          # p v = 2^-24
    columns.append([src.uniform(-4.0, 4.0) for _ in range(xm.KEYS)])
    ascending = sorted(src.pick(representable) for _ in range(xm.KEYS))
    columns.append(ascending)
    columns.append(ascending[::-1])
    columns.append([1.5] * xm.KEYS)
    for _ in range(6):
        columns.append([src.uniform(-30.0, 30.0) for _ in range(xm.KEYS)])

    keys = [[0] * 16 for _ in range(xm.KEYS)]
    for r, column in enumerate(columns):
        for n, x in enumerate(column):
            keys[n][r] = encode(x)
    for n in range(0, xm.KEYS, 5):
        keys[n][10] = src.pick([NAN, 0xFF, NEGATIVE_ZERO])
    queries = []
    for r in range(16):
        query = [0] * 16
        query[r] = ONE_BYTE
        queries.append(query)
    return window_from_keys(queries, keys, values)


def special_window(src):
    specials = list(range(0x00, 0x08)) + list(range(0x80, 0x88)) + [NAN, 0xFF]
    normal = list(range(0x08, 0x60)) + list(range(0x88, 0xE0))
    return random_bytes_window(src, 16, specials * 6 + normal)


def zero_query_window(src):
    data = realistic_window(src, 16)
    fills = [0x00, NAN, 0xFF, NEGATIVE_ZERO]
    for r in range(16):
        data.queries[r] = [fills[r % 4]] * 16 if r < 8 else \
            [src.pick(fills) for _ in range(16)]
    return data


def case_extreme():
    src = Source(107)
    windows = [
        (0x100, dominant_key_window()),
        (0x05C, largest_window()),
        (0xFFF, saturation_window(src)),
        (0x100, directed_window(src)),
        (0x05C, special_window(src)),
        (0x05C, zero_query_window(src)),
        (0x000, realistic_window(src, 16)),
    ]
    configs = {w: [config_packet(16, scale)] for w, (scale, _) in enumerate(windows)}
    data = [window for _, window in windows]
    return clean_stream(data, lead_slots(len(data), 1), before_query=configs), None


class Faulty:
    """Stream with packets placed by hand and the flag expected per window."""

    def __init__(self, seed, count):
        self.src = Source(seed)
        self.count = count
        self.packets = []
        self.expected = []
        self.data = {}

    def window(self, w, count=None):
        if w not in self.data:
            self.data[w] = realistic_window(self.src, count or self.count)
        return self.data[w]

    def add(self, packet):
        self.packets.append(packet)

    def query(self, w, beats=None):
        words = query_words(self.window(w))
        if beats is not None:
            words = (words + [self.src.word() for _ in range(beats)])[:beats]
        self.add(frame(xm.TYPE_QUERY, w, words))

    def level(self, w, level, beats=xm.KV_BEATS, data=None):
        words = level_words(data or self.window(w), level)
        words = (words + [self.src.word() for _ in range(beats)])[:beats]
        self.add(frame(xm.TYPE_LEVEL0 + level, w, words))

    def levels(self, w):
        for level in range(xm.LEVELS):
            self.level(w, level)

    def reserved(self, kind, beats, tag=None):
        tag = self.src.below(16) if tag is None else tag
        self.add(frame(kind, tag, [self.src.word() for _ in range(beats)]))

    def clean(self, w):
        self.query(w)
        self.levels(w)
        self.expect(0)

    def expect(self, flag, rows=None):
        self.expected.append((flag, rows or self.count))

    def lead_six(self, first, windows, lost=(), reserved_query=None):
        """Windows from first on at the largest legal query lead.

        lost names windows whose key-value packets are all lost, and
        (window, level) pairs. The query of window reserved_query is replaced
        by a reserved packet of the same length and tag.
        """
        last = first + windows
        queried = first
        for v in range(first, last):
            while queried < min(v + 6, last):
                if queried == reserved_query:
                    self.reserved(5, self.count, tag=queried)
                else:
                    self.query(queried)
                queried += 1
            for level in range(xm.LEVELS):
                if v not in lost and (v, level) not in lost:
                    self.level(v, level)
        for w in range(first, last):
            flagged = w in lost or w == reserved_query or \
                any((w, level) in lost for level in range(xm.LEVELS))
            self.expect(int(flagged))


def case_malformed():
    s = Faulty(108, 8)
    s.add(config_packet(8, 0x05C))
    s.clean(0)

    # query tag jump over windows 1 and 2
    s.query(3)
    s.levels(1)
    s.levels(2)
    s.levels(3)
    s.expect(1)
    s.expect(1)
    s.expect(0)

    # duplicate query of window 3, then a stale tag q+8
    s.query(3)
    s.clean(4)
    s.expected[-1] = (1, 8)
    s.clean(5)
    s.add(frame(xm.TYPE_QUERY, 6 + 8, query_words(realistic_window(s.src, 8))))
    s.clean(6)
    s.expected[-1] = (1, 8)
    s.clean(7)

    # short and long query packets
    s.query(8, beats=5)
    s.levels(8)
    s.expect(1)
    s.clean(9)
    s.query(10, beats=11)
    s.levels(10)
    s.expect(1)
    s.clean(11)

    # stale key-value packets: window 11 again, then tag e+8
    s.level(11, 2)
    s.clean(12)
    s.expected[-1] = (1, 8)
    s.clean(13)
    s.query(14)
    s.level(14, 0)
    s.level(14 + 8, 1, data=realistic_window(s.src, 8))
    s.level(14, 1)
    s.level(14, 2)
    s.expect(1)
    s.clean(15)

    # key-value tag jump: window 16 lacks level 2, window 17 has no tokens
    s.query(16)
    s.level(16, 0)
    s.level(16, 1)
    s.query(17)
    s.query(18)
    s.levels(18)
    s.expect(1)
    s.expect(1)
    s.expect(0)

    # key-value packets with no query
    s.levels(19)
    s.expect(1)
    s.clean(20)

    # duplicate level
    s.query(21)
    s.level(21, 0)
    s.level(21, 1)
    s.level(21, 0, data=realistic_window(s.src, 8))
    s.level(21, 2)
    s.expect(1)
    s.clean(22)

    # short and long key-value packets
    s.query(23)
    s.level(23, 0)
    s.level(23, 1, beats=101)
    s.level(23, 2)
    s.expect(1)
    s.clean(24)
    s.query(25)
    s.level(25, 0)
    s.level(25, 1)
    s.level(25, 2, beats=131)
    s.expect(1)
    s.clean(26)

    # long configuration packet: the first beat sets 6 queries
    s.add(frame(xm.TYPE_CONFIG, 0, [config_word(6, 0x080), config_word(3, 0x200)]))
    s.window(27, 6)
    s.clean(27)
    s.expected[-1] = (1, 6)
    s.add(config_packet(8, 0x05C))
    s.clean(28)

    # query_count of 0 and of 17
    s.add(config_packet(0, 0x100))
    s.clean(29)
    s.expected[-1] = (1, 8)
    s.clean(30)
    s.add(config_packet(17, 0x200))
    s.clean(31)
    s.expected[-1] = (1, 8)
    s.clean(32)

    # reserved types between levels, before a query and after one: only the
    # one-beat packet flags, and the window it flags is the next query window
    s.query(33)
    s.level(33, 0)
    s.reserved(5, 1)
    s.level(33, 1)
    s.level(33, 2)
    s.expect(0)
    s.clean(34)
    s.expected[-1] = (1, 8)
    s.reserved(6, 20)
    s.clean(35)
    s.clean(36)
    s.query(37)
    s.reserved(7, 128)
    s.levels(37)
    s.expect(0)
    s.clean(38)

    # a query that comes after its key-value packets is stale
    s.levels(39)
    s.query(39)
    s.expect(1)
    s.clean(40)
    s.expected[-1] = (1, 8)
    s.clean(41)

    # reserved packet in place of Q50 while e = 45: only window 50 is flagged
    s.lead_six(42, 12, reserved_query=50)
    return s.packets, s.expected


def case_lost():
    s = Faulty(109, 16)

    # reserved packets in place of both queries, then in place of level 1
    s.reserved(5, 16)
    s.reserved(6, 16)
    s.level(0, 0)
    s.reserved(7, 128)
    s.level(0, 2)
    s.levels(1)
    s.expect(1)
    s.expect(1)
    s.clean(2)

    # in place of level 0, then of level 2
    s.query(3)
    s.reserved(7, 128)
    s.level(3, 1)
    s.level(3, 2)
    s.expect(1)
    s.clean(4)
    s.query(5)
    s.level(5, 0)
    s.level(5, 1)
    s.reserved(5, 128)
    s.expect(1)
    s.clean(6)

    # in place of every packet of window 7
    s.reserved(5, 16)
    for kind in (6, 7, 5):
        s.reserved(kind, 128)
    s.expect(1)
    s.clean(8)

    # two reserved query packets followed by a query that leads
    s.reserved(7, 16)
    s.reserved(5, 16)
    s.query(11)
    s.levels(9)
    s.levels(10)
    s.levels(11)
    s.expect(1)
    s.expect(1)
    s.expect(0)

    # lost level 1, then a lost query
    s.query(12)
    s.level(12, 0)
    s.level(12, 2)
    s.expect(1)
    s.clean(13)
    s.levels(14)
    s.expect(1)
    s.clean(15)

    # windows 16 and 17 lost entirely: both tags jump across the wrap
    s.clean(18)
    s.expected[-1:] = [(1, 16), (1, 16), (0, 16)]

    # lost key-value packets of window 19
    s.query(19)
    s.query(20)
    s.levels(20)
    s.expect(1)
    s.expect(0)
    s.clean(21)

    # seven key-value packets in a row lost at the largest lead: window 24's
    # level 2 and windows 25 and 26, closed by Q30, Q31 and Q32
    s.lead_six(22, 12, lost=((24, 2), 25, 26))

    # reserved packet in place of Q42 while e = 37
    s.lead_six(34, 12, reserved_query=42)
    return s.packets, s.expected


def case_lead(lead):
    # The query packets of windows 0 to lead-1 come before any key-value
    # packet, beyond the sender's lead of six.
    s = Faulty(120 + lead, 16)
    for w in range(lead):
        s.query(w)
    for w in range(lead):
        s.levels(w)
        s.expect(int(w <= lead - 6))
    return s.packets, s.expected


def case_queue_full():
    # Window 1 waits for its swap behind window 0 when a key-value packet of
    # window 8 arrives with no query of windows 2 to 8. With window 1, the
    # seven windows queued for it fill all eight entries.
    s = Faulty(122, 16)
    s.clean(0)
    s.clean(1)
    s.levels(8)
    s.expected += [(1, 16)] * 7
    s.clean(9)
    return s.packets, s.expected


def case_queue_jump():
    # Window 1 has its query packet alone when a query packet of window 9
    # jumps over windows 2 to 8, so the seven windows queued for the jump fill
    # all eight entries. The packet of window 9 then waits at the head for
    # the closes of windows 1 to 3, and window 8 waits in the last entry.
    s = Faulty(135, 16)
    s.clean(0)
    s.query(1)
    s.query(9)
    s.expected += [(1, 16)] * 8
    s.levels(9)
    s.expect(0)
    s.clean(10)
    return s.packets, s.expected


def window_rows(data, scale):
    window = xm.Window(0, len(data.queries), scale, False)
    window.queries = query_words(data)
    window.levels = [list(zip(words[0::2], words[1::2]))
                     for words in (level_words(data, level) for level in range(xm.LEVELS))]
    return window.rows()


def case_reserved_config():
    # Configuration words that change only score_scale, sent with a reserved
    # type. Each flags the next query window, which keeps the old scale.
    s = Faulty(130, 4)
    s.add(config_packet(4, 0x100))
    s.clean(0)
    kept = []

    s.add(frame(5, s.src.below(16), [config_word(4, 0x040, junk=s.src.word())]))
    s.clean(1)
    s.expected[-1] = (1, 4)
    s.clean(2)
    kept += [(1, 0x100, 0x040), (2, 0x100, 0x040)]

    s.add(config_packet(4, 0x080))
    s.clean(3)
    s.add(frame(6, 0, [config_word(4, 0x200)]))
    s.clean(4)
    s.expected[-1] = (1, 4)
    kept.append((4, 0x080, 0x200))

    # between the query and the levels of window 5: window 6 is flagged
    s.query(5)
    s.add(frame(7, 5, [config_word(4, 0x0B8)]))
    s.levels(5)
    s.expect(0)
    s.clean(6)
    s.expected[-1] = (1, 4)
    s.clean(7)
    kept += [(6, 0x080, 0x0B8), (7, 0x080, 0x0B8)]

    # each scale pair must give other rows, so that the data shows which applied
    for w, old, new in kept:
        assert window_rows(s.data[w], old) != window_rows(s.data[w], new), w
    return s.packets, s.expected


def case_reserved_kv():
    # One-beat reserved packets among the key-value packets of an open window
    # flag the next query window, never the open one.
    s = Faulty(131, 4)
    s.add(config_packet(4, 0x05C))
    s.clean(0)

    # two packets in one window flag one window
    s.query(1)
    s.level(1, 0)
    s.reserved(5, 1)
    s.level(1, 1)
    s.reserved(6, 1)
    s.level(1, 2)
    s.expect(0)
    s.clean(2)
    s.expected[-1] = (1, 4)
    s.clean(3)

    # at the largest query lead, after the first level of window 6 while
    # q = 12
    queried = 4
    for v in range(4, 14):
        while queried < min(v + 6, 14):
            s.query(queried)
            queried += 1
        for level in (2, 0, 1):
            s.level(v, level)
            if (v, level) == (6, 2):
                s.reserved(7, 1)
        s.expect(int(v == 12))
    s.clean(14)
    return s.packets, s.expected


def case_reserved_query():
    # One-beat reserved packets just ahead of a query packet, with the
    # query's own tag or another.
    s = Faulty(132, 4)
    s.add(config_packet(4, 0x05C))
    s.clean(0)

    s.reserved(5, 1, tag=1)
    s.clean(1)
    s.expected[-1] = (1, 4)
    s.clean(2)
    s.add(config_packet(4, 0x070))
    s.reserved(6, 1)
    s.clean(3)
    s.expected[-1] = (1, 4)
    s.clean(4)

    # with one query a window the packet has the length of a query packet
    s.add(config_packet(1, 0x05C))
    for w in range(5, 9):
        s.window(w, 1)
    s.reserved(7, 1, tag=5)
    s.query(5)
    s.levels(5)
    s.expect(1, 1)
    s.query(6)
    s.levels(6)
    s.expect(0, 1)
    s.reserved(5, 1, tag=7)
    s.query(7)
    s.query(8)
    s.levels(7)
    s.levels(8)
    s.expect(1, 1)
    s.expect(0, 1)

    # ahead of a query tag jump the flag goes to the first window queued
    # without queries, which the jump flags anyway, and Q10 stays clean
    s.add(config_packet(4, 0x05C))
    s.reserved(6, 1, tag=10)
    s.query(10)
    s.levels(9)
    s.levels(10)
    s.expect(1)
    s.expect(0)
    s.clean(11)

    # The case ends with the flag set. The reset before the next case of the
    # malformed run must clear it, or that case's first window is flagged.
    s.reserved(7, 1)
    return s.packets, s.expected


def case_reserved_long():
    # Reserved packets of two beats and more flag nothing wherever they come,
    # and a one-beat packet after them flags the next query window.
    s = Faulty(133, 4)
    s.add(config_packet(4, 0x05C))
    s.clean(0)
    for w, beats in zip(range(1, 7), (2, 3, 4, 16, 128, 129)):
        kind = 5 + w % 3
        s.reserved(kind, beats)
        s.query(w)
        s.reserved(kind, beats)
        s.level(w, 0)
        s.reserved(kind, beats)
        s.level(w, 1)
        s.level(w, 2)
        s.expect(0)

    # a configuration word of two beats with a reserved type is not applied
    s.add(frame(6, 0, [config_word(4, 0x200)] * 2))
    s.clean(7)
    assert window_rows(s.data[7], 0x05C) != window_rows(s.data[7], 0x200)

    s.reserved(7, 2)
    s.reserved(5, 1)
    s.clean(8)
    s.expected[-1] = (1, 4)
    s.clean(9)
    return s.packets, s.expected


def case_long_query():
    # At one query a window the first beat of a query packet is also its
    # last. A long query packet flags its own window and no other.
    s = Faulty(134, 1)
    s.add(config_packet(1, 0x05C))
    s.query(0, beats=2)
    s.query(1)
    s.levels(0)
    s.levels(1)
    s.expect(1)
    s.expect(0)

    # longer, and followed by a query tag jump over window 3, which the jump
    # flags, while window 4 stays clean
    s.query(2, beats=5)
    s.query(4)
    s.levels(2)
    s.levels(3)
    s.levels(4)
    s.expect(1)
    s.expect(1)
    s.expect(0)

    # two long packets back to back, then a clean window
    s.query(5, beats=2)
    s.query(6, beats=3)
    s.query(7)
    for w in (5, 6, 7):
        s.levels(w)
    s.expect(1)
    s.expect(1)
    s.expect(0)

    # at four queries a window
    s.add(config_packet(4, 0x05C))
    s.window(8, 4)
    s.window(9, 4)
    s.query(8, beats=6)
    s.query(9)
    s.levels(8)
    s.levels(9)
    s.expect(1, 4)
    s.expect(0, 4)
    return s.packets, s.expected


def case_reset():
    src = Source(110)
    data_a = [realistic_window(src, 8) for _ in range(5)]
    first = clean_stream(data_a[:3], lead_slots(3, 2),
                         before_query={0: [config_packet(8, 0x0A0)]})
    tail = [query_packet(3, data_a[3]), query_packet(4, data_a[4]),
            level_packet(3, data_a[3], 0)]
    data_b = [realistic_window(src, 16) for _ in range(3)]
    second = clean_stream(data_b, lead_slots(3, 2))
    return first + tail, second


CASES = [
    ("sustained", case_sustained),
    ("single", case_single),
    ("quarter", case_quarter),
    ("mixed", case_mixed),
    ("partial", case_partial),
    ("malformed", case_malformed),
    ("lost", case_lost),
    ("extreme", case_extreme),
    ("interleave", case_interleave),
    ("reset", case_reset),
    ("lead_8", lambda: case_lead(8)),
    ("lead_9", lambda: case_lead(9)),
    ("queue_full", case_queue_full),
    ("queue_jump", case_queue_jump),
    ("reserved_config", case_reserved_config),
    ("reserved_kv", case_reserved_kv),
    ("reserved_query", case_reserved_query),
    ("reserved_long", case_reserved_long),
    ("long_query", case_long_query),
]

FAULTY = ("malformed", "lost", "lead_8", "lead_9", "queue_full", "queue_jump", "reserved_config",
          "reserved_kv", "reserved_query", "reserved_long", "long_query")

REALISTIC = ("sustained", "single", "quarter")


# CHECKS ON THE GENERATED DATA

def pass_statistics(packets):
    """Mean rises of the running maximum per pass, and saturated scores."""
    block = xm.Block()
    for packet in packets:
        for beat in packet:
            block.beat(*beat)
    rises = passes = saturated = 0
    for window in block.windows:
        keys = [xm.unpack_elements(key)
                for level in window.levels for key, _ in level]
        for word in window.queries:
            query = xm.unpack_elements(word)
            top = None
            for key in keys:
                s = xm.score(query, key, window.scale)
                saturated += s in (-32768, 32767)
                if top is not None and s >> 6 > top:
                    rises += 1
                top = s >> 6 if top is None else max(top, s >> 6)
            passes += 1
    return rises / passes, saturated


def flatten(packets):
    return [beat for packet in packets for beat in packet]


def write_case(directory, name, packets):
    beats = flatten(packets)
    out = xm.run_stream(beats)
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        handle.writelines(xm.format_in(beat) + "\n" for beat in beats)
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        handle.writelines(xm.format_out(beat) + "\n" for beat in out)
    return len(beats), out


def main(argv):
    directory = argv[1] if len(argv) > 1 else CASE_DIR
    os.makedirs(directory, exist_ok=True)
    for name, build in CASES:
        packets, extra = build()
        if name == "reset":
            check_sender_rules(packets, open_end=True)
            check_sender_rules(extra)
            parts = [("reset_a", packets), ("reset_b", extra)]
        elif name in FAULTY:
            parts = [(name, packets)]
        else:
            check_sender_rules(packets)
            parts = [(name, packets)]

        for part, stream in parts:
            lines, out = write_case(directory, part, stream)
            summary = xm.window_summary(out)
            if name in FAULTY:
                assert summary == extra, (part, summary)
            else:
                assert all(flag == 0 for flag, _ in summary), part
            note = ""
            if name in REALISTIC:
                rises, saturated = pass_statistics(stream)
                assert rises >= 3 and saturated == 0, (part, rises, saturated)
                note = "  %.1f rises a pass" % rises
            print("%-15s %6d in %5d out %3d windows%s"
                  % (part, lines, len(out), len(summary), note))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
