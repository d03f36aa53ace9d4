Slice placement: pipelining the scheduler and the data path
============================================================

The first four-bank placements of the slice missed core_clk at SS by 100 to 570 ps, and the flow's
report of failing registers showed that most misses were logic depth, not distance. The worst paths
ran through the release step's slot-state queries into all banks and back (about 45 cells deep),
the near queue's pick, the combinational store link from the scheduler into the crossbar, the
classifier's decision feeding the cache and the slot states in one cycle, the cache's write-back
pick waiting for the table grant (over 20 levels, which made synthesis relax the whole clock), and
the counters adding their increments in one cycle.

The fixes were made in the RTL while the design was still cheap to change:

- release step split into pick, fetch, prepare, query, decide and update, with the slot-state
  answers registered and the updates that land between query and decision forwarded, and the
  classifier's reservations checked against a skip in the update cycle;
- near-queue pick candidates and the cache's answer registered, the store link registered;
- per-bank copies of the wheel pointers, the phase bit and the reset;
- classifier lookup in cycle 4, distances and timebase leads in cycle 5, so the decision only selects;
- cache write-back pick taken off the grant, the miss registered, one-hot selects;
- one-hot round-robin crossbar with separate insert registers toward the scheduler;
- counters in four 8-bit segments, each a cycle behind the one below, with a staggered snapshot;
- a register next to the credit pin.

Placed results at SS with ideal clocks, scan flip-flops, clock gates, 5% derates and 20 ps of
setup uncertainty, each from the flow of this repository on the commit named:

.. list-table::
   :header-rows: 1

   * - RTL
     - core_clk WNS (ps)
     - failing ends
     - note
   * - a7a7015 (eight banks)
     - -544.8
     - 16,033
     - before the bank count was set to four
   * - 4163cd2
     - -253.2
     - 3,009
     - four banks, first data path with the scheduler of that commit
   * - afe0344
     - +16.8
     - 0
     - scheduler and data-path pipelines in
   * - 3783806 with e3586e3
     - +14.8
     - 0 of 58,081
     - tail appends in the wheel; every data-path group +24.8 ps or better

The margins are thin and placement alone moves a path by 20 to 30 ps between runs, so the clock
tree and routing may still take some of them. Not run here: clock tree, routing, hold after the tree.
