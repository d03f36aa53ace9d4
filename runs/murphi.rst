Murphi models of ordering and release
=====================================

Two explicit-state models check the rules by which the slice accepts, orders and releases cells.
``model/murphi/ers_messages.m`` treats each step as one message: a cell arriving, a store write, a
wheel entry reaching the near queue, a decision, a credit. ``model/murphi/ers_pipeline.m`` steps the
core cycle by cycle, with the classifier deciding in even cycles and the scheduler in odd cycles, and
holds every table that the release depends on. A third model, ``model/murphi/ers_wheel.m``, steps the
wheel pointers of the eight-bank slice (section *Wheel pointers of the eight-bank slice*). ``make model``
builds them with rumur (v2025.02.02, C compiled with ``-O2 -mcx16``, 4 threads) in ``build/murphi/`` and
fails on any error, time-out (300 s per verifier) or missing summary, and on a variant that must fail
but ends without the trace of its own property. It does not run in CI.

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

Run with the Debian package
---------------------------

On the present machine rumur comes from Debian's package (``rumur --version``: v2025.02.02-1). Before the
wheel pointer model was added, ``make model murphi_threads=3`` at ``cbe2406`` took 8 min 30 s, and every
verifier reports no error with the state counts of the table above:

.. list-table::
   :header-rows: 1

   * - verifier
     - states
     - time (s)
   * - ers_messages
     - 4,991,789
     - 164
   * - ers_pipeline
     - 482,940
     - 65
   * - ers_pipeline_wheel_reset
     - 1,007,185
     - 91
   * - ers_pipeline_wheel_loss
     - 632,278
     - 65
   * - ers_pipeline_cache
     - 415,498
     - 56
   * - ers_pipeline_drain
     - 396,878
     - 38

Advance bit of a restart
------------------------

The pipeline model takes the table's advance bit (bit 44) as the classifier, the connection cache and the
release step build it. A restart writes (s, 1) and drops a cached copy without references instead of writing
it, as the specification's *Connection cache* gives it. A fill takes the bit, and the release step's first move
of the number clears it. That move leaves the entry clean when it moves the number by one (the release or
rescue of the marked cell, or a skip past its slot to the next) and dirty otherwise, and a write-back writes the
bit as 0. The classifier takes s + 1 where it sees slot(s) free, with the window empty or its own slot that of
s, except that a copy of cell s that is not yet due keeps s and takes its slot. A cell other than s that is
accepted into the slot that the table's own entry marks writes the classifier's number with the bit clear (the
cached number, or s + 1 from a raw view) to the table and the cache, and drops a cached copy without references
(the fix write). The fix write is made whatever the cache holds, so the classifier's decision now waits for its
table read also when the connection is cached. As in the slice, a skip passes done slots as well as free ones
and counts them missing. A ghost in the table entry names the restart's cell.

Checks: a decision that passes a marked number, with its slot free or done, finds that the restart's cell has
left its slot; no number that a skip counts missing has been released (sequence numbers equal cell indices
without an ingress restart); a clean valid cache entry stands for the number in the table, which is the table's
own number or the one after a marked number whose cell has left; and the table, with a pending classifier write
taken, never marks a number whose slot holds a cell other than the restart's. The table port serves the
classifier's write ahead of write-backs. In the variants with the bit, connection 0 starts at expected number 8,
so that its first cell restarts it behind the window, and a write-back may wait any number of cycles
(``writeback_may_wait``).

The model's first version of the bit, at ``8038c0b``, had a second bit in the cache entry after the release of
the marked cell, which said that the table still held the number one below with the bit. Its fix write was made
from that bit or from a raw cache entry, and so not under a dirty one, and the mark check excepted a connection
with a dirty copy. A copy of an abandoned restart cell restarted the connection a second time there. The model
now follows the RTL, in which the fix write follows the table's own bit and the cache keeps the bit alone.

``make model murphi_threads=2`` at ``363a7b6`` took 23 min 43 s, beside other work that kept the machine's load
at 17 to 22, and every verifier gives its expected result:

