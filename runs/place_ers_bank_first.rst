First layouts of the bank
=========================

The bank ``ers_bank`` was taken to GDS and its views with ``make gds-ers_bank abstract-ers_bank THREADS=8``, first on
an interim bank that grouped release 1.1's ``ers_rob_bank``, ``ers_slot_states`` and ``ers_wheel_bank`` behind
registered outputs (not committed), then on the eight-bank RTL of commit ``5c17d61``. Synthesis of the RTL gave
12,845 cells and 2,997 registers (1,851 um2 of cells and 6,320 um2 of memories).

The first routes failed at the memories' pins. Turned on their side, the memories' M4 pins can only be reached
by a via from above, and the router found no access point for 1,207 pins (DRT-0073) with the memories on the
0.048-um grid, then left 2,851 violations once their pins stood on the M4 tracks. The M4 shorts were the via's
enclosure in the memory's own M4 obstruction, and the spacing faults the enclosure 24 nm from the end of a supply
rail, which lies under every fourth pin. The flow now reads run-time copies of the memories' views whose
obstruction and rails start 0.1 um from the pin edge.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_rob.u_desc.u_macro/rd_out[0] (fakeram_256x64). 1207 pins have none
   Metal Spacing M4 net:_03671_ net:VSS 8.4850 18.8400 8.5440 18.8640
   [WARNING DRT-9910] 2851 violations are left after 21 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - step
     - router violations
     - final setup (ps)
     - final hold (ps)
   * - memories on the 0.048-um grid
     - no access (1,207 pins)
     -
     -
   * - pins on M4 tracks
     - 2,851
     -
     -
   * - obstruction pulled back
     - 1,114
     -
     -
   * - obstruction and rails pulled back (interim RTL)
     - 0
     - -90.3
     - 0.9
   * - eight-bank RTL, logic inputs at 250 ps
     - 0
     - -5.9
     - 10.3
   * - repair priced as at the top (``area_per_period`` 20)
     - 0
     - 0.0
     - 10.6
   * - strip at 75% of its rows, deepest inputs at 200 ps
     - 0
     - 0.0
     - 8.5
   * - signals on M2 to M6, pins on M3 and M5, M7 left to the top
     - 0
     - 0.0
     - 10.6

The last layout is the bank that the top reads. Its core is 86.78 x 116.64 um and its die 91.10 x 120.96 um.
Placement met setup at SS by 32.3 ps with 15,067 cells (2,264 um2) and 635 taps, and global routing showed
no overflow, its tightest spot at 119% of what detailed routing can fill. The routed bank has no router
violation, meets setup and has 10.6 ps of hold in the flow's own timing at SS and FF. The three scan chains of
the interim RTL and the two of the eight-bank RTL hold 2,997 flops. The whole bank, synthesis to GDS and the
three timing views, took 1 min 19 s on 8 threads; detailed routing took 9 s of it.

Sign-off's early run on the placed layout passes (``signoff run signoff/ers_bank.toml --early
build/flow/ers_bank/place.def``), lock aside, since no locked folder lies beside the repository. Its first try
failed on the scan ports' budgets and the clock pin's driver, since the entry for every port bound them first,
and on the shift mode, which no entry gave budgets.

Not run: sign-off's full run, so the bank's slack at SS, TT and FF with extracted parasitics, its IR drop against
1.0% and its DRC and LVS are open, and the function checks of the bank at eight banks wait for the testbench's
cases at eight banks.
