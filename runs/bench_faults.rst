Planted faults and testbench runs with pinned phases
====================================================

The sign-off plants each fault of the design that a design review row describes and whose fix was a small change
of the RTL. A patch in ``tests/faults`` restores the RTL before the fix, and its ``[[fault]]`` in
``signoff/ers_slice.toml`` names the testbench run that must then fail. The rows and the reasons for the rows
without a fault are in the design review, section *Planted faults*.

Pinned phases
-------------

Rows T3 and T4 were found by the sweep of the testbench over later epochs (run record *Testbench runs at later
epochs*), and with either fault put back every run passed at its own epoch. What made them fail was the phase of
the link clocks and of the core's two-cycle slots against the epoch, which moves with the length of the
configuration. A case can now pin both. The testbench announces the epoch's core edge at least 100 ns ahead, each
link stretches the low phase of one cycle so that its first rising edge after the epoch comes at the case's own
phase (``params.hex`` words 21 to 26), and the epoch is moved by one core cycle where needed to keep the count of
core edges before it even or odd. The generator's ``pin_links`` takes these values from the free-running clocks
at a given epoch.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - run
     - phases of
     - link edges after the epoch (ps), core edge
     - change of the case
   * - ``test=burst``
     - 44 us
     - 674, 1,242, 414, 1,020, even
     - none besides the pin
   * - ``test=overrun``
     - 87 us
     - 1,185, 1,065, 1,241, 795, odd
     - 36 walked connections in step in place of 39, offset 776 ns

With 36 connections in step a bank's share of one coarse bin is at most 36 cells, which the specification's
section *Load on one bank* brings to the fine wheel in time, so no release of the walked phase may be late and
check 56 (``late_release`` at checkpoint 1) must read 0 under the specification's own bounds. With 39 the last
cells of a walk may be released late, and a check that allows for that would also allow T4's late releases.

Results
-------

Each row is ``signoff run signoff/ers_slice.toml --only design,bench -j 4`` on a copy of the worktree at
``916cd4a`` with the patch applied.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - fault
     - row
     - failing runs
     - first error
   * - none
     -
     - none, 12 of 12 pass
     -
   * - ``rescue_wake_query_cycle``
     - T3
     - ``test=burst``
     - ``conn 4 seq 9 released at 2595631 ps, after the latest allowed 2589962 ps (due 4195327)``, and seven more
       cells 0.3 to 1.7 ns late
   * - ``walk_write_holds_port``
     - T4
     - ``test=overrun``
     - ``check 56 (tests/cases/overrun/checks.txt) at checkpoint 1: 4, expected 0 to 0``
   * - ``cache_victim_taken_entry``
     - T2
     - ``test=macro``, ``test=overrun``
     - ``conn 56 seq 2 skipped: seq 3 released before it`` (58 and 632 errors)
   * - ``round_robin_three_bits``
     - U1
     - ``test=duplicates``, ``test=macro``
     - ``check 0 (tests/cases/duplicates/checks.txt) at checkpoint 0: 104, expected 93 to 101``
   * - ``restart_behind_due_now``
     - S1, M1
     - ``test=duplicates``
     - ``conn 108 seq 3 released twice`` (18 errors)
   * - ``ring_reset_clears_enable``
     - L4
     - ``test=reconfig``
     - ``conn 612 seq 23 skipped: seq 45 released before it`` (90 errors)
   * - ``fill_above_table_read``
     - D7
     - ``test=macro``
     - ``conn 0 seq 8 skipped: seq 9 released before it`` (25 errors)

T3 and T4 were also run at other epochs with the bench binary of their rows: ``test=burst`` gives the same eight
errors with ``+epoch_us`` of 30, 31, 35, 37 and 44, and ``test=overrun`` the same count of 4 with 79, 80, 83, 84
and its own 75. Main passes ``test=burst`` at 31, 37 and 44 and ``test=overrun`` at 76 and 83. Before the core
edge was pinned, ``test=overrun`` gave 4 late releases at odd core edges and 2 at even ones.

T3's late cell stays past its window however the reference model orders the refill, since three slots after the
rescue are lost and the cell leaves 5.7 ns after the latest time allowed. T4's words all leave within their
windows (the latest 5.5 ns after the start of its window), so only check 56 catches it. Without the pin, the
unchanged 36-connection case fails on the release RTL at 79, 83, 87, 91 and 95 us (1 to 4 late releases) and
passes on main at all 21 epochs from 78 to 98 us.

The sign-off's own check, ``signoff run signoff/ers_slice.toml --only faults -j 2`` at ``950d2f9``, plants each
fault in a copy of the project and passes all seven, each caught by the run that its entry names, in 9 min 43 s.
The summary line and two of the items of its ``report.json``::

   PASS  faults       7 of 7 items passed, 582 s
   rescue_wake_query_cycle: caught by bench:run/test=burst: BENCH FAIL: 8 errors in run burst, ...
   walk_write_holds_port: caught by bench:run/test=overrun: BENCH FAIL: 1 errors in run overrun, ...

With ``--release`` the command refuses ``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``),
and a whole release run on layouts was not made.

Faults tried and not planted, since all twelve runs pass with them: a restart beyond the window without the
due-time test (M2), no dropped decision (G1), lead counts that stop at 63 ns (D2), fixups ranked above drain reads
(D4), and, in the receiver's own run of ``signoff/ers_link_rx.toml``, a core reset that leaves the handshake in
RELEASE (X1).

Bench time
----------

.. list-table::
   :header-rows: 1

   * - run
     - before, simulated and wall time
     - after
   * - ``test=burst``
     - 35 us, 4.4 s
     - 35 us, 4.9 s
   * - ``test=overrun``
     - 96 us, 14.3 s
     - 92 us, 11.9 s
   * - twelve runs, as the bench check reports them
     - 56 s
     - 51 s

The wall times come from runs at four jobs on a shared machine and vary by about 10%. The overrun run is shorter
because three fewer connections are configured.

With the testbench and cases of ``3d64d75``, ``signoff run signoff/ers_slice.toml --only coverage -j 3`` passes with
99.89% of lines and 99.86% of branches (89 s), and ``--only mutants -j 4`` catches 29 of 30 and 16 of 20 (2,008
s), with the same survivors 28, 101, 103, 105 and 109 as in the run record *Surviving mutants of the slice and the receiver*.

Not run: gate-level runs with the changed cases, and the receiver's four-state reset simulation with X1's fault.
