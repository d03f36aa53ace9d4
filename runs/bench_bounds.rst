Testbench bounds of the rescue, the refill, the CRC count, the window size code and the release windows
======================================================================================================

The reference model gave the rescue 12 to 16 cycles and a refill of a full near queue 4 to 8 cycles, against
the figures of the specification's sections *Rescue* and *Near queue and pick*. It took a window size code above
8 as written, where the specification takes it as 8, and it counted a header CRC error only when the cell was
classified, where the receiver counts it when the header has been checked, also for a cell that a link reset then
discards. Each bound now follows the specification, and the cases are generated again from the model.

Rescue and refill in the waveform
---------------------------------

``tb/probe/run.sh`` builds the slice's testbench with ``tb/probe/ers_sched_probe.sv`` bound into it, runs the
twelve runs of ``designs/ers_slice.json`` and reads the scheduler's events with ``tb/probe/sched_latency.py``,
which fails on a rescue outside 12 or 14 cycles or a refill outside 4 to 7 (seen to fail on a log with a rescue of
16 cycles and a refill of 10). At the RTL of ``068ab65``::

    build/probe2/burst.log
      rescue x1: grant P+4, decision P+10, 12 cycles from the first blocked slot, released
      refill of a full queue x3: 4 cycles from the freeing decision
    build/probe2/macro.log
      rescue x26: grant P+4, decision P+10, 12 cycles from the first blocked slot, released
      refill of a full queue x21: 4 cycles from the freeing decision

The run late adds one rescue and one refill and the workload one refill, of the same latencies. The last wait bit
is set in the update cycle after the blocking decision, the blocked queue is registered in the next cycle, and
the pick over every entry P comes four cycles after that decision. The model's first blocked slot is two cycles
after it, so its 12 cycles end in P+10, the specified decision. The descriptor read is granted in P+4 and returns
in P+7, where the specification's table had P+3 and P+6, and it is corrected. A store to the bank in P+4 moves the
grant to P+5 and the decision to P+12, and stores come in even cycles only, so 14 cycles is the model's upper
bound instead of 16. No run of the bench refuses a rescue's grant, and no refill of a full queue needed a cache
fill, so the bounds of 14 and 7 cycles are not reached there.

Header CRC errors and link resets
---------------------------------

The errors run sends 12 cells with a header CRC error on each of links 1 and 2, each followed by a link reset
whose pin falls 1 to 24 ns after the first edge of beat 1. The receiver counts 10 errors on link 1 and 11 on
link 2: the reset that falls 3.0 ns after beat 1 reaches the core before the error on link 1, and the one at
3.7 ns on link 2 comes after it. The old model expected 1 to 8 and 0 to 8, from the cells that reach their
classification, and the run failed on both counters. The new model counts the error when its event reaches the
core and gives 10 to 11 for each link.

Window size code 12
-------------------

The same run already wrote a 256-slot window with code 12 (connection 807), beside one with code 8 (806), but
its cells kept to slots that both readings of the code give. Each connection now gets a cell 256 numbers past the
expected one after the window has drained, which restarts it (restart 2, missing 512). With the code taken as
written the model expects connection 807 to accept the cell in its window, and the run fails on ``restart``
(2 against 1).

Bench results
-------------

``signoff run signoff/ers_slice.toml --only design,bench`` before the changes and after each of them:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - state
     - runs passed
     - failing runs
   * - ``49bbc76``, before
     - 8 of 12
     - macro (1,155 errors), reconfig (4), reset_core (10), reset_all (10)
   * - rescue and refill bounds narrowed
     - 8 of 12
     - the same, with the same error counts
   * - window size code clamped
     - 8 of 12
     - the same
   * - CRC count of discarded cells
     - 8 of 12
     - the same

The four failing runs fail as listed in ``signoff/pending``, and their error lines after the last change are the
same, line for line, as before the first, so none of them comes from the narrowed bounds. The receiver's
configuration, ``signoff run signoff/ers_link_rx.toml --only design,bench``, runs the same bench and gives the same
result.

Release windows
---------------

