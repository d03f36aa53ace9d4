Clock trial over three levels
=============================

The trial tree was built by the top's clock tree stage on the first eight-bank floorplan (flow commit
``bf09f12``, spine 69.12 um, clock channel between the second and third bank columns, SLVT buffers at the top),
with the banks and receivers routed and extracted. ``make clock-trial`` estimates the top's wires as the clock
tree stage does (``set_wire_rc -clock -layer M5``), reads the top's netlist with every block's routed netlist and
SPEF flat in OpenSTA at SS in ``func`` mode, and takes each sink's delay from the ``core_clk`` pin midway between
early and late, as the project's clock check does. Sinks are every core-clock register and memory clock pin of
the three levels.

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46546      386.6    332.5    54.1
   g_bank[*].u_bank         24016      382.8    332.5    50.3
   top                      21990      386.6    365.5    21.2
   u_link0                    135      375.6    369.0     6.5
   u_link3                    135      357.7    351.2     6.5

The first reading, with the wires estimated by the platform's mean clock wire, gave 614.4 ps and 172.7 ps; the
platform's clock estimate is about 2.7 times M5's resistance, so the trial now estimates as the tree stage does.
Each sink was counted twice at the top and in the receivers in that reading, which the summary no longer does.

The latest sinks are the assembly buffers of link 0 and link 3 behind their clock gates, about 250 um west of
the clock channel, at 386.6 ps. A bank's own tree takes 120 to 137 ps from its pin (its clock tree stage), and
the top's tree brings every bank pin to within the top's own arrivals. Skew over all levels is 54.1 ps, within
the 60-ps limit, and insertion is 6.6 ps over the 380-ps limit.

.. list-table::
   :header-rows: 1

   * - trial
     - insertion (ps)
     - skew (ps)
   * - platform's clock wire estimate (not the tree stage's)
     - 614.4
     - 172.7
   * - the tree stage's estimate
     - 386.6
     - 54.1
   * - limit
     - 380
     - 60

Not done: a floorplan or bank change that brings the trial within 380 ps; the trial is listed as open with its
figure. The measurement takes about 10 minutes, most of it in reading the eight banks' parasitics.

Trial at ``f378bd5``
--------------------

The same measurement on main's build at ``f378bd5`` (the flow of ``73757c5``: blocks on the 0.576-um lattice, the
bank's die a whole number of it, the top's lane buffers held before legalizing), ``make clock-trial``, 10 min 42 s:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46466      393.6    324.3    69.4
   g_bank[*].u_bank         23936      384.2    324.3    59.9
   top                      21990      393.6    371.7    22.0
   u_link0                    135      376.7    370.2     6.5
   u_link1                    135      377.2    370.7     6.5
   u_link2                    135      382.8    376.2     6.5
   u_link3                    135      378.9    372.4     6.5

Insertion is 13.6 ps over the 380-ps limit and skew 9.4 ps over the 60-ps limit. The spread now lies between the
banks' earliest sinks (324.3 ps) and the top's latest (393.6 ps); the bank pins are reached earlier than at
``bf09f12``. Not done: the change of floorplan or bank shape that brings both within their limits.

Trial after the port-fault mends
--------------------------------

The same measurement on the build of ``f6ef807`` (run record *The top's layout after the mends of the faults found
at the ports*), whose top has 202 more registers, ``make clock-trial``:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46668      386.5    318.8    67.7
   g_bank[*].u_bank         23936      379.7    318.8    60.9
   top                      22192      386.5    367.0    19.5
   u_link0                    135      370.1    363.6     6.5
   u_link1                    135      366.5    360.0     6.5
   u_link2                    135      371.4    364.8     6.5
   u_link3                    135      367.0    360.4     6.5

Insertion is 6.5 ps over the 380-ps limit and skew 7.7 ps over the 60-ps limit. The floorplan and the bank did
not change, so the move from ``f378bd5`` comes from the new placement of the top's logic and its tree. The
trial stays open.

Trial after the retake
----------------------

