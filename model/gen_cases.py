#!/usr/bin/env python3
"""Writes the testbench's runs into tests/cases/, each with the results that the reference model expects."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ers_model as model  # noqa: E402
from ers_model import COUNTERS, Entry, Slice, Timebase, Timing  # noqa: E402

CORE_PS = 667
RING_PS = 5000
LINK_PS = (1000, 996, 1004, 1008)
LINK_PHASE_PS = (330, 610, 770, 460)
# the links' first edges after the epoch, as the model assumes them (the testbench's fall within a period)
MODEL_PHASE_PS = (500, 500, 500, 500)

# minimum reset lengths, each as the specification derives it
RESET_MIN_PS = {"core": 4 * RING_PS, "rx": 4 * 1008, "ring": 4 * RING_PS}

# ring traffic as the testbench drives it: a packet takes nine ring cycles, a read also waits for its return
WRITE_NS = 45.0
READ_NS = 60.0
TABLE_WRITE_NS = 4 * WRITE_NS + 2 * READ_NS + WRITE_NS
TABLE_READ_NS = 2 * WRITE_NS + 4 * READ_NS
TABLE_SET_NS = TABLE_READ_NS + TABLE_WRITE_NS
TABLE_PREPARE_NS = 3 * TABLE_WRITE_NS + TABLE_READ_NS
CHECKPOINT_NS = 3 * READ_NS + WRITE_NS + model.COUNTER_COUNT * WRITE_NS + 100.0
PACKET_NS = WRITE_NS

# From the time of a table command's ring operation to the classifier's table write: the packet starts on the
# next ring edge, its data arrive with byte 6, and the request crosses into the core and waits for the ring's
# classification slot. The epoch comes within 0.7 ns after a multiple of 100 ns and the ring edges 1.2 ns after
# those, so a command at a multiple of 5 ns goes out on a ring edge 0.5 to 1.2 ns later.
COMMAND_TO_CORE_NS = (45.0, 53.0)

# after ring_rst_n rises the ring takes packets again four ring cycles later; a packet sent in its first cycle
# is dropped, and the testbench waits 16 ring cycles to see that it does not come back
RING_GUARD_NS = 4 * RING_PS / 1000.0
EARLY_NS = RING_PS / 1000.0 + 8 * RING_PS / 1000.0 + 16 * RING_PS / 1000.0

# release window: the decision needs the timebase at the due time, and out_valid follows it by five cycles
OUTPUT_CYCLES = 5
# the registered timebase reaches the due time a cycle after the port, and out_valid comes six cycles after the
# decision, so never earlier than seven cycles after the port shows the due time
DUE_TO_WORD_CYCLES = 7
RELEASE_MARGIN_NS = 8 * CORE_PS / 1000.0

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_TBL_ADDR = 0x010
ADDR_TBL_LO = 0x014
ADDR_TBL_HI = 0x018
ADDR_TBL_CMD = 0x01C
ADDR_SNAP = 0x0FC
ADDR_COUNTER = 0x100

RING_WRITE = 1
RING_READ = 2
RING_POLL = 3
RING_TABLE = 4
RING_TABLE_CHECK = 5
RING_CHECKPOINT = 6
RING_WAIT = 7
RING_END = 8
RING_EPOCH = 9
RING_TABLE_RESET = 10
RING_WRITE_BACK_CHECK = 16
RING_FILL_CHECK = 17

RING_OPTIONAL = 1
TABLE_REFUSED = 2
TABLE_PREPARE = 4
RING_EARLY = 8
RESET_CORE = 16

TIMED_RESET = 1
TIMED_TIMEBASE = 2
TIMED_RESET_LINK = 3
TIMED_TEST_MODE = 4
TIMED_CORE_CLOCK = 5
TIMED_RESET_FIRST = 6
TIMED_TIMEBASE_STEPS = 7

DOMAIN_BITS = {"core": 0, "rx0": 1, "rx1": 2, "rx2": 3, "rx3": 4, "ring": 5}

CELL_BAD_CRC = 1
CELL_RESERVED = 2
CELL_FRAME = 4
CELL_TRUNCATE = 8
CELL_CONTINUATION = 16
CELL_MEASURED = 32
# left out of the model: a cell whose fate the run's own checks bound
CELL_UNMODELLED = 64
# sent in the first cycle at which its link may take a beat after a reset, or in the cycle before
CELL_AFTER_RESET = 128

EXPECT_OPTIONAL = 1
EXPECT_BURST = 2
EXPECT_ONTIME = 4
EXPECT_SORTED = 8
EXPECT_PROMPT = 16
EXPECT_BACKLOG = 32

FIGURE_WORKLOAD = 1
FIGURE_BURST = 2

ENTRY_ALL = (1 << 64) - 1
ENTRY_ENABLE = 1
ENTRY_OFFSET = 0xFFF << 32
ENTRY_EXPECTED = 0xFFFF << 16
ENTRY_ADVANCE = 1 << 44


class Run:
    """The stimulus of one run and what the model expects of it."""

    def __init__(self, name, seed, timebase_start=0x000400, end_ns=20000.0):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.timebase_start = timebase_start
        self.timebase = Timebase(timebase_start)
        self.end_ns = end_ns
        self.cells = []
        self.next_cycle = [0] * model.LINKS
        self.config = []
        self.ring = []
        self.timed = []
        self.resets = []
        self.table_ops = []
        self.enables = []
        self.lost = set()
        # cells that the insert rule parks, by tag: the times between which the walk of their park bin takes them
        self.parked = {}
        self.frame_errors = [0] * model.LINKS
        self.checkpoints = []
        self.extra_checks = []
        self.group_checks = {}
        # checks of a checkpoint's own, each bounded by the variants' totals rather than by each cause's range
        self.total_checks = {}
        # Cells from this index on draw their classification jitter from a generator of their own. The variants
        # draw every cell's jitter before their first event, so cells added at the end of a run would otherwise
        # move the draws of the run's earlier resets and change the outcomes of its earlier sections.
        self.own_jitter_from = None
        self.figures = 0
        self.copy_count = 0
        self.tag_count = 1 + (seed << 20)
        self.ring_clock_ns = 0.0
        self.notes = []
        self.sorted_groups = []
        self.last_timestamp = {}
        self.next_seq = {}
        self.burst_index = {}
        self.traffic_ns = 0.0
        self.power_on_ps = 60000
        self.link_pins_ps = None
        self.pin_edge = 0
        self.meets_release = set()
        # cells of a backlog that must end within backlog_slots slots of its first release (0: not checked)
        self.backlog = set()
        self.backlog_slots = 0
        # cells checked against the cycle in which the timebase port first shows their due time
        self.prompt = set()
        # cells due in a jittered stretch, with the slack of the prompt cells but no count of cycles
        self.jittered = set()
        # cells of one table macro at line rate, by tag: the latest word that the one-macro release rate allows
        self.macro_bound = {}

    # clocks

    def link_ns(self, link, cycle):
        return (MODEL_PHASE_PS[link] + cycle * LINK_PS[link]) / 1000.0

    def link_cycle_at(self, link, t_ns):
        return max(0, math.ceil((t_ns * 1000.0 - MODEL_PHASE_PS[link]) / LINK_PS[link]))

    def T(self, t_ns):
        return self.timebase.value(t_ns)

    def time_of(self, timebase_value):
        return self.timebase.first_time(timebase_value)

    def hold_timebase(self, t_ns, value=None):
        if value is None:
            value = self.T(t_ns)
        t_ps = self.core_edge_ps(t_ns)
        self.timebase.set(t_ps / 1000.0, value, 0)
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_TIMEBASE, (value, 0)))
        return value

    def run_timebase(self, t_ns, value):
        t_ps = self.core_edge_ps(t_ns)
        self.timebase.set(t_ps / 1000.0, value, 1)
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_TIMEBASE, (value, 1)))

    @staticmethod
    def core_edge_ps(t_ns):
        """A time between core edges, so that a timebase change never races the edge that samples it."""
        cycle = math.ceil(t_ns * 1000.0 / CORE_PS)
        return cycle * CORE_PS

    # cells

    def new_tag(self):
        self.tag_count += 1
        return self.tag_count

    def send(self, link, cycle, conn, seq, timestamp, tag=None, flags=0, reserved=0, burst=False):
        if cycle < self.next_cycle[link]:
            raise ValueError(f"{self.name}: link {link} busy at cycle {cycle}")
        if tag is None:
            tag = self.new_tag()
        cell = model.Cell(
            copy_id=self.copy_count,
            tag=tag,
            link=link,
            conn=conn,
            seq=seq % model.SEQ_MOD,
            timestamp=timestamp,
            start_cycle=cycle,
            bad_crc=bool(flags & CELL_BAD_CRC),
            reserved=reserved,
            burst=burst,
        )
        cell.flags = flags
        entry = getattr(self, "entries", {}).get(conn)
        cell.offset = entry.offset if entry is not None else None
        cell.enabled = entry is not None and entry.enable == 1
        cell.t_end = model.cell_end_time(LINK_PS[link] / 1000.0, MODEL_PHASE_PS[link] / 1000.0, cycle)
        self.copy_count += 1
        self.cells.append(cell)
        self.next_cycle[link] = cycle + model.CELL_BEATS
        return cell

    def send_at(self, link, t_ns, conn, seq, timestamp, **options):
        """Sends on the first free cycle of the link at or after t_ns."""
        cycle = max(self.link_cycle_at(link, t_ns), self.next_cycle[link])
        return self.send(link, cycle, conn, seq, timestamp, **options)

    def free_ns(self, link):
        return self.link_ns(link, self.next_cycle[link])

    # configuration and ring

    def ring_op(self, kind, t_ns=0.0, flags=0, addr=0, data=0, mask=0, expect=0):
        self.ring.append((int(t_ns), kind, flags, addr, data, mask, expect))

    def ring_guard(self):
        """The testbench holds a packet back until the ring reset guard has passed."""
        for domains, t_assert, t_release in self.resets:
            if "ring" in domains and t_assert - PACKET_NS < self.ring_clock_ns < t_release + RING_GUARD_NS:
                self.ring_clock_ns = t_release + RING_GUARD_NS + RING_PS / 1000.0

    def ring_write(self, addr, data, t_ns=0.0, flags=0):
        self.ring_guard()
        self.ring_op(RING_WRITE, t_ns, flags, addr, data)
        self.ring_clock_ns += READ_NS if flags & RING_OPTIONAL else WRITE_NS

    def ring_read(self, addr, expect, mask=0xFFFFFFFF, t_ns=0.0, flags=0):
        if flags & RING_EARLY:
            self.ring_op(RING_READ, t_ns, flags, addr, 0, mask, expect)
            released = [t_release for domains, _, t_release in self.resets if "ring" in domains]
            self.ring_clock_ns = max(self.ring_clock_ns, max(released)) + EARLY_NS
            return
        self.ring_guard()
        self.ring_op(RING_READ, t_ns, flags, addr, 0, mask, expect)
        self.ring_clock_ns += READ_NS

    def early_read(self, addr):
        """A read in the first ring cycle after the last ring reset, which the ring must drop whole."""
        self.ring_read(addr, 0, 0, flags=RING_EARLY)

    def wait_until(self, t_ns):
        if self.ring_clock_ns > t_ns:
            raise ValueError(f"{self.name}: ring work needs {self.ring_clock_ns:.0f} ns, wait at {t_ns:.0f}")
        self.ring_op(RING_WAIT, t_ns)
        self.ring_clock_ns = t_ns

    def table_set(self, conn, entry, t_ns=None, mask=ENTRY_ALL, refused=False, prepare=False, label=None):
        """A table write as software does it: read the entry, then write the fields under mask."""
        if t_ns is not None:
            self.wait_until(t_ns)
        self.ring_guard()
        start = self.ring_clock_ns
        flags = (TABLE_REFUSED if refused else 0) | (TABLE_PREPARE if prepare else 0)
        self.ring_op(RING_TABLE, 0, flags, conn, entry.encode(), mask)
        self.ring_clock_ns += TABLE_PREPARE_NS if prepare else TABLE_SET_NS
        self.table_ops.append((start, self.ring_clock_ns, conn, entry.copy(), mask, label))
        if not refused and conn in self.entries:
            stored = self.entries[conn]
            merged = Entry.decode((stored.encode() & ~mask) | (entry.encode() & mask))
            self.entries[conn] = model.table_write_result(stored, merged, stored.enable == 0)
        return start, self.ring_clock_ns

    def configure(self, conn, entry):
        self.config.append((conn, entry.copy()))
        self.table_set(conn, entry, prepare=True)

    def table_check(self, conn, entry=None, mask=ENTRY_ALL):
        """A table read compared with entry, or with the model's own final entry when entry is None."""
        self.ring_guard()
        self.ring_op(RING_TABLE_CHECK, 0, 0, conn, -1 if entry is None else entry.encode(), mask)
        self.ring_clock_ns += TABLE_READ_NS

    def table_write_only(self, conn, entry, t_ns=None, command_ns=None, poll=True, held=None, label=None):
        """A table write with no read of its own, of an entry that software has read before. The command goes out
        at command_ns when that is given, and the model applies the write within the window that it returns.
        Without the poll the next table command must wait for the write, which it does when it comes 100 ns or
        more after this one. held, when given, has the values that TBL_ADDR and the data registers hold already,
        which are not written again."""
        if t_ns is not None:
            self.wait_until(t_ns)
        self.ring_guard()
        start = self.ring_clock_ns
        word = entry.encode()
        values = {ADDR_TBL_ADDR: conn, ADDR_TBL_LO: word & 0xFFFFFFFF, ADDR_TBL_HI: word >> 32}
        for addr, value in values.items():
            if held is None or held.get(addr) != value:
                self.ring_write(addr, value)
        if held is not None:
            held.update(values)
        if command_ns is not None:
            self.wait_until(command_ns)
        command = self.ring_clock_ns
        self.ring_write(ADDR_TBL_CMD, 2, t_ns=0.0 if command_ns is None else command_ns)
        if poll:
            self.ring_op(RING_POLL, 0, 0, ADDR_STATUS, 0, 0x3, 0)
            self.ring_clock_ns += 2 * READ_NS
        if command_ns is None:
            window = (start, max(self.ring_clock_ns, command + WRITE_NS + COMMAND_TO_CORE_NS[1]))
        else:
            window = (command + COMMAND_TO_CORE_NS[0] - 3 * PACKET_NS, command + COMMAND_TO_CORE_NS[1])
        self.table_ops.append((*window, conn, entry.copy(), ENTRY_ALL, label))
        stored = self.entries[conn]
        self.entries[conn] = model.table_write_result(stored, entry, stored.enable == 0) or stored
        return window

    def enable_check(self, kind, conn, entry):
        """A table read that must find entry, with a message of its own for the rule that kind stands for. The
        check after a cache fill reads the low word alone, of the connection that TBL_ADDR holds already."""
        self.ring_guard()
        self.ring_op(kind, 0, 0, conn, entry.encode(), ENTRY_ALL)
        if kind == RING_FILL_CHECK:
            self.ring_clock_ns += WRITE_NS + 2 * READ_NS + 60.0
        else:
            self.ring_clock_ns += TABLE_READ_NS + 30.0

    def enable(self, value, t_ns=None):
        if t_ns is not None:
            self.wait_until(t_ns)
        self.ring_write(ADDR_CTRL, 1 if value else 0)
        self.enables.append((self.ring_clock_ns - WRITE_NS, self.ring_clock_ns + 20.0, value))

    def checkpoint(self, t_ns, wait=True):
        """Counters and credits compared with the model at t_ns, or as soon as the ring work before is done."""
        if wait:
            self.wait_until(t_ns)
        self.ring_guard()
        if not wait:
            t_ns = self.ring_clock_ns
        group = len(self.checkpoints)
        self.checkpoints.append((t_ns, group))
        self.ring_op(RING_CHECKPOINT, 0, 0, group)
        self.ring_clock_ns += CHECKPOINT_NS
        return group

    def reset(self, domains, t_ns, length_ps=None, offset_ps=0):
        """Asserts the resets of domains at t_ns for their minimum length (or length_ps)."""
        if length_ps is None:
            length_ps = max(RESET_MIN_PS["rx" if name.startswith("rx") else name] for name in domains)
        mask = 0
        for name in domains:
            mask |= 1 << DOMAIN_BITS[name]
        t_ps = int(round(t_ns * 1000.0)) + offset_ps
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_RESET, (mask, length_ps)))
        self.resets.append((set(domains), t_ps / 1000.0, (t_ps + length_ps) / 1000.0))

    def startup(self, connections, enable=True):
        """Table and global enable before the epoch, from which every later time counts."""
        self.entries = {conn: entry.copy() for conn, entry in connections}
        for conn, entry in connections:
            if not entry.fits():
                raise ValueError(f"{self.name}: window of conn {conn} ({entry.base}, {entry.size}) is not aligned "
                                 f"inside the {model.SLOTS} slots")
        for conn, entry in connections:
            self.next_seq.setdefault(conn, entry.expected)
        self.ring_write(ADDR_CTRL, 0)
        self.ring_write(ADDR_STATUS, 0x2)
        for conn, entry in connections:
            self.config.append((conn, entry.copy()))
            self.ring_op(RING_TABLE, 0, TABLE_PREPARE, conn, entry.encode(), ENTRY_ALL)
        if enable:
            self.ring_write(ADDR_CTRL, 1)
        self.ring_op(RING_EPOCH)
        self.ring_clock_ns = 0.0
        self.traffic_ns = 300.0
        return self.traffic_ns

    def test_mode(self, t_ns, value):
        t_ps = int(round(t_ns * 1000.0))
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_TEST_MODE, (value, 0)))

    def core_clock(self, t_ns, period_ps):
        """The core clock period from t_ns on; 0 gives the run's own period back."""
        t_ps = int(round(t_ns * 1000.0))
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_CORE_CLOCK, (0, period_ps)))

    def table_write_core_reset(self, conn, entry, delay_cycles):
        """A table write whose handshake meets a core reset delay_cycles ring cycles after its command is sent."""
        self.ring_guard()
        length_ps = RESET_MIN_PS["core"]
        self.ring_op(RING_TABLE_RESET, 0, RESET_CORE, conn, entry.encode(), 0, (length_ps << 32) | delay_cycles)
        t_reset = self.ring_clock_ns + TABLE_READ_NS + 3 * WRITE_NS + delay_cycles * RING_PS / 1000.0
        self.resets.append(({"core"}, t_reset, t_reset + length_ps / 1000.0))
        self.ring_clock_ns += 2 * TABLE_READ_NS + 4 * WRITE_NS + 3 * READ_NS + 300.0

    def checkpoint_only(self, t_ns, checks):
        """A checkpoint with checks of its own, each the model's range moved by (low, high)."""
        group = self.checkpoint(t_ns)
        self.group_checks[group] = checks
        return group

    def reset_at_link(self, domains, link, cycle, offset_ps, length_ps=None):
        """A reset placed against a rising edge of one link's clock."""
        if length_ps is None:
            length_ps = max(RESET_MIN_PS["rx" if name.startswith("rx") else name] for name in domains)
        mask = 0
        for name in domains:
            mask |= 1 << DOMAIN_BITS[name]
        t_ns = self.link_ns(link, cycle) + offset_ps / 1000.0
        self.timed.append((t_ns, cycle, TIMED_RESET_LINK | ((offset_ps & 0xFFFF) << 16), (mask | (link << 8), length_ps)))
        self.resets.append((set(domains), t_ns, t_ns + length_ps / 1000.0))
        return t_ns, t_ns + length_ps / 1000.0

    def reset_first_beat(self, domains, t_ns, length_ps, probes, early):
        """A reset after which the links in probes each send their next cell at the first edge at which they may
        take a beat, and those in early one edge before; the testbench finds that edge when the reset ends."""
        mask = 0
        for name in domains:
            mask |= 1 << DOMAIN_BITS[name]
        for link in probes:
            mask |= 1 << (8 + link)
        for link in early:
            mask |= 1 << (12 + link)
        t_ps = int(round(t_ns * 1000.0))
        self.timed.append((t_ps / 1000.0, t_ps, TIMED_RESET_FIRST, (mask, length_ps)))
        self.resets.append((set(domains), t_ps / 1000.0, (t_ps + length_ps) / 1000.0))


