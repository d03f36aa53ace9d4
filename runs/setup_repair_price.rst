Setup repair and the price of area
==================================

The first layout of the merged RTL (the two-read drainer with the order, reset and bound fixes, RTL
1381e9f) missed setup in the flow's own timing at every stage from the clock tree on. A layout of
nearly the same RTL an hour before had met, so the margin was within the spread between runs. The
worst paths ran from the release step's query registers through the pick exclusion to the near
queue's pick, with about 100 ps of repeaters on the way from the release step to the near queue, and
their launch and capture flops sat on branches of the tree that part at its second level, so the 5%
derates of about 290 ps of tree that they do not share cost some 30 ps on top of 25 ps of skew. The
ends that failed spread over the scheduler, the cache and the classifier, by unit::

  u_sched.u_release -> u_sched.u_release       -34.8 ps    32 ends
  u_sched.u_near -> u_sched.u_near             -26.0 ps    36 ends
  u_sched.g_bank.u_bank -> itself              -27.6 ps    29 ends
  u_cache -> u_cache                           -25.7 ps    73 ends
  u_classifier -> g_bank.u_slots               -25.7 ps     6 ends

Every repair of that run ended with the same note, at placement, after the tree, at global route and
in each round on the routes::

  [INFO RSZ-9933] Room was not short (28376 um^2 free, 130.3 % of the cells): further steps gained
  less than they cost (rows marked x). At this slack 1 % of the period is worth 1.9 % of area.

The repair weighs each step's gain in period against its area at a default price, and stopped with
more free area in the core than all the cells take. The die is fixed, so area inside it costs
nothing up to what routing takes. The slice's settings now price 1% of period at 20% of area
(``area_per_period`` in ``flow/ers_slice.cfg``, given to every stage by ``flow/setup.tcl``), and the
repairs at placement, after the tree and at global route may swap pins, which keeps the function
and was left out before for no recorded reason. The tree, the floorplan and the constraints are
unchanged.

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing, SS)
     - before (RTL 1381e9f)
     - after (RTL 1381e9f, commit 7901399)
   * - placement, core_clk
     - +1.0 ps
     - -2.0 ps (2 ends)
   * - clock tree
     - -70.1 ps
     - met
   * - global route
     - -55.8 ps
     - met
   * - routed, after repair
     - -34.8 ps, TNS -3,526 ps
     - met, hold +9.9 ps
   * - router violations
     - 0
     - 0

The receiver, which takes the pin swaps but keeps the default price, met as before (hold +10.2 ps).
Both runs used 8 threads. The sign-off command's timing of the new layouts is in the sign-off
record. Not judged here: how much of the gain would hold on another draw of the placement.
