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

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - level
     - corner
     - sinks
     - insertion (ps)
     - least (ps)
     - skew (ps)
     - latest late arrival (ps)
   * - first
     - ers_link_rx
     - SS
     - 135
     - 105.9
     - 100.6
     - 5.3
     - 113.5
   * - first
     - ers_slice flat
     - SS
     - 27,937 (24 memories)
     - 372.4
     - 320.3
     - 52.0
     - 396.1
   * - first
     - ers_slice flat
     - FF
     - 27,937
     - 234.1
     - 196.8
     - 37.3
     - 248.8
   * - latest
     - ers_link_rx
     - SS
     - 135
     - 94.6
     - 88.7
     - 5.9
     - 102.2
   * - latest
     - ers_link_rx
     - FF
     - 135
     - 57.9
     - 53.2
     - 4.7
     - 62.3
   * - latest
     - ers_slice flat
     - SS
     - 27,937 (24 memories)
     - 380.6
     - 317.7
     - 62.9
     - 405.5
   * - latest
     - ers_slice flat
     - FF
     - 27,937
     - 237.0
     - 201.8
     - 35.2
     - 252.2

The first layouts (receiver of 03:18, slice of 03:22) passed with little margin. The latest
(receiver of 04:41, slice of 04:49) fail at SS: the flat top is 0.6 ps over the insertion limit and
2.9 ps over the skew limit. The receiver alone passes. The spread at SS, by group::

  memories             SS         24              380.6   344.9   35.7  latest g_bank[1].u_bank.g_payload[1].u_payload.u_macro/clk
  top registers        SS      27373              370.2   328.6   41.5  latest u_output.out_data[206]$_DFF_P_/CLK
  u_link0 registers    SS        135              323.6   317.7    5.9  latest u_link0/u_fifo.read_data[0]$_DFF_P_/CLK
  u_link3 registers    SS        135              330.5   324.6    5.9  latest u_link3/u_fifo.read_data[0]$_DFF_P_/CLK

The memories are the latest sinks and the receivers' core registers the earliest, so the flat skew
is set by the two groups that the top's own figures leave out (the sign-off command counts only the
top's registers): the top's registers alone span 41.5 ps. Bringing the memories' clock pins
earlier, or the receivers' core_clk branch later, would answer both misses. With the 5% late derate
the latest memory sees 405.5 ps, which the limit as measured here does not judge.

The flat sessions took about 390 s each and the receiver's 10 s, two at a time, about 7 minutes in
all.

Failure demonstration
---------------------

On the placed layouts, whose core clock has no tree yet, the check failed (receiver skew 260.9 ps,
flat insertion over 30 ns). With a 30 s session limit it failed with ``timed out after 30 s``. In a
run during which the flow copied a new layout into its folder, both flat sessions failed with
``its netlists or parasitics changed while it ran``, and the check with them.

Three levels
------------

With the bank hardened the check measures each block alone with its own constraints (the receiver
and the bank) and the top flat with all four receivers and eight banks in it. Every instance must
give sinks, the memory clock pins among the sinks must equal the memories that the netlists hold,
and both corners are judged against 380 ps and 60 ps. The figures are in the run record *Project
checks at three levels*.
