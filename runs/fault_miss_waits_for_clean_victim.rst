Restarts and the cells that clear their advance bit on one table macro
======================================================================

Input: 200 connections of one table macro, each enabled with a window of 1 or 4 slots, offset 0. All four links
send back to back, cell i on link i mod 4 for connection i mod 200, so each connection takes a cell every 500 ns.
Each connection's cells are a restart, then the cell one window above the restart's number, which takes the
restart's slot and makes the classifier write the entry with the advance bit cleared, and so on. Every cell is
due 120 to 140 ns after its last beat. In half the runs table reads over the ring go on back to back.

Cause
-----

This mix costs the macro 1.87 accesses per slot. Write-backs are granted last, so they wait tens of cycles, and
the entries whose cells cleared the advance bit stay dirty meanwhile. A dirty entry was never a victim, so a miss
often found no clean entry, the staged cell waited and the near queue's refill fell behind. Granting write-backs
ahead of fills did not help, since the fills then waited instead.

Mend
----

A miss that finds neither an empty nor a clean entry moves the cache's write-back candidate into a write-back
buffer of 32 entries (``ers_conn_cache``). Buffered entries are written back ahead of the cache's candidate. The
classifier looks the buffer up with the cache (``ers_classifier``). It compares the buffer's connections in the
odd cycle before its cache lookup, and the cache moves an entry into the buffer only in even cycles, so the
lookup stage itself gains only one more input to its merge. The fault ``miss_waits_for_clean_victim`` takes the
spill out again.

Results
-------

The probe ``tb/probe/macro_run.sh`` runs the mix cases of ``tb/probe/macro_cases.py`` (1,600 cells each) and
reports the latest decision after its due time. A queue that decides each cell no earlier than its due time and
2.53 core cycles after the one before gives 6.4 to 6.5 ns on these cases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - probe runs
     - buffer entries
     - latest decision after due
   * - macro 1, 8 banks, windows 1 and 4, with and without reads, seeds 1 to 3 (12 runs)
     - 24
     - 5 to 12 ns
   * - the same 12 runs
     - 32
     - 5 to 7 ns
   * - all four macros, 4 banks, windows 1 and 4, with and without reads, seeds 1 to 3 (48 runs)
     - 32
     - 5 to 7 ns

The testbench's ``test=macro`` gained a section of 120 cells a link on the 200 connections of macro 1 with
4-slot windows and table reads over the ring. Each word must come within the one-macro queue's decision plus
2 ns (specification, section *Table accesses*).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``test=macro``
   * - before the mend
     - ``BENCH FAIL: 30 errors in run macro``, every one a word after the latest allowed, up to 34 ns
   * - with the mend
     - ``BENCH PASS`` (30.2 s of Verilator)

Not run
-------

The probe at eight banks was run on macro 1 only, and no probe run of the RTL before the mend was repeated here.
The Murphi pipeline model does not include the buffer. Synthesis, placement and timing of the changed lookup
were not run.
