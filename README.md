# Gaggenau-ERS egress resequencer slice

The slice restores the order of the 64-byte cells that reach one egress of an OTN line-card chip from four
fabric planes, holds every cell until the chip timebase reaches its ingress timestamp plus its connection's
delay offset, and hands it to the egress framer as one 512-bit word, so that every leg of a multicast
connection leaves every egress at the same time. It takes four DDR link receivers of 32 data lanes each,
keeps 1,024 connections in a connection table, buffers cells in a reorder buffer of `NUM_BANKS` banks and
releases them through a two-level timing wheel with a 32-entry near queue. It is built on ASAP7 for
1.5 GHz at the SS corner (0.63 V, 100 C), in two levels: the link receiver `ers_link_rx`, hardened once
and placed four times, and the flat top `ers_slice` with the SRAM macros.

![Routed slice: receivers on the west edge, the connection table, the control region and the bank field; routes on M2 and M3](doc/images/ers_slice_routed.png)

## Targets and measured figures

Figures are from the sign-off command's runs (`signoff run`, both modes, SS, TT and FF, extracted
parasitics) and the project's own checks on the layouts of commit `f044861`, built from RTL `068ab65` (the
RTL freeze), unless a row says otherwise.

| target | specification | measured | state |
| --- | --- | --- | --- |
| setup, all clocks, func and shift | not negative at SS, TT, FF | slice func +12.7 ps at SS, +112.9 ps at FF; shift +210.0 ps at SS; receiver +40.1 ps at SS, +107.1 ps at FF | met |
| hold, func and shift | not negative at SS, TT, FF | slice +25.0 ps at SS, +10.1 ps at FF in both modes; receiver +25.7 ps at SS, +9.2 ps at FF | met |
| flat timing across both levels | not negative | func: setup +9.9 ps at SS, hold +9.8 ps at FF; shift met | met |
| per-lane skew, 136 lanes, pin to capture flop | within ±35 ps at SS and FF | 136 of 136 lanes within ±35 ps: -13.1 to +5.5 ps at SS, -9.9 to -1.2 ps at FF, at least 21.9 ps of margin (table in [runs/lane_skew.tsv](runs/lane_skew.tsv)) | met |
| core clock insertion and skew, both levels | at most 380 ps and 60 ps at SS | insertion 333.0 ps, skew 48.5 ps at SS over 27,937 registers and memory pins (FF: 212.7 ps and 29.2 ps) | met |
| clock pin slew | at most 60 ps at TT | slice 28.4 ps, receiver 36.9 ps at most (sign-off command) | met |
| static IR drop | 2.5% at the top, 0.5% in the partition | slice 1.57% on VDD and 1.71% on VSS (TT, workload power, 30 bumps a rail); receiver 0.25% (pins ideal); estimates, since the memories have typical views and stated power only | met |
| DRC, LVS, routing | no marker, no open or short | 0 router violations at both levels; DRC and LVS pass at both levels | met |
| SLVT share | at most 28% of cells | slice 10.5%, receiver 0.7% | met |
| outline | 1.6:1, 62% utilization at placement | core 378.00 x 235.44 um (1.605:1), 62.2% placed, 64.0% routed | met, frozen |
| playout throughput (workload run) | at most 2.0 core cycles per cell | 2.000 | met |
| link throughput (workload run) | at most 10.0 rx_clk cycles per cell | 10.000 | met |
| testbench, 12 runs | all pass | 11 pass, macro fails (bench check at `6a82dda`) | open: `signoff/pending` |
| coverage | 90% of lines and branches | not measured by the command while a run fails; over the 6 runs that passed when it was measured, slice 99.3% and 98.0%, receiver 100% and 100% | open |
| mutants, gate-level runs | as specified | mutants not drawn while a run fails; gate-level runs pass except the 4 failing runs and `test=burst` from random starts, which passes on RTL since the fix of design review G1 and has not been run at gate level since | open |
| equivalence, routed netlists to RTL | proved | both levels proved (slice in about 30 s) | met |
| scan shift, four-state reset | every chain, no unknown control output | 21 chains of the slice and 3 of the receiver pass; no unknown output at either level | met |
| standard cells, top | estimate corrected to the synthesized count | 110,397 synthesized at `NUM_BANKS` = 4 (RTL 1381e9f, `make size`), 122,753 with the four receivers; breakdown by unit in [doc/size.rst](doc/size.rst) | closed: estimate corrected in the specification, section *Size* |
| power (workload, TT) | reported | slice 248.5 mW (memories 189.4 mW), receiver 1.35 mW; estimates, as for IR drop | |

## Status

**Since the freeze (RTL after 068ab65, not yet laid out at this commit).** The figures in the targets table
come from the layouts of f044861 and do not describe the present RTL. Since then:

- The drainer of each bank keeps two descriptor reads in flight on different lists (due-now list, fine bins F
  and F+1), and the classifier's table read ranks above a cache fill (specification, *Load on one bank*;
  design review rows D1 to D7). test=macro, 36 connections in step, passes (1,155 errors before), and so do
  the worst-case phases of 39 connections in step added to test=overrun. Cost: 110,697 synthesized cells
  against 108,646 (about 2,050 cells); the drain change alone routed with setup met in the flow's own timing
  and hold at +10.1 ps. The merged RTL has not been laid out or signed off.
