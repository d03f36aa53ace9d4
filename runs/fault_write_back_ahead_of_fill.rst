Restarts at line rate on one table macro released late
=====================================================

The requirements have the slice accept one cell per link every ten link-clock cycles, and the interface
specification, section *Output to the framer*, has cells that fall due below 48 in any 64 ns released when due.
Restarts (cases 6 and 8 of the classifier's table) are a normal outcome, and the macro of a connection is chosen
by its number's two low bits, so all traffic can fall on one macro.

Input: 72 connections of one macro, each enabled with a window of 4 slots and no cell held; each link sends 144
cells back to back, cell i to connection i mod 72, so each connection takes a cell every 180 ns; every cell
restarts its connection, from beyond the window (case 6) or from behind it (case 8); every cell is due 120 to
140 ns after it arrives (0.4 cells/ns). The probe ``tb/probe/macro_run.sh`` builds these runs and others of the
kind (``tb/probe/macro_cases.py``), binds ``tb/probe/ers_macro_probe.sv`` into the testbench and counts the hot
macro's grants by kind, the cache's entries by state and every decision's lateness. All runs below are at eight
banks; none was made at four.

Cause
-----

Each cell costs the hot macro a classifier read, a restart write, a cache fill when it enters the near queue and
a write-back when it leaves, 4 x 0.53 = 2.13 accesses per slot against two cycles (the specification's *Table
accesses*). At ``42a7024`` the macro granted per slot a read 0.528, a write 0.483 to 0.487, a fill 0.441 to 0.451
and a write-back 0.435 to 0.444, and was idle 0.09 to 0.11 of a cycle, never while a fill or write-back waited at
the table. Write-backs went ahead of fills, so the fills fell behind, and the near queue's refills with them.
Releases came up to 89 ns late, and a connection's next cell, 180 ns after the last one, found it still held and
was dropped as beyond or late (cases 7 and 9). At the same time 443 to 451 of the restarts found their connection
still valid in the cache with no reference, where the restart's table write drops the cache's copy, dirty or not.

Mend
----

``2036ca8`` puts fills ahead of write-backs on each macro. A write-back that waits leaves its entry dirty and
valid, and the connection's next restart writes the whole entry to the table and drops the copy, so that
write-back is never made. The restart's own write and the fill are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - probe input, one macro (two seeds each, both cases)
     - ``42a7024``, latest release / drops
     - mend (A), latest / drops
     - write-backs per slot, before / mend
     - decided 2 ns or more late, mend
   * - 72 connections, due 120 to 140 ns
     - 83 to 89 ns / 44 to 49
     - 4 to 6 ns / 0
     - 0.44 / 0.37
     - 85 to 122 of 576, as over four macros
   * - 250 connections, due 500 to 520 ns
     - 140 to 145 ns / 16 to 18
     - 4 to 6 ns / 0
     - 0.31 / 0.27
     - 84 to 113 of 576
   * - 200 connections, due 120 to 140 ns
     - 199 to 229 ns / 0
     - 75 to 92 ns / 0
     - 0.42 / 0.39
     - 340 to 376 of 576
   * - 200 connections, three times as long
     - 408 ns / 108
     - 144 ns / 0
     - 0.46 / 0.41
     - 1,520 of 1,728

Over four macros every input gives the same figures before and after (at most 4 to 6 ns, the bench's own bounds).

Testbench section
-----------------

``test=macro`` ends with two more restart sections at line rate on 72 connections of one macro (673 + 4i, windows
from slot 1,312), one from beyond the window and one from behind, each at its own checkpoint. The run grows from
16.7 to 21.5 us.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``--only design,bench -j 5`` with the table of ``371e207``
     - ``test=macro`` fails with 691 errors: the sections release 530 and 528 of 576 cells, 46 and 94 are dropped
       as beyond or late, and ``late_release`` is 782 and 1,177 at the two checkpoints against 413 to 597 and 495
       to 706
   * - ``--only design,bench -j 6`` at ``2036ca8``
     - 12 of 12 pass, the twelve runs in 68 s; the two checkpoints count 517 and 605 late releases
   * - ``write_back_ahead_of_fill``, which restores the table of ``371e207``
     - see the run record *Planted faults and testbench runs with pinned phases*

.. code-block:: text

   BENCH ERROR 136176577 ps: conn 917 seq 36711 released at 15476068 ps, after the latest allowed 15471066 ps (due 1208418)
   BENCH ERROR 139056200 ps: check 181 (tests/cases/macro/checks.txt) at checkpoint 4: 26, expected 0 to 0
   BENCH ERROR 139056200 ps: check 185 (tests/cases/macro/checks.txt) at checkpoint 4: 782, expected 413 to 597

What is not mended
------------------

The mend saves a write-back only while the dirty entry stays in the cache until its connection's next cell. With
200 connections on one macro each connection takes a cell every 500 ns, longer than the cache's free entries
bridge, and the accesses still exceed the macro's two cycles: releases come up to 92 ns late, though no cell is
dropped in these runs. An input whose cells of one connection come far enough apart for a window to empty, yet
close enough for a late release to hold it, would drop cells as well; none was built. Three more attempts were
measured on copies of the RTL and not kept:

* B: the mend, and a restart's write to a cached connection keeps the entry valid with the new expected number,
  so a later fill hits. Accesses within 0.02 per slot of the mend's, latest releases within 8 ns of them.
* C: the mend, and a restart whose connection is cached, or absent while an entry is free, writes the cache only
  and leaves the table write to the write-back. Write-backs rise to 0.9 per slot on 72 connections; 200
  connections up to 30 ns late, 250 connections due 500 ns up to 47 ns late.
* C2: C with four entries kept free and the write-back of an entry installed by a restart held until its cell
  takes it. 200 connections up to 6 ns late, but 250 connections due 500 ns up to 61 ns late and the long runs up
  to 77 ns. C and C2 also make the table lag the cache after a restart, which the specification does not allow,
  and were not timed.

Each attempt saves an access only while an entry stays in the cache across a gap: the write-back across the time
between a connection's cells less their wait, the fill across the wait itself. With 32 entries, 12 to 15 of them
held by the near queue, and 0.4 cells/ns arriving, the free entries bridge some tens of nanoseconds, and an input
can make both gaps long. Carrying every restart on one macro for every such input takes more table bandwidth per
macro (a second port, or more macros than the memory plan's four single-port ``ers_sram_256x64``) or a restart
that costs fewer table accesses by design, which are changes of the plan. The second was made at ``0631deb``, the
advance bit of the table entry, and is recorded in *Restarts on one table macro over more connections than the
cache holds*.

Logic
-----

The write-back's grant now waits on the fill's request of its macro, where the fill's grant waited on the
write-back's request. The fill's request comes from the miss register through the victim search over 32 entries,
so the write-back's grant and the registers it loads (the macro's address register, the entry's dirty bit) sit
behind that search, where they sat behind a register before. The top's layout at ``2036ca8`` is in the run record
*The top's layout after the retake*.
