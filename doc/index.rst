==========================
Gaggenau-ERS documentation
==========================

The slice is described in six documents:

* `Gaggenau-ERS egress resequencer specification <specification.rst>`_, the design of the slice with its floorplan
  and clocking,
* `Gaggenau-ERS interface specification <interface.rst>`_, everything seen at the ports and registers,
* `Design review <design_review.rst>`_, the failing cases found in the plan and the runs that cover them,
* `Gaggenau-ERS timing constraints <constraints.rst>`_, the constraints of both levels by clock and interface,
* `Gaggenau-ERS integration notes <integration.rst>`_, what the chip integrator needs to place, clock, power and
  test the slice,
* `Pin order <pin_order.rst>`_, every pin of the slice and of its receivers, written from the routed layout.
