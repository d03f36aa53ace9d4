#!/usr/bin/env python3
"""Rescue and refill latencies from the lines of tb/probe/ers_sched_probe.sv in bench logs."""
import collections
import sys


def latencies(path):
    rescues = collections.Counter()
    refills = collections.Counter()
    last_wait = pick_all = grant = None
    freed = []
    for line in open(path):
        if not line.startswith("PROBE "):
            continue
        fields = line.split()
        cycle, event = int(fields[1]), fields[2]
        if event == "wait":
            last_wait = cycle
        elif event == "pick_all":
            pick_all, grant = cycle, None
        elif event == "grant":
            grant = cycle
        elif event == "rescue":
            # the model counts from the first slot that finds the queue blocked, two cycles after the blocking decision
            rescues[(cycle - pick_all, grant - pick_all, cycle - (last_wait - 1) - 2, int(fields[3]))] += 1
        elif event == "free" and fields[3] == "32" and fields[4] == "1":
            freed.append(cycle - 1)
        elif event == "insert" and freed:
            refills[cycle - freed.pop(0)] += 1
    return rescues, refills


failed = False
for path in sys.argv[1:]:
    rescues, refills = latencies(path)
    print(path)
    for (decision, grant, model, released), count in sorted(rescues.items()):
        print(f"  rescue x{count}: grant P+{grant}, decision P+{decision}, {model} cycles from the first blocked slot,"
              f" {'released' if released else 'no effect'}")
        failed |= model not in (12, 14)
    for cycles, count in sorted(refills.items()):
        print(f"  refill of a full queue x{count}: {cycles} cycles from the freeing decision")
        failed |= not 4 <= cycles <= 7
sys.exit(1 if failed else 0)
