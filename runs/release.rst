Releases
========

Release 1.0
-----------

Release 1.0 is commit ``7ba09f4``. It was cloned into an empty folder, with an empty ``build/``, and built
and judged there with::

   SIGNOFF_RECORD=1 make signoff THREADS=8
   signoff run signoff/ers_link_rx.toml --release -j 6 --out build/release/ers_link_rx
   signoff run signoff/ers_slice.toml --release -j 4 --out build/release/ers_slice

``make signoff`` built both levels from the RTL to GDS in about 14 minutes, wrote the top's bump sources
(unchanged from the committed file), ran the sign-off command on the receiver and then on the slice, each
with ``--record``, and then the project's own checks. The routed DEF of the slice was the same, byte for
byte, as that of a build of commit ``7901399`` in another folder, and the receiver's too, so the flow
repeats exactly at eight threads.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - ers_link_rx
     - ers_slice
   * - ``make signoff``, sign-off command with ``--record``
     - SIGNOFF PASS (25 passed, record not compared)
     - SIGNOFF PASS (28 passed, record not compared)
   * - ``make signoff``, project's own checks
     - pass
     - pass (scan shift, four-state reset, flat timing, lane skew, clock tree, cell mix, pin order, equivalence)
   * - ``signoff run --release``
     - SIGNOFF PASS (26 passed, record compared)
     - SIGNOFF PASS (29 passed, record compared)

Two release runs of the slice were stopped before they ended. The first, started beside the recording run,
was stopped after about 15 minutes when the machine had less than 2 GB of memory left. The second had passed
23 checks and failed none when it was stopped. The third, in the same folder and on the same
layouts, ran at four jobs for 2 h 36 min, beside a build of later commits for its second half, and passed every check, the record check included, which
compares the figures that the recording run wrote into ``runs/signoff.csv`` of the same checkout (the
committed file). Its last lines are in the run record *Sign-off reports of release 1.0*. The lock check had
nothing to compare in the release folder, at both levels, and is N/A there; it passes in the project's own
checkout.

Figures
~~~~~~~

The README of ``7ba09f4`` gives every figure beside its limit, and the table at the end of this record repeats them. The recorded figures are in
``runs/signoff.csv`` of commit ``7ba09f4``, the generated pin order in ``doc/pin_order.rst`` and the lane table in
``runs/lane_skew.tsv``, all from this run. On main after the release, ``runs/signoff.csv`` holds the figures that
``SIGNOFF_RECORD=1 make signoff`` recorded on the layouts of main's RTL (``dceb5b6``), whose slice figures differ
(section *Main after release 1.0* below); the lane table is still that of this run, and main's lane range is the same.

Slice, func: setup +12.8 ps at SS and +112.6 ps at FF, hold +21.9 ps at SS and +9.7 ps at FF; shift setup
+268.6 ps at SS. Receiver: setup +41.0 ps at SS, hold +9.9 ps at FF. Flat timing: setup +9.7 ps at SS, hold
+9.9 ps at FF. Lanes: -10.5 to +5.6 ps at SS, -8.7 to -1.1 ps at FF, least margin 24.5 ps. Core clock over both
levels: insertion 343.0 ps, skew 35.1 ps at SS. SLVT 16.7% of the slice's cells, 0.7% of the receiver's.
Utilization 62.7% placed and 65.1% routed. IR drop 1.80% on VDD and 1.68% on VSS at the top, 0.22% in the
receiver. Power 248.8 mW at TT (memories 188.5 mW). Synthesized cells 110,155 in the flow. Coverage 99.9% of
lines and branches; mutants 29 of 30 and 16 of 20 (slice), 29 of 30 and 20 of 20 (receiver).

Hand-off
~~~~~~~~

``make handoff THREADS=1 -j2`` then wrote the views from the same checkout's release layouts in 3 min 38 s: 25
files in ``build/handoff/`` (for each level GDS, LEF, routed netlist, Liberty and SPEF at SS, TT and FF and the
SDC of ``func`` and ``shift``, then the pin order, the lane table and its report, and the folder's
``README.rst``), with every pin item of the floorplan check passing at both levels (0 failed).

