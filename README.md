# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,300
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and
repair scripts.

![c2d layout](runs/layout.png)

The routed block of commit 208a43c, 3.13 x 2.09 mm, drawn by
`make route-picture`: eight row-cache SRAMs in two rows, the two occlusion
SRAMs in the east, the logic in the centre band.

## Targets and results

The block is signed off: the sign-off command gave SIGNOFF PASS on the
layout of commit 208a43c (`runs/signoff-second.rst`), and `make signoff` from
a clean checkout of commit 5258181 rebuilt the same layout to the last digit
and passed again, with the project's own checks (`runs/make-signoff.rst`). Figures come from the runs named in the table; the records
are in `runs/`. Timing, power and IR drop through the SRAMs rest on their
typical-only Liberty view, derated by 10%, and are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, every mode | at least 0 ns | +0.869 ns | `signoff-second` | 208a43c |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.461 ns ss, +0.119 ns ff | `signoff-second` | 208a43c |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (three radial terms) | `signoff-second`, workload run | 208a43c |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | `signoff-second`, workload run | 208a43c |
| Core clock insertion delay, ss | at most 3.5 ns | 3.08 ns (3.06 ns, own check) | `signoff-second` | 208a43c |
| Core clock skew | at most 0.6 ns | 0.32 ns (0.37 ns, own check) | `signoff-second` | 208a43c |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, port skew 0.21 ns | `signoff-second` | 208a43c |
| Starting utilization, 3:2 outline | 45% | 45.05% (47.06% placed) | `signoff-second`, `make check-util` | 208a43c |
| Static IR drop per rail | at most 36 mV (2%) | 0.82 mV (0.046%), estimate | `signoff-second` | 208a43c |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | `signoff-second` | 208a43c |
| Clock trunk on met3 and met4 | no other layer | longest run off them 2.04 um (pin access) | `make check-rules` | 208a43c |
| Padding beside cells with six or more pins | one site each side | 3,042 cells, 0 short | `make check-rules` | 208a43c |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 shapes on them | `make check-rules`, abstract check | 208a43c |
| DRC, LVS, antennas | clean | clean | `signoff-second` | 208a43c |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits | `make check-scan` | 208a43c |
| No control output unknown after reset | none | none | `make check-xprop` | 208a43c |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | `signoff-second` | 208a43c |
| Mutants caught, all modules and control | at least 85% and 70% | 90% and 90% | `signoff-second` | 208a43c |
| Routed netlist equal to the RTL | proved | proved | `make equivalence-route` | 208a43c |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `signoff-second` | 208a43c |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed, at 23,237 cells (`runs/synth-first.rst`). The planned size
was then corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. No value of the parameter comes near
38,000, and no logic was added to reach a size.

## Status

Closed:

- the interface specification, the reference model and the review table
- the RTL at full size, its self-checking testbench (twelve runs), coverage
  and mutants
- synthesis, floorplan, power grid, scan, clock tree, routing and GDS, with
  the netlists of synthesis, placement and routing proved equal to the RTL
- the whole sign-off, SIGNOFF PASS, and the project's own checks
- the hand-off views (`make handoff`) and the record of the three
  manufacturability rules (`doc/handoff.rst`)
- an ECO stage after routing, which repairs on the block's extracted
  parasitics at every corner and found nothing to repair on the signed-off
  layout (`runs/eco-stage.rst`)

Open:

- The clock insertion at ss leaves 0.42 ns to its limit, and builds of the
  same tree settings have spread by up to 0.48 ns. The tree is the builder's
  own with tuned clusters, not a trunk placed by hand.
- The SRAM figures are estimates on their typical-only view.
- The `rtl` check of sign-off proves 13,904 of 14,570 compare points and
  rests the other 666, partial sums of the distortion unit, on random
  cycles.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make handoff` | builds the hand-off views into `build/handoff` (GDS, abstract LEF, netlist, SPEF and Liberty per corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks and the netlist's scan chains, times each mode's SDC with the netlist and SPEF at every corner against the sign-off slack, and sets the Liberty models beside the block's own port timing (`runs/handoff-views.rst`) |
| `make checks` | runs the project's own checks on the layout |
| `make ci` | what CI runs (the README's test command): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds everything from a clean checkout to GDS, proves the routed netlist, runs the whole sign-off and the project's own checks |

Tools needed:

- `signoff`, the sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), with their versions
- OpenROAD-flow-scripts
- OpenSTA (`sta`), which reads the hand-off constraints alone
- Verilator
- Python 3
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model of the arithmetic |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test inputs that we write |
| `constraints/` | timing constraints, one file per mode |
| `flow/` | layout settings and scripts: floorplan, power grid, placement, clock tree, routing, ECO |
| `signoff/` | sign-off configuration, limits and pending items |
| `tools/` | everything specific to the four tools named in `tools/README.rst` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
