The top's layout after the retake and the table's new order
===========================================================

The retake of an excluded entry (run record *The older cell of a close pair late on an uneven timebase*) changes
only ``ers_release_step``, a unit of the top, so the bank and the receiver keep their RTL, constraints and flow,
and the flow's stage keys took both blocks from their checkpoints. ``make grt-ers_slice THREADS=8`` took the top
from synthesis through global routing on the RTL of ``d5ce581``, as CI does, in 25 minutes. The top is still not
routed, so it has no sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (``f6ef807``)
     - after (``d5ce581``)
   * - top cells, registers (synthesis)
     - 99,372, 22,642
     - 99,485, 22,643
   * - synthesis estimate of the core clock
     - missed by 109 ps
     - missed by 84 ps
   * - placement, core_clk WNS and bounded paths WNS (ps)
     - -289.4, -167.2
     - -306.4, -245.8
   * - placement, trial route, share of the die above capacity
     - 29.1%
     - 28.4%
   * - setup WNS after the clock tree (ps)
     - -327.6
     - -312.1
   * - global route, overflow and share of the die above capacity
     - 637,426, 29.2%
     - 632,438, 29.5%
   * - after repair on the global routes, setup WNS, hold WNS (ps)
     - -3,310.2, -55.5
     - -864.0, -138.2
   * - after repair, share of the die above capacity
     - 37%
     - 39%

The worst pairs of units at placement::

    failing u_core_reset.u_sync -> g_bank                                wns   -306.4 ps  ends    131
    failing u_sched.u_release -> u_sched.u_release                       wns   -276.6 ps  ends    170
    failing g_bank -> g_bank                                             wns   -258.9 ps  ends    165
    failing u_sched.u_slot_copy -> u_sched.u_release                     wns   -223.3 ps  ends      1
    failing u_sched.u_release -> g_bank                                  wns   -211.0 ps  ends     41

The release step's own paths are 43 ps worse than at ``f6ef807`` (-233.2 ps), which is the retake's select on
the prepare stage's lead and on the pick's exclusions, and the worst path after repair on the global routes runs
inside the release step too (``d_row[6]`` to ``q_own[0]``, -782.7 ps, through the congested spine). The core
reset's synchronizer to the banks leads the placement's list with its fan-out to 131 bank inputs. The congestion
stays where the first eight-bank floorplan had it, in the spine between bank columns 1 and 3, with the tightest
gcell at (294.1, 123.1) um. The repair on the global routes ended at a different point from the last run's
(setup -864.0 ps and hold -138.2 ps, against -3,310.2 and -55.5), over the same overflow, so neither figure says
more than that the top does not route.

The clock trial over all three levels at SS (``make clock-trial`` on this build, run record *Clock trial*) gives
391.6 ps of insertion and 78.9 ps of skew over 46,669 sinks, against 386.5 ps and 67.7 ps at ``f6ef807``. The
picture of the placed top, ``doc/images/ers_slice_placed.png``, was drawn again from this run's clock tree stage
and came out unchanged at its width of 900 pixels.

Not run: detailed routing of the top (listed as ``flow:ers_slice:route``), the top's sign-off, flat timing and
lane skew, which all need the routed top.

The table's new order, and an outline for the placed growth
-----------------------------------------------------------

The table's order of fills and write-backs (run record *Restarts at line rate on one table macro released late*)
changes ``ers_conn_table``, a unit of the top. Every RTL file is an input of each level's synthesis, so the flow
built both blocks again; their timing came out as before (the bank met setup with 0 ps to spare and hold with
+9.43 ps at its final stage). ``make grt-ers_slice THREADS=8`` at ``2036ca8`` then placed the top with a
worse setup than any run before, and the floorplan check failed:

.. code-block:: text

   setup core_clk     wns   -471.0 ps  tns -1283014.8 ps  failing  9848 of  50850
   FAIL  utilization            63.6% placed counted flat, target 62% once the tree and repairs are in

The outline is sized from the top's synthesized cells times ``area_growth``, 1.30, for scan flops, port
buffers, the tree and repair. The placed top had grown to 1.43 times its synthesized cells in CI's run of
``fe1dab6`` (62.9% placed, 0.1% under the check's 63%), and to 1.51 times in this one, as the worse setup took more
repair. ``area_growth`` is now 1.50, which makes the core 505.44 x 315.36 um (498.96 x 311.04 before) and the
die 509.76 x 319.68 um, and the specification's *Floorplan* derives it. The same RTL then gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``2036ca8``, growth 1.30
     - ``2036ca8``, growth 1.50
   * - top cells, registers (synthesis)
     - 99,060, 22,643
     - 99,060, 22,643
   * - placement, core_clk WNS and bounded paths WNS (ps)
     - -471.0, -381.5
     - -266.0, -133.0
   * - placed utilization counted flat (floorplan check)
     - 63.6%, fails
     - 61.4%, passes
   * - placement, trial route, share of the die above capacity
     - 31.0%, at most 1,820%
     - 25.5%, at most 709%
   * - setup WNS after the clock tree (ps)
     - -336.9
     - -279.7
   * - global route, overflow and share of the die above capacity
     - 478,489, 25.1%
     - 518,467, 25.8%
   * - after repair on the global routes, setup WNS, hold WNS (ps)
     - -784.5, -77.8
     - -1,569.2, -63.7
   * - after repair, share of the die above capacity
     - 32%
     - 32%

The worst pairs of units at placement with the new outline::

    failing top -> u_classifier                                          wns   -266.0 ps  ends     65
    failing u_sched.u_release -> u_sched.u_release                       wns   -236.3 ps  ends    195
    failing g_bank -> g_bank                                             wns   -227.2 ps  ends    286
    failing u_sched -> u_sched                                           wns   -201.5 ps  ends      3
    failing u_output -> top                                              wns   -176.2 ps  ends    130

The worst path after repair on the global routes is the wheel pointer loop between banks 3 and 7 through the
spine (-1,574.9 ps), in the congestion that the first eight-bank floorplan already had. The placements of these
runs differ far more than their RTL does: the same flow gave -306.4 ps at ``d5ce581`` and -471.0 ps at
``2036ca8`` with an outline 1.30 times the cells, so neither the retake nor the table's order is read from these
figures. The top still does not route. The clock trial on this build gives 415.3 ps of insertion and 64.1 ps
of skew (run record *Clock trial*). The picture of the placed top, ``doc/images/ers_slice_placed.png``, was drawn
again from this run's clock tree stage.
