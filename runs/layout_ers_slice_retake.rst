The top's layout after the retake
=================================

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
