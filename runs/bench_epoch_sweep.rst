Testbench runs at later epochs
==============================

Each testbench run starts its traffic at an epoch a little after its configuration ends, always at the same
phase of the link clocks, the ring clock and the timebase against the core clock. ``+epoch_us=N`` starts the
traffic at N us instead, while the expected windows and counter values stay those that the reference model
generated for the cases. The twelve runs of the slice's testbench were repeated at their own epoch and at the
20 whole microseconds after it, on the RTL and testbench of release 1.0 (``7ba09f4``), with the binary that the
sign-off command's bench check built in the release folder::

   obj/bench +verilator+seed+1 +test=NAME [the run's own options] +period_ns=0.6667 +epoch_us=N

The bench binary exits with 0 also on a failing run, so each run was judged by its ``BENCH PASS`` or
``BENCH FAIL`` line.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - run
     - epochs passed
     - failing epochs (errors)
   * - test=burst
     - 12 of 21
     - 31, 36, 39, 40, 41, 43, 47, 49 (1 each), 44 (8)
   * - test=overrun
     - 18 of 21
     - 83, 87, 91 (1 each)
   * - the other ten runs
     - 21 of 21 each
     - none

A separate sweep of test=burst over 30 to 65 us failed at 17 of 36 epochs (44, 52 and 57 with 8 errors, the
rest with 1).

In test=burst the single error is always the same cell, released 0.3 or 1.0 ns after the latest time that the
reference window allows::

   BENCH ERROR 33591454 ps: conn 4 seq 9 released at 2590962 ps, after the latest allowed 2589962 ps (due 4195327)

At epochs 44, 52 and 57 that cell leaves 5.7 ns after its window and seven cells after it (connection 4 numbers
10 to 15, connection 1 number 10 and connection 3 number 15) 0.3 to 1.7 ns after theirs. The cell is the one
that the run's rescue releases, so the rescue's latency or the refill behind it varies with the phase.

In test=overrun the error is the slice's own count of late releases after the two phases of connections in
step (the specification's section *Load on one bank*), which must stay 0::

   BENCH ERROR 98271200 ps: check 56 (tests/cases/overrun/checks.txt) at checkpoint 1: 5, expected 0 to 0

All 1,362 cells are released, and none leaves its reference window, but one to five leave after their due
times.

Causes and fixes
----------------

Both were faults of the design, and both were fixed after release 1.0 (design review rows T3 and T4). In
test=burst the rescue woke, in its query cycle, the entries of the connection decided before it (run record
*Rescue wake in test=burst at other epochs*). In test=overrun a bank's walk write waited in the single request
register and held the descriptor port off the drainer between bursts of stores (run record *Walk writes that
held the drainer off a bank's port*). The reference model and the cases did not change.

On the RTL with both fixes (``dceb5b6``) the same sweep, from the binary of ``signoff run signoff/ers_slice.toml
--only design,bench`` on that commit, passes everywhere:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - runs
     - release 1.0 (``7ba09f4``)
     - ``dceb5b6``
   * - twelve runs, own epoch and 20 later ones each
     - 240 of 252
     - 252 of 252
   * - test=burst, 30 to 65 us
     - 19 of 36
     - 36 of 36
   * - test=overrun, 79 to 130 us
     - 41 of 52
     - 52 of 52

The sign-off command's bench check runs each run at its own epoch only, where all twelve passed on both RTLs.
The sweep is not part of the bench check, and gate-level runs, coverage and mutants at later epochs were not run.
