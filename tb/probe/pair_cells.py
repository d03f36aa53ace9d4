#!/usr/bin/env python3
"""Writes the runs of the close-pair probe: an older cell of one connection and a younger cell of another, due
1 to 3 ns after it, stored on two links 150 to 210 ns before the older one's due time, one pair at a time, on a
timebase that advances at the rate of the probe's pattern."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ers_model as model  # noqa: E402
import gen_cases  # noqa: E402
from lone_cells import RATES, PatternTimebase  # noqa: E402

RATES = dict(RATES, random=2 / 3)
OLDER = 5
YOUNGER = 9


def pair_run(pattern, pairs=20):
    run = gen_cases.Run(f"pair_{pattern}", 13)
    run.timebase = PatternTimebase(run.timebase_start, RATES[pattern] * 1000.0 / gen_cases.CORE_PS)
    entries = gen_cases.windows([OLDER, YOUNGER], 16, offset=600)
    start = run.startup(entries)
    t_send = start + 100.0
    for index in range(pairs):
        lead = 150 + run.rng.randrange(61)
        later = 1 + index % 3
        cells = []
        for slot, conn in enumerate((OLDER, YOUNGER)):
            link = (2 * index + slot) % model.LINKS
            cycle = max(run.link_cycle_at(link, t_send), run.next_cycle[link])
            t_end = model.cell_end_time(gen_cases.LINK_PS[link] / 1000.0, gen_cases.MODEL_PHASE_PS[link] / 1000.0,
                                        cycle)
            cells.append((link, cycle, conn, t_end))
        due = max(run.T(t_end) for _, _, _, t_end in cells) + lead
        for slot, (link, cycle, conn, _) in enumerate(cells):
            seq = run.next_seq[conn]
            run.next_seq[conn] = seq + 1
            run.send(link, cycle, conn, seq, due + slot * later - 600)
        t_send = run.time_of(due + later) + 60.0
    return gen_cases.finish(run)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patterns", nargs="*", default=["third", "jitter", "random", "real"])
    arguments = parser.parse_args()
    for pattern in arguments.patterns:
        run = pair_run(pattern)
        gen_cases.write_run(run, arguments.out)
        print(f"pair_{pattern}: {len(run.cells)} cells, ends at {run.end_ns:.0f} ns")


if __name__ == "__main__":
    main()
