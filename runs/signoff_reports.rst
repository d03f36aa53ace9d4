Sign-off reports of the frozen layouts
======================================

Short excerpts of the sign-off command's runs (``signoff run signoff/LEVEL.toml -j 8 --record``) on the layouts
of commit ``f044861``, built from RTL ``068ab65``. The full reports are written to ``build/signoff/LEVEL/`` by
each run; the recorded figures are in ``runs/signoff.csv``.

Receiver
--------

Verdict and checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 4 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  parasitics   3 of 3 items passed, 22 s
    PASS  electrical   13 of 13 items passed, 22 s
    PASS  slack        30 of 30 items passed, 23 s
    PASS  corners      11 of 11 items passed, 24 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  lvs          7 of 7 items passed, 27 s
    PASS  crossings    7 of 7 items passed, 28 s
    PASS  routing      5 of 5 items passed, 44 s
    PASS  clocks       16 of 16 items passed, 63 s
    PASS  exceptions   3 of 3 items passed, 63 s
    PASS  constrained  19 of 19 items passed, 63 s
    PASS  sdc          23 of 23 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 100 s
    PASS  power        4 of 4 items passed, 116 s
    OPEN  coverage     1 of 2 items passed, 125 s
    PASS  ir           2 of 2 items passed, 160 s
    OPEN  bench        12 of 16 items passed, 175 s
    PASS  drc          3 of 3 items passed, 226 s
    OPEN  mutants      0 of 1 items passed, 233 s
    OPEN  gatesim      14 of 24 items passed, 238 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ers_link_rx (not signed off): 22 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Selected items::

    PASS  slack        30 of 30 items passed, 23 s
    PASS  lvs          7 of 7 items passed, 27 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  ir           2 of 2 items passed, 160 s
            note: static, with ideal supplies: VDD over its 3 pin shapes on M7; VSS over its 4 pin shapes on M7
    PASS  drc          3 of 3 items passed, 226 s
            note: 8878 markers lie in 11 rules that stock blocks break too, and are not judged
    OPEN  gatesim      14 of 24 items passed, 238 s
            fail synth/test=burst: fails from seed2, seed3, ones: BENCH FAIL: 2 errors in run burst, after: run burst: 200 expected releases, 39 ring operations, ends at 4745 ns; see /var/cache/ers-build/signoff/ers_link_...
            fail synth/test=macro: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1155 errors in run macro, after: run macro: 1500 expected releases, 45 ring operations, ends at 7577 ns; see /var/cache/ers-build/signof...
            fail synth/test=reconfig: fails from seed1, seed2, seed3, ones: BENCH FAIL: 4 errors in run reconfig, after: run reconfig: 265 expected releases, 39 ring operations, ends at 18520 ns; see /var/cache/ers-build/...
            fail synth/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in run reset_core, after: run reset_core: 1463 expected releases, 29 ring operations, ends at 7840 ns; see /var/cache/ers...
            fail synth/test=reset_all,verilator+rand+reset+2,verilator+seed+7: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in run reset_all, after: run reset_all: 1259 expected releases, 21 ring operations...
            fail final/test=burst: fails from seed2, seed3, ones: BENCH FAIL: 2 errors in run burst, after: run burst: 200 expected releases, 39 ring operations, ends at 4745 ns; see /var/cache/ers-build/signoff/ers_link_...
            fail final/test=macro: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1155 errors in run macro, after: run macro: 1500 expected releases, 45 ring operations, ends at 7577 ns; see /var/cache/ers-build/signof...
            fail final/test=reconfig: fails from seed1, seed2, seed3, ones: BENCH FAIL: 4 errors in run reconfig, after: run reconfig: 265 expected releases, 39 ring operations, ends at 18520 ns; see /var/cache/ers-build/...
            fail final/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in run reset_core, after: run reset_core: 1463 expected releases, 29 ring operations, ends at 7840 ns; see /var/cache/ers...
            fail final/test=reset_all,verilator+rand+reset+2,verilator+seed+7: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in run reset_all, after: run reset_all: 1259 expected releases, 21 ring operations...

Slice
-----

Verdict and checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    OPEN  coverage     1 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    6 of 6 items passed, 93 s
    OPEN  bench        16 of 20 items passed, 106 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  crossings    8 of 8 items passed, 358 s
    OPEN  mutants      0 of 1 items passed, 782 s
    PASS  rtl          6 of 6 items passed, 798 s
    PASS  lvs          7 of 7 items passed, 855 s
    PASS  electrical   13 of 13 items passed, 1398 s
    PASS  parasitics   3 of 3 items passed, 1410 s
    PASS  corners      11 of 11 items passed, 1418 s
    PASS  slack        36 of 36 items passed, 1419 s
    PASS  power        8 of 8 items passed, 1869 s
    PASS  ir           2 of 2 items passed, 2632 s
    PASS  exceptions   3 of 3 items passed, 2974 s
    PASS  clocks       16 of 16 items passed, 2975 s
    PASS  constrained  19 of 19 items passed, 2975 s
    PASS  sdc          27 of 27 items passed, 2976 s
    PASS  macros       15 of 15 items passed, 3020 s
    OPEN  gatesim      14 of 24 items passed, 3058 s
    PASS  routing      6 of 6 items passed, 3193 s
    PASS  drc          3 of 3 items passed, 3453 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ers_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Selected items::

    PASS  lvs          7 of 7 items passed, 855 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: ers_link_rx
    PASS  electrical   13 of 13 items passed, 1398 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1419 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ers_link_rx
    PASS  power        8 of 8 items passed, 1869 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each ers_link_rx counts with the 1.353 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2632 s
            note: static, with ideal supplies: VDD at the 78 points of power.sources; VSS at the 75 points of power.sources
    PASS  clocks       16 of 16 items passed, 2975 s
    PASS  routing      6 of 6 items passed, 3193 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 3453 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
            note: 219899 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail ers_link_rx: build/signoff/ers_link_rx/report.json says OPEN [open: listed at the block's level]

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``runs/signoff.csv``)
     - ``ers_link_rx``
     - ``ers_slice``
   * - setup slack, func, SS / FF (ps)
     - +40.1 / +107.1
     - +12.7 / +112.9
   * - setup slack, shift, SS / FF (ps)
     - +338.6 / +513.1
     - +210.0 / +445.0
   * - hold slack, both modes, SS / FF (ps)
     - +25.7 / +9.2
     - +25.0 / +10.1
   * - static IR drop, VDD / VSS
     - 0.25% (at its pins)
     - 1.57% / 1.71% (at the bumps)
   * - power, workload at TT (mW)
     - 1.35
     - 248.5, of which memories 189.4
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - placed cells, synthesized cells
     - 3,746, 3,089
     - 135,231, 108,646

Power and IR drop rest on the memories' stated power and their typical-only timing views, so they are
estimates. The slice's IR figures are the solver's worst drops in ``ir/VDD.log`` and ``ir/VSS.log`` of the run.
