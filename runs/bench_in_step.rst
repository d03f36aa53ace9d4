Connections in step on one bank
===============================

Connections that run in step carry the same sequence numbers at the same times, and the slot mapping puts
number k of every window of four or more slots in bank k mod 4. Every cell due in one sequence period then
comes from one bank, at the links' 0.4 cells/ns. The drainer with two reads in flight is meant to take that
rate, where the drainer with one read (0.3 cells/ns) falls behind, which is what fails test=macro.

Two phases were added to test=overrun, after its own traffic and a checkpoint of it. Each has 39 connections,
the most that the specification allows in step for walked offsets, at line rate with due times 2.5 ns apart.
Their starting numbers are distinct multiples of four and their bases are laid in a shuffled order, so neither
spreads the banks.

.. list-table::
   :header-rows: 1

   * - phase
     - connections
     - windows
     - offset
     - cells
     - load
   * - walked
     - 100 to 138, bases 224 to 847
     - 16 slots
     - 836 ns (8 periods of 97.5 ns and 56 ns)
     - 780
     - every cell is walked, and a bank stores the cells of number k + 8 while it drains those of number k
       48 to 63 ns before their due time and then plays them out
   * - fine bins
     - 200 to 238, bases 848 to 1003
     - 4 slots
     - 96 ns
     - 468
     - every store goes straight into fine bin F+2 to F+4 with a tail fixup, and the bin comes under the
       drainer within 40 ns

The walked phase cannot use 8-slot windows, because a connection then holds nine cells at a time. An offset
of four periods and the drain lead (446 ns) is below the fine wheel's 480 ns but still sends about 70%
of the stores to the coarse wheel, since their coarse bin lies past the walk pointer. Every store
reaches a fine bin only with an offset of about 80 to 240 ns, so the second phase uses 96 ns, and its playout
follows its store by one sequence period, in the next bank. The phases are a microsecond apart, so that a
backlog of the first does not reach the second. The reference model expects every cell on time, with no late
release and no drop.

Results
-------

``signoff run signoff/ers_slice.toml --only design,bench -j 3`` on the RTL of this branch, whose drainer keeps
one read in flight:

.. list-table::
   :header-rows: 1

   * - run
     - before the phases
     - with the phases
   * - test=overrun
     - pass, 1.6 s
     - fail, 1,183 errors, 6.0 s
   * - test=macro
     - fail, 1,155 errors
     - fail, 1,155 errors (traffic unchanged)
   * - other ten runs
     - pass
     - pass
   * - all twelve runs (rtl_simulation_s)
     - 24.8 s
     - 31.0 s

Checkpoint 0, after the run's own traffic, passes unchanged (114 releases, no late release). At checkpoint 1
the counters show 1,320 of 1,362 cells released and 1,174 late releases (0 expected), and 42 cells were dropped
beyond their windows (drop_beyond 70 against 28). With the released words traced (``+trace_out``), 761 of the
780 walked cells leave after their windows, up to 818 ns late, and 406 of the 468 cells of the second phase,
up to 447 ns late. Its 42 drops are the cells whose 4-slot windows were still full.

Not checked here: the phases on the RTL with two drain reads, which is written on another branch, and the
gate-level and mutant runs, which wait for every bench run to pass. The phases' checks of late releases and
drops keep the reference model's margins, with no allowance for the load.
