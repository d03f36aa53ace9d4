Project checks at three levels
==============================

The derivative hardens the bank as a third level beside the receiver, so the project's own checks
take a list of hardened blocks (``ers_link_rx`` and ``ers_bank``) and read where the top places them
from the top's routed netlist. On the flow's layouts the top holds ``u_link0`` to ``u_link3`` and
``g_bank[0].u_bank`` to ``g_bank[7].u_bank``. A flat check fails when a listed block has no instance
in the top's netlist. ``CHECK_BLOCKS`` (default ``ers_link_rx ers_bank``) names the blocks, so that
release 1.1's layouts, which have the receiver alone, can still be checked.

.. list-table::
   :header-rows: 1

   * - check
     - at three levels
   * - flat timing (``make flat-timing``)
     - the top's netlist linked with each block's routed netlist, the top's SPEF and each block's SPEF
       read once per instance (``read_spef -path``); failing ends split into crossings, ends inside a
       receiver, ends inside a bank and ends in the top; boundary paths through the pins of all twelve
       instances
   * - core clock (``make clock-tree``)
     - each block alone with its own constraints, and the top flat with every copy of every block; every
       instance must give sinks, and the memory clock pins among the sinks must equal the memories in the
       netlists (44 at the top, five in a bank); judged at SS and FF
   * - lane skew (``make lane-skew``)
     - unchanged, on the flat design of three levels
   * - cell mix (``make cell-mix``)
     - SLVT share judged flat over every standard cell of all levels and copies; utilization of every
       cell, tap and memory of all levels over the top's core rows, held to the top's target; each
       level's own figure against its own target; pin rules of each level
   * - scan shift (``make scan-shift-LEVEL``)
     - the bank alone, and at the top the bank chains placed where the netlist enters them, each
       exactly once, with the top's table rows that stand for a bank chain held to the bank's table
   * - four-state reset (``make xprop-LEVEL``)
     - the bank's bench written from its netlist's ports, with every output a control output except
       the data outputs named with their valid in ``tb/checks.mk``
   * - equivalence (``make equivalence-LEVEL``)
     - the bank against its RTL, and the top with both blocks as boxes
   * - ``make signoff``
     - layouts and the sign-off command at ``ers_link_rx``, ``ers_bank`` and ``ers_slice`` in that
       order, then every check at every level

A block is built whole before the top places it, so the top's checks at any stage take the blocks'
routed netlists and parasitics.

Bank chains in the top's chains
-------------------------------

The top's chain table gives a bank chain one row, named ``g_bank[b].u_bank/scan_in[j]``, at the
position of its first flop, and the next row follows after as many positions as the chain has flops.
The check traces each top chain through buffers, inverters and block instances, puts the bank's own
chain table in at the place where the netlist enters it, and requires that every row of that kind
match the netlist's order, that the positions add up, and that each of the 24 bank chains be
entered exactly once. A top chain made of bank chains alone, which has no row in the top's table,
is traced from its scan input. Every scan input must start a chain.

Release 1.1 unchanged
---------------------

On copies of release 1.1's layouts (two levels, ``CHECK_BLOCKS=ers_link_rx``) the generalized checks
give that release's figures: clock insertion 365.0 ps and skew 43.9 ps over 28,290 sinks at SS
(234.5 and 33.8 ps at FF), the receiver alone 94.6 and 6.5 ps; SLVT 14.6% flat; utilization 62.5%
placed at the top with the receivers' outlines, 57.7% flat; 21 chains and 34,324 flops in the scan shift; no unknown output in the four-state
runs; the receiver's equivalence self-test finds its fault.

Results on the first derivative layouts
---------------------------------------

