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

Rows M2 and G1
--------------

Five rows whose fix was a small change of the RTL passed all twelve runs with the fault put back: M2, G1, D2, D4
and X1. Directed traffic inside the existing runs now catches M2 and G1.

``test=duplicates`` replays the trace of M2 on conn 100 while its phase of expected cells in flight runs, on the
link that is idle between that phase's cells, so the run ends at the same time. Seq 9 is released, seq 0x800A
(half the numbers away) restarts the empty connection behind it, and a copy of seq 9 then arrives 172 ns after
its due time, beyond the new window. The reference model drops it as beyond the window (check 9, ``drop_beyond``,
goes from 1 to 2 and check 12, ``restart``, from 0 to 1). Without the due-time test the copy restarts the
connection and leaves again::

   BENCH ERROR 13009168 ps: conn 100 seq 9 released twice
   BENCH ERROR 19141200 ps: check 11 (tests/cases/duplicates/checks.txt) at checkpoint 0: 32794, expected 18 to 36

For G1 the 32 entries that a 40-ns timebase step makes eligible in ``test=burst`` were tried at the pinned phases
of every epoch from 30 to 65 us. Without the dropped decision the run failed at 16 of the 36 (31, 32, 34, 37, 39,
42, 45, 48, 50, 53, 55, 56, 58, 61 and 64 us), but not at 44 us, and T3's fault passed at every one of them that
was tried (31, 34, 37, 39, 42 and 45). The pin stays at 44 us, and the section is repeated once after the rest of
the run, ``later`` ns after the traffic before it has left. Of ``later`` = 0 to 240 in steps of 16, the fault
failed at 112, 128 and 240, and 112 was kept. The run is 512 ns longer, and its cases before the added section
are unchanged::

   BENCH ERROR 20588956 ps: conn 14 seq 13 (due 4195889) released after a younger cell (due 4195890)

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - fault
     - row
     - failing run
     - first error
   * - ``restart_beyond_due_passed``
     - M2
     - ``test=duplicates``
     - ``conn 100 seq 9 released twice`` (6 errors)
   * - ``pick_passes_waiting_entry``
     - G1
     - ``test=burst``
     - ``conn 14 seq 13 (due 4195889) released after a younger cell (due 4195890)``

Main passes all twelve runs with the new cases (``signoff run signoff/ers_slice.toml --only design,bench -j 4`` at
``2c710cc``). The sign-off's check of the planted faults, ``signoff run signoff/ers_slice.toml --only faults -j 3``
at the same commit, passes all nine in 404 s::

   PASS  faults       9 of 9 items passed, 404 s
   restart_beyond_due_passed: caught by bench:run/test=duplicates: BENCH FAIL: 6 errors in run duplicates, ...
   pick_passes_waiting_entry: caught by bench:run/test=burst: BENCH FAIL: 1 errors in run burst, ...
   rescue_wake_query_cycle: caught by bench:run/test=burst: BENCH FAIL: 1 errors in run burst, ...

T3's fault now gives one error in ``test=burst`` (``conn 4 seq 9 released at 2595631 ps, after the latest allowed
2591296 ps``), as it does on the cases of ``c1863d9``, whose reference windows are those of the specification.

G1 after the mend of the pick's exclusions
------------------------------------------

With the release step's mend of the pick's exclusions (run record *Lone cells late on a timebase off the
real-time pattern*) and the cache and table mends on main, ``pick_passes_waiting_entry`` passed all twelve runs,
the repeated timebase step of ``test=burst`` included. The entry under preparation is still excluded on the
real-time rule when the pick has another entry to take, so the fault now needs a timebase that holds at that
moment.

