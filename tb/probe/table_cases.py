#!/usr/bin/env python3
"""Writes the table probes' runs for the slice's testbench into OUT/tests/cases/ (default build/probe_table)."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ers_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402
from ers_model import COUNTERS, Entry  # noqa: E402


def run_enable_keeps_expected():
    """Disable and enable by read and write around the release of the connection's only cell, then a late copy."""
    run = cases.Run("enable_keeps_expected", 21, timebase_start=0x020000)
    conn, seq, offset = 700, 1000, 2000
    entry = Entry(1, 64, 4, seq, offset)
    start = run.startup([(conn, entry)])

    held = cases.send_ending(run, 0, start, conn, run.T(start) + 1600 - offset)
    due = held.timestamp + offset
    run.table_set(conn, Entry(0), t_ns=held.t_end + 20.0, mask=cases.ENTRY_ENABLE, label="disable")

    # the read ends before the release and the write follows it
    run.table_set(conn, Entry(1, 64, 4, seq, offset), t_ns=run.time_of(due) - 350.0, label="enable as read")
    t_copy = run.ring_clock_ns + 100.0
    cases.send_ending(run, 1, t_copy, conn, held.timestamp, seq=seq, tag=held.tag, backwards=True)
    run.table_check(conn, Entry(1, 64, 4, seq + 1, offset))
    run.extra_checks.append(("drop_late", {COUNTERS["drop_late"]: 1}))
    run.notes.append("enable by read and write across the release of the only cell, and a late copy of it")
    return cases.finish(run)


def run_restart_rate(name, seed, behind):
    """Every cell restarts its connection: 72 connections with windows of 4, 144 cells on each link back to back,
    each connection taking every 72nd cell to end on any link, due 120 to 140 ns after it ends."""
    run = cases.Run(name, seed, timebase_start=0x030000 + 0x1000 * seed)
    conns = list(range(72))
    offset = 600
    entries = cases.windows(conns, 4, offset=offset)
    start = run.startup(entries)
    seqs = {conn: 0 for conn in conns}
    first = [run.link_cycle_at(link, start) + run.rng.randrange(10) for link in range(model.LINKS)]
    slots = []
    for index in range(144):
        for link in range(model.LINKS):
            cycle = first[link] + model.CELL_BEATS * index
            slots.append((run.link_ns(link, cycle + model.CELL_BEATS), link, cycle))
    # four cells after each other on one table macro, as when the links send the same connections in step
    used = [0] * 4
    for rank, (t_end, link, cycle) in enumerate(sorted(slots)):
        macro = (rank // 4) % 4
        conn = conns[4 * (used[macro] % (len(conns) // 4)) + macro]
        used[macro] += 1
        seqs[conn] = (seqs[conn] + (0x8000 + 5 if behind else 101)) % model.SEQ_MOD
        run.send(link, cycle, conn, seqs[conn], run.T(t_end) + run.rng.randint(120, 140) - offset)
    run.notes.append("every cell a restart, " + ("behind" if behind else "beyond") + " the window, at line rate")
    return cases.finish(run)


RUNS = {
    "enable_keeps_expected": run_enable_keeps_expected,
    "restart_beyond_1": lambda: run_restart_rate("restart_beyond_1", 1, False),
    "restart_beyond_2": lambda: run_restart_rate("restart_beyond_2", 2, False),
    "restart_behind_3": lambda: run_restart_rate("restart_behind_3", 3, True),
    "restart_behind_4": lambda: run_restart_rate("restart_behind_4", 4, True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/probe_table")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    root = os.path.join(arguments.out, "tests", "cases")
    for name in arguments.runs or list(RUNS):
        run = RUNS[name]()
        models, releases, checks = cases.write_run(run, root)
        print(f"{name}: {len(run.cells)} cells, {len(releases)} releases, {len(checks)} checks")


if __name__ == "__main__":
    main()
