First clock trees, routing and GDS of both levels
==================================================

The flow was taken past placement for the first time: clock trees, global routing with repair, detailed
routing, a repair stage on the routed database, fill, extraction and the GDS merge. Each level reaches a
routed database in minutes (the receiver in about 15 s, the slice in about 7 minutes on 8 threads), so the
runs below were judged on whole routed layouts. Figures are from the flow's own final reports at SS and FF
with the extracted parasitics of the platform's rules, unless a row names the sign-off command.

Abutted memories
----------------

The first routed slice (flow at ``bd5d3e0``) ended detailed routing with 12 violations, all at the end pins of
memories stacked without a gap: 10 M4 spacing faults and 2 shorts, one of them to VSS, so extraction refused
the layout (RCX-0577). Each sat at the top or bottom pin of a macro against the obstruction of the macro above::

    violation type: Metal Spacing
        srcs: net:_028508_ inst:g_bank\[0\].u_bank.g_payload\[0\].u_payload.u_macro
        bbox = (196.9920, 86.1600) - (197.0160, 86.2080) on Layer M4

Stacked macros now stand 0.96 um apart (``macro_gap``). The next routes of the slice had no violation.

Clock gate enables in the assembly
----------------------------------

The clock gate of each payload beat stands above the leaf buffers, so its clock arrives 150 to 170 ps before
the registers', and the gate needs about 115 ps of setup at SS. Its enable was formed from the receiver's
beat valid and the beat's own start flag and number, which arrive late from the partition and cross the
control region.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout
     - setup WNS (ps)
     - setup TNS (ps)
     - worst end
   * - old outline, after repair on the routes
     - +1.4
     - 0
     - beat gate enable, link 0
   * - frozen outline, after repair on the routes
     - -46.3
     - -2,219
     - beat gate enable, link 0
   * - enable from the beat's position alone (RTL ``068ab65``)
     - 0 (met)
     - 0
     -
   * - port buffers on the receiver's lanes, then
     - -9.5
     - -9.5
     - beat gate enable, link 3, beat valid 280 ps after the partition's clock pin
   * - partition's beat outputs at 480 ps (constraints of ``ec73d1f``)
     - 0 (met)
     - 0
     -

A beat gate now opens for any beat taken at its position, and the receiver's beat, valid and link reset leave
the partition 480 ps before the next edge instead of 400.

Receiver capture branch
-----------------------

The capture buffer was inserted on ``rx_clk`` before the tree, and the tree builder took it for a sink and put
two buffers in front of it. The capture clock was then 134 ps at SS, and hold repair answered with two or three
``BUFx2`` in every lane, one more for the falling-edge flop. The lane skew table of that layout read -45.3 to
21.8 ps at SS. The buffer is now driven from the pin again after the tree (56 ps at SS), the top leaves
``rx_clk0`` to ``rx_clk3`` without a tree of its own, and each lane has one port buffer at the pin, which the
sign-off command's electrical check asks for.

Hold at the fast corner
-----------------------

The flow repaired hold at SS only. The sign-off command's run on that layout found::

    fail hold/func/FF: -0.028409 ns (at least 0), u_crossbar.g_slice[2].slice_q[51]$_DFF_P_/QN to
      g_bank[0].u_bank.g_payload[2].u_payload.u_macro/wd_in[51]; 1284 of 58738 endpoints miss

The stages from the clock tree on now time SS and FF together. Hold repair then added 5,035 buffers on the
global routes and 1,756 on the detailed routes of the slice, mostly into the memories' write data.

Memories on the register leaves
-------------------------------

The memories' clock pins were first joined to their nearest register leaf net. The project's clock tree check
on the routed slice then read the memories 345 to 381 ps from the pin at SS against the registers' 329 to 370 ps
and the receivers' 318 to 331 ps: insertion 380.6 ps and skew 62.9 ps, against 380 and 60. The memory pin
loaded its leaf. Each memory now takes a copy of its nearest leaf buffer, driven from the leaf's own input. The
sign-off command's clock check of the same layout also found 36 output registers on one leaf at 68.75 ps of
slew at TT, against 60, so the trees now aim at 45 ps of slew at SS. Both together gave 333.0 ps of insertion
and 48.5 ps of skew at SS over every core-clock register and memory of both levels.

Power grid of the top
---------------------

With 1.6-um straps on a 20-um pitch on M8 and M9 and one feed point a bump, the sign-off command's static
analysis of the first routed slice read::

    fail drop/VDD: 7.9531 % (at most 2.5), 55.7 mV at clkbuf_5_7_0_core_clk (233.064, 28.89)
    fail drop/VSS: 6.0597 % (at most 2.5), 42.4 mV at _155388_ (232.308, 88.56)

The drop was 17 mV even beside a bump and rose to 56 mV between bumps in the bank field, so most of it lay in
the top straps: a 1.6-um M9 strap carries a bump's current along itself to the next M8 crossing 20 um away.
M8 and M9 now carry 2.0-um straps (the widest that M8 allows) on a 6-um pitch, and each bump's 16-um pad feeds
every strap of its rail under it (78 VDD and 75 VSS points for 30 bumps each).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - router violations
     - setup WNS (ps)
     - hold WNS (ps)
     - global route overflow
     - core clock latency at SS (ps)
   * - ``ers_link_rx``
     - 0
     - 0 (met)
     - +9.7
     - 6 tracks
     - 97 to 101
   * - ``ers_slice``
     - 0
     - 0 (met)
     - +9.9
     - 205 tracks on 199 edges
     - 210 to 323 (gates included)

The slice's global route keeps 205 tracks of overflow, below 0.1% of the die, and detailed routing still ends
clean. The sign-off command's figures for this layout are in the README and in ``runs/signoff.csv``.
