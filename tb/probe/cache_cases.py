#!/usr/bin/env python3
"""Cases for two probes of the connection cache, written under a folder given as the first argument.

enable_sweep: one held cell per connection, and a write of the connection's enable bit timed to reach the core
from 66 to 34 ns before the cell's due time. backlog: 96 single-cell connections on all four table macros, all
due in the same nanosecond. backlog_pairs: the same with 48 connections of two cells each. Both backlogs read
every entry back once the cells have left."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as gen  # noqa: E402
from ers_model import Entry  # noqa: E402

# from the table_set call to the write reaching the core, measured by the probe's "write" lines
WRITE_DELAY_NS = float(os.environ.get("WRITE_DELAY_NS", "528.5"))


def enable_sweep():
    run = gen.Run("enable_sweep", 31, timebase_start=0x200000)
    count = 28
    conns = [40 + 5 * index for index in range(count)]
    entries = gen.windows(conns, 16, offset=1000)
    start = run.startup(entries)
    t = start + 200.0
    for index, conn in enumerate(conns):
        lead = 66.0 - index * 32.0 / (count - 1)
        disable = index % 2 == 0
        if not disable:
            run.table_set(conn, Entry(0), t_ns=t, mask=gen.ENTRY_ENABLE, label="disable")
            t = run.ring_clock_ns + 50.0
        t_write = t + WRITE_DELAY_NS
        due = run.T(t_write + lead)
        gen.send_ending(run, index % 4, t_write + lead - 900.0, conn, due - 1000)
        run.table_set(conn, Entry(0 if disable else 1), t_ns=t, mask=gen.ENTRY_ENABLE,
                      label=f"enable {0 if disable else 1} {lead:.1f} ns before due")
        run.notes.append(f"conn {conn}: enable {0 if disable else 1} written {lead:.1f} ns before due {due}")
        t = run.ring_clock_ns + 400.0
    run.wait_until(t + 300.0)
    for conn in conns:
        run.table_check(conn, mask=gen.ENTRY_ENABLE)
    return gen.finish(run, wait=False)


def backlog():
    run = gen.Run("backlog", 32, timebase_start=0x300000)
    conns = list(range(96))
    entries = gen.windows(conns, 8, offset=1000, expected=[index % 8 for index in range(96)])
    start = run.startup(entries)
    due = run.T(start + 1200.0)
    t_due = run.time_of(due)
    for index, conn in enumerate(conns):
        lead = 900.0 - 240.0 * index / 95
        gen.send_ending(run, index % 4, t_due - lead, conn, due - 1000, slip=40)
    run.notes.append(f"96 cells due at {due}")
    run.wait_until(gen.quiet_after(run))
    for conn in conns:
        run.table_check(conn)
    return gen.finish(run, wait=False)


def backlog_pairs():
    run = gen.Run("backlog_pairs", 33, timebase_start=0x380000)
    conns = list(range(200, 248))
    entries = gen.windows(conns, 8, base=512, offset=1000, expected=[index % 8 for index in range(48)])
    start = run.startup(entries)
    due = run.T(start + 1200.0)
    t_due = run.time_of(due)
    for index in range(96):
        conn = conns[index % 48]
        lead = 900.0 - 240.0 * index / 95
        gen.send_ending(run, index % 4, t_due - lead, conn, due - 1000 + index // 48, slip=40)
    run.notes.append(f"48 connections with two cells each, due at {due} and {due + 1}")
    run.wait_until(gen.quiet_after(run))
    for conn in conns:
        run.table_check(conn)
    return gen.finish(run, wait=False)


if __name__ == "__main__":
    root = sys.argv[1]
    names = sys.argv[2:] or ["enable_sweep", "backlog", "backlog_pairs"]
    for name in names:
        made = {"enable_sweep": enable_sweep, "backlog": backlog, "backlog_pairs": backlog_pairs}[name]()
        models, releases, checks = gen.write_run(made, root)
        print(f"{name}: {len(made.cells)} cells, {len(releases)} releases, {len(checks)} checks, "
              f"ends at {made.end_ns:.0f} ns")
