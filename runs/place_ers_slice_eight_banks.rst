First placements of the eight-bank top
======================================

The top was placed with ``make place-ers_slice THREADS=8`` on a sequence of floorplans, first with an interim bank
(release 1.1's bank units behind registered outputs, not committed), then on the eight-bank RTL of commit
``5c17d61``, which synthesizes to 97,976 cells and 22,440 registers at the top. Each run is judged at placement
by the flow's own timing at SS (scan flops, clock gates, 5% OCV and the uncertainty in, ideal clocks) and by a
trial global route, and later runs by the global route stage with the flow's 25% layer adjustment.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - floorplan
     - spine (um)
     - core_clk WNS (ps)
     - bounded paths WNS (ps)
     - die over 100%
     - overflow
   * - interim bank, 100.3 x 131.8 um banks
     - 41.0
     - -159.5
     - -86.2
     - 27%
     - 609,013
   * - eight-bank RTL, 91.1 x 127.4 um banks
     - 60.5
     - -358.8
     - -196.0
     - 32%
     - 336,088
   * - regions for the decision logic and the cache, registers only
     - 60.5
     - -2,101.4
     - -1,126.8
     - 55%
     - 4,915,209
   * - regions with the units' gates (hierarchy kept in synthesis)
     - 60.5
     - -3,067.8
     - -2,997.8
     - 65%
     - 3,266,963
   * - no regions, M6 free across the payload memories, east channel 25 um
     - 60.5
     - -541.5
     - -323.5
     - 29%
     - 258,570
   * - the same at a placement density of 0.80
     - 60.5
     - -582.0
     - -331.0
     - 39%
     - 542,365
   * - bank strip at 75% of its rows
     - 69.1
     - -117.1
     - -104.6
     - 19%
     - 233,401
   * - deepest bank inputs at 200 ps, table anchored to the bank field
     - 69.1
     - -251.5
     - -130.7
     - 25%
     - 69,862
   * - the bank leaves M7 to the top, pins on M3 and M5
     - 69.1
     - -246.0
     - -145.1
     - 29%
     - 89,561

The overflow of the first rows is the placement's trial route with no layer adjustment. The global route stage,
with the 25% adjustment, read 495,126 on the eighth floorplan and 702,390 on the ninth, 31% of the die above what
detailed routing can fill.

The worst paths run from the release step's examined rows to its state through the copy of the slot states,
which the placer spreads along the spine, since the west region is full:

.. code-block:: text

   failing u_sched.u_release -> u_sched.u_release                       wns   -358.8 ps  ends    146
   path u_sched.u_release -> u_sched.u_release                -358.8 ps  cells  31  repeaters  20  wires  719.2 ps  wire  1205 um  span   96 um  distance
       52.2   125.1   144.3 u_sched.u_release.d_exam_row[33]$_DFFE_PP_/QN SDFHx4_ASAP7_75t_SL
      305.5   495.7   134.3 rebuffer58011/Y BUFx6f_ASAP7_75t_SL
      628.6   258.4   160.2 _120103_/Y OA22x2_ASAP7_75t_SL

The unit that causes it is the copy of the slot states (28,122 cells with the hierarchy kept, against 12,681 for
the release step and 10,710 for the near queue), which the derivative added beside the release step and whose
queries are in the decision loop. Next come the write paths from the assembly registers through the crossbar to
the far banks (``g_assembly.u_assembly -> g_bank``, up to 430 um from the west region), which the write bus
carries unregistered to the bank's input register, and the read merge to the group register at the east end.
The congestion lies in the middle of the spine, between the second and third bank columns, horizontally on M2,
M4 and M6, where the scheduler's cells and the write and read buses meet.

Placement regions made things worse: the global placer keeps every cell that is not in a region out of it, so
with the registers alone in the regions their gates were pushed out, and with whole units (hierarchy kept) the
decision logic did not fit the spine's west end. Taller spines helped most, and the bank's strip was packed to
75% for that. The M6 and M7 left free over the banks add 2.4 million of resource to the global route but did not
lower the overflow, since the top's wires reach them only across a bank's side or from its strip.

Not fixed: the top misses the 5% target at placement (-246 ps against 33 ps) and overflows at global route. Both
are listed as open items. The causes above need the RTL's decision loop and write path, or a larger spine, which
the outline's 62% and the bank's height do not give.
