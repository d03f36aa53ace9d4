Core clock insertion and skew
=============================

The core clock's insertion is the delay from the core_clk pin to the clock pin of every register
that core_clk reaches and of every memory, on the sink's active edge; its skew is the spread of
those delays. Clock gates are not sinks, the registers behind them are. Each delay is taken midway
between its early and late value, so the 5% derates (10% on the memories' own arcs, which lie after
the clock pin) do not count, and it includes the pin's driving cell (BUFx8). ``make clock-tree``
measures the receiver alone on its own routed netlist and SPEF with its own constraints, and the
slice flat with the four receivers in, as in the flat timing run, in func mode at SS and FF; it
fails if either level is over 380 ps of insertion or 60 ps of skew at SS, if no sink is found, or
if the flat top lacks the memories or a receiver copy among its sinks. FF is reported only.
``make clock-tree-ers_link_rx`` and ``clock-tree-ers_slice`` measure one level.

Routed layouts of 03:22
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - sinks
     - insertion (ps)
     - least (ps)
     - skew (ps)
     - latest late arrival (ps)
   * - ers_link_rx
     - SS
     - 135
     - 105.9
     - 100.6
     - 5.3
     - 113.5
   * - ers_link_rx
     - FF
     - 135
     - 64.0
     - 61.0
     - 3.1
     - 68.4
   * - ers_slice flat
     - SS
     - 27,937 (24 memories)
     - 372.4
     - 320.3
     - 52.0
     - 396.1
   * - ers_slice flat
     - FF
     - 27,937 (24 memories)
     - 234.1
     - 196.8
     - 37.3
     - 248.8

The check passed. At SS the memories are the latest sinks (335.9 to 372.4 ps), the top's registers
span 320.3 to 355.3 ps and each receiver's core registers 321.8 to 334.3 ps, so the receivers sit
at the early end of the top's spread. The margin is small: 7.6 ps of insertion and 8 ps of skew at
SS, and the late arrival with the 5% derate reaches 396.1 ps, which the limit as measured here does
not judge.

The flat sessions took about 355 s each and the receiver's 11 s, two at a time, about 6 minutes in
all.

Failure demonstration
---------------------

On the placed layouts, whose core clock has no tree yet, the check failed (receiver skew 260.9 ps,
flat insertion over 30 ns). With a 30 s session limit it failed with ``timed out after 30 s``.
