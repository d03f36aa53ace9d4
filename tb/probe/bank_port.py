#!/usr/bin/env python3
"""Sums up the lines of tb/probe/ers_bank_probe.sv in each log: how the bank's port cycles were used, and the
least lead of a drained cell to its due time."""
import re
import sys

LINE = re.compile(r"BANK (\d+) (\d+) T (\d+) F \d+ C \d+ store (\d) playout (\d) grant (\d{6}) request (\d) (\d) "
                  r"walk \d pop (\d)(\d)(\d) due (\d+)")


def summary(path):
    cycles = granted = stores = playouts = idle_walk_write = idle = drains = 0
    least_lead = None
    for line in open(path):
        found = LINE.match(line)
        if not found:
            continue
        _, _, now, store, playout, grant, request, engine, _, pop0, pop1, due = found.groups()
        cycles += 1
        if grant != "000000":
            granted += 1
        elif store == "1":
            stores += 1
        elif playout == "1":
            playouts += 1
        elif request == "1" and engine == "1":
            idle_walk_write += 1
        else:
            idle += 1
        if pop0 == "1" or pop1 == "1":
            drains += 1
            lead = int(due) - int(now)
            least_lead = lead if least_lead is None else min(least_lead, lead)
    if cycles == 0:
        raise SystemExit(f"{path}: no probe lines")
    print(f"{path}: {cycles} cycles, {granted} granted, {stores} stores, {playouts} playout reads, "
          f"{idle_walk_write} idle under a waiting walk write, {idle} idle otherwise; "
          f"{drains} cells drained, least lead {least_lead} ns")


for name in sys.argv[1:]:
    summary(name)
