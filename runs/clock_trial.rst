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
