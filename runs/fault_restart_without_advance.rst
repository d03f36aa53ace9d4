Restarts on one table macro over more connections than the cache holds
=====================================================================

The requirements have the slice accept one cell per link every ten link-clock cycles and release every cell when
the timebase reaches its due time. Restarts (cases 6 and 8 of the classifier's table) are a normal outcome, and
nothing limits which connection numbers software uses, so all traffic can fall on one table macro.

Input: 200 connections of one macro, each enabled with a window of 4 slots and no cell held. Every link sends its
cells back to back, cell i to connection i mod 200, so each connection takes a cell every 500 ns. Every cell
restarts its connection, from beyond the window (case 6) or from behind it (case 8), and is due 120 to 140 ns
after it arrives (0.4 cells/ns). At ``03b27be`` about 1,400 of 1,600 cells were decided 2 ns or more late, the
latest 141 ns after its due time.

Cause
-----

Each cell cost the macro four accesses: the classifier's read, the restart's write of the whole entry, the cache
fill when the cell entered the near queue, and the write-back after its release had moved the expected number
from s to s + 1, 4 x 0.53 = 2.13 per slot against two cycles. The table's order of fills ahead of write-backs
(run record *Restarts at line rate on one table macro released late*) lets a restart take the place of a waiting
write-back only while the dirty entry stays in the cache until the connection's next cell, and 32 entries do not
keep 200 connections across gaps of 500 ns.

Mend
----

``0631deb`` gives the table entry an advance bit (bit 44). A restart writes the entry with the expected number s
and the bit set, which means s + 1 once the slot of s is free again. The release of that cell, or a skip past its
free slot, moves the cached number by one to what the table already means, so the entry stays clean and is never
written back. A restart now costs three accesses, as a cell accepted without one does. The classifier reads the
bit with the number, and writes the entry with the bit cleared when it accepts another cell into the restart's
slot, which happens at most once per restart. ``498215a`` shortened the classifier's new compares after the first
placement. The change was reviewed from the requirements, the plan and the change alone (design review, section
*Restarts without a write-back*), and two of the review's findings changed the RTL before it was committed: a
copy of the restart's cell that is not yet due keeps the number (A2), and a ring write that replaces an entry
clears the bit while a keeping write takes number and bit from the classifier's view (A3).

Probe
-----

``tb/probe/macro_run.sh`` binds ``tb/probe/ers_macro_probe.sv`` into the testbench and counts the hot macro's
grants by kind and every decision's lateness, on restart runs of 144 cells per link (``tb/probe/macro_cases.py``),
at eight banks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - probe run, one macro
     - ``0631deb`` with the fault planted, latest / write-backs per slot
     - ``0631deb``, latest / write-backs per slot
     - ``0631deb``, decided 2 ns or more late
   * - 200 connections beyond, seed 1
     - 82 ns / 0.392
     - 4 ns / 0
     - 85 of 576
   * - 200 connections behind, seed 1
     - 92 ns / 0.395
     - 4 ns / 0
     - 103 of 576
   * - 200 connections, seed 2, beyond and behind
     -
     - 5 and 6 ns / 0
     - 92 and 122 of 576
   * - 72 connections beyond
     - 4 ns / 0.371
     - 4 ns / 0
     - 85 of 576
   * - 250 connections due 500 ns after arrival
     - 4 ns / 0.265
     - 4 ns / 0
     - 84 of 576
   * - 200 connections, three times as long
     -
     - 5 ns / 0
     - 284 of 1,728

Spread over four macros the same inputs gave 4 to 6 ns before the change, the bench's own bounds, so the mended
figures on one macro now equal them. The fault ``restart_without_advance`` puts back the restart's write without
the bit, which is the table of ``03b27be`` in every access it makes.

Testbench section
-----------------

``test=macro`` ends with restarts on 200 connections of table macro 1 (the 72 of the earlier one-macro sections,
the 18 of macro 1 among 600 to 671, and 110 more from 1 to 437), 200 cells per link from beyond the window and 200
from behind, each part with its own checkpoint, every cell due 120 to 140 ns after it arrives. The run's simulated
time after the epoch grows from 21.5 to 27.4 us, and the twelve runs from 72 to 77 s at four jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``--only design,bench -j 4`` at ``03b27be`` with the section
     - ``test=macro`` fails with 964 errors: 962 cells released after their latest allowed time, up to 97 ns
       after it, and the late-release counter at 1,192 and 1,785 against 601 to 894 and 739 to 1,083
   * - ``--only design,bench -j 4`` at ``498215a``
     - 12 of 12 pass

.. code-block:: text

   BENCH ERROR 213800421 ps: conn 321 seq 52725 released at 20499912 ps, after the latest allowed 20494910 ps (due 1213441)
   BENCH ERROR 217031200 ps: check 271 (tests/cases/macro/checks.txt) at checkpoint 6: 1192, expected 601 to 894
   BENCH ERROR 220181200 ps: check 314 (tests/cases/macro/checks.txt) at checkpoint 7: 1785, expected 739 to 1083

At 100 cells per link the section fails by 22 over the counter's limit at its first checkpoint, and at 400 the
latest cell is 141 ns late, so 200 was kept. The section runs at eight banks only, since the earlier sections
hold slots up to 1,599 and the 200 windows need 800 of the 1,024 slots at four banks.

Sections for the review's rows
------------------------------

Three more sections, written from the specification against the reference model with the bit, cover the review's
rows. Each was seen to fail with a small change to the classifier in a scratch copy, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - run
     - section
     - with the change put in
   * - ``test=macro``
     - restarts in turn with the cells that clear their bit, 144 cells per link on 72 connections of macro 2
       with windows of 1 slot and on the 72 of macro 1 with windows of 4
     - ``write_back_ahead_of_fill`` put back: 101 cells past their latest time, by up to 50.4 ns, and two
       dropped as beyond
   * - ``test=reset_link``, ``test=reset_core``
     - 24 link resets 1 to 24 ns after a restart's cell with a copy not yet due, 12 with a copy past due, and
       three restart cells discarded by a core reset
     - the exception for a copy not yet due removed: ``restart`` 29 against 24, and ``conn 726 seq 115 skipped:
       seq 116 released before it``
   * - ``test=reconfig``
     - keeping writes of marked entries (cell held, gone and uncached, cached), a replacing write with bit 44
       set, and reads of each
     - the replacing write storing the request's bit: ``table entry of conn 800 is 0x0000125813883800, expected
       0x0000025813883800``

The twelve runs take 82 s at four jobs (72 s before these sections). ``signoff run signoff/ers_slice.toml --only
faults -j 4`` at ``bce1e2e`` catches 16 of the 17 planted faults in 1,188 s, ``restart_without_advance`` among
them; T4 (``walk_write_holds_port``) stays uncaught as before.

The reference model and the Murphi pipeline model carry the bit as the RTL does. The pipeline model's variants
with the bit pass, and it found two faults of the first form of the change: the write that clears the bit was
made only for a clean cache copy, so the table marked a slot that another cell held while a dirty copy was
cached (design review A6), and with write-backs ahead of the classifier's write a late clearing write put the
table back behind a clean copy (A7). The first led to ``cc9cc5f``, in which the write follows the table's own bit;
the second needs the classifier's write order that the RTL has. The figures are in the run record *Murphi
models of ordering and release*, section *Advance bit of a restart*.

Not covered
-----------

- The sections have one seed and one set of link phases each, and drops under cases 7 and 9 do not occur in the
  200-connection section. No section runs ring table traffic at its most on the same macro, or measures lateness
  against the 1.97 accesses per slot of the worst mix with ring operations.
- The 200-connection section runs at eight banks only.
- The rescue of a restart's cell whose connection then leaves the cache while its slot is still done was reached
  by neither model.
