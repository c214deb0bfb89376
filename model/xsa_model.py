#!/usr/bin/env python3
import sys

HEAD = 16
TOKENS = 64
LEVELS = 3
KEYS = LEVELS * TOKENS
KV_BEATS = 2 * TOKENS
TAGS = 16
QUEUE_ENTRIES = 8
QUERY_LEAD = 6                  # a query packet of window t closes windows up to t-6

RESET_QUERY_COUNT = 16
RESET_SCORE_SCALE = 0x05C

TYPE_CONFIG = 0
TYPE_QUERY = 1
TYPE_LEVEL0 = 2

SCORE_SHIFT = 20
SUM_BITS = 24
ACC_BITS = 43
ONE = 1 << 15                   # 1.0 in the table and sum format


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# INPUTS

def decode_e4m3(byte):
    """Value of an E4M3 byte in units of 2^-9."""
    assert 0 <= byte <= 0xFF
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent == 15 and mantissa == 7:
        return 0
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    assert magnitude <= 448 << 9
    return -magnitude if byte & 0x80 else magnitude


E4M3 = [decode_e4m3(byte) for byte in range(256)]


def unpack_elements(word):
    assert 0 <= word < 1 << 128
    return [E4M3[(word >> (8 * j)) & 0xFF] for j in range(HEAD)]


# EXPONENT TABLE

def table_entry(fraction):
    # Largest t with t - 1/2 <= 2^(f/64) * 2^15, decided on integers:
    # (2t - 1)^64 <= 2^f * 2^(16*64). The value is irrational for f > 0,
    # so there is never a tie.
    bound = 1 << (fraction + 16 * 64)
    low, high = ONE, 2 * ONE
    while high - low > 1:
        middle = (low + high) // 2
        if (2 * middle - 1) ** 64 <= bound:
            low = middle
        else:
            high = middle
    return low


EXP_TABLE = [table_entry(f) for f in range(64)]
assert EXP_TABLE[0] == 32768 and EXP_TABLE[63] == 64830


# SCORE

def dot(query, key):
    total = sum(q * k for q, k in zip(query, key))
    assert abs(total) < 1 << 40
    return total


def score(query, key, scale):
    assert 0 <= scale < 1 << 12
    product = dot(query, key) * scale
    shifted = product >> SCORE_SHIFT
    return max(-32768, min(32767, shifted))


# SOFTMAX AND ACCUMULATION

def shift_sum(total, rise):
    return 0 if rise >= SUM_BITS else total >> rise


def shift_acc(acc, rise):
    # A shift of 43 or more clears the accumulator, even a negative one,
    # where a plain arithmetic shift would leave -1.
    return 0 if rise >= ACC_BITS else acc >> rise


def attend(query, keys, values, scale):
    """Accumulators and sum of one query over the keys, in key order."""
    acc = [0] * HEAD
    total = 0
    top = 0
    for n, (key, value) in enumerate(zip(keys, values)):
        s = score(query, key, scale)
        integer = s >> 6
        fraction = s & 63
        assert -512 <= integer <= 511

        if n == 0:
            rise = 0
            top = integer
        else:
            rise = max(top, integer) - top
            top += rise
        distance = top - integer
        p = EXP_TABLE[fraction] >> distance if distance <= 15 else 0
        assert 0 <= p < 1 << 16

        if n == 0:
            total = p
            acc = [p * v for v in value]
        else:
            total = shift_sum(total, rise) + p
            acc = [shift_acc(a, rise) + p * v for a, v in zip(acc, value)]

        assert ONE <= total < 1 << SUM_BITS
        assert all(signed_fits(a, ACC_BITS) for a in acc)
    return acc, total


# OUTPUT

def bf16_ratio(acc, total):
    """acc / total * 2^-9, rounded to nearest even in BF16."""
    assert total > 0
    if acc == 0:
        return 0
    sign = 1 if acc < 0 else 0
    num = abs(acc)
    den = total << 9

    exponent = num.bit_length() - den.bit_length()
    if exponent >= 0:
        if num < den << exponent:
            exponent -= 1
    elif num << -exponent < den:
        exponent -= 1

    if exponent <= 7:
        quotient, remainder = divmod(num << (7 - exponent), den)
        step = den
    else:
        step = den << (exponent - 7)
        quotient, remainder = divmod(num, step)
    assert 128 <= quotient < 256
    if 2 * remainder > step or (2 * remainder == step and quotient & 1):
        quotient += 1
    if quotient == 256:
        quotient = 128
        exponent += 1

    assert -33 <= exponent <= 17, exponent
    return sign << 15 | (exponent + 127) << 7 | (quotient - 128)


def result_row(query, keys, values, scale):
    acc, total = attend(query, keys, values, scale)
    return [bf16_ratio(a, total) for a in acc]


# WINDOWS

class Window:
    def __init__(self, number, query_count, scale, flagged):
        self.number = number
        self.query_count = query_count
        self.scale = scale
        self.queries = []           # tdata words, at most query_count
        self.levels = None          # per level, 64 (key, value) words
        self.flagged = flagged
        self.closed = False

    def rows(self):
        keys = []
        values = []
        for level in self.levels:
            for key, value in level:
                keys.append(unpack_elements(key))
                values.append(unpack_elements(value))
        rows = []
        for r in range(self.query_count):
            word = self.queries[r] if r < len(self.queries) else 0
            rows.append(result_row(unpack_elements(word), keys, values,
                                   self.scale))
        return rows

    def beats(self):
        flag = 1 if self.flagged else 0
        out = []
        for r, row in enumerate(self.rows()):
            for b in range(4):
                data = 0
                for i in range(4):
                    data |= row[4 * b + i] << (16 * i)
                last = 1 if r == self.query_count - 1 and b == 3 else 0
                out.append((flag, last, data))
        return out


