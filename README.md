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
[runs/signoff_reports.rst](runs/signoff_reports.rst). Release 1.0 carries two faults of the design that a
later sweep of the testbench found (next section).

## Main after release 1.0

The testbench runs each run at one epoch, and so at one phase of the link clocks, the ring clock and the
timebase against the core clock. Repeated at later epochs (`+epoch_us`), `test=burst` failed at 17 of 36
epochs and `test=overrun` at 11 of 52 on the RTL of release 1.0, and both causes were faults of the design
([runs/bench_epoch_sweep.rst](runs/bench_epoch_sweep.rst), design review T3 and T4):

- a rescue also woke, in its query cycle, the entries of the connection decided before it, which lost three
  slots and released a cell up to 5.7 ns after its window; the wake now comes in the decision cycle only,
  with an assertion that fails on the old RTL at the run's own epoch (RTL `a6abd48`);
- a bank's walk write waited in the single request register for a store-free link and held the descriptor
  port off the drainer, whose lead fell to 2 ns, so one to five cells left up to 11.5 ns after their due
  times; the walk write is no longer requested in the two cycles after a store insert (RTL `66f4b52`).

With both fixes (RTL of `dceb5b6`) all 340 runs of the sweep pass. A clean checkout of `dceb5b6` was laid out
again and judged by `SIGNOFF_RECORD=1 make signoff THREADS=8`; its sign-off runs passed at both levels, and its
folder was lost with its machine before the run's files were committed. The same command was then run on a clean
checkout of `1ce092c`, whose RTL, constraints, flow and checks are those of `dceb5b6` (later commits change
documents, run records and the CI's unit testbench step only). Its sign-off figures equal the first run's (slack,
cells, cell area and power), and the verdicts, the committed `runs/signoff.csv`, the layout picture and main's
figures below are from it:

| run | ers_link_rx | ers_slice |
| --- | --- | --- |
| `make signoff` (sign-off command, with `--record`) | SIGNOFF PASS, 25 checks | SIGNOFF PASS, 28 checks |
| `signoff run --release` | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 29 checks, record compared (on `1ce092c`'s layouts, 2 h 18 min at four jobs) |
| project's own checks in `make signoff` | all pass: scan shift, four-state reset, flat timing, lane skew, clock tree, cell mix, pin order, equivalence | |

The receiver's layout and figures are the same as at release 1.0. The figures of these runs are in the targets
table below and in `runs/signoff.csv` (release 1.0's recorded figures are in that file at `7ba09f4`), and the
layout picture below is of the run on `1ce092c`.

![Routed slice: receivers on the west edge, the connection table, the control region and the bank field; routes on M2 and M3](doc/images/ers_slice_routed.png)

## Targets and measured figures

The figures of release 1.0 are from its release run on the layouts of commit `7ba09f4` (RTL `1381e9f` with the
testbench of `a7fe439`); those of main are from `make signoff` on a clean checkout of `1ce092c` (RTL and flow of `dceb5b6`). Both come from
the sign-off command (both modes, SS, TT and FF, extracted parasitics) and the project's own checks.

| target | specification | release 1.0 (`7ba09f4`) | main (RTL `dceb5b6`, run on `1ce092c`) | state |
| --- | --- | --- | --- | --- |
| setup, all clocks, func and shift | not negative at SS, TT, FF | slice func +12.8 ps at SS, +103.8 ps at TT, +112.6 ps at FF; shift +268.6 ps at SS; receiver +41.0 ps at SS, +106.6 ps at FF | slice func +14.9 ps at SS, +103.8 ps at TT, +112.7 ps at FF; shift +254.2 ps at SS; receiver unchanged | met |
| hold, func and shift | not negative at SS, TT, FF | slice +21.9 ps at SS, +9.7 ps at FF in both modes; receiver +25.6 ps at SS, +9.9 ps at FF | slice +22.7 ps at SS, +7.7 ps at FF in both modes; receiver unchanged | met |
| flat timing across both levels (`make sta-checks`, the top and four receiver copies) | not negative | func: setup +9.7 ps at SS, hold +9.9 ps at FF; shift: setup +397.3 ps, hold +9.9 ps | func: setup +12.3 ps at SS, hold +9.5 ps at FF; shift: setup +425.1 ps, hold +10.3 ps | met |
| per-lane skew, 136 lanes, pin to capture flop | within ±35 ps at SS and FF | -10.5 to +5.6 ps at SS, -8.7 to -1.1 ps at FF, at least 24.5 ps of margin | the same ([runs/lane_skew.tsv](runs/lane_skew.tsv)) | met |
| core clock insertion and skew over both levels (`make sta-checks`, 28,290 registers and memory pins) | at most 380 ps and 60 ps at SS | 343.0 ps and 35.1 ps; the sign-off command gives the slice's own registers 325.4 ps mean arrival and 29.9 ps skew | 365.0 ps and 43.9 ps; sign-off command 341.4 ps and 28.1 ps | met |
| clock pin slew | at most 60 ps at TT | slice 27.5 ps, receiver 36.9 ps | slice 30.8 ps, receiver 36.9 ps | met |
| static IR drop (TT, workload power, 78 and 75 bump points) | 2.5% at the top, 0.5% in the partition | slice 1.80% on VDD and 1.68% on VSS; receiver 0.22% | slice 1.60% on VDD and 1.61% on VSS; receiver 0.22% | met (estimates: the memories have typical views and stated power only) |
| DRC, LVS, routing | no marker, no open or short | 0 router violations; DRC and LVS pass at both levels | the same | met |
| SLVT share | at most 28% of cells | slice 16.7%, receiver 0.7% (15.2% flat) | slice 16.1%, receiver 0.7% (14.6% flat) | met |
| outline | frozen die 382.32 x 239.76 um (91,665 um2, at most 91,666) | core 378.00 x 235.44 um, 62.7% placed and 65.1% routed (cells 22,120 um2, memories 35,480 um2) | 62.5% placed and 64.7% routed (cells 21,772 um2) | met |
| playout and link throughput (workload run) | at most 2.0 core and 10.0 rx_clk cycles per cell | 2.000 and 10.000 | 2.000 and 10.000 | met |
| testbench, 12 runs | all pass | 12 of 12 at both levels; gate-level runs from three random starts and all ones pass; at later epochs `test=burst` fails at 17 of 36 and `test=overrun` at 11 of 52 | the same at each run's epoch, and all 340 runs of the later-epoch sweep pass ([runs/bench_epoch_sweep.rst](runs/bench_epoch_sweep.rst)) | release 1.0: met at each run's epoch only; main: met |
| coverage | 90% of lines and branches | slice 99.9% and 99.9%, receiver 100% and 100% | the same | met |
| mutants | 26 of 30 and 14 of 20 caught | slice 29 of 30 and 16 of 20, receiver 29 of 30 and 20 of 20 | the same, with the same six survivors | met |
| equivalence, routed netlists to RTL | proved | both levels proved (slice in 30.6 s, receiver in 3.7 s) | both proved (slice 35.9 s, receiver 3.5 s) | met |
| scan shift, four-state reset | every chain, no unknown control output | 21 chains of the slice (34,324 flops) and 3 of the receiver (1,536) shift; no unknown output after reset on RTL and routed netlists | the same | met |
| standard cells, top | estimate corrected to the synthesized count | 110,397 synthesized at `NUM_BANKS` = 4 (`make size` at RTL `1381e9f`), 122,753 with the four receivers; breakdown by unit in [doc/size.rst](doc/size.rst); 110,155 in the flow's synthesis | 110,636 in the flow's synthesis, 481 more than at release 1.0; syntheses of the changed units alone give +4 cells (release step) and -13 (wheel bank), so most of the difference comes from mapping the whole top again; `make size` was not rerun | closed: estimate corrected in the specification, section *Size* |
| power (workload, TT) | reported | slice 248.8 mW (memories 188.5 mW), receiver 1.14 mW | slice 247.6 mW (memories 188.5 mW), receiver 1.14 mW | estimates, as for IR drop |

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

Closed after release 1.0, on main:

- the two faults that the later-epoch sweep found (design review T3 and T4), with all 340 runs of the sweep
  passing and `make signoff` passing at both levels on a clean checkout of `dceb5b6`;
- the unit testbenches (ring, link receiver, data path and scheduler) run in CI; the scheduler's had not built
  since the drainer change.

Open or not judged:

- nothing is on the pending list (`signoff/pending`);
- release 1.0 (`7ba09f4`) carries faults T3 and T4, which main fixes; main is not a release, though its
  `make signoff` and `signoff run --release` pass at both levels;
- the later-epoch sweep is a recorded run, not part of the sign-off command's bench check, which runs each run
  at its own epoch; `test=burst` and `test=overrun` now keep the clock phases of a failing epoch of the sweep,
  so the bench check catches both faults, which the sign-off plants with five more
  ([runs/bench_faults.rst](runs/bench_faults.rst)); gate-level runs, coverage and mutants were not run at later
  epochs;
- the reference model's refill order and its in-order timing after a release are narrower than the
  specification allows, and its windows hold the slice's orders by their margin of eight cycles
  ([runs/bench_epoch_rescue_wake.rst](runs/bench_epoch_rescue_wake.rst)); the walked phase of `test=overrun`
  has 36 connections in step, within the 36-cell walk bound, so its check 56 (no late release) is the
  specification's own ([runs/bench_faults.rst](runs/bench_faults.rst));
- six mutants survive with a written reason and no test (three equivalent, one seen only with delays, one
  a latency that the specification bounds from above, one at the memories' pins only), listed in
  [runs/mutants.rst](runs/mutants.rst); the same six survive on main;
- the reference model does not model the 79 ns near-queue lead of walked due-now cells (it reaches 63 ns);
  the leads seen in the runs stay under 55 ns;
- the due-now path stays at 0.3 cells/ns a bank, so connections in step need a delay offset at least 64 ns
  over their fabric delay, and a walk keeps 36 cells of one bank in one coarse bin on time (specification,
  *Load on one bank*);
- power and IR drop are estimates, since the memories have typical views and stated power only;
- the testbench runs take 50 to 59 s together, over the 40 s that the sign-off command advises for its
  gate-level and mutants runs;
- CI's time: the landing run of release 1.0's documents took 31.1 minutes (1,868 s), set by the slice's
  mutants at five jobs, just over the 30 minutes aimed at; the unit testbenches add about 2.5 minutes of
  work beside the flow.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels in the
background (five cores for the slice, two for the receiver) and, beside them, the reference model's tests, the
unit testbenches (`scripts/unit_benches.sh`), the flow at full size to GDS for both levels on eight threads, the router violations and slack of each routed level
against `signoff/pending` (`scripts/flow_gate.py`), the sign-off command's early run on each placed layout, the
floorplan and scan check on each placed layout, and the equivalence of both routed netlists with the RTL.
`bash .ci/run` installs what it needs and runs the same command. The slice's function checks, mutants above all, are the longest step
(about 30 minutes at five jobs, see the CI time in the status). Other targets:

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
