Lost enable-bit writes at a cache fill
======================================

A table write that keeps base, size and offset of a connection that holds a cell takes only the enable bit.
When such a write reached the core while the connection's cell was drained into the near queue, the write was
accepted and the data registers showed the new bit, but once the cell had left the entry read the old bit
again. A lost disable leaves a connection taking cells that software has disabled, and a lost enable drops its
cells as disabled.

Cause and mend
--------------

The connection cache took a classifier write (restart or ring write) only into the entry that the classifier's
lookup had found, three cycles before the write. When a fill of the same connection returned its data in
those three cycles, the entry was loaded with the table's old contents, the write then found no entry to
update, and the dirty copy's write-back later put the old enable bit back into the table. A fill still waiting
for its data takes the write through its own bypass, so only a fill that completed between the lookup and the
write lost it.

The cache now compares the connection of every valid entry with the table write's connection in the cycle of
the write (``94af07e``), so the write reaches the entry that holds the connection then, whenever it was filled.
The classifier's ``cache_write`` and ``cache_write_hot`` outputs are no longer used. The compare adds a 10-bit
equality and an AND per entry between the classifier's registered write connection and the entry's enable and
expected-number registers and clock-gate enables.

Probe and results
-----------------

``tb/probe/cache_run.sh`` builds the slice's testbench with ``tb/probe/ers_cache_probe.sv`` and runs the
cases of ``tb/probe/cache_cases.py``. Case ``enable_sweep`` configures 28 connections with windows of 16 slots,
stores one cell in each 900 ns before its due time, and writes each entry's enable bit (disables and enables
alternating, an enable after an earlier disable) so that the write reaches the core 66 down to 34 ns before
that cell's due time. After the cells have left it reads every entry back. The write-to-core delay was
measured from the probe's lines (528.5 ns from the ring operation), and the sweep was repeated at eight
settings of it from 526.7 to 529.85 ns, which move every write by a fraction of a nanosecond against the
drain.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - RTL
     - writes lost
     - leads of the lost writes (ns before the due time)
   * - ``f0103c7`` (main)
     - 17 of 224
     - 52, 46 to 49 (disables) and 39 to 42 (enables), 2 or 3 in each sweep
   * - ``4ead43f``
     - 0 of 224
     -

On main the testbench reports, for example::

   BENCH ERROR 65911200 ps: table entry of conn 120 is 0x000003e800014201, expected 0x000003e800014200 under mask 0x0000000000000001
   BENCH ERROR 67636200 ps: table entry of conn 145 is 0x000003e8000142a0, expected 0x000003e8000042a1 under mask 0x0000000000000001

``94af07e`` alone passed the sweep at 528.5 ns. At four banks (``NUM_BANKS`` = 4 in the slice and in the
reference model, in a copy of the tree) the sweep at 528.5 ns loses 2 of 28 writes on main and none at
``4ead43f``. With the planted fault ``cache_write_lookup_entry`` applied at ``4ead43f`` the sweep loses 2 of 28
again.

Testbench
---------

The last section of ``test=reconfig`` gives 24 connections (800 to 823) one cell each, stored at least 800 ns
before its due time, and writes each entry with the same base, size and offset and the enable bit changed: 12
disables and 12 enables (each after a disable made while the cell was held), reaching the core 41 to 52 ns before
the due time in 1-ns steps of each kind. Every due time lies 8 ns into its 16-ns fine bin, so the drain comes at a
fixed lead of about 45 to 46.6 ns and the sweep crosses it. After each cell has left, the entry must read back
the enable bit as written and the expected number one past the cell, and a last cell of every connection must be
dropped as disabled or released by that bit. On ``f0103c7`` with the section added, 5 of 24 writes are lost::

    conn 803 reads enable 0 after its cell left, though 1 was written as its entry was loaded into the cache: a write that keeps base, size and offset must take its enable bit
    conn 804 reads enable 1 after its cell left, though 0 was written as its entry was loaded into the cache: ...
    conn 803 seq 301 (due 5275742) never released

The sweep rests on the drain's lead as the RTL now has it: a change that moves the drain by more than about
4 ns can leave the section passing on a faulty cache. On main with every mend merged (``863c8bc``) the twelve runs
pass, and the fault check reports ``cache_write_lookup_entry`` caught by ``test=reconfig``.
