Lone cells late on a timebase off the real-time pattern
=======================================================

The interface specification, section *Output to the framer*, has a cell that is already in the near queue, with
no other eligible cell, appear 7 or 8 core cycles after the first cycle in which ``timebase`` equals its due time,
and section *Timebase* allows any monotonic timebase that advances by 0 or 1 per core cycle. The probe
``tb/probe/lone.sh`` sends one connection's cells one at a time, each stored 150 to 210 ns before its due time,
and drives the timebase in four patterns: the real-time pattern of two steps in three cycles, that pattern with
each step moved by up to one cycle either way (four seeds), a step in every cycle and a step in every third
cycle. It counts the cycles from the first cycle of the due time at the port to ``out_valid``. The runs' own
release windows assume the real-time timebase, so the testbench's errors in them are expected and not read.

At ``f0103c7`` the jittered timebase delayed 5 to 8 of 48 cells a seed by one or two slots. One of them, with
the port's timebase minus the due time from four cycles before the first cycle of the due time to six after:

.. code-block:: text

   LONE due 5990 n 8140 out 8152 latency 12 release 5 timebase-due n-4..n+6: -2 -2 -1 -1 0 1 2 2 3 4 4

Cause
-----

The release step excluded the entry under preparation from the pick when its lead at the fetch was at most 2 ns,
or 3 ns after a step in the fetch cycle, and the entry under decision when its lead at the prepare was at most
2 ns, both on the assumption that the timebase gains two or three nanoseconds until the decision. A timebase that
gains less leaves such an entry not yet due at its decision, while the exclusions had kept it out of the picks in
between, so its next decision came one or two slots after the first slot in which it was due. With a step in
every cycle the near queue offered the entry too late instead: its count, which follows the timebase of three
cycles before the pick, was still 7 in the cycle that had to offer it for a decision in the first due slot.

Mend
----

``fb5a42a`` excludes the entry under decision when its own decision finds it due. The query cycle registers
whether the entry is due by the timebase of that cycle and after one more step, and the step of the port
register into the decision cycle selects one of the two. The entry under preparation keeps its rule, exact at the
real-time rate, but is excluded only when the pick has another entry to take, which the near queue registers in
the fetch cycle (``fetch_others``, and ``fetch_apart`` for the case in which the entries of the connection are
excluded too). Alone it is picked again, so it is decided in every slot until it is due, and a decision after its
release takes a slot that no other entry wanted. The rule that excluded an entry with a lead of 3 ns when it was
under decision as well is dropped, since at the real-time rate neither of its two decisions found it due. Entries
are offered from a count of 7.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - timebase
     - cells at 7 or 8 cycles, ``f0103c7``
     - cells at 7 or 8 cycles, ``fb5a42a``
   * - real-time pattern
     - 48 of 48
     - 48 of 48
   * - jittered, seeds 1 to 4
     - 40, 42, 43, 41 of 48 (the rest at 10 to 12)
     - 48 of 48 each
   * - step in every cycle
     - 26 of 48 (22 at 9)
     - 48 of 48
   * - step in every third cycle
     - 24 of 48 (24 at 12)
     - 48 of 48

The same runs at ``NUM_BANKS`` = 4 (a copy of the tree with the parameter and the model's bank count set to 4)
gave the same figures at both commits.

On the testbench's own timebase the mend changes no release for the worse. With ``+trace_out`` on both commits,
every cell of workload, duplicates, macro, overrun, span, errors, reconfig, reset_link, reset_core and reset_all
left in the same cycle, and in late 34 cells and in burst 93 cells left two or four cycles earlier. The
decisions that find their entry already released rose from 0 to 4 a run to 6 to 193, all of them in slots that
no other entry took.

Logic on the pick path
----------------------

The lead term of ``decide_due`` was one register and is now an XOR of the port register's bit 0 with the local
copy, and an AND-OR with two registers. It lies beside the wide-gap term (``wide_stops``: slot-state XOR, AND,
an OR over the banks, a compare of the own slot), which remains the deeper input of ``decide_due``.
``prep_due`` was an AND-OR and an AND of registers and is a two-way select and an AND of registers. The new
registers ``fetch_others`` and ``fetch_apart`` end an odd-cycle path in the near queue (the fetch compare of
``fetch_same``, then an OR over the 32 entries). Synthesis of ``ers_sched`` alone at SS against 666.7 ps, with
ideal inputs, at four seeds, gave these worst slacks at the pick's registers (``f_valid``, ``f_all``, ``stuck``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - commit
     - seed 0
     - seed 1
     - seed 2
     - seed 3
   * - ``f0103c7``
     - +22.4 ps
     - +10.4 ps
     - +22.8 ps
     - -61.7 ps
   * - ``fb5a42a``
     - -47.7 ps
     - +23.2 ps
     - -24.1 ps
     - +34.4 ps

The seeds move the result by more than the change does, and the worst paths start in both at registers that
the change leaves alone (slot states, in-order bits, ``p_valid``, ``p_soon``). The register ``d_lead_near`` keeps the rescue's lead apart from the prepared one, as
``d_lead_due`` did: without it synthesis shared one subtractor between the two leads behind the rescue select,
and the prepare stage's lead registers fell to -100 to -203 ps.

Not run
-------

The port register ``now`` sits at the timebase pins on the north edge, and its bit 0 now reaches the pick. The
top's placement, which would show that wire on the pick path, is in the run record of the top's layout after
these mends. With a
younger eligible cell beside it, an entry under preparation is still excluded on the real-time rule, and a
timebase that holds at that moment delays it by a slot, while the younger cell's decision is dropped for the
order. A variant of the probe, not kept, added a second connection's cell due 1, 2 or 3 ns after each cell.
On the jittered timebase (two seeds, 96 pairs for each gap) the older cell of a pair came out at 9 or 10 cycles
for 11, 15 and 8 pairs at ``fb5a42a``, against 10 to 12 cycles for 16, 18 and 12 pairs at ``f0103c7``, and
always at 7 or 8 on the real-time pattern at both commits.

Testbench
---------

``test=span`` ends with 48 lone cells of connection 321, stored 150 to 210 ns before due, each falling due inside
a 64-cycle stretch of a timebase that the testbench drives off the real-time pattern: 24 with each step moved by
up to one cycle at random, 8 with the sample above, 8 with a step in every cycle and 8 with a step in every third
cycle. Each cell must appear 7 or 8 cycles after the port first shows its due time. With the stretches left at
the real-time pattern, an earlier version of 72 cells passed on ``f0103c7``. With the jittered stretches 13 of 48
cells fail there::

    conn 321 seq 69 appeared 12 cycles after the timebase first showed its due time 1909, where a lone cell appears after 7 or 8

On main with every mend merged (``863c8bc``) the twelve runs pass, and the fault check reports
``pick_counts_on_timebase_rate`` caught by ``test=span``. The close pairs above are not in the testbench and stay
open.
