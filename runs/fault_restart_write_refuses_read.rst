Restart writes that refused classification reads
=================================================

The slice must take one cell per link every ten link cycles, and restarts (classification cases 6 and 8) are a
normal outcome. On main (``f0103c7``) restarts on all four links at line rate overflowed the link FIFOs: the
cells that found a FIFO full were dropped with one framing error each, and neither released nor credited.

The probe cases ``restart_beyond_1``, ``restart_beyond_2``, ``restart_behind_3`` and ``restart_behind_4`` of
``tb/probe/table_cases.py`` have 72 enabled connections with windows of 4 slots and offsets of 600 ns, all empty.
Each link sends 144 cells back to back, one every 10 ns, from a random cycle of its first ten. Every connection
takes every 72nd cell to end on any link, so it gets one cell every 180 ns, and each cell is due 120 to 140 ns
after it ends, so each cell finds its window empty and restarts the connection. In the first two runs each cell
lies 100 numbers beyond its connection's expected number (101 for a connection's first cell, case 6), in the
last two at a distance of 2^15 + 4, which is behind it (case 8). Four cells in a row lie on one table macro, as
when the links send the same connections in step. ``tb/probe/table_run.sh`` builds the
slice's testbench with ``tb/probe/ers_table_probe.sv``, which counts the classifier's retries, the table reads
not granted and the classifier writes that meet a read of their macro. On main, for example::

    BENCH ERROR 49381483 ps: conn 35 seq 400 skipped: seq 500 released before it
    BENCH ERROR 51706200 ps: check 21 (tests/cases/restart_beyond_1/checks.txt) at checkpoint 0: 3, expected 0 to 0
    BENCH ERROR 51706200 ps: check 22 (tests/cases/restart_beyond_1/checks.txt) at checkpoint 0: 7, expected 0 to 0
    PROBE table: 97 retries, 97 refused reads, 97 writes meeting a read, 259 fill and 0 write-back cycles waiting

Checks 20 to 23 are ``frame_error0`` to ``frame_error3``. With the connections of each link all on one macro the
same traffic gave 23 to 72 retries and no framing error.

Cause and fix
-------------

The classifier reads the table in cycle 1 of an operation (odd) and writes a restart or a ring write in cycle 7
(odd), which is cycle 1 of the operation taken three slots later. The write had the highest priority on its
macro, so that read was refused when both connections lay on one macro. The cell was retried, kept its assembly
buffer through another turn of the round robin and a second pass, and a link whose two buffers were held so
filled its FIFO. The specification's table budget left restarts to the remaining cycles and counted no retry.

The classifier's read now goes first on its macro and is always granted. A classifier write that meets a read of
its macro in cycle 7 is made in cycle 8, an even cycle in which no classifier read comes, with conn and data that
the classifier holds through that cycle. ``ers_conn_table`` shows the write on its write bus in cycle 7 and again
in cycle 8, so the read granted in cycle 7 takes it through the classifier's existing snoop, and no fill or
write-back is granted on the macro until the write is made, so the cache's fill bypass of cycle 7 still covers
every fill that read the row before it. Write-backs and fills follow in that order. The cache's ports and timing
are unchanged. The specification's section *Table accesses* counts every access, retries included.

Results
-------

The figures are the same at eight banks and at four, with the cases written by the reference model of each bank
count and the slice's ``NUM_BANKS`` set to match. Main is ``f0103c7``, the mended RTL ``c885f40``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - framing errors, main
     - framing errors, mended
     - retries, main
     - retries, mended
     - released, main
     - released, mended
   * - ``restart_beyond_1``
     - 10
     - 0
     - 97
     - 0
     - 566
     - 576
   * - ``restart_beyond_2``
     - 14
     - 0
     - 102
     - 0
     - 562
     - 576
   * - ``restart_behind_3``
     - 4
     - 0
     - 86
     - 0
     - 572
     - 576
   * - ``restart_behind_4``
     - 9
     - 0
     - 163
     - 0
     - 567
     - 576

With the mend 115 to 140 writes per run were made in cycle 8. At eight banks the fills waited 216 to 255 cycles
per run (197 to 238 on main) and the write-backs 38 to 55 cycles (none on main, where a write-back went ahead
of the classifier's read), and every run passed with every release in its window. At four banks three runs
passed, and ``restart_behind_4`` had one release 1.0 ns after the latest time that the testbench allows::

    BENCH ERROR 48793189 ps: conn 36 seq 10 released at 692680 ps, after the latest allowed 691679 ps (due 213671)

That cell was accepted 110 ns before its due time but entered the near queue 1 ns after it, and its fill then
waited one cycle for a restart's table write made on its macro in cycle 7, which has the same priority on main.
Every cell of these runs needs a fill to enter the near queue, and fills are made one at a time. Whether that or
the table's cycles delayed this cell's drain was not followed further.

Synthesized alone by the project's synthesis tool at 667 ps at SS, with its ports at 250 ps, ``ers_conn_table``
has 1,062 cells against 1,004 and 300 registers against 296 (the deferral). Its worst slack went from 56.4 ps
(``wr_data``) to 47.3 ps (a macro's row register from ``read_conn``, which in the slice comes from a classifier
register rather than at 250 ps). Among the grants the worst went from 56.7 to 55.9 ps (``fill_grant``), and
``read_grant`` is now the request itself (150 ps). The write-back and fill grants take one more term into the
busy OR of their macro.

``signoff run signoff/ers_slice.toml --only design,bench -j 3`` at ``c885f40`` passes all twelve runs at eight
banks, and the unit testbenches and the model's tests pass. At four banks the reference model generates eleven of
the twelve runs (its ``test=burst`` places cells in bank 5), and all eleven pass. The pipeline model of the
protocol models keeps its single table port with the classifier's read last and was not run again.
``fill_above_table_read`` was written again for the new arbitration (a fill refuses the classifier's read of its
macro) and is caught by ``test=macro`` as before. The one-macro case with every cell a restart (107% of the
macro's cycles) was not simulated.

Testbench
---------

``test=macro`` ends with four sections of restarts at line rate: 72 connections (600 to 671) with windows of 4
slots, each link sending 144 cells back to back with cell i of a link to connection i mod 72, the links starting
at their own quarters (0, 36, 18, 54), so that two links meet one table macro at a time. Every cell is a
restart due 120 to 140 ns after it arrives, case 8, case 6, case 8 and case 6, at two sets of link start
offsets, each section with its own checkpoint and the link phases pinned as at a 50 us epoch. The model expects
no framing error. On ``f0103c7`` with the sections added, link 0 loses 6, 3, 4 and 2 cells::

    check 20 (tests/cases/macro/checks.txt) at checkpoint 0: 6, expected 0 to 0
    check 149 (tests/cases/macro/checks.txt) at checkpoint 3: 15, expected 0 to 0
    15 x conn # seq # skipped: seq # released before it

On main with every mend merged (``863c8bc``) the twelve runs pass, and the fault check reports
``restart_write_refuses_read`` caught by ``test=macro``.
