Backlog playout of uncached connections
=======================================

A backlog of due cells whose connections are not in the connection cache played out below the playout capacity.
Once the near queue's first contents had left, every refill needed a fill, and the releases came 4, 2, 4, 2
cycles apart, two cells every six cycles instead of one every two.

Cause and mend
--------------

The near queue had two staging registers in front of the cache's acquire, which answered one connection a
cycle. A staged cell of an uncached connection used the acquire twice, once for the miss and again, at least
three cycles later, for the hit, and the fills were made one at a time, the next one allocated only in the data
cycle of the last. Each staging register therefore took a cell every six cycles.

With ``2bf00c9`` the near queue has three staging registers. Each staged cell looks its connection up once, in
a lookup that goes round the registers that still need one, and the lookup takes a reference to the
connection's entry, valid or under fill, or registers a miss. A held cell enters the near queue once its entry
holds the data, and a cell whose connection is cached enters in the cycle after its lookup as before. The cache
keeps two fills in flight, each with its own bypass of classifier writes, allocates a fill while the other one
is not waiting for its grant, and does not take a lookup of the connection that it is allocating as a second
miss. The staged cells' references keep their entries from being reallocated or invalidated, so the victim
choice and the write-back rules are unchanged. The lookup's register is chosen a cycle ahead, and the fill
that waits for its grant is kept in a register of its own, so that the compare and the table request start
from flops.

Probe and results
-----------------

Case ``backlog`` of ``tb/probe/cache_cases.py`` configures 96 enabled connections 0 to 95, which fall on all
four table macros, with windows of 8 slots and expected numbers 0 to 7 so that the cells lie in every bank. One
cell of each is due in the same nanosecond and is stored 660 to 900 ns before it, and nothing else runs. Once the
cells have left, every entry is read back and compared with the reference model. Case ``backlog_pairs`` sends
two cells each to 48 connections in the same way. The gaps are counted from the probe's lines at ``out_valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 15 15

   * - RTL, case
     - first to last release
     - gaps (cycles)
     - after the latest allowed time
     - ``late_release``
   * - ``f0103c7``, ``backlog``
     - 216 cycles
     - 69 of 2, then 4, 2, 4, 2 ...
     - 6
     - 94
   * - ``4ead43f``, ``backlog``
     - 190 cycles
     - 95 of 2
     - 0
     - 94
   * - ``f0103c7``, ``backlog_pairs``
     - 190 cycles
     - 95 of 2
     - 0
     - 94
   * - ``4ead43f``, ``backlog_pairs``
     - 190 cycles
     - 95 of 2
     - 0
     - 94

The same four rows come out alike at four banks (``NUM_BANKS`` = 4 in the slice and in the reference model, in
a copy of the tree). With the planted fault ``fill_one_at_a_time`` applied at ``4ead43f`` case ``backlog`` fails
again with 6 errors. On main the testbench reports::

   BENCH ERROR 65540309 ps: conn 90 seq 2 released at 1639820 ps, after the latest allowed 1638820 ps (due 3147228)
   BENCH FAIL: 6 errors in run backlog

A release is counted ``late_release`` when its decision finds it more than one slot past its due time, so 96
cells due in the same nanosecond give 94 such releases at the playout capacity itself, and the reference
model's range for the count is 86 to 96. The table entries read back after the backlog match the model's in
both cases, so the write-backs of the expected numbers are complete.

Protocol model
--------------

In the pipeline model (``model/murphi/ers_pipeline.m``) a held cell's lookup now takes a reference to its
connection's cache entry, valid or under fill, or allocates one with the reference, and the reference passes to
the near-queue entry at the insert. The invariant on the reference counts counts the held cells that have looked
up their connections beside the near queue's entries, and a held cell asserts that its entry still holds its
connection. ``make model murphi_threads=3`` took 11 min 39 s, and every verifier reports no error:

.. list-table::
   :header-rows: 1

   * - verifier
     - states before
     - states after
     - time after (s)
   * - ers_messages (unchanged)
     - 4,991,789
     - 4,991,789
     - 208
   * - ers_pipeline
     - 482,940
     - 509,818
     - 83
   * - ers_pipeline_wheel_reset
     - 1,007,185
     - 1,044,041
     - 112
   * - ers_pipeline_wheel_loss
     - 632,278
     - 663,765
     - 79
   * - ers_pipeline_cache
     - 415,498
     - 421,308
     - 67
   * - ers_pipeline_drain
     - 396,878
     - 396,507
     - 46

The states before are those of the run record of the protocol models. With the victim choice of the lookup
allowed to take a valid entry that still has references, the cache variant stops after 24,164 states on
``cache references match the near queue and the held cells``. The model has no staging registers and no second
fill of its own, and its table port serves one fill a cycle as before.

Table accesses
--------------

A fill is still made at most once per cell that enters the near queue, so the budget of the specification's
section *Table accesses* (1.6 accesses per slot at line rate on one macro) holds as it was. In the backlog the
fills and write-backs come at one each per slot spread over the four macros. The fill keeps the lowest priority
on its macro, so more fills in flight take only cycles that classifier reads, classifier writes and write-backs
leave free.

Logic depth
-----------

Synthesis of the two units alone (SS libraries, a clock of 667 ps, 250 ps at every input and output, the same
script for both versions) gives these paths, arrival in ps from the launching edge or from the input:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - ``f0103c7``
     - ``4ead43f``
   * - near queue, staging flops to ``acq_conn``
     - 281
     - 269
   * - cache, ``acq_conn`` to ``fill_request``
     - 271
     - 286
   * - cache, ``acq_conn`` to ``acq_ready``
     - 262
     - 258
   * - cache, ``miss_conn`` to ``fill_conn`` (fan-out left to layout)
     - 263
     - 298

The cache grows from 10,633 to 11,314 cells and the near queue from 16,381 to 17,018. The slice was not
synthesized or laid out with the change.

Testbench
---------

``test=burst`` ends with the fault's backlog: 96 connections (200 to 295) with windows of 8 slots, one cell
each, all due in one nanosecond and stored 660 to 900 ns before it, then a second such backlog. The first
backlog's cells must all leave within 96 two-cycle slots of its first release, and every cell of both by the
model's latest allowed time. On ``f0103c7`` with the section added::

    the backlog of 96 due cells took 210 cycles from its first release to its last, where due cells leave one every two cycles (96 slots)
    conn 290 seq 2 released at 6466899 ps, after the latest allowed 6465231 ps (due 4198575)

On main with every mend merged (``863c8bc``) the twelve runs pass, and the fault check reports ``fill_one_at_a_time``
caught by ``test=burst``. The backlog's bound of 96 slots has no slack.

Not run
-------

The reference model still times the staging and the fills as before (two registers, one fill at a time), which
every run passes with. The testbench's twelve runs were made at eight banks only, since the case generator's runs
are laid out for eight banks.
