The older cell of a close pair late on an uneven timebase
=========================================================

The interface specification, section *Output to the framer*, has a cell that is already in the near queue, with
no other eligible cell before it, appear 7 or 8 core cycles after the first cycle in which ``timebase`` equals its
due time, on any timebase that section *Timebase* allows. The lone cells of the run record *Lone cells late on a
timebase off the real-time pattern* meet that since ``fb5a42a``. A pair did not: a cell X of one connection due
at d and a cell Y of another due at d+1, d+2 or d+3, stored on two links 150 to 210 ns before d.

The close-pair probe ``tb/probe/pair.sh`` sends 20 such pairs a run, one pair at a time, on the connections 5 and
9 (windows of 16 slots), and drives the timebase with one step every third cycle (``third``), the real-time
pattern with each step moved by up to a cycle (``jitter``), steps at random in two of three cycles (``random``)
and the real-time pattern (``real``). It counts the cycles from the first cycle of each cell's due time at the
port to ``out_valid``. The runs' own release windows assume the real-time timebase, so the testbench's errors in
them are expected and not read.

Cause
-----

Counted from the pick P of X, as under *Scheduler pipeline*:

* P: X is picked. At its fetch its lead is 2 ns, which counts as due at its decision in P+4.
* P+2: the pick excludes X as the entry under preparation, since another entry, Y, is offered, and takes Y.
* P+4: X's decision finds it 1 ns short, because the timebase gained 1 ns. Y was picked while X was excluded and
  is due later, so the order rule drops Y's decision in P+6, and X is picked again.
* P+6: Y's dropped decision. The timebase now shows d, and no decision is made on X.
* P+8: X's decision releases it, one slot late, 9 or 10 cycles after the timebase first showed d.

The mend of the lone cells lifted the exclusion only when no other entry is offered. Whenever another entry is
offered the exclusion still counts on the timebase gaining 2 or 3 ns from the fetch to the decision, although the
offered entry may not be due either, and here its decision is dropped anyway.

Mend
----

``d5ce581`` retakes such an entry. In the cycle of its decision (P+4), when the decision finds the entry not yet
due and the pick of P+2 excluded it as under preparation, the prepare stage keeps the entry in the decision stage
in place of the entry that the pick took, when that entry is due later or the pick took none, and X is decided
again in P+6. The entry that gives way stays offered, and the pick of P+4 excludes the retaken entry as the entry
under preparation, so X is decided in every slot until it is due. The retake keeps the prepared slots and gap,
takes the update of the decision before it when that update made the entry the expected one, and takes its lead
again against the timebase of its cycle from the due time that ``prior_due`` already holds. It is not made during a
rescue, after a decision that the query stage cancelled, or when the decision must be taken again for a changed
expected number. The specification's *Near queue and pick* and *Scheduler pipeline* describe it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - probe run (20 pairs)
     - older cell X, cycles: pairs, ``42a7024``
     - older cell X, cycles: pairs, ``d5ce581``
   * - third, seeds 1 and 2
     - 8: 9, 9: 11 (each seed)
     - 7: 11, 8: 9 (each seed)
   * - jitter, seed 1
     - 7: 7, 8: 11, 9: 1, 10: 1
     - 7: 8, 8: 12
   * - jitter, seed 2
     - 7: 9, 8: 10, 10: 1
     - 7: 9, 8: 11
   * - random, seed 1
     - 7: 11, 8: 7, 9: 2
     - 7: 13, 8: 7
   * - random, seed 2
     - 7: 6, 8: 10, 10: 4
     - 7: 6, 8: 14
   * - real, seed 1
     - 7: 15, 8: 5
     - 7: 15, 8: 5

Of the younger cells Y, which have X before them, 4 a seed left at 9 cycles on ``third`` before and none after.
On ``jitter`` and ``random`` those at 9 cycles or more went from 6, 6, 9 and 8 (seeds 1 and 2 of each) to 5, 6, 7
and 5, the latest at 10 cycles against 11. The same runs in copies of both trees with ``NUM_BANKS`` = 4 (the slice's parameter and the
model's bank count set to 4) gave the same counts for X, pair by pair. The lone-cell probe ``tb/probe/lone.sh`` on
``d5ce581`` still gives 7 or 8 cycles for every cell on every pattern (48 of 48 on each of its seven runs).

Testbench section
-----------------

``test=span`` ends with 48 pairs on uneven timebases (connections 321 and 322, 100 ns apart), after the close
pairs and before their shared checkpoint: 24 with a step every third cycle, whose stretch starts 3, 4, 6 or 12
cycles before d in turn and holds until 9 cycles after Y's due time, 12 on the real-time pattern with the steps
moved and 12 with random steps in two of three cycles. Y's lead over X takes 1, 2 and 3 ns and the pick's parity
both values in turn. X is timed as a prompt cell, and Y is ordered after X and takes the jittered slack without a
count of cycles. The checkpoint allows one ``late_release`` a pair above the model's range, against 22 seen.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``test=span`` at ``42a7024`` with the section
     - fails with 19 errors, all prompt misses: on ``third`` 9 at 9 cycles and 6 at 10, jittered 2 at 10, random 2
       at 10
   * - ``--only design,bench -j 6`` at ``ba5f641``
     - 12 of 12 pass
   * - ``pick_drops_prepared_entry``, which restores the release step of ``42a7024``
     - see the run record *Planted faults and testbench runs with pinned phases*

.. code-block:: text

   BENCH ERROR 29190846 ps: conn 322 seq 3 appeared 9 cycles after the timebase first showed its due time 9092, where a lone cell appears after 7 or 8
   BENCH ERROR 29490996 ps: conn 322 seq 6 appeared 10 cycles after the timebase first showed its due time 9394, where a lone cell appears after 7 or 8
   BENCH FAIL: 19 errors in run span

The section adds 5 us to ``test=span`` (30 to 35 us simulated, about 1 s of wall time). Its ``late_release``
allowance is loose (11 to 126 against 22 seen), and the next pair is already stored, though not yet in the near
queue, while a pair is decided. The shifted and random patterns catch two pairs each on ``42a7024``; the slow
pattern carries the section.

Logic on the pick path
----------------------

The retake is an AND of registers (the prepared exclusion of the last pick, the order flag of the fetch, the
query stage's cancel, consumed and update flags, the two due flags of the query cycle) with the port register's
bit 0 against the local copy, as ``decide_due`` has. It selects the decision stage's entry into the pick's
exclusions, holds the decision stage's fields and selects ``prior_due`` into the lead subtraction of the prepare
stage. At the top's placement the release step's own paths came out at -276.6 ps, against -233.2 ps at
``f6ef807`` (run record *The top's layout after the retake*).