``test=span`` ends with twelve pairs of cells on a jittered timebase, after a checkpoint that keeps the run's
earlier checks as they were. In each pair a cell of one of connections 321, 500 and 501 falls due at a step of the
timebase that comes one cycle late, and a cell of another of them 1 ns later, at the next step in the cycle after.
The pick passes over the older entry as due at its decision, that decision finds it not yet due, and two cycles
later the younger entry's decision finds it due. Each pair is a sorted group of the testbench, and its windows
take the lone cells' slack of 10 ns without their count of cycles. The pairs alternate the parity of the late
step's cycle, and the six of one parity meet the pick's slot. On main the younger decision is dropped, the older
cell is decided two slots late and the younger one after it, and both count ``late_release`` (34 at the end
against 22 before the pairs). The pairs' own checkpoint allows two such releases a pair above the model's range.
With the fault put back the younger cell leaves first in all six pairs::

   BENCH ERROR 26799981 ps: conn 321 seq 88 (due 7404) released after a younger cell (due 7405)
   BENCH ERROR 26925377 ps: conn 501 seq 75 (due 7529) released after a younger cell (due 7530)
   BENCH ERROR 27258877 ps: conn 500 seq 69 (due 7863) released after a younger cell (due 7864)
   BENCH ERROR 27356259 ps: conn 501 seq 78 (due 7960) released after a younger cell (due 7961)
   BENCH ERROR 27695095 ps: conn 500 seq 72 (due 8299) released after a younger cell (due 8300)
   BENCH ERROR 27795145 ps: conn 501 seq 80 (due 8399) released after a younger cell (due 8400)
   BENCH FAIL: 6 errors in run span

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run, at ``c6f8405``
     - result
   * - ``--only design,bench -j 4``
     - 12 of 12 pass, the runs took 62 s in all
   * - the same on a copy with the fault's patch
     - ``test=span`` fails alone, with the six errors above
   * - ``--only faults -j 3`` on a copy whose configuration lists this fault alone
     - ``caught by bench:run/test=span``, 166 s
   * - ``test=span`` with ``+epoch_us`` of 9 to 16, main and fault
     - main passes at all eight, the fault fails with six errors at each (the other parity's six pairs at 9,
       11, 12 and 14 us)
   * - ``test=span`` at ``NUM_BANKS`` = 4, main and fault
     - main passes, the fault fails with the same six errors

The copy for the faults check also failed the pending row of ``walk_write_holds_port``, whose fault it left
out. At four banks the window of connection 321 was moved to base 960, since at 1,024 it does not fit the 1,024
slots, which the lone cells' section needs as well. The run is 2.0 us longer (21.1 to 23.1 us). Pairs due 2 or 3
ns apart were not tried. By the decision's timing the younger entry can be found due two cycles after the older
one was found not yet due only when their due times differ by 1 ns.

Rows without a fault
--------------------

D2, D4 and X1 still pass every committed run with the fault put back, and the design review now says so in the
rows' column of what covers them.

With lead counts of 6 bits only a cell that a walk sends to the due-now list more than 63 ns ahead is offered
early, and by the RTL it costs picks only while entries that are due but not preferred wait beside it. No phase
was written for it. With the fault, ``test=burst`` pinned at each epoch from 30 to 65 us and ``test=overrun``
pinned at every even epoch from 76 to 98 us all pass.

With fixups ranked above drain reads, the scheduler probe (``tb/probe/ers_bank_probe.sv``, bank 1) gives the
same least drain lead of 26 ns in the fine-bin phase of ``test=overrun`` as main, since there a bank stores and
plays out in different sequence periods. Phases added after it, of 12 to 24 of the walked connections stored
straight into fine bins at store leads of four sequence periods less 10 ns up to four periods and 56 ns (16 to
24 periods each), passed with the fault, and the least lead of bank 1 moved from 28 to 24 ns with 18
connections. None was kept. ``test=overrun`` pinned at every even epoch from 76 to 98 us passes with the fault as
well.

The receiver's fault (a core reset held off in RELEASE) passes all twelve runs and the receiver's four-state
reset simulation on RTL (the RTL half of ``make xprop-ers_link_rx`` with the faulty ``ers_link_reset.sv``,
``XPROP PASS``), since an unknown state reaches REQUEST through the default arm of the next-state logic. In two states the
fault only delays the request until the receive side reports that it has left its reset, and a core reset of the
minimum 20 ns still reaches CONFIRM before it ends, so the testbench's first-beat cells cannot tell the two apart.
That follows from the handshake's timing and was not run. The routed netlist's four-state run, which found the
row, was not made with the fault.

Row T3 after the near-queue and release-step mends
--------------------------------------------------

With the mends merged on main (``393b6e7``) all twelve runs passed with ``rescue_wake_query_cycle`` put back. A
probe bound into the testbench printed the decisions, wakes and near-queue inserts of ``test=burst``. While the
pick is held for a rescue the fetch stage reads no entry, so in the rescue's query cycle the decision registers
hold cache index 0 and the slot of number 0 of the connection in that cache entry. The fault wakes that
connection's entries whenever the slot is held. In the rescue section of five connections that was conn 0. Its
woken entries lost the pick to the in-order successors of the rescued conn 2, and its expected cell was refilled
24 cycles after the rescue, so three slots were lost and every window held.

