#!/usr/bin/env python3
"""Write the bench's vector files into tests/cases/ from fixed seeds."""

import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fru_model as fru
from fru_model import Beat, Descriptor, Model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# The release horizon stands for a block that keeps up with out_ready high. It
# is used only by the streaming cases, whose expectation (every datagram
# delivered) is a requirement rather than a prediction of timing.
STREAMING_HORIZON = (16, 96)


class Key:
    def __init__(self, port, ipv6, src, dst, ident, proto):
        self.port = port
        self.ipv6 = ipv6
        self.src = src
        self.dst = dst
        self.ident = ident
        self.proto = proto

    def hashed(self):
        return fru.hash_key(self.port, self.ipv6, self.src, self.dst, self.ident,
                            0 if self.ipv6 else self.proto)

    @property
    def bucket(self):
        return self.hashed()[0]

    @property
    def signature(self):
        return self.hashed()[1]


class Case:
    def __init__(self, name, seed, horizon=None):
        self.name = name
        self.rng = random.Random(seed)
        self.horizon = horizon
        self.config = []
        self.descriptors = []
        self.beats = []
        self.clock = 0x00100000
        self.used = set()
        self.pending_settle = False

    # stimulus

    def write(self, address, data):
        self.config.append((address, data))

    def key(self, ipv6=None, port=None, proto=None, bucket=None, test=None):
        while True:
            v6 = self.rng.randrange(2) if ipv6 is None else ipv6
            if v6:
                src = (0x20010DB8 << 96) | self.rng.getrandbits(96)
                dst = (0x20010DB8 << 96) | self.rng.getrandbits(96)
                ident = self.rng.getrandbits(32)
            else:
                src = (10 << 24) | self.rng.getrandbits(24)
                dst = (172 << 24) | (16 << 16) | self.rng.getrandbits(16)
                ident = self.rng.getrandbits(16)
            key = Key(self.rng.randrange(8) if port is None else port, v6, src, dst, ident,
                      self.rng.choice((6, 17, 47, 50, 132)) if proto is None else proto)
            if bucket is not None and key.bucket != bucket:
                continue
            if test is not None and not test(key):
                continue
            identity = (key.port, key.ipv6, key.src, key.dst, key.ident, key.proto)
            if identity in self.used:
                continue
            self.used.add(identity)
            return key

    def fragment(self, key, offset, length, more, payload, gap=0, pay_gap=0,
                 proto=None, lasts=None):
        if self.pending_settle:
            gap = None
            self.pending_settle = False
        self.clock += 0x800 if gap is None else gap + 2
        self.descriptors.append(Descriptor(
            gap, key.port, key.ipv6, key.src, key.dst, key.ident,
            key.proto if proto is None else proto, offset, more, length,
            self.clock & fru.MASK32))
        count = fru.beats_of(length)
        for n in range(count):
            chunk = payload[fru.BEAT_BYTES * n:fru.BEAT_BYTES * (n + 1)]
            chunk = chunk + bytes(fru.BEAT_BYTES - len(chunk))
            last = 1 if n == count - 1 else 0
            if lasts is not None:
                last = lasts[n]
            self.beats.append(Beat(pay_gap if n == 0 else 0, last, chunk))

    def data(self, count):
        return bytes(self.rng.getrandbits(8) for _ in range(count))

    def piece(self, key, content, offset, length, more, **options):
        """Send bytes offset*8 .. offset*8+length of a datagram's content."""
        start = offset * fru.UNIT_BYTES
        self.fragment(key, offset, length, more, content[start:start + length], **options)

    def split(self, total, lengths):
        """Cut a datagram of `total` bytes into fragments of the given lengths."""
        pieces = []
        offset = 0
        for length in lengths:
            length = min(length, total - offset)
            more = 1 if offset + length < total else 0
            pieces.append((offset // fru.UNIT_BYTES, length, more))
            offset += length
            if not more:
                break
        assert offset == total
        return pieces

    def random_split(self, total, choices):
        lengths = []
        left = total
        while left > 0:
            length = self.rng.choice(choices)
            if length >= left:
                length = left
            lengths.append(length)
            left -= length
        return self.split(total, lengths)

    def send(self, key, content, pieces, order="in", gap=0):
        pieces = list(pieces)
        if order == "reverse":
            pieces.reverse()
        elif order == "random":
            self.rng.shuffle(pieces)
        for n, (offset, length, more) in enumerate(pieces):
            self.piece(key, content, offset, length, more, gap=gap if n == 0 else 0)

    def settle(self):
        """Mark the next descriptor to wait until the block is idle."""
        self.pending_settle = True

    # checking and writing

    def run(self):
        model = Model(release_horizon=self.horizon)
        for address, data in self.config:
            model.write_register(address, data)
        return model.run(self.descriptors, self.beats)

    def write_files(self, result):
        folder = CASES / self.name
        folder.mkdir(parents=True)
        if self.config:
            lines = [f"{address:03x} {data & fru.MASK32:08x}" for address, data in self.config]
            write_lines(folder / "config.txt", lines)
        if self.descriptors:
            write_lines(folder / "desc.txt", [d.line() for d in self.descriptors])
        if self.beats:
            write_lines(folder / "pay.txt", [b.line() for b in self.beats])
        write_lines(folder / "expect.txt", fru.expect_lines(result.records))
        write_lines(folder / "counters.txt", fru.counter_lines(result.counters))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines) + "END\n")


