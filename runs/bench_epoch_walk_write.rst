Walk writes that held the drainer off a bank's port
===================================================

The testbench option ``+epoch_us=N`` starts a run's traffic at N us, so that the link clocks, the ring clock and
the timebase meet the core clock at other phases while the cases stay the same. test=overrun, run from 79 to
110 us on the RTL of ``7ba09f4``, failed at 7 of the 32 epochs (83, 87, 91, 99, 103, 106 and 107) on one check,
the slice's own count of late releases after the two phases with connections in step::

    BENCH ERROR 98271200 ps: check 56 (tests/cases/overrun/checks.txt) at checkpoint 1: 5, expected 0 to 0

The count was 5 or 1. Every word still left within its window, so only the counter showed the lateness.

Cause
-----

The late cells are those of the walked phase that bank 1 releases between timebase values 1,381 and 1,414 ns
(after the timebase wrap). At epoch 83 they are connections 120, 124, 126, 128 and 132, whose words left 7.1 to
11.5 ns after their due times, against 6.0 ns for a cell on time. Connections 122, 123 and 133 left 6.1 to 6.5 ns
after theirs, below the counter's threshold. The reference model releases all of them on time.

These cells belong to the sequence period of bank 1 that is due from 1,331 to 1,426 ns. While the bank drains
them (from 1,283 ns), it also stores the cells due eight periods later, plays out the same period and walks its
29 cells of coarse bin 6, which the specification's section *Load on one bank* allows for. The walk of coarse bin
5, which holds the period's 39 cells, had ended at 1,248 ns and did not matter.

``tb/probe/ers_bank_probe.sv``, bound into the testbench, prints the descriptor port of bank 1 (its parameter
``BANK``) in every cycle while the timebase lies between ``+probe_from`` and ``+probe_to``, and
``tb/probe/bank_port.py`` sums it up. The bench was built with sign-off's own Verilator command and that file
added. In each walk step the walker asked for its write two cycles after its pop, while the links'
stores came in runs of three or four in consecutive even cycles. The write needs a link that no store changed in
the cycle before and no store update in its own cycle, so it stood in the bank's request register for up to six
cycles (cycles 138,780 to 138,785 at epoch 83). The register holds one request, so the drainer could not ask for
the port in the free cycles between the stores. The drainer took about 3 cells in each walk step of 15 cycles,
0.3 cells/ns against the links' 0.4, and its lead fell from 49 ns to 2 ns. The cells due at 1,381, 1,391 and
1,401 ns were drained 2 to 4 ns before their due times and decided late, and the decisions that they took
delayed some of the cells behind them.

This is a fault of the design, since the specification's walks take only the cycles that stores, playout
and the drain leave. The traffic of this interval is within the load that the specification derives, and the
model and the check are right for it.

Fix
---

The walk write is no longer requested for either of the two cycles after a store insert in its bank, so it
never stands in the request register waiting for a store-free link, and the drainer takes those cycles. The
existing grant condition stays in place and now only catches a due-now swap in the cycle before. The
specification's section *Walks* says so.

Cost: the wheel bank synthesized alone at a 667 ps clock with the RVT cells gives 5,890 cells before and 5,877
after (1,285 registers in both). That is an estimate of one unit outside the flow, and the slice was not
synthesized again.

Results
-------

Probe over timebase values 1,283 to 1,420 ns, bank 1, 207 core cycles:

.. list-table::
   :header-rows: 1

   * - epoch
     - RTL
     - idle cycles under a waiting walk write
     - other idle cycles
     - least drain lead
     - late_release at checkpoint 1
   * - 83
     - ``7ba09f4``
     - 25
     - 39
     - 2 ns
     - 5
   * - 83
     - fixed
     - 0
     - 63
     - 24 ns
     - 0
   * - 87
     - ``7ba09f4``
     - 22
     - 42
     - 6 ns
     - 1
   * - 87
     - fixed
     - 0
     - 62
     - 27 ns
     - 0
   * - 91
     - ``7ba09f4``
     - 25
     - 40
     - 2 ns
     - 5
   * - 91
     - fixed
     - 0
     - 63
     - 24 ns
     - 0

The stores (39), playout reads (36) and drains (39) of the interval are the same in every row.

.. list-table::
   :header-rows: 1

   * - run
     - ``7ba09f4``
     - fixed
   * - test=overrun, ``+epoch_us`` 79 to 110
     - 25 of 32 pass
     - 32 of 32 pass
   * - test=overrun, ``+epoch_us`` 111 to 130
     - 16 of 20 pass (115, 116, 119 and 123 fail on check 56)
     - 20 of 20 pass
   * - latest word after its due time, walked phase
     - 11.5 ns (epoch 83)
     - 6.0 ns
   * - ``signoff run signoff/ers_slice.toml --only design,bench``
     - 12 of 12 pass, 60 s of runs
     - 12 of 12 pass, 60 s of runs
   * - scheduler unit bench, 8 and 4 banks
     - 42 of 42 pass
     - 42 of 42 pass

The sweep ran ``obj/bench +verilator+seed+1 +test=overrun +period_ns=0.6667 +epoch_us=N`` with the binary
that sign-off built, and with ``+trace_out`` from 79 to 110, which gives the lateness of every word. The unit bench did not build at ``7ba09f4`` because its end-state dump named a
signal that the drainer no longer has, and was mended first.

Not run: epochs outside 79 to 130, the other tests at other epochs, gate-level runs, mutants and coverage.

The walked phase also holds 39 cells of bank 3 from 2 ns after the start of one coarse bin. That is above the
36 cells that the specification's walk bound brings to the fine wheel in time, and the specification allows
such cells to be released late, where check 56 expects none. The bench shows no late release there at any of
the 32 epochs. With the probe on bank 3 (epochs 83 to 85) the walk of that bin starts at 2,069 ns, 235 ns
before the bin, because the fine pointer runs two periods ahead of the timebase, and relinks its last cell (due
at 2,306 ns) at 2,272 ns. Started 208 ns before the bin, the walk would leave that cell about 7 ns, too little
for the drain and the decision. The check therefore rests on that lead and is stricter than the specification
for this phase. It is left as it stands.