- test=reconfig, test=burst and the added tests for surviving mutants pass on RTL. test=reset_core passes at
  both levels since two fixes of the reference model (steps of a gap two slots apart over every entry of a
  connection, and a table write-back only after the connection has left the near queue for four cycles;
  specification, *Release decision* and *Connection cache*). Coverage and mutants have not been run since
  (signoff/pending). A diagnostic mutants run with the failing runs left out caught 28 of 30 and 16 of 20.
- Gate-level runs, the layouts of both levels, make signoff and the release run are still to be done.


Both levels are routed, streamed to GDS and run through the whole sign-off command in both modes. The
receiver's verdict is SIGNOFF OPEN: every physical and timing check passes, and only the testbench's failing
runs and the checks that need a passing testbench (coverage, mutants, gate-level runs) are open. The slice's
verdict is also SIGNOFF OPEN: 24 checks pass, and it is open on the same items and on the check of its
levels, which follows the receiver's OPEN. Every miss stands in `signoff/pending` with its figure, and short
excerpts of the reports are in [runs/signoff_reports.rst](runs/signoff_reports.rst). Nothing is signed off.

**RTL freeze** is declared at commit `068ab65`, with the outline derived from its placed design: a core of
378.00 x 235.44 um in a die of 382.32 x 239.76 um, fixed in `flow/ers_slice.cfg`. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Closed at this commit:

- clock trees, routing, repair on the routed database, fill, extraction and GDS of both levels, with no
  router violation, and setup and hold met at SS and FF in both modes at both levels;
- the sign-off command's layout, timing and logic checks at both levels (placement, macros, grid, routing,
  DRC, LVS, slack, electrical, constraints, equivalence, RTL, crossings, structure);
- the project's own checks: flat timing, lane skew, cell mix, equivalence, scan shift and four-state
  reset simulations;
- the testbench runs workload and late, after an RTL fix in the release step and a fix of the reference
  model's decision time.

Open at this commit:

- testbench run macro (its connections run in step, so the cells due together come from one bank's
  drainer), and with it coverage, mutants and the gate-level runs; reconfig, reset_core and reset_all pass on
  the RTL since `6a82dda`, after a change of the ring's enable register, and the layouts have not been rebuilt
  from that RTL;
- `test=burst` fails from most random start states (design review G1);

## Building and testing

The test command is

    make ci

which runs, in this order: the sign-off command's lock, design and bench checks at both levels, the
reference model's tests, the flow at full size to GDS for both levels, the router violations and slack of
each routed level against `signoff/pending` (`scripts/flow_gate.py`), the sign-off command's early run on
each placed layout, the floorplan and scan check on each placed layout, and the equivalence of both routed
netlists with the RTL. `bash .ci/run` installs what it needs and runs the same command, in about
17 minutes. Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels to GDS, the sign-off command on the receiver and then the slice, and the project's own checks |
| `make handoff` | GDS, LEF, routed netlist, Liberty and SPEF at SS, TT and FF and SDC of each mode of both levels, the pin order and the lane table, with a list of the files, in `build/handoff/`; `LAYOUTS=DIR` reads routed layouts from another folder |
| `make pin-order` | the pin order tables from the routed DEFs, and both routed levels held to the pin order |
| `make gds-LEVEL`, `make final-LEVEL` | one level to GDS, or to its routed, filled and extracted database |
| `make sta-checks`, `make lane-skew`, `make scan-shift-LEVEL`, `make xprop-LEVEL`, `make equivalence-LEVEL` | the project's own checks, reports in `build/checks/`; `make lane-skew` writes the lane table |
| `make bumps` | the top's power sources at its bumps (`signoff/ers_slice.power.toml`) from the routed DEF |
| `make synth-LEVEL`, `make units-LEVEL` | synthesis alone; cells by unit |
| `make check-floorplan-LEVEL` | the floorplan and scan rules on a placed level |
| `make image-LEVEL` | the layout picture in `doc/images/` |
| `make model` | the Murphi protocol models (outside CI) |

Each stage (synthesis, floorplan, macros, pins, power grid, scan swap, placement, clock tree, global route,
detailed route, repair on the routes, final) writes a checkpoint under `build/flow/LEVEL/` and is redone only
when the content of its inputs changes. `build/` is never committed.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only
SIGNOFF PASS is signed off), and the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps. It also uses Verilator, OpenROAD
and OpenSTA, KLayout's Python module for the GDS merge, Python 3 with pytest, and Murphi (Debian package
rumur) for `make model`.

## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the design: units, pipelines, encodings, resets, floorplan, clock trees and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, beats, register ring and registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [doc/constraints.rst](doc/constraints.rst) | the timing constraints and the reasons for each value |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, clocks, port budgets, power, resets, ring, scan, configuration and views |
| [doc/pin_order.rst](doc/pin_order.rst) | every pin of the slice and of its receivers, with edge, order, coordinates and layer (generated) |
| [runs/](runs/) | the run table and a record of each run that decided something |
