Placement of the slice at RTL a7a7015
=====================================

The flow of commit ``bae873b`` ran from a clean checkout on the RTL of commit
``a7a7015`` in 104 s for both levels. Synthesis gave 137,927 cells and 34,040
registers, down from 189,151: the slot states fell from 60,856 to 26,234 cells
and the assembly buffers from 14,991 to 6,046, while the scheduler grew from
41,899 to 49,154.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL d622ae2
     - RTL a7a7015
   * - synthesized cells
     - 189,151
     - 137,927
   * - placed cells, taps aside
     - 223,076
     - 164,492
   * - core (um)
     - 492.48 x 306.72
     - 475.20 x 295.92
   * - utilization placed
     - 60.5%
     - 61.6%
   * - core_clk WNS / TNS (ps)
     - -492.9 / -4,453,786
     - -544.8 / -3,560,705
   * - failing core_clk ends
     - 16,330 of 69,717
     - 16,033 of 70,886
   * - rx_clk WNS (ps)
     - -11.9
     - 51.2
   * - SLVT share
     - 20.2%
     - 20.7%
   * - global route overflow
     - 0
     - 0

The worst path now stays inside the release step: from the examined row
register ``u_sched.u_release.d_exam_row`` through the slot-state reads of the
banks and the skip count to ``rescue_state``, 45 cells deep, with a chain of
seven inverters where the path leaves the bank field's slot states and comes
back. The largest groups of failing ends:

.. code-block:: text

   failing u_sched.u_release -> u_sched.u_release     wns   -544.8 ps  ends    220
   failing u_crossbar -> u_crossbar                   wns   -464.6 ps  ends      9
   failing u_sched.u_release -> u_sched.g_bank        wns   -458.5 ps  ends   4959
   failing u_sched.u_near -> u_sched.u_near           wns   -386.3 ps  ends   2386
   failing u_ring.u_counters -> u_ring.u_counters     wns   -320.3 ps  ends    504
   failing u_cache -> u_cache.g_entry                 wns   -302.6 ps  ends   1558
   failing u_sched.u_release -> g_bank.u_slots        wns   -209.0 ps  ends   4096

The tightest spot of global routing moved to the west pin edge of the
connection-table pair (82, 150 um) at 121% of what detailed routing can fill,
and 5.3% of the die is above 100%. Global routing still converged to no
overflow.

Not checked here: the clock tree, hold after the tree and detailed routing.
