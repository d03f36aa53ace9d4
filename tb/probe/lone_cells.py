#!/usr/bin/env python3
"""Writes the runs of the lone-cell probe: one connection, one cell at a time, each stored 150 to 210 ns before
its due time, on a timebase that advances at the rate of the probe's pattern."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ers_model as model  # noqa: E402
import gen_cases  # noqa: E402

# timebase steps per core cycle of each pattern that ers_release_probe.sv drives
RATES = {"real": 2 / 3, "jitter": 2 / 3, "every": 1.0, "third": 1 / 3}


class PatternTimebase(model.Timebase):
    """The pattern's timebase at its mean rate, from the epoch on."""

    def __init__(self, value, steps_per_ns):
        super().__init__(value)
        self.start = value
        self.steps_per_ns = steps_per_ns

    def value(self, t_ns):
        return self.start + int(math.floor(max(t_ns, 0.0) * self.steps_per_ns + 1e-9))

    def first_time(self, target):
        return max(0.0, (target - self.start) / self.steps_per_ns)


def lone_run(pattern, cells=48, conn=5):
    run = gen_cases.Run(f"lone_{pattern}", 11)
    run.timebase = PatternTimebase(run.timebase_start, RATES[pattern] * 1000.0 / gen_cases.CORE_PS)
    entries = gen_cases.windows([conn], 16, offset=600)
    start = run.startup(entries)
    t_send = start + 100.0
    for index in range(cells):
        link = index % model.LINKS
        cycle = max(run.link_cycle_at(link, t_send), run.next_cycle[link])
        t_end = model.cell_end_time(gen_cases.LINK_PS[link] / 1000.0, gen_cases.MODEL_PHASE_PS[link] / 1000.0, cycle)
        due = run.T(t_end) + 150 + run.rng.randrange(61)
        seq = run.next_seq[conn]
        run.next_seq[conn] = seq + 1
        run.send(link, cycle, conn, seq, due - 600)
        t_send = run.time_of(due) + 60.0
    return gen_cases.finish(run)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patterns", nargs="*", default=list(RATES))
    arguments = parser.parse_args()
    for pattern in arguments.patterns:
        run = lone_run(pattern)
        gen_cases.write_run(run, arguments.out)
        print(f"lone_{pattern}: {len(run.cells)} cells, ends at {run.end_ns:.0f} ns")


if __name__ == "__main__":
    main()
