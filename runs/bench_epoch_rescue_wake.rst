Rescue wake in test=burst at other epochs
=========================================

``test=burst`` was run on the release RTL (``7ba09f4``) with ``+epoch_us=30`` to ``65``, from the bench binary of
``signoff run signoff/ers_slice.toml --only design,bench`` with ``+verilator+seed+1 +test=burst
+period_ns=0.6667``. It passed at 19 of the 36 epochs. At 14 epochs one cell left late, and at 44, 52 and 57 us
eight did::

    conn 4 seq 9 released at 2590962 ps, after the latest allowed 2589962 ps (due 4195327)
    conn 4 seq 9 released at 2595631 ps, after the latest allowed 2589962 ps (due 4195327)
    conn 4 seq 10 released at 2599633 ps, after the latest allowed 2597965 ps (due 4195329)

The cells belong to the phase in which five connections fill the near queue with 32 waiting entries under a
held timebase and their expected cells arrive late. The rescue releases the expected cell of one connection, and
the freed entries take the other four expected cells and three successors that were drained earlier.

Cause
-----

A probe bound into the testbench printed the decisions, wait bits and near-queue inserts. At 31 us the rescue of
conn 1 seq 6 is decided in cycle 50318, and in cycle 50317 the wait bits of conn 0's seven entries were cleared
as well. In the query cycle of the rescue, ``rescue_go`` (valid, rescue, gap zero and own slot held) read the slot
state and the update match of the last decision before the rescue, and the near queue's wait bits matched that
decision's connection. Since ``wake_valid`` was ``rescue_go`` without the phase, a connection that the rescue
had not released was woken. Its entries were not in order, so each of 0.6, 0.7 and 0.8 was picked, found 0.5
missing and waited again, which cost three of the first ten slots after the rescue. The Gaggenau-ERS egress
resequencer specification, section *Rescue*, wakes the rescued connection's entries in the decision cycle only.

The expected cell that entered last was released that much later. At 44 us conn 4 seq 9 was the eighth entry to
be refilled and left 5.7 ns past its window, and seven cells behind it, five of them successors of conn 4, came
0.3 to 1.7 ns late.
The epoch moves the link clocks against the core, which sets the rescued connection, the connection woken with
it and the refill order, so the loss showed at some epochs only. At the natural epoch the woken connection was
the rescued one.

Fix
---

``wake_valid`` is ``rescue_go`` in the even cycle (RTL ``a6abd48``). An assertion in the release step checks that
a wake comes in the decision cycle and that the wait bits match the connection decided in the cycle before. On
the old RTL the first part fails in ``test=burst`` at its own epoch and the second at 31 us. A
synthesis of the release step alone at 667 ps with ``NUM_BANKS`` = 4 gives 4,631 cells against 4,627 (756
registers in both) and meets with 4 ps to spare.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - RTL
     - bench runs
     - ``test=burst``, epochs 30 to 65 us
   * - ``7ba09f4``, release
     - 12 of 12
     - 19 of 36 pass, 14 with one late cell, 3 with eight
   * - ``a6abd48``
     - 12 of 12
     - 36 of 36 pass

The bench runs are those of ``signoff run signoff/ers_slice.toml --only design,bench``. ``tb/probe/run.sh`` gives
the same rescue and refill latencies as before (a rescue decided in P+10, 12 cycles from the first blocked slot,
and refills 4 cycles after the freeing decision), and the model's tests pass. The reference model and the cases
are unchanged.

Two narrower points of the reference model were seen in the same traces and are left as they are, since the
windows hold them by their margin of eight cycles. Its refill takes the earliest waiting cell of each connection,
while in the RTL the successors 3.15 and 4.16, drained before the late expected cells were stored, entered ahead
of 3.8 and 4.9, as *Near queue and pick* allows. It also treats a connection's next number as in order in the
slot after a release, so that the successors leave one per slot, whereas the pick sees the in-order bit only
after the update and can take an older entry that waits.
