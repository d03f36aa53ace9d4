The top's layout after the mends of the faults found at the ports
================================================================

The five mends change only units of the top (``ers_classifier``, ``ers_conn_table``, ``ers_conn_cache``,
``ers_near_queue``, ``ers_release_step`` and the wiring in ``ers_sched`` and ``ers_slice``), so the bank and the
receiver keep their RTL. Their comments in the crossing constraints changed, which the flow's stage keys count,
so both blocks were built again as well. ``make grt-ers_slice THREADS=8`` took the three levels from synthesis
through the top's global routing on the RTL and flow of ``f6ef807`` (RTL unchanged up to ``393b6e7``), as CI
does, in 34 minutes. The top is still not routed, so it has no sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before the mends (``f378bd5``)
     - after (``f6ef807``)
   * - top cells, registers (synthesis)
     - 97,209, 22,440
     - 99,372, 22,642
   * - synthesis estimate of the core clock
     - not recorded
     - missed by 109 ps
   * - placement, core_clk WNS and bounded paths WNS (ps)
     - -246.0, -145.1
     - -289.4, -167.2
   * - placement, trial route overflow and share of the die above capacity
     - 89,561, 29%
     - 114,104, 29.1%
   * - setup WNS after the clock tree (ps)
     - -285.6
     - -327.6
   * - global route, overflow and share of the die above capacity
     - 522,478, 24.5%
     - 637,426, 29.2%
   * - after repair on the global routes, setup WNS, hold WNS (ps)
     - -3,023.5, -66.1
     - -3,310.2, -55.5
   * - after repair, overflow and share of the die above capacity
     - not recorded
     - 849,053, 37%

The worst paths at placement are those of the earlier eight-bank runs: the wheel pointer loop from a bank's
``fine_hold`` through the spine to the ``fine_next`` inputs of the banks (-289.4 ps from bank 7 to bank 3), the
release step's own state (-233.2 ps), and the near queue (-210.6 ps). Among the units that the mends touched the
placement's worst figures by pair of units were::

    failing u_sched.u_release -> u_sched.u_release    wns   -233.2 ps  ends    172
    failing u_sched.u_near -> u_sched.u_near          wns   -210.6 ps  ends    173
    failing u_sched.u_near -> u_cache                 wns   -198.4 ps  ends    643
    failing u_cache -> u_cache                        wns   -184.7 ps  ends     77
    failing u_cache -> u_classifier                   wns   -172.6 ps  ends     71

The congestion stays where the first eight-bank floorplan had it, in the spine between bank columns 1 and 3,
and is heavier by the top's 2,163 added cells: the third staging register, the second fill and its bypass, and
the cache's per-entry compare of the write's connection. The picture of the placed top,
``doc/images/ers_slice_placed.png``, was drawn again from this run's clock tree stage.

Not run: detailed routing of the top (listed as ``flow:ers_slice:route``), the top's sign-off, flat timing and
lane skew, which all need the routed top.
