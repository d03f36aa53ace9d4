# Gaggenau-ERS egress resequencer slice

The slice restores the order of the 64-byte cells that reach one egress of an OTN line-card chip from four
fabric planes, holds every cell until the chip timebase reaches its ingress timestamp plus its connection's
delay offset, and hands it to the egress framer as one 512-bit word, so that every leg of a multicast
connection leaves every egress at the same time. It takes four DDR link receivers of 32 data lanes each,
keeps 1,024 connections in a connection table, buffers cells in a reorder buffer of `NUM_BANKS` banks and
releases them through a two-level timing wheel with a 32-entry near queue. It is built on ASAP7 for
1.5 GHz at the SS corner (0.63 V, 100 C), in two levels: the link receiver `ers_link_rx`, hardened once
and placed four times, and the flat top `ers_slice` with the SRAM macros.

## Release 1.0

Release 1.0 is commit `7ba09f4`. From a clean checkout of that commit, `SIGNOFF_RECORD=1 make signoff` built
both levels to GDS and ran the sign-off command on the receiver and then the slice, and the project's own
checks; then `signoff run --release` ran on each level. The verdicts:

| run | ers_link_rx | ers_slice |
| --- | --- | --- |
| `make signoff` (sign-off command, with `--record`) | SIGNOFF PASS, 25 checks | SIGNOFF PASS, 28 checks |
| `signoff run --release` | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 29 checks |
| project's own checks in `make signoff` | all pass: scan shift, four-state reset, flat timing, lane skew, clock tree, cell mix, pin order, equivalence | |

The run is recorded in [runs/release.rst](runs/release.rst), with excerpts of the reports in
[runs/signoff_reports.rst](runs/signoff_reports.rst) and the figures in `runs/signoff.csv`. Commits after
`7ba09f4` hold only the documents and generated files of that run. The layout picture below is of that run.

![Routed slice: receivers on the west edge, the connection table, the control region and the bank field; routes on M2 and M3](doc/images/ers_slice_routed.png)

## Targets and measured figures

Figures are from the release run on the layouts of commit `7ba09f4` (RTL `1381e9f` with the testbench of
`a7fe439`): the sign-off command (both modes, SS, TT and FF, extracted parasitics) and the project's own checks.

| target | specification | measured | state |
| --- | --- | --- | --- |
| setup, all clocks, func and shift | not negative at SS, TT, FF | slice func +12.8 ps at SS, +103.8 ps at TT, +112.6 ps at FF; shift +268.6 ps at SS; receiver +41.0 ps at SS, +106.6 ps at FF | met |
| hold, func and shift | not negative at SS, TT, FF | slice +21.9 ps at SS, +9.7 ps at FF in both modes; receiver +25.6 ps at SS, +9.9 ps at FF | met |
| flat timing across both levels | not negative | func: setup +9.7 ps at SS, hold +9.9 ps at FF (+21.8 ps at SS); shift: setup +397.3 ps, hold +9.9 ps (`make sta-checks`, flat across the top and four receiver copies) | met |
| per-lane skew, 136 lanes, pin to capture flop | within ±35 ps at SS and FF | 136 of 136 lanes within ±35 ps: -10.5 to +5.6 ps at SS, -8.7 to -1.1 ps at FF, at least 24.5 ps of margin (table in [runs/lane_skew.tsv](runs/lane_skew.tsv)) | met |
| core clock insertion and skew, both levels | at most 380 ps and 60 ps at SS | insertion 343.0 ps, skew 35.1 ps at SS over 28,290 registers and memory pins of both levels (`make sta-checks`); the sign-off command gives the slice 325.4 ps mean arrival and 29.9 ps skew over its own registers | met |
| clock pin slew | at most 60 ps at TT | slice 27.5 ps, receiver 36.9 ps at most (sign-off command) | met |
| static IR drop | 2.5% at the top, 0.5% in the partition | slice 1.80% on VDD and 1.68% on VSS (TT, workload power, 78 and 75 bump points); receiver 0.22% (pins ideal); estimates, since the memories have typical views and stated power only | met |
| DRC, LVS, routing | no marker, no open or short | 0 router violations at both levels; DRC and LVS pass at both levels | met |
| SLVT share | at most 28% of cells | slice 16.7%, receiver 0.7% of standard cells (15.2% flat) | met |
| outline | frozen die 382.32 x 239.76 um (91,665 um2, at most 91,666) | core 378.00 x 235.44 um (1.605:1), 65.1% of the core routed with memories and receivers (cells 22,120 um2, memories 35,480 um2) | met |
| playout throughput (workload run) | at most 2.0 core cycles per cell | 2.000 | met |
| link throughput (workload run) | at most 10.0 rx_clk cycles per cell | 10.000 | met |
| testbench, 12 runs | all pass | 12 of 12 at both levels at each run's epoch; gate-level runs on the synthesized and routed netlists from three random starts and all ones pass; with the traffic started at later epochs `test=burst` fails at 17 of 36 and `test=overrun` at 3 of 21 ([runs/bench_epoch_sweep.rst](runs/bench_epoch_sweep.rst)) | met at each run's epoch, open at later epochs |
| coverage | 90% of lines and branches | slice 99.9% of lines and 99.9% of branches, receiver 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 caught | slice 29 of 30 and 16 of 20, receiver 29 of 30 and 20 of 20 | met |
| equivalence, routed netlists to RTL | proved | both levels proved (slice in 30.6 s, receiver in 3.7 s) | met |
| scan shift, four-state reset | every chain, no unknown control output | 21 chains of the slice (34,324 flops) and 3 of the receiver (1,536) shift; no unknown output after reset at either level, on RTL and routed netlists | met |
| standard cells, top | estimate corrected to the synthesized count | 110,397 synthesized at `NUM_BANKS` = 4 (`make size`), 122,753 with the four receivers; breakdown by unit in [doc/size.rst](doc/size.rst) | closed: estimate corrected in the specification, section *Size* |
| power (workload, TT) | reported | slice 248.8 mW (memories 188.5 mW), receiver 1.14 mW; estimates, as for IR drop | |

