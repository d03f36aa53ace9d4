Floorplan check: macro legality
===============================

The floorplan check gained an item that holds every macro of a placed level (memories and receivers) to
four rules: its placement is fixed, it lies inside the core, its origin is on the 0.001 um manufacturing grid
of the technology LEF, and it overlaps no other macro.

On the placed slice of commit dec7d6c the item passes::

    pass  macros legal           28 macros fixed, inside the core, on the grid and apart

A copy of that DEF with the second payload macro of bank 0 moved onto the first fails it, and the check
exits 1::

    FAIL  macros legal           28 macros fixed, inside the core, on the grid and apart; g_bank[0].u_bank.g_payload[0].u_payload.u_macro overlaps g_bank[0].u_bank.g_payload[1].u_payload.u_macro
    1 failed

The bad DEF was made by a one-off edit under build/ and is not kept.
