#!/usr/bin/env python3
"""Writes the restart runs of the macro probe into OUT/tests/cases/ (default build/probe_macro).

Each run is one restart section of test=macro on its own: 144 cells back to back on every link (432 in the long
runs), cell i of a link for connection i mod N, every cell a restart of a 4-slot window, due 120 to 140 ns after
it ends (500 to 520 ns in the lead500 runs). The connections share one table macro (4 i) or are spread over the
four (i), from 600 for 72 of them as in test=macro.

The mix runs put 200 connections on one table macro (macro + 4 i), with windows of 1 or 4 slots, offset 0, and
400 cells on each link: cell i of the burst on link i mod 4 for connection i mod 200. Each connection's cells are
a restart, from beyond the window or from behind it, and then the cell one window above the restart's number, in
turn, every cell due 120 to 140 ns after it ends. The reads runs add table reads over the ring back to back,
on connections of the same macro, through the burst."""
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


MIX_CELLS = 400
MIX_CONNS = 200


def run_mix(name, seed, macro, size, reads, cells=MIX_CELLS):
    run = cases.Run(name, seed, timebase_start=0x040000 + 0x1000 * seed)
    conns = [macro + 4 * index for index in range(MIX_CONNS)]
    rng = random.Random(seed)
    # windows from slot 64, since a configured entry whose base, size and offset match the table's power-up
    # zeros keeps its expected number of 0
    entries = cases.windows(conns, size, base=64, offset=0, expected=[rng.randrange(model.SEQ_MOD) for _ in conns])
    start = run.startup(entries)
    cases.pin_links(run, 50)
    t_start = start + 300.0
    lags = (0.0, 2.5, 5.0, 7.5)
    arrivals = []
    for index in range(model.LINKS * cells):
        link = index % model.LINKS
        number = index // model.LINKS
        cycle = run.link_cycle_at(link, t_start + lags[link]) + model.CELL_BEATS * number
        arrivals.append((link, cycle, conns[index % MIX_CONNS]))
    restarted = {}
    for link, cycle, conn in sorted(arrivals, key=lambda item: run.link_ns(item[0], item[1])):
        t_end = model.cell_end_time(cases.LINK_PS[link] / 1000.0, cases.MODEL_PHASE_PS[link] / 1000.0, cycle)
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
        run.send(link, cycle, conn, seq, due)
    if reads:
        t_quiet = cases.quiet_after(run)
        run.wait_until(t_start)
        number = 0
        static = cases.ENTRY_ALL & ~(cases.ENTRY_EXPECTED | cases.ENTRY_ADVANCE)
        while run.ring_clock_ns + cases.TABLE_READ_NS < t_quiet - 300.0:
            conn = conns[(37 * number) % MIX_CONNS]
            run.table_check(conn, run.entries[conn], static)
            number += 1
    run.notes.append(f"{MIX_CONNS} connections on table macro {macro}, {size}-slot windows, restarts and the cells "
                     f"that clear their bit in turn{', table reads over the ring' if reads else ''}")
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


for _macro in range(4):
    for _size in (1, 4):
        for _reads in (False, True):
            for _seed in (1, 2, 3):
                _name = f"mix_m{_macro}_w{_size}{'_reads' if _reads else ''}_{_seed}"
                RUNS[_name] = (lambda n=_name, s=_seed, m=_macro, w=_size, r=_reads: run_mix(n, s, m, w, r))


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