The same measurement on the build of ``d5ce581`` (run record *The top's layout after the retake*), whose top has
one more register, ``make clock-trial``:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46669      391.6    312.8    78.9
   g_bank[*].u_bank         23936      385.4    312.8    72.6
   top                      22193      391.6    366.3    25.3
   u_link0                    135      370.7    364.2     6.5
   u_link1                    135      376.0    369.5     6.5
   u_link2                    135      381.1    374.6     6.5
   u_link3                    135      373.5    367.0     6.5

Insertion is 11.6 ps over the 380-ps limit and skew 18.9 ps over the 60-ps limit. The floorplan, the bank and
the receiver did not change, so the move from ``f6ef807`` comes from the new placement of the top's logic and its
tree, which now reaches the banks' earliest sinks 6 ps sooner and the top's latest 5 ps later. The trial stays
open.

Trial on the outline for the placed growth
------------------------------------------

The same measurement on the build of ``2036ca8`` with the outline sized for 1.50 times the top's synthesized
cells (core 505.44 x 315.36 um, run record *The top's layout after the retake and the table's new order*),
``make clock-trial``:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46669      415.3    351.2    64.1
   g_bank[*].u_bank         23936      407.0    351.2    55.9
   top                      22193      415.3    394.5    20.7
   u_link0                    135      401.0    394.4     6.5
   u_link1                    135      387.4    380.8     6.5
   u_link2                    135      406.3    399.8     6.5
   u_link3                    135      405.9    399.4     6.5

Insertion is 35.3 ps over the 380-ps limit and skew 4.1 ps over the 60-ps limit. The larger core moves every
sink about 30 ps later, the top's and the receivers' most, while the spread between the banks' earliest sinks and
the top's latest shrinks by 15 ps. The trial stays open, and the floorplan change that brings it within both
limits is still to be made before the RTL freeze.

Trial with the clock gates at their registers and the bank pins delayed
-----------------------------------------------------------------------

The same measurement after the change of the top's clock tree stage at ``b3e57f3`` (RTL of ``2036ca8``, outline
unchanged at 505.44 x 315.36 um), ``make cts-ers_slice THREADS=8`` and then ``make clock-trial THREADS=8``:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46669      398.9    338.6    60.3
   g_bank[*].u_bank         23936      398.9    338.6    60.3
   top                      22193      392.5    365.1    27.4
   u_link0                    135      381.4    374.9     6.5
   u_link1                    135      376.2    369.7     6.5
   u_link2                    135      377.0    370.5     6.5
   u_link3                    135      374.4    367.8     6.5

The tree on the stage's database was read before anything was changed. Its root buffer stands 86 um below the
``core_clk`` pin, and its first branch point lies 90 um west of the channel, towards the west region, which holds
17,614 of the top's 22,205 sinks. The top's registers sit 11 to 13 buffers deep, the bank pins 5 deep. The tree
builder brings every sink to the arrival of its slowest branch, and that branch is behind a clock gate that the
placer left beside its enable logic rather than among its registers: ``u_classifier.u_gate_late`` at x = 55 um with
registers out to x = 217 um, ``u_classifier.u_gate_c`` and ``u_gate_o`` with 279 and 146 registers over most of
the west half, and the 32 ``u_cache.g_entry[*].u_gate_static`` gates with 47 registers each over 260 um of height.
Three to six levels of tree follow each such gate. The near sinks were padded up to them, so that a register
about 110 um from the root buffer (``u_sched.u_slot_copy``) was the trial's latest sink at 415.3 ps.

The skew limit of 25 ps that the stage gave the builder cannot be met, since the builder counts the banks' own
spread in its skew (their timing views give 114 to 125 ps to the earliest sink and 168 to 175 ps to the latest).
It then balances as far as it can, and that costs insertion: with the limit at 45 ps the builder's own range of
latency fell from 233-421 ps to 179-392 ps on the same placement. The builder aims each bank pin at the bank's
latest sink, and with the top's tail above it the trial's skew ran from the banks' earliest sinks (351.2 ps) to
the top's latest (415.3 ps).

The clock tree stage now does four things differently (``flow/cts.tcl``, settings in ``flow/ers_slice.cfg``):

- before the tree, every clock gate farther than 20 um from the middle of its registers is moved there (142 of
  the 147 gates), so that the tree behind each gate is centred on its sinks;
- the skew aim is 45 ps;
- after the tree, the buffer that drives a bank pin alone is resized, and buffers are added before the pin where
  that is not enough, until the bank's latest sink by its timing view comes 2 ps before the latest arrival at the
  top's registers, memories and receivers (receivers by their views too);
- the trunk's double-width rule on M6 and M7 covers four levels below the pin rather than two.

