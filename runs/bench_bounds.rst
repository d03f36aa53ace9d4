Testbench bounds of the rescue, the refill, the CRC count and the window size code
==================================================================================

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