A section at the end of ``test=burst`` now makes the woken connection cost slots that the reference windows
count. Under a held timebase the near queue fills with number 2 of conn 97, due first, and with numbers 1 to 16
of conn 96 and 1 to 15 of conn 98, due in turn one nanosecond apart. Conn 96 reaches the near queue first and
takes cache entry 0. Numbers 0 and 1 of conn 97 and number 0 of conns 96 and 98 arrive after the queue is full
and stay in the wheel. Every entry waits, the first rescue releases conn 97 seq 0, its entry waits again, and a
second rescue releases seq 1 20 cycles after the first. Only then are entries freed. With the fault the first
rescue's query cycle also wakes the 16 entries of conn 96. Each is decided and waits again, one every four
cycles, since the pick sets aside the other entries of a connection whose out-of-order entry is under
preparation, and the second rescue comes 82 cycles after the first::

   BENCH ERROR 137348208 ps: conn 97 seq 1 released at 8147739 ps, after the latest allowed 8116723 ps (due 4199979)
   BENCH ERROR 137352210 ps: conn 97 seq 2 released at 8151741 ps, after the latest allowed 8122059 ps (due 4199985)
   BENCH FAIL: 35 errors in run burst

The 35 errors are the second rescue and every later cell of the section. On main the section's releases leave
7.7 to 23.7 ns before their latest allowed times, the first rescue closest.

A first version gave conn 96 alone 30 entries due one nanosecond apart, and main failed it. The release step then
decided one entry every four cycles for the same reason, while the reference model decides one a slot, and the
first rescue left 30 ns after its latest allowed time. The model leaves that exclusion out, and the windows of
other traffic absorb it, so the section interleaves two connections and the model is unchanged.

The 36 cells of the section add as many draws of the model's random latencies before the first event, which
changes the mixed variants of the earlier sections. Of the 521 earlier windows, 41 moved their latest time by up
to 4 ns either way, and their cells are unchanged. Three more connections are configured before the epoch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``cfa0350``
     - without the fault
     - with ``rescue_wake_query_cycle``
   * - bench check at four jobs, the fault put back in a copy of the commit
     - 12 of 12 pass, runs 62 s in all
     - ``test=burst`` fails with 35 errors, 11 of 12 pass
   * - ``test=burst``, simulated time after the epoch
     - 10,297 ns (9,757 ns before)
     -
   * - sign-off's faults check, this fault alone
     -
     - caught by ``test=burst``, 161 s at three jobs

The failing run is the one that the fault's entry in the sign-off configuration names, so the entry stays as it
was. The faults check of the other two entries that name ``test=burst`` gives the same results as on main:
``fill_one_at_a_time`` is caught with 11 errors, and ``pick_passes_waiting_entry`` is not caught.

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

The trace of M2 adds no simulated time to ``test=duplicates`` (it ends at 19.14 us before and after), and the
repeated step of G1 adds 510 ns to ``test=burst`` (21.79 to 22.30 us), about 0.09 s at the usual 0.17 s per
simulated microsecond. The bench check of ``2c710cc`` reported 50 s for the twelve runs at four jobs, against 45 s
for ``c1863d9`` in the same hour, at a load average of 9 to 15 on the machine, so neither figure is the quiet
machine's. Three serial runs of each case on one binary gave 2.8 to 4.0 s for the old ``test=burst`` and 2.7 to
3.4 s for the new, within the noise.

Not run here: the four-state reset simulation of the routed receiver with X1's fault. The sign-off's runs of the
release give the gate-level runs, coverage and mutants of the final cases (run record *Releases*).

Eight banks
-----------

The runs below are on the hardened bank level at ``NUM_BANKS`` = 8 (``5c17d61``, merged as ``73639af``) with the
testbench of ``c6c6773`` or later, built by Verilator as the bench check builds it and run from copies of the
worktree.