Faults found after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep of the testbench runs over later epochs, made after these runs, found two faults of the design in
release 1.0 that the bench check, which runs each run at its own epoch, does not show (design review rows T3 and
T4, run record *Testbench runs at later epochs*). They are fixed on main after the release, and release 1.0 is
not changed.

Not checked
~~~~~~~~~~~

Glitches and clock-domain crossings in the equivalence proof, the inside of the memories (black boxes
traced at their LEF pins), glitch power (activity from a run without delays), and the memories' power
beyond what their Liberty states, as each report notes.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt from its commit alone, in an empty folder with an empty ``build/``::

   git clone REPOSITORY ers-1.0 && cd ers-1.0 && git checkout 7ba09f4
   SIGNOFF_RECORD=1 make signoff THREADS=8
   signoff run signoff/ers_link_rx.toml --release -j 6 --out build/release/ers_link_rx
   signoff run signoff/ers_slice.toml --release -j 4 --out build/release/ers_slice

The flow repeats exactly at eight threads, so the layouts and the figures above come back. The README of that
commit gives the figures of release 1.0 beside the specification's limits. A clone of ``7ba09f4`` was checked
again with the sign-off command of version 1.6d (``signoff run signoff/ers_slice.toml --only lock,design,bench``):
design and bench pass, the twelve runs taking 52 s; its layouts were not rebuilt in that check.

Main after release 1.0
----------------------

The testbench runs each run at one epoch, and so at one phase of the link clocks, the ring clock and the
timebase against the core clock. Repeated at later epochs (``+epoch_us``), ``test=burst`` failed at 17 of 36
epochs and ``test=overrun`` at 11 of 52 on the RTL of release 1.0, and both causes were faults of the design
(run record *Testbench runs at later epochs*, design review T3 and T4):

- a rescue also woke, in its query cycle, the entries of the connection decided before it, which lost three
  slots and released a cell up to 5.7 ns after its window; the wake now comes in the decision cycle only,
  with an assertion (RTL ``a6abd48``);
- a bank's walk write waited in the single request register for a store-free link and held the descriptor
  port off the drainer, whose lead fell to 2 ns, so one to five cells left up to 11.5 ns after their due
  times; the walk write is no longer requested in the two cycles after a store insert (RTL ``66f4b52``).

With both fixes (RTL of ``dceb5b6``) all 340 runs of the sweep pass. A clean checkout of ``dceb5b6`` was laid
out again and judged by ``SIGNOFF_RECORD=1 make signoff THREADS=8``; its sign-off runs passed at both levels,
and its folder was lost with its machine before its files were committed. The same command was then run on a
clean checkout of ``1ce092c``, whose RTL, constraints, flow and checks are those of ``dceb5b6``, with the same
sign-off figures (slack, cells, cell area and power). ``signoff run --release`` then ran on those layouts.

