The slice laid out again with the write-back buffer, the reset bypass gates and the memory-aligned clock tree
=============================================================================================================

Three faults of the eight-bank slice needed a new layout. Restarts and the cells that clear their advance bit, in
turn on one table macro, were decided up to 53 ns late (run record *Restarts and the cells that clear their advance
bit on one table macro*). The sign-off's crossing
check of the routed top at ``f2fc88f`` failed on the raw core reset, which synthesis had merged into the logic that
the reset drives as ``OA222`` cells. The trial clock tree read 397.8 ps of insertion, over the 393.6 ps listed
before and the 380-ps limit (run record *Clock trial over three levels*).

Fixes
-----

* A miss that finds no empty or clean cache entry moves the write-back candidate into a write-back buffer of 32
  entries (``9f0c11d``).
* Each reset synchronizer's test-mode bypass is an AND of test_mode and the pin, an AND of its complement and the
  second flop, and their OR, with both AND outputs kept, and the receiver's select of its receive-side reset
  source has the same form (``400a713``). The receiver's crossing entry for the raw resets names only the core
  side's synchronizer, since the receive side's takes the pins only through the gate that test_mode holds off in
  function (``1a72f27``).
* The clock tree stage clocks each bank memory with the registers of the leaf that it joins (``6240ebf``).

The flow at ``9f0c11d``
-----------------------

``make gds-ers_slice THREADS=8`` in a build whose blocks were laid out at ``43794e8``. The receiver's and the bank's
netlists did not change between the two, so their stages ran again on the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``f2fc88f``
     - ``9f0c11d``
   * - cells, registers (synthesis)
     - 99,461, 22,683
     - 106,955, 25,239
   * - setup WNS at placement, core_clk (ps)
     - -406.2
     - -327.7
   * - setup WNS, hold WNS after the clock tree (ps)
     - -375.0, +0.53
     - -368.1, +0.69
   * - clock trial at SS: insertion, skew (ps)
     - 397.8, 57.7
     - 384.0, 32.7
   * - global route stage: overflow, share of the die above capacity
     - 775,500 tracks, 33.5%
     - 478,741 tracks, 27%
   * - after repair on the global routes, setup WNS, hold WNS (ps)
     - -3,432.0, -114.0
     - -1,508.9, -11.3
   * - detailed route: violations left, wall time
     - 2,027,451, 1,262 s
     - 915,491, 1,296 s
   * - final stage, extracted with faults: setup WNS, TNS, hold WNS at SS (ps)
     - -3,197.1, -18,114,949, -61.7
     - -1,333.1, -7,216,686, -17.1

The router rests after two rounds::

    [WARNING DRT-9910] 915491 violations are left after 2 rounds; this layout does not close.
    [INFO DRT-9984] Why: 287633 nets met in far more places than rounds can part.

The overflow lies in the spine between the bank rows, up to 2,633% of capacity at (304.4, 123.1) um, as in the
earlier records, so the top's route stays open.

Sign-off
--------

``signoff run LEVEL.toml --record`` on each level of this layout, with the sources of ``451ab79``, whose RTL is
that of ``9f0c11d``; at the slice every check but drc and mutants (``--only``, six jobs), since the deck takes
most of a top's run, and mutants ran on their own.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - verdict
   * - ``ers_link_rx``
     - SIGNOFF PASS, 26 checks; setup +39.8 ps, hold +7.0 ps. Its crossings check had failed in the run before
       the receiver's crossing entry changed: ``reset/core_rst_n: u_rx_reset.meta: matches no crossing``
   * - ``ers_bank``
     - SIGNOFF OPEN, 23 checks pass, setup +21.9 ps and hold +10.6 ps; mutants, gatesim, power and ir stay open
       under their rows
   * - ``ers_slice``
     - SIGNOFF FAIL after 2 h 44 min, 14 checks passed: lock, size, design, bench, structure, placement,
       coverage, equiv, rtl, grid, crossings (8 of 8), gatesim, macros and goals. Open: lvs and routing (3 of
       48 items, 1,389 open signal nets and the route's shorts and spacing faults), slack, levels (the bank) and
       faults (17 of 18, T4). Failed: parasitics, clocks, electrical, sdc, constrained, exceptions, corners,
       power and ir, each stopped on the SPEF below, and listed since then under the slack row's reason.
       Mutants, on their own, pass (29 of 30 and 18 of 20)

At the slice, crossings passes 8 of 8 items, so the raw core reset no longer reaches logic that is not a
flip-flop. Lvs reports the route's faults::

    fail shorts: 3661 shorts: VDD to VSS to _001421_ to _002086_, core_clk to net68692, ...
    fail opens: 1376 of 287633 nets open: ...

Every timing session of the slice stopped on the command's own SPEF, as at ``f2fc88f``::

    [ERROR STA-1670] .../parasitics/SS.spef line 9268814, syntax error

The net at that line, ``*141040``, has an empty ``*CONN`` section. The extraction logged ``ODB-0395`` (cannot order
net) for 11 nets, and 11 nets of the SPEF have no connection. The flow's own figures and the project's flat timing
stand in for the timing checks.

``make sta-checks`` on this layout:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - figures
     - verdict
   * - flat timing
     - func setup -1,332.8 ps at SS and -545.5 ps at FF, hold -8.7 ps at SS and -17.1 ps at FF; shift setup
       +179.2 ps, hold +13.7 ps at SS and -6.6 ps at FF
     - fail
   * - lane skew
     - 136 of 136 lanes within ±35 ps, -14.2 to +0.8 ps at SS, -9.6 to -2.0 ps at FF
     - pass
   * - clock tree, flat
     - 486.8 ps insertion and 93.9 ps skew at SS, 90.4 ps skew at FF, over 49,274 sinks
     - fail
   * - cell mix
     - SLVT 31.9% of all cells flat (the top alone 45.4% of 281,905); bank placed at 84.0%
     - fail

At ``f2fc88f`` the flat SLVT share was 21.8%. The top's repair on its global routes, against the open route's
timing, moved it to 45.4% of the top's cells here.

Not run
-------

The slice's drc check, most of a top's run. The faults check run on its own on ``9f0c11d`` could not apply the
patches of ``cache_write_lookup_entry`` and ``fill_one_at_a_time`` to the cache with its buffer. Both were written
again (``451ab79``), and in the run above they fail ``test=reconfig`` (29 errors) and ``test=burst`` (11 errors). Scan
shift, the four-state runs, equivalence of the routed netlists, the pin items and the trial at FF were not run on
this layout. The receiver's and the bank's stages ran again in this build on the netlists of ``43794e8``, and the
bank's sign-off figures equal those of its run at ``43794e8``.