**T4, walk write holding the port.** The patch is re-based onto the wheel bank of the bank level (the same three
lines, now at line 296, ``15ae792``) and applies to the RTL of ``5c17d61`` with every other patch. With it put
back all twelve runs pass, test=overrun included, and its releases are the same as without it. A bank now comes
round every eight sequence periods, 720 ns for the 36 connections of the walked phase, and a walk of a bank's
cells starts 208 to 496 ns before they are due, so the walk never meets the drain and store of the round after.
Four sections of test=overrun were tried that put a bank's walk, store and drain together:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - section
     - without the fault
     - with it
   * - 18 connections in step, 32-slot windows, offset 776 ns (two rounds of 360 ns and 56 ns), 32 periods
     - passes
     - passes, every release at the same time
   * - the same with 22 and 18 connections, offset two rounds and 10 ns
     - passes
     - passes, every release at the same time
   * - 24 of the walked connections in step with 12 new ones of offset 720 + 400 ns, 24 periods
     - passes
     - passes, every release at the same time
   * - 30 and 27 walked connections with 6 and 9 new ones of offset 720 + 400 and 720 + 360 ns
     - passes
     - passes, every release at the same time

A copy of the bench with a probe of each bank's descriptor port shows the three together in a few bank rounds. The
longest stretch in which a waiting walk write kept a wanted drain read off the port was 22 cycles (bank 1), and
the drain's lead of 48 to 63 ns absorbs it. At four banks a round took 360 ns with 36 cells, so the next round's
walk of 36 cells fell on a store and drain of 90 ns. At eight banks a walk that can fall on the store of the next
round holds at most about 22 cells, and a store burst lasts one sequence period, so no section tried keeps the
drainer off long enough. The fault's ``[[fault]]`` entry still names test=overrun, which does not fail, so the
sign-off's faults check will report T4 as not caught. The section that catches it is open, and the attempts'
generator is not committed.

**Coarse pointer passing a store (protocol models, wheel pointers).** test=late ends with a forward step of the
timebase by about 2 us (to 40 ns before a coarse boundary), after which F lags the timebase by some 125 fine
periods and C stands one bin ahead. Forty cells of the eight early connections are stored at line rate from 35 ns
after the step and fall due in the last 100 ns of the period that the timebase enters 40 ns after the step. They
go to bin C, whose walk is not enabled until F comes within 13 periods of it. On the RTL of ``5c17d61`` none of the
40 is released before the run ends::

    BENCH ERROR 23831200 ps: conn 200 seq 15 (due 8431004) never released
    BENCH ERROR 23831200 ps: 40 expected cells never released
    BENCH FAIL: 16 errors in run late

In a copy of the case that ends 9 us later, the cells leave 7.8 us after their windows (conn 207 seq 15 at
18,759,042 ps against 10,962,146 ps), once C has come round to the bin again. The cells before the section pass
as before. The wheel bank's coarse busy register takes the bin's list head alone, and the section is to pass once
it also counts a store that reaches the bin in its cycle. The run is listed in ``signoff/pending`` until then. A
first version stored cells due 100 ns after their arrival, while F was still catching up. Those were released up to
80 ns late in a burst when F reached them, which the specification allows (*Pointers*, cells mis-timed after a
jump) and the model's windows do not. The section's cells therefore fall due after F has caught up.

**Review row E3, two fine bins of one bank.** The 75 connections in step of test=overrun end with their next
numbers in bank 4, and 64 of them sent one cell each, 32 due in each of two consecutive fine periods, stored 90 to
250 ns ahead. No cell was released anywhere near a coarse turn or the 496 ns of the row's case: the 64 cells left
within 114 ns, the last about 90 ns after its due time. The timebase-step sections of test=burst pass at eight
banks. The section was not committed, because 36 of its releases came 4 to 27 ns after the reference model's
windows. The model fills the near queue as soon as a bin comes under the drainer, while the RTL drains one bank at
two lists, a cell every five cycles a list, and releases cells of bin F+1 ahead of the later cells of bin F. With
a bank and list rate added to the model (2.5 and 5 cycles, or 3 and 6 while the bank plays out, from 48 ns before
the bin) 12 releases still came up to 17 ns after their windows. The RTL reads bin F+1 while the near queue holds
up to 16 cells, so the rest of bin F waits until F reaches it, which the model does not follow. The model change
and the section are open.

**Reads of bin F+1 above six entries.** No case was built. The E3 section above is the nearest seen: bin F+1's
cells entered the queue and left before bin F's later cells, but nothing in it separates the RTL's threshold of 16
from the specification's 6, which needs a run of the RTL with the threshold at 6 for comparison, and none was
made.

