import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fru_model as fru
from fru_model import Beat, Descriptor, Model

OPEN = fru.UNIT_OPEN


# stimulus helpers

class Stimulus:
    def __init__(self, key=(0, 0, 0x0A000001, 0xAC100001, 0x1234, 17)):
        self.key = key
        self.descriptors = []
        self.beats = []

    def add(self, offset, length, more, data=None, gap=0, pay_gap=0, key=None,
            proto=None, lasts=None):
        port, ipv6, src, dst, ident, key_proto = key or self.key
        if data is None:
            data = bytes((offset * 8 + n) & 0xFF for n in range(length))
        self.descriptors.append(Descriptor(gap, port, ipv6, src, dst, ident,
                                           key_proto if proto is None else proto,
                                           offset, more, length, 0x100 + len(self.descriptors)))
        count = fru.beats_of(length)
        for n in range(count):
            chunk = data[32 * n:32 * (n + 1)]
            last = 1 if n == count - 1 else 0
            if lasts is not None:
                last = lasts[n]
            self.beats.append(Beat(pay_gap if n == 0 else 0, last,
                                   chunk + bytes(32 - len(chunk))))

    def run(self, holes=fru.HOLES, config=()):
        model = Model(holes=holes)
        for address, value in config:
            model.write_register(address, value)
        return model.run(self.descriptors, self.beats)


def counts(result):
    return dict(zip(fru.COUNTER_NAMES, result.counters))


def other_key(n):
    return (0, 0, 0x0A000001 + n, 0xAC100001, 0x1234, 17)


# trim-and-insert on worked examples

@pytest.mark.parametrize("holes, first, last, expected", [
    ([(0, OPEN)], 0, 9, [(10, OPEN)]),
    ([(0, OPEN)], 5, 9, [(0, 4), (10, OPEN)]),
    ([(0, 4), (10, OPEN)], 3, 12, [(0, 2), (13, OPEN)]),
    ([(0, 4), (10, 20), (30, OPEN)], 8, 25, [(0, 4), (30, OPEN)]),
    ([(0, 4), (10, 20), (30, OPEN)], 5, 9, [(0, 4), (10, 20), (30, OPEN)]),
    ([(0, 4), (10, 20), (30, OPEN)], 0, 40, [(41, OPEN)]),
    ([(0, 4), (10, 20)], 12, 12, [(0, 4), (10, 11), (13, 20)]),
    ([(7, 7)], 7, 7, []),
])
def test_trim_examples(holes, first, last, expected):
    assert fru.trim(holes, first, last) == expected


def test_final_cut_examples():
    assert fru.cut_at([(0, 2), (13, OPEN)], 19) == [(0, 2), (13, 19)]
    assert fru.cut_at([(0, 2), (13, OPEN)], 12) == [(0, 2)]
    assert fru.cut_at([(0, 39), (50, OPEN)], 49) == [(0, 39)]


# trim-and-insert against a brute-force set of units

def brute_holes(covered, limit):
    holes = []
    start = None
    for unit in range(limit + 1):
        if unit not in covered and start is None:
            start = unit
        if unit in covered and start is not None:
            holes.append((start, unit - 1))
            start = None
    if start is not None:
        holes.append((start, limit))
    return holes


@pytest.mark.parametrize("seed", range(40))
def test_trim_random_against_units(seed):
    rng = random.Random(seed)
    span = rng.choice((20, 64, 300))
    holes = [(0, OPEN)]
    covered = set()
    limit = OPEN
    for _ in range(rng.randint(1, 30)):
        first = rng.randrange(span)
        last = min(span, first + rng.randint(0, 12))
        final = limit == OPEN and rng.random() < 0.15
        holes = fru.trim(holes, first, last)
        covered |= set(range(first, last + 1))
        if final:
            holes = fru.cut_at(holes, last)
            limit = last
        reference = brute_holes(covered, limit)
        assert holes == reference
        assert all(a <= b for a, b in holes)
        assert all(holes[n][1] + 1 < holes[n + 1][0] for n in range(len(holes) - 1))


