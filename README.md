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

Figures are from the landing run of `make ci` on RTL commit 9ce21fa (placement at SS with ideal clocks,
scan flip-flops, clock gates, 5% derates and the specification's uncertainty), unless the row says otherwise.

| target | specification | measured | state |
| --- | --- | --- | --- |
| core_clk at SS, placed | 0.6667 ns, setup slack not negative | slice +5.4 ps, TNS 0; receiver +69.9 ps | met at placement; no clock tree or routing yet |
| rx_clk0 to rx_clk3 at SS, placed | 1.0 ns DDR | slice +60.1 ps or better; receiver +86.1 ps | met at placement |
| ring_clk at SS, placed | 5.0 ns | +1,668.2 ps | met at placement |
| hold at SS, placed (ideal clocks) | not negative | slice +29.9 ps, receiver +17.3 ps | no hold at FF yet |
| playout throughput (workload run) | at most 2.0 core cycles per cell | 2.000 | met, but the run fails its late-release count |
| link throughput (workload run) | at most 10.0 rx_clk cycles per cell | 10.000 | met, but the run fails its late-release count |
| testbench, 12 runs | all pass | 6 pass, 6 fail | open: see `signoff/pending` |
| standard cells, top | about 85,000 (plan: 75,000 top at 8 banks) | 108,410 synthesized at `NUM_BANKS` = 4, 119,203 placed | open: above the estimate at the smallest accepted bank count |
| standard cells, receiver | plan 2,500 | 3,088 synthesized | above the estimate, within the 5,000 limit |
| SRAM macros | 44 at 8 banks | 24 at 4 banks | follows the bank count |
| SLVT share | at most 28% of cells | slice 8.9%, receiver 0.1% | met at placement |
| outline | 1.6:1, 62% utilization | core 388.80 x 241.92 um (1.607:1), 58.7% placed | met at placement; fixed at RTL freeze |
| protocol models | ordering, release, credits, no deadlock | both Murphi models pass (5 runs, 0.66 to 5.0 million states) | met; the run record of the protocol models gives what they leave out |
| per-lane skew, clock insertion and skew, IR drop, DRC, LVS, setup and hold with parasitics | as specified | not measured | not built yet: needs clock tree, routing and extraction |

## Status

The whole design is written at full size and synthesized and placed at both levels on the designed
floorplan, and placed timing at SS is met at both levels. The design is not signed off: no level has a
clock tree, routing, GDS or a full run of the sign-off command yet, and six of the twelve testbench runs
fail. Each miss stands in `signoff/pending` with its figure.

Closed at this commit:

- specification, interface specification and review table in `doc/`, with the fixes of every review finding;
- both Murphi models pass (`make model`, outside CI);
- placed timing at SS, within the period at both levels, and the floorplan and scan check;
- the early sign-off run (constraints, exceptions, taps) passes at both levels.

Open at this commit:

- testbench runs workload and late (late-release count above the reference model's range), macro (its
  connections run in step, so cells due together come from one bank's drainer, releases fall behind and
  cells are dropped beyond their windows), reconfig, reset_core and reset_all (releases up to 16 ns past
  their window after a ring or core reset);
- the cell count, 108,410 at four banks against the planned 85,000, of which the scheduler is about 52,000;
- no mutants, coverage, gate-level simulation, equivalence, clock tree, routing or GDS yet.

`NUM_BANKS` is 4 because the first synthesis gave 137,927 cells at 8 banks and 93,742 at 4; the
specification's Size section compares the counts with the plan.

## Building and testing

The test command is

    make ci

which runs, in this order: the sign-off command's lock, design and bench checks at both levels, the
reference model's tests, the flow at full size through placement for both levels, the sign-off command's
early run on each placed layout, and the floorplan and scan check on each placed layout. `bash .ci/run`
installs what it needs and runs the same command. Other targets:

| target | what it does |
| --- | --- |
| `make place-ers_link_rx`, `make place-ers_slice` | synthesis, floorplan, macros, pins, power grid, scan swap and placement of a level |
| `make synth-LEVEL`, `make units-LEVEL` | synthesis alone; cells by unit |
| `make check-floorplan-LEVEL` | the floorplan and scan rules on a placed level |
| `make image-LEVEL` | the layout picture in `doc/images/` |
| `make model` | the Murphi protocol models (outside CI) |

Each stage writes a checkpoint under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes. `build/` is never committed.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only
SIGNOFF PASS is signed off), and the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps. It also uses Verilator, OpenROAD
for pictures, Python 3 with pytest, and Murphi (Debian package rumur) for `make model`.

## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the design: units, pipelines, encodings, resets, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, beats, register ring and registers, outcomes of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [doc/constraints.rst](doc/constraints.rst) | the timing constraints and the reasons for each value |
| [runs/](runs/) | the run table and a record of each run that decided something |
