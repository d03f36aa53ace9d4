"""Transaction-level reference model of the egress resequencer slice."""

import heapq
import math
import random
from dataclasses import dataclass, field

SEQ_MOD = 1 << 16
HALF_SEQ = 1 << 15
TIME_MOD = 1 << 24
CONNECTIONS = 1024
LINKS = 4
NQ_ENTRIES = 32
CELL_BEATS = 10
EARLY_LIMIT_NS = 8191
COARSE_BINS = 32
FINE_BIN_NS = 16
LATE_LIMIT_NS = 1
# the walk of coarse bin C starts this long before the bin's period begins, and relinks a cell every eight cycles
WALK_START_NS = (208, 240)
WALK_STEP_CYCLES = 8
# cells of one bank in one coarse bin that the walk relinks in time
WALK_IN_TIME = 36
# a list's drain read takes five cycles from grant to pop, six while the bank's odd cycles carry playout reads
LIST_CYCLES = (5, 6)
# The drainer reads bin F+1 only while the near queue held at most 15 cells two cycles before, since the count
# and its test are registered. F moves on the timebase of three cycles before, registered at the port, in the
# scheduler's copy and in the move condition.
AHEAD_LIMIT = 15
AHEAD_LAG_CYCLES = 2
FINE_LAG_CYCLES = 3
# A drained cell is held in the top from the cycle after its pop and taken into one of two staging registers a
# cycle later at the earliest. It enters the near queue four cycles after its take when its connection needs a
# cache fill, and the cache makes one fill every three cycles. A bank holds three cells, its reads in flight
# counted.
HOLD_CELLS = 3
STAGING = 2
TAKE_CYCLES = 2
ENTER_CYCLES = 4
FILL_CYCLES = 3
# an entry is offered in the cycle after its insert, picked in the next even cycle and decided four cycles later
DECIDE_CYCLES = 6
NUM_BANKS = 8
SLOTS = 256 * NUM_BANKS

# a skip examines one slot per bank in each decision
SKIP_LIMIT = NUM_BANKS

FREE = 0
RESERVED = 1
HELD = 2
DONE = 3

# counter numbers as the register map gives them (0x100 + 4 * number)
COUNTERS = {
    "accepted0": 0,
    "accepted1": 1,
    "accepted2": 2,
    "accepted3": 3,
    "released": 4,
    "drop_header": 5,
    "drop_disabled": 6,
    "drop_early": 7,
    "drop_duplicate": 8,
    "drop_beyond": 9,
    "drop_late": 10,
    "missing": 11,
    "restart": 12,
    "late_release": 13,
    "rescue": 14,
    "mismatch": 15,
    "link_discard0": 16,
    "link_discard1": 17,
    "link_discard2": 18,
    "link_discard3": 19,
    "frame_error0": 20,
    "frame_error1": 21,
    "frame_error2": 22,
    "frame_error3": 23,
    "crc_error0": 24,
    "crc_error1": 25,
    "crc_error2": 26,
    "crc_error3": 27,
    "table_refused": 28,
}
COUNTER_COUNT = 29

# quantities that a check can combine: the counters, then what the testbench counts itself
QUANTITY_CREDIT0 = 32
QUANTITY_WORDS = 36
QUANTITY_SENT0 = 40


