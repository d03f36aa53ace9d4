Murphi models of ordering and release
=====================================

Two explicit-state models check the rules by which the slice accepts, orders and releases cells.
``model/murphi/ers_messages.m`` treats each step as one message: a cell arriving, a store write, a
wheel entry reaching the near queue, a decision, a credit. ``model/murphi/ers_pipeline.m`` steps the
core cycle by cycle, with the classifier deciding in even cycles and the scheduler in odd cycles, and
holds every table that the release depends on. ``make model`` builds them with rumur
(v2025.02.02, C compiled with ``-O2 -mcx16``, 4 threads) in ``build/murphi/`` and fails on any error,
time-out (300 s per verifier) or missing summary. It does not run in CI.

Each model asserts, at the point where the event happens:

- only a free slot is reserved, only a reserved slot is written or abandoned, only a held slot is
  released, and a done slot is freed only by the retire of its own wheel entry;
- a cell is accepted at most once (an abandoned acceptance is forgotten) and released at most once;
- the cells of a connection are released in the order of their timestamps, and a released cell is
  the connection's expected one;
- the payload read two cycles after a release finds the released cell still in its slot (pipeline
  model);
- a near queue entry never refers to a free or reserved slot or to a cell behind the expected number.

Invariants hold in every state: a written slot is on exactly one wheel list, walker or drainer hold
or near queue entry, and no list loops; a reserved or held cell lies in its window; cache reference
counts equal the near queue's entries (pipeline model); credits are conserved per plane (message
model); once the ingress has sent everything and the slice has drained, every accepted cell has been
released. The liveness property requires that such a drained state be reachable from every state,
which covers deadlock and livelock.

Results
-------

.. list-table::
   :header-rows: 1

   * - verifier
     - size
     - states
     - time (s)
   * - ers_messages
     - 2 connections, windows of 2, 2 planes with 2 credits each, 3 cells per connection,
       near queue of 2, one link reset
     - 4,991,789
     - 165
   * - ers_pipeline
     - 2 connections with 2 cells each, 2 banks, near queue and cache of 2, due times 0 and 1
     - 764,627
     - 81
   * - ers_pipeline_wheel_reset
     - 1 connection with 2 cells, due times 0 to 5 over 4 coarse and 4 fine bins, one ingress
       sequence restart, one link reset
     - 2,404,070
     - 181
   * - ers_pipeline_wheel_loss
     - 1 connection with 3 cells, due times 0 to 5
     - 1,972,114
     - 162
   * - ers_pipeline_cache
     - 3 connections (one with 2 cells, two with 1), cache and near queue of 2, single copies
     - 655,318
     - 73

Every verifier reports no error, and ``make model`` took 11.5 minutes in all. Most of each time is
rumur's liveness pass, which runs on one thread. Run with the rules that the counterexamples below
replace, the same verifiers stop with an error within seconds.

To show that the paths that matter are reached, an ``assert false`` was placed on each in a copy of
the pipeline model and the verifier run on it (safety only). The probe stopped with a trace in every
case listed here, so each path is reached in at least one variant.

.. list-table::
   :header-rows: 1

   * - path
     - reached in
   * - accepted cell abandoned by a link reset before its write
     - wheel_reset
   * - restart beyond the window, restart behind it
     - wheel_reset (both), wheel_loss (beyond)
   * - walker pops a coarse bin, relinks a cell to the due-now list (stalled walk)
     - wheel_reset, wheel_loss
   * - late arrival stored straight into the due-now list
     - wheel_reset, wheel_loss
   * - missing slot skipped and the picked cell released in the same decision
     - ers_pipeline, wheel_reset, cache
   * - entry set waiting, duplicate dropped
     - ers_pipeline, wheel_reset
   * - payload read after the slot was reserved again
     - wheel_loss
   * - rescue, retire of a done slot
     - ers_pipeline
   * - cache entry reallocated to another connection, classifier stall for want of table data
     - cache

The probe for the classifier's use of write-back data was never reached: in this pipeline the
classifier decides in the even cycle after its table read, and an entry that is written back in that
cycle is still valid in the cache, so the cache answers first.

Counterexamples
---------------

**Behind restart of a copy at its due time (rule).** The message model with the restart test
``(due - T) >= 0`` found the following, and the pipeline model reproduced it cycle by cycle.
Connection 1 has window 2 and expected number 0. Cell seq 0 with due time 0 arrives as copies on
links 0 and 1 at T = 0. The link 0 copy is classified in cycles 1 and 2, written in cycle 4,
reaches the near queue in cycle 7 and is released in cycle 9, at T = due. The link 1 copy is
classified in cycle 10 while T still equals the due time. It is behind by one, the window is empty
and ``due - T = 0``, so it restarts the window and is accepted and released a second time. The rule
was wrong. The restart must require ``(due - T) > 0``: a released cell is always past its due time
(a rescued one too, because the entry that starts a rescue is due and younger than the rescued
cell), so a copy of it can never pass. Both models pass with the strict test. Testbench case: one
connection with window 2, cell seq 0 as copies on links 0 and 1, the second copy timed to be
classified in the slot right after the first copy's release (swept over a few cycles around the due
time). Expected result: one output word, the second copy counted ``drop_late``.

