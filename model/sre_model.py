#!/usr/bin/env python3
import sys

POSITIONS = 64
BEATS = 256
LINKS = 4
WORD_MASK = 0xFFFFFFFF


# ARITHMETIC

def saturate(value, limit):
    return max(-limit, min(limit, value))


def app_from_raw(raw):
    value = raw - 32 if raw & 0x10 else raw
    return saturate(value, 15)


def hard_bit(value):
    return 1 if value < 0 else 0


def intrinsic(app, extrinsic_old):
    return saturate(app - extrinsic_old, 15)


def combine(intrinsics, correction_bit, offset):
    results = []
    for page in range(len(intrinsics)):
        others = intrinsics[:page] + intrinsics[page + 1:]
        magnitude = max(min(abs(value) for value in others) - offset, 0)
        sign = correction_bit
        for value in others:
            sign ^= hard_bit(value)
        results.append(-magnitude if sign else magnitude)
    return results


def extrinsic(result):
    return saturate(result, 7)


def hard_word(raw_apps):
    word = 0
    for position, raw in enumerate(raw_apps):
        word |= hard_bit(app_from_raw(raw)) << position
    return word


# SCRAMBLER

def xorshift_step(x):
    x ^= (x << 13) & WORD_MASK
    x ^= x >> 17
    x ^= (x << 5) & WORD_MASK
    return x


def member_seed(base, stride, member):
    return (base + member * stride) & WORD_MASK


def scrambler_words(seed, beats=BEATS):
    words = []
    state = seed & WORD_MASK
    for _ in range(beats):
        low = xorshift_step(state)
        high = xorshift_step(low)
        words.append(high << 32 | low)
        state = high
    return words


# SCHEDULE

def failing_members(member_count, failing_mask):
    return [m for m in range(member_count) if failing_mask >> m & 1]


def pass_schedule(member_count, failing_mask):
    passes = []
    for first in range(0, member_count, LINKS):
        members = list(range(first, min(first + LINKS, member_count)))
        good = [m for m in members if not failing_mask >> m & 1]
        passes.append((members, good))
    return passes


def link_mask(count):
    return (1 << count) - 1


# JOB

class Job:
    def __init__(self, member_count, failing_mask, scrambler_base, scrambler_stride,
                 round_limit, offset):
        self.member_count = member_count
        self.failing_mask = failing_mask
        self.scrambler_base = scrambler_base & WORD_MASK
        self.scrambler_stride = scrambler_stride & WORD_MASK
        self.round_limit = round_limit
        self.offset = offset
        self.member_apps = {}  # good member -> [beat][position] raw 5-bit APP
        self.round_apps = []   # [round][page][beat][position] raw 5-bit APP

    def check(self):
        failing = failing_members(self.member_count, self.failing_mask)
        assert 1 <= self.member_count <= 32
        assert 2 <= len(failing) <= 4
        assert self.failing_mask >> self.member_count == 0
        assert self.round_limit >= 1
        assert 0 <= self.offset <= 15
        for _, good in pass_schedule(self.member_count, self.failing_mask):
            for member in good:
                assert len(self.member_apps[member]) == BEATS
        assert len(self.round_apps) == self.round_limit
        for pages in self.round_apps:
            assert len(pages) == len(failing)

    def correction_words(self):
        words = [0] * BEATS
        for members, good in pass_schedule(self.member_count, self.failing_mask):
            for member in members:
                seed = member_seed(self.scrambler_base, self.scrambler_stride, member)
                for beat, word in enumerate(scrambler_words(seed)):
                    words[beat] ^= word
            for member in good:
                for beat, raw_apps in enumerate(self.member_apps[member]):
                    words[beat] ^= hard_word(raw_apps)
        return words

    def run_rounds(self, correction):
        page_count = len(failing_members(self.member_count, self.failing_mask))
        stored = [[[0] * POSITIONS for _ in range(BEATS)] for _ in range(page_count)]
        rounds = []
        for pages in self.round_apps:
            sent = [[None] * BEATS for _ in range(page_count)]
            for beat in range(BEATS):
                columns = [[0] * POSITIONS for _ in range(page_count)]
                for position in range(POSITIONS):
                    intrinsics = [intrinsic(app_from_raw(pages[k][beat][position]),
                                            stored[k][beat][position])
                                  for k in range(page_count)]
                    correction_bit = correction[beat] >> position & 1
                    results = combine(intrinsics, correction_bit, self.offset)
                    for k in range(page_count):
                        columns[k][position] = extrinsic(results[k])
                for k in range(page_count):
                    sent[k][beat] = columns[k]
            stored = sent
            rounds.append(sent)
        return rounds

    def run(self):
        self.check()
        correction = self.correction_words()
        return correction, self.run_rounds(correction)