.. list-table::
   :header-rows: 1

   * - verifier
     - result
     - states at ``8038c0b``
     - states
     - time (s)
   * - ers_messages (unchanged)
     - no error
     - 4,991,789
     - 4,991,789
     - 270
   * - ers_pipeline
     - no error
     - 509,818
     - 540,594
     - 129
   * - ers_pipeline_wheel_reset
     - no error
     - 1,055,608
     - 1,121,532
     - 182
   * - ers_pipeline_wheel_loss
     - no error
     - 663,765
     - 707,447
     - 126
   * - ers_pipeline_cache
     - no error
     - 421,308
     - 426,356
     - 102
   * - ers_pipeline_drain
     - no error
     - 396,507
     - 399,333
     - 69
   * - ers_pipeline_advance
     - no error
     - 376,837
     - 386,097
     - 104
   * - ers_pipeline_advance_rescue
     - no error
     - 155,844
     - 157,333
     - 29
   * - ers_pipeline_advance_copies
     - no error
     - 288,199
     - 319,100
     - 115
   * - ers_wheel (unchanged)
     - no error
     - 1,174,963
     - 1,174,963
     - 35
   * - ers_pipeline_advance_clean_fix, the former rule: no fix write while the cache entry is dirty
     - ``the table never marks a number whose slot holds another cell``
     -
     - 178,262
     - 44
   * - ers_pipeline_advance_writeback_first, write-backs ahead of the classifier's write
     - ``clean cache entries stand for the number in the table``
     - 343,623
     - 351,183
     - 96

The three wheel variants that must fail stop as before (15,397, 29,144 and 15,757 states, within 1 s). The variant
``ers_pipeline_advance_strict`` of ``8038c0b``, the mark check without its exception, is gone, since that check is
now the model's own. The pipeline variants' counts rose by 1 to 11%. The classifier now waits for its table read
also for a cached connection, which adds states in every variant, and advance_copies also accepts the copy of an
abandoned restart cell. ers_messages took 270 s on two threads, 30 s short of the time-out.

Probes, each a ``cover`` statement in a copy of the model with the liveness property taken out, were run on one
thread in every pipeline variant:

.. list-table::
   :header-rows: 1

   * - state or step
     - reached in
   * - classification of a cached connection waiting for its table read
     - every variant
   * - clean cache entry whose table entry still marks the number below
     - advance, advance_rescue, advance_copies, wheel_reset, wheel_loss
   * - fix write, under a dirty cache entry, into an entry with references, into an arriving entry, dropping an
       entry without references, for an uncached connection, from a raw view
     - advance, advance_copies (each)
   * - decision that passes a marked slot while it is free
     - advance, advance_rescue, advance_copies, wheel_reset
   * - rescue of the marked cell
     - advance_rescue
   * - mark in the table whose restart cell was abandoned by a link reset
     - advance_copies, wheel_reset
   * - copy of the marked cell, not yet due, keeping the marked number, and accepted into its slot
     - advance_copies, wheel_reset
   * - copy of the marked cell, due, dropped as late
     - advance_copies, wheel_reset
   * - decision that passes a done slot, marked or not
     - not reached
   * - mark in the table with its slot done and no cache entry of the connection
     - not reached

A skip meets a done slot only where a rescued cell of the window's previous lap still waits for its retire, which
needs a rescue and more numbers after it than the window holds, and advance_rescue has two cells a connection. The
skip of a done slot, with its missing count and the missing count that a marked done slot saves, is therefore
not checked by the protocol models. As at ``8038c0b``, a copy of a rescued restart cell found
as a duplicate is not reached either. After a rescue the waiting entry of the connection is decided next, and that
decision makes the cache entry dirty, so the mark is written back before the connection can leave the cache.

**Mark left under a dirty copy (former rule).** ers_pipeline_advance_clean_fix, connection 0 with window 2
(slots 0 and 1):

#. Cell seq 0 (due 1) is classified at T = 0, behind the expected 8 on an empty window, and restarts the
   connection. The table holds (0, 1) from the next cycle.
#. Seq 1 (due 2) is accepted into slot 1, since slot 0 is held. Both cells reach the near queue through a fill
   that reads (0, 1).
#. Seq 0 is released (cache 1, clean), then seq 1 (cache 2, dirty, no references).
#. The write-back waits. Seq 2 (due 3) is classified with the cache's 2, lies in the window, and its own slot 0
   is free, so it is accepted into the slot that the table marks. The cache entry is dirty, so the former rule
   makes no fix write, and the table marks 0 while slot 0 is reserved by seq 2.

Every lookup meets the cache until the write-back writes (2, 0), since a dirty entry is not reallocated before
it, but a core reset in that time leaves the table's (0, 1), which reads as 1 with every slot free. With the fix
write made whatever the cache holds, the check passes without the exception.

**Fix write after its connection's write-back.** ers_pipeline_advance_writeback_first:

#. Seq 0 restarts connection 0 as above, seq 1 is accepted and connection 1's one cell as well.
#. Seq 0 is released (cache 1, clean). Seq 2 is classified, takes slot 0, which the table marks, and requests
   the fix write (1, 0).
#. Connection 1's cell is released, and its write-back takes the port, so the fix write waits.
#. Seq 1 is released (cache 2, dirty, no references), and its connection's write-back of (2, 0) takes the port
   ahead of the waiting fix write.
#. The fix write lands, and the table holds 1 behind a clean cache entry of 2. A fill after the entry's
   reallocation would take 1, and a copy of seq 1 would be accepted and released again.