The checks ran on copies of the flow's layouts of 22:16 (bank, sha256 of the routed netlist
``b9d6cca96811e5aa``), 22:18 (receiver, ``e4c7821b4dc2151d``) and 22:20 (the top placed,
``2a2bd85d9abc6fa3``), with the constraints, designs and RTL of that flow's working tree at the same
time. The top's global route then stopped on congestion between ``g_bank[2]`` and ``g_bank[6]``, so
no routed top existed, and every figure of the top below rests on the placed netlist with placement
estimates for the top and the blocks' extracted parasitics. These are not sign-off results.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - flat timing, placed top (estimates, ideal clocks in the top)
     - func setup -260.1 ps at SS (24,663 ends, 17,145 of them crossing a block's edge), -54.5 ps at FF;
       hold +19.5 ps at SS, -3.6 ps at FF (3 ends in the top); shift setup +356.8 and +533.1 ps, hold
       +24.5 and -3.6 ps
     - FAIL
   * - core clock, bank alone
     - 3,002 sinks (5 memories), insertion 155.4 ps and skew 36.1 ps at SS, 102.7 and 30.4 ps at FF
     - pass
   * - core clock, receiver alone
     - 135 sinks, 94.6 and 6.5 ps at SS, 57.9 and 5.0 ps at FF
     - pass
   * - core clock, top flat
     - not run: the top has no routed tree
     - not run
   * - lane skew, placed top
     - 136 lanes, -10.7 to +6.2 ps at SS and -9.2 to -1.2 ps at FF, least margin 24.3 ps
     - pass (placed)
   * - SLVT share, flat
     - 59,676 of 305,364 cells, 19.5% (top 35.3%, bank 5.8%, receiver 0.7%)
     - pass
   * - utilization, flat at placement
     - 61.6% (44,110 um2 of cells, 520 um2 of taps, 53,370 um2 of memories over 155,197 um2)
     - pass
   * - utilization, bank at placement
     - 84.8% against its setting of 75%
     - FAIL
   * - scan shift, receiver and bank
     - 3 chains and 1,536 flops; 2 chains and 2,997 flops
     - pass
   * - scan shift, placed top
     - 37 chains and 52,560 flops; chains 21 to 36 are the banks' 16 chains, each its own top chain
     - pass
   * - four-state reset, receiver
     - RTL and routed netlist
     - pass
   * - four-state reset, bank
     - routed netlist passes; the RTL run does not compile, since the design file of the bank lists
       neither ``ers_clock_gate`` nor ``ers_insert_rule``
     - FAIL
   * - four-state reset, top
     - RTL and placed netlist
     - pass (placed)
   * - equivalence, receiver and bank
     - 1,553 and 2,998 registers, proved in 3.1 and 2.5 s
     - pass
   * - equivalence, placed top
     - 536 outputs and 5,980 box pins, 22,654 registers in the RTL and 22,587 in the netlist, 26.2 s
     - pass (placed)

The flat run's worst setup paths start at the classifier's bank select and end at the bank's access
registers, for example::

  setup  func   SS       -260.1  g_bank[3].u_bank/u_rob.access_row[6]$_DFF_P_/D / u_classifier.o_bank[0]$_DFF_P_/QN  (crosses a block's edge)

With the top's clocks ideal and its wires estimated, these show where the boundary budgets stand and
are not yet misses of the layout. An earlier bank of 20:44, from the first bank RTL, ran with four
control outputs (``cand_now``, ``cand_fine``, ``cand_coarse`` and ``cand_park``) unknown for the
whole run after reset in its routed netlist; the present bank has no such outputs.

Not run: flat timing, the core clock over all levels, the lane skew on extracted parasitics, the
reset run and the equivalence of the routed top, and ``make signoff``, all of which wait for a routed
top.

Seen to fail
------------

Each check was seen to fail on a bad input and when it could not run:

.. list-table::
   :header-rows: 1

   * - check
     - bad input or missing input
     - result
   * - flat timing
     - a pending row ``setup func SS g_bank[9].u_bank/*``
     - 24,676 ends not listed, one row that matches no failing end: FAIL
   * - every flat check
     - release 1.1's top, which places no bank, checked with both blocks listed
     - ``places no instance of ers_bank``: FAIL
   * - core clock
     - the bank's SPEF missing
     - ``missing .../ers_bank/final.spef``: FAIL
   * - cell mix
     - a copy of the bank's netlist with every cell renamed to SLVT
     - ``flat: SLVT 64.4% of cells, over 28%``: FAIL
   * - scan shift, top
     - ``make scan-shift-selftest-ers_slice``: chains 0 and 1 of ``g_bank[0].u_bank`` take each
       other's scan input
     - top chains 21 and 22 leave on each other's scan output and fail, the target passes
   * - scan shift, top
     - a table whose bank rows are in another order than the netlist's, and one whose positions do
       not add up (on a small test netlist)
     - the chain fails with the place where they differ
   * - four-state reset, bank
     - ``make xprop-selftest-ers_bank``: the reset input cut in a copy of the netlist
     - 6 control outputs unknown, the target passes
   * - equivalence, bank
     - ``make equivalence-selftest-ers_bank``: the AND before ``u_rob.access_store`` turned into an OR
     - ``u_rob.u_desc.u_macro.wd_in[8]`` differs after 8 frames, the target passes
   * - equivalence, top
     - the top against an RTL whose bank had other ports
     - candidate refused: FAIL
   * - four-state reset, bank
     - an RTL file list that misses two modules
     - the RTL run did not reach its end: FAIL

The receiver's self-tests (scan shift, equivalence) pass as before on the derivative's receiver.