# SELF-TEST

def self_test():
    checks = []

    def expect(name, got, wanted):
        checks.append((name, got, wanted))

    # number formats
    expect("raw 0x10 is -15", app_from_raw(0x10), -15)
    expect("raw 0x11 is -15", app_from_raw(0x11), -15)
    expect("raw 0x0F is +15", app_from_raw(0x0F), 15)
    expect("raw 0x1F is -1", app_from_raw(0x1F), -1)
    expect("sat15 of 15 - (-7)", intrinsic(15, -7), 15)
    expect("sat15 of -15 - 7", intrinsic(-15, 7), -15)
    expect("sat7 of -15", extrinsic(-15), -7)
    expect("hard bit of zero", hard_bit(0), 0)

    # offset clamp
    expect("offset above minimum", combine([2, -9], 0, 3), [-6, 0])
    expect("offset equal to minimum", combine([5, 4, 6], 1, 4), [0, -1, 0])

    # sign with correction bit
    expect("three pages, correction 1", combine([3, -5, 7], 1, 1), [4, -2, 2])
    expect("three pages, correction 0", combine([3, -5, 7], 0, 1), [-4, 2, -2])
    expect("APP -16 with offset 0", combine([app_from_raw(0x10), 15], 0, 0), [15, -15])

    # scrambler
    expect("xorshift of 1", xorshift_step(1), 0x00042021)
    expect("xorshift of 0x42021", xorshift_step(0x00042021), 0x04080601)
    expect("scrambler word of seed 1", scrambler_words(1, 2)[0], 0x0408060100042021)
    expect("scrambler of seed 0", scrambler_words(0, 3), [0, 0, 0])
    expect("seed wraps", member_seed(0xFFFFFFF0, 0x10, 1), 0)

    # pass links
    passes = pass_schedule(32, 0xF0)
    expect("passes for 32 members", len(passes), 8)
    expect("pass 0 links", link_mask(len(passes[0][1])), 0xF)
    expect("pass 1 has no good member", (passes[1][0], passes[1][1]), ([4, 5, 6, 7], []))
    expect("pass 2 links", (passes[2][1], link_mask(len(passes[2][1]))), ([8, 9, 10, 11], 0xF))
    expect("mask 0x2D pass 1", pass_schedule(8, 0x2D)[1][1], [4, 6, 7])
    expect("five members, last pass", pass_schedule(5, 0x0B)[1], ([4], [4]))

    # two-member job
    job = Job(2, 0x3, 1, WORD_MASK, 2, 1)
    pages = [[[3] * POSITIONS for _ in range(BEATS)],
             [[0x10] * POSITIONS for _ in range(BEATS)]]
    job.round_apps = [pages, pages]
    correction, rounds = job.run()
    expect("correction with seeds 1 and 0", correction[0], 0x0408060100042021)
    expect("round 0, position 0", (rounds[0][0][0][0], rounds[0][1][0][0]), (7, -2))
    expect("round 0, position 1", (rounds[0][0][0][1], rounds[0][1][0][1]), (-7, 2))
    expect("round 1, position 0", (rounds[1][0][0][0], rounds[1][1][0][0]), (7, 3))

    failures = [(name, got, wanted) for name, got, wanted in checks if got != wanted]
    for name, got, wanted in failures:
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")
    print(f"self-test: {len(checks) - len(failures)} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: sre_model.py --self-test", file=sys.stderr)
    sys.exit(2)