**Release latency and copy assertions.** ``release_word_latency`` and ``word_has_release`` at the end of
``rtl/ers_slice.sv`` merged without a conflict and hold in all twelve runs on the bank level. No assertion compares
the spine's copy of the slot states with the banks' arrays in this RTL, so that check of review row E5 is still to
be written beside the copy.

Faults of the release step after the retake
-------------------------------------------

The retake of an excluded entry (run record *The older cell of a close pair late on an uneven timebase*) changed
the release step, so the patches of ``pick_passes_waiting_entry`` (G1) and ``pick_counts_on_timebase_rate`` no
longer applied and were written again on the new RTL, and the retake got a planted fault of its own.

* ``pick_passes_waiting_entry``: besides dropping no decision for the order, the patch now retakes an excluded
  entry only when the pick took none. The retake replaces a younger pick by the older entry that the pick passed
  over, which is G1's order rule in another form, and with only the first half of the patch put back the fault
  passed all twelve runs.
* ``pick_counts_on_timebase_rate``: the exclusions on leads that count on the timebase's rate and the offer count
  of 6 are put back beside the retake, whose not-due test keeps the query cycle's two due flags.
* ``pick_drops_prepared_entry``: the release step of ``42a7024``, without the retake.

``signoff run signoff/ers_slice.toml --only faults -j 6`` on the tree of ``ba5f641`` with these patches (commit
``371e207``), in 781 s:

.. code-block:: text

   OPEN  faults       14 of 15 items passed, 781 s
   pick_passes_waiting_entry: caught by bench:run/test=span: BENCH FAIL: 26 errors in run span
   pick_counts_on_timebase_rate: caught by bench:run/test=span: BENCH FAIL: 3 errors in run span
   pick_drops_prepared_entry: caught by bench:run/test=span: BENCH FAIL: 19 errors in run span

The one item that fails is ``walk_write_holds_port`` (T4), which is pending as before. The lone-cell fault is
now caught by 3 lone cells of ``test=span`` only, and not by the pairs on uneven timebases, since the retake takes
back most of the slots that its exclusions lose. That catch is thin, and a change of the lone cells' timing could
lose it.

The table's new order (run record *Restarts at line rate on one table macro released late*) changed the lines of
``ers_conn_table`` that ``restart_write_refuses_read`` replaces, so its patch was written again on them, and the
order got a planted fault of its own, ``write_back_ahead_of_fill``, which restores the table of ``371e207``.
``signoff run signoff/ers_slice.toml --only faults -j 6`` at ``7754356``, in 939 s:

.. code-block:: text

   OPEN  faults       15 of 16 items passed, 939 s
   write_back_ahead_of_fill: caught by bench:run/test=macro: BENCH FAIL: 691 errors in run macro
   restart_write_refuses_read: caught by bench:run/test=macro: BENCH FAIL: 240 errors in run macro
   fill_above_table_read: caught by bench:run/test=macro: BENCH FAIL: 138 errors in run macro

The other twelve are caught as before, and ``walk_write_holds_port`` (T4) is the one that fails.

The advance bit (run record *Restarts on one table macro over more connections than the cache holds*) took the
write-backs out of the one-macro restart sections, so ``write_back_ahead_of_fill`` no longer changed them, and
three patches (``cache_write_lookup_entry``, ``enable_write_takes_expected``, ``pick_drops_prepared_entry``) were
written again on the changed lines. The bit got a planted fault of its own, ``restart_without_advance``, and
``test=macro`` a section of restarts in turn with the cells that clear their bit, which catches
``write_back_ahead_of_fill`` again. ``signoff run signoff/ers_slice.toml --only faults -j 4`` at ``bce1e2e``, in
1,188 s:

.. code-block:: text

   OPEN  faults       16 of 17 items passed, 1188 s
   restart_without_advance: caught by bench:run/test=macro: BENCH FAIL: 966 errors in run macro
   write_back_ahead_of_fill: caught by bench:run/test=macro: BENCH FAIL: 110 errors in run macro
   enable_write_takes_expected: caught by bench:run/test=reconfig,verilator+rand+reset+2,verilator+seed+9: BENCH FAIL: 10 errors in run reconfig
   pick_counts_on_timebase_rate: caught by bench:run/test=span: BENCH FAIL: 3 errors in run span

The other twelve are caught as before, and ``walk_write_holds_port`` (T4) is the one that fails.