.. list-table::
   :header-rows: 1

   * - figure
     - before (main's stage on this placement)
     - after
   * - insertion over all levels (ps)
     - 415.3
     - 398.9
   * - skew over all levels (ps)
     - 64.1
     - 60.3
   * - top's own sinks (ps)
     - 394.5 to 415.3
     - 365.1 to 392.5
   * - banks' sinks (ps)
     - 351.2 to 407.0
     - 338.6 to 398.9
   * - clock buffers of core_clk built by the tree
     - 2,063
     - 1,688
   * - setup at SS after the stage's repair, WNS and TNS (ps)
     - -279.7 and -889,257
     - -277.9 and -931,990
   * - hold after the stage's repair, worst (ps)
     - +0.76
     - +0.58
   * - SLVT share of the top's cells at the stage
     - 36.2%
     - 35.3%

The "before" column is main's clock tree stage and settings run on the same placement as the "after" column
(``make`` placed the top identically), and its trial repeats the listed 415.3 ps and 64.1 ps exactly.

Insertion is 18.9 ps over the 380-ps limit and 5.3 ps over the 393.6 ps listed before, and skew 0.3 ps over the
60-ps limit, so the trial stays open. The latest sinks are now the banks: bank 7 reaches 398.9 ps and the other
banks 385.9 to 393.5 ps, against the top's latest at 392.5 ps. The bank pins were aimed within 1.6 ps of each other
by the tree stage's own timing, but that timing reaches the bank pins 18 to 24 ps sooner than the written estimate
that the trial and the later stages read, and the top's registers about 19 ps sooner: the builder prices its upper
levels by the layers that it plans for them, which the saved database does not keep. The 2-ps margin was taken
from that measured difference. Bank 7's pin is also driven by the ``BUFx2`` that the sizing chose, and its slower
edge lengthens the bank's own tree more than the timing view foretells. Without bank 7 the trial would read about
393.5 ps and 55 ps. Earlier runs of the same change on this placement gave 402.7 ps and 63.4 ps when the bank pins
were delayed by whole buffers alone (which overshot by up to 9 ps), and about 392 ps and 68 to 70 ps, by the
top-level estimate only, with a margin of 8 ps and no resizing.

Below the banks, the insertion is set by the top's own latest sinks at about 392 ps: the cache entries' and the
classifier's gated registers, which are spread over the west region wherever the gate stands, and the depth of
the builder's tree (the top's earliest register is at 365 ps). A tree built in one corner came out about 12 ps
earlier than the stage's tree, which is built at SS and FF together.

Not done: the trial at FF; the top through global and detailed routing with the new tree, so the router's
result and the hold repair on the routes were not seen; a check of the clock gates' enable paths beyond the
stage's own setup figures; the flat SLVT share over all levels (the top's own share was above 28% before and
after). The layers that the clock tree stage gives the trunk (``set_net_routing``) are not kept in the saved
database, so the global router of the next stage sees only the trunk's double-width rule. Moving the clock pin
90 um or 146 um west, tried on the stage's placement before the change, did not lower the insertion (386 to
389 ps against 387 ps, in the tree stage's own timing), and the tree builder's own copies of clock gates made it
later (427 ps against 397 ps).

Trial with the bank pins driven by x4 buffers
---------------------------------------------

``bddc486`` takes the x2 buffers out of the cells that the stage may put at a bank pin, as the section above
suggests, and the RTL of the advance bit placed the top again (run record *The top's layout with the advance bit
and the new clock tree stage*). ``make grt-ers_slice THREADS=8`` and ``make clock-trial`` at ``bddc486``:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46710      390.7    332.7    58.0
   g_bank[*].u_bank         23936      390.7    332.7    58.0
   top                      22234      385.4    358.5    26.9
   u_link0                    135      358.1    351.6     6.5
   u_link1                    135      358.8    352.3     6.5
   u_link2                    135      350.7    344.1     6.5
   u_link3                    135      358.1    351.5     6.5

Every bank pin got a ``BUFx4`` driver and no delay buffer, each within 6 ps of its aim by the stage's timing.
Skew is within the 60-ps limit, and insertion is 10.7 ps over the 380-ps limit and 2.9 ps below the 393.6 ps
listed at ``f378bd5``. The latest sinks are the clock pins of each bank's fourth payload macro, at 380.0 to
390.7 ps, with banks 1, 3 and 7 the latest, and the top's latest are classifier registers at 385.4 ps. The
trial stays open for its insertion. Not done: the trial at FF, and a change of floorplan or bank shape.