Four release windows of the reference model were narrower than the specification, so that a legal change of the
design could fail the bench. Each now follows the specification, and the cases are generated again by
``model/gen_cases.py`` at ``c4e6ac4``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 22 8

   * - window
     - before
     - specification
     - now
     - exact
   * - a successor's rank after a release
     - in order from the next slot, ahead of every older entry
     - the pick sees the in-order bit only after the update (*Near queue and pick*, *Scheduler pipeline*)
     - ranked by age until the decision 6 or 8 cycles after the release, one variant for each
     - yes
   * - refill order of a full near queue
     - the earliest waiting cell of each connection due less than 16 ns after the first, ranks 0 to 6
     - any cell due within 16 ns of the earliest or already due, and a cell stored late behind cells stored
       before it (*Near queue and pick*)
     - that set, oldest first at ranks 0 to 6, newest first at ranks 1 to 3, a random choice in the mixed
       variants
     - set yes, orders sampled
   * - near-queue lead of a walked cell
     - 63 ns
     - 79 ns when the walk chose bin F+2 (*Near queue and pick*)
     - 79 ns for a cell stored more than 208 ns before its coarse bin, every variant also run at 63 ns
     - yes
   * - a walk of more than 36 cells of one bank
     - none late
     - the k-th cell relinked 8k cycles after a start at most 208 ns before the bin (*Load on one bank*)
     - released up to 5.33k - 192 - d ns late at its latest position, d its due time into the bin
     - cell yes, count no

The store order within a bank, which sets a cell's position in its walk, is taken as known only for cells that
ended more than 7 ns apart on the links, the model's own jitter of the classification. In test=overrun 13 of the
walked phase's bank and bin groups hold 38 or 39 cells. Four cells can be late, by up to 14.0, 5.7, 1.0 and 0.7 ns,
and check 56 (``group 1 late_release``) is now 0 to 4 instead of 0 to 0. The count adds each cell's own bound,
while two of them need the same walk position, so 3 is the tightest bound and 4 is one above it. The RTL
released the four cells 0.6 to 0.9 ns after the earliest allowed time (``+trace_out``).

The specification's section *Load on one bank* now gives the lateness of the k-th cell, which the 5.3 ns a cell
stated only for a cell due at the start of its bin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - run
     - windows wider
     - windows narrower
     - checks changed
   * - burst
     - 70, up to 5.3 ns
     - 0
     -
   * - overrun
     - 5, up to 12.0 ns
     - 0
     - check 56 late_release 0 to 0 becomes 0 to 4
   * - workload
     - 85, up to 30.7 ns
     - 16, up to 2.7 ns
     - late_release 227 to 329 becomes 226 to 326
   * - late, reconfig, span
     - 67, up to 2.7 ns
     - 13, up to 1.3 ns
     - late_release by 1 to 3
   * - reset_core, reset_all, reset_link
     - 389, up to 24.0 ns
     - 182, up to 14.7 ns
     - late_release, missing, released and credits by 1 to 82
   * - duplicates, errors, macro
     - 0
     - 0
     -

The windows are the union over the model's variants, now 52 and 16 more for runs that write the enable, and
generation takes 2 minutes instead of 40 s. Where traffic and resets interleave the variants' outcomes move with
any change of the model, so some windows narrowed while the bounds behind them widened. A first version took the
79-ns lead in every slow variant and left no variant at 63 ns. test=reset_all then failed on main's RTL::

    BENCH ERROR 10301148 ps: conn 746 seq 93 released at 2300150 ps, after the latest allowed 2299149 ps (due 2519)

Every variant is therefore run at both leads, and all twelve runs pass.

In test=burst the windows of the rescue phase widened by 1.3 to 4.0 ns. Conn 4 seq 9 may now leave until
2,591.3 ns (before 2,590.0) and seq 10 until 2,600.6 ns (before 2,598.0). A wake of the wrong connection by the
rescue that costs three slots, 1.0 and 1.7 ns on these cells, now lies within the windows, and only its delay of
5.7 ns is caught by them.

``signoff run signoff/ers_slice.toml --only design,bench -j 3`` on main's RTL with the new cases passes 12 of 12
runs, and ``python3 -m pytest -q model`` passes 27 tests. The same binary passes test=burst at ``+epoch_us=31``,
44, 52 and 57, test=overrun at 83, 87, 99 and 107 and test=macro at 40. No full sweep of the epochs was run.