def check(case, result, **expected):
    if result.undetermined:
        raise AssertionError(f"{case.name}: outcome not fixed:\n  "
                             + "\n  ".join(result.undetermined[:10]))
    for name, value in expected.items():
        got = result.counters[fru.COUNTER_NAMES.index(name)]
        if got != value:
            raise AssertionError(f"{case.name}: {name} is {got}, built for {value}")


def counters_by_name(result):
    return dict(zip(fru.COUNTER_NAMES, result.counters))


# streaming cases

def stream(case, datagrams, open_limit, pick_key):
    """Interleave datagrams, each a list of (key, content, pieces), in random order."""
    waiting = list(datagrams)
    active = []
    while waiting or active:
        while waiting and len(active) < open_limit:
            key, content, pieces = waiting.pop(0)
            pieces = list(pieces)
            case.rng.shuffle(pieces)
            if pick_key is not None:
                key = pick_key()
            active.append([key, content, pieces])
        slot = case.rng.randrange(len(active))
        key, content, pieces = active[slot]
        offset, length, more = pieces.pop()
        case.piece(key, content, offset, length, more)
        if not pieces:
            active.pop(slot)


def spread_keys(case, memory):
    """Keys whose bucket is shared by at most one of the last `memory` keys."""
    recent = []

    def pick():
        while True:
            key = case.key()
            if recent.count(key.bucket) <= 1:
                break
            case.used.discard((key.port, key.ipv6, key.src, key.dst, key.ident, key.proto))
        recent.append(key.bucket)
        del recent[:-memory]
        return key

    return pick


def build_workload():
    case = Case("workload", 101, horizon=STREAMING_HORIZON)
    datagrams = []
    fragments = 0
    while fragments < 3200:
        count = case.rng.randint(2, 8)
        lengths = [case.rng.choice((40, 48, 56, 64)) for _ in range(count - 1)]
        lengths.append(case.rng.randint(40, 64))
        total = sum(lengths)
        datagrams.append((None, case.data(total), case.split(total, lengths)))
        fragments += count
    stream(case, datagrams, 16, spread_keys(case, 48))
    result = case.run()
    check(case, result, completed=len(datagrams), duplicate=0, collision=0, no_context=0,
          buffer_overflow=0)
    odd = sum(1 for d in case.descriptors if d.offset % 2)
    assert odd > 500
    assert all(r.reason == fru.REASON_NONE for r in result.records)
    case.write_files(result)
    return case, result