Trial with the bank's memories clocked with their registers
-----------------------------------------------------------

``make clock-trial`` on the build of ``f2fc88f`` read 397.8 ps and 57.7 ps, with the fourth payload memories of
banks 7, 5 and 3 the latest sinks (397.8, 396.1 and 394.8 ps) and the classifier's registers next (393.8 ps):

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46718      397.8    340.1    57.7
   g_bank[*].u_bank         23944      397.8    340.1    57.7
   top                      22234      393.8    363.9    29.9
   u_link0                    135      368.8    362.3     6.5
   u_link1                    135      374.0    367.4     6.5
   u_link2                    135      386.2    379.7     6.5
   u_link3                    135      378.9    372.4     6.5

The bank stacks its five memories below the logic strip, and each memory's clock pin lies at the east end of
its pin edge, in the gap between two memories, where there are no rows. The clock tree stage joins a memory to
a copy of the nearest register leaf, placed beside that leaf, so the copy drives up to 59 um of M5 into the
memory's 25-fF clock pin. The wire's resistance times the pin's load made the memories the bank's latest sinks.
In the routed bank at SS (derates off), the registers are reached 142.9 to 160.2 ps after the pin, the
descriptor memory at 162.0 ps and the payload memories at 167.1, 171.9, 179.1 and 185.2 ps. The bank's view
carries that last figure as its insertion (``max_clock_tree_path`` 175.6 ps at zero slew), and the top's tree
builder balances every sink to the bank pins plus that insertion. Every top sink, even one beside the root
buffer, is 9 to 11 cells deep. A diagnostic run of the top's clock tree stage on a copy of the bank's views with
``max_clock_tree_path`` lowered by 24 ps showed this. The builder's latency fell from 194.3-400.4 ps to
179.6-389.6 ps, and the top's registers fell from 344.7-371.5 ps to 331.0-364.3 ps (in the stage's own timing).

The clock tree stage now aligns every joined memory after the tree. Its copy is sized from the clock buffers
and may hang on the leaf's input or one buffer level above it (``memory_feed_levels``, never across a clock
gate). The choice that brings the memory's arrival closest to the latest register of the leaf that it copies is
kept. In the bank the first two payload memories and the descriptor stay on the leaf's input, and the third and
fourth move one level up:

.. code-block:: text

   cts: u_rob.g_payload[0].u_payload.u_macro/clk at 160.0 ps for 158.4, BUFx24_ASAP7_75t_L 0 levels above its leaf
   cts: u_rob.g_payload[1].u_payload.u_macro/clk at 164.9 ps for 160.0, BUFx12f_ASAP7_75t_L 0 levels above its leaf
   cts: u_rob.g_payload[2].u_payload.u_macro/clk at 148.1 ps for 161.6, BUFx8_ASAP7_75t_L 1 levels above its leaf
   cts: u_rob.g_payload[3].u_payload.u_macro/clk at 163.7 ps for 163.4, BUFx8_ASAP7_75t_L 1 levels above its leaf
   cts: u_rob.u_desc.u_macro/clk at 158.7 ps for 160.3, BUFx24_ASAP7_75t_L 0 levels above its leaf

The bank was taken again from its placement through routing and its three views, and the top's clock tree stage
was run again on those views from the same ``place.odb``. The stages and the trial were run by hand with the
commands of ``make -n`` (``THREADS=4``) on a copy of the build, because the working tree's RTL differs from the
build's and the stamps would have synthesized every level again:

.. code-block:: text

   level                    sinks  insertion    least    skew
   all                      46718      388.8    339.3    49.5
   g_bank[*].u_bank         23944      388.8    352.5    36.3
   top                      22234      384.2    358.9    25.3
   u_link0                    135      352.2    345.7     6.5
   u_link1                    135      352.9    346.4     6.5
   u_link2                    135      345.8    339.3     6.5
   u_link3                    135      356.4    349.9     6.5