.. list-table::
   :header-rows: 1

   * - run on ``1ce092c``
     - ers_link_rx
     - ers_slice
   * - ``make signoff``, sign-off command with ``--record``
     - SIGNOFF PASS (25 passed)
     - SIGNOFF PASS (28 passed)
   * - ``make signoff``, project's own checks
     - pass
     - pass
   * - ``signoff run --release``
     - SIGNOFF PASS (26 passed, on release 1.0's identical receiver layout)
     - SIGNOFF PASS (29 passed, record compared, 2 h 18 min at four jobs)

Figures of release 1.0 and of main's run on ``1ce092c``, from the sign-off command (both modes, SS, TT and FF,
extracted parasitics) and the project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``7ba09f4``)
     - main (run on ``1ce092c``)
   * - slice setup, func
     - +12.8 ps SS, +103.8 ps TT, +112.6 ps FF
     - +14.9 ps SS, +103.8 ps TT, +112.7 ps FF
   * - slice setup, shift
     - +268.6 ps SS, +473.3 ps FF
     - +254.2 ps SS, +467.6 ps FF
   * - slice hold, both modes
     - +21.9 ps SS, +9.7 ps FF
     - +22.7 ps SS, +7.7 ps FF
   * - receiver setup and hold
     - +41.0 ps SS, +106.6 ps FF; hold +25.6 ps SS, +9.9 ps FF
     - the same
   * - flat timing, func and shift
     - setup +9.7 ps, hold +9.9 ps; shift setup +397.3 ps, hold +9.9 ps
     - setup +12.3 ps, hold +9.5 ps; shift setup +425.1 ps, hold +10.3 ps
   * - lanes, 136 at SS and FF
     - -10.5 to +5.6 ps SS, -8.7 to -1.1 ps FF
     - the same
   * - core clock over both levels, SS
     - 343.0 ps insertion, 35.1 ps skew
     - 365.0 ps insertion, 43.9 ps skew
   * - clock pin slew, TT
     - slice 27.5 ps, receiver 36.9 ps
     - slice 30.8 ps, receiver 36.9 ps
   * - static IR drop at the top, VDD and VSS
     - 1.80% and 1.68%
     - 1.60% and 1.61%
   * - SLVT share, slice
     - 16.7%
     - 16.1%
   * - utilization, placed and routed
     - 62.7% and 65.1%
     - 62.5% and 64.7%
   * - power, workload at TT
     - 248.8 mW
     - 247.6 mW
   * - cells in the flow's synthesis
     - 110,155
     - 110,636

Release 1.1
-----------

Release 1.1 is commit ``15fccda``. Its RTL, constraints and flow are those of ``dceb5b6``, which fix faults T3
and T4 of release 1.0. Its testbench keeps the clock phases of epochs at which the release 1.0 RTL failed
(``test=burst`` and ``test=overrun``), its reference model gives the specification's windows, its bench tests the
first beat after each reset, and its sign-off plants nine faults of the design review (run records *Planted
faults and testbench runs with pinned phases*, *Testbench run time* and *Testbench bounds of the rescue, the refill, the CRC count, the window size code and the release windows*). It was cloned into
an empty folder, with ``build/`` a link to an empty folder, and built and judged there with::

   SIGNOFF_RECORD=1 make signoff THREADS=8
   signoff run signoff/ers_link_rx.toml --release -j 4 --out build/release/ers_link_rx
   signoff run signoff/ers_slice.toml --release -j 6 --out build/release/ers_slice

The receiver's release run was started while ``make signoff`` still ran, after the receiver's sign-off step.
``make signoff`` took 160 minutes: the flow built both levels in about 10 minutes, the
receiver's sign-off took 10 and the slice's 2 hours, and the project's own checks the rest. The routed DEFs of
both levels are the same, byte for byte, as those of the run on ``1ce092c``, and so is the layout picture.

.. list-table::
   :header-rows: 1

   * - run
     - ers_link_rx
     - ers_slice
   * - ``make signoff``, sign-off command with ``--record``
     - SIGNOFF PASS (26 passed, lock compared)
     - SIGNOFF PASS (30 passed, lock compared, nine planted faults caught)
   * - ``make signoff``, project's own checks
     - pass
     - pass (scan shift, four-state reset, flat timing, lane skew, clock tree, cell mix, pin order, equivalence)
   * - ``signoff run --release``
     - SIGNOFF PASS (27 passed, lock and record compared, 9 min 50 s at four jobs)
     - SIGNOFF PASS (31 passed, lock and record compared, nine planted faults caught, 73 min 46 s at six jobs)