@pytest.mark.parametrize("holes_max", (6, 7, 8))
@pytest.mark.parametrize("seed", range(15))
def test_overflow_through_model(holes_max, seed):
    rng = random.Random(1000 + seed)
    stimulus = Stimulus()
    covered = set()
    overflow_at = None
    for number in range(14):
        first = rng.randrange(60)
        length = rng.randint(1, 4)
        stimulus.add(first, 8 * length, 1)
        covered |= set(range(first, first + length))
        if len(brute_holes(covered, OPEN)) > holes_max:
            overflow_at = number
            covered -= set(range(first, first + length))
            break
    result = stimulus.run(holes=holes_max)
    tally = counts(result)
    if overflow_at is None:
        assert tally["hole_overflow"] == 0 and not result.records
    else:
        assert tally["hole_overflow"] == 1
        record = result.records[0]
        assert record.reason == fru.REASON_HOLE_OVERFLOW
        received = len({u for u in covered})
        assert record.length == 8 * received


def test_full_list_does_not_overflow_but_one_more_hole_does():
    top = 2 * fru.HOLES - 1
    stimulus = Stimulus()
    for unit in range(1, top - 1, 2):
        stimulus.add(unit, 8, 1)
    assert counts(stimulus.run())["hole_overflow"] == 0
    stimulus.add(top, 8, 1)
    result = stimulus.run()
    assert counts(result)["hole_overflow"] == 1
    assert result.records[0].length == 8 * (fru.HOLES - 1)


def test_final_fragment_that_would_split_the_open_hole_does_not_overflow():
    top = 2 * fru.HOLES - 1
    stimulus = Stimulus()
    for unit in range(1, top - 1, 2):
        stimulus.add(unit, 8, 1)
    stimulus.add(top + 5, 8, 0)
    result = stimulus.run()
    assert counts(result)["hole_overflow"] == 0
    assert any("before its cut" in text for text in result.undetermined)


# hash

def test_hash_single_bits():
    assert fru.hash_key(0, 0, 0, 0, 0, 1) == (1, 1)
    assert fru.hash_key(0, 0, 0, 0, 1, 0) == (4, 0x100)
    assert fru.hash_key(1, 0, 0, 0, 0, 0) == (8, 1 << 29)
    assert fru.hash_key(0, 1, 0, 0, 0, 0) == (4, 1 << 28)
    assert fru.hash_key(0, 0, 1, 0, 0, 0) == (1, 4)
    assert fru.hash_key(0, 0, 0, 1 << 127, 0, 0) == (32, 2)


def test_hash_combined_key():
    # proto 0x11 in K[7:0], ident 0x1 in K[8], port 3 in K[299:297]
    bucket, signature = fru.hash_key(3, 0, 0, 0, 1, 0x11)
    assert bucket == 0x11 ^ 0x04 ^ 0x18
    assert signature == 0x11 ^ 0x100 ^ (1 << 29) ^ (1 << 30)


def test_hash_ignores_proto_of_ipv6_fragments():
    stimulus = Stimulus(key=(2, 1, 1 << 100, 5, 77, 0))
    stimulus.add(0, 64, 1, proto=17)
    stimulus.add(8, 40, 0, proto=60)
    result = stimulus.run()
    assert counts(result)["completed"] == 1
    assert result.records[0].proto == 17


# total-length rules

def test_conflicting_final_fragments():
    stimulus = Stimulus()
    stimulus.add(40, 80, 0)
    stimulus.add(100, 80, 0)
    stimulus.add(45, 64, 1)
    stimulus.add(0, 320, 1)
    result = stimulus.run()
    tally = counts(result)
    assert tally["conflict"] == 2 and tally["completed"] == 1
    assert result.records[0].length == 400
    assert result.records[0].data == bytes(n & 0xFF for n in range(400))


def test_final_fragment_below_received_data():
    stimulus = Stimulus()
    stimulus.add(60, 80, 1)
    stimulus.add(40, 80, 0)
    stimulus.add(70, 77, 0)
    stimulus.add(0, 480, 1)
    result = stimulus.run()
    tally = counts(result)
    assert tally["conflict"] == 1 and tally["completed"] == 1
    assert result.records[0].length == 637


def test_repeated_final_with_same_end_is_a_duplicate():
    stimulus = Stimulus()
    stimulus.add(8, 36, 0)
    stimulus.add(8, 36, 0)
    stimulus.add(0, 64, 1)
    tally = counts(stimulus.run())
    assert tally["conflict"] == 0 and tally["duplicate"] == 1 and tally["completed"] == 1


