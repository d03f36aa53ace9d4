The top's layout with the advance bit and the new clock tree stage
=================================================================

The advance bit (run record *Restarts on one table macro over more connections than the cache holds*) changes
``ers_classifier``, ``ers_conn_cache`` and ``ers_release_step``, units of the top. Every RTL file is an input of each
level's synthesis, so the flow built both blocks again, with the same results as before. The clock tree stage of
the top changed too (run record *Clock trial*, section on the stage's change): clock gates at the middle of their
registers, a skew aim of 45 ps, bank pins aligned onto the top's latest arrival, and, from ``bddc486``, bank pins
driven by x4 buffers at least. ``make grt-ers_slice THREADS=8`` and ``make clock-trial`` at ``bddc486`` then gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``2036ca8``
     - ``bddc486``
   * - top cells, registers (synthesis)
     - 99,060, 22,643
     - 99,314, 22,683
   * - placement, core_clk WNS and bounded paths WNS (ps)
     - -266.0, -133.0
     - -282.2, -165.3
   * - placed utilization counted flat (floorplan check)
     - 61.4%
     - 61.3%
   * - setup WNS and hold after the clock tree (ps)
     - -279.7, +0.76
     - -276.8, +0.61
   * - global route, overflow and share of the die above capacity
     - 518,467, 25.8%
     - 516,224, 23.9%
   * - after repair on the global routes, setup WNS, hold WNS (ps)
     - -1,569.2, -63.7
     - -2,642.4, -18.1
   * - clock trial at SS, insertion and skew over all levels (ps)
     - 415.3, 64.1
     - 390.7, 58.0

The worst pairs of units at placement::

    failing u_sched.u_release -> u_sched.u_release                       wns   -282.2 ps  ends    170
    failing u_crossbar -> g_bank                                         wns   -246.4 ps  ends     25
    failing u_sched.u_slot_copy -> u_sched.u_release                     wns   -246.3 ps  ends      1
    failing u_crossbar -> u_sched.u_slot_copy                            wns   -218.3 ps  ends   3015
    failing u_classifier -> g_bank                                       wns   -214.9 ps  ends     28

The first placement of ``0631deb`` had put two of the classifier's new registers among the worst paths (-255.7 ps,
``c_own_below`` from ``apply_table_write``), through the expected number's select, a subtraction and a masked
compare; ``498215a`` compares low bits instead, and the classifier no longer leads the list. The release step's own
paths run from ``d_row`` to ``q_own`` through the slot copy's query, with a wire 7 times the distance between its
ends, as before the change. The repair on the global routes ended at a different point again over the same
overflow, so its figures say only that the top does not route.

The clock trial (``make clock-trial``) reads:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46710      390.7    332.7    58.0
   g_bank[*].u_bank         23936      390.7    332.7    58.0
   top                      22234      385.4    358.5    26.9
   u_link0                    135      358.1    351.6     6.5
   u_link3                    135      358.1    351.5     6.5

Skew is within the 60-ps limit, and insertion is 10.7 ps over the 380-ps limit and below the 393.6 ps listed at
``f378bd5``. The latest sinks are the clock pins of each bank's fourth payload macro, at 380.0 to 390.7 ps (banks 1,
3 and 7 latest), and the top's latest are classifier registers at 385.4 ps. The bank pins were all driven by x4 buffers, and each bank came within 6 ps of its aim in the stage's own timing.

The floorplan check passes (61.3% placed counted flat), and so do early sign-off on the placed design and the
equivalence of ``grt.v`` with the RTL. A count of the cells in the netlists (``cts.v`` of the top, ``final.v`` of the
blocks, each instance once) gives the top 33.7% SLVT cells, a bank 17.0% and a receiver 0.4%, 21.6% over all
levels; the project's SLVT check of ``make sta-checks`` needs the routed top and was not run. The picture of the
placed top, ``doc/images/ers_slice_placed.png``, was drawn again from this run's clock tree stage and came out
unchanged at its width of 900 pixels.

Not run: detailed routing of the top (listed as ``flow:ers_slice:route``), the top's sign-off, flat timing, lane
skew and the clock check on extracted parasitics, the trial at FF, and the blocks' flow gates, early sign-off and
equivalence, whose RTL and flow results did not change.
