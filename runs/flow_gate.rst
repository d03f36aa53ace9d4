Router violations and slack of the routed levels in CI
======================================================

``scripts/flow_gate.py`` reads the router's last violation count from the routing stage's log and the setup and
hold slack that the final stage reports on its extracted wires (SS and FF together), and fails on a violation or
a negative slack unless ``signoff/pending`` has the row ``flow:LEVEL:drc``, ``flow:LEVEL:setup`` or
``flow:LEVEL:hold``. A log without one of these figures fails the check.

It was seen to fail on the slice routed at ``8de0352``, before the stage that repairs the routed database::

    flow gate ers_slice: router violations 0, setup wns -8.39 ps, tns -17.39 ps, hold wns 11.21 ps
    flow gate ers_slice: FAIL, setup wns -8.39 ps

and on a build folder without logs::

    flow gate ers_slice: FAIL, [Errno 2] No such file or directory: '/nonexist/ers_slice/route.log'

On the layouts of the RTL freeze both levels pass::

    flow gate ers_slice: router violations 0, setup wns 0.00 ps, tns 0.00 ps, hold wns 7.50 ps
    flow gate ers_link_rx: router violations 0, setup wns 0.00 ps, tns 0.00 ps, hold wns 9.87 ps