def test_fragment_ending_exactly_at_total_is_kept():
    stimulus = Stimulus()
    stimulus.add(4, 60, 0)
    stimulus.add(0, 96, 1)
    stimulus.add(0, 88, 1)
    tally = counts(stimulus.run())
    assert tally["conflict"] == 1 and tally["completed"] == 1
    stimulus = Stimulus()
    stimulus.add(4, 64, 0)
    stimulus.add(0, 96, 1)
    tally = counts(stimulus.run())
    assert tally["conflict"] == 0 and tally["completed"] == 1


def test_maxlen_and_oversize():
    stimulus = Stimulus()
    stimulus.add(0, 80, 1)
    stimulus.add(1020, 40, 0)
    stimulus.add(12, 8, 1)
    result = stimulus.run(config=[(fru.REG_MAXLEN, 8192)])
    tally = counts(result)
    assert tally["oversize"] == 1 and tally["closed"] == 1
    assert result.records[0].reason == fru.REASON_OVERSIZE
    assert result.records[0].length == 80
    stimulus = Stimulus()
    stimulus.add(1020, 32, 0)
    stimulus.add(0, 8160, 1)
    assert counts(stimulus.run(config=[(fru.REG_MAXLEN, 8192)]))["completed"] == 1


def test_malformed_and_framing():
    stimulus = Stimulus()
    stimulus.add(0, 0, 0)
    stimulus.add(0, 12, 1)
    stimulus.add(0, 64, 1, lasts=[1, 1])
    stimulus.add(8, 70, 0, lasts=[0, 0, 0])
    tally = counts(stimulus.run())
    assert tally["malformed"] == 2 and tally["framing"] == 2
    assert tally["completed"] == 1 and tally["accepted"] == 4


# overlap policy

def test_policy_decides_which_bytes_stay():
    for policy, winner in ((0, 0x11), (1, 0x22)):
        stimulus = Stimulus()
        stimulus.add(0, 64, 1, data=bytes([0x11] * 64))
        stimulus.add(4, 64, 1, data=bytes([0x22] * 64))
        stimulus.add(12, 8, 0, data=bytes([0x33] * 8))
        result = stimulus.run(config=[(fru.REG_POLICY, policy)])
        data = result.records[0].data
        assert data[:32] == bytes([0x11] * 32)
        assert data[32:64] == bytes([winner] * 32)
        assert data[64:96] == bytes([0x22] * 32)


def test_proto_follows_unit_zero_writes():
    for policy, proto in ((0, 17), (1, 58)):
        stimulus = Stimulus(key=(0, 1, 1, 2, 3, 0))
        stimulus.add(0, 64, 1, proto=17)
        stimulus.add(0, 64, 1, proto=58)
        stimulus.add(8, 8, 0, proto=44)
        result = stimulus.run(config=[(fru.REG_POLICY, policy)])
        assert result.records[0].proto == proto


# contexts and buckets

def test_full_bucket_and_collision():
    rng = random.Random(5)
    target = None
    keys = []
    while len(keys) < 5:
        key = (0, 0, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), 6)
        bucket, _ = fru.hash_key(*key)
        if target is None:
            target = bucket
        if bucket == target:
            keys.append(key)
    stimulus = Stimulus()
    for key in keys:
        stimulus.add(0, 8, 1, key=key)
    tally = counts(stimulus.run())
    assert tally["no_context"] == 1
    tally = counts(stimulus.run(config=[(fru.REG_SIGMASK_LO, 0), (fru.REG_SIGMASK_HI, 0)]))
    assert tally["collision"] == 4 and tally["no_context"] == 0


# page accounting

def test_buffer_overflow_is_exact_when_nothing_can_be_released():
    stimulus = Stimulus()
    for n in range(7):
        stimulus.add(0, 4096, 1, key=other_key(n))
    stimulus.add(0, 4096, 1, key=other_key(7))
    result = stimulus.run()
    assert not result.undetermined
    assert counts(result)["buffer_overflow"] == 1


def test_returned_reservation_needs_a_settle_gap():
    # Payload still arriving pins the unused page of each opening reservation,
    # a medium gap leaves it open, and a settle gap returns it.
    stimulus = Stimulus()
    for n in range(6):
        stimulus.add(0, 4096, 1, key=other_key(n))
    stimulus.add(0, 7424, 1, key=other_key(6))
    result = stimulus.run()
    assert not result.undetermined
    assert counts(result)["buffer_overflow"] == 1
    stimulus.descriptors[-1].gap = 0x300
    assert stimulus.run().undetermined
    stimulus.descriptors[-1].gap = 0x4000
    result = stimulus.run()
    assert not result.undetermined
    assert counts(result)["buffer_overflow"] == 0