The cases of release 1.1 (``15fccda``) put 36 connections in step into the walked phase of test=overrun in place
of 39 (run record *Planted faults and testbench runs with pinned phases*), so no bank holds more than 36 cells
of one coarse bin, no walked cell may be late, and the model writes check 56 as 0 to 0 again, the
specification's own bound. The bench check of ``15fccda`` passes all twelve runs with these cases.

Eight banks
-----------

The reference model runs at ``NUM_BANKS`` = 8 (2,048 slots), so a skip examines eight slots in each decision and
a gap of g numbers costs ceil(g / 8) decisions. Every other window of the model is independent of the bank count.
``python3 model/gen_cases.py`` wrote the cases again, and ``python3 -m pytest -q model`` passes 27 tests, two of
them rewritten for eight banks (a gap of 33 numbers in five decisions, windows inside 2,048 slots).

Three cases were built on the bank count and were rebuilt so that they test what they tested before:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - case
     - four banks
     - eight banks
   * - test=overrun, connections in step
     - windows start on a multiple of four, so number k of every window is in bank k mod 4; the direct phase
       has 4-slot windows
     - windows start on a multiple of eight, number k is in bank k mod 8, and the direct phase has 8-slot
       windows, the smallest that the mapping spreads over all banks
   * - test=overrun, walked phase
     - 36 connections, offset 776 ns (eight periods and 56 ns), so one bank stores, drains and plays out at once
     - unchanged: eight periods are a multiple of the eight banks, a bank comes round every 720 ns and takes the
       36 cells of one period in a coarse bin, the walk bound of the specification's section *Load on one bank*
   * - test=duplicates, high window
     - 256 slots at slot 768, the top 64 rows of every bank, held cell in row 254
     - 256 slots at slot 1,792, the top 32 rows of every bank, held cell in row 254 (expected number 240)

Check 56 of test=overrun (``group 1 late_release``) stays 0 to 0: no bank and coarse bin of the walked phase holds
more than 36 cells. The other runs send the same cells as before. Their changed checks all narrowed, since the
gaps that a reset leaves close in half as many decisions:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - run
     - windows narrower
     - checks changed
   * - reset_link
     - 79, up to 18.7 ns
     - late_release 290 to 455 becomes 283 to 447
   * - reset_core
     - 127, up to 42.7 ns
     - check 57 late_release 38 to 73 becomes 33 to 63
   * - reset_all
     - 127, up to 58.7 ns
     - missing 140 to 588 becomes 140 to 551, late_release 80 to 143 becomes 74 to 124, words 1,174 to 1,259
       becomes 1,175 to 1,259, released + missing 568 to 987 becomes 568 to 950
   * - errors
     - 4, up to 5.3 ns
     -

One release of reset_core and one of reset_all widened by 1.3 ns. The other runs' windows and checks are
unchanged.

The specification's figures that follow the bank count were computed again from the same rules: even load of
0.05 cells/ns and 17% of a bank's descriptor port, walks of 13 cells a bank at line rate (104 cycles) and 24 at
the playout capacity (192 cycles, within the bound of 36), and 26 cells in the staging and hold registers that the
near queue's count does not show (2 + 3 x 8). A first reading of that count allowed reads of bin F+1 only while
the queue holds at most 6 of its 32 entries. The RTL keeps release 1.1's 16 (``room_ahead`` in ``ers_near_queue``),
and the specification's *Near queue and pick* gives the reason: with connections in step one bank must drain 0.4
cells/ns, which needs bin F+1 read while the queue holds about 13 cells, and within the playout capacity a 16-ns bin
holds at most 12 cells, so the 26 hidden cells cannot all be bin F+1's and at least 20 entries stay for the cells
due first. With the threshold at 6, ``test=macro`` counted 163 late releases and ``test=overrun`` 190, where both
allow none. No run fails at 16.

``signoff run signoff/ers_slice.toml --only design,bench -j 3`` on the release 1.1 RTL at ``NUM_BANKS`` = 8 with
these cases passes all twelve runs.

Window test and release update
------------------------------