In the slice the classifier's write is made in cycle 7 or 8 of its classification. A release-step update that
its cache lookup did not see is made from cycle 7, and that entry's write-back is granted from P+8, cycle 10,
so the fix write always lands first. The fix write's cache update in cycle 7 meets a release-step update of the
same cycle, which must win, as the cache's update wins over a classifier write.

Wheel pointers of the eight-bank slice
--------------------------------------

In the eight-bank slice every output of a bank comes from a register. ``ers_wheel.m`` steps the wheel
pointers as that slice builds them. The top's fine pointer F and coarse pointer C each move by one at most
every other cycle, on the banks' busy and block conditions and the timebase. Each bank registers its
conditions for the next pointer value, which the top sends straight into the bank. A store insert chooses
its list against the pointers of its cycle, and the cell reaches the list at the end of the next cycle. The
coarse walker asks for the head of bin C, pops it three cycles after its grant, chooses its target in the
next cycle (bin F+2 goes to the due-now list) and writes it when its port allows. The walk enable, the block
conditions and the hold of C in the cycle of a store insert and the cycle after it are as in the
specification. The drainers take a cell of the due-now list or of bins F and F+1 at any time, which stands
for every order of their port and near-queue waits.

Time counts fine periods, and a coarse period is four of them. Bin C is walked from three fine periods ahead
of F, as the slice walks it from 13 of 16. The timebase moves by one period at most once a slot and steps
forward once by 2 to 6 periods. One bank takes two cells, with any due time from 0 to 11, and no store is
made before cycle 4 after the reset. Bins are numbered by their period rather than modulo the wheel, so that
a bin left behind shows at once.

The invariants require that no cell on a fine list is due before F and no cell on a coarse list lies in a bin
before C. Assertions check that a fine insert, by a store or a walk, lands at least two bins past F, that a
store never lands on a walked coarse bin or on the list that the walker has asked for or reads, that a walk
pops the list it read, and that a walk never targets a coarse bin. A drained state must be reachable from
every state. Nine ``cover`` statements must each be reached, or the verifier reports an error: F moving onto
a bin that holds a cell, F moving while two periods behind the timebase, C moving while a period behind it,
F held by a walk into bin F+2 alone, C held by a store that reaches its bin, a walk that sends bin F+2 to the
due-now list, a walk into a fine bin, a store into a fine bin and a store into bin C before its walk.

Three constants select the variants that must fail, which ``make model`` runs on one thread, so that each
trace is the shortest. ``make model murphi_threads=3`` at ``26f2e63`` took 9 min 8 s, with a 31-s run of a
copy of the wheel model beside it for part of the time. The six verifiers of the ordering models report no
error with the state counts above, in 168, 66, 91, 63, 56 and 39 s, and the wheel model's four give:

.. list-table::
   :header-rows: 1

   * - verifier
     - setting
     - result
     - states
     - time (s)
   * - ers_wheel
     - conditions for the next pointer value, a landing store counted busy
     - no error, all nine covers reached
     - 1,174,963
     - 25
   * - ers_wheel_naive
     - both pointers' conditions registered at the bank's output and again in the top
     - ``coarse pointer passes a bin that still holds cells``
     - 15,397
     - 0
   * - ers_wheel_naive_fine
     - the fine pointer's conditions only registered twice
     - ``fine pointer passes a bin that still holds cells``
     - 29,144
     - 1
   * - ers_wheel_store
     - coarse busy register without the landing store
     - ``coarse pointer passes a bin that still holds cells``
     - 15,757
     - 0

**Conditions registered twice (fine pointer).** In the trace of ``ers_wheel_naive_fine`` cycles are counted
from the first after the reset, F and C start at 0, and a pointer that moves in a cycle holds its new value
from the next.

#. Before cycle 0 the timebase steps from period 0 to period 3.
#. F moves in cycles 1 and 3, to 2, and C in cycle 1, to 1. The walk of bin 1 is enabled from cycle 4.
#. In cycle 4 a cell due in period 4 is inserted against F = 2. Its coarse bin is under its walk, so it goes
   to fine bin 4, and it reaches the list at the end of cycle 5.
#. F moves in cycle 5, to 3, and in cycle 7, to 4, onto the cell's bin.
#. In cycle 8, with F at 4, the bank's output register is written with bin 4's state, busy, and the top's
   register with the bank's output of cycle 8, which is bin 3's state of cycle 7.
#. In cycle 9 F moves to 5 on bin 3's state and passes the cell. The top would have seen bin 4 busy in
   cycle 10.

In the slice the same happens after a burst has held F on a full bin while the timebase moved on. When the
bin empties, F moves to the next bin, and two cycles later it moves again on the emptied bin's state while
the next bin may still hold most of its cells, which then wait 32 fine periods. A forward step of the
timebase starts the same catch-up, in which every other bin is judged on the state of the bin before it.
``ers_wheel_naive`` stops on the coarse pointer instead, with the trace below and one more register stage,
because the coarse case is shorter.

