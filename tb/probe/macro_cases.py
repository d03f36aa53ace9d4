#!/usr/bin/env python3
"""Writes the restart runs of the macro probe into OUT/tests/cases/ (default build/probe_macro).

Each run is one restart section of test=macro on its own: 144 cells back to back on every link (432 in the long
runs), cell i of a link for connection i mod N, every cell a restart of a 4-slot window, due 120 to 140 ns after
it ends (500 to 520 ns in the lead500 runs). The connections share one table macro (4 i) or are spread over the
four (i), from 600 for 72 of them as in test=macro."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ers_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402


def section(run, conns, behind, t_start, lags, lead, cells):
    """restart_section of gen_cases with cells on each link, due lead to lead + 20 ns after they end"""
    first = [len(conns) * quarter // 4 for quarter in (0, 2, 1, 3)]
    for link in range(model.LINKS):
        start = run.link_cycle_at(link, t_start + lags[link])
        for number in range(cells):
            conn = conns[(first[link] + number) % len(conns)]
            cycle = start + model.CELL_BEATS * number
            t_end = model.cell_end_time(cases.LINK_PS[link] / 1000.0, cases.MODEL_PHASE_PS[link] / 1000.0, cycle)
            expected = run.next_seq[conn]
            if behind:
                seq = expected + (1 << 15) + run.rng.randrange(1 << 15)
            else:
                seq = expected + run.rng.randrange(run.entries[conn].size, 1 << 15)
            due = run.T(t_end) + run.rng.randint(lead, lead + 20)
            run.next_seq[conn] = (seq + 1) % model.SEQ_MOD
            run.send(link, cycle, conn, seq, due - run.entries[conn].offset)


def run_restarts(name, seed, count, spread, behind, lead=120, cells=cases.RESTART_CELLS):
    run = cases.Run(name, seed, timebase_start=0x040000 + 0x1000 * seed)
    first = 600 if count <= 72 else 0
    step = 1 if spread else 4
    conns = [first + step * index for index in range(count)]
    rng = random.Random(count)
    base = cases.RESTART_BASE if count <= 72 else 0
    entries = cases.windows(conns, 4, base=base, offset=800, expected=[rng.randrange(model.SEQ_MOD) for _ in conns])
    start = run.startup(entries)
    cases.pin_links(run, 50)
    if count == 72 and lead == 120 and cells == cases.RESTART_CELLS:
        cases.restart_section(run, conns, behind, start + 300.0, (0.0, 8.0, 3.0, 11.0))
    else:
        section(run, conns, behind, start + 300.0, (0.0, 8.0, 3.0, 11.0), lead, cells)
    run.notes.append(f"{count} connections on {'four table macros' if spread else 'one table macro'}, every cell "
                     f"a restart {'behind the expected number' if behind else 'beyond the window'}, due {lead} ns "
                     "after it ends")
    return cases.finish(run)


RUNS = {}
for _count, _lead in ((72, 120), (200, 120), (250, 500)):
    for _spread in (False, True):
        for _behind in (False, True):
            for _seed in (1, 2):
                _name = (f"restart_{_count}_{'four' if _spread else 'one'}_{'behind' if _behind else 'beyond'}"
                         f"{'' if _lead == 120 else f'_lead{_lead}'}_{_seed}")
                RUNS[_name] = (lambda n=_name, s=_seed, c=_count, f=_spread, b=_behind, d=_lead:
                               run_restarts(n, s, c, f, b, d))

# three times as long, one macro
for _count, _lead in ((200, 120), (250, 500)):
    _name = f"restart_{_count}_one_beyond{'' if _lead == 120 else f'_lead{_lead}'}_long_1"
    RUNS[_name] = (lambda n=_name, c=_count, d=_lead: run_restarts(n, 1, c, False, False, d, 3 * cases.RESTART_CELLS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/probe_macro")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    root = os.path.join(arguments.out, "tests", "cases")
    for name in arguments.runs or list(RUNS):
        run = RUNS[name]()
        models, releases, checks = cases.write_run(run, root)
        print(f"{name}: {len(run.cells)} cells, {len(releases)} releases, {len(checks)} checks")


if __name__ == "__main__":
    main()