The slice's release run ran on the layouts of the same checkout after ``make signoff``, alone on the machine.
Two earlier tries on these layouts were stopped before their end, with every check so far passing, because they
could not end within their sessions: the first, at three jobs beside ``make signoff``, after 1 h 50 min with 25
checks passed; the second, at eight jobs, after 35 minutes with 18 checks passed. The third, at six jobs, passed
all 31 checks: the release run adds the lock and record comparisons to the checks of ``make signoff``, and its
record check compares the figures that the recording run wrote into ``runs/signoff.csv`` of the same checkout
(17 of 17 equal). Its faults check caught the nine planted faults with the same runs and error counts as below
(327 s). Its DRC check ran the deck on 188 of the die's 936 windows, drawn by the command. The receiver's release
run likewise added the comparison with the record to its 26 checks.

The faults check of the slice in ``make signoff`` planted each fault of ``signoff/ers_slice.toml`` in a copy of the
project and ran the bench there (362 s); every fault failed the run that its entry names, and all twelve runs
pass without one:

.. list-table::
   :header-rows: 1

   * - fault
     - review row
     - failing run
     - errors
   * - ``rescue_wake_query_cycle``
     - T3
     - ``test=burst``
     - 1 error
   * - ``walk_write_holds_port``
     - T4
     - ``test=overrun``
     - 1 error (check 56)
   * - ``cache_victim_taken_entry``
     - T2
     - ``test=macro``
     - 187 errors
   * - ``round_robin_three_bits``
     - U1
     - ``test=macro``
     - 17 errors
   * - ``restart_behind_due_now``
     - S1, M1
     - ``test=duplicates``
     - 14 errors
   * - ``restart_beyond_due_passed``
     - M2
     - ``test=duplicates``
     - 6 errors
   * - ``ring_reset_clears_enable``
     - L4
     - ``test=reconfig``
     - 88 errors
   * - ``fill_above_table_read``
     - D7
     - ``test=macro``
     - 20 errors
   * - ``pick_passes_waiting_entry``
     - G1
     - ``test=burst``
     - 1 error

Figures
~~~~~~~

The README's targets table gives every figure of the release beside its limit. The slack, clock, lane, cell and
area figures equal those of the run on ``1ce092c`` (section *Main after release 1.0*); the power of the workload
run moved with the new testbench, to 249.4 mW at the slice (247.6 before) and 1.26 mW a receiver (1.14), and the
static IR drop to 1.60% on VDD and 1.61% on VSS at the top and 0.23% in the receiver. ``runs/signoff.csv``,
``runs/lane_skew.tsv`` and the layout picture are from this run. Coverage is 99.89% of lines and 99.86% of
branches at the slice and 100% at the receiver, and the mutants 29 of 30 and 16 of 20 at the slice (survivors
28, 101, 103, 105 and 109) and 30 of 30 and 20 of 20 at the receiver.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is the signed-off release of the slice. It is rebuilt from its commit alone, in an empty folder with an
empty ``build/``::

   git clone REPOSITORY ers-1.1 && cd ers-1.1 && git checkout 15fccda
   SIGNOFF_RECORD=1 make signoff THREADS=8
   signoff run signoff/ers_link_rx.toml --release -j 4 --out build/release/ers_link_rx
   signoff run signoff/ers_slice.toml --release -j 6 --out build/release/ers_slice

The flow repeats exactly at eight threads, so the layouts and the figures above come back. The specification's
limits were changed for the eight-bank derivative after the release: the slice's IR drop share went from 2.5% to
2.0%, its cells ceiling from 150,000 to 184,000, its outline goal was taken out, and the bank level's limits were
added. The sign-off command's lock check therefore reports those two files as changed on a checkout of
``15fccda`` (``signoff lock``: 2 of 3 locked files missing or changed, run on 2026-12-25), and the release's
verdicts stand as recorded above, against the limits committed with it. Its layouts met the new top share as well
(1.60% on VDD, 1.61% on VSS).

Main after release 1.1
----------------------

Main carries the eight-bank derivative as its one design: ``NUM_BANKS`` is 8, and the bank is hardened as a
third level, ``ers_bank``, placed eight times (specification, sections *Bank level* and *Floorplan*). Its state
and figures are in the README and in the run table; it is not signed off.