# model runs

# timing mode, seed, order rank and the share of the walked cells' earlier lead; the timing extremes are taken
# again with each other choice of a free order, and every variant is taken with walks into fine bins and into the
# due-now list
VARIANTS = [("low", 0, 0), ("high", 0, 0), ("mixed", 1, 0), ("mixed", 2, 0), ("mixed", 3, 0), ("mixed", 4, 0),
            ("mixed", 5, 0)]
VARIANTS += [(mode, 0, rank) for rank in (*range(1, 7), -1, -2, -3) for mode in ("low", "high")]
VARIANTS = [(*variant, share) for share in (0.0, 1.0) for variant in VARIANTS]

# Variants that drain the fine bins as the banks do, beside those that take only the drain lead. They add the
# cycles by which one bank's drainer falls behind when the cells of one or two bins crowd its lists, and leave the
# other variants as they were.
DRAINING = [(mode, seed, 0, share) for share in (0.0, 1.0) for mode, seed in (("high", 0), ("mixed", 1), ("mixed", 2))]

# The first cell of each connection accepted after a global enable is written heads the gap of the cells dropped
# before it, and its release waits for the skips of that gap. Which cell that is follows the time at which the
# enable takes effect, so runs that write the enable also take the slow variant at these shares of its range.
ENABLE_SHARES = [step / 8 for step in range(1, 9)]


def pick(mode, rng, low, high):
    if mode == "low":
        return low
    if mode == "high":
        return high
    return rng.uniform(low, high)


def wire_fate(run, cell, mode, rng):
    """Whether a cell survives the resets of its link on the wire, and the framing errors it leaves."""
    if cell.flags & CELL_AFTER_RESET:
        return first_beat_fate(cell, mode)
    beats = [run.link_ns(cell.link, cell.start_cycle + beat) for beat in range(model.CELL_BEATS)]
    first = beats[0] - 0.5
    last = beats[-1] + 1.0
    for domains, t_assert, t_release in run.resets:
        if not ({f"rx{cell.link}", "core"} & domains):
            continue
        settle = t_release + 4 * LINK_PS[cell.link] / 1000.0 + 4 * CORE_PS / 1000.0
        if last < t_assert or first > settle:
            continue
        if first > t_release:
            if rng.random() < 0.5 if mode == "mixed" else mode == "low":
                continue
        straddle = first <= t_release < last
        errors = pick(mode, rng, 0, model.CELL_BEATS) if (straddle or first > t_release) else 0
        return False, int(errors)
    return True, 0


# A header's CRC event leaves the receive side on the third link edge after beat 1 and is counted about three core
# cycles later, unless a reset of its link reaches the core side first. The race is decided within two core cycles.
HEADER_EVENT_CYCLES = 4
HEADER_RACE_NS = (-0.7, 1.4)


def header_error_counted(run, cell, alive, mode):
    """Whether the header CRC error of a cell that its link's reset may discard is counted."""
    if alive:
        return True
    first = run.link_ns(cell.link, cell.start_cycle) - 0.5
    last = run.link_ns(cell.link, cell.start_cycle + model.CELL_BEATS - 1) + 1.0
    t_event = run.link_ns(cell.link, cell.start_cycle + HEADER_EVENT_CYCLES)
    for domains, t_assert, t_release in run.resets:
        if not ({f"rx{cell.link}", "core"} & domains) or t_assert > last or t_release < first:
            continue
        if t_assert <= first:
            return False
        race = pick(mode, random.Random(cell.tag), *HEADER_RACE_NS)
        return t_assert - t_event > race
    return False


# store order within a bank is taken as known only for cells that ended this far apart on the links, as the
# classification of a cell may start that much later than another's
WALK_ORDER_NS = Timing.classify_jitter_ns


def walk_lateness(run):
    """The lateness by tag that a walk of more than 36 cells of one bank in one coarse bin allows.

    A walk pops its list from the head, newest store first, and relinks a cell every eight cycles from 208 ns
    before the bin's period at the latest. Its k-th cell thus reaches its list 8k cycles after the start, and is
    late by that less the 192 ns that leave 16 ns for the drain, the near queue and the decision before the
    cell's due time, when that is positive."""
    step_ns = model.WALK_STEP_CYCLES * CORE_PS / 1000.0
    in_time_ns = model.WALK_IN_TIME * step_ns
    groups = {}
    seen = set()
    for cell in sorted(run.cells, key=lambda item: item.t_end):
        entry = run.entries.get(cell.conn)
        if entry is None or cell.tag in seen or cell.flags & (CELL_FRAME | CELL_TRUNCATE | CELL_UNMODELLED):
            continue
        seen.add(cell.tag)
        due = cell.timestamp + entry.offset
        bin_start = (due >> 8) << 8
        if run.T(cell.t_end) >= bin_start - model.WALK_START_NS[0]:
            continue
        groups.setdefault((due >> 8, entry.slot(cell.seq) % model.NUM_BANKS), []).append((cell, due - bin_start))
    lateness = {}
    for members in groups.values():
        if len(members) <= model.WALK_IN_TIME:
            continue
        for cell, into_bin in members:
            before = sum(1 for other, _ in members if other.t_end < cell.t_end - WALK_ORDER_NS)
            position = len(members) - before
            late = position * step_ns - in_time_ns - into_bin
            if late > 0.0:
                lateness[cell.tag] = late
    return lateness


def simulate(run, mode, seed, rank=0, walk_early=1.0, enable_share=None, walk_late=None, drain=False):
    rng = random.Random(seed * 7919 + len(run.name))
    timing = Timing(core_ns=CORE_PS / 1000.0, mode=mode, seed=seed, rank=rank, walk_early_share=walk_early,
                    drain=drain)
    slice_model = Slice(run.timebase, timing, enable=True)
    slice_model.parked = run.parked
    slice_model.walk_late = walk_late if walk_late is not None else walk_lateness(run)
    slice_model.meets_release = run.meets_release
    for conn, entry in run.config:
        slice_model.configure(conn, entry)
    for cell in run.cells:
        slice_model.seq_owner.setdefault((cell.conn, cell.seq), cell.key())
    own_rng = random.Random(seed * 7919 + 101 + len(run.name))
    for index, cell in enumerate(run.cells):
        slice_model.attribution.now = run.link_ns(cell.link, cell.start_cycle)
        if cell.flags & CELL_UNMODELLED:
            continue
        if cell.flags & CELL_FRAME:
            slice_model.fates[cell.key()] = "framing"
            slice_model.charge(cell.key(), f"frame_error{cell.link}")
            continue
        slice_model.sent(cell)
        if cell.flags & CELL_TRUNCATE:
            slice_model.fates[cell.key()] = "truncated"
            slice_model.charge(cell.key(), f"frame_error{cell.link}")
            continue
        alive, errors = wire_fate(run, cell, mode, rng)
        if cell.bad_crc and header_error_counted(run, cell, alive, mode):
            t_counted = run.link_ns(cell.link, cell.start_cycle + HEADER_EVENT_CYCLES) + 3 * CORE_PS / 1000.0
            slice_model.attribution.now = t_counted
            slice_model.charge(cell.key(), f"crc_error{cell.link}")
            slice_model.attribution.now = run.link_ns(cell.link, cell.start_cycle)
        if not alive:
            slice_model.fates[cell.key()] = "lost"
            if errors:
                slice_model.attribution.now = cell.t_end
                slice_model.charge(cell.key(), f"frame_error{cell.link}", errors)
            continue
        own = run.own_jitter_from is not None and index >= run.own_jitter_from
        slice_model.add_cell(cell, own_rng if own else None)
    for domains, t_assert, t_release in run.resets:
        if t_assert <= 0.0:
            continue
        slice_model.add_reset(domains, t_assert, t_release)
    for start, end, value in run.enables:
        if enable_share is not None:
            t_enable = start + 10.0 + enable_share * (end - start - 10.0)
        else:
            t_enable = pick(mode, rng, end, start + 10.0) if mode != "low" else end
        slice_model.add_enable(t_enable, value)
    for start, end, conn, entry, mask, label in run.table_ops:
        slice_model.add_table_write(pick(mode, rng, start + PACKET_NS * 3, end), conn, entry, mask, label)
    slice_model.run(run.end_ns)
    return slice_model


def core_reset_before(run, t_ns):
    latest = 0.0
    for domains, t_assert, t_release in run.resets:
        if "core" in domains and t_assert > 0.0 and t_assert < t_ns:
            latest = t_assert
    return latest


# the snapshot is taken within this time after the checkpoint's own time, so events in it may or may not count
SNAPSHOT_WINDOW_NS = 250.0


def quantity_range(run, models, t_ns, terms):
    """Bounds of a sum of signed quantities at t_ns, adding up each cause's own range over the variants."""
    counter_start = core_reset_before(run, t_ns)
    per_key = {}
    for index, slice_model in enumerate(models):
        for key, quantity, amount, t in slice_model.attribution.charges:
            if quantity not in terms or t >= t_ns + SNAPSHOT_WINDOW_NS:
                continue
            if quantity < 32 and t < counter_start:
                continue
            values = per_key.setdefault(key, [[0, 0] for _ in models])
            weight = terms[quantity] * amount
            if t >= t_ns:
                values[index][0 if weight < 0 else 1] += weight
            else:
                values[index][0] += weight
                values[index][1] += weight
    low = sum(min(value[0] for value in values) for values in per_key.values())
    high = sum(max(value[1] for value in values) for values in per_key.values())
    return low, high


# the slowest path from a cell's last beat to its word, for cells whose arrival rather than due time decides
ARRIVAL_TO_WORD_NS = (
    Timing.classify_ns[1] + Timing.classify_jitter_ns + Timing.write_ns[1] + Timing.queue_ns[1]
    + (Timing.lag_cycles[1] + OUTPUT_CYCLES + 2) * CORE_PS / 1000.0
)


def expected_releases(run, models):
    core_ns = CORE_PS / 1000.0
    arrival = {}
    for cell in run.cells:
        arrival[cell.tag] = min(arrival.get(cell.tag, math.inf), cell.t_end)
    found = {}
    for index, slice_model in enumerate(models):
        for release in slice_model.releases:
            cell = release.cell
            identity = (cell.conn, cell.seq, cell.tag)
            record = found.setdefault(
                identity, {"due": release.due, "seen": set(), "latest": 0.0, "late": False, "burst": cell.burst}
            )
            record["seen"].add(index)
            record["latest"] = max(record["latest"], release.t_decision)
            record["late"] = record["late"] or release.late
    records = []
    for (conn, seq, tag), record in found.items():
        due = record["due"]
        lower = run.time_of(due) + DUE_TO_WORD_CYCLES * core_ns
        upper = record["latest"] + (OUTPUT_CYCLES + 2) * core_ns + RELEASE_MARGIN_NS
        upper = max(upper, arrival[tag] + ARRIVAL_TO_WORD_NS + RELEASE_MARGIN_NS)
        if tag in run.parked:
            lower = max(lower, run.parked[tag][0] + DUE_TO_WORD_CYCLES * core_ns)
        flags = 0
        if len(record["seen"]) != len(models):
            flags |= EXPECT_OPTIONAL
        if record["burst"]:
            flags |= EXPECT_BURST
        if not record["late"]:
            flags |= EXPECT_ONTIME
        records.append([due, conn, seq, tag, lower, upper, flags])
    records.sort(key=lambda record: (record[0], record[1], record[2]))

    # the order among equal due times is free, so each of them may leave as late as the last of them
    last_of_due = {}
    for record in records:
        last_of_due[record[0]] = max(last_of_due.get(record[0], 0.0), record[5])
    for record in records:
        record[5] = last_of_due[record[0]]

    # a cell can leave one slot after its predecessor, however late that one may leave
    latest = {}
    for record in records:
        previous = latest.get(record[1])
        if previous is not None:
            record[5] = max(record[5], previous + 2 * core_ns)
        latest[record[1]] = record[5]
    return [tuple(record) for record in records]


def standard_terms():
    checks = []
    for name, number in COUNTERS.items():
        checks.append((name, {number: 1}))
    for link in range(model.LINKS):
        checks.append((f"credits{link}", {model.QUANTITY_CREDIT0 + link: 1}))
    checks.append(("words", {model.QUANTITY_WORDS: 1}))
    checks.append(("accepted total", {COUNTERS[f"accepted{link}"]: 1 for link in range(model.LINKS)}))
    for link in range(model.LINKS):
        checks.append(
            (f"credits{link} + link_discard{link} - sent{link}",
             {model.QUANTITY_CREDIT0 + link: 1, COUNTERS[f"link_discard{link}"]: 1, model.QUANTITY_SENT0 + link: -1})
        )
    for link in range(model.LINKS):
        checks.append((f"sent{link}", {model.QUANTITY_SENT0 + link: 1}))
    return checks


# counts that follow the phase of the decision slots against the timebase: the cells concerned change between the
# model's variants while their number hardly does, so these take the variants' totals with a margin
PHASE_BOUND = {COUNTERS["late_release"]: (5, 5, 0.15), COUNTERS["rescue"]: (0, 1, 0.0)}


def variant_totals(run, models, t_ns, terms):
    counter_start = core_reset_before(run, t_ns)
    totals = []
    for slice_model in models:
        total = 0
        extra = 0
        for key, quantity, amount, t in slice_model.attribution.charges:
            if quantity in terms and t < t_ns + SNAPSHOT_WINDOW_NS and (quantity >= 32 or t >= counter_start):
                if t < t_ns:
                    total += terms[quantity] * amount
                else:
                    extra += terms[quantity] * amount
        totals.append(total)
        totals.append(total + extra)
    return min(totals), max(totals)


def evaluate(run):
    walk_late = walk_lateness(run)
    models = [simulate(run, *variant, walk_late=walk_late) for variant in VARIANTS]
    models += [simulate(run, *variant, walk_late=walk_late, drain=True) for variant in DRAINING]
    if run.enables:
        models += [simulate(run, "high", 0, 0, early, share, walk_late) for share in ENABLE_SHARES for early in (0.0, 1.0)]
    releases = expected_releases(run, models)
    checks = []
    for t_ns, group in run.checkpoints:
        if group in run.group_checks:
            for label, terms, below, above in run.group_checks[group]:
                low, high = quantity_range(run, models, t_ns, terms)
                checks.append((group, label, terms, low + below, high + above))
            continue
        for label, terms in standard_terms() + run.extra_checks:
            low, high = quantity_range(run, models, t_ns, terms)
            if len(terms) == 1 and list(terms)[0] in PHASE_BOUND:
                below, above, share = PHASE_BOUND[list(terms)[0]]
                least, most = variant_totals(run, models, t_ns, terms)
                low = max(low, int(math.floor(least - below - share * least)))
                high = min(high, int(math.ceil(most + above + share * most)))
            checks.append((group, label, terms, low, high))
        for label, terms in run.total_checks.get(group, []):
            low, high = variant_totals(run, models, t_ns, terms)
            checks.append((group, label, terms, low, high))
    return models, releases, checks


# files

HEADER = "// generated by model/gen_cases.py from the reference model in model/ers_model.py; do not edit\n"


def words(*fields):
    return "".join(f"{field & 0xFFFFFFFF:08x}" for field in fields)


