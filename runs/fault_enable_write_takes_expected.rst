An enable by read and write that moved the expected number back
===============================================================

A connection is disabled and enabled by a read of its table entry and a write of the same entry with the enable
bit changed (interface specification, section *Connection table entry*). On main (``f0103c7``) such an enable,
read before the connection's last release and written after it, put back the expected number of the read, and a
late multicast copy of the released cell was accepted as the next cell and released a second time.

The probe case ``enable_keeps_expected`` of ``tb/probe/table_cases.py`` has connection 700 (window of 16 slots
at base 64, offset 2,000 ns, expected 1,000). Cell 1,000 is held 1,600 ns. The connection is disabled by a
read and a masked write of the enable bit. A second table operation then reads the entry (expected 1,000, enable
0) before the cell falls due and writes it back with the enable bit set after the release. A copy of cell
1,000, with the same timestamp, arrives on link 1 after the write. ``tb/probe/table_run.sh`` writes the case
with the corrected reference model, builds the slice's testbench with Verilator and runs it. On main::

    BENCH ERROR 3557334 ps: conn 700 seq 1000 released twice
    BENCH ERROR 3721200 ps: table entry of conn 700 is 0x000007d003e84081, expected 0x000007d003e94081 under mask 0xffffffffffffffff
    BENCH ERROR 5241200 ps: check 10 (tests/cases/enable_keeps_expected/checks.txt) at checkpoint 0: 0, expected 1 to 1
    BENCH FAIL: 9 errors in run enable_keeps_expected

Cause and fix
-------------

``ers_classifier`` let a write to a disabled connection whose window held no cell replace every field, the
expected number included (``ring_free``, ``ring_entry``). The write of the enable came after the release had
emptied the window, so it was taken whole. The interface's write table said the same in its first row, against
the rule of *Requests that meet* that a write keeping base, size and offset takes only its enable bit.

A write that keeps base, size and offset now takes only its enable bit whatever the connection's state. A write
that changes one of them still replaces the entry of a disabled connection whose window is empty, and is refused
otherwise. The select of the whole entry (``ring_replace``) takes the banks' window test in its last gate. The
interface specification states the rule once, in *Connection table entry*, with the two writes that set a new
expected number and a configuration sequence that writes every field whatever the power-up contents. The
reference model follows, and regenerating the cases with it changes none of them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure, ``enable_keeps_expected``
     - main ``f0103c7``
     - mended ``c885f40``
   * - releases of seq 1,000
     - 2
     - 1
   * - ``drop_late``
     - 0
     - 1
   * - expected number read back
     - 1,000
     - 1,001
   * - testbench errors
     - 9
     - 0, ``BENCH PASS``

The probe gives the same figures at four banks, with the case written by the reference model at four banks and
the slice's ``NUM_BANKS`` set to 4. ``signoff run signoff/ers_slice.toml --only design,bench -j 3`` at
``c885f40`` passes all twelve runs at eight banks. At four banks the reference model generates eleven of the
twelve runs (its ``test=burst`` places cells in bank 5), and all eleven pass with the testbench built by
Verilator outside the sign-off command. The unit testbenches and the model's tests pass.
The testbench's own configuration task still disables and writes in two writes, which sets the expected number
only when the power-up entry differs in base, size or offset.

Testbench
---------

``test=reconfig`` has a section, after the ring-reset sweep, with the fault's six steps in order. Connection 606
(16 slots, expected 700) takes one cell due 1,300 ns later. It is disabled by a read and a write, its entry is
read (enable 0, expected 700), the cell is released, the entry is written back as read with the enable bit set
and read again, which must show expected 701, and a late copy of cell 700 with the same timestamp and payload
arrives on link 2. The copy must be counted in ``drop_late`` (the model's range is 1 to 1), and cell 700 must
leave once. The reference model took the whole write of a disabled connection with an empty window, as the RTL
did, and now follows the corrected rule. On ``f0103c7`` with the section added, ``reconfig`` fails::

    conn 606 reads expected 700, not 701, after its entry as read before a release was written back: a write that keeps base, size and offset must take only its enable bit
    conn 606 seq 700 released twice
    check 10 (tests/cases/reconfig/checks.txt) at checkpoint 0: 0, expected 1 to 1

On main with every mend merged (``863c8bc``) the twelve runs pass, and ``signoff run signoff/ers_slice.toml --only
faults -j 5`` reports the planted fault ``enable_write_takes_expected`` caught by ``test=reconfig``.
