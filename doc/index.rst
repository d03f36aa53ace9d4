==========================
Gaggenau-ERS documentation
==========================

The slice is described in four documents:

* *Gaggenau-ERS egress resequencer specification*, the design of the slice with its floorplan and clocking,
* *Gaggenau-ERS interface specification*, everything seen at the ports and registers,
* *Design review*, the failing cases found in the plan and the runs that cover them,
* *Gaggenau-ERS timing constraints*, the constraints of both levels by clock and interface.