def crc16(value, bits=112):
    """CRC-16/CCITT-FALSE, MSB first, over the low `bits` bits of value."""
    crc = 0xFFFF
    for position in range(bits - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def header_word(conn, seq, timestamp, reserved=0, corrupt=False):
    body = (conn << 102) | (seq << 86) | ((timestamp % TIME_MOD) << 62) | (reserved & ((1 << 62) - 1))
    crc = crc16(body)
    if corrupt:
        crc ^= 0x0001
    return (body << 16) | crc


MASK64 = (1 << 64) - 1


def mix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def payload(tag):
    word = 0
    for k in range(8):
        word |= mix64((tag << 3) | k) << (64 * k)
    return word


def seq_distance(seq, expected):
    return (seq - expected) % SEQ_MOD


@dataclass
class Entry:
    enable: int = 0
    base: int = 0
    log_size: int = 0
    expected: int = 0
    offset: int = 0
    advance: int = 0

    # a size code above 8 is taken as 8 (Gaggenau-ERS egress resequencer specification, section Connection
    # table and classifier); the table keeps the code as written
    @property
    def size(self):
        return 1 << min(self.log_size, 8)

    def encode(self):
        return (
            (self.enable & 1)
            | ((self.base & 0x7FF) << 1)
            | ((self.log_size & 0xF) << 12)
            | ((self.expected & 0xFFFF) << 16)
            | ((self.offset & 0xFFF) << 32)
            | ((self.advance & 1) << 44)
        )

    @classmethod
    def decode(cls, word):
        return cls(
            enable=word & 1,
            base=(word >> 1) & 0x7FF,
            log_size=(word >> 12) & 0xF,
            expected=(word >> 16) & 0xFFFF,
            offset=(word >> 32) & 0xFFF,
            advance=(word >> 44) & 1,
        )

    def copy(self):
        return Entry(self.enable, self.base, self.log_size, self.expected, self.offset, self.advance)

    def slot(self, seq):
        return self.base + (seq % self.size)

    def window(self):
        return range(self.base, self.base + self.size)

    def fits(self):
        return self.base % self.size == 0 and self.base + self.size <= SLOTS


def table_write_result(stored, new, window_empty):
    """The entry a table write leaves, or None when it is refused.

    A write that keeps base, size and offset takes only its enable bit, whatever the connection's state, and the
    stored expected number stays. A write that changes any of them replaces a disabled entry whose window is empty
    and is refused otherwise. A replacing write stores the advance bit as 0."""
    if (new.base, new.log_size, new.offset) != (stored.base, stored.log_size, stored.offset):
        if stored.enable == 0 and window_empty:
            result = new.copy()
            result.advance = 0
            return result
        return None
    result = stored.copy()
    result.enable = new.enable
    return result


def table_write_allowed(stored, new, window_empty):
    return table_write_result(stored, new, window_empty) is not None


@dataclass
class Cell:
    """One copy of a cell as it is sent on one link."""

    copy_id: int
    tag: int
    link: int
    conn: int
    seq: int
    timestamp: int
    start_cycle: int
    t_end: float = 0.0
    bad_crc: bool = False
    reserved: int = 0
    burst: bool = False

    def key(self):
        return ("cell", self.tag)


class Timebase:
    """Piecewise timebase: from each set point it counts ns at rate 1, or holds at rate 0."""

    def __init__(self, value, start_ns=0.0):
        self.points = [(start_ns, value, 1)]

    def set(self, t_ns, value, rate=1):
        self.points.append((t_ns, value, rate))
        self.points.sort(key=lambda point: point[0])

    def continue_value(self, t_ns):
        return self.value(t_ns)

    def value(self, t_ns):
        """Unwrapped value shown at the port after the core edge at time t_ns."""
        current = self.points[0]
        for point in self.points:
            if point[0] <= t_ns + 1e-9:
                current = point
            else:
                break
        start, value, rate = current
        if rate == 0:
            return value
        return value + int(math.floor(t_ns - start + 1e-9))

    def first_time(self, target):
        """Earliest time at which the value is at least target (inf if never)."""
        for index, (start, value, rate) in enumerate(self.points):
            end = self.points[index + 1][0] if index + 1 < len(self.points) else math.inf
            if value >= target:
                return start
            if rate == 1:
                t = start + (target - value)
                if t < end:
                    return t
        return math.inf


@dataclass
class Timing:
    """Latencies the specification leaves to the implementation, as bounds for the variants."""

    core_ns: float = 0.667
    classify_ns: tuple = (3.0, 16.0)
    classify_jitter_ns: float = 7.0
    write_ns: tuple = (1.0, 6.0)
    queue_ns: tuple = (1.0, 8.0)
    drain_lead_ns: tuple = (16.0, 48.0)
    lag_cycles: tuple = (0, 3)
    reset_sync_ns: tuple = (0.0, 4.0)
    enable_ns: tuple = (0.0, 25.0)
    read_path_ns: tuple = (0.0, 12.0)
    # The rescue decides 12 cycles after the first decision slot that finds the queue blocked, which is two
    # cycles before its pick over every entry, and 14 when a store takes the bank in the cycle of its
    # descriptor read (Gaggenau-ERS egress resequencer specification, section Rescue).
    rescue_cycles: tuple = (12, 14)
    wake_cycles: tuple = (4, 7)
    # a freed entry takes a staged cell 4 cycles after its decision, or 7 when the cell needs a cache fill
    # granted at once (same specification, section Near queue and pick)
    refill_cycles: tuple = (4, 7)
    # the write-back of a connection whose last entry was freed is granted 4 cycles after that decision at the
    # earliest, and a cell of the connection that enters the near queue by then keeps the cached entry dirty
    # (same specification, section Connection cache)
    writeback_cycles: int = 4
    # The pick sees a connection's new expected number as in order in the pick after the update or in the one
    # after that, when the in-order bits are registered with the offered entries, so from the entry decided three
    # or four slots after the release. Until then the successor is ranked by age only (same specification,
    # sections Near queue and pick and Scheduler pipeline).
    in_order_cycles: tuple = (6, 8)
    # A walked cell sent to the due-now list in place of bin F+2 enters the near queue up to 79 ns before it is
    # due, 16 ns earlier than a drained one (same specification, section Near queue and pick). A variant takes
    # this share of the 16 ns, or none when the walks choose fine bins.
    walk_early_share: float = 1.0
    credit_cycles: int = 3
    seed: int = 0
    mode: str = "low"
    # The order is free among entries of equal due time that the rescue can take, and among cells of different
    # connections that wait in the wheel for a full near queue. A variant takes the rank-th of them, oldest first.
    rank: int = 0
    # A draining variant passes the stores of fine bins and due-now lists through the fine pointer and the banks'
    # drainers, whose rate bounds the release of cells that crowd one bank.
    drain: bool = False

    @property
    def slot_ns(self):
        return 2 * self.core_ns

    def pick(self, bounds, rng):
        low, high = bounds
        if self.mode == "low":
            return low
        if self.mode == "high":
            return high
        return rng.uniform(low, high)


@dataclass
class Release:
    cell: Cell
    due: int
    t_decision: float
    late: bool
    rescue: bool = False


@dataclass
class Attribution:
    """Counter increments and credits, each charged with its time to the cell or number that caused it."""

    charges: list = field(default_factory=list)
    now: float = 0.0

    def add(self, key, quantity, amount=1):
        self.charges.append((key, quantity, amount, self.now))


class Slice:
    """The slice from the links' cells to released words, credits and counters."""

    def __init__(self, timebase, timing, enable=True):
        self.timebase = timebase
        self.timing = timing
        self.rng = random.Random(timing.seed)
        self.lag_ns = timing.core_ns * round(timing.pick(timing.lag_cycles, self.rng))
        self.classify_ns = timing.pick(timing.classify_ns, self.rng)
        self.table = {}
        # the table's own expected number and advance bit, where self.table holds the number in use
        self.table_stored = {}
        self.table_advance = {}
        # connections whose cache entry holds the number after the table's marked one, clean, since the release
        # step moved it
        self.normalized = set()
        self.enable = enable
        self.slots = {}
        self.queue = []
        self.overflow = []
        self.queue_order = 0
        self.refcount = {}
        self.releases = []
        self.fates = {}
        self.attribution = Attribution()
        self.events = []
        self.event_order = 0
        self.table_results = []
        self.core_epoch = 0
        self.link_reset_until = [-1.0] * LINKS
        self.core_reset_until = -1.0
        self.seq_owner = {}
        self.rescue_at = None
        self.moved = None
        # cells parked by the insert rule, by tag, with the times between which the walk of their park bin takes
        # them, set by the case writer
        self.parked = {}
        self.writeback_from = {}
        self.expected_at = {}
        # lateness that a walk of more than 36 cells of one bank may add to a cell, by tag, set by the case writer
        self.walk_late = {}
        # cells whose classifier query the case writer timed into the slot in which the release step frees the
        # last slot of their window; they are held until that release and classified in its slot
        self.meets_release = set()
        self.held_queries = {}
        self.freed_at = {}
        self.wake_ns = timing.core_ns * round(timing.pick(timing.wake_cycles, self.rng))
        self.rescue_ns = timing.core_ns * round(timing.pick(timing.rescue_cycles, self.rng))
        self.refill_ns = timing.core_ns * round(timing.pick(timing.refill_cycles, self.rng))
        self.drain_lead = timing.pick(timing.drain_lead_ns, random.Random(timing.seed + 101))
        self.walk_lead = self.drain_lead + timing.walk_early_share * FINE_BIN_NS
        self.walk_share = {"low": 0.0, "high": 1.0}.get(timing.mode, random.Random(timing.seed + 404).random())
        self.refill_rng = random.Random(timing.seed + 202)
        self.in_order_ns = timing.core_ns * round(timing.pick(timing.in_order_cycles, random.Random(timing.seed + 303)))
        # the fine pointer, two lists at a time in each bank, a list every five or six cycles, and bin F+1 only
        # while the near queue has room
        self.draining = timing.drain
        self.lists = {}
        self.list_busy = {}
        self.chains = [[0.0, 0.0] for _ in range(NUM_BANKS)]
        self.fine = None
        self.fine_moved = -math.inf
        self.fine_empty = {}
        self.playout_until = [-math.inf] * NUM_BANKS
        self.held = [[] for _ in range(NUM_BANKS)]
        self.staging = [-math.inf] * STAGING
        self.fill_free = -math.inf
        self.counts = []
        self.tick_at = None

    # configuration

    def configure(self, conn, entry):
        self.table[conn] = entry.copy()
        self.store(conn, entry.expected, entry.advance)

    # table contents

    def store(self, conn, expected, advance=0):
        """A write of the whole entry to the table. An entry stored with the advance bit set and an empty window
        stands for the next number."""
        self.table_stored[conn] = expected % SEQ_MOD
        self.table_advance[conn] = advance
        self.normalized.discard(conn)
        if advance:
            entry = self.table[conn]
            entry.advance = 0
            if self.window_empty(entry):
                entry.expected = (expected + 1) % SEQ_MOD

    def table_clean(self, conn):
        """Whether the table's entry gives the number in use, so that the cache has nothing to write back.

        The table's (s, advance 1) stands for s while the restart's cell s is in its slot and for s + 1 once it has
        left, and the release of that cell leaves the cache entry clean."""
        stored = self.table_stored.get(conn, self.table[conn].expected)
        distance = seq_distance(self.table[conn].expected, stored)
        return distance == 0 or distance == self.table_advance.get(conn, 0)

    def view(self, conn):
        """The expected number and advance bit as the classifier sees them: the cache's while the connection is
        cached, and the table's otherwise.

        The cache holds the table's (s, 1) from its fill until the release step moves the number, and then
        (s + 1, 0), clean. Whether a clean entry with no reference is still cached is not known, so the high
        variant keeps it and the others take it as evicted."""
        entry = self.table[conn]
        stored = self.table_stored.get(conn, entry.expected)
        if self.table_advance.get(conn) and conn not in self.normalized:
            if seq_distance(entry.expected, stored) <= 1:
                return stored, 1
        return entry.expected, 0

    def table_word(self, conn):
        """The entry as a ring read gives it, with the classifier's view of the expected number and advance bit."""
        entry = self.table[conn].copy()
        entry.expected, entry.advance = self.view(conn)
        return entry.encode()

    def classifier_expected(self, conn, seq, ahead):
        """The expected number that the classifier takes.

        With the view (s, 1) the classifier takes s + 1 only where it sees slot(s) free, and a done slot counts as
        not free. A copy of s that is not yet due keeps s, since a released cell was due, so its slot was freed by
        a reset."""
        entry = self.table[conn]
        number, advance = self.view(conn)
        if not advance:
            return entry.expected
        if seq == number and ahead > 0:
            return number
        if self.slot_state(entry.slot(number)) == DONE:
            return number
        return entry.expected

    # event queue

    def schedule(self, t, priority, kind, payload):
        heapq.heappush(self.events, (t, priority, self.event_order, kind, payload))
        self.event_order += 1

    def T(self, t):
        return self.timebase.value(t)

    def charge(self, key, name, amount=1):
        if isinstance(name, int):
            self.attribution.add(key, name, amount)
        else:
            self.attribution.add(key, COUNTERS[name], amount)

    def credit(self, cell, cycles=0):
        # the pin follows the credit's event by three cycles
        cycles += self.timing.credit_cycles
        now = self.attribution.now
        self.attribution.now = now + cycles * self.timing.core_ns
        self.attribution.add(cell.key(), QUANTITY_CREDIT0 + cell.link, 1)
        self.attribution.now = now

    def sent(self, cell):
        self.attribution.add(cell.key(), QUANTITY_SENT0 + cell.link, 1)

    # slot helpers

    def slot_state(self, slot):
        return self.slots.get(slot, (FREE, None))[0]

    def window_empty(self, entry, t=None):
        """Whether the window holds no cell, as the classifier's window test sees it at t.

        The test does not take the release step's update of its own slot, so a slot that the release step freed
        in the slot of the query still counts as holding a cell (specification, section Classifier pipeline)."""
        for slot in entry.window():
            if self.slot_state(slot) != FREE:
                return False
            if t is not None and t - self.freed_at.get(slot, -math.inf) < self.timing.slot_ns - 1e-9:
                return False
        return True

    def free_slot(self, slot):
        """A slot freed by the release step."""
        self.slots[slot] = (FREE, None)
        self.freed_at[slot] = self.attribution.now

    def classify_held(self, t):
        """Held queries whose window the decision of this slot has emptied are classified in the same slot."""
        for conn in list(self.held_queries):
            if self.window_empty(self.table[conn]):
                for cell in self.held_queries.pop(conn):
                    self.classify(cell, t, held=True)

    def clear_waits(self, conn):
        # a woken entry is offered, picked and decided again, so it waits for the pick pipeline
        for item in self.queue:
            if item["cell"].conn == conn and item["wait"]:
                item["wait"] = False
                item["ready_at"] = max(item.get("ready_at", 0.0), self.attribution.now + self.wake_ns)

    # arrivals

    def add_cell(self, cell, rng=None):
        jitter = self.timing.classify_jitter_ns
        latency = self.classify_ns + self.timing.pick((0.0, jitter), rng or self.rng)
        self.schedule(cell.t_end + latency, 2, "classify", cell)

    def add_reset(self, domains, t_assert, t_release):
        self.schedule(t_assert, 0, "reset", (domains, t_assert, t_release))

    def add_enable(self, t, value):
        self.schedule(t, 1, "enable", value)

    def add_table_write(self, t, conn, entry, mask=(1 << 64) - 1, label=None):
        self.schedule(t, 1, "table", (conn, entry.copy(), mask, label))

    def classify(self, cell, t, held=False):
        key = cell.key()
        link = cell.link
        if t < self.link_reset_until[link] or t < self.core_reset_until:
            self.fates[key] = "lost"
            return
        if cell.bad_crc:
            self.fates[key] = "drop_header"
            self.charge(key, "drop_header")
            self.credit(cell)
            return
        entry = self.table.get(cell.conn)
        if entry is not None and self.refcount.get(cell.conn, 0) == 0:
            self.settle_due_writeback(cell.conn, t)
        if not self.enable or entry is None or not entry.enable:
            self.drop(cell, "drop_disabled")
            return
        now = self.T(t)
        due = cell.timestamp + entry.offset
        ahead = due - now
        coarse_ahead = (due >> 8) - (now >> 8)
        if coarse_ahead >= COARSE_BINS or ahead > EARLY_LIMIT_NS:
            self.drop(cell, "drop_early")
            return
        expected = self.classifier_expected(cell.conn, cell.seq, ahead)
        distance = seq_distance(cell.seq, expected)
        query_t = t
        if cell.tag in self.meets_release and not held:
            if not self.window_empty(entry):
                self.held_queries.setdefault(cell.conn, []).append(cell)
                return
            query_t = max(self.freed_at.get(slot, -math.inf) for slot in entry.window())
        restart = distance >= entry.size
        if distance < entry.size:
            if self.slot_state(entry.slot(cell.seq)) != FREE:
                self.drop(cell, "drop_duplicate")
                return
        elif distance < HALF_SEQ:
            if not (self.window_empty(entry, query_t) and ahead > 0):
                self.drop(cell, "drop_beyond")
                return
            self.charge(key, "missing", distance)
            self.charge(key, "restart")
            self.set_expected(cell.conn, cell.seq)
            self.restart_write(cell.conn, cell.seq)
        else:
            if not (self.window_empty(entry, query_t) and ahead > 0):
                self.drop(cell, "drop_late")
                return
            self.charge(key, "restart")
            self.set_expected(cell.conn, cell.seq)
            self.restart_write(cell.conn, cell.seq)
        slot = entry.slot(cell.seq)
        if not restart and expected != entry.expected and distance == 0:
            self.set_expected(cell.conn, expected)
        # Another cell taken into the slot of the table's (s, 1) would make it stand for s, so the table takes the
        # classifier's number with the bit clear, whatever the cache holds.
        stored = self.table_stored.get(cell.conn)
        if not restart and self.table_advance.get(cell.conn) and slot == entry.slot(stored) and cell.seq != stored:
            self.fix_write(cell.conn)
        self.slots[slot] = (RESERVED, cell)
        self.fates[key] = "accepted"
        self.charge(key, f"accepted{link}")
        latency = self.timing.pick(self.timing.write_ns, self.rng)
        self.schedule(t + latency, 3, "write", (cell, slot, due, self.core_epoch))

    def drop(self, cell, reason):
        key = cell.key()
        self.fates[key] = reason
        self.charge(key, reason)
        self.credit(cell)

    def set_expected(self, conn, value):
        entry = self.table[conn]
        entry.expected = value % SEQ_MOD
        self.expected_at[conn] = self.attribution.now
        self.clear_waits(conn)

    def restart_write(self, conn, seq):
        # the restart writes the whole entry, and a cached copy with no reference is dropped unwritten
        self.writeback_from.pop(conn, None)
        self.normalized.discard(conn)
        self.table_stored[conn] = seq % SEQ_MOD
        self.table_advance[conn] = 1

    def fix_write(self, conn):
        """A classifier write of its view, with the bit clear, to the table and the cache. A cached copy with no
        reference is dropped, so a dirty one needs no write-back."""
        if not self.refcount.get(conn, 0):
            self.writeback_from.pop(conn, None)
        self.store(conn, self.table[conn].expected)

    def write(self, cell, slot, due, epoch, t):
        if epoch != self.core_epoch:
            return
        state, owner = self.slots.get(slot, (FREE, None))
        if state != RESERVED or owner is not cell:
            return
        if t < self.link_reset_until[cell.link]:
            self.abandon(cell, slot)
            return
        self.slots[slot] = (HELD, cell)
        self.clear_waits(cell.conn)
        # a bin drains from up to 48 ns before its period, and a cell enters the near queue up to 63 ns before it
        # is due, since the drainer also takes the bin after the fine pointer, which runs up to two periods ahead
        # of the timebase (specification, sections Pointers and Walks), so a connection's count of near-queue
        # entries stays up longer and its write-back to the table comes later
        lead = self.walk_lead if self.walked(due, t) else self.drain_lead
        drain = self.timebase.first_time((due & ~15) - lead)
        latency = self.timing.pick(self.timing.queue_ns, self.rng)
        ready = max(t + latency, drain + latency)
        late = self.walk_late.get(cell.tag, 0.0) * self.walk_share
        if late > 0.0:
            ready = max(ready, self.timebase.first_time(due) + late)
        if cell.tag in self.parked:
            first, last = self.parked[cell.tag]
            ready = max(ready, first + self.walk_share * (last - first) + latency)
        elif self.draining and not self.walked(due, t):
            self.list_store(cell, slot, due, t, ready)
            return
        self.schedule(ready, 4, "ready", (cell, slot, due, self.core_epoch, t))

    # drainer

    def list_store(self, cell, slot, due, t, ready):
        """A store appended to its fine bin, or to the due-now list when its bin is F or F+1."""
        fine = self.fine_at(t)
        period = due >> 4
        key = (slot % NUM_BANKS, None if period - fine <= 1 else period)
        self.lists.setdefault(key, []).append((cell, slot, due, self.core_epoch, t, ready))
        self.wake_drainer(t)

    def fine_at(self, t):
        if self.fine is None:
            return (self.T(t) >> 4) + 2
        return self.fine

    def wake_drainer(self, t):
        core_ns = self.timing.core_ns
        t_next = math.ceil(t / core_ns - 1e-9) * core_ns
        if self.tick_at is None or t_next < self.tick_at - 1e-9:
            self.tick_at = t_next
            self.schedule(t_next, 5, "tick", t_next)

    def tick(self, t_tick, t):
        """One cycle of the fine pointer and of every bank's drainer."""
        if t_tick != self.tick_at:
            return
        self.tick_at = None
        core_ns = self.timing.core_ns
        if not self.lists and all(max(chain) <= t for chain in self.chains):
            self.fine = None
            return
        periods = [key[1] for key in self.lists if key[1] is not None]
        first = min(periods) if periods else math.inf
        limit = (self.T(t - FINE_LAG_CYCLES * core_ns) >> 4) + 1
        if self.fine is None:
            self.fine = min(limit + 1, first)
        elif self.fine < first and self.fine <= limit and t - self.fine_moved >= 2 * core_ns - 1e-9:
            if t - self.fine_empty.get(self.fine, -math.inf) >= 3 * core_ns - 1e-9:
                self.fine += 1
                self.fine_moved = t
        room = self.queue_count(t - AHEAD_LAG_CYCLES * core_ns) <= AHEAD_LIMIT
        readable = False
        for bank in range(NUM_BANKS):
            # one read request a cycle, to the first list in the drainer's order that holds a cell and has none
            # in flight
            for key in ((bank, None), (bank, self.fine), (bank, self.fine + 1)):
                cells = self.lists.get(key)
                if not cells or self.list_busy.get(key, -math.inf) > t + 1e-9:
                    continue
                readable = True
                if key[1] == self.fine + 1 and not room:
                    continue
                chains = self.chains[bank]
                chain = 0 if chains[0] <= t + 1e-9 else 1
                in_flight = sum(1 for other in chains if other > t + 1e-9)
                held = sum(1 for take in self.held[bank] if take > t + 1e-9)
                if chains[chain] <= t + 1e-9 and held + in_flight < HOLD_CELLS:
                    cycles = LIST_CYCLES[1 if t < self.playout_until[bank] else 0]
                    t_pop = t + cycles * core_ns
                    chains[chain] = t_pop
                    self.list_busy[key] = t_pop
                    entry = cells.pop(0)
                    if not cells:
                        del self.lists[key]
                        if key[1] is not None:
                            self.fine_empty[key[1]] = max(self.fine_empty.get(key[1], -math.inf), t_pop)
                    self.schedule(t_pop, 4, "pop", entry)
                break
        busy = any(max(chain) > t + 1e-9 for chain in self.chains)
        if self.lists:
            t_next = t + core_ns
            if not readable and not busy:
                # nothing to read until the timebase lets F move on
                t_next = max(t_next, self.timebase.first_time(16 * (self.fine - 1)) + FINE_LAG_CYCLES * core_ns)
                t_next = math.ceil(t_next / core_ns - 1e-9) * core_ns
            self.tick_at = t_next
            self.schedule(t_next, 5, "tick", t_next)
        elif busy:
            self.tick_at = t + core_ns
            self.schedule(t + core_ns, 5, "tick", t + core_ns)

    def queue_count(self, t):
        """The near queue's count at t, from the counts after each change."""
        while len(self.counts) > 1 and self.counts[1][0] <= t + 1e-9:
            self.counts.pop(0)
        return self.counts[0][1] if self.counts and self.counts[0][0] <= t + 1e-9 else len(self.queue)

    def pop(self, cell, slot, due, epoch, stored, ready, t):
        """A drained cell waits in its bank's hold registers for the near queue, and for a cache fill when its
        connection has no near-queue entry."""
        if epoch != self.core_epoch:
            return
        core_ns = self.timing.core_ns
        register = min(range(STAGING), key=lambda index: self.staging[index])
        take = max(t + TAKE_CYCLES * core_ns, self.staging[register])
        enter = take + ENTER_CYCLES * core_ns
        if self.refcount.get(cell.conn, 0) == 0:
            enter = max(enter, self.fill_free + FILL_CYCLES * core_ns)
            self.fill_free = enter
        self.staging[register] = enter
        bank = slot % NUM_BANKS
        self.held[bank] = [other for other in self.held[bank] if other > t] + [take]
        self.schedule(max(ready, enter), 4, "insert", (cell, slot, due, epoch, stored))

    def insert_drained(self, cell, slot, due, epoch, stored, t):
        if epoch != self.core_epoch:
            return
        self.wake_drainer(t)
        self.ready(cell, slot, due, epoch, stored, t + DECIDE_CYCLES * self.timing.core_ns)

    def walked(self, due, t):
        """Whether the store may go to the coarse wheel: the walk of a coarse bin starts 208 to 240 ns before the
        bin's period, and a cell stored before it is relinked by the walk."""
        return self.T(t) < ((due >> 8) << 8) - WALK_START_NS[0]

    def abandon(self, cell, slot):
        self.slots[slot] = (FREE, None)
        self.fates[cell.key()] = "abandoned"
        self.charge(cell.key(), f"link_discard{cell.link}")
        # the table's (s, 1) gives s + 1 once slot(s) is free, so an abandoned restart cell is not missed
        conn = cell.conn
        entry = self.table[conn]
        if self.table_advance.get(conn) and cell.seq == self.table_stored.get(conn) == entry.expected:
            entry.expected = (cell.seq + 1) % SEQ_MOD
            self.expected_at[conn] = self.attribution.now
        self.clear_waits(conn)

    # near queue

    def ready(self, cell, slot, due, epoch, stored=0.0, ready_at=0.0):
        if epoch != self.core_epoch:
            return
        item = {"cell": cell, "slot": slot, "due": due, "wait": False, "order": 0, "epoch": epoch, "stored": stored}
        if ready_at:
            item["ready_at"] = ready_at
        if len(self.queue) < NQ_ENTRIES:
            self.insert(item)
        else:
            self.overflow.append(item)

    def insert(self, item):
        conn = item["cell"].conn
        item["order"] = self.queue_order
        self.queue_order += 1
        if self.refcount.get(conn, 0) == 0:
            self.settle_writeback(conn, self.attribution.now)
        self.refcount[conn] = self.refcount.get(conn, 0) + 1
        self.queue.append(item)
        if self.draining:
            self.counts.append((self.attribution.now, len(self.queue)))
        self.clear_waits(conn)

    def remove(self, item):
        self.queue.remove(item)
        if self.draining:
            self.counts.append((self.attribution.now, len(self.queue)))
        conn = item["cell"].conn
        self.refcount[conn] -= 1
        if self.refcount[conn] == 0:
            self.writeback_from[conn] = self.attribution.now
            if self.timing.mode != "high":
                self.normalized.discard(conn)
        if self.overflow:
            heads = self.refill_candidates()
            if self.timing.mode == "mixed":
                item = self.refill_rng.choice(heads)
            else:
                item = heads[self.timing.rank % len(heads)]
            self.overflow.remove(item)
            self.schedule(self.attribution.now + self.refill_ns, 4, "refill", item)

    def refill_candidates(self):
        """Waiting cells that a freed entry can take, oldest first.

        Any cell due within 16 ns of the earliest waiting cell, or already due, can enter first, except behind an
        earlier cell of its own connection that was stored before it, since a list drains in store order."""
        self.overflow.sort(key=lambda other: (other["due"], other["order"]))
        now = self.T(self.attribution.now)
        first = self.overflow[0]["due"]
        near = [other for other in self.overflow if other["due"] - first <= FINE_BIN_NS or other["due"] <= now]
        heads = []
        for other in near:
            conn = other["cell"].conn
            ahead = [
                earlier for earlier in self.overflow
                if earlier["cell"].conn == conn and earlier["due"] < other["due"]
                and earlier.get("stored", 0.0) <= other.get("stored", 0.0)
            ]
            if not ahead:
                heads.append(other)
        return heads

    def settle_due_writeback(self, conn, t):
        start = self.writeback_from.get(conn)
        if start is not None and t - start > self.timing.writeback_cycles * self.timing.core_ns + 1e-9:
            self.settle_writeback(conn, t)

    def settle_writeback(self, conn, t):
        start = self.writeback_from.pop(conn, None)
        if start is not None and t - start > self.timing.writeback_cycles * self.timing.core_ns + 1e-9:
            if not self.table_clean(conn):
                self.store(conn, self.table[conn].expected)

    def refill(self, item):
        if item.get("epoch", self.core_epoch) != self.core_epoch:
            return
        if len(self.queue) < NQ_ENTRIES:
            self.insert(item)
        else:
            self.overflow.append(item)

    # decisions

    def eligible(self, now, t):
        return [
            item for item in self.queue
            if not item["wait"] and item["due"] <= now and item.get("ready_at", 0.0) <= t + 1e-9
        ]

    def in_order(self, item):
        cell = item["cell"]
        return cell.seq == self.table[cell.conn].expected

    def ranked_in_order(self, item, t):
        """In order as the pick ranks it: the in-order bit of a new expected number reaches the pick only later."""
        conn = item["cell"].conn
        since = self.expected_at.get(conn, -math.inf)
        return self.in_order(item) and t - since >= self.in_order_ns - 1e-9

    def blocked(self):
        return len(self.queue) == NQ_ENTRIES and all(item["wait"] for item in self.queue)

    def decide(self, t):
        now = self.T(t - self.lag_ns)
        candidates = self.eligible(now, t)
        # The decision after one that moved a connection's expected number cannot see the move, so of that
        # connection it takes only a retire or the new expected cell (specification, section Release decision).
        # Each step of a gap thus comes two slots after the one before, whichever entry of the connection takes it.
        if self.moved is not None and t - self.moved[1] < 1.5 * self.timing.slot_ns:
            candidates = [
                other for other in candidates
                if other["cell"].conn != self.moved[0] or self.in_order(other)
                or self.slot_state(other["slot"]) == DONE
            ]
        if not candidates:
            # the rescue reads the descriptor through the bank port before its own decision
            if self.blocked():
                if self.rescue_at is None:
                    self.rescue_at = t + self.rescue_ns
                elif t >= self.rescue_at - 1e-9:
                    self.rescue_at = None
                    self.rescue(t, now)
                return True
            self.rescue_at = None
            return False
        self.rescue_at = None
        # an entry in order beats every entry that is not, and then the oldest wins (specification, section Near
        # queue and pick), so the skips of a gap wait behind the in-order cells of other connections
        item = min(candidates, key=lambda other: (not self.ranked_in_order(other, t), other["due"], other["order"]))
        cell = item["cell"]
        conn = cell.conn
        entry = self.table[conn]
        state = self.slot_state(item["slot"])
        if state == DONE:
            self.free_slot(item["slot"])
            self.remove(item)
            return True
        if state == RESERVED:
            item["wait"] = True
            return True
        if state == FREE:
            self.charge(cell.key(), "mismatch")
            self.fates[cell.key()] = "stale"
            self.remove(item)
            return True
        distance = seq_distance(cell.seq, entry.expected)
        if distance == 0:
            self.release(item, t, now)
            return True
        if distance >= entry.size:
            self.free_slot(item["slot"])
            self.charge(cell.key(), "mismatch")
            self.fates[cell.key()] = "stale"
            self.remove(item)
            return True
        examined = min(SKIP_LIMIT, distance, entry.size)
        skipped = 0
        while skipped < examined and self.slot_state(entry.slot(entry.expected + skipped)) in (FREE, DONE):
            skipped += 1
        for number in range(skipped):
            seq = (entry.expected + number) % SEQ_MOD
            self.charge(self.seq_owner.get((conn, seq), ("missing", conn, seq)), "missing")
        # from the table's (s, 1) the decision passes slot(s) and leaves the cache at s + 1 or beyond
        self.normalized.add(conn)
        if skipped:
            self.set_expected(conn, entry.expected + skipped)
            self.moved = (conn, t)
        if skipped == distance:
            self.release(item, t, now)
        elif skipped < examined:
            item["wait"] = True
        return True

    def release(self, item, t, now):
        cell = item["cell"]
        entry = self.table[cell.conn]
        late = now - item["due"] > LATE_LIMIT_NS
        self.free_slot(item["slot"])
        self.record_release(cell, item["due"], t, late, False)
        self.normalized.add(cell.conn)
        self.set_expected(cell.conn, entry.expected + 1)
        self.remove(item)
        self.moved = (cell.conn, t)

    def rescue(self, t, now):
        first = min(item["due"] for item in self.queue)
        tied = sorted((item for item in self.queue if item["due"] == first), key=lambda other: other["order"])
        oldest = tied[self.timing.rank % len(tied)]
        conn = oldest["cell"].conn
        entry = self.table[conn]
        slot = entry.slot(entry.expected)
        state, owner = self.slots.get(slot, (FREE, None))
        if state != HELD:
            return
        due = owner.timestamp + entry.offset
        late = now - due > LATE_LIMIT_NS
        self.slots[slot] = (DONE, owner)
        self.charge(owner.key(), "rescue")
        self.record_release(owner, due, t, late, True)
        self.normalized.add(conn)
        self.set_expected(conn, entry.expected + 1)
        self.moved = (conn, t)

    def record_release(self, cell, due, t, late, rescue):
        key = cell.key()
        self.fates[key] = "released"
        self.charge(key, "released")
        self.charge(key, QUANTITY_WORDS)
        if late:
            self.charge(key, "late_release")
        self.credit(cell, 2)
        self.releases.append(Release(cell, due, t, late, rescue))
        bank = self.table[cell.conn].slot(cell.seq) % NUM_BANKS
        self.playout_until[bank] = t + 2 * self.timing.slot_ns

    # configuration over the ring

    def table_write(self, conn, value, mask, label, t):
        stored = self.table.get(conn, Entry())
        # software merges its fields into the entry as a ring read gives it
        word = self.table_word(conn) if conn in self.table else stored.encode()
        new = Entry.decode((word & ~mask) | (value.encode() & mask))
        result = table_write_result(stored, new, self.window_empty(stored, t))
        allowed = result is not None
        if allowed:
            replaced = (result.base, result.log_size, result.offset) != (stored.base, stored.log_size, stored.offset)
            self.table[conn] = result
            if replaced:
                self.writeback_from.pop(conn, None)
                self.store(conn, result.expected)
            else:
                self.keep_write(conn)
        else:
            self.charge(("table", label, conn), "table_refused")
        self.table_results.append((label, conn, allowed))

    def keep_write(self, conn):
        """A write that takes only the enable bit stores the classifier's view of the expected number and bit, and
        a cached copy with no reference is dropped."""
        expected, advance = self.view(conn)
        if not self.refcount.get(conn, 0):
            self.writeback_from.pop(conn, None)
            self.normalized.discard(conn)
        if (expected, advance) != (self.table_stored.get(conn), self.table_advance.get(conn, 0)):
            self.store(conn, expected, advance)

    # resets

    def reset(self, domains, t_assert, t_release, t):
        sync = self.timing.pick(self.timing.reset_sync_ns, self.rng)
        if "core" in domains:
            self.core_epoch += 1
            self.lists = {}
            self.list_busy = {}
            self.chains = [[0.0, 0.0] for _ in range(NUM_BANKS)]
            self.held = [[] for _ in range(NUM_BANKS)]
            self.staging = [-math.inf] * STAGING
            self.counts = [(t, 0)]
            self.fine = None
            self.lose_read_path(t)
            for slot, (state, owner) in list(self.slots.items()):
                if owner is not None and state in (RESERVED, HELD, DONE):
                    self.fates[owner.key()] = "discarded"
            self.slots = {}
            self.queue = []
            self.overflow = []
            self.refcount = {}
            self.rescue_at = None
            self.moved = None
            self.normalized = set()
            for conn in list(self.writeback_from):
                self.settle_writeback(conn, t)
            # Every slot is free after the reset, so the table's (s, 1) gives s + 1, also when the restart's cell
            # s was still held.
            for conn, entry in self.table.items():
                stored = self.table_stored.get(conn, entry.expected)
                advance = self.table_advance.get(conn, 0)
                stale = (stored + advance) % SEQ_MOD
                if advance and entry.expected == stored:
                    entry.expected = stale
                if self.timing.mode == "high" or (self.timing.mode == "mixed" and self.rng.random() < 0.5):
                    entry.expected = stale
                if entry.expected != stale:
                    self.table_stored[conn] = entry.expected
                    self.table_advance[conn] = 0
            self.core_reset_until = t_release + sync
        for link in range(LINKS):
            if f"rx{link}" in domains or "core" in domains:
                self.link_reset_until[link] = max(self.link_reset_until[link], t_release + sync)
                for slot, (state, owner) in list(self.slots.items()):
                    if state == RESERVED and owner.link == link:
                        self.abandon(owner, slot)
        # a ring reset clears the enable only together with a core reset (specification, section Each reset
        # alone)
        if "ring" in domains and ("core" in domains or t < self.core_reset_until):
            delay = self.timing.pick(self.timing.enable_ns, self.rng)
            self.schedule(t + delay, 1, "enable", False)

    def lose_read_path(self, t):
        """Releases decided shortly before a core reset may lose their word and credit in the read path."""
        window = self.timing.pick(self.timing.read_path_ns, self.rng)
        if window <= 0.0:
            return
        lost = [release for release in self.releases if release.t_decision >= t - window]
        if not lost:
            return
        keys = {release.cell.key() for release in lost}
        dropped = {COUNTERS["released"], COUNTERS["late_release"], COUNTERS["rescue"], QUANTITY_WORDS}
        dropped |= {QUANTITY_CREDIT0 + link for link in range(LINKS)}
        self.attribution.charges = [
            charge for charge in self.attribution.charges
            if not (charge[0] in keys and charge[1] in dropped and charge[3] >= t - window)
        ]
        for release in lost:
            self.releases.remove(release)
            self.fates[release.cell.key()] = "discarded"

    # main loop

    def run(self, t_stop):
        slot_ns = self.timing.slot_ns
        t_slot = 0.0
        while True:
            t_event = self.events[0][0] if self.events else math.inf
            t_decision = self.next_decision(t_slot)
            if t_decision == math.inf and t_event == math.inf:
                break
            if t_decision <= t_event:
                if t_decision > t_stop:
                    break
                self.attribution.now = t_decision
                self.decide(t_decision)
                if self.held_queries:
                    self.classify_held(t_decision)
                t_slot = t_decision + slot_ns
                continue
            if t_event > t_stop:
                break
            t, _, _, kind, payload = heapq.heappop(self.events)
            self.attribution.now = t
            # what an event brings is decided no earlier than the next slot from its own time
            if t > t_slot:
                t_slot += math.ceil((t - t_slot) / slot_ns - 1e-9) * slot_ns
            if kind == "classify":
                self.classify(payload, t)
            elif kind == "write":
                self.write(*payload, t)
            elif kind == "ready":
                self.ready(*payload)
            elif kind == "tick":
                self.tick(payload, t)
            elif kind == "pop":
                self.pop(*payload, t)
            elif kind == "insert":
                self.insert_drained(*payload, t)
            elif kind == "refill":
                self.refill(payload)
            elif kind == "table":
                self.table_write(*payload, t)
            elif kind == "enable":
                self.enable = payload
            elif kind == "reset":
                self.reset(*payload, t)
        return self

    def next_decision(self, t_slot):
        if not self.queue:
            return math.inf
        slot_ns = self.timing.slot_ns
        lag = self.lag_ns
        waiting = [item for item in self.queue if not item["wait"]]
        if len(self.queue) == NQ_ENTRIES and not waiting:
            if self.rescue_at is None or self.rescue_at <= t_slot:
                return t_slot
            return t_slot + math.ceil((self.rescue_at - t_slot) / slot_ns - 1e-9) * slot_ns
        if not waiting:
            return math.inf
        t_due = min(
            max(self.timebase.first_time(item["due"]) + lag, item.get("ready_at", 0.0)) for item in waiting
        )
        if t_due <= t_slot:
            return t_slot
        if t_due == math.inf:
            return math.inf
        return t_slot + math.ceil((t_due - t_slot) / slot_ns - 1e-9) * slot_ns


def cell_end_time(link_period_ns, link_phase_ns, start_cycle):
    """Time of the falling edge that samples the last beat of a cell."""
    return link_phase_ns + (start_cycle + CELL_BEATS - 1) * link_period_ns + link_period_ns / 2