# STREAM

class StreamError(Exception):
    pass


class Block:
    def __init__(self):
        self.query_count = RESET_QUERY_COUNT
        self.scale = RESET_SCORE_SCALE
        self.windows = []           # every queued window, by number
        self.q = 0                  # next query window
        self.e = 0                  # window receiving key-value packets
        self.query_flag = False     # pending for the next query window
        self.levels = [None] * LEVELS
        self.kv_flag = False        # window e
        self.partial = []

    def beat(self, tuser, tlast, tdata):
        assert 0 <= tuser < 1 << 7
        assert tlast in (0, 1)
        assert 0 <= tdata < 1 << 128
        self.partial.append((tuser, tdata))
        if tlast:
            beats, self.partial = self.partial, []
            self.packet(beats)

    def packet(self, beats):
        kind = beats[0][0] & 7
        tag = beats[0][0] >> 3
        words = [data for _, data in beats]
        if kind == TYPE_CONFIG:
            self.configure(words)
        elif kind == TYPE_QUERY:
            self.query_packet(tag, words)
        elif kind < TYPE_LEVEL0 + LEVELS:
            self.kv_packet(tag, kind - TYPE_LEVEL0, words)
        elif len(words) == 1:
            # A reserved packet of one beat has the length of a configuration
            # packet and flags the next query window, as an ignored word does.
            # Longer ones flag nothing, since the tags flag what they replaced.
            self.query_flag = True

    def configure(self, words):
        count = words[0] & 0x1F
        scale = (words[0] >> 16) & 0xFFF
        if len(words) > 1:
            self.query_flag = True
        if 1 <= count <= HEAD:
            self.query_count = count
            self.scale = scale
        else:
            self.query_flag = True

    def queue(self, queries, flagged):
        window = Window(self.q, self.query_count, self.scale,
                        flagged or self.query_flag)
        window.queries = queries
        self.query_flag = False
        self.windows.append(window)
        self.q += 1
        if self.q - self.e > QUEUE_ENTRIES:
            raise StreamError("window %d makes %d windows open, but the closing "
                              "rules leave at most %d open"
                              % (self.q - 1, self.q - self.e, QUEUE_ENTRIES))

    def query_packet(self, tag, words):
        ahead = (tag - self.q) % TAGS
        if ahead >= 8:
            self.query_flag = True
            return
        number = self.q + ahead
        for _ in range(ahead):
            self.close_behind(number)
            self.queue([], True)
        self.close_behind(number)
        short_or_long = len(words) != self.query_count
        self.queue(words[:self.query_count], short_or_long)

    def close_behind(self, number):
        # Windows are closed before each placeholder is queued, so that the
        # open count never passes its bound on the way. The block may close
        # them after the placeholders, with the same result at the pins.
        while self.e < self.q and self.e <= number - QUERY_LEAD:
            self.close(True)

    def close(self, flagged):
        window = self.windows[self.e]
        missing = [(0, 0)] * TOKENS
        window.levels = [level or missing for level in self.levels]
        window.flagged |= flagged or self.kv_flag or None in self.levels
        window.closed = True
        self.levels = [None] * LEVELS
        self.kv_flag = False
        self.e += 1

    def kv_packet(self, tag, level, words):
        if (tag - self.e) % TAGS >= 8:
            self.kv_flag = True
            return

        ahead = (tag - self.q) % TAGS
        if ahead < 8:
            for _ in range(ahead + 1):
                self.queue([], True)

        while self.e % TAGS != tag:
            self.close(True)

        if self.levels[level] is not None:
            self.kv_flag = True
            return
        tokens = []
        for t in range(TOKENS):
            if 2 * t + 1 < len(words):
                tokens.append((words[2 * t], words[2 * t + 1]))
            else:
                tokens.append((0, 0))
        if len(words) != KV_BEATS:
            self.kv_flag = True
        self.levels[level] = tokens
        if None not in self.levels:
            self.close(False)

    def output(self):
        out = []
        for window in self.windows:
            if not window.closed:
                break
            out.extend(window.beats())
        return out


def run_stream(beats):
    """Egress beats for a list of ingress beats (tuser, tlast, tdata).

    A packet without its tlast at the end of the list is never taken, and
    windows that are not closed by the end produce no output.
    """
    block = Block()
    for tuser, tlast, tdata in beats:
        block.beat(tuser, tlast, tdata)
    return block.output()


def window_summary(out_beats):
    """(flag, rows) of each window in an egress beat list."""
    windows = []
    rows = 0
    for position, (flag, last, _) in enumerate(out_beats):
        if position % 4 == 3:
            rows += 1
        if last:
            windows.append((flag, rows))
            rows = 0
    return windows


# CASE FILES

def format_in(beat):
    tuser, tlast, tdata = beat
    return "%02x %x %032x" % (tuser, tlast, tdata)


def format_out(beat):
    tuser, tlast, tdata = beat
    assert 0 <= tuser <= 1 and tlast in (0, 1) and 0 <= tdata < 1 << 64
    return "%x %x %016x" % (tuser, tlast, tdata)


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                beats.append(tuple(int(field, 16) for field in fields))
    return beats


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: xsa_model.py CASE.in\n")
        return 2
    for beat in run_stream(read_beats(argv[1])):
        print(format_out(beat))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