def build_bank_conflict():
    case = Case("bank_conflict", 202, horizon=STREAMING_HORIZON)
    datagrams = []
    for _ in range(200):
        total = 56 + 7 * 64
        datagrams.append((None, case.data(total), case.split(total, [56] + [64] * 7)))
    stream(case, datagrams, 16, spread_keys(case, 48))
    for desc in case.descriptors:
        if desc.length == 64:
            start = desc.offset * fru.UNIT_BYTES
            assert start % 16 == 8 and (start // 16) % 2 == 1
    result = case.run()
    check(case, result, completed=len(datagrams), buffer_overflow=0, no_context=0)
    case.write_files(result)
    return case, result


# directed cases

def bucket_source(case):
    order = list(range(fru.BUCKETS))
    case.rng.shuffle(order)
    state = {"next": 0}

    def take():
        bucket = order[state["next"] % fru.BUCKETS]
        state["next"] += 1
        return bucket

    return take


def build_order():
    case = Case("order", 303)
    take = bucket_source(case)
    completed = 0

    # in-order, reverse and random arrival, IPv4 and IPv6
    sizes = ((1, (8,)), (200, (64,)), (777, (40, 120, 200)),
             (1500, (8, 72, 256, 512)), (3001, (1000, 1016, 488)))
    for order in ("in", "reverse", "random"):
        for ipv6 in (0, 1):
            for total, choices in sizes:
                key = case.key(ipv6=ipv6, bucket=take())
                content = case.data(total)
                case.send(key, content, case.random_split(total, choices), order)
                completed += 1
        case.settle()

    # interleaved datagrams with misaligned pieces
    for _ in range(2):
        group = []
        for _ in range(4):
            key = case.key(bucket=take())
            total = case.rng.randint(300, 2200)
            pieces = case.random_split(total, (24, 40, 56, 88, 136, 264))
            group.append((key, case.data(total), pieces))
        stream(case, group, 4, None)
        completed += len(group)
        case.settle()

    # one large datagram in random order
    key = case.key(ipv6=1, bucket=take())
    content = case.data(12345)
    case.send(key, content, case.random_split(12345, (1480, 1232, 968, 2048)), "random")
    completed += 1

    result = case.run()
    check(case, result, completed=completed, duplicate=0, conflict=0, closed=0)
    case.write_files(result)
    return case, result


def covering_fragments(case, total):
    """Random overlapping fragments that cover a datagram, cut where it completes."""
    units = (total + 7) // 8
    whole = total // 8
    pieces = []
    holes = [(0, fru.UNIT_OPEN)]
    known = False
    while holes:
        if not known and case.rng.random() < 0.25:
            start = case.rng.randrange(max(1, units - 12), units)
            pieces.append((start, total - 8 * start, 0))
            holes = fru.cut_at(fru.trim(holes, start, units - 1), units - 1)
            known = True
            continue
        if whole == 0:
            continue
        start = case.rng.randrange(0, whole)
        length = case.rng.randint(1, min(40, whole - start))
        trial = fru.trim(holes, start, start + length - 1)
        if len(trial) > fru.HOLES:
            continue
        pieces.append((start, 8 * length, 1))
        holes = trial
        if known and not holes:
            break
    return pieces


def build_overlap():
    case = Case("overlap", 404)
    policy = 0x02
    case.write(fru.REG_POLICY, policy)
    take = bucket_source(case)
    duplicates = 0
    closed = 0
    completed = 0

    def send_all(key, pieces, proto=None):
        for offset, length, more in pieces:
            case.fragment(key, offset, length, more, case.data(length),
                          proto=None if proto is None else proto.pop(0))

    for port in (0, 1):
        # partial overlaps, in order and reversed
        pieces = [(0, 120, 1), (10, 120, 1), (20, 140, 0)]
        send_all(case.key(port=port, bucket=take()), pieces)
        send_all(case.key(port=port, bucket=take()), pieces[::-1])
        completed += 2

        # one fragment inside another, then a duplicate, then past completion
        key = case.key(port=port, bucket=take())
        send_all(key, [(8, 128, 1), (0, 256, 1), (16, 32, 1), (1, 40, 1), (32, 256, 0)])
        send_all(key, [(4, 64, 1)])
        duplicates += 2
        closed += 1
        completed += 1

        # exact duplicates, a repeated final fragment among them
        key = case.key(port=port, bucket=take())
        send_all(key, [(8, 36, 0), (8, 36, 0), (0, 32, 1), (0, 32, 1), (0, 64, 1)])
        duplicates += 2
        completed += 1

        # IPv6 offset-zero fragment twice with different Next Header
        key = case.key(port=port, ipv6=1, bucket=take())
        send_all(key, [(0, 64, 1), (0, 64, 1), (8, 64, 0)], proto=[17, 58, 44])
        duplicates += 1
        completed += 1

        # misaligned overlaps across a page boundary
        key = case.key(port=port, bucket=take())
        send_all(key, [(25, 120, 1), (31, 272, 1), (64, 8, 1), (0, 256, 1), (63, 200, 0)])
        duplicates += 1
        completed += 1
        case.settle()

        # random overlapping sets
        for _ in range(4):
            key = case.key(port=port, bucket=take())
            total = case.rng.randint(100, 1400)
            send_all(key, covering_fragments(case, total))
            completed += 1
        case.settle()

    # A final fragment that ends inside a unit already held adds no pad bytes to the
    # received count, which an oversize drop then reports.
    oversize = 0
    for port in (0, 1):
        key = case.key(port=port, bucket=take())
        send_all(key, [(2, 16, 1), (1, 20, 0), (fru.MAX_DATAGRAM // 8, 8, 0)])
        key = case.key(port=port, bucket=take())
        send_all(key, [(1, 24, 1), (2, 12, 0), (fru.MAX_DATAGRAM // 8, 8, 0)])
        duplicates += 1
        oversize += 2
    case.settle()

    # One beat with three half-written words under first-wins. The gap lets the units it keeps
    # reach the banks first, so all three words are read back rather than forwarded. Each
    # datagram takes three edge slots, so eight of them start the beat on every slot.
    for _ in range(8):
        key = case.key(port=0, bucket=take())
        send_all(key, [(0, 8, 1), (3, 8, 1), (5, 8, 1)])
        case.fragment(key, 1, 32, 1, case.data(32), gap=64)
        send_all(key, [(6, 16, 0)])
        completed += 1
    case.settle()

    result = case.run()
    counts = counters_by_name(result)
    check(case, result, completed=completed, closed=closed, conflict=0, hole_overflow=0,
          oversize=oversize)
    assert counts["duplicate"] >= duplicates
    case.write_files(result)
    return case, result


def build_errors():
    case = Case("errors", 505)
    maxlen = 0x2000
    mask = 0xFF
    case.write(fru.REG_MAXLEN, maxlen)
    case.write(fru.REG_SIGMASK_LO, mask)
    case.write(fru.REG_SIGMASK_HI, 0)
    take = bucket_source(case)

    def whole(key, total, lengths, order="in"):
        content = case.data(total)
        case.send(key, content, case.split(total, lengths), order)

    # malformed fragments among good ones
    key = case.key(bucket=take())
    case.fragment(key, 0, 0, 0, b"")
    case.fragment(key, 0, 0, 1, b"")
    case.fragment(key, 0, 12, 1, case.data(12))
    case.fragment(key, 2, 33, 1, case.data(33))
    whole(key, 100, [48, 52])

    # in_pay_last set early on one fragment and missing on another
    key = case.key(bucket=take())
    content = case.data(160)
    case.piece(key, content, 0, 64, 1, lasts=[1, 1])
    case.piece(key, content, 8, 96, 0, lasts=[0, 0, 0])
    case.settle()

    # oversize against MAXLEN, alone and against an open context
    key = case.key(bucket=take())
    case.fragment(key, maxlen // 8 - 4, 64, 0, case.data(64))
    key = case.key(bucket=take())
    case.fragment(key, 0, 80, 1, case.data(80))
    case.fragment(key, maxlen // 8, 8, 0, case.data(8))
    case.fragment(key, 10, 16, 1, case.data(16))
    key = case.key(bucket=take())
    whole(key, maxlen, [4096, 4096], "reverse")
    case.settle()

    # hole list full but not overflowing, then overflowing
    top = 2 * fru.HOLES - 1
    key = case.key(bucket=take())
    content = case.data(top * 8 + 5)
    for unit in range(1, top - 1, 2):
        case.piece(key, content, unit, 8, 1)
    for unit in range(0, top, 2):
        case.piece(key, content, unit, 8, 1)
    case.piece(key, content, top, 5, 0)
    key = case.key(bucket=take())
    for unit in range(1, top + 1, 2):
        case.fragment(key, unit, 8, 1, case.data(8))
    case.fragment(key, 0, 8, 1, case.data(8))
    case.settle()

    # five keys in one bucket
    bucket = take()
    seen = []
    keys = []
    for _ in range(5):
        key = case.key(bucket=bucket, test=lambda k: (k.signature & mask) not in seen)
        seen.append(key.signature & mask)
        keys.append(key)
    contents = [case.data(96) for _ in keys]
    for key, content in zip(keys, contents):
        case.piece(key, content, 0, 48, 1)
    for key, content in zip(keys[:4], contents[:4]):
        case.piece(key, content, 6, 48, 0)
    case.settle()
    case.piece(keys[4], contents[4], 6, 48, 0)
    case.piece(keys[4], contents[4], 0, 48, 1)

    # a signature that matches under the narrowed mask
    bucket = take()
    first = case.key(bucket=bucket)
    second = case.key(bucket=bucket,
                      test=lambda k: (k.signature & mask) == (first.signature & mask))
    one = case.data(200)
    two = case.data(72)
    case.piece(first, one, 0, 120, 1)
    case.piece(second, two, 0, 40, 1)
    case.piece(second, two, 5, 32, 0)
    case.piece(first, one, 15, 80, 0)
    case.settle()
    case.piece(second, two, 5, 32, 0)
    case.piece(second, two, 0, 40, 1)
    case.settle()

    # conflicting final fragments
    key = case.key(port=0, bucket=take())
    case.fragment(key, 40, 80, 0, case.data(80))
    case.fragment(key, 100, 80, 0, case.data(80))
    case.fragment(key, 45, 64, 1, case.data(64))
    case.fragment(key, 0, 320, 1, case.data(320))
    key = case.key(port=0, bucket=take())
    case.fragment(key, 60, 80, 1, case.data(80))
    case.fragment(key, 40, 80, 0, case.data(80))
    case.fragment(key, 70, 77, 0, case.data(77))
    case.fragment(key, 0, 480, 1, case.data(480))

    # IPv6 fragments of one datagram with different Next Header
    key = case.key(ipv6=1, bucket=take())
    content = case.data(300)
    case.piece(key, content, 16, 64, 1, proto=60)
    case.piece(key, content, 0, 128, 1, proto=17)
    case.piece(key, content, 24, 108, 0, proto=44)
    key = case.key(ipv6=1, bucket=take())
    content = case.data(150)
    case.piece(key, content, 0, 64, 1, proto=6)
    case.piece(key, content, 8, 86, 0, proto=60)
    case.settle()

    # Buffer overflow. Everything below keeps its pages to the end of the
    # case, and each phase that depends on a returned reservation starts
    # after a settle gap.
    big = [case.key(bucket=take()) for _ in range(3)]
    for key in big:
        case.fragment(key, 0, 8192, 1, case.data(8192))
    held = case.key(bucket=take())
    case.fragment(held, 0, 4096, 1, case.data(4096))
    case.fragment(case.key(bucket=take()), 0, 4096, 1, case.data(4096))
    case.settle()
    case.fragment(case.key(bucket=take()), 0, 256, 1, case.data(256))
    case.fragment(held, 512, 4096, 1, case.data(4096))
    case.fragment(held, 600, 8, 1, case.data(8))
    case.settle()

    # A reservation whose payload is held back still counts against a new key.
    case.fragment(case.key(bucket=take()), 0, 4096, 1, case.data(4096), pay_gap=0x200)
    case.fragment(case.key(bucket=take()), 0, 3584, 1, case.data(3584))
    case.settle()
    case.fragment(case.key(bucket=take()), 0, 3584, 1, case.data(3584))

    result = case.run()
    check(case, result, malformed=4, framing=2, oversize=2, hole_overflow=1,
          no_context=1, collision=2, conflict=3, buffer_overflow=3, closed=3,
          completed=15, expired=0)
    case.write_files(result)
    return case, result


def build_review():
    case = Case("review", 606)
    take = bucket_source(case)
    completed = 0

    # first fragments of new datagrams back to back
    for n in range(10):
        key = case.key(ipv6=n % 2, bucket=take())
        total = case.rng.randint(65, 400)
        parts = 3 if n >= 8 else 2
        cut = case.rng.randint(1, total // 8 - parts) * 8
        lengths = [cut, 8 * ((total - cut) // 16 + 1), total] if parts == 3 else [cut, total]
        case.send(key, case.data(total), case.split(total, lengths), "in")
        completed += 1
    case.settle()

    # new keys in one bucket back to back, twice over the same ways
    bucket = take()
    for _ in range(2):
        keys = [case.key(bucket=bucket) for _ in range(4)]
        contents = [case.data(case.rng.randint(100, 300)) for _ in keys]
        pieces = [case.split(len(c), [40, 40, 400]) for c in contents]
        for index in (0, 1, 0, 2, 0, 1, 3, 2, 1, 3, 2, 3):
            offset, length, more = pieces[index].pop(0)
            case.piece(keys[index], contents[index], offset, length, more)
        completed += 4
        case.settle()

    # third fragment four cycles behind the first, in every order
    for order in ((0, 1, 2), (2, 0, 1), (1, 2, 0), (2, 1, 0)):
        key = case.key(bucket=take())
        content = case.data(case.rng.randint(130, 250))
        pieces = case.split(len(content), [48, 72, 400])
        for index in order:
            case.piece(key, content, *pieces[index])
        completed += 1
    case.settle()

    # fragments after a hole-list overflow, with the dropped payload held back
    top = 2 * fru.HOLES - 1
    key = case.key(bucket=take())
    for unit in range(1, top, 2):
        case.fragment(key, unit, 8, 1, case.data(8))
    case.fragment(key, top, 8, 1, case.data(8), pay_gap=0x100)
    for unit in (0, 2, top + 2):
        case.fragment(key, unit, 8, 1, case.data(8))
    case.settle()

    # fragments after a completion, with the completing payload held back
    key = case.key(bucket=take())
    content = case.data(120)
    case.piece(key, content, 0, 64, 1)
    case.piece(key, content, 8, 56, 0, pay_gap=0x100)
    case.piece(key, content, 0, 64, 1)
    case.piece(key, content, 8, 56, 0)
    completed += 1
    case.settle()

    # Every page held, then a drop whose release meets an empty free list. A new key
    # reserves one page more than it uses until its payload is in, so the fourth context
    # grows in three steps to take the last page.
    full = [case.key(bucket=take()) for _ in range(4)]
    contents = [case.data(8200) for _ in full]
    for key, content in zip(full[:3], contents):
        case.piece(key, content, 0, 8192, 1)
        case.settle()
    for offset, length in ((0, 256), (32, 7680), (992, 256)):
        case.piece(full[3], contents[3], offset, length, 1)
        case.settle()
    case.piece(full[0], contents[0], 1024, 8, 0)
    case.settle()

    # the pages of the dropped context serve a new datagram, then the others complete
    key = case.key(bucket=take())
    case.send(key, case.data(1000), case.split(1000, [512, 488]))
    completed += 1
    case.settle()
    for key, content in zip(full[1:], contents[1:]):
        case.piece(key, content, 1024, 8, 0)
    completed += 3

    result = case.run()
    check(case, result, completed=completed, collision=0, no_context=0, closed=5,
          hole_overflow=1, buffer_overflow=1)
    case.write_files(result)
    return case, result


def build_expiry():
    case = Case("expiry", 707)
    tick = 0x100
    timeout = 3
    case.write(fru.REG_TICK, tick)
    case.write(fru.REG_TIMEOUT, timeout)
    lead = 3 * tick
    pause = (timeout + 1) * tick + fru.EXPIRY_MARGIN + fru.RELEASE_MARGIN + 0x200
    ordered = sorted(case.rng.sample(range(fru.BUCKETS), 12))
    buckets = iter(ordered)
    spare = [b for b in range(fru.BUCKETS) if b not in ordered]
    case.rng.shuffle(spare)
    spare = iter(spare)

    # phase 1: one datagram left open, one completed
    late = case.key(bucket=next(buckets))
    late_content = case.data(200)
    case.piece(late, late_content, 0, 96, 1, gap=lead)
    done = case.key(bucket=next(spare))
    case.send(done, case.data(90), case.split(90, [48, 48]), "reverse")

    # phase 2: the missing fragment reopens the expired key, and more stay open
    case.piece(late, late_content, 12, 104, 0, gap=pause)
    for n in range(3):
        key = case.key(ipv6=n % 2, bucket=next(buckets))
        content = case.data(300)
        if n == 2:
            case.piece(key, content, 20, 140, 0)
        else:
            case.piece(key, content, 0, 64, 1)
            case.piece(key, content, 16, 64, 1)
    done = case.key(bucket=next(spare))
    case.send(done, case.data(70), case.split(70, [64, 64]), "random")

    # phase 3: IPv6 with the offset-zero fragment late, expiring with its total known
    key = case.key(ipv6=1, bucket=next(buckets))
    content = case.data(180)
    case.piece(key, content, 8, 64, 1, gap=pause, proto=60)
    case.piece(key, content, 16, 52, 0, proto=44)
    case.piece(key, content, 0, 32, 1, proto=17)

    # phase 4: a last datagram completes after every expiry
    done = case.key(bucket=next(spare))
    case.send(done, case.data(100), case.split(100, [64, 64]), "in", gap=pause)

    result = case.run()
    check(case, result, expired=6, completed=3)
    case.write_files(result)
    return case, result


def build_backpressure():
    case = Case("backpressure", 808)
    take = bucket_source(case)
    datagrams = []
    for _ in range(48):
        total = case.rng.randint(40, 420)
        pieces = case.random_split(total, (32, 40, 64, 96, 136))
        datagrams.append((case.key(bucket=take()), case.data(total), pieces))
    stream(case, datagrams, 6, None)
    result = case.run()
    check(case, result, completed=48)
    case.write_files(result)
    return case, result


def build_ring():
    case = Case("ring", 909)
    case.write(fru.REG_POLICY, 0xA5)
    case.write(fru.REG_TIMEOUT, 0x3F)
    case.write(fru.REG_TICK, 0xFFFFFF)
    case.write(fru.REG_MAXLEN, 0x4000)
    case.write(fru.REG_SIGMASK_LO, 0xFFFFFFFF)
    case.write(fru.REG_SIGMASK_HI, 0xFFFFFFFF)
    case.write(0x3FF, 0x12345678)
    case.write(fru.REG_COUNTER_BASE + fru.ACCEPTED, 0)
    take = bucket_source(case)
    for port in range(8):
        key = case.key(port=port, bucket=take())
        for offset, length, more in [(0, 64, 1), (4, 64, 1), (8, 50, 0)]:
            case.fragment(key, offset, length, more, case.data(length))
    result = case.run()
    check(case, result, completed=8, duplicate=0)
    case.write_files(result)
    return case, result


def build_plain(name, seed, policy=None):
    case = Case(name, seed)
    if policy is not None:
        case.write(fru.REG_POLICY, policy)
    take = bucket_source(case)
    datagrams = []
    for _ in range(40):
        total = case.rng.randint(64, 600)
        pieces = case.random_split(total, (40, 64, 120, 256))
        datagrams.append((case.key(bucket=take()), case.data(total), pieces))
    stream(case, datagrams, 8, None)
    result = case.run()
    check(case, result, completed=40, duplicate=0)
    case.write_files(result)
    return case, result


def build_reset_core():
    return build_plain("reset_core", 1010)


def build_reset_ring():
    return build_plain("reset_ring", 1111, policy=0x0F)


def build_reset_both():
    return build_plain("reset_both", 1212)


SUMMARY = {
    "workload": "The sustained workload. Fragments of 40 to 64 bytes, 2 to 8 a datagram in "
                "random order, 16 datagrams open and GAP 0, with odd-unit starts throughout.",
    "order": "In-order, reverse and random arrival for IPv4 and IPv6, misaligned pieces, "
             "partial last beats, interleaved datagrams and a 12,345-byte datagram.",
    "errors": "Malformed, framing, oversize under MAXLEN 0x2000, a full hole list, hole "
              "overflow, five keys in one bucket, collisions under SIGMASK 0xFF, conflicting "
              "final fragments, IPv6 Next Header and buffer overflow.",
    "overlap": "Partial and full overlaps, duplicates, a repeated offset-zero IPv6 fragment "
               "and random overlapping sets, on port 0 (first-wins) and port 1 (last-wins) "
               "under POLICY 0x02. Then final fragments ending inside a unit already held, "
               "each shown by an oversize drop, and beats with three half-written words.",
    "review": "Back-to-back first fragments, four new keys in one bucket back to back (twice), "
              "three fragments of a new datagram in four cycles, fragments after an overflow "
              "drop and after a completion, and a buffer overflow drop with every page held.",
    "bank_conflict": "Datagrams of one 56-byte and seven 64-byte fragments, each 64-byte "
                     "fragment starting half-way through an odd 16-byte word, 16 open.",
    "expiry": "TICK 0x100, TIMEOUT 3, four phases with incomplete datagrams, a key reopened "
              "after its expiry and an IPv6 datagram with its total known.",
    "backpressure": "48 datagrams, 6 open, whose pages and ways all fit at once, for any "
                    "out_ready pattern.",
    "ring": "Writes to every register, an unmapped address and a counter, then traffic on all "
            "eight ports under POLICY 0xA5.",
    "reset_core": "40 independent datagrams on default settings.",
    "reset_ring": "40 independent datagrams, POLICY 0x0F written but not needed.",
    "reset_both": "40 independent datagrams on default settings.",
}

README = """Bench vectors
=============

Generated by model/gen_cases.py from fixed seeds, so do not edit these files.
``python3 model/gen_cases.py`` rewrites the whole folder.

Each folder holds one testbench run, selected with ``test=NAME``. The reference
model (model/fru_model.py) applies the register writes, then the descriptors and
payload beats in order, and writes the egress beats and counters it expects.

File format
-----------

All fields are hexadecimal and separated by one space. Every file ends with a
line ``END``, and a case leaves out a file it does not use.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - file
     - one line for each
     - fields (digits)
   * - config.txt
     - register write after reset, before traffic
     - ADDR (3) DATA (8)
   * - desc.txt
     - descriptor
     - GAP PORT (1) IPV6 (1) SRC (32) DST (32) IDENT (8) PROTO (2) OFFSET (4)
       MORE (1) LENGTH (4) TIME (8)
   * - pay.txt
     - payload beat
     - GAP LAST (1) DATA (64)
   * - expect.txt
     - egress beat, in egress order
     - FIRST (1) LAST (1) EMPTY (2) DROP (1) REASON (1) PORT (1) IPV6 (1)
       SRC (32) DST (32) IDENT (8) PROTO (2) LENGTH (4) TIME (8) DATA (64)
   * - counters.txt
     - counter, from address 0x010 upward
     - value (8), or ``-`` when not predicted

GAP is the number of idle cycles the testbench inserts before offering the
line, and has at least 4 digits. DATA has byte 0 in
its two rightmost digits. The model writes bytes past a datagram's end as 0, and
the testbench compares only the bytes below LENGTH.

Timing the cases rely on
------------------------

The model works on transactions, so a case is built such that its outcome does
not depend on cycle timing. The model tracks what it cannot know as a range and
the generator refuses a case in which a decision falls inside one. Four
constructions keep the cases clear of that.

Settle gaps. A descriptor whose GAP is at least 256 plus twice the payload
beats, payload gaps and egress beats since the previous settle gap finds the
block idle. Every earlier payload is written, every record sent, every closed
context released and every unused reservation returned. These gaps separate the
phases of order, overlap, errors and review.

Held payload. When the first beat of a fragment has a GAP of P cycles, the
fragment's reservation stays in use and a context it closed stays closed for
the next descriptors, as long as they are within 8 descriptors of it and the sum
of their GAPs, plus 8 for each, stays below P. Errors uses this for a
reservation whose payload has not arrived, and review for fragments that arrive
after an overflow drop and after a completion. Two descriptors with GAP 0 right behind a closing fragment also
find its context closed.

Streaming. Workload and bank_conflict have no gaps at all. Their expectation
that every datagram is delivered is a requirement of the sustained workload
rather than a timing prediction. The model reaches it for a block that
releases a context within 16 records and 96 descriptors of closing it, and
still does at 32 records and 200 descriptors. Keys are chosen so that no bucket
holds more than two of the last 48 datagrams.

Expiry. The expiry case writes TICK 0x100 and TIMEOUT 3. The TICK write ends
the tick in progress early, and the first descriptor waits 0x300 cycles, so a
tick has latched the new TIMEOUT before any context opens. The model places an
expiry between TIMEOUT - 1 and TIMEOUT + 1 ticks, plus 64 cycles, after the
context opened. Phases are 0x840
cycles apart, so every expiry falls in a gap between them. Contexts that expire
in one gap were opened in ascending context order, which fixes their order. The
last phase completes a datagram after every expiry, and nothing is left open.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - case
     - descriptors
     - payload beats
     - egress beats
     - contents
{rows}

All twelve come to about {cycles:,} core_clk cycles of traffic and gaps.

What is predicted
-----------------

Every expect.txt and counters.txt here is exact under the constructions above,
and no counter is written as ``-``. A few runs need more care.

* backpressure is exact for any out_ready pattern. Its datagrams never need a
  release or a returned reservation, and the reset timer never expires.
* ring assumes that every register write took effect. The writes include one to
  an unmapped address (0x3FF) and one that clears the accepted counter.
* reset_ring carries traffic that does not depend on POLICY, so a ring reset
  during the register writes changes no record.
* reset_core and reset_both are exact for a pass of the whole stimulus that
  starts after the last core reset has ended. Records of a pass cut by a reset
  are not predicted. There the testbench can check that every record seen is a
  whole datagram of expect.txt for its key, and that none is sent twice.
* expiry is exact only if the testbench waits for every expected record. The
  cases leave to the testbench the runs that need a register write in
  mid-traffic (TIMEOUT or TICK changed with contexts open), the shortest tick
  with a full row of expiries, an expiry while a completion waits behind
  out_ready low, and a key reopened while its old expiry is in flight. For
  these it checks the invariants given in the Catmint-FRU interface document.
  Every context opened leaves one record, a closed context never gets a
  second one, and records leave in the order their contexts closed.
"""


def write_readme(built):
    rows = []
    cycles = 0
    for case, result in built:
        rows.append(f"   * - {case.name}\n"
                    f"     - {len(case.descriptors):,}\n"
                    f"     - {len(case.beats):,}\n"
                    f"     - {result.counters[fru.EGRESS_BEATS]:,}\n"
                    f"     - {SUMMARY[case.name]}")
        gaps = sum(d.gap for d in case.descriptors) + sum(b.gap for b in case.beats)
        cycles += gaps + max(2 * len(case.descriptors), len(case.beats),
                             result.counters[fru.EGRESS_BEATS])
    text = README.replace("{rows}", "\n".join(rows))
    text = text.replace("{cycles:,}", f"{cycles:,}")
    (CASES / "README.rst").write_text(text)


def main():
    if CASES.exists():
        shutil.rmtree(CASES)
    CASES.mkdir(parents=True)
    built = []
    for build in (build_workload, build_order, build_errors, build_overlap, build_review,
                  build_bank_conflict, build_expiry, build_backpressure, build_ring,
                  build_reset_core, build_reset_ring, build_reset_both):
        case, result = build()
        built.append((case, result))
        print(f"{case.name:14s} {len(case.descriptors):5d} descriptors "
              f"{len(case.beats):5d} beats {result.counters[fru.EGRESS_BEATS]:5d} egress beats")
    write_readme(built)
    return built


if __name__ == "__main__":
    main()
