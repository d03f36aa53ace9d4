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

# minimum reset lengths, each as the specification derives it
RESET_MIN_PS = {"core": 4 * RING_PS, "rx": 4 * 1008, "ring": 4 * RING_PS}

# ring traffic as the testbench drives it: a packet takes nine ring cycles, a read also waits for its return
WRITE_NS = 45.0
READ_NS = 60.0
TABLE_WRITE_NS = 4 * WRITE_NS + 2 * READ_NS + WRITE_NS
TABLE_READ_NS = 2 * WRITE_NS + 4 * READ_NS
TABLE_SET_NS = TABLE_READ_NS + TABLE_WRITE_NS
TABLE_PREPARE_NS = 3 * TABLE_WRITE_NS + TABLE_READ_NS
CHECKPOINT_NS = 3 * READ_NS + WRITE_NS + model.COUNTER_COUNT * READ_NS + 100.0
PACKET_NS = WRITE_NS

# release window: the decision needs the timebase at the due time, and out_valid follows it by five cycles
OUTPUT_CYCLES = 5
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

RING_OPTIONAL = 1
TABLE_REFUSED = 2
TABLE_PREPARE = 4

TIMED_RESET = 1
TIMED_TIMEBASE = 2

DOMAIN_BITS = {"core": 0, "rx0": 1, "rx1": 2, "rx2": 3, "rx3": 4, "ring": 5}

CELL_BAD_CRC = 1
CELL_RESERVED = 2
CELL_FRAME = 4
CELL_TRUNCATE = 8

EXPECT_OPTIONAL = 1
EXPECT_BURST = 2
EXPECT_ONTIME = 4
EXPECT_SORTED = 8

FIGURE_WORKLOAD = 1
FIGURE_BURST = 2

ENTRY_ALL = (1 << 64) - 1
ENTRY_ENABLE = 1
ENTRY_OFFSET = 0xFFF << 32
ENTRY_EXPECTED = 0xFFFF << 16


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
        self.frame_errors = [0] * model.LINKS
        self.checkpoints = []
        self.extra_checks = []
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

    # clocks

    def link_ns(self, link, cycle):
        return (LINK_PHASE_PS[link] + cycle * LINK_PS[link]) / 1000.0

    def link_cycle_at(self, link, t_ns):
        return max(0, math.ceil((t_ns * 1000.0 - LINK_PHASE_PS[link]) / LINK_PS[link]))

    def T(self, t_ns):
        return self.timebase.value(t_ns)

    def time_of(self, timebase_value):
        return self.timebase.first_time(timebase_value)

    def hold_timebase(self, t_ns, value=None):
        if value is None:
            value = self.T(t_ns)
        t_ps = self.core_edge_ps(t_ns)
        self.timebase.set(t_ps / 1000.0, value, 0)
        self.timed.append((t_ps, TIMED_TIMEBASE, (value, 0)))
        return value

    def run_timebase(self, t_ns, value):
        t_ps = self.core_edge_ps(t_ns)
        self.timebase.set(t_ps / 1000.0, value, 1)
        self.timed.append((t_ps, TIMED_TIMEBASE, (value, 1)))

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
        cell.t_end = model.cell_end_time(LINK_PS[link] / 1000.0, LINK_PHASE_PS[link] / 1000.0, cycle)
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

    def ring_write(self, addr, data, t_ns=0.0, flags=0):
        self.ring_op(RING_WRITE, t_ns, flags, addr, data)
        self.ring_clock_ns += READ_NS if flags & RING_OPTIONAL else WRITE_NS

    def ring_read(self, addr, expect, mask=0xFFFFFFFF, t_ns=0.0, flags=0):
        self.ring_op(RING_READ, t_ns, flags, addr, 0, mask, expect)
        self.ring_clock_ns += READ_NS

    def wait_until(self, t_ns):
        if self.ring_clock_ns > t_ns:
            raise ValueError(f"{self.name}: ring work needs {self.ring_clock_ns:.0f} ns, wait at {t_ns:.0f}")
        self.ring_op(RING_WAIT, t_ns)
        self.ring_clock_ns = t_ns

    def table_set(self, conn, entry, t_ns=None, mask=ENTRY_ALL, refused=False, prepare=False, label=None):
        """A table write as software does it: read the entry, then write the fields under mask."""
        if t_ns is not None:
            self.wait_until(t_ns)
        start = self.ring_clock_ns
        flags = (TABLE_REFUSED if refused else 0) | (TABLE_PREPARE if prepare else 0)
        self.ring_op(RING_TABLE, 0, flags, conn, entry.encode(), mask)
        self.ring_clock_ns += TABLE_PREPARE_NS if prepare else TABLE_SET_NS
        self.table_ops.append((start, self.ring_clock_ns, conn, entry.copy(), mask, label))
        return start, self.ring_clock_ns

    def configure(self, conn, entry):
        self.config.append((conn, entry.copy()))
        self.table_set(conn, entry, prepare=True)

    def table_check(self, conn, entry, mask=ENTRY_ALL):
        self.ring_op(RING_TABLE_CHECK, 0, 0, conn, entry.encode(), mask)
        self.ring_clock_ns += TABLE_READ_NS

    def enable(self, value, t_ns=None):
        if t_ns is not None:
            self.wait_until(t_ns)
        self.ring_write(ADDR_CTRL, 1 if value else 0)
        self.enables.append((self.ring_clock_ns - WRITE_NS, self.ring_clock_ns + 20.0, value))

    def checkpoint(self, t_ns, quantities=None):
        """Counters and credits compared with the model at t_ns (a quiet time)."""
        self.wait_until(t_ns)
        group = len(self.checkpoints)
        self.checkpoints.append((t_ns, group))
        self.ring_op(RING_CHECKPOINT, 0, 0, group)
        self.ring_clock_ns += CHECKPOINT_NS
        return group

    def reset(self, domains, t_ns, length_ps=None):
        """Asserts the resets of domains at t_ns for their minimum length (or length_ps)."""
        if length_ps is None:
            length_ps = max(RESET_MIN_PS["rx" if name.startswith("rx") else name] for name in domains)
        mask = 0
        for name in domains:
            mask |= 1 << DOMAIN_BITS[name]
        t_ps = int(round(t_ns * 1000.0))
        self.timed.append((t_ps, TIMED_RESET, (mask, length_ps)))
        self.resets.append((set(domains), t_ps / 1000.0, (t_ps + length_ps) / 1000.0))

    def startup(self, connections, enable=True):
        """Power-on reset of every domain, the table, then the global enable."""
        self.entries = {conn: entry.copy() for conn, entry in connections}
        for conn, entry in connections:
            self.next_seq.setdefault(conn, entry.expected)
        self.reset(["core", "rx0", "rx1", "rx2", "rx3", "ring"], 0.0, 60000)
        self.ring_clock_ns = 120.0
        self.wait_until(120.0)
        self.ring_write(ADDR_CTRL, 0)
        self.ring_write(ADDR_STATUS, 0x2)
        for conn, entry in connections:
            self.configure(conn, entry)
        if enable:
            self.ring_write(ADDR_CTRL, 1)
        start = math.ceil((self.ring_clock_ns + 200.0) / 100.0) * 100.0
        self.wait_until(start)
        self.traffic_ns = start
        return start


