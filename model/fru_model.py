"""Transaction-level reference model of Catmint-FRU."""

from dataclasses import dataclass, field

# sizes
HOLES = 6
BUCKETS = 64
WAYS = 4
CONTEXTS = BUCKETS * WAYS
PAGES = 128
PAGE_BYTES = 256
UNIT_BYTES = 8
UNIT_OPEN = 8191
MAX_DATAGRAM = 16384
BEAT_BYTES = 32
JOB_DEPTH = 8
RUN_AHEAD = JOB_DEPTH + 4

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# registers
REG_POLICY = 0x000
REG_TIMEOUT = 0x001
REG_TICK = 0x002
REG_MAXLEN = 0x003
REG_SIGMASK_LO = 0x004
REG_SIGMASK_HI = 0x005
REG_COUNTER_BASE = 0x010

RESET_TICK = 1 << 20
RESET_TIMEOUT = 8

# counters, in register order
COUNTER_NAMES = (
    "accepted", "malformed", "no_context", "collision", "duplicate",
    "completed", "expired", "hole_overflow", "buffer_overflow", "oversize",
    "closed", "conflict", "framing", "egress_beats",
)
COUNTERS = len(COUNTER_NAMES)
(ACCEPTED, MALFORMED, NO_CONTEXT, COLLISION, DUPLICATE, COMPLETED, EXPIRED,
 HOLE_OVERFLOW, BUFFER_OVERFLOW, OVERSIZE, CLOSED, CONFLICT, FRAMING,
 EGRESS_BEATS) = range(COUNTERS)

# drop reasons
REASON_NONE = 0
REASON_EXPIRED = 1
REASON_HOLE_OVERFLOW = 2
REASON_BUFFER_OVERFLOW = 3
REASON_OVERSIZE = 4

# Timing assumptions. The block is taken to accept a descriptor within
# DESC_CYCLES of it being offered while credits are free, and a job is taken to
# be finished once JOB_HORIZON later fragments have been accepted, which the job
# and metadata credits enforce.
DESC_CYCLES = 8
JOB_HORIZON = 16
EXPIRY_MARGIN = 64
RELEASE_MARGIN = 512
WIND_DOWN = 100000


# hash

def key_vector(port, ipv6, src, dst, ident, proto):
    vector = 0 if ipv6 else proto & 0xFF
    vector |= (ident & MASK32) << 8
    vector |= (dst & MASK128) << 40
    vector |= (src & MASK128) << 168
    vector |= (ipv6 & 1) << 296
    vector |= (port & 7) << 297
    return vector