**Coarse pointer past a store in flight.** The model found this with the conditions for the next pointer
value taken from the list heads alone, which is also the timing of release 1.1, whose top registers the
banks' conditions for the present pointer once. The trace of ``ers_wheel_store``:

#. Before cycle 0 the timebase steps from period 0 to period 6, coarse period 1, so that C lies two bins
   behind its place one coarse period ahead of the timebase.
#. The timebase reaches period 7 before cycle 1 and period 8, coarse period 2, before cycle 3.
#. C moves in cycle 1, to 1, and in cycle 3, to 2. A move clears both stages of the walk enable, so bin 2
   still takes stores in cycle 4.
#. In cycle 4 a cell due in period 8 is inserted against C = 2, goes to coarse bin 2 since its walk is not
   enabled, and reaches the list at the end of cycle 5. C waits in cycle 4 for the insert and in cycle 5
   for the cycle after it.
#. The bank's busy register, written in cycle 5 from the list heads of cycle 5, takes bin 2 as empty.
#. In cycle 6 C moves to 3, which the timebase in coarse period 2 allows, and passes the cell.

With the coarse invariant taken out, the same variant stops after 452,978 states on ``walk pops a list that
it did not read``. There F has fallen so far behind that the walk of bin 2 is enabled only in the cycle of
the move, the walker asks for bin 2's head in that cycle and pops bin 3's list three cycles after its grant.
In the slice, bin 3 would lose its cells and bin 2's head would keep the popped cell.

C can pass a store in this way when it moves in the cycle after the store reaches its list, which needs C at
or behind the timebase's coarse period while the walk of its bin is not enabled. That happens after a
forward step of the timebase by more than 224 ns (F then lags the timebase by 14 fine periods, or C lags by a
coarse period), and under a backlog of that size beyond the playout capacity. The cell then waits on the
coarse list until C returns to its bin 32 coarse periods (8,192 ns) later. The model's rule is that the
bank's coarse busy register also counts a store that reaches the bin under the next pointer value in that
cycle (``busy_sees_store``). Holding C for two cycles after a store insert instead of one passes as well
(1,453,590 states, 31 s). The fine pointer needs neither, because a fine insert lands at least two bins past
F.

The RTL takes the model's rule from ``08f886b``, and the scheduler's unit testbench repeats the trace on it
(``+test=step`` in ``tb/unit/sched``, which ``scripts/unit_benches.sh`` runs at 8 and 4 banks). The scheduler and
the banks' wheel engines see a forward step of the timebase by 1,200 ns, 400 cycles after the reset. One cell is
held after its reservation and stored in the first even cycle with its walk not enabled and C at or behind the
timebase's coarse period, due in bin C. In the run that was cycle 435, with C at 3, F at 20 and the timebase at
1,489 ns, so the step had already passed the cell's due time (896 ns). The cell left 651 ns after it. The case
fails if a cell leaves more than the step and one coarse period (1,456 ns) after its due time, or if its store
does not go to bin C while C can move.

.. list-table::
   :header-rows: 1

   * - RTL and testbench
     - lateness (ns)
     - ``+test=step``
   * - main
     - 651
     - pass at 8 and 4 banks
   * - copy with the change of ``08f886b`` to the wheel bank and scheduler reverted
     - 7,845
     - fail at 8 and 4 banks
   * - main, with a copy of the testbench that stores into bin C+1
     - 418
     - fail at 8 banks, no store into bin C

The directed step section of ``test=late`` does not reach this race. Its cells are stored after C has moved a
period ahead of the timebase, and the insert rule parks them, as the specification states under *Pointers*.
On main its 40 cells left 7.8 us late, inside windows that the reference model now gives from the walk of
their park bin.

Each rule of the loop was also taken out once in a copy of the model. Without the walk's redirect of bin F+2
(234,212 states) or without the fine block condition (188,417 states) the search stops on ``insert into a
fine bin under the drainer``. Without the coarse block condition it reports no error (1,159,227 states),
since the model has no parked cells and no walks into coarse bins, which that condition covers.

The wheel model leaves out the due-now lists' swap, the tail appends with their fixups, the drainers' chains,
hold registers and the near queue's room, the park bin and every walk into a coarse bin, the rescue and the
descriptor port's priorities, which it replaces by free choice of the grant cycles. Its bank's pointer copies
equal the top's pointers. It has one bank. With two banks and two cells the search of the safety properties
ended without error at about 4.84 million states (117 s), and the run was stopped in its liveness pass.
With three cells in one bank the run was stopped after 255 s and 23.9 million states without a result.