# expiry slot rule

def expiry_stimulus(tick, timeout, pause):
    stimulus = Stimulus()
    stimulus.add(0, 64, 1, gap=0x400)
    stimulus.add(0, 40, 0, key=other_key(1), gap=pause)
    config = [(fru.REG_TICK, tick), (fru.REG_TIMEOUT, timeout)]
    return stimulus, config


def test_expiry_after_timeout_ticks():
    stimulus, config = expiry_stimulus(0x100, 3, 0x800)
    result = stimulus.run(config=config)
    assert not result.undetermined
    assert [r.reason for r in result.records] == [fru.REASON_EXPIRED, fru.REASON_NONE]
    assert result.records[0].length == 64


def test_no_expiry_before_timeout_minus_one_ticks():
    stimulus, config = expiry_stimulus(0x100, 3, 0x100)
    result = stimulus.run(config=config)
    assert [r.reason for r in result.records] == [fru.REASON_NONE]


def test_expiry_in_the_uncertain_band_is_reported():
    stimulus, config = expiry_stimulus(0x100, 3, 0x300)
    assert stimulus.run(config=config).undetermined


def test_timer_registers_clamp():
    model = Model()
    model.write_register(fru.REG_TICK, 5)
    model.write_register(fru.REG_TIMEOUT, 0)
    assert model.working_tick() == 64 and model.working_timeout() == 2
    model.write_register(fru.REG_MAXLEN, 0x7FFF)
    assert model.working_maxlen() == fru.MAX_DATAGRAM


def test_completed_context_never_expires():
    stimulus = Stimulus()
    stimulus.add(0, 64, 1, gap=0x400)
    stimulus.add(8, 8, 0)
    stimulus.add(0, 40, 0, key=other_key(1), gap=0x4000)
    result = stimulus.run(config=[(fru.REG_TICK, 0x100), (fru.REG_TIMEOUT, 2)])
    assert counts(result)["expired"] == 0 and counts(result)["completed"] == 2


def test_reopened_key_gets_its_own_slot():
    stimulus = Stimulus()
    stimulus.add(0, 64, 1, gap=0x400)
    stimulus.add(8, 64, 1, gap=0x800)
    stimulus.add(0, 40, 0, key=other_key(1), gap=0x40)
    stimulus.add(0, 40, 0, key=other_key(2), gap=0x800)
    result = stimulus.run(config=[(fru.REG_TICK, 0x100), (fru.REG_TIMEOUT, 3)])
    assert not result.undetermined
    assert [r.reason for r in result.records] == [
        fru.REASON_EXPIRED, fru.REASON_NONE, fru.REASON_EXPIRED, fru.REASON_NONE]
    assert [r.length for r in result.records] == [64, 40, 64, 40]


# egress format

def test_record_lines():
    stimulus = Stimulus()
    stimulus.add(0, 33, 0)
    lines = fru.expect_lines(stimulus.run().records)
    assert len(lines) == 2
    assert lines[0].startswith("1 0 00 0 0 ")
    assert lines[1].startswith("0 1 1f 0 0 ")
    assert lines[1].endswith("20".rjust(64, "0"))


def test_hash_examples_of_the_specification():
    bucket, signature = fru.hash_key(1, 0, 0xC0A80001, 0x0A000002, 0x1234, 17)
    assert (bucket, signature) == (4, 0x0000620022B37415)
    source = (0x20010DB8 << 96) | 1
    destination = (0x20010DB8 << 96) | 2
    bucket, signature = fru.hash_key(2, 1, source, destination, 0xDEADBEEF, 0)
    assert (bucket, signature) == (3, 0x0004343EFFBEFFDF)


def test_fragment_behind_a_failed_allocation_is_reported():
    stimulus = Stimulus()
    for n in range(7):
        stimulus.add(0, 4096, 1, key=other_key(n))
    stimulus.add(0, 4096, 1, key=other_key(7))
    stimulus.add(0, 256, 1, key=other_key(7))
    result = stimulus.run()
    assert any("failed allocation" in text for text in result.undetermined)
    stimulus.descriptors[-1].gap = 0x4000
    result = stimulus.run()
    assert not result.undetermined
    assert counts(result)["buffer_overflow"] == 1