def rotl64(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def bucket_of(vector):
    bucket = 0
    for i in range(50):
        bucket ^= (vector >> (6 * i)) & 0x3F
    return bucket


def signature_of(vector):
    signature = 0
    for i in range(5):
        signature ^= rotl64((vector >> (64 * i)) & MASK64, 13 * i)
    return signature


def hash_key(port, ipv6, src, dst, ident, proto):
    vector = key_vector(port, ipv6, src, dst, ident, proto)
    return bucket_of(vector), signature_of(vector)


# units, holes and pages

def fragment_units(offset, length):
    return offset, offset + (length + UNIT_BYTES - 1) // UNIT_BYTES - 1


def beats_of(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def trim(holes, first, last):
    """Remove units first..last from a sorted hole list."""
    result = []
    for hole_first, hole_last in holes:
        if last < hole_first or first > hole_last:
            result.append((hole_first, hole_last))
            continue
        if hole_first < first:
            result.append((hole_first, first - 1))
        if hole_last > last:
            result.append((last + 1, hole_last))
    return result


def cut_at(holes, last):
    """Cut every hole to end at or before unit `last`."""
    return [(f, min(l, last)) for f, l in holes if f <= last]


def units_in_holes(holes, first, last):
    units = []
    for hole_first, hole_last in holes:
        low = max(hole_first, first)
        high = min(hole_last, last)
        units.extend(range(low, high + 1))
    return units


def page_span(first, last):
    return (last * UNIT_BYTES) // PAGE_BYTES - (first * UNIT_BYTES) // PAGE_BYTES + 1


def open_hole_start(holes):
    if holes and holes[-1][1] == UNIT_OPEN:
        return holes[-1][0]
    return None


# stimulus and results

@dataclass
class Descriptor:
    gap: int
    port: int
    ipv6: int
    src: int
    dst: int
    ident: int
    proto: int
    offset: int
    more: int
    length: int
    time: int

    def line(self):
        return (f"{self.gap:04x} {self.port:01x} {self.ipv6:01x} {self.src:032x} "
                f"{self.dst:032x} {self.ident:08x} {self.proto:02x} {self.offset:04x} "
                f"{self.more:01x} {self.length:04x} {self.time:08x}")

    def key(self):
        return (self.port, self.ipv6, self.src, self.dst, self.ident,
                0 if self.ipv6 else self.proto)


@dataclass
class Beat:
    gap: int
    last: int
    data: bytes

    def line(self):
        return f"{self.gap:04x} {self.last:01x} {int.from_bytes(self.data, 'little'):064x}"


@dataclass
class Record:
    reason: int
    port: int
    ipv6: int
    src: int
    dst: int
    ident: int
    proto: int
    length: int
    time: int
    data: bytes = b""
    cause: str = ""

    @property
    def drop(self):
        return self.reason != REASON_NONE

    def beats(self):
        if self.drop:
            return 1
        return beats_of(self.length)

    def lines(self):
        meta = (f"{self.reason:01x} {self.port:01x} {self.ipv6:01x} {self.src:032x} "
                f"{self.dst:032x} {self.ident:08x} {self.proto:02x} {self.length:04x} "
                f"{self.time:08x}")
        if self.drop:
            return [f"1 1 00 1 {meta} {0:064x}"]
        count = self.beats()
        lines = []
        for n in range(count):
            chunk = self.data[BEAT_BYTES * n:BEAT_BYTES * (n + 1)]
            chunk = chunk + bytes(BEAT_BYTES - len(chunk))
            first = 1 if n == 0 else 0
            last = 1 if n == count - 1 else 0
            empty = count * BEAT_BYTES - self.length if last else 0
            value = int.from_bytes(chunk, "little")
            lines.append(f"{first} {last} {empty:02x} 0 {meta} {value:064x}")
        return lines


@dataclass
class Result:
    records: list
    counters: list
    undetermined: list
    events: list


@dataclass
class Job:
    fragment: int
    reserved: int
    used: int


@dataclass
class Context:
    index: int
    bucket: int
    way: int
    key: tuple
    signature: int
    proto: int
    first_time: int
    opened_by: int
    opened_lo: int
    opened_hi: int
    index_certain: bool
    holes: list = field(default_factory=lambda: [(0, UNIT_OPEN)])
    total: object = None
    received: int = 0
    pages: set = field(default_factory=set)
    data: bytearray = field(default_factory=lambda: bytearray(MAX_DATAGRAM + BEAT_BYTES))
    closed: bool = False
    closed_by: int = -1
    closed_record: int = -1
    expired: bool = False
    window: tuple = (0, 0)

    def page_count(self):
        return max(1, len(self.pages))


class Model:
    """Apply register writes, then descriptors and payload beats in order.

    Fragments are applied one at a time in the order they were taken, which is
    what the pipeline's forwarding makes the block look like. Release of closed
    contexts, return of unused reservations and expiry depend on cycle timing,
    so the model keeps each as a range. A decision that falls inside a range is
    listed in `Result.undetermined` instead of being guessed.
    """

    def __init__(self, holes=HOLES, release_horizon=None):
        self.holes_max = holes
        self.release_horizon = release_horizon
        self.policy = 0
        self.timeout = RESET_TIMEOUT
        self.tick = RESET_TICK
        self.maxlen = MAX_DATAGRAM
        self.sigmask = MASK64
        self.timer_written = False

    # configuration

    def write_register(self, address, data):
        data &= MASK32
        if address == REG_POLICY:
            self.policy = data & 0xFF
        elif address == REG_TIMEOUT:
            self.timeout = data & 0x3F
            self.timer_written = True
        elif address == REG_TICK:
            self.tick = data & 0xFFFFFF
            self.timer_written = True
        elif address == REG_MAXLEN:
            self.maxlen = data & 0x7FFF
        elif address == REG_SIGMASK_LO:
            self.sigmask = (self.sigmask & ~MASK32 & MASK64) | data
        elif address == REG_SIGMASK_HI:
            self.sigmask = (self.sigmask & MASK32) | (data << 32)

    def working_timeout(self):
        return min(max(self.timeout, 2), 63)

    def working_tick(self):
        return max(self.tick, 64)

    def working_maxlen(self):
        return min(self.maxlen, MAX_DATAGRAM)

    # run

    def run(self, descriptors, beats, final_gap=0):
        self.descriptors = descriptors
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.jobs = []
        self.records = []
        self.counters = [0] * COUNTERS
        self.undetermined = []
        self.events = []
        self.refused = (-2, -1, -1, None)
        self.time_lo = 0
        self.time_hi = 0
        self.work_since_settle = 0

        beat_index = 0
        previous_payload = 0
        previous_egress = 0
        last_payload_fragment = -1
        self.holds = []
        for number, desc in enumerate(descriptors):
            count = beats_of(desc.length)
            own = beats[beat_index:beat_index + count]
            if len(own) != count:
                raise ValueError(f"descriptor {number} is short of payload beats")
            beat_index += count
            records_before = len(self.records)

            # a descriptor with a long gap finds the block idle
            if desc.gap is None:
                desc.gap = -(-self.settle_gap() // 64) * 64
            settle = desc.gap >= self.settle_gap()
            self.previous_hi = self.time_hi
            self.time_lo += desc.gap + 2
            self.time_hi += desc.gap + DESC_CYCLES + 2 * previous_payload + 2 * previous_egress
            self._expire(number)
            if settle:
                self._settle(number)
            else:
                self._retire(number)

            hold = sum(beat.gap + 1 for beat in own)
            if last_payload_fragment < 0:
                hold = 0
            self.holds.append((hold, last_payload_fragment))
            if own:
                last_payload_fragment = number

            self._fragment(number, desc, own)
            previous_payload = sum(beat.gap + 1 for beat in own)
            previous_egress = sum(r.beats() for r in self.records[records_before:])
            self.work_since_settle += previous_payload + previous_egress

        if beat_index != len(beats):
            raise ValueError("payload beats left over after the last descriptor")

        self.previous_hi = self.time_hi
        self.time_lo += final_gap
        self.time_hi += final_gap
        self._expire(len(descriptors))
        self._check_quiet_end()
        return Result(self.records, self.counters, self.undetermined, self.events)

    def settle_gap(self):
        """Idle cycles after which every earlier job, record and release is done."""
        return 256 + 2 * self.work_since_settle

    def _note(self, number, text):
        self.undetermined.append(f"descriptor {number}: {text}")

    # release of closed contexts and return of reservations

    def _settle(self, number):
        self.work_since_settle = 0
        for bucket in self.ways:
            for way, ctx in enumerate(bucket):
                if ctx is not None and ctx.closed and self._expiry_released(ctx):
                    bucket[way] = None
        self.jobs = []

    def _expiry_released(self, ctx):
        if not ctx.expired:
            return True
        _, late = self._expiry_window(ctx)
        return self.time_lo - ctx.opened_lo >= late + RELEASE_MARGIN

    def _retire(self, number):
        self.jobs = [job for job in self.jobs if number - job.fragment <= JOB_HORIZON]
        if self.release_horizon is None:
            return
        records, descriptors = self.release_horizon
        for bucket in self.ways:
            for way, ctx in enumerate(bucket):
                if ctx is None or not ctx.closed:
                    continue
                if ctx.expired:
                    if self._expiry_released(ctx):
                        bucket[way] = None
                    continue
                if (len(self.records) - ctx.closed_record >= records
                        and number - ctx.closed_by >= descriptors):
                    bucket[way] = None

    def _pinned(self, fragment, number):
        """True when fragment's payload is certainly still untaken at number."""
        hold, since = self.holds[fragment]
        if since < 0 or number - fragment > RUN_AHEAD - 4:
            return False
        spent = sum(self.descriptors[m].gap + DESC_CYCLES for m in range(since + 1, number + 1))
        return spent + DESC_CYCLES < hold

    def _held(self, ctx, number):
        """True when a closed context is certainly not yet released."""
        if ctx.expired:
            return False
        if number - ctx.closed_by <= 2 and all(
                self.descriptors[m].gap == 0 for m in range(ctx.closed_by + 1, number + 1)):
            return True
        return self._pinned(ctx.closed_by, number)

    # expiry

    def _expiry_window(self, ctx):
        return ctx.window

    def _opening_window(self):
        """Expiry window of a context opened now, in cycles after its opening.

        A TICK write ends the tick in progress early, but TIMEOUT is latched at
        a tick, so a context opened before the first tick after the register
        writes may still get the reset TIMEOUT.
        """
        choices = [(self.working_timeout(), self.working_tick())]
        if self.timer_written and self.time_lo < 2 * self.working_tick() + 128:
            choices.append((RESET_TIMEOUT, self.working_tick()))
        early = min((timeout - 1) * tick for timeout, tick in choices)
        late = max((timeout + 1) * tick for timeout, tick in choices) + EXPIRY_MARGIN
        return early, late

    def _expire(self, number):
        due = []
        for bucket in self.ways:
            for ctx in bucket:
                if ctx is None or ctx.closed:
                    continue
                early, late = self._expiry_window(ctx)
                elapsed_lo = self.time_lo - ctx.opened_lo
                elapsed_hi = self.time_hi - ctx.opened_hi
                before_hi = self.previous_hi - ctx.opened_hi
                if elapsed_lo >= late + 16:
                    if before_hi + 16 >= early:
                        self._note(number, f"context {ctx.index} may expire before the fragment ahead")
                    due.append(ctx)
                elif elapsed_hi + 16 >= early:
                    self._note(number, f"context {ctx.index} may or may not have expired")

        due.sort(key=lambda ctx: ctx.opened_by)
        for first, second in zip(due, due[1:]):
            early, late = self._expiry_window(second)
            apart = second.opened_lo - first.opened_lo
            if apart + early > late + 16:
                continue
            if first.index < second.index and first.index_certain and second.index_certain:
                continue
            self._note(number, f"expiry order of contexts {first.index} and {second.index}")

        for ctx in due:
            self.counters[EXPIRED] += 1
            ctx.expired = True
            self._close(ctx, number, REASON_EXPIRED, "expiry")

    def _check_quiet_end(self):
        for bucket in self.ways:
            for ctx in bucket:
                if ctx is None or ctx.closed:
                    continue
                early, _ = self._expiry_window(ctx)
                if self.time_hi - ctx.opened_hi + WIND_DOWN >= early:
                    self._note(len(self.descriptors),
                               f"context {ctx.index} left open may expire at the end")

    # records

    def _close(self, ctx, number, reason, cause):
        ctx.closed = True
        ctx.closed_by = number
        ctx.closed_record = len(self.records)
        port, ipv6, src, dst, ident, _ = ctx.key
        if reason == REASON_NONE:
            length = ctx.total
            data = bytes(ctx.data[:length])
        else:
            length = min(ctx.received, 0xFFFF)
            data = b""
        record = Record(reason, port, ipv6, src, dst, ident, ctx.proto, length,
                        ctx.first_time, data, cause)
        self.records.append(record)
        self.counters[EGRESS_BEATS] += record.beats()
        self.events.append((number, cause, ctx.index, reason))

    # buffer accounting

    def _available(self, number):
        """Return (certain, possible) counts of pages available at D5."""
        lazy = PAGES
        eager = PAGES
        for bucket in self.ways:
            for ctx in bucket:
                if ctx is None:
                    continue
                lazy -= ctx.page_count()
                if not ctx.closed or self._held(ctx, number):
                    eager -= ctx.page_count()
        for job in self.jobs:
            unused = job.reserved - job.used
            lazy -= unused
            if self._pinned(job.fragment, number):
                eager -= unused
        return lazy, eager

    def _reserve(self, number, need):
        lazy, eager = self._available(number)
        if need <= lazy:
            return True
        if need > eager:
            return False
        self._note(number, f"reservation of {need} pages against {lazy} to {eager} available")
        return False

    # lookup

    def _lookup(self, number, key, bucket, signature):
        hits = []
        for way, ctx in enumerate(self.ways[bucket]):
            if ctx is None:
                continue
            if (ctx.signature & self.sigmask) == (signature & self.sigmask):
                hits.append(ctx)
        if len(hits) > 1:
            raise AssertionError("two ways hit one lookup")
        if not hits:
            return None
        ctx = hits[0]
        if ctx.closed and not self._held(ctx, number):
            self._note(number, f"lookup meets context {ctx.index} that may be released")
        return ctx

    def _free_way(self, number, bucket):
        ways = self.ways[bucket]
        free = [way for way, ctx in enumerate(ways) if ctx is None]
        loose = [way for way, ctx in enumerate(ways)
                 if ctx is not None and ctx.closed and not self._held(ctx, number)]
        if not free:
            if loose:
                self._note(number, f"bucket {bucket} is full unless a release has finished")
            return None, True
        certain = not any(way < free[0] for way in loose)
        return free[0], certain

    def _follows_refusal(self, number, desc, bucket):
        """An op right behind a failed allocation still sees that way as taken.

        Its D3 compare takes the op ahead as allocating before the reservation
        result is known. Within a few cycles the model cannot tell whether the
        fragment was that close.
        """
        refused_number, refused_bucket, _, refused_key = self.refused
        if refused_number != number - 1 or refused_bucket != bucket or desc.gap >= 16:
            return None
        return "same" if desc.key() == refused_key else "other"

    # fragment

    def _fragment(self, number, desc, beats):
        self.counters[ACCEPTED] += 1
        for n, beat in enumerate(beats):
            if beat.last != (1 if n == len(beats) - 1 else 0):
                self.counters[FRAMING] += 1

        if desc.length == 0 or (desc.more and desc.length % UNIT_BYTES):
            self.counters[MALFORMED] += 1
            return

        payload = b"".join(beat.data for beat in beats)[:desc.length]
        end = desc.offset * UNIT_BYTES + desc.length
        first, last = fragment_units(desc.offset, desc.length)
        key = desc.key()
        bucket, signature = hash_key(*key)
        ctx = self._lookup(number, key, bucket, signature)

        if end > self.working_maxlen():
            self.counters[OVERSIZE] += 1
            if ctx is not None and ctx.key == key and not ctx.closed:
                self._close(ctx, number, REASON_OVERSIZE, "fragment")
            return

        if ctx is not None and ctx.key != key:
            self.counters[COLLISION] += 1
            return

        if ctx is not None and ctx.closed:
            self.counters[CLOSED] += 1
            return

        if ctx is not None:
            self._apply(number, ctx, desc, payload, first, last, end, False)
            return

        way, certain = self._free_way(number, bucket)
        follower = self._follows_refusal(number, desc, bucket)
        if follower == "other" and way == self.refused[2]:
            others = [w for w, c in enumerate(self.ways[bucket]) if c is None and w != way]
            if not others:
                self._note(number, "may find no way beside one whose allocation just failed")
        if way is None:
            if follower == "same":
                self._note(number, "may be dropped behind its own failed allocation")
            self.counters[NO_CONTEXT] += 1
            return

        if not self._reserve(number, page_span(first, last) + 1):
            self.counters[BUFFER_OVERFLOW] += 1
            self.refused = (number, bucket, way, key)
            return
        if follower == "same":
            self._note(number, "may be dropped behind its own failed allocation")

        ctx = Context(index=bucket * WAYS + way, bucket=bucket, way=way, key=key,
                      signature=signature, proto=desc.proto, first_time=desc.time,
                      opened_by=number, opened_lo=self.time_lo, opened_hi=self.time_hi,
                      index_certain=certain)
        ctx.window = self._opening_window()
        self.ways[bucket][way] = ctx
        self._apply(number, ctx, desc, payload, first, last, end, True)

    def _apply(self, number, ctx, desc, payload, first, last, end, opening):
        final = not desc.more

        # total length rules
        if not opening:
            if ctx.total is not None:
                if end > ctx.total or (final and end != ctx.total):
                    self.counters[CONFLICT] += 1
                    return
            elif final:
                start = open_hole_start(ctx.holes)
                if start is not None and last + 1 < start:
                    self.counters[CONFLICT] += 1
                    return

        holes = trim(ctx.holes, first, last)
        if final:
            if len(holes) > self.holes_max:
                self._note(number, "final fragment overflows the list before its cut only")
            holes = cut_at(holes, last)
        if len(holes) > self.holes_max:
            self.counters[HOLE_OVERFLOW] += 1
            self._close(ctx, number, REASON_HOLE_OVERFLOW, "fragment")
            return

        fresh = units_in_holes(ctx.holes, first, last)
        last_wins = (self.policy >> desc.port) & 1
        written = list(range(first, last + 1)) if last_wins else fresh

        if written:
            need = page_span(first, last) + (1 if opening else 0)
            if opening:
                ok = True
            else:
                ok = self._reserve(number, need)
            if not ok:
                self.counters[BUFFER_OVERFLOW] += 1
                self._close(ctx, number, REASON_BUFFER_OVERFLOW, "fragment")
                return
            new_pages = {u * UNIT_BYTES // PAGE_BYTES for u in written} - ctx.pages
            used = len(new_pages)
            ctx.pages |= new_pages
            self.jobs.append(Job(number, need, used))

        for unit in written:
            low = unit * UNIT_BYTES
            high = min(low + UNIT_BYTES, end)
            base = desc.offset * UNIT_BYTES
            ctx.data[low:high] = payload[low - base:high - base]
        for unit in fresh:
            ctx.received += min(UNIT_BYTES, end - unit * UNIT_BYTES)
        if 0 in written:
            ctx.proto = desc.proto
        if final and ctx.total is None:
            ctx.total = end

        if not fresh:
            self.counters[DUPLICATE] += 1
        ctx.holes = holes
        if not holes:
            self.counters[COMPLETED] += 1
            self._close(ctx, number, REASON_NONE, "fragment")


# vector files

def counter_lines(counters, unknown=()):
    lines = []
    for index, value in enumerate(counters):
        lines.append("-" if index in unknown else f"{value & MASK32:08x}")
    return lines


def expect_lines(records):
    lines = []
    for record in records:
        lines.extend(record.lines())
    return lines