.. list-table::
   :header-rows: 1

   * - figure
     - ``f2fc88f``
     - memories aligned
   * - insertion over all levels (ps)
     - 397.8
     - 388.8
   * - skew over all levels (ps)
     - 57.7
     - 49.5
   * - bank's memories after its pin, routed, SS (ps)
     - 162.0 to 185.2
     - 133.8 to 160.7
   * - bank's latest sink after its pin, routed, SS (ps)
     - 185.2
     - 161.8
   * - bank view, SS clock tree path at zero slew, min and max (ps)
     - 125.6 and 175.6
     - 121.3 and 152.1
   * - bank's hold buffers at its clock tree stage
     - 2,634
     - 2,120
   * - bank routed at SS with 5% derates, worst setup and hold (ps)
     - +15.0 and +31.0
     - +13.6 and +30.7
   * - top's clock buffers of core_clk
     - 1,673
     - 1,720
   * - top's setup at SS after the stage's repair, WNS and TNS (ps)
     - -375.0 and -1,071,433
     - -377.7 and -1,107,327
   * - top's hold after the stage's repair, worst (ps)
     - +0.53
     - +0.83
   * - top's hold buffers at the stage
     - 3,537
     - 2,953

Insertion is 8.8 ps over the 380-ps limit and 4.8 ps below the 393.6 ps listed at ``f378bd5``. Skew is within its
limit, so the trial stays open for its insertion. The routed bank's own spread fell from 42.3 to 28.0 ps. The third
payload memory is now the bank's earliest sink, 7 ps before its earliest register in the trial. The latest sinks
are the registers and first payload memory of bank 7 (388.8 ps) and bank 4 (387.8 ps). The top's latest are at
384.2 ps: slot-copy registers of the scheduler, reached through 675 to 685 um of tree wire although they stand
about 230 um from the root buffer, a crossbar register and the fourth table memory. The other banks end 0.5 to 6.5
ps before the top.

The bank pins are aimed in the stage's own timing. That timing reaches the pins of banks 7 and 4 32.8 and 28.0 ps
earlier than the written estimate that the trial reads, the pins of banks 2 and 6 15.8 ps earlier, and the top's
latest registers 26.5 ps earlier. Neither the trunk's rule nor ``set_net_routing`` changes the written estimate,
so the difference comes from the builder's own pricing of its upper levels, which the saved database does not
keep. A run with ``align_margin`` at 8 ps on the same placement read 388.8 ps and 49.5 ps again. Bank 7 was
already on its fastest driver, and only banks 2 and 4 moved, so the margin stays at 2 ps. Sizing the trunk's
drivers to ``BUFx24`` on the saved tree made the top's latest registers 6.5 ps later, so that was not kept.

Not run: the trial at FF; the bank's GDS, its sign-off run and the equivalence of its new netlist; the top
beyond its clock tree stage, so routing and the hold repair on routes were not seen; the flat SLVT share. The
fourth payload memory's clock pin still has 82 ps of slew at SS, as before the change. The routed trial took
21 min 42 s and 4.5 GB on a loaded machine, the top's clock tree stage 5 min 51 s and 2.7 GB, and the bank's
stages from placement to its views about 2 min.

Trials on the layout of the three mends
---------------------------------------

The top was placed again on the receivers and the bank routed with the stage above, once at ``43794e8`` (the reset
synchronizer's bypass as gates of its own) and once at ``9f0c11d`` (with the connection cache's write-back buffer
as well). Each trial is ``make cts-ers_slice THREADS=8`` (or the whole ``make gds-ers_slice``) and then
``make clock-trial``.

::

    level                    sinks  insertion    least    skew
    all                      49274      384.0    351.3    32.7
    g_bank[*].u_bank         23944      382.0    351.3    30.6
    top                      24790      384.0    354.9    29.1

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - trial
     - ``f2fc88f``
     - ``43794e8``
     - ``9f0c11d``
   * - sinks
     - 46,718
     - 46,718
     - 49,274
   * - insertion, latest sink (ps)
     - 397.8
     - 377.3
     - 384.0
   * - skew (ps)
     - 57.7
     - 39.5
     - 32.7
   * - latest bank sink, latest top sink (ps)
     - 397.8, 393.8
     - 377.3, 376.6
     - 382.0, 384.0

At ``43794e8`` both limits are met. The write-back buffer adds 2,556 registers to the top, and at ``9f0c11d`` the latest sinks are the beat registers of the assembly buffers
(``g_assembly[0].u_assembly.g_buffer[1].g_beat[9]`` at 384.0 ps, ``g_assembly[1]`` at 384.0 ps), with the banks'
latest at 382.0 ps. Insertion is 4.0 ps over the 380-ps limit and 9.6 ps under the 393.6 ps listed before the
work on these faults, so the trial stays open for its insertion. Not run: the trial at FF.