The classifier's own-slot test takes the release step's slot-state update of its query cycle (cycle 5), but the
window-empty test does not, since each bank registers ``window_busy`` at the end of cycle 5 from an array that
holds the release step's updates up to cycle 3. The specification had promised the forwarding for both tests and
now states the order as built (sections *Classifier pipeline*, *Slot states*, *Bypasses* and *Scheduler
pipeline*, and the interface specification's *Requests that meet*). The reference model follows it: a slot that
the release step freed in the slot of a classification still counts as holding a cell for the window test and the
ring write check, and for nothing else.

The model's classification time is a range of 3 to 23 ns after the last beat, far wider than a slot, so the case
writer names the cells whose query was timed into the release's cycle, and the model classifies such a cell in
the slot of the release that empties its window. ``test=burst`` has one such section. Conn 31 (8-slot
window) sends seq 13, then seq 43, 29 numbers past the next expected one and due 100 ns later, whose last beat
ends 8 ns before the timebase shows the due time of seq 13, then seq 44. A probe bound into the testbench (not
committed) showed, at the run's pinned phases:

.. code-block:: text

    PROBE 11835 su bank 5 row 31
    PROBE 11836 decide conn 31 seq 43 in_window 0 window_empty 0 window_busy 00100000 su_hit 0 ... drop 010000
    PROBE 11998 decide conn 31 seq 44 in_window 0 window_empty 1 ... accept 1 restart 1

With seq 43 ending 1 to 12 ns later (13 offsets tried) its decision found the window empty and restarted the
connection. The section's checks:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check of test=burst
     - RTL
     - model, window test as built
     - model that forwards the release
   * - ``drop_beyond``
     - 1
     - 1 to 1
     - 0 to 0
   * - ``missing``
     - 61
     - 61 to 61
     - 60 to 60
   * - ``released``, ``words``, ``accepted total``
     - 265
     - 265 to 265
     - 266 to 266
   * - ``accepted0``
     - 69
     - 69 to 69
     - 70 to 70

With cases from the forwarding model the run fails on seven errors, the first of them::

    BENCH ERROR 25885601 ps: conn 31 seq 43 skipped: seq 44 released before it

Logs: ``/var/cache/ers-logs/bench8c_e8_new_model_burst.log`` and ``bench8c_e8_old_model_burst.log``, with the
bench binary of ``39e95e5``. With the rule alone (``5bba9ea``) ``python3 model/gen_cases.py`` writes the other
eleven runs' cases unchanged, so the rule changes no outcome there, including the one release of ``test=reset_link`` that meets a query. Two
tests of ``model/test_model.py`` cover the rule and fail on the forwarding model. The section depends on the
pinned phases of ``test=burst``. A change of the RTL that moves the release or the classification by a slot
leaves seq 43 dropped because seq 13 is still held, or restarts the connection and fails the run.

Two fine bins of one bank
-------------------------

``test=burst`` has a section with 64 cells in bank 5, 32 due in each of two fine bins, two to a nanosecond (fine
periods 262334 and 262335, the 15th and 16th of their coarse bin). Each cell is the only one of its connection
(conns 32 to 95, new 8-slot windows whose expected number is 5). The cells are stored one every 5 ns from 400 to
85 ns before the first bin's period, so that no cell is walked and every append finds a free fixup. With one
store every 2.5 ns (220 to 62 ns before) the RTL released the first bin's cells out of store order (conn 42 first,
conns 32 to 34 after 15 others), since stores that found both fixups taken were pushed at the head of the list.

A probe of bank 5's drain pops, F and ``room_ahead`` (bound into the testbench, not committed) gave, in ns after
the epoch:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - time
     - event
   * - 5,050.9
     - F moves to the bin before the first, which the drainer reads as bin F+1, a cell every five cycles
   * - 5,066.9
     - F moves to the first bin, and both bins are read, a cell from each every five cycles
   * - 5,076 on
     - a cell from each bin every six cycles, one cell every three cycles in all
   * - 5,096.2 to 5,111.6
     - ``room_ahead`` falls with 16 cells in the near queue, and the second bin is not read
   * - 5,174.3
     - the first bin's last pop, F moves three cycles later and the second bin drains alone