**Late copy after a sequence restart restarts the window forward (rule).** Found by the pipeline
model (wheel_reset variant with a restart beyond the window that needs no time test). Connection 0,
window 2, expected 0. Cell seq 0 (due 0) arrives as copies on links 0 and 1 at T = 0, and the ingress
then restarts its numbering, so its next cell carries seq 9 (in 16-bit numbers, 0x8001). The link 1
copy is accepted in cycle 2 and released in cycle 9 (expected 1). Cell seq 9 (due 1) is classified in
cycle 10: behind by 8 (half the number space), window empty, not late, so the window restarts at 9
and the cell is released in cycle 17 (expected 10). The link 0 copy of seq 0, now late, is classified
in cycle 18. Its distance ``0 - 10`` is less than half the number space, so it counts as beyond the
window, the window is empty and it restarts the window again: seq 0 is accepted and released twice.
After any restart behind, the cells of the old numbering that are still in flight appear beyond the
window. The rule was wrong. A restart beyond the window must pass the same test as one behind it,
``(due - T) > 0``, and a late cell beyond an empty window is dropped as beyond the window. The variant passes with
that rule. Note that a connection whose cells always arrive after their due time (offset too small)
can then no longer restart, and keeps dropping cells beyond its window until its numbers come back
into the window. Testbench case: as above with seq 0x8001 sent on a third link between the copies,
the second copy of seq 0 arriving after the release of 0x8001. Expected result: two output words
(0, 0x8001), one ``restart``, the late copy counted ``drop_beyond``.

**A surviving copy counted as a second acceptance (model).** In the message model a link reset
between accept and write abandoned one copy of a multicast cell, the copy on the other link was then
accepted, and the scoreboard reported a double acceptance. The design was right: the surviving copy
must be accepted. The scoreboard now forgets an abandoned acceptance. Testbench case: copies on links
0 and 1, link 0 reset after its copy is accepted and before it is written, the link 1 copy classified
after the abandon. Expected result: one output word, ``link_discard[0] = 1``, one credit on plane 1,
none on plane 0.

**Old numbers landing in the new window (model size).** With 8 sequence numbers, a cell of the old
numbering that was skipped as missing arrived after a sequence restart, fell inside the new window
and was released after younger cells. The pipeline model now uses 16 numbers so that the restart
jumps by half the space, and compares order only between cells sent on the same side of the
restart. With 16-bit numbers the same happens whenever an ingress restarts within one window of
numbers it used shortly before. No rule of the design prevents it; only the sender's choice of a
distant start does.

Rules decided to write the models
---------------------------------

The specification leaves the following open, and the models assume each of them:

- The classifier looks the connection up in the cache in its decision, or forwards the scheduler's
  update of the previous odd cycle into it, so a connection filled and updated after the classifier's
  table read never decides on the table's stale copy.
- A reservation made by a classifier decision is seen by the scheduler's decision in the following
  odd cycle (by forwarding if the state flop is written later).
- A restart of a connection held in the cache writes the cache entry and marks it dirty. A restart of
  a connection not in the cache writes the table in the next free table cycle, ahead of fills and
  classifier reads, and a restart never finds the connection's cache entry waiting for its fill (the
  model asserts this, since a fill needs a held cell and the window is empty).
- A write-back is requested while an entry has no references and is dirty, not only when the count
  falls to zero, because a restart can dirty an entry without references. Only a clean entry
  without references is reallocated.
- Table port priority is write-back, classifier write, fill, classifier read.
- Abandon follows the link reset level: an accepted cell of that link is abandoned in every cycle of
  the reset, including one accepted in the cycle the reset rises.
- Wait bits cleared by an event win over a wait set by a decision in the same cycle.
- In a decision with some but not all of the examined slots free, the expected number advances past
  the free ones, the other entries of the connection are woken and the picked entry waits.
- In a bank, the drainer takes the descriptor port ahead of the walker's reads, and a walker holding
  a popped descriptor writes it back before its next read.
- The age matrix orders entries by due time, ties by insertion.

Drainer with two reads
----------------------