## Status

Closed at release 1.0:

- every testbench run at both levels, on RTL and on the synthesized and routed netlists from three random
  starts and from all ones, with coverage and mutants over their bars;
- the failing runs of the freeze, each at its cause: `test=macro` by a drainer with two reads in flight a bank
  (specification, *Load on one bank*; design review D1 to D7), `test=reconfig` by a ring reset that keeps the
  enable, `test=reset_core` by two fixes of the reference model that the specification now states
  (*Release decision*, *Connection cache*), `test=burst` from random starts by a bench whose epoch no longer
  follows the memories' power-up contents and a release step that keeps due order across a timebase step;
- the rescue and refill bounds of the reference model at the specification's figures, a CRC error counted for
  a cell that a link reset discards, and a window size code above 8 clamped;
- the layouts of the merged RTL: setup and hold met at SS, TT and FF in both modes at both levels, no router
  violation, DRC and LVS clean, inside the frozen outline;
- the cell count, with the estimate corrected to the synthesized count (specification, *Size*);
- the hand-off: pin order, lane skew table, integration notes and views (`make handoff`).

Open or not judged:

- nothing is on the pending list (`signoff/pending`);
- the testbench runs at later epochs: started up to 35 us after their own epoch, at other phases of the link
  clocks, ring clock and timebase against the core clock, `test=burst` releases its rescued cell 0.3 to
  5.7 ns after its reference window at 17 of 36 epochs, and `test=overrun` counts one to five late releases
  after its in-step phases at 3 of 21 (design review G1, [runs/bench_epoch_sweep.rst](runs/bench_epoch_sweep.rst));
  the sign-off command runs each at its own epoch, where both pass;
- six mutants survive with a written reason and no test (three equivalent, one seen only with delays, one
  a latency that the specification bounds from above, one at the memories' pins only), listed in
  [runs/mutants.rst](runs/mutants.rst);
- the reference model does not model the 79 ns near-queue lead of walked due-now cells (it reaches 63 ns);
  the leads seen in the runs stay under 55 ns;
- the due-now path stays at 0.3 cells/ns a bank, so connections in step need a delay offset at least 64 ns
  over their fabric delay, and a walk keeps 36 cells of one bank in one coarse bin on time (specification,
  *Load on one bank*);
- power and IR drop are estimates, since the memories have typical views and stated power only;
- the testbench runs take 55 to 59 s together, over the 40 s that the sign-off command advises for its
  gate-level and mutants runs;
- CI's time with mutants and coverage: the function checks alone took 30.4 minutes for the slice (five jobs) and 12.0 for the receiver (two jobs) in a clean folder beside other runs, so CI takes about 31 minutes, set by the slice's mutants; the landing run of CI gives the exact figure.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels in the
background (five cores for the slice, two for the receiver) and, beside them, the reference model's tests, the
flow at full size to GDS for both levels on eight threads, the router violations and slack of each routed level
against `signoff/pending` (`scripts/flow_gate.py`), the sign-off command's early run on each placed layout, the
floorplan and scan check on each placed layout, and the equivalence of both routed netlists with the RTL.
`bash .ci/run` installs what it needs and runs the same command. The mutants of the slice are the longest step
(36 to 38 minutes at four jobs beside other runs, see the CI time in the status). Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels to GDS, the sign-off command on the receiver (8 jobs) and then the slice (4 jobs), and the project's own checks; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` after a change that moves them |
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