Every cell is of a connection with no near-queue entry and needs a cache fill, and the cache makes one fill
every three cycles, which sets the rate from 5,076 ns, before the bank plays out. From 5,100 ns the bank's
playout reads take its odd cycles as well. The RTL released the 64 cells between 5,100.9 and 5,212.9 ns, the
first bin's cells first and then both bins' alternately.

The model's variants took a bin from 16 to 48 ns before its period with a queue latency of 1 to 8 ns, whatever
the number of cells in a bank's lists. Against their windows 26 of the 64 releases came late, by up to 37.7 ns,
all from the second half of each bin. The model now has six draining variants beside the others (``high`` and
two ``mixed`` seeds, each with both walk leads), in which a store to a fine bin or a due-now list waits for the
bank's drainer:

- F moves by one at most every other cycle, on the timebase of three cycles before, and three cycles after
  the last pop of its bin;
- each bank reads the due-now list, bin F and bin F+1 in that order, one request a cycle, two lists in
  flight, a list every five cycles or six while the bank has released a cell within two slots;
- bin F+1 is read while the near queue held at most 15 cells two cycles before (``room_ahead`` of the RTL);
- a bank holds three cells with its reads in flight counted, two staging registers take them two cycles after
  the pop, a cell enters the queue four cycles after its take and at one cache fill every three cycles, and is
  decided six cycles after its entry at the earliest.

With them every release of the section lies within its window, which ends 2.3 to 10.3 ns after the RTL's word for
the last cells of each bin and up to 30.3 ns after it for the second bin's first cells, which the model holds
behind the first bin's cells in the near queue, as the age matrix ranks them, while the RTL had already taken
them. ``python3 -m pytest -q model`` passes 30 tests, one of them the drainer's rates.

The draining variants were first made by changing the ``high`` and ``mixed`` variants themselves. Their cells
then entered the near queue later, fewer connections kept their cached expected number over a core reset, and
test=reset_core failed check 55 (``missing`` 171 against 131 to 162, before 119 to 283). As added variants they
can only widen a window or a range. Against ``39e95e5`` the cases of the other runs changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - run
     - windows wider by 0.1 ns or more
     - checks changed
   * - late
     - 151, up to 4.3 ns
     - ``late_release`` 126 to 221 becomes 126 to 233
   * - reset_all
     - 4, up to 12.0 ns
     - ``missing`` 140 to 551 becomes 140 to 565, ``released + missing over the cells`` 568 to 950 becomes 568
       to 964
   * - reconfig, reset_core, reset_link
     - 1, 2 and 2, up to 1.3 ns
     -
   * - duplicates, errors, macro, overrun, span, workload
     - 0
     -

In test=burst the windows of the first burst's 32 cells due together narrowed by 1.3 ns, since its ``mixed``
variants draw their latencies from one random sequence for every cell of the run, and 64 more cells move it.
Generation takes 1 min 55 s instead of 1 min 35 s. ``signoff run signoff/ers_slice.toml --only design,bench -j 3``
passes 11 of 12 runs. test=late fails with the same 16 errors as before on the RTL of ``39e95e5`` (run record
*Planted faults and testbench runs with pinned phases*, section *Eight banks*). The twelve runs with these cases
on the RTL of ``cda021a``, which adds the landing store to the coarse busy register, built outside the sign-off
command, give the same result, test=burst passing.

``signoff run signoff/ers_slice.toml --only faults -j 3`` with these cases (392 s) catches 8 of the 9 planted
faults, as before.
T3 (``rescue_wake_query_cycle``) fails test=burst on one cell, ``conn 1 seq 6 released at 2594297 ps, after the
latest allowed 2593964 ps``, and the same binary gives the same line with the cases of ``39e95e5``. The fault
``pick_passes_waiting_entry`` fails it on a younger cell released first. T4 (``walk_write_holds_port``) is still
not caught by test=overrun, as recorded under *Planted faults and testbench runs with pinned phases*.

Not modelled: the fixups, so a bank whose stores outrun them gets lists out of store order and windows that do
not follow; the port cycles of stores and walks; the cache's hits on clean entries, which the draining variants
count as fills.