# model runs

VARIANTS = [("low", 0), ("high", 0), ("mixed", 1), ("mixed", 2), ("mixed", 3), ("mixed", 4), ("mixed", 5)]


def pick(mode, rng, low, high):
    if mode == "low":
        return low
    if mode == "high":
        return high
    return rng.uniform(low, high)


def wire_fate(run, cell, mode, rng):
    """Whether a cell survives the resets of its link on the wire, and the framing errors it leaves."""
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


def simulate(run, mode, seed):
    rng = random.Random(seed * 7919 + len(run.name))
    timing = Timing(core_ns=CORE_PS / 1000.0, mode=mode, seed=seed)
    slice_model = Slice(run.timebase, timing, enable=True)
    for conn, entry in run.config:
        slice_model.configure(conn, entry)
    for cell in run.cells:
        slice_model.attribution.now = run.link_ns(cell.link, cell.start_cycle)
        if cell.flags & CELL_FRAME:
            slice_model.fates[cell.key()] = "framing"
            slice_model.charge(cell.key(), f"frame_error{cell.link}")
            continue
        slice_model.sent(cell)
        alive, errors = wire_fate(run, cell, mode, rng)
        if not alive:
            slice_model.fates[cell.key()] = "lost"
            if errors:
                slice_model.attribution.now = cell.t_end
                slice_model.charge(cell.key(), f"frame_error{cell.link}", errors)
            continue
        slice_model.add_cell(cell)
    for domains, t_assert, t_release in run.resets:
        if t_assert <= 0.0:
            continue
        slice_model.add_reset(domains, t_assert, t_release)
    for start, end, value in run.enables:
        slice_model.add_enable(pick(mode, rng, end, start + 10.0) if mode != "low" else end, value)
    for start, end, conn, entry, mask, label in run.table_ops:
        if start < run.traffic_ns:
            continue
        slice_model.add_table_write(pick(mode, rng, start + PACKET_NS * 3, end), conn, entry, mask, label)
    slice_model.run(run.end_ns)
    return slice_model


def core_reset_before(run, t_ns):
    latest = 0.0
    for domains, t_assert, t_release in run.resets:
        if "core" in domains and t_assert > 0.0 and t_assert < t_ns:
            latest = t_assert
    return latest


