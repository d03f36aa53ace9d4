Floorplan check at the RTL freeze
=================================

Two rules of ``flow/check_floorplan.py`` followed the layout of the trial netlist and failed on the frozen
layouts in the CI run of ``f044861``: the receiver's lanes now pass one port buffer, which the sign-off
command's electrical check asks for, and stacked memories now stand ``macro_gap`` (0.96 um) apart::

    FAIL  capture paths          34 lanes, each on one rising and one falling scan flop; rx_data[0] reaches input3
    FAIL  bank field             16 payload macros, 4 banks, 4 slices, field 14.9 um from the east edge;
                                 descriptor of bank 0 is not in a column of its bank

A lane must now reach one port buffer, and the buffer one rising and one falling scan flop and no other cell.
A descriptor macro must stand ``macro_gap`` above or below a payload macro of its bank. Both levels pass::

    pass  capture paths          34 lanes, each through one port buffer to one rising and one falling scan flop
    pass  bank field             16 payload macros, 4 banks, 4 slices, field 14.9 um from the east edge

and each rule was seen to fail on a bad input: a receiver DEF with one falling-edge flop swapped for a rising
one (``rx_data[3]'s buffer reaches u_capture.fall_q[3]$_DFF_N_, u_capture.rise_q[3]$_DFF_P_``), and the
slice's settings with a gap of 0 (``descriptor of bank 0 is not in a column of its bank``).