def write_file(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(HEADER)
        for line in lines:
            handle.write(line + "\n")


def quantity_masks(terms):
    positive = 0
    negative = 0
    for quantity, weight in terms.items():
        if weight == 1:
            positive |= 1 << quantity
        elif weight == -1:
            negative |= 1 << quantity
        else:
            raise ValueError("a check weighs each quantity by +1 or -1")
    return positive, negative


def write_run(run, root):
    models, releases, checks = evaluate(run)
    folder = os.path.join(root, run.name)
    os.makedirs(folder, exist_ok=True)

    cell_lines = []
    for cell in sorted(run.cells, key=lambda item: (item.link, item.start_cycle)):
        second = (cell.link << 30) | (cell.conn << 16) | cell.seq
        third = ((cell.flags & 0xFF) << 24) | (cell.timestamp % model.TIME_MOD)
        cell_lines.append(words(cell.start_cycle, second, third, cell.tag))

    expect_lines = []
    for due, conn, seq, tag, lower, upper, flags in releases:
        group = 0
        if tag in run.backlog:
            flags |= EXPECT_BACKLOG
        if tag in run.prompt:
            flags |= EXPECT_PROMPT
        if tag in run.macro_bound:
            upper = max(upper, run.macro_bound[tag])
        if tag in run.prompt or tag in run.jittered:
            # the testbench times these cells from the timebase it drives, which can lead or trail the model's
            lower -= PROMPT_SLACK_NS
            upper += PROMPT_SLACK_NS
        for index, (start, end) in enumerate(run.sorted_groups):
            if start <= due % model.TIME_MOD <= end or start <= due <= end:
                group = index + 1
                flags |= EXPECT_SORTED
        expect_lines.append(
            words(conn, seq, tag, due % model.TIME_MOD, int(lower * 1000), int(math.ceil(upper * 1000)), flags, group)
        )

    ring_lines = []
    for t_ns, kind, flags, addr, data, mask, expect in run.ring:
        if kind == RING_TABLE_CHECK and data == -1:
            finals = {slice_model.table_word(addr) for slice_model in models}
            data = models[0].table_word(addr)
            if len(finals) > 1:
                mask &= ~(ENTRY_EXPECTED | ENTRY_ADVANCE)
        ring_lines.append(
            words(t_ns, (kind << 24) | (flags << 16) | addr, data >> 32, data, mask >> 32, mask, expect >> 32, expect)
        )
    ring_lines.append(words(0, RING_END << 24, 0, 0, 0, 0, 0, 0))

    timed_lines = []
    for _, when, kind, (first, second) in sorted(run.timed, key=lambda item: item[0]):
        timed_lines.append(words(when, kind, first, second))

    check_lines = []
    text_lines = []
    for index, (group, label, terms, low, high) in enumerate(checks):
        positive, negative = quantity_masks(terms)
        check_lines.append(words(positive >> 32, positive, negative >> 32, negative, low, high, group, index))
        text_lines.append(f"{index} group {group} {label}: {low} to {high}")

    watchdog = run.end_ns + 20000.0
    params = [
        1,
        len(cell_lines),
        len(expect_lines),
        len(ring_lines),
        len(timed_lines),
        len(check_lines),
        int(run.end_ns),
        int(watchdog),
        *LINK_PS,
        *LINK_PHASE_PS,
        run.timebase_start,
        run.figures,
        int(run.traffic_ns),
        CORE_PS,
        run.power_on_ps,
        0 if run.link_pins_ps is None else 1,
        *(run.link_pins_ps or (0,) * model.LINKS),
        run.pin_edge,
        run.backlog_slots,
    ]
    write_file(folder, "params.hex", [f"{value & 0xFFFFFFFF:08x}" for value in params])
    write_file(folder, "cells.hex", cell_lines or [words(0, 0, 0, 0)])
    write_file(folder, "expect.hex", expect_lines or [words(0, 0, 0, 0, 0, 0, 0, 0)])
    write_file(folder, "ring.hex", ring_lines)
    write_file(folder, "timed.hex", timed_lines or [words(0, 0, 0, 0)])
    write_file(folder, "checks.hex", check_lines or [words(0, 0, 0, 0, 0, 0, 0, 0)])
    summary = [f"run {run.name}: {len(run.cells)} cells, {len(releases)} releases, {len(run.ring)} ring operations"]
    summary += run.notes
    summary += text_lines
    with open(os.path.join(folder, "checks.txt"), "w") as handle:
        handle.write("# " + HEADER[3:])
        handle.write("\n".join(summary) + "\n")
    return models, releases, checks


# traffic helpers

def windows(connections, size, base=0, offset=600, expected=0):
    """Table entries with aligned windows laid one after another."""
    entries = []
    log_size = size.bit_length() - 1
    for index, conn in enumerate(connections):
        off = offset[index] if isinstance(offset, (list, tuple)) else offset
        start = expected[index] if isinstance(expected, (list, tuple)) else expected
        entries.append((conn, Entry(1, base + index * size, log_size, start % model.SEQ_MOD, off)))
    return entries


def spray(run, entries, t_start, t_stop, latency, copies=0.0, links=range(model.LINKS), weights=None, pattern=None,
          flags=0):
    """Line-rate traffic: every cycle slot of each link carries a cell, sprayed over the planes.

    latency gives each copy's fabric delay as (base per plane, jitter). A share `copies` of the slots
    carries a multicast copy of a cell that another link carries within 10 ns."""
    conns = [conn for conn, _ in entries]
    offsets = {conn: entry.offset for conn, entry in entries}
    slots = []
    for link in links:
        cycle = max(run.link_cycle_at(link, t_start), run.next_cycle[link])
        while run.link_ns(link, cycle + model.CELL_BEATS) <= t_stop:
            slots.append((link, cycle))
            cycle += model.CELL_BEATS
    originals = []
    placed = []
    for link, cycle in slots:
        t_end = model.cell_end_time(LINK_PS[link] / 1000.0, MODEL_PHASE_PS[link] / 1000.0, cycle)
        is_copy = run.rng.random() < copies
        placed.append([link, cycle, t_end, is_copy, None])
    for item in placed:
        if item[3]:
            continue
        link, cycle, t_end = item[0], item[1], item[2]
        base, jitter = latency
        delay = base[link] + run.rng.uniform(0, jitter)
        if pattern is not None:
            conn = pattern(run, link, cycle)
        elif weights is not None:
            conn = run.rng.choices(conns, weights)[0]
        else:
            conn = run.rng.choice(conns)
        ingress = t_end - delay
        record = {"conn": conn, "ts": run.T(ingress), "tag": run.new_tag(), "t_end": t_end}
        item[4] = record
        originals.append((item, record))
    for item in placed:
        if not item[3]:
            continue
        link, t_end = item[0], item[2]
        near = [record for other, record in originals if other[0] != link and abs(other[2] - t_end) <= 10.0]
        if not near:
            item[3] = False
            continue
        item[4] = run.rng.choice(near)
    last = {}
    by_conn = {}
    for _, record in originals:
        by_conn.setdefault(record["conn"], []).append(record)
    expected = {conn: entry.expected for conn, entry in entries}
    for conn, records in by_conn.items():
        records.sort(key=lambda record: (record["ts"], record["t_end"]))
        previous = run.last_timestamp.get(conn, -(1 << 30))
        seq = run.next_seq.get(conn, expected[conn])
        for record in records:
            if record["ts"] <= previous:
                record["ts"] = previous + 1
            previous = record["ts"]
            record["seq"] = seq
            seq += 1
        run.last_timestamp[conn] = previous
        run.next_seq[conn] = seq
        last[conn] = seq
    sent = []
    for link, cycle, t_end, is_copy, record in placed:
        if record is None:
            continue
        if record["ts"] + offsets[record["conn"]] - run.T(t_end) < 40 and not is_copy:
            run.notes.append(f"note: cell {record['conn']}/{record['seq']} has little slack")
        sent.append(run.send(link, cycle, record["conn"], record["seq"], record["ts"], tag=record["tag"], flags=flags))
    return sent


def burst(run, conns, t_due, links=range(model.LINKS), lead=300.0, spacing=1, mark=True):
    """Cells of conns, due within a few ns of t_due (timebase), sent ahead of it over the links."""
    sent = []
    link_list = list(links)
    t_send = run.time_of(t_due) - lead
    for index, conn in enumerate(conns):
        link = link_list[index % len(link_list)]
        timestamp = t_due - run.entries[conn].offset + (spacing * run.burst_index.get(conn, 0))
        run.burst_index[conn] = run.burst_index.get(conn, 0) + 1
        if timestamp <= run.last_timestamp.get(conn, -(1 << 30)):
            raise ValueError(f"{run.name}: burst timestamp of {conn} goes back")
        run.last_timestamp[conn] = timestamp
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + 1
        sent.append(run.send_at(link, t_send, conn, seq, timestamp, burst=mark))
    return sent


def pin_links(run, epoch_us):
    """The links' first rising edges after the epoch and the count of core edges before it, even or odd, as the
    free-running testbench clocks had them at an epoch of epoch_us, so that the run keeps those phases against
    the core clock, its two-cycle slots and the timebase however long its configuration takes."""
    edges = math.ceil(epoch_us * 1000000 / CORE_PS)
    epoch_ps = edges * CORE_PS
    run.pin_edge = edges % 2
    pins = []
    for link in range(model.LINKS):
        # the testbench takes the first edge whose cycle, a quarter period ahead of it, starts after the epoch
        quarter = LINK_PS[link] // 4
        pins.append(quarter + (LINK_PHASE_PS[link] - epoch_ps - quarter) % LINK_PS[link])
    run.link_pins_ps = tuple(pins)
    run.notes.append(f"phases of an epoch at {epoch_us} us: first link edges {run.link_pins_ps} ps after it, "
                     f"{'odd' if run.pin_edge else 'even'} core edge")


# runs

PLANE_DELAY = ((80.0, 120.0, 160.0, 200.0), 150.0)


def send_ending(run, link, t_end, conn, timestamp, seq=None, **options):
    """Sends a cell on link so that its last beat ends at t_end or just after it."""
    period = LINK_PS[link] / 1000.0
    wanted = run.link_cycle_at(link, t_end - (model.CELL_BEATS - 0.5) * period)
    cycle = max(wanted, run.next_cycle[link])
    if cycle - wanted > options.pop("slip", 12):
        raise ValueError(f"{run.name}: link {link} is busy {cycle - wanted} cycles past {t_end:.0f} ns")
    if seq is None:
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + 1
    untracked = options.pop("untracked", False)
    if timestamp <= run.last_timestamp.get(conn, -(1 << 30)) and not options.pop("backwards", False) and not untracked:
        raise ValueError(f"{run.name}: timestamp of conn {conn} goes back")
    options.pop("backwards", None)
    if not untracked:
        run.last_timestamp[conn] = max(timestamp, run.last_timestamp.get(conn, -(1 << 30)))
    return run.send(link, cycle, conn, seq, timestamp, **options)


def in_step(run, conns, t_start, periods, offset):
    """Line-rate cells of conns in step, due 2.5 ns apart: the n-th cell is of conns[n % len(conns)], so every
    connection sends one cell in each sequence period of len(conns) / 0.4 ns. A cell's last beat ends when the
    timebase shows its timestamp."""
    due0 = run.T(t_start) + offset
    for index in range(len(conns) * periods):
        due = due0 + (5 * index) // 2
        send_ending(run, index % model.LINKS, run.time_of(due - offset), conns[index % len(conns)], due - offset,
                    slip=40)


def quiet_after(run, margin=300.0):
    """A time after every cell sent so far has left."""
    latest = 0.0
    for cell in run.cells:
        latest = max(latest, cell.t_end)
        if not cell.enabled or cell.flags & (CELL_FRAME | CELL_TRUNCATE | CELL_BAD_CRC):
            continue
        due = cell.timestamp + cell.offset
        if due - run.T(cell.t_end) <= model.EARLY_LIMIT_NS:
            latest = max(latest, run.time_of(due))
    return latest + margin


def finish(run, t_ns=None, wait=True):
    run.checkpoint(quiet_after(run) if t_ns is None else t_ns, wait)
    run.end_ns = run.ring_clock_ns + 300.0
    return run


def run_workload():
    run = Run("workload", 1, timebase_start=0xFFF000)
    conns = [3, 17, 64, 130, 255, 256, 513, 640, 777, 901, 1000, 1023]
    offsets = [500 + 25 * index for index in range(len(conns))]
    starts = [65500 + 7 * index for index in range(len(conns))]
    entries = windows(conns, 64, offset=offsets, expected=starts)
    start = run.startup(entries)
    stop = start + 3000.0
    spray(run, entries, start, stop, PLANE_DELAY, copies=0.1, flags=CELL_MEASURED)
    due = run.T(stop) + 1200
    for _ in range(4):
        burst(run, conns + conns[:4], due, lead=400.0)
    run.figures = FIGURE_WORKLOAD | FIGURE_BURST
    run.notes.append("line rate on every link with out-of-order spraying and 10% multicast copies")
    run.notes.append("a burst of 64 cells due within 4 ns measures the playout interval")
    return finish(run)


def unordered_sort(run, conns, first=28, second=19, count=31):
    """Near-queue entries of which none is in order, each its connection's next cell but one, made eligible
    together by a timebase step of 40 ns under a held timebase, so that the pick chooses among entries that it
    does not prefer. Each leaves once with one missing number, in an order that is free. Entries are taken in
    arrival order, and entry `first` is due just before entry `second`, with eligible entries behind them."""
    t_hold = quiet_after(run, 200.0)
    value = run.T(t_hold)
    value += (-value) % 16
    t_hold = run.time_of(value)
    run.hold_timebase(t_hold, value)
    order = [entry for entry in range(count) if entry not in (first, second)]
    run.rng.shuffle(order)
    rank = 2 * count // 3
    order[rank:rank] = [first, second]
    lead = {entry: position + 1 for position, entry in enumerate(order)}
    for index in range(count):
        conn = conns[index]
        seq = run.next_seq[conn] + 1
        run.next_seq[conn] = seq + 1
        send_ending(run, index % 4, t_hold + 40.0 + 10.0 * index, conn,
                    value + lead[index] - run.entries[conn].offset, seq=seq)
    run.run_timebase(t_hold + 40.0 + 10.0 * count + 100.0, value + 40)
    run.notes.append(f"{count} near-queue entries, none of them in order, made eligible at once by a timebase step")


def stepped_entries(run, conns, later=0.0):
    """31 entries of distinct due times and one tie wait in the near queue under a held timebase, until a step
    of 40 ns makes them eligible at once."""
    t_hold = quiet_after(run, 200.0 + later)
    value = run.T(t_hold)
    value += (-value) % 16
    t_hold = run.time_of(value)
    run.hold_timebase(t_hold, value)
    run.sorted_groups.append((value + 1, value + 31))
    order = list(range(1, 32)) + [1]
    run.rng.shuffle(order)
    for index, lead in enumerate(order):
        conn = conns[index]
        send_ending(run, index % 4, t_hold + 40.0 + 10.0 * (index // 4), conn, value + lead - 500)
    t_jump = t_hold + 200.0
    run.run_timebase(t_jump, value + 40)
    run.notes.append("32 near-queue entries made eligible at once by a timebase step of 40 ns")


def run_burst():
    run = Run("burst", 2, timebase_start=0x3FFC00)
    conns = list(range(32))
    entries = windows(conns, 8, offset=500, expected=[index % 8 for index in range(32)])
    entries += windows(range(32, 96), 8, base=256, offset=500, expected=5)
    backlog_conns, more = backlog_entries()
    woken, rescued, other, pair = rescue_pair_entries()
    run.startup(entries + more + pair)
    pin_links(run, 44)

    # two bursts of 64 cells, each due within 1 ns, 100 ns apart
    first = run.T(1500.0)
    for due in (first, first + 100):
        burst(run, conns + conns, due, lead=350.0)

    stepped_entries(run, conns)

    # a full near queue of waiting entries, whose expected cells arrive late, under a held timebase: five
    # connections of 8-slot windows each hold the 7 cells after their missing expected one
    rescue_conns = conns[:5]
    t_hold = quiet_after(run, 200.0)
    value = run.T(t_hold)
    value += (-value) % 16
    t_hold = run.time_of(value)
    run.hold_timebase(t_hold, value)
    expected_seq = {conn: run.next_seq[conn] for conn in rescue_conns}
    for conn in rescue_conns:
        run.next_seq[conn] += 1
    for index in range(35):
        conn = rescue_conns[index % 5]
        send_ending(run, index % 4, t_hold + 30.0 + 10.0 * (index // 4), conn, value + 1 + index // 5 - 500)
    t_late = t_hold + 200.0
    for index, conn in enumerate(rescue_conns):
        send_ending(run, index % 4, t_late + 10.0 * (index // 4), conn, value - 5 + index - 500,
                    seq=expected_seq[conn], backwards=True)
    run.run_timebase(t_late + 100.0, value)
    run.notes.append("a full near queue of waiting entries released by the rescue")
    unordered_sort(run, conns)

    # the step once more, 112 ns further on, at other phases of the links against the pick
    stepped_entries(run, conns, 112.0)
    release_meets_query(run, conns[31])
    one_bank_bins(run, list(range(32, 96)), 5)
    backlog(run, backlog_conns)
    rescue_pair(run, woken, rescued, other)
    return finish(run)


def rescue_pair_entries():
    woken, rescued, other = 96, 97, 98
    entries = windows([woken], 32, base=768, offset=500) + windows([rescued], 8, base=800, offset=500)
    return woken, rescued, other, entries + windows([other], 32, base=832, offset=500)


def rescue_pair(run, woken, rescued, other):
    """Two rescues in a row beside the waiting entries of two other connections.

    The near queue fills under a held timebase with number 2 of `rescued`, due first, and numbers 1 to 16 of
    `woken` and 1 to 15 of `other`, due in turn a nanosecond apart, so that no two entries of one connection are
    decided in a row. Numbers 0 and 1 of `rescued` and number 0 of the others arrive after the queue is full.
    Every entry waits, the first rescue releases number 0 of `rescued`, and its number 2 waits again for the
    second rescue. Only then are entries freed.

    `woken` is the first connection of the section to reach the near queue, so that it takes the lowest cache
    entry, and the slot of its number 0 stays held until the end. While the pick is held for a rescue, the
    release step's decision registers point at that entry and slot, and a wake taken from them in the rescue's
    query cycle would cost a slot for each of its entries before the second rescue."""
    t_hold = quiet_after(run, 200.0)
    value = run.T(t_hold)
    value += (-value) % 16
    t_hold = run.time_of(value)
    run.hold_timebase(t_hold, value)
    woken_first = run.next_seq[woken]
    other_first = run.next_seq[other]
    rescued_first = run.next_seq[rescued]
    early = [(woken, woken_first + 1 + index, value + 2 + 2 * index) for index in range(16)]
    early += [(other, other_first + 1 + index, value + 3 + 2 * index) for index in range(15)]
    early[4:4] = [(rescued, rescued_first + 2, value + 1)]
    for index, (conn, seq, due) in enumerate(early):
        send_ending(run, index % 4, t_hold + 30.0 + 10.0 * (index // 4), conn, due - run.entries[conn].offset,
                    seq=seq)
    late = [(rescued, rescued_first, value - 6), (rescued, rescued_first + 1, value - 5),
            (woken, woken_first, value - 4), (other, other_first, value - 3)]
    t_late = t_hold + 200.0
    for index, (conn, seq, due) in enumerate(late):
        send_ending(run, index, t_late, conn, due - run.entries[conn].offset, seq=seq, backwards=True)
    run.next_seq[woken] = woken_first + 17
    run.next_seq[other] = other_first + 16
    run.next_seq[rescued] = rescued_first + 3
    run.run_timebase(t_late + 100.0, value)
    run.notes.append(f"conn {rescued} rescued twice beside the waiting entries of conns {woken} and {other}")


def one_bank_bins(run, conns, bank):
    """Two fine bins of one bank, 32 cells due in each, two to a nanosecond.

    The connections' windows start on a multiple of eight and each sends its number in the bank, so every cell
    lies in one bank. The cells are stored one every 5 ns, from 400 to 85 ns before the first bin's period. That
    bin is the 15th fine bin of its coarse bin, so the walk of the coarse bin has been enabled before the first
    store and no cell is walked. At that rate a store to a list that holds cells always finds a free fixup, and
    both lists keep store order."""
    t_start = quiet_after(run, 100.0) + 300.0
    coarse_ns = 16 * model.FINE_BIN_NS
    first = run.T(t_start) + 400
    first += (224 - first % coarse_ns) % coarse_ns
    for index, conn in enumerate(conns):
        if run.next_seq[conn] % model.NUM_BANKS != bank:
            raise ValueError(f"{run.name}: conn {conn} is not in bank {bank}")
        due = first + model.FINE_BIN_NS * (index // 32) + (index % 32) // 2
        send_ending(run, index % model.LINKS, run.time_of(first) - 400.0 + 5.0 * index, conn,
                    due - run.entries[conn].offset, slip=40)
    run.notes.append(f"two fine bins of bank {bank}, 32 cells due in each")


def release_meets_query(run, conn):
    """A window's only cell is released in the slot of the classifier's query for a cell beyond the window, which
    is dropped as beyond, and the connection's next cell finds the window empty and restarts it.

    The beyond cell ends 8 ns before the timebase shows the due time, which at this run's pinned phases puts its
    query (classifier cycle 5) in the cycle of the release step's update, and a nanosecond later in the slot
    after it."""
    t_send = quiet_after(run, 100.0)
    offset = run.entries[conn].offset
    due = run.T(t_send + 200.0)
    send_ending(run, 0, t_send, conn, due - offset)
    beyond = run.next_seq[conn] + 29
    query = send_ending(run, 0, run.time_of(due) - 8.0, conn, due + 100 - offset, seq=beyond)
    run.meets_release.add(query.tag)
    send_ending(run, 0, run.time_of(due) + 100.0, conn, due + 200 - offset, seq=beyond + 1)
    run.next_seq[conn] = beyond + 2
    run.notes.append(f"conn {conn}: its window's last cell released in the slot of the query for seq {beyond}")


def run_duplicates():
    run = Run("duplicates", 3, timebase_start=0x001000)
    conns = list(range(100, 118))
    entries = windows(conns, 32, offset=600) + windows([ROW_CONN], 8, base=1352, offset=600)
    start = run.startup(entries)
    pin_links(run, 9.7)

    # copies 0 to 10 ns apart on two links, and on one link 10 ns apart
    t = start
    for index in range(66):
        conn = conns[index % 8]
        spacing = index % 11
        first = index % 4
        second = (first + 1 + (index // 4) % 3) % 4 if index % 6 else first
        timestamp = run.T(t) - 100
        cell = send_ending(run, first, t, conn, timestamp)
        send_ending(run, second, cell.t_end + (spacing if second != first else 10), conn, timestamp, seq=cell.seq,
                    tag=cell.tag, backwards=True)
        t += 25.0

    # copies that arrive after the cell was released, some at its release
    copies = []
    for index in range(16):
        conn = conns[8 + index % 4]
        timestamp = run.T(t) - 100
        cell = send_ending(run, index % 4, t, conn, timestamp)
        due_time = run.time_of(timestamp + 600)
        copies.append((due_time + (index % 8) * 6 - 6, (index + 2) % 4, cell))
        t += 25.0
    for t_copy, link, cell in sorted(copies, key=lambda item: item[0]):
        send_ending(run, link, t_copy, cell.conn, cell.timestamp, seq=cell.seq, tag=cell.tag, backwards=True)

    # the expected cell still in flight when its successor falls due
    t = quiet_after(run, 100.0)
    late_ones = []
    restarted = conns[0]
    for index in range(36):
        conn = conns[12 + index % 6]
        due = run.T(t) + 700
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + 2
        send_ending(run, index % 4, t, conn, due - 600, seq=seq + 1)
        late_ones.append((run.time_of(due) - 12.0 + 0.5 * index, (index + 1) % 4, conn, due - 601, seq))

        # Meanwhile, on the link that is idle, a cell is released, a cell half the numbers away restarts the
        # empty connection behind it, and a late copy of the first then lies beyond the new window. The copy is
        # due already, so it must be dropped and must not restart the connection again.
        t_free = t + 8.5
        if index == 2:
            first = send_ending(run, (index + 2) % 4, t_free, restarted, run.T(t_free) - 500)
        elif index == 10:
            seq = (first.seq + model.SEQ_MOD // 2 + 1) % model.SEQ_MOD
            send_ending(run, (index + 2) % 4, t_free, restarted, run.T(t_free) - 540, seq=seq)
            run.next_seq[restarted] = seq + 1
        elif index == 18:
            send_ending(run, (index + 2) % 4, t_free, restarted, first.timestamp, seq=first.seq, tag=first.tag,
                        backwards=True)
        t += 17.0
    for t_late, link, conn, timestamp, seq in sorted(late_ones):
        send_ending(run, link, t_late, conn, timestamp, seq=seq, backwards=True)
    run.extra_checks.append(("released + missing over the cells", {COUNTERS["released"]: 1, COUNTERS["missing"]: 1}))
    run.extra_checks.append(("missing - drop_late", {COUNTERS["missing"]: 1, COUNTERS["drop_late"]: -1}))
    run.notes.append("multicast copies 0 to 10 ns apart, copies after the release, expected cell in flight")
    high_window(run)
    row_copies(run, ROW_CONN)
    expected_meets_skip(run, conns)
    return finish(run)


def run_late():
    run = Run("late", 4, timebase_start=0x7FFF00)
    early = list(range(200, 208))
    line = list(range(300, 306))
    rescue_conns = [400, 401]
    entries = windows(early, 16, offset=300) + windows(line, 64, base=256, offset=1600)
    entries += windows(rescue_conns, 32, base=768, offset=400)
    start = run.startup(entries)

    # line-rate coarse bins of about 102 cells each, held 1.5 us
    t_line = start + 200.0
    pattern = lambda run, link, cycle: line[(cycle // 10 + link) % len(line)]
    spray(run, [(conn, run.entries[conn]) for conn in line], t_line, t_line + 800.0, ((50.0, 50.0, 50.0, 50.0), 30.0),
          pattern=pattern)

    # arrivals from 40 ns before their due time to 40 ns after it
    spans = [40, 35, 30, 25, 20, 18, 16, 14, 12, 10, 8, 6, 4, 2, 0, -2, -4, -8, -16, -24, -40]
    t_due = run.T(start + 2000.0)
    for index in range(104):
        conn = early[index % 8]
        lead = spans[index % len(spans)] if index < 2 * len(spans) else run.rng.uniform(-40.0, 40.0)
        due = t_due + 30 * index + run.rng.randrange(16)
        send_ending(run, index % 4, run.time_of(due) - lead, conn, due - 300)

    # a full near queue of waiting entries, whose expected cells arrive late, under a held timebase
    t_hold = quiet_after(run, 200.0)
    value = run.T(t_hold)
    value += (-value) % 16
    t_hold = run.time_of(value)
    run.hold_timebase(t_hold, value)
    expected_seq = {conn: run.next_seq[conn] for conn in rescue_conns}
    for conn in rescue_conns:
        run.next_seq[conn] += 1
    for index in range(32):
        conn = rescue_conns[index % 2]
        send_ending(run, index % 4, t_hold + 30.0 + 10.0 * (index // 4), conn, value + 1 + index // 2 - 400)
    t_late = t_hold + 200.0
    for index, conn in enumerate(rescue_conns):
        send_ending(run, index, t_late, conn, value - 3 + index - 400, seq=expected_seq[conn], backwards=True)
    run.run_timebase(t_late + 100.0, value)

    # A forward step of the timebase by 30 us over an empty wheel. F needs about 2.5 us to catch up, and C stops
    # some 46 bins on, at the park bin of the first cell stored, until F has reached it. The cells stored in the
    # first 400 ns thus lie over 63 coarse bins past C, and the walk of their park bin parks them again. They are
    # stored at line rate, 2.4 us ahead of the timebase, and fall due from 4 us after the step, 20 in each bank.
    # The probes are due 700 ns before them, and find no free near-queue entry if parked cells enter it early.
    t_step = quiet_after(run, 200.0)
    step = run.T(t_step) + 30000
    run.run_timebase(t_step, step)
    for index in range(160):
        t_send = t_step + 10.0 + 2.5 * index
        send_ending(run, index % 4, t_send, line[index % len(line)], run.T(t_send) + 2400, slip=40)
    t_probe = run.time_of(step + 3000)
    for index in range(16):
        conn = early[index % 8]
        send_ending(run, index % 4, t_probe + 10.0 * index, conn, run.T(t_probe + 10.0 * index))
    run.notes.append("late arrivals, line-rate coarse bins, and a full near queue of waiting entries")
    run.notes.append("a forward step of the timebase by 30 us, with cells parked beyond a coarse turn")

    walk_last = late_step(run, early)
    due_now_appends(run, line[:4])
    return finish(run, max(quiet_after(run), walk_last + 600.0))


def late_step(run, early, step_ns=3000):
    """A forward step of the timebase, then 40 cells due in the timebase's own coarse period, which the insert rule
    parks in bin C-1 and the walk of that bin releases a coarse turn later.

    The step leaves the timebase 40 ns before the end of a coarse period, and C stands one period ahead of it once
    the timebase has entered the next. The cells are stored at line rate from 60 ns after the step. F moves by at
    most one bin in two cycles, so it stays more than 30 fine periods behind their due times at the latest store
    that the latencies allow, and none of them fits a fine bin. The park bin comes under C again 32 coarse periods
    on, and its walk starts 208 to 240 ns before that period."""
    core_ns = CORE_PS / 1000.0
    coarse_ns = model.FINE_BIN_NS * 16
    t_step = quiet_after(run, 200.0)
    fine_before = (run.T(t_step) + 1) // model.FINE_BIN_NS + 2
    value = run.T(t_step) + step_ns
    value += coarse_ns - 40 - value % coarse_ns
    run.run_timebase(t_step, value)
    period = (value + 40) // coarse_ns
    cells = []
    for index in range(40):
        conn = early[index % 8]
        due = period * coarse_ns + 156 + 2 * index
        cells.append(send_ending(run, index % 4, t_step + 60.0 + 2.5 * index, conn, due - run.entries[conn].offset,
                                 slip=40))

    # the insert rule at the earliest and latest store of each cell
    t_settled = run.time_of(period * coarse_ns) + 8 * core_ns
    banks = {}
    for cell in cells:
        store_first = cell.t_end + Timing.classify_ns[0] + Timing.write_ns[0]
        store_last = cell.t_end + Timing.classify_ns[1] + Timing.classify_jitter_ns + Timing.write_ns[1]
        due = cell.timestamp + cell.offset
        fine = min(run.T(store_last) // model.FINE_BIN_NS + 2,
                   fine_before + math.ceil((store_last - t_step) / (2 * core_ns)))
        if store_first < t_settled or run.T(store_last) // coarse_ns != period or (due >> 4) - fine <= 30:
            raise ValueError(f"{run.name}: cell {cell.conn}/{cell.seq} of the step section may not be parked")
        bank = run.entries[cell.conn].slot(cell.seq) % model.NUM_BANKS
        banks[bank] = banks.get(bank, 0) + 1
    walk_bin = period + model.COARSE_BINS
    walk_first = run.time_of(walk_bin * coarse_ns - model.WALK_START_NS[1])
    walk_last = run.time_of(walk_bin * coarse_ns - model.WALK_START_NS[0])
    for cell in cells:
        bank = run.entries[cell.conn].slot(cell.seq) % model.NUM_BANKS
        steps = banks[bank] * model.WALK_STEP_CYCLES * core_ns
        run.parked[cell.tag] = (walk_first, walk_last + steps)
    run.notes.append(f"a forward step of the timebase by {step_ns / 1000:g} us, with 40 cells parked in bin C-1 and "
                     "released a coarse turn late")
    return walk_last


def run_macro():
    run = Run("macro", 5, timebase_start=0x123400)
    conns = [4 * index for index in range(36)]
    pair = [900, 904]
    entries = windows(conns, 16, offset=700) + windows(pair, 128, base=768, offset=700)
    restart_conns, one_macro, wide, more = restart_entries()
    start = run.startup(entries + more + fix_entries())
    pin_links(run, 50)

    # every connection on table macro 0, due times 2.5 ns apart at line rate
    plane = (80.0, 120.0, 160.0, 200.0)
    due0 = run.T(start) + 600
    count = 900
    for index in range(count):
        due = due0 + (5 * index) // 2
        conn = conns[(7 * index) % len(conns)]
        link = index % 4
        send_ending(run, link, run.time_of(due - 700) + plane[link], conn, due - 700, slip=40)

    # two connections of 0.2 cells/ns with 128-slot windows, arriving 520 ns early
    due1 = due0 + (5 * count) // 2 + 700
    for index in range(600):
        due = due1 + (5 * index) // 2
        conn = pair[index % 2]
        link = index % 4
        send_ending(run, link, run.time_of(due) - 520.0 - 2.0 * link, conn, due - 700, slip=40)
    run.notes.append("all traffic on one table macro, then two 0.2 cells/ns connections held 520 ns")
    restarts(run, restart_conns, one_macro, wide)
    finish(run)
    return restarts_and_fixes(run, one_macro, wide)


def high_window(run, high=30):
    """A 256-slot window over the top 32 rows of every bank: a window-empty test that rests on one row, then every
    slot held at once."""
    # configured once the traffic before has left, since a power-up entry's window may hold its cells
    run.wait_until(max(quiet_after(run, 50.0), run.ring_clock_ns))
    entry = Entry(1, model.SLOTS - 256, 8, 240, 1500)
    run.entries[high] = entry.copy()
    run.next_seq[high] = entry.expected
    run.configure(high, entry)
    offset = entry.offset
    t = run.ring_clock_ns + 100.0

    # one held cell in row 254 (slots 2032 to 2039) and a cell beyond the window, which must be dropped
    held = send_ending(run, 0, t, high, run.T(t) + 400 - offset)
    send_ending(run, 1, t + 30.0, high, run.T(t + 30.0) + 400 - offset, seq=held.seq + 256 + 8)

    # every slot of the window held at once, then copies of the last 16 cells, in rows 252 and 253
    t = quiet_after(run, 50.0)
    first_due = run.T(t) + 700
    cells = [send_ending(run, index % 4, t + 2.5 * index, high, first_due + 3 * index - offset)
             for index in range(256)]
    for index, cell in enumerate(cells[-16:]):
        send_ending(run, (index + 1) % 4, t + 650.0 + 2.5 * index, high, cell.timestamp, seq=cell.seq, tag=cell.tag,
                    backwards=True)
    run.notes.append(f"a 256-slot window at slot {entry.base}: a window-empty test on row 254, every slot held and "
                     "duplicates in the top rows")


ROW_CONN = 121


def row_copies(run, conn):
    """Copies of held cells in row 169 of every bank. Numbers 0 and 1 leave first, and the copies of numbers 2 to 7
    arrive 200 ns later, while their cells are still held, so each must be dropped as a duplicate. Row 169 of bank 2
    is tested alone, and that of bank 7 after the release of the same row in banks 0 and 1."""
    t = quiet_after(run, 100.0)
    offset = run.entries[conn].offset
    first_due = run.T(t) + 300
    cells = []
    for index in range(8):
        due = first_due + index + (600 if index >= 2 else 0)
        cells.append(send_ending(run, index % 4, t + 2.5 * index, conn, due - offset))
    t_copy = run.time_of(first_due + 200)
    for index, cell in enumerate(cells[2:]):
        send_ending(run, (index + 1) % 4, t_copy + 2.5 * index, conn, cell.timestamp, seq=cell.seq, tag=cell.tag,
                    backwards=True)
    run.notes.append(f"conn {conn}: copies of six held cells of row 169 after the release of the row's first two")


def expected_meets_skip(run, conns):
    """The expected cell in flight when its successor falls due, with the expected slot in bank 4. In-order cells
    first bring each connection's expected number to 4 mod 8. Then each connection's window holds the next number
    but one alone, and the expected cell ends 12.0 to 7.75 ns before that cell's due time, in steps of 0.25 ns, so
    that in some of them its reservation meets the update of the skip over its slot."""
    t = quiet_after(run, 100.0)
    index = 0
    for conn in conns:
        offset = run.entries[conn].offset
        for _ in range((4 - run.next_seq[conn]) % model.NUM_BANKS):
            t_send = t + 2.5 * index
            send_ending(run, index % 4, t_send, conn, run.T(t_send) + 200 - offset)
            index += 1
    t = quiet_after(run, 100.0)
    late = []
    for index, conn in enumerate(conns):
        offset = run.entries[conn].offset
        due = run.T(t) + 700
        expected = run.next_seq[conn]
        send_ending(run, index % 4, t, conn, due - offset, seq=expected + 1)
        late.append((run.time_of(due) - 12.0 + 0.25 * index, (index + 1) % 4, conn, due - 1 - offset, expected))
        run.next_seq[conn] = expected + 2
        t += 17.0
    for t_late, link, conn, timestamp, seq in sorted(late):
        send_ending(run, link, t_late, conn, timestamp, seq=seq, backwards=True)
    run.notes.append(f"{len(conns)} expected cells in bank 4 in flight when their successors fall due")


def due_now_appends(run, conns):
    """Stores appended to bank 0's due-now lists and to its fine bin 27 in turn, while the cells parked by the step
    before wait for their walk.

    Three cells of conns[0] due in a fine period p = 27 mod 32, 16 periods ahead, fill fine bin 27 of bank 0. A
    burst of 24 cells at line rate follows. Two of every three are of conns[1] and conns[2] in bank 0, due in period
    p - 32 and so 256 ns late, and carry fine index 27 too. The third is of conns[3] in bank 1, due ahead, so that a
    store of another bank comes between two stores to one due-now list. Bank 0's drainer falls behind, and both
    due-now lists take appended stores. The last cell of conns[0], due in period p, is appended to fine bin 27 once
    the late cells have left, and its fixup must link it to the bin's own tail. Each connection's cells lie eight
    numbers apart, in one bank."""
    t = max(quiet_after(run, 200.0), run.ring_clock_ns + 100.0)
    period = run.T(t) // model.FINE_BIN_NS + 1
    period += (11 - period) % 32
    t_start = run.time_of(period * model.FINE_BIN_NS)
    ahead = (period + 16) * model.FINE_BIN_NS
    behind = (period - 16) * model.FINE_BIN_NS
    sends = [(conns[0], t_start + 2.5 * index, ahead + 2 + index) for index in range(3)]
    late = 0
    for index in range(24):
        t_send = t_start + 15.0 + 2.5 * index
        if index % 3 == 2:
            sends.append((conns[3], t_send, ahead + 5 + index))
        else:
            sends.append((conns[1 + late % 2], t_send, behind + 1 + late))
            late += 1
    sends.append((conns[0], t_start + 150.0, ahead + 12))
    for conn, bank in zip(conns, (0, 0, 0, 1)):
        run.next_seq[conn] += (bank - run.next_seq[conn]) % model.NUM_BANKS
    for index, (conn, t_send, due) in enumerate(sends):
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + model.NUM_BANKS
        send_ending(run, index % 4, t_send, conn, due - run.entries[conn].offset, seq=seq)
    run.notes.append("appended stores to both due-now lists of bank 0 and to its fine bin 27 in turn")


def fifo_overflow(run, links, count=8):
    """Links into a core clock of a quarter rate together, with the global enable off: each FIFO overflows, and
    every cell either leaves as a drop with its credit or is cut with one framing error."""
    run.enable(False, run.ring_clock_ns + 100.0)
    t_slow = run.ring_clock_ns + 100.0
    run.core_clock(t_slow, 4000)
    for link in links:
        cycle = run.link_cycle_at(link, t_slow + 20.0)
        for index in range(count):
            run.send(link, cycle + model.CELL_BEATS * index, 0, 100 * link + index, run.T(t_slow) - 100,
                     flags=CELL_UNMODELLED)
    run.core_clock(t_slow + 20.0 + 10.0 * count + 40.0, 0)
    checks = []
    every = {COUNTERS["drop_disabled"]: 1}
    for link in links:
        frame = COUNTERS[f"frame_error{link}"]
        credit = model.QUANTITY_CREDIT0 + link
        sent = model.QUANTITY_SENT0 + link
        every[frame] = 1
        every[sent] = -1
        checks.append((f"sent{link} with the section's cells", {sent: 1}, count, count))
        checks.append((f"frame_error{link} with at least one overflow", {frame: 1}, 1, count))
        checks.append((f"credits{link} + frame_error{link} - sent{link}", {credit: 1, frame: 1, sent: -1}, 0, 0))
    checks.append(("drop_disabled + frame_error - sent over the links", every, 0, 0))
    checks.append(("words", {model.QUANTITY_WORDS: 1}, 0, 0))
    run.checkpoint_only(quiet_after(run), checks)
    run.end_ns = run.ring_clock_ns + 300.0
    run.notes.append("FIFO overflows of every link together with the core clock at 4 ns and the enable off")


# Connections in step put number k of every window of eight or more slots in bank k mod 8, whatever the bases,
# when their starting numbers are equal mod 8, so the cells due in one sequence period (39 / 0.4 = 97.5 ns) all
# come from one bank. With an offset of eight periods and 56 ns, a bank stores the cells of number k + 8 while it
# drains those of number k (48 to 63 ns before their due time) and then plays them out, and every cell is walked.
# With 96 ns a cell is stored 70 to 85 ns before its due time into fine bin F+2 to F+4, which comes under the
# drainer within 40 ns. The walked connections hold nine cells each at a time, so their windows have 16 slots, and
# the direct ones have the smallest windows that the mapping spreads, 8 slots.
STEP_CONNS = 39
STEP_PERIOD_NS = STEP_CONNS / 0.4
DIRECT_OFFSET = 96

# The walked phase has 36 connections, the most whose cells of one coarse bin in one bank the specification's walk
# bound brings to the fine wheel in time, so none of its releases may be late, whatever the phases. A bank comes
# round every eight periods (720 ns), so it takes the 36 cells of one period in a coarse bin and no more.
WALKED_CONNS = 36
WALKED_OFFSET = round(model.NUM_BANKS * WALKED_CONNS / 0.4) + 56


def in_step_entries(conns, size, base, offset):
    """Windows laid in a shuffled order from base, each starting at its own multiple of the bank count."""
    rng = random.Random(base)
    order = list(range(len(conns)))
    rng.shuffle(order)
    entries = []
    for index, conn in enumerate(conns):
        start = model.NUM_BANKS * rng.randrange(model.SEQ_MOD // model.NUM_BANKS)
        entries.append((conn, Entry(1, base + size * order[index], size.bit_length() - 1, start, offset)))
    return entries


def run_overrun():
    run = Run("overrun", 6, timebase_start=0xFFE000)
    overrun = 12
    long_loss = [20, 21, 22, 23, 24]
    walked = list(range(100, 100 + WALKED_CONNS))
    direct = list(range(200, 200 + STEP_CONNS))
    entries = windows([overrun], 16, offset=600) + windows(long_loss, 32, base=64, offset=400)
    entries += in_step_entries(walked, 16, 224, WALKED_OFFSET)
    entries += in_step_entries(direct, model.NUM_BANKS, 848, DIRECT_OFFSET)
    start = run.startup(entries)
    pin_links(run, 87)

    # 40 cells of conn 12 arrive while latency falls: 16 fit the window, 24 go beyond it
    t = start
    base_ts = run.T(t)
    for index in range(40):
        send_ending(run, index % 4, t + 2.5 * index, overrun, base_ts + 4 * index - 400)
    t = run.time_of(base_ts + 4 * 40 + 200) + 100.0
    for index in range(20):
        send_ending(run, index % 4, t + 10.0 * index, overrun, run.T(t + 10.0 * index) - 300)


    # losses of 1,000, 30,000, 40,000 and 65,535 numbers, then traffic again
    gaps = {20: 1000, 21: 30000, 22: 40000, 23: 65535, 24: 40000}
    t = start + 900.0
    for conn in long_loss:
        for index in range(8):
            send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)
        t += 100.0
    t = quiet_after(run, 50.0)
    for conn in long_loss:
        if conn == 24:
            continue
        run.next_seq[conn] = (run.next_seq[conn] + gaps[conn] - 1) % model.SEQ_MOD
        for index in range(8):
            cell = send_ending(run, (index + 1) % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)
            if index == 0:
                # a copy of the restarting cell on another link, classified while the restart writes the table
                send_ending(run, 3, t + 1.0 + 0.7 * (conn - 20), conn, cell.timestamp, seq=cell.seq, tag=cell.tag,
                            backwards=True)
        t += 100.0

    # a long loss that arrives while the window still holds cells is dropped as late, then restarts
    conn = 24
    for index in range(4):
        send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) + 500)
    run.next_seq[conn] = (run.next_seq[conn] + gaps[conn]) % model.SEQ_MOD
    send_ending(run, 1, t + 60.0, conn, run.T(t + 60.0) + 520)
    t = quiet_after(run, 50.0)
    for index in range(6):
        send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)


    # the connections' expected numbers written back to the table
    t_check = quiet_after(run, 200.0)
    run.wait_until(t_check)
    for conn in [overrun] + long_loss:
        run.table_check(conn)
    run.notes.append("window overrun of a 16-slot window, losses of up to 65,535 numbers")
    run.checkpoint(run.ring_clock_ns + 100.0)

    # connections in step at line rate, walked, with one bank's store, drain and playout at once
    in_step(run, walked, run.ring_clock_ns + 100.0, 20, WALKED_OFFSET)
    run.notes.append(f"{WALKED_CONNS} connections in step at line rate, 16-slot windows, offset {WALKED_OFFSET} ns, "
                     "walked")

    # the same stored straight into fine bins, a microsecond later so that a backlog of the walked cells does
    # not reach them
    in_step(run, direct, quiet_after(run, 1000.0), 12, DIRECT_OFFSET)
    run.notes.append(f"{STEP_CONNS} connections in step at line rate, {model.NUM_BANKS}-slot windows, offset "
                     f"{DIRECT_OFFSET} ns, fine bins")
    run.wait_until(quiet_after(run, 100.0))
    run.table_check(walked[0])
    run.table_check(direct[0])
    finish(run, run.ring_clock_ns + 100.0)
    fifo_overflow(run, range(model.LINKS))
    return run


def run_span():
    run = Run("span", 7, timebase_start=0xFFD000)
    held = list(range(500, 506))
    short = [520, 521]
    early = [530]
    entries = windows(held, 128, offset=500) + windows(short, 64, base=768, offset=100)
    entries += windows(early, 32, base=896, offset=4095)
    start = run.startup(entries + jitter_entries() + uneven_entries())

    # timestamps 0, 4,000 and 9,000 ns ahead of the timebase, mixed at line rate for 1.6 us
    def pattern(run, link, cycle):
        choice = run.rng.random()
        if choice < 0.06:
            return early[0]
        if choice < 0.3:
            return short[int(choice * 100) % 2]
        return held[(cycle // 10 + link) % len(held)]

    sent = spray(run, entries, start, start + 1600.0, ((20.0, 20.0, 20.0, 20.0), 10.0), pattern=pattern)

    # leads per connection, rewritten in sequence order so that timestamps keep increasing
    for conn in held + short + early:
        mine = sorted((cell for cell in sent if cell.conn == conn), key=lambda cell: cell.seq)
        previous = None
        for cell in mine:
            lead = 4000 if conn in held else (0 if conn in short else 9000)
            value = run.T(cell.t_end) + lead
            if previous is not None and value <= previous:
                value = previous + 1
            cell.timestamp = value
            previous = value
        if mine:
            run.last_timestamp[conn] = previous
    run.notes.append("timestamps 0, 4,000 and 9,000 ns ahead of the timebase across a timebase wrap")
    jitter(run)

    # The close pairs come after the snapshot of this checkpoint, so that their late releases on the jittered
    # timebase are counted at a checkpoint of their own.
    t_check = quiet_after(run)
    run.checkpoint(t_check)
    close_pairs(run, t_check + SNAPSHOT_WINDOW_NS + 250.0)
    uneven = uneven_pairs(run, quiet_after(run, 150.0))
    run.checkpoint_only(max(quiet_after(run), run.ring_clock_ns), pair_checks(uneven))
    run.end_ns = run.ring_clock_ns + 300.0
    return run


def run_reconfig():
    run = Run("reconfig", 8, timebase_start=0x500000)
    resize, reuse, newcomer, live_offset, live_expected, spare = 600, 601, 602, 603, 604, 605
    traffic = [610, 611, 612, 613]
    entries = windows([resize], 8, base=0, offset=4000) + windows([reuse], 16, base=16, offset=3500)
    entries += [(newcomer, Entry(0, 32, 4, 0, 300))]
    entries += windows([live_offset, live_expected], 64, base=64, offset=500)
    entries += [(spare, Entry(0, 512, 3, 0, 100))]
    entries += windows(traffic, 64, base=256, offset=400)
    write_back = 606
    entries += [(write_back, Entry(1, 48, 4, 700, 500))]
    entries += fill_entries()
    start = run.startup(entries)

    # cells held in the connections to be changed
    t = start
    for index in range(6):
        send_ending(run, index % 4, t + 12.0 * index, resize, run.T(t) - 100 + index)
    for index in range(60):
        conn = (live_offset, live_expected)[index % 2]
        send_ending(run, index % 4, t + 100.0 + 10.0 * index, conn, run.T(t + 100.0 + 10.0 * index) - 100)
    t_reuse = start + 2000.0
    for index in range(6):
        send_ending(run, (index + 1) % 4, t_reuse + 12.0 * index, reuse, run.T(t_reuse) - 100 + index)
    held_until = run.time_of(run.T(t_reuse) + 3400 + 6) + 50.0

    # refused while live, enabled or holding cells, accepted after the cells have left
    run.table_set(live_offset, Entry(0, 0, 0, 0, 800), t_ns=start + 150.0, mask=ENTRY_OFFSET, refused=True,
                  label="live offset change")
    run.table_set(live_expected, Entry(0, 0, 0, 5000, 0), mask=ENTRY_EXPECTED,
                  label="live expected change, only the enable bit taken")
    run.table_set(resize, Entry(1, 0, 4, run.next_seq[resize], 4000), refused=True, label="resize enabled")
    run.table_set(resize, Entry(0), mask=ENTRY_ENABLE, label="disable with cells held")
    run.table_set(resize, Entry(0, 0, 4, 0, 4000), refused=True, label="resize disabled with cells held")
    run.table_set(reuse, Entry(0), t_ns=max(run.ring_clock_ns, t_reuse + 100.0), mask=ENTRY_ENABLE,
                  label="disable the old owner")
    run.table_set(newcomer, Entry(1, 16, 4, 0, 300), label="new connection on the old base")
    end_config = run.ring_clock_ns

    # arrivals of the disabled connection are dropped, the newcomer's meet the old owner's held slots
    t = end_config + 50.0
    for index in range(4):
        send_ending(run, index % 4, t + 15.0 * index, resize, run.T(t) - 100 + 10 + index)
    for index in range(4):
        send_ending(run, (index + 2) % 4, t + 60.0 + 15.0 * index, newcomer, run.T(t + 60.0) - 200 + index)

    t_after = max(held_until, quiet_after(run, 100.0))
    run.wait_until(t_after)
    run.table_set(resize, Entry(0, 0, 4, 20, 1500), label="resize after the cells left")
    run.table_set(resize, Entry(1), mask=ENTRY_ENABLE, label="enable")
    t = run.ring_clock_ns + 50.0
    run.next_seq[resize] = 20
    for index in range(16):
        send_ending(run, index % 4, t + 10.0 * index, resize, run.T(t + 10.0 * index) - 1400)

    # a ring reset in mid-traffic, the enable written again after it
    t_ring = quiet_after(run, 50.0)
    spray(run, [(conn, run.entries[conn]) for conn in traffic], t_ring, t_ring + 600.0,
          ((30.0, 30.0, 30.0, 30.0), 20.0))
    t_reset = t_ring + 250.0
    run.reset(["ring"], t_reset)
    run.wait_until(t_reset + 5.0)
    run.early_read(ADDR_STATUS)
    run.enable(True)
    run.enables[-1] = (run.ring_clock_ns - 20.0, run.ring_clock_ns + 60.0, True)
    run.ring_read(ADDR_STATUS, 0, 0)

    # ring resets in every ring cycle of a table write's handshake, on a connection without traffic
    t_sweep = quiet_after(run, 200.0)
    run.wait_until(t_sweep)
    for delay in (3, 9, 10, 11, 12, 16):
        value = Entry(0, 512, 3, delay * 3, 100 + delay)
        run.ring_op(RING_TABLE_RESET, 0, 0, spare, value.encode(), 0, (RESET_MIN_PS["ring"] << 32) | delay)
        run.ring_clock_ns += 2 * TABLE_READ_NS + 4 * WRITE_NS + 3 * READ_NS + 300.0
    run.notes.append("refused and accepted table writes, a ring reset in mid-traffic and 6 in a table write")

    # The documented disable while a cell is held, a read of the entry before that cell's release and the
    # entry written back as read with the enable bit set after it. A late copy of the released cell follows.
    # Taken whole, the write would move the expected number back and let the copy out a second time.
    t_held = max(run.ring_clock_ns, quiet_after(run, 100.0)) + 50.0
    held = run.entries[write_back].copy()
    due = run.T(t_held) + 1300
    cell = send_ending(run, 0, t_held, write_back, due - held.offset)
    run.table_set(write_back, Entry(0), t_ns=t_held + 60.0, mask=ENTRY_ENABLE, label="disable with its cell held")
    read_before = Entry(0, held.base, held.log_size, held.expected, held.offset)
    run.table_check(write_back, read_before)
    if run.ring_clock_ns > run.time_of(due) - 50.0:
        raise ValueError(f"{run.name}: the read before the release ends at {run.ring_clock_ns:.0f} ns")
    written = read_before.copy()
    written.enable = 1
    run.table_write_only(write_back, written, t_ns=run.time_of(due) + 100.0, label="enable written as read before")
    after = Entry(1, held.base, held.log_size, (held.expected + 1) % model.SEQ_MOD, held.offset)
    run.enable_check(RING_WRITE_BACK_CHECK, write_back, after)
    copy = send_ending(run, 2, run.ring_clock_ns + 50.0, write_back, cell.timestamp, seq=cell.seq, tag=cell.tag,
                       untracked=True)
    run.notes.append("the documented disable and enable around a release, then a late copy of the released cell")

    run.wait_until(max(run.ring_clock_ns, copy.t_end + 100.0))
    enable_meets_fill(run)
    finish(run)
    return advance_bit_writes(run)


# leads of the enable writes over their cells' due times at the core, the connections that take them, and the
# due times' place in their 16-ns fine bins
FILL_LEADS_NS = range(41, 53)
FILL_CONN = 800
FILL_DUE_PHASE = 8


def fill_entries():
    count = 2 * len(FILL_LEADS_NS)
    conns = [FILL_CONN + index for index in range(count)]
    return windows(conns, 8, base=1024, offset=1000, expected=[100 * index for index in range(count)])


def enable_meets_fill(run):
    """Each connection of fill_entries() holds one cell, stored 700 ns or more before it is due, and its entry is
    written with the enable bit changed as the cell is drained into the near queue and the connection's entry is
    loaded into the cache. Enabling writes follow a disable. The command packets start on ring edges 5 ns apart
    and the due times take one place in their fine bins, so that the drain comes at one lead and the writes step
    over it by 1 ns, while the core clock takes a new phase against the ring's at each step. The registers that
    keep their values from one write to the next are not written again."""
    trials = [(lead, enable) for lead in FILL_LEADS_NS for enable in (0, 1)]
    conns = [conn for conn, _ in fill_entries()]
    held = {}
    busy = (-math.inf, -math.inf)
    for index, (lead, enable) in enumerate(trials):
        conn = conns[index]
        entry = run.entries[conn].copy()
        setup = 3 * WRITE_NS + (100.0 if enable else 0.0) + 10.0
        t_command = 5.0 * math.ceil((run.ring_clock_ns + setup) / 5.0)
        while (run.T(t_command + sum(COMMAND_TO_CORE_NS) / 2) + lead) % 16 != FILL_DUE_PHASE:
            t_command += 5.0
        due = run.T(t_command + sum(COMMAND_TO_CORE_NS) / 2) + lead
        t_arrive = run.time_of(due) - 800.0
        while busy[0] - 30.0 < t_arrive < busy[1] + 30.0:
            t_arrive -= 100.0
        cell = send_ending(run, index % model.LINKS, t_arrive, conn, due - entry.offset)
        if enable:
            disabled = entry.copy()
            disabled.enable = 0
            run.table_write_only(conn, disabled, command_ns=t_command - 100.0, poll=False, held=held,
                                 label="disable with its cell held")
            if cell.t_end + 60.0 > t_command - 100.0:
                raise ValueError(f"{run.name}: conn {conn} is disabled before its cell has arrived")
        written = entry.copy()
        written.enable = enable
        window = run.table_write_only(conn, written, command_ns=t_command, poll=False, held=held,
                                      label=f"enable {enable}, {lead} ns ahead")
        busy = (window[0], run.time_of(due) + 10.0)
        after = written.copy()
        after.expected = (entry.expected + 1) % model.SEQ_MOD

        # the read command reaches the core some 50 ns after the cell has left
        run.wait_until(max(run.ring_clock_ns + 10.0, run.time_of(due) + 5.0))
        run.enable_check(RING_FILL_CHECK, conn, after)
        held.update({ADDR_TBL_LO: after.encode() & 0xFFFFFFFF, ADDR_TBL_HI: after.encode() >> 32})

    # the next cell of every connection, dropped as disabled or taken by the enable bit as written
    t_next = max(run.ring_clock_ns, quiet_after(run, 50.0))
    for index, conn in enumerate(conns):
        t_end = t_next + 12.0 * index
        send_ending(run, index % model.LINKS, t_end, conn, run.T(t_end) + 300 - run.entries[conn].offset)
    run.notes.append(f"{len(trials)} writes of the enable bit {FILL_LEADS_NS[0]} to {FILL_LEADS_NS[-1]} ns before "
                     "the due time of their connection's one cell, then a cell of each connection")


def marked(entry, expected, enable=None, advance=1):
    """The entry as a ring read shows it with the given expected number and advance bit."""
    shown = entry.copy()
    shown.expected = expected % model.SEQ_MOD
    shown.advance = advance
    if enable is not None:
        shown.enable = enable
    return shown


def advance_bit_writes(run):
    """Ring reads and writes of entries that a restart has marked with the advance bit, in each of its states.

    Connections of fill_entries() whose last cell has left, enabled ones restarted from 50 below their last
    number. Their counters restart from 0 with a core reset, and nothing after it is counted missing.

    * left, uncached: the restart's cell has left and the core reset has emptied the cache, so the entry reads
      (s, 1). A read and write disable it and a write of the enable with bit 44 clear, as software may write it,
      enables it again. Both keep the entry marked. Its next two cells arrive in reverse order.
    * pending, uncached: the restart's cell is held while a disable and an enable, each by read and write, keep
      the entry at (s, 1). Its next cell follows the release.
    * replaced: meanwhile a disabled connection whose window is empty is written with a new offset and expected
      number and bit 44 set, which is stored as 0. The new number's successor arrives first, then that number
      5 ns past its due time, which is accepted and released late. With the bit stored as 1 it would be dropped
      as late.
    * cached: the restart's cell has left and its successor waits in the near queue under a held timebase, so
      the cache holds (s + 1, 0) with a reference. The entry reads so, and a disable by read and write stores it
      so."""
    appended(run)
    left, pending, cached = FILL_CONN + 1, FILL_CONN + 3, FILL_CONN + 5
    replaced = FILL_CONN
    entries = {conn: run.entries[conn].copy() for conn in (left, pending, cached, replaced)}

    def restart(link, t_end, conn, due_after):
        seq = restart_behind(run, conn)
        return send_ending(run, link, t_end, conn, run.T(t_end) + due_after - entries[conn].offset, seq=seq,
                           untracked=True)

    def follow(link, t_end, conn, seq, due):
        return send_ending(run, link, t_end, conn, due - run.entries[conn].offset, seq=seq % model.SEQ_MOD,
                           untracked=True)

    # left, uncached
    t = run.ring_clock_ns + 100.0
    first = restart(0, t, left, 120)
    t_reset = quiet_after(run, 50.0)
    run.reset(["core"], t_reset)
    run.wait_until(t_reset + 100.0)
    s_left = first.seq
    run.table_check(left, marked(entries[left], s_left))
    run.table_set(left, Entry(0), mask=ENTRY_ENABLE, label="disable a marked entry whose cell has left")
    written = marked(entries[left], s_left, enable=1, advance=0)
    run.table_write_only(left, written, label="enable with bit 44 clear")
    run.table_check(left, marked(entries[left], s_left, enable=1))
    t = run.ring_clock_ns + 50.0
    due = run.T(t) + 200
    follow(1, t, left, s_left + 2, due)
    follow(2, t + 20.0, left, s_left + 1, due - 1)

    # pending, uncached, and replaced
    t = run.ring_clock_ns + 50.0
    due_after = 2 * TABLE_READ_NS + 4 * TABLE_SET_NS + 200.0
    held = restart(3, t, pending, int(due_after))
    s_pending = held.seq
    run.wait_until(t + 60.0)
    run.table_set(pending, Entry(0), mask=ENTRY_ENABLE, label="disable a marked entry whose cell is held")
    run.table_set(pending, Entry(1), mask=ENTRY_ENABLE, label="enable a marked entry whose cell is held")
    run.table_check(pending, marked(entries[pending], s_pending, enable=1))
    fresh = Entry(0, entries[replaced].base, entries[replaced].log_size, 5000, 600, advance=1)
    run.table_set(replaced, fresh, label="replace with bit 44 set")
    run.table_check(replaced, marked(fresh, 5000, advance=0))
    run.table_set(replaced, Entry(1), mask=ENTRY_ENABLE, label="enable the replaced entry")
    due_held = held.timestamp + entries[pending].offset
    if run.ring_clock_ns > run.time_of(due_held) - 50.0:
        raise ValueError(f"{run.name}: the writes of the held cell's entry end at {run.ring_clock_ns:.0f} ns")
    run.next_seq[replaced] = 5002
    t = run.ring_clock_ns + 20.0
    follow(0, t, replaced, 5001, run.T(t) + 200)
    follow(1, t + 20.0, replaced, 5000, run.T(t + 20.0) - 5)
    follow(2, run.time_of(due_held) + 30.0, pending, s_pending + 1, due_held + 150)

    # cached
    t = max(run.ring_clock_ns, quiet_after(run, 30.0)) + 20.0
    released = restart(1, t, cached, 150)
    s_cached = released.seq
    due = released.timestamp + entries[cached].offset
    follow(2, t + 30.0, cached, s_cached + 1, due + 16)
    run.hold_timebase(run.time_of(due + 6), due + 6)
    run.wait_until(run.time_of(due + 6) + 20.0)
    run.table_check(cached, marked(entries[cached], s_cached + 1, advance=0))
    run.table_set(cached, Entry(0), mask=ENTRY_ENABLE, label="disable a cached entry one above its marked number")
    run.table_check(cached, marked(entries[cached], s_cached + 1, enable=0, advance=0))
    run.run_timebase(run.ring_clock_ns + 20.0, due + 6)
    run.wait_until(run.ring_clock_ns + 60.0)

    run.notes.append("ring reads and enable writes of entries marked by a restart, with its cell left and uncached, "
                     "held and uncached, and left and cached, and a replacing write with bit 44 set")
    return finish(run, max(run.ring_clock_ns + 200.0, quiet_after(run)))


def link_starts(run, link, t_from, t_to):
    """Start cycles of the cells already placed on a link between two times."""
    return [cell.start_cycle for cell in run.cells
            if cell.link == link and t_from <= run.link_ns(link, cell.start_cycle) < t_to]


def first_beat_fate(cell, mode):
    """A cell sent at the first edge after a reset is taken whole. One sent an edge earlier loses its start beat,
    and each of its nine other beats may be a framing error."""
    if cell.after_reset == "first":
        return True, 0
    return False, 0 if mode == "low" else model.CELL_BEATS - 1


def first_beat_resets(run, conns, domains_of, lengths_ps, spacing=60.0, lead=100):
    """Resets on an idle slice after the run's last checkpoint, each followed by a cell on every link that it
    resets. Half of the links send at the first edge at which they may take a beat and the others an edge before,
    and the next reset swaps them. A cell sent early carries the number of the link's next cell, so if it were
    taken, that cell would be a duplicate as well. Only the releases judge these cells."""
    t_ns = run.ring_clock_ns + 20.0
    t_due = -math.inf
    for index, (domains, length_ps) in enumerate(zip(domains_of, lengths_ps)):
        t_reset = t_ns + spacing * index + 0.29 * index
        t_release = t_reset + length_ps / 1000.0
        if "core" in domains and t_reset < t_due + 20.0:
            raise ValueError(f"{run.name}: a core reset at {t_reset:.0f} ns discards cells due at {t_due:.0f} ns")
        t_due = t_release + lead
        links = [link for link in range(model.LINKS) if "core" in domains or f"rx{link}" in domains]
        early = [link for link in links if (link + index) % 2 == 0]
        run.reset_first_beat(domains, t_reset, length_ps, links, early)
        for link in links:
            conn = conns[link]
            offset = run.entries[conn].offset
            cycle = max(run.link_cycle_at(link, t_release + 3.0), run.next_cycle[link])
            timestamp = max(run.T(t_release) + lead - offset, run.last_timestamp.get(conn, -(1 << 30)) + 1)
            cell = run.send(link, cycle, conn, run.next_seq[conn], timestamp, flags=CELL_AFTER_RESET)
            cell.after_reset = "early" if link in early else "first"
            if link not in early:
                run.next_seq[conn] += 1
            run.last_timestamp[conn] = timestamp
            # the testbench may start the cell a few cycles off the model's estimate
            run.next_cycle[link] = cycle + model.CELL_BEATS + 4
    run.wait_until(quiet_after(run, 30.0))
    run.end_ns = run.ring_clock_ns + 300.0
    return run


def run_reset_link():
    run = Run("reset_link", 9, timebase_start=0x200000)
    conns = list(range(700, 712))
    entries = windows(conns, 64, offset=500)
    start = run.startup(entries)
    spray(run, entries, start, start + 4500.0, ((40.0, 60.0, 80.0, 100.0), 60.0))

    # each link reset alone, released so that the next start beat falls in the first cycle after it, or up to
    # 15 ns before, which sweeps the reset over a cell's FIFO transfer, its classification and its write
    for link in (0, 1, 3):
        starts = link_starts(run, link, start + 500.0, start + 4000.0)
        for index in range(6):
            cycle = starts[(index * 37 + link * 11) % len(starts)]
            before_ps = 300 + index * 2900 + link * 310
            length_ps = 4 * LINK_PS[link]
            run.reset_at_link([f"rx{link}"], link, cycle, -(length_ps + before_ps), length_ps)

    # link 2 reset within 30 ps of a core clock edge, the other links carrying on undisturbed
    for index in range(3):
        edge_ps = (CORE_PS - CORE_PS // 2) + CORE_PS * (1200 + 1500 * index)
        run.reset(["rx2"], edge_ps / 1000.0, 4 * LINK_PS[2], offset_ps=(index % 3 - 1) * 30)

    # resets that reach the core while a dropped cell is classified: three cells due too early back to back,
    # the reset released 0.3 to 14.6 ns before the third one starts
    t = quiet_after(run, 100.0)
    for index in range(14):
        for link in (0, 3):
            conn = conns[link]
            first = run.link_cycle_at(link, t + 60.0 * index)
            for beat_cycle in range(3):
                run.send(link, first + model.CELL_BEATS * beat_cycle, conn, run.next_seq[conn],
                         run.T(t + 60.0 * index) + 9000 - run.entries[conn].offset)
            length_ps = 4 * LINK_PS[link]
            before_ps = 300 + index * 1100 + link * 150
            run.reset_at_link([f"rx{link}"], link, first + 2 * model.CELL_BEATS, -(length_ps + before_ps), length_ps)

    # a second reset while the first one is still being left: released for 0.4 to 7 ns between two pulses
    t = quiet_after(run, 100.0)
    for index in range(12):
        gap_ps = 400 + 600 * index
        for link in range(model.LINKS):
            length_ps = 4 * LINK_PS[link]
            t_first = t + 60.0 * index + 7.3 * link
            run.reset([f"rx{link}"], t_first, length_ps)
            run.reset([f"rx{link}"], t_first + (length_ps + gap_ps) / 1000.0, length_ps)

    # a second pulse of 3 ns, below the 4-ns minimum, 0.8 to 1.8 ns after the first: it reaches the core side
    # while the receive side leaves its reset and ends before that side reports it has left, so the
    # handshake must go back from CONFIRM to REQUEST; a pulse of 4 ns or more never ends early enough
    t += 60.0 * 12
    for index in range(21):
        gap_ps = 800 + 50 * index
        for link in range(model.LINKS):
            length_ps = 4 * LINK_PS[link]
            t_first = t + 60.0 * index + 7.3 * link
            run.reset([f"rx{link}"], t_first, length_ps)
            run.reset([f"rx{link}"], t_first + (length_ps + gap_ps) / 1000.0, 3000)
    t += 60.0 * 21

    # Resets of 8 to 28 ns under line-rate traffic. The handshake holds the receive side in reset until the pin
    # is released, so no cell that starts before the rise may be taken. A 4-ns reset has ended before the
    # receive side confirms it, so only a longer one makes CONFIRM wait for the pin.
    t = max(quiet_after(run, 60.0), t + 60.0)
    spray(run, entries, t, t + 60.0 * 12 + 60.0, ((40.0, 60.0, 80.0, 100.0), 60.0))
    for index in range(12):
        for link in range(model.LINKS):
            length_ps = 8000 + 1700 * index + 230 * link
            run.reset([f"rx{link}"], t + 30.0 + 60.0 * index + 4.1 * link, length_ps)
    t += 60.0 * 12 + 60.0

    t = max(quiet_after(run, 60.0), t + 60.0)
    spray(run, entries, t, t + 400.0, ((40.0, 60.0, 80.0, 100.0), 60.0))
    run.extra_checks.append(("released + missing over the cells", {COUNTERS["released"]: 1, COUNTERS["missing"]: 1}))
    run.notes.append("link resets of 4 periods alone, swept over a cell and placed at core clock edges")
    run.notes.append("resets over header-error cells under classification, and pairs of resets 0.4 to 7 ns apart")
    finish(run)

    # link resets of the minimum length and of 12 ns, each with a cell in the first cycle after it
    links = [f"rx{link}" for link in range(model.LINKS)]
    run.notes.append("a cell in the first cycle after link resets of 4 and 12 ns, and one in the cycle before")
    first_beat_resets(run, conns, [links] * 4, [RESET_MIN_PS["rx"]] * 2 + [12000] * 2)
    return restart_copies_after_link_reset(run, conns)


def run_reset_core():
    run = Run("reset_core", 10, timebase_start=0x654300)
    conns = list(range(720, 732))
    entries = windows(conns, 64, offset=400)
    start = run.startup(entries)
    spray(run, entries, start, start + 5000.0, ((40.0, 60.0, 80.0, 100.0), 60.0))
    run.checkpoint(start + 800.0)

    # core resets of 20 ns in mid-traffic, at core, ring and link phases that move by a fraction of a cycle
    for index in range(4):
        t_reset = start + 2800.0 + 550.0 * index + 0.37 * index + 1.9 * index
        run.reset(["core"], t_reset)
        run.wait_until(t_reset + RESET_MIN_PS["core"] / 1000.0 + 0.5)
        run.ring_read(ADDR_STATUS, 0, 0)
    run.extra_checks.append(("released + missing over the cells", {COUNTERS["released"]: 1, COUNTERS["missing"]: 1}))
    run.notes.append("core resets of 20 ns alone in mid-traffic, a ring access right after each")
    finish(run)

    # the core reset discards held cells, so each cell is due before the next reset
    run.notes.append("a cell in the first cycle after core resets of 20 ns, and one in the cycle before")
    first_beat_resets(run, conns, [["core"]] * 2, [RESET_MIN_PS["core"]] * 2, spacing=100.0, lead=60)
    return restart_copies_after_core_reset(run, conns)


# A restart's cell discarded by a reset leaves the table's entry marked, and a copy of that cell that is not yet
# due takes the slot again. The link resets fall from 1 to 24 ns after the restart's last beat, in steps of 1 ns
# (2 ns for the copies past their due time), so that some of them reach the cell between its acceptance and its
# write, whichever latency the classifier has.
RESET_COPY_LEADS_NS = [1.0 + step for step in range(24)]
RESET_LATE_COPY_LEADS_NS = [1.0 + 2 * step for step in range(12)]
RESET_COPY_SPACING_NS = 60.0


def restart_behind(run, conn):
    """A number 50 behind the last one used, which restarts an empty window without a missing count. It stays
    behind the expected number whichever earlier restarts of the connection a reset has discarded."""
    seq = (run.next_seq[conn] - 50) % model.SEQ_MOD
    run.next_seq[conn] = (seq + 1) % model.SEQ_MOD
    return seq


def appended(run):
    """Marks the start of sections added after a run's others, whose cells take their own jitter."""
    if run.own_jitter_from is None:
        run.own_jitter_from = len(run.cells)


def reset_copy_trials(run, conns, t_start, leads, due_after, copy_after):
    """One restart a trial, each on its own connection and on links 0 to 3 in turn, its link reset at one of the
    leads after its last beat, and a copy of it copy_after ns after that beat on the link two further on."""
    for index, lead in enumerate(leads):
        link = index % model.LINKS
        conn = conns[index % len(conns)]
        t_end = t_start + RESET_COPY_SPACING_NS * index
        offset = run.entries[conn].offset
        seq = restart_behind(run, conn)
        cell = send_ending(run, link, t_end, conn, run.T(t_end) + due_after - offset, seq=seq, untracked=True)
        run.reset([f"rx{link}"], cell.t_end + lead)
        send_ending(run, (link + 2) % model.LINKS, cell.t_end + copy_after, conn, cell.timestamp, seq=seq,
                    tag=cell.tag, untracked=True)
    return t_start + RESET_COPY_SPACING_NS * len(leads)


def restart_copies_after_link_reset(run, conns):
    """Restarts whose link is reset as they are classified or written, each followed by a copy on another link.

    A copy not yet due is accepted once a reset has discarded the restart's cell, and is a duplicate once the
    cell was written, so the number is released in every case and counts one restart. A copy that arrives after
    its due time is dropped as late in every case. Each half is checked on its own."""
    appended(run)
    restart = {COUNTERS["restart"]: 1}
    t = run.ring_clock_ns + 100.0
    reset_copy_trials(run, conns, t, RESET_COPY_LEADS_NS, 150, 40.0)
    group = run.checkpoint(quiet_after(run, 100.0))
    run.total_checks[group] = [("restart, one for each number", restart)]

    t = run.ring_clock_ns + 100.0
    reset_copy_trials(run, conns, t, RESET_LATE_COPY_LEADS_NS, 30, 60.0)
    run.notes.append(f"{len(RESET_COPY_LEADS_NS)} restarts whose link is reset 1 to 24 ns after their last beat, "
                     f"each with a copy not yet due on another link, then {len(RESET_LATE_COPY_LEADS_NS)} with a copy "
                     "30 ns past its due time")
    return finish(run)


def restart_copies_after_core_reset(run, conns):
    """Three restarts held in their slots when a core reset discards them. A copy of the first, not yet due, is
    accepted and released. The second's copy comes after its due time and is dropped as late. The third's
    successor is accepted before its copy, not yet due, which is accepted into the restart's slot and released
    first. Nothing after the reset counts as a restart or as missing."""
    appended(run)
    first, second, third = conns[4], conns[5], conns[6]
    t = run.ring_clock_ns + 100.0
    cells = {}
    for link, (conn, due_after) in enumerate(((first, 300), (second, 90), (third, 300))):
        t_end = t + 3.0 * link
        seq = restart_behind(run, conn)
        cells[conn] = send_ending(run, link, t_end, conn, run.T(t) + due_after - run.entries[conn].offset, seq=seq,
                                  untracked=True)
    t_reset = t + 45.0
    run.reset(["core"], t_reset)
    t_after = t_reset + RESET_MIN_PS["core"] / 1000.0 + 30.0

    copy = cells[first]
    send_ending(run, 3, t_after, first, copy.timestamp, seq=copy.seq, tag=copy.tag, untracked=True)
    successor = send_ending(run, 0, t_after, third, cells[third].timestamp + 1, seq=(cells[third].seq + 1) % model.SEQ_MOD,
                            untracked=True)
    run.next_seq[third] = (successor.seq + 1) % model.SEQ_MOD
    copy = cells[third]
    send_ending(run, 1, t_after + 30.0, third, copy.timestamp, seq=copy.seq, tag=copy.tag, untracked=True)
    copy = cells[second]
    send_ending(run, 2, t_after + 15.0, second, copy.timestamp, seq=copy.seq, tag=copy.tag, untracked=True)
    run.notes.append("three restarts discarded by a core reset while held: a copy not yet due released, one past "
                     "its due time dropped as late, and one released ahead of its successor that came first")
    return finish(run)


def run_reset_all():
    run = Run("reset_all", 11, timebase_start=0x000100)
    run.power_on_ps = RESET_MIN_PS["core"]
    conns = list(range(740, 748))
    entries = windows(conns, 64, offset=400)
    start = run.startup(entries)
    spray(run, entries, start, start + 4000.0, ((40.0, 60.0, 80.0, 100.0), 60.0))

    # every reset together at the minimum length, twice, then the enable written again
    for index, t_reset in enumerate((start + 1500.0, start + 2800.7)):
        run.reset(["core", "rx0", "rx1", "rx2", "rx3", "ring"], t_reset)
        run.wait_until(t_reset + RESET_MIN_PS["core"] / 1000.0 + 0.2)
        run.ring_read(ADDR_STATUS, 0, 0)
        run.enable(True)
        run.enables[-1] = (run.ring_clock_ns - 20.0, run.ring_clock_ns + 60.0, True)
    run.extra_checks.append(("released + missing over the cells", {COUNTERS["released"]: 1, COUNTERS["missing"]: 1}))
    run.notes.append("power-on and mid-traffic resets of every domain together at the minimum length")
    finish(run)

    # The core and every link together, with the ring left out: a ring reset together with the core clears the
    # enable, and the cells would then be dropped rather than released.
    both = ["core"] + [f"rx{link}" for link in range(model.LINKS)]
    run.notes.append("a cell in the first cycle after resets of the core and the links together, and one before")
    return first_beat_resets(run, conns, [both] * 2, [RESET_MIN_PS["core"]] * 2, spacing=100.0, lead=60)


def core_reset_status(run, length_ns=300.0):
    """STATUS shows the core in reset while core_rst_n is held, and no longer once the ring has seen it end."""
    t = run.ring_clock_ns + 100.0
    run.wait_until(t)
    run.reset(["core"], t + 10.0, int(length_ns * 1000))
    run.wait_until(t + 60.0)
    run.ring_read(ADDR_STATUS, 0x4, 0x4)
    run.wait_until(t + 10.0 + length_ns + 40.0)
    run.ring_read(ADDR_STATUS, 0x0, 0x4)
    run.end_ns = run.ring_clock_ns + 300.0
    run.notes.append("STATUS read for the core in reset during a core reset of 300 ns and after it")


def run_errors():
    run = Run("errors", 12, timebase_start=0xABC000)
    conns = [800, 801, 802, 803]
    off = 804
    entries = windows(conns, 32, offset=300) + [(off, Entry(0, 128, 4, 0, 300))]
    start = run.startup(entries)

    t = start
    for index in range(80):
        link = index % 4
        kind = index % 10
        conn = conns[index % 4]
        when = t + 12.0 * index
        if kind == 0:
            send_ending(run, link, when, conn, run.T(when) - 100, flags=CELL_BAD_CRC, untracked=True)
            run.next_seq[conn] -= 1
        elif kind == 1:
            send_ending(run, link, when, conn, run.T(when) - 100, flags=CELL_RESERVED)
        elif kind == 2:
            send_ending(run, link, when, conn, 0, seq=0, flags=CELL_FRAME, tag=0, untracked=True)
        elif kind == 3:
            send_ending(run, link, when, conn, 0, seq=0, flags=CELL_FRAME | CELL_CONTINUATION, tag=0,
                        untracked=True)
        elif kind == 4:
            send_ending(run, link, when, conn, run.T(when) - 100, flags=CELL_TRUNCATE, untracked=True)
            run.next_seq[conn] -= 1
        elif kind == 5:
            send_ending(run, link, when, off, run.T(when) - 100, seq=index, untracked=True)
        elif kind == 6:
            send_ending(run, link, when, conn, run.T(when) + 9000 - 300, untracked=True)
            run.next_seq[conn] -= 1
        else:
            send_ending(run, link, when, conn, run.T(when) - 100)

    # the global enable off for a while, and cells behind their connection's expected number
    t_off = t + 1200.0
    run.enable(False, t_off)
    t_on = t_off + 400.0
    for index in range(8):
        send_ending(run, index % 4, t_off + 100.0 + 20.0 * index, conns[index % 4], run.T(t_off + 100.0 + 20.0 * index) - 100)
    run.enable(True, t_on)
    t = t_on + 200.0
    for index in range(8):
        conn = conns[index % 4]
        send_ending(run, index % 4, t + 15.0 * index, conn, run.T(t + 15.0 * index) - 100,
                    seq=run.next_seq[conn] - 20, untracked=True)
    for index in range(8):
        send_ending(run, index % 4, t + 200.0 + 15.0 * index, conns[index % 4], run.T(t + 200.0 + 15.0 * index) - 100)
    run.notes.append("header CRC errors, framing errors, truncated cells, reserved bits, disabled and early cells")
    run.checkpoint(quiet_after(run))

    # a live offset change refused, then core resets that meet table writes of the disabled connection
    run.table_set(conns[0], Entry(0, 0, 0, 0, 900), mask=ENTRY_OFFSET, refused=True, label="live offset change")
    for delay in (8, 10, 11, 13):
        run.table_write_core_reset(off, Entry(0, 128, 4, delay, 300 + delay), delay)
    run.notes.append("a refused table write, and core resets 8 to 13 ring cycles into a table write")

    # a ring reset alone with a packet in its first ring cycle, which must be dropped whole
    t_ring = run.ring_clock_ns + 100.0
    run.wait_until(t_ring)
    run.reset(["ring"], t_ring + 20.0)
    run.wait_until(t_ring + 25.0)
    run.early_read(ADDR_STATUS)
    run.enable(True)
    run.enables[-1] = (run.ring_clock_ns - 20.0, run.ring_clock_ns + 60.0, True)

    # every reset together in test mode, which takes the reset pins past their synchronizers
    t_mode = run.ring_clock_ns + 100.0
    run.wait_until(t_mode)
    run.test_mode(t_mode + 10.0, 1)
    t_reset = t_mode + 50.0
    run.reset(["core", "rx0", "rx1", "rx2", "rx3", "ring"], t_reset)
    run.test_mode(t_reset + RESET_MIN_PS["core"] / 1000.0 + 30.0, 0)
    run.wait_until(t_reset + RESET_MIN_PS["core"] / 1000.0 + 60.0)
    run.enable(True)
    run.enables[-1] = (run.ring_clock_ns - 20.0, run.ring_clock_ns + 60.0, True)
    t = run.ring_clock_ns + 100.0
    for index in range(16):
        conn = conns[index % 4]
        send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)
    run.notes.append("every reset together in test mode, then traffic again")

    # traffic in test mode with scan off, where each synchronizer passes its reset pin straight through
    t_mode = max(quiet_after(run, 50.0), run.ring_clock_ns + 50.0)
    run.test_mode(t_mode, 1)
    t = t_mode + 50.0
    for index in range(16):
        conn = conns[index % 4]
        send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)
    run.test_mode(quiet_after(run, 50.0), 0)
    run.notes.append("cells on every link in test mode with scan off and no reset")

    # the largest window, written once with its own size code and once with a larger code that means the same
    # 256 slots; once both have drained, a cell 256 numbers past the expected one restarts each of them
    wide = [(806, Entry(1, 512, 8, 0, 300)), (807, Entry(1, 768, 12, 0, 300))]
    for conn, entry in wide:
        run.entries[conn] = entry.copy()
        run.next_seq[conn] = 0
        run.configure(conn, entry)
    t = run.ring_clock_ns + 100.0
    for index in range(16):
        conn = wide[index % 2][0]
        send_ending(run, index % 4, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100)
    t = quiet_after(run, 50.0)
    for index, (conn, _) in enumerate(wide):
        seq = run.next_seq[conn] + 256
        run.next_seq[conn] = seq + 1
        send_ending(run, index, t + 10.0 * index, conn, run.T(t + 10.0 * index) - 100, seq=seq)
    run.notes.append("256-slot windows, one of them with size code 12, each restarted 256 numbers ahead")
    run.checkpoint(quiet_after(run))

    # cells with a header CRC error that a link reset then discards: the pin falls 1 to 24 ns after beat 1's
    # first edge, so the cell dies on the wire, in the FIFO, in its buffer or before its classification
    t = run.ring_clock_ns + 100.0
    for index in range(12):
        for link in (1, 2):
            conn = conns[link]
            cycle = run.link_cycle_at(link, t + 60.0 * index)
            run.send(link, cycle, conn, run.next_seq[conn], run.T(t + 60.0 * index) - 100, flags=CELL_BAD_CRC)
            offset_ps = 1000 + 2000 * index + 700 * (link - 1)
            run.reset_at_link([f"rx{link}"], link, cycle + 1, offset_ps, 4 * LINK_PS[link])
    run.notes.append("header CRC errors of cells that a link reset then discards")
    run.checkpoint(quiet_after(run))

    # link 0 into a core clock of a quarter rate: its FIFO overflows, and every cell either leaves as a drop
    # of the disabled connection with its credit or is cut with one framing error
    t_slow = run.ring_clock_ns + 100.0
    run.core_clock(t_slow, 4000)
    cycle = run.link_cycle_at(0, t_slow + 20.0)
    count = 8
    for index in range(count):
        run.send(0, cycle + model.CELL_BEATS * index, off, index, run.T(t_slow) - 100, flags=CELL_UNMODELLED)
    run.core_clock(t_slow + 20.0 + 10.0 * count + 40.0, 0)
    frame0 = COUNTERS["frame_error0"]
    credit0 = model.QUANTITY_CREDIT0
    sent0 = model.QUANTITY_SENT0
    run.checkpoint_only(quiet_after(run), [
        ("sent0 with the section's cells", {sent0: 1}, count, count),
        ("frame_error0 with at least one overflow", {frame0: 1}, 1, count),
        ("credits0 + frame_error0 - sent0", {credit0: 1, frame0: 1, sent0: -1}, 0, 0),
        ("drop_disabled + frame_error0 - sent0", {COUNTERS["drop_disabled"]: 1, frame0: 1, sent0: -1}, 0, 0),
        ("words", {model.QUANTITY_WORDS: 1}, 0, 0),
    ])
    run.end_ns = run.ring_clock_ns + 300.0
    run.notes.append("a FIFO overflow of link 0 with the core clock at 4 ns")
    core_reset_status(run)
    return run


# Restarts at line rate: each link sends back to back, and its cell i goes to connection i mod 72, each link
# starting at its own quarter of the connections, so each connection takes a cell every 180 ns and links 0 and 1,
# like links 2 and 3, send to one table macro at a time. Every cell is due 120 to 140 ns after its last beat, so its
# connection's previous cell has left and its window is empty when it is classified, and it restarts the
# connection from behind (case 8) or from beyond (case 6).
RESTART_CONNS = 72
RESTART_CELLS = 144
RESTART_FIRST = (0, 36, 18, 54)
RESTART_BASE = 1024
# The same restarts on 72 connections of one table macro (numbers 1 mod 4), whose reads, restart writes, fills
# and write-backs would take 2.13 accesses a slot of the macro's two cycles if every write-back were made.
RESTART_ONE_MACRO = 673
RESTART_ONE_BASE = RESTART_BASE + 4 * RESTART_CONNS
# Restarts on 200 connections of table macro 1, so that each takes a cell every 500 ns, longer than a dirty cache
# entry stays for its connection's next restart. They are the 72 above, the 18 of macro 1 among the spread ones and
# 110 more with windows from slot 1,600.
RESTART_WIDE_CONNS = 200
RESTART_WIDE_CELLS = 200
RESTART_WIDE_FIRST = (0, 100, 50, 150)
RESTART_WIDE_BASE = RESTART_ONE_BASE + 4 * RESTART_CONNS


def restart_section(run, conns, behind, t_start, lags, cells=RESTART_CELLS, first_conn=RESTART_FIRST, clear=False):
    """One section of restarts; lags gives each link's start after t_start in ns and first_conn its first
    connection. A cell from behind is 2^15 or more behind the expected number and, with clear, more than a window
    below the last number used."""
    for link in range(model.LINKS):
        first = run.link_cycle_at(link, t_start + lags[link])
        for number in range(cells):
            conn = conns[(first_conn[link] + number) % len(conns)]
            cycle = first + model.CELL_BEATS * number
            t_end = model.cell_end_time(LINK_PS[link] / 1000.0, MODEL_PHASE_PS[link] / 1000.0, cycle)
            expected = run.next_seq[conn]
            if behind:
                below = run.entries[conn].size + 1 if clear else 0
                seq = expected + (1 << 15) + run.rng.randrange((1 << 15) - below)
            else:
                seq = expected + run.rng.randrange(run.entries[conn].size, 1 << 15)
            due = run.T(t_end) + run.rng.randint(120, 140)
            run.next_seq[conn] = (seq + 1) % model.SEQ_MOD
            run.send(link, cycle, conn, seq, due - run.entries[conn].offset)


def restart_entries():
    conns = list(range(600, 600 + RESTART_CONNS))
    rng = random.Random(RESTART_CONNS)
    entries = windows(conns, 4, base=RESTART_BASE, offset=800, expected=[rng.randrange(model.SEQ_MOD) for _ in conns])
    one_macro = [RESTART_ONE_MACRO + 4 * index for index in range(RESTART_CONNS)]
    entries += windows(one_macro, 4, base=RESTART_ONE_BASE, offset=800,
                       expected=[rng.randrange(model.SEQ_MOD) for _ in one_macro])
    added = [1 + 4 * index for index in range(RESTART_WIDE_CONNS - RESTART_CONNS - RESTART_CONNS // 4)]
    entries += windows(added, 4, base=RESTART_WIDE_BASE, offset=800,
                       expected=[rng.randrange(model.SEQ_MOD) for _ in added])
    wide = sorted(added + one_macro + [conn for conn in conns if conn % 4 == 1])
    return conns, one_macro, wide, entries


def restarts(run, conns, one_macro, wide):
    """Eight sections of restarts at line rate, each checked on its own, the last by the run's final checkpoint: four
    over the table macros, two on 72 connections of one macro, then two on 200 of one macro."""
    # each link's start after the section's, in ns
    sections = [(conns, True, (0.0, 8.0, 3.0, 11.0)), (conns, False, (0.0, 8.0, 3.0, 11.0)),
                (conns, True, (0.0, 6.7, 3.0, 9.7)), (conns, False, (0.0, 6.7, 3.0, 9.7)),
                (one_macro, False, (0.0, 8.0, 3.0, 11.0)), (one_macro, True, (0.0, 6.7, 3.0, 9.7))]
    t = quiet_after(run, 300.0)
    for section, behind, lags in sections:
        restart_section(run, section, behind, t, lags)
        run.checkpoint(quiet_after(run, 100.0))
        t += 2400.0
    for behind, lags in ((False, (0.0, 8.0, 3.0, 11.0)), (True, (0.0, 6.7, 3.0, 9.7))):
        restart_section(run, wide, behind, t, lags, RESTART_WIDE_CELLS, RESTART_WIDE_FIRST, clear=True)
        if not behind:
            run.checkpoint(quiet_after(run, 100.0))
        t += 10.0 * RESTART_WIDE_CELLS + 960.0
    run.notes.append(f"{RESTART_CONNS} connections of 4-slot windows restarted by every cell at line rate on every "
                     "link, behind the expected number and beyond the window in turn, over the four table macros, "
                     f"then {RESTART_CONNS} on one macro, then {len(wide)} on one macro with "
                     f"{RESTART_WIDE_CELLS} cells a link each time")


# Restarts and the cells that clear their advance bit, in turn on each connection at line rate on one table
# macro: 72 connections of 1-slot windows on macro 2 (numbers 2 mod 4), then the 72 of 4-slot windows on macro 1.
# A restart's cell is released before its connection's next cell arrives 180 ns later, which takes the restart's
# slot and so makes the classifier write the entry again. Each pair thus costs the macro two reads, two writes,
# two fills and a write-back, 1.87 accesses a slot.
FIX_CONNS = [2 + 4 * index for index in range(RESTART_CONNS)]
FIX_BASE = 576


def fix_entries():
    rng = random.Random(len(FIX_CONNS) + 1)
    return windows(FIX_CONNS, 1, base=FIX_BASE, offset=800, expected=[rng.randrange(model.SEQ_MOD) for _ in FIX_CONNS])


def fix_section(run, conns, t_start, lags, cells=RESTART_CELLS, first_conn=RESTART_FIRST):
    """Each connection's cells, in the order of their arrival, are a restart beyond the window, then the cell
    one window above it, and so on."""
    slots = []
    for link in range(model.LINKS):
        first = run.link_cycle_at(link, t_start + lags[link])
        for number in range(cells):
            cycle = first + model.CELL_BEATS * number
            t_end = model.cell_end_time(LINK_PS[link] / 1000.0, MODEL_PHASE_PS[link] / 1000.0, cycle)
            slots.append((t_end, link, cycle, conns[(first_conn[link] + number) % len(conns)]))
    restarted = {}
    for t_end, link, cycle, conn in sorted(slots):
        size = run.entries[conn].size
        if conn in restarted:
            seq = (restarted.pop(conn) + size) % model.SEQ_MOD
        else:
            seq = (run.next_seq[conn] + run.rng.randrange(size, 1 << 15)) % model.SEQ_MOD
            restarted[conn] = seq
        due = run.T(t_end) + run.rng.randint(120, 140)
        run.next_seq[conn] = (seq + 1) % model.SEQ_MOD
        run.send(link, cycle, conn, seq, due - run.entries[conn].offset)


def restarts_and_fixes(run, one_macro, wide):
    appended(run)
    # after the snapshot of the checkpoint before, whose counts would otherwise take in the section's first cells
    t = run.checkpoints[-1][0] + SNAPSHOT_WINDOW_NS + 50.0
    fix_section(run, FIX_CONNS, t, (0.0, 8.0, 3.0, 11.0))
    run.checkpoint(quiet_after(run, 100.0))
    fix_section(run, one_macro, quiet_after(run, 300.0), (0.0, 6.7, 3.0, 9.7))
    run.notes.append(f"restarts and the cells that clear their advance bit in turn at line rate, on {len(FIX_CONNS)} "
                     f"connections of 1-slot windows on one macro, then on {len(one_macro)} of 4-slot windows")
    run.checkpoint(quiet_after(run, 100.0))
    t = max(quiet_after(run, 300.0), run.checkpoints[-1][0] + SNAPSHOT_WINDOW_NS + 50.0, run.ring_clock_ns + 100.0)
    count = mix_section(run, wide, t, True)
    run.notes.append(f"restarts and the cells that clear their bit in turn on the {len(wide)} connections of macro 1, "
                     f"{MIX_CELLS} cells a link, with table reads over the ring, every cell within the one-macro "
                     "release bound")
    return finish_late(run, count)


def finish_late(run, count):
    """The final checkpoint, where up to count more cells than the model's may be counted late_release, since
    the model does not share out the table macro's cycles."""
    checks = []
    for label, terms in standard_terms():
        late = terms == {COUNTERS["late_release"]: 1}
        checks.append((label, terms, 0, count if late else 0))
    run.checkpoint_only(quiet_after(run), checks)
    run.end_ns = run.ring_clock_ns + 300.0
    return run


# Restarts and the cells that clear their bit in turn on the 200 connections of macro 1, so that each connection
# takes a cell every 500 ns and the write-back of its entry, dirty once the second cell has left, waits behind the
# macro's other accesses with no restart of the connection to take its place. Cell i of the section goes to link
# i mod 4 and to connection i mod 200, and a restart is from beyond the window or from behind it at random.
MIX_CELLS = 120
MIX_LAGS = (0.0, 2.5, 5.0, 7.5)


def mix_section(run, conns, t_start, reads):
    """One section, each cell's latest word bounded by the one-macro release rate; with reads, table reads over
    the ring go on back to back until the section's cells are due. Gives the section's number of cells."""
    first = len(run.cells)
    arrivals = []
    for index in range(model.LINKS * MIX_CELLS):
        link = index % model.LINKS
        cycle = run.link_cycle_at(link, t_start + MIX_LAGS[link]) + model.CELL_BEATS * (index // model.LINKS)
        arrivals.append((run.link_ns(link, cycle), link, cycle, conns[index % len(conns)]))
    restarted = {}
    for _, link, cycle, conn in sorted(arrivals):
        t_end = model.cell_end_time(LINK_PS[link] / 1000.0, MODEL_PHASE_PS[link] / 1000.0, cycle)
        size = run.entries[conn].size
        if conn in restarted:
            seq = (restarted.pop(conn) + size) % model.SEQ_MOD
        else:
            expected = run.next_seq[conn]
            if run.rng.random() < 0.5:
                seq = expected + run.rng.randrange(size, 1 << 15)
            else:
                seq = expected + (1 << 15) + run.rng.randrange((1 << 15) - size - 1)
            seq %= model.SEQ_MOD
            restarted[conn] = seq
        due = run.T(t_end) + run.rng.randint(120, 140)
        run.next_seq[conn] = (seq + 1) % model.SEQ_MOD
        run.send(link, cycle, conn, seq, due - run.entries[conn].offset)
    one_macro_bound(run, run.cells[first:])
    if reads:
        t_quiet = quiet_after(run, 0.0)
        run.wait_until(t_start)
        static = ENTRY_ALL & ~(ENTRY_EXPECTED | ENTRY_ADVANCE)
        number = 0
        while run.ring_clock_ns + TABLE_READ_NS < t_quiet - 300.0:
            conn = conns[(37 * number) % len(conns)]
            run.table_check(conn, run.entries[conn], static)
            number += 1
    return len(run.cells) - first


# Cells on connections of one table macro are released at 2 / 2.53 of the playout capacity (specification, section
# Table accesses): the queue below decides them by due time, each no earlier than its due time and 2.53 core cycles
# after the one before, and a cell's word may come the queue's delay plus 2 ns after a lone cell's would.
MACRO_CYCLES_PER_DECISION = 2.53
MACRO_GRAIN_NS = 2.0


def one_macro_bound(run, cells):
    core_ns = CORE_PS / 1000.0
    decided = -math.inf
    for cell in sorted(cells, key=lambda item: run.time_of((item.timestamp + item.offset) % model.TIME_MOD)):
        t_due = run.time_of((cell.timestamp + cell.offset) % model.TIME_MOD)
        decided = max(t_due, decided + MACRO_CYCLES_PER_DECISION * core_ns)
        run.macro_bound[cell.tag] = decided + MACRO_GRAIN_NS + (DUE_TO_WORD_CYCLES + 1) * core_ns


# A backlog of 96 cells of connections that are not in the connection cache, all due in one nanosecond, plays
# out one cell every two core cycles, so it must end within 96 slots of its first release.
BACKLOG_CONNS = 96
BACKLOG_BASE = 1024


def backlog_entries():
    conns = list(range(200, 200 + BACKLOG_CONNS))
    return conns, windows(conns, 8, base=BACKLOG_BASE, offset=1000,
                          expected=[index % model.NUM_BANKS for index in range(BACKLOG_CONNS)])


def backlog(run, conns):
    due = run.T(quiet_after(run, 300.0) + 900.0)
    for cell in burst(run, conns, due, lead=900.0, mark=False):
        run.backlog.add(cell.tag)
    run.backlog_slots = BACKLOG_CONNS

    # the same backlog again, due in another nanosecond of its fine bin, with its releases checked one by one
    due = run.T(quiet_after(run, 200.0) + 1000.0) | 0x9
    burst(run, conns, due, lead=900.0, mark=False)
    run.notes.append(f"{BACKLOG_CONNS} cells of uncached connections over the four table macros, all due in one "
                     "nanosecond and stored 660 to 900 ns before")


# Lone cells on a timebase whose steps are moved off the real-time pattern. A stretch of the timebase is given to
# the testbench as a step mask for each 32 cycles, from a falling core edge on, and the model keeps the real-time
# timebase, which the stretch leaves within a few nanoseconds. The testbench times every such cell from the cycle
# in which the port first shows its due time.
JITTER_CYCLES = 64
JITTER_OFFSET_PS = -300
PROMPT_SLACK_NS = 10.0


def port_value(run, t_ps):
    """The port's value after the rising core edge at t_ps (the testbench's edges fall on multiples of CORE_PS)."""
    return run.T(t_ps / 1000.0)


def nominal_values(run, edge, cycles=JITTER_CYCLES):
    """The real-time port values after each rising edge from the one before falling edge `edge` on."""
    rise = [edge * CORE_PS - (CORE_PS - CORE_PS // 2)] + [edge * CORE_PS + CORE_PS // 2 + k * CORE_PS
                                                           for k in range(cycles + 1)]
    return [port_value(run, t) for t in rise]


def jitter_values(run, edge, shape, rng, cycles=JITTER_CYCLES, stretch=(12, 30)):
    """The port's values after each rising edge of a stretch that starts at falling edge `edge`; index 0 is the
    value before the stretch. A sample takes rng as the moves of the nominal steps, by their number. The shapes
    fast, slow and random hold their own pattern over the cycles of stretch, then join the nominal steps."""
    nominal = nominal_values(run, edge, cycles)
    values = [nominal[0]]
    if shape in ("shift", "sample"):
        steps = [k for k in range(1, cycles + 1) if nominal[k] > nominal[k - 1]]
        moved = []
        for index, k in enumerate(steps):
            if shape == "sample":
                move = rng.get(index, 0)
            elif 2 < k < cycles - 2:
                move = rng.choice((-1, 0, 1))
            else:
                move = 0
            low = moved[-1] + 1 if moved else 1
            moved.append(min(max(k + move, low, k - 1), cycles))
        if len(set(moved)) != len(moved) or any(abs(a - b) > 1 for a, b in zip(moved, steps)):
            raise ValueError(f"{run.name}: a jittered step leaves its cycle by more than one")
        for k in range(1, cycles + 1):
            values.append(values[-1] + (1 if k in moved else 0))
    else:
        first, last = stretch
        # two steps at random in each three cycles
        stepped = set()
        if shape == "random":
            for start in range(first, last, 3):
                stepped.update(start + k for k in rng.sample(range(3), 2))
        for k in range(1, cycles + 1):
            value = values[-1]
            if first <= k < last:
                if shape == "random":
                    value += 1 if k in stepped else 0
                else:
                    value += 1 if shape == "fast" or k % 3 == 0 else 0
            elif k >= last and value > nominal[k]:
                value += 1 if k % 3 == 0 else 0
            elif k >= last and value < nominal[k]:
                value += 1
            else:
                value = nominal[k]
            values.append(value)
    for k in range(1, cycles + 1):
        if values[k] - values[k - 1] not in (0, 1):
            raise ValueError(f"{run.name}: jittered timebase steps by {values[k] - values[k - 1]}")
    if nominal[cycles + 1] - values[cycles] not in (0, 1):
        raise ValueError(f"{run.name}: jittered stretch does not join the timebase")
    return values


def jitter_stretch(run, edge, values):
    for block in range((len(values) - 1) // 32):
        mask = 0
        for bit in range(32):
            k = 32 * block + bit
            mask |= (values[k + 1] - values[k]) << bit
        t_ps = (edge + 32 * block) * CORE_PS
        kind = TIMED_TIMEBASE_STEPS | ((JITTER_OFFSET_PS & 0xFFFF) << 16)
        run.timed.append((t_ps / 1000.0, t_ps, kind, (values[32 * block] % model.TIME_MOD, mask)))


# A count that crosses into the core clock can show, around the first cycle n that shows the due time D: D-2, D-1,
# D-1, D-1, D, D+1, D+2, D+3, D+4, D+4, D+4 in cycles n-4 to n+6. From nominal steps to D-1 to D+5 spaced 2, 1, 2,
# 1, 2 and 1 cycles, the steps to D to D+5 move by these cycles.
SAMPLE_MOVES = {0: 1, 1: 1, 2: 0, 3: 0, 4: -1, 5: 1}
JITTER_CONN = 321


def jitter_entries():
    return windows([JITTER_CONN], 16, base=1024, offset=400, expected=40)


def jitter(run):
    conn = JITTER_CONN
    offset = run.entries[conn].offset
    shapes = ["shift"] * 24 + ["sample"] * 8 + ["fast"] * 8 + ["slow"] * 8
    t = quiet_after(run, 250.0)
    for number, shape in enumerate(shapes):
        edge = math.ceil(t * 1000.0 / CORE_PS)
        if shape == "sample":
            nominal = nominal_values(run, edge)
            steps = [k for k in range(1, JITTER_CYCLES + 1) if nominal[k] > nominal[k - 1]]
            index = next(i for i in range(10, len(steps) - 6)
                         if [steps[i + j] - steps[i + j - 1] for j in range(5)] == [2, 1, 2, 1, 2])
            values = jitter_values(run, edge, "sample", {index + j: move for j, move in SAMPLE_MOVES.items()})
            first = steps[index] + 1
        else:
            values = jitter_values(run, edge, shape, run.rng)
            window = range(14, 30) if shape in ("fast", "slow") else range(20, 44)
            first = run.rng.choice([k for k in window if values[k] > values[k - 1]])
        jitter_stretch(run, edge, values)
        due = values[first]
        lead = run.rng.uniform(165.0, 215.0)
        t_edge = (edge * CORE_PS + CORE_PS // 2 + (first - 1) * CORE_PS) / 1000.0
        cell = send_ending(run, number % model.LINKS, t_edge - lead, conn, due - offset, slip=0)
        run.prompt.add(cell.tag)
        t += 260.0
    run.notes.append(f"{len(shapes)} lone cells, each due in a stretch of the timebase whose steps leave the "
                     "real-time pattern by a cycle, or that advances in every cycle or every third cycle")


# A pair's older cell falls due at a step of the timebase that comes a cycle late, and its younger cell, of
# another connection, at the next step in the cycle after. The pick passes over the older entry as due at its
# decision, which then finds it not yet due, and two cycles later the younger entry's decision finds it due. The
# late step is one whose nominal spacings from the steps before and after are 1 and 2, or 2 and 1 with the next
# step moved as well. The pick's slot can fall on either parity of the stretch's cycles, so the pairs take both.
PAIR_CONNS = (JITTER_CONN, 500, 501)
PAIR_SHAPES = (((1, 2), (1,)), ((2, 1), (1, 1)))
PAIR_COUNT = 12


def close_pairs(run, t, count=PAIR_COUNT, spacing=110.0):
    for number in range(count):
        spacings, moves = PAIR_SHAPES[number % 2]
        parity = (number // 2) % 2
        edge = math.ceil(t * 1000.0 / CORE_PS)
        nominal = nominal_values(run, edge)
        steps = [k for k in range(1, JITTER_CYCLES + 1) if nominal[k] > nominal[k - 1]]
        index = run.rng.choice([i for i in range(8, len(steps) - 8)
                                if (steps[i] - steps[i - 1], steps[i + 1] - steps[i]) == spacings
                                and (edge + steps[i]) % 2 == parity])
        values = jitter_values(run, edge, "sample", {index + j: move for j, move in enumerate(moves)})
        first = steps[index] + 1
        jitter_stretch(run, edge, values)
        older, younger = run.rng.sample(PAIR_CONNS, 2)
        lead = run.rng.uniform(165.0, 215.0)
        t_edge = (edge * CORE_PS + CORE_PS // 2 + (first - 1) * CORE_PS) / 1000.0
        due = values[first]
        run.sorted_groups.append((due, due + 1))
        for slot, (conn, later) in enumerate(((older, 0), (younger, 1))):
            link = (2 * number + slot) % model.LINKS
            cell = send_ending(run, link, t_edge - lead, conn, due + later - run.entries[conn].offset, slip=0)
            run.jittered.add(cell.tag)
        t += spacing
    run.notes.append(f"{count} pairs of cells of two connections due 1 ns apart, the older at a timebase step "
                     "that comes a cycle late")


# Pairs on uneven timebases. The older cell of one connection is due at d and the younger of the other at d+1
# to d+3, so nothing is eligible before the older one, which must leave 7 or 8 cycles after the port first shows
# d. The timebase steps every third cycle until 9 cycles after it shows the younger cell's due time, or keeps
# the real-time rate with each step moved by up to a cycle, or steps in two random cycles of every three. Each
# pattern takes the younger cell's lead and the pick's parity in turn. The slow stretch also starts 3 to 12
# cycles before d in turn, because the steps before d decide which parity a pick meets that counts on the
# real-time rate.
# the older and younger cells take the lone cells' connection and this one in random order
UNEVEN_CONN = 322
UNEVEN_SHAPES = (("slow", 24), ("shift", 12), ("random", 12))
UNEVEN_CYCLES = 96
UNEVEN_SPACING_NS = 100.0
UNEVEN_LEAD_NS = (150.0, 210.0)
# the slow stretch's cycle that shows d, and how far ahead of it the stretch starts
UNEVEN_SLOW_DUE = 24
UNEVEN_SLOW_AHEAD = (12, 4, 6, 3)


def uneven_entries():
    return windows([UNEVEN_CONN], 16, base=1040, offset=400)


def uneven_pairs(run, t):
    count = 0
    for shape, pairs in UNEVEN_SHAPES:
        for number in range(pairs):
            later = 1 + number % 3
            parity = (number // 3) % 2
            edge = math.ceil(t * 1000.0 / CORE_PS)
            if shape == "slow":
                first = UNEVEN_SLOW_DUE
                edge += (edge + first + parity) % 2
                ahead = UNEVEN_SLOW_AHEAD[(number // 6) % len(UNEVEN_SLOW_AHEAD)]
                stretch = (first - ahead, first + 3 * later + 9)
                values = jitter_values(run, edge, shape, run.rng, UNEVEN_CYCLES, stretch)
            else:
                values = jitter_values(run, edge, shape, run.rng, UNEVEN_CYCLES, (12, 42))
                first = run.rng.choice([k for k in range(24, 34)
                                        if values[k] > values[k - 1] and (edge + k) % 2 == parity])
            jitter_stretch(run, edge, values)
            older, younger = run.rng.sample((JITTER_CONN, UNEVEN_CONN), 2)
            t_edge = (edge * CORE_PS + CORE_PS // 2 + (first - 1) * CORE_PS) / 1000.0
            due = values[first]
            run.sorted_groups.append((due, due + later))
            for index, (conn, behind) in enumerate(((older, 0), (younger, later))):
                link = (2 * count + index) % model.LINKS
                arrival = t_edge - run.rng.uniform(*UNEVEN_LEAD_NS)
                cell = send_ending(run, link, arrival, conn, due + behind - run.entries[conn].offset, slip=0)
                (run.jittered if behind else run.prompt).add(cell.tag)
            count += 1
            t += UNEVEN_SPACING_NS
    run.notes.append(f"{count} pairs of cells of two connections due 1 to 3 ns apart, the older one timed from its "
                     "due time, on a timebase that steps every third cycle, off the real-time steps by a cycle or "
                     "in two random cycles of three")
    return count


def pair_checks(uneven):
    """The standard checks after the close pairs and the uneven ones. The model keeps the real-time timebase,
    while each close pair's older cell can be decided two slots late on the jittered one and the younger after
    it, and an uneven pair's younger cell can be decided late behind the older."""
    checks = []
    for label, terms in standard_terms():
        late = terms == {COUNTERS["late_release"]: 1}
        checks.append((label, terms, 0, 2 * PAIR_COUNT + uneven if late else 0))
    return checks


RUNS = {
    "workload": run_workload,
    "burst": run_burst,
    "duplicates": run_duplicates,
    "late": run_late,
    "macro": run_macro,
    "overrun": run_overrun,
    "span": run_span,
    "reconfig": run_reconfig,
    "reset_link": run_reset_link,
    "reset_core": run_reset_core,
    "reset_all": run_reset_all,
    "errors": run_errors,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        run = RUNS[name]()
        models, releases, checks = write_run(run, arguments.out)
        optional = sum(1 for record in releases if record[6] & EXPECT_OPTIONAL)
        print(f"{name}: {len(run.cells)} cells, {len(releases)} releases ({optional} optional), "
              f"{len(checks)} checks, ends at {run.end_ns:.0f} ns")


if __name__ == "__main__":
    main()