def quantity_range(run, models, t_ns, terms):
    """Bounds of a sum of signed quantities at t_ns, adding up each cause's own range over the variants."""
    counter_start = core_reset_before(run, t_ns)
    per_key = {}
    for index, slice_model in enumerate(models):
        for key, quantity, amount, t in slice_model.attribution.charges:
            if quantity not in terms or t >= t_ns:
                continue
            if quantity < 32 and t < counter_start:
                continue
            values = per_key.setdefault(key, [0] * len(models))
            values[index] += terms[quantity] * amount
    low = sum(min(values) for values in per_key.values())
    high = sum(max(values) for values in per_key.values())
    return low, high


def expected_releases(run, models):
    core_ns = CORE_PS / 1000.0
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
        lower = run.time_of(due) + OUTPUT_CYCLES * core_ns
        upper = record["latest"] + (OUTPUT_CYCLES + 2) * core_ns + RELEASE_MARGIN_NS
        flags = 0
        if len(record["seen"]) != len(models):
            flags |= EXPECT_OPTIONAL
        if record["burst"]:
            flags |= EXPECT_BURST
        if not record["late"]:
            flags |= EXPECT_ONTIME
        records.append((due, conn, seq, tag, lower, upper, flags))
    records.sort(key=lambda record: (record[0], record[1], record[2]))
    return records


def standard_terms():
    checks = []
    for name, number in COUNTERS.items():
        if name == "table_refused":
            checks.append(("table_refused less the refusals of power-up entries", {number: 1, 37: -1}))
        else:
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


def evaluate(run):
    models = [simulate(run, mode, seed) for mode, seed in VARIANTS]
    releases = expected_releases(run, models)
    checks = []
    for t_ns, group in run.checkpoints:
        for label, terms in standard_terms() + run.extra_checks:
            low, high = quantity_range(run, models, t_ns, terms)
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
        for index, (start, end) in enumerate(run.sorted_groups):
            if start <= due % model.TIME_MOD <= end or start <= due <= end:
                group = index + 1
                flags |= EXPECT_SORTED
        expect_lines.append(
            words(conn, seq, tag, due % model.TIME_MOD, int(lower * 1000), int(math.ceil(upper * 1000)), flags, group)
        )

    ring_lines = []
    for t_ns, kind, flags, addr, data, mask, expect in run.ring:
        ring_lines.append(
            words(t_ns, (kind << 24) | (flags << 16) | addr, data >> 32, data, mask >> 32, mask, expect >> 32, expect)
        )
    ring_lines.append(words(0, RING_END << 24, 0, 0, 0, 0, 0, 0))

    timed_lines = []
    for t_ps, kind, (first, second) in sorted(run.timed):
        timed_lines.append(words(t_ps, kind, first, second))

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


def spray(run, entries, t_start, t_stop, latency, copies=0.0, links=range(model.LINKS), weights=None, pattern=None):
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
        t_end = model.cell_end_time(LINK_PS[link] / 1000.0, LINK_PHASE_PS[link] / 1000.0, cycle)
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
        sent.append(run.send(link, cycle, record["conn"], record["seq"], record["ts"], tag=record["tag"]))
    return sent


def burst(run, conns, offset, t_due, links=range(model.LINKS), lead=300.0, spacing=1, mark=True):
    """Cells of conns, due within a few ns of t_due (timebase), sent ahead of it over the links."""
    sent = []
    link_list = list(links)
    t_send = run.time_of(t_due) - lead
    for index, conn in enumerate(conns):
        link = link_list[index % len(link_list)]
        timestamp = t_due - offset + (spacing * run.burst_index.get(conn, 0))
        run.burst_index[conn] = run.burst_index.get(conn, 0) + 1
        if timestamp <= run.last_timestamp.get(conn, -(1 << 30)):
            raise ValueError(f"{run.name}: burst timestamp of {conn} goes back")
        run.last_timestamp[conn] = timestamp
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + 1
        sent.append(run.send_at(link, t_send, conn, seq, timestamp, burst=mark))
    return sent


# runs

PLANE_DELAY = ((80.0, 120.0, 160.0, 200.0), 150.0)


def run_workload():
    run = Run("workload", 1, timebase_start=0xFFF000)
    conns = [3, 17, 64, 100, 130, 255, 256, 400, 513, 640, 700, 777, 800, 901, 1000, 1023]
    offsets = [500 + 25 * index for index in range(len(conns))]
    starts = [65500 + 7 * index for index in range(len(conns))]
    entries = windows(conns, 64, offset=offsets, expected=starts)
    start = run.startup(entries)
    stop = start + 5000.0
    spray(run, entries, start, stop, PLANE_DELAY, copies=0.1)
    due = run.T(stop) + 1200
    for round_index in range(4):
        burst(run, conns, dict(entries)[conns[0]].offset, due, lead=400.0)
    run.figures = FIGURE_WORKLOAD | FIGURE_BURST
    run.notes.append("line rate on every link with out-of-order spraying and 10% multicast copies")
    quiet = run.time_of(due + 40) + 400.0
    run.checkpoint(quiet)
    run.end_ns = run.ring_clock_ns + 200.0
    return run


RUNS = {
    "workload": run_workload,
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