The pipeline model was brought to the specification's change of the drainer, which keeps two reads in flight
on two different lists. Each bank's drainer now has two registers. A read takes the first list, in the order
due-now drain list, drain bin F (while both due-now lists are empty) and bin F+1 (while the near queue holds at
most ``ahead_fill`` = 1 of its 2 entries, the scaled form of 24 of 32), that holds a cell and has no cell in the
other register. The insert rule is taken against F instead of the timebase: the due-now list up to F+1, a fine
bin from F+2, and a walk that would choose F+2 goes to the due-now list. ``push_fine`` asserts for every store
and walk that the bin is at least two bins past F. A walk now chooses its target when it pops the cell, against
F as it stood before a move in the same cycle, and writes it in a later cycle, and F does not move while a
walk is about to write into bin F+2 or in a cycle with a store in its bank. F runs at most one period ahead of
the model's time, one less than in the slice, because a coarse period is only two fine periods in the model.
The old model read a fine bin from one period ahead as well, so the model's horizon grows by one period, as the
specification's does from 47 to 63 ns. None of the five variants had a bank with cells on two lists at once, so
the variant ``ers_pipeline_drain`` was added (2 connections, one with 2 cells and one with 1, single copies, due
times 0 to 4). It is the smallest found that reaches the two-register paths together with a walk, and without
the fourth due time (``time_max`` = 3) it has no coarse insert.

``make model murphi_threads=3`` took 9 min 45 s, and every verifier reports no error:

.. list-table::
   :header-rows: 1

   * - verifier
     - states before
     - states after
     - time after (s)
   * - ers_messages (unchanged)
     - 4,991,789
     - 4,991,789
     - 200
   * - ers_pipeline
     - 764,627
     - 482,940
     - 71
   * - ers_pipeline_wheel_reset
     - 2,404,070
     - 1,007,185
     - 97
   * - ers_pipeline_wheel_loss
     - 1,972,114
     - 632,278
     - 68
   * - ers_pipeline_cache
     - 655,318
     - 415,498
     - 63
   * - ers_pipeline_drain
     -
     - 396,878
     - 44

The state counts fell because fewer cells reach fine bins once F runs ahead and inserts keep two bins from it.
The times are at three threads against four before.

A copy of the model with ``cover`` statements on the new paths was run in every variant (safety only). Reached:

.. list-table::
   :header-rows: 1

   * - path
     - reached in
   * - both drain registers hold cells, a second read beside a held cell
     - drain
   * - read of bin F+1, also beside a held cell of bin F or the due-now list
     - drain, wheel_reset and wheel_loss (alone)
   * - read of bin F+1 held back by a full near queue
     - drain
   * - F moves while a cell read from bin F+1 is held
     - drain, wheel_reset, wheel_loss
   * - store into a fine bin
     - drain, wheel_reset, wheel_loss
   * - walk target F+2 sent to the due-now list, F moving in the cycle of the choice
     - drain, wheel_reset, wheel_loss
   * - walk into a fine bin, written at F+2 after F moved, F held back by it
     - wheel_reset, wheel_loss

A walk into a fine bin beside two held cells in one bank was not reached; it needs two rows in a bank and due
times beyond 4. ers_pipeline and the cache variant have due times 0 and 1 only, so all their cells go to the
due-now lists.

With one rule removed at a time, the assertion ``insert into a fine bin under the drainer`` stops the search
within a second: without the walk's redirect of bin F+2 (wheel_loss, 4,577 states, and drain), without the hold
of F for a walk target at F+2 (wheel_loss, 5,748 states), and with stores into fine bins from F+1 as before
(wheel_loss, 1,122 states, and drain). Without the hold of F in a store's cycle no variant fails, because the
model's store chooses and writes its list in one step. That rule stays in the model as the specification gives
it, unchecked. A read in flight on bin F+1 that completes on bin F after a move is not modelled either, since
reads complete at their grant. As before the change, a walk's write and a drain read of the same bank can fall
in one model cycle, so the port's contention between them is not checked.

Left out
--------

Header errors, disabled connections, cells too early and the credit counter's spreading are in the
message model only (credits return at once there). The ring, counters, table writes from the ring
and the descriptor mismatch counter are in neither model; the pipeline model asserts that no
mismatch happens. Descriptor reads complete in the cycle of their grant instead of three cycles
later; a walker's read and relink still take two port cycles. Time counts fine periods, a coarse
period is two of them, and the timebase may step by one fine period once per slot, far faster than
the hardware, while the walkers may fall at most one coarse period behind (the timebase waits for
them). The variants split the state space: the rescue, retire and age matrix are checked with due
times 0 and 1 only, the coarse wheel with one connection only, and cache reallocation without
multicast copies. The message model has no ingress sequence restart, so its restarts behind the
window come from duplicates only.
