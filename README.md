# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,300
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and
repair scripts.

This is release 1.0 of the block: the layout of commit 53f3bf1, signed off
whole (`runs/signoff-third.rst`), rebuilt from a clean checkout and signed
off again (`runs/make-signoff-third.rst`), and passed by the sign-off
command's release run (`runs/release-1.0.rst`). The hand-off views come from
`make handoff` (`runs/handoff-views.rst`). What stays open, and what rests
on estimates, is listed under Status.

![c2d layout](runs/layout.png)

The routed block of commit 53f3bf1, 3.13 x 2.09 mm, drawn by
`make route-picture`: eight row-cache SRAMs in two rows, the two occlusion
SRAMs in the east, the logic in the centre band.

## Targets and results

The block is signed off: the sign-off command gave SIGNOFF PASS on the
layout of commit 53f3bf1 (`runs/signoff-third.rst`), with the outline
frozen, the designed clock structure (`runs/clock-designed.rst`) and the
ECO stage after routing, which found nothing to repair. `make signoff`
from a clean checkout of commit 3dc651f rebuilt the same layout to the last
digit and passed again, with the project's own checks
(`runs/make-signoff-third.rst`).
Figures come from the runs named in the table, and the records are in
`runs/`. Timing, power and IR drop through the SRAMs rest on their
typical-only Liberty view, derated by 10%, and are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, every mode | at least 0 ns | +0.871 ns | `signoff-third` | 53f3bf1 |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.520 ns ss, +0.097 ns ff | `signoff-third` | 53f3bf1 |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (three radial terms) | `signoff-third`, workload run | 53f3bf1 |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | `signoff-third`, workload run | 53f3bf1 |
| Core clock insertion delay, ss | at most 3.5 ns | 2.58 ns (2.60 ns, own check) | `signoff-third` | 53f3bf1 |
| Core clock skew | at most 0.6 ns | 0.30 ns (0.31 ns, own check) | `signoff-third` | 53f3bf1 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, port skew 0.18 ns | `signoff-third` | 53f3bf1 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die at most 6.56 mm2 | 45.05%, 6.558 mm2 (46.96% placed) | `signoff-third`, `make check-util` | 53f3bf1 |
| Static IR drop per rail | at most 36 mV (2%) | 0.82 mV (0.046%), estimate | `signoff-third` | 53f3bf1 |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | `signoff-third` | 53f3bf1 |
| Clock trunk on met3 and met4 | no other layer | longest run off them 2.21 um (pin access) | `make check-rules` | 53f3bf1 |
| Padding beside cells with six or more pins | one site each side | 3,050 cells, 0 short | `make check-rules` | 53f3bf1 |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 shapes on them | `make check-rules`, abstract check | 53f3bf1 |
| DRC, LVS, antennas | clean | clean | `signoff-third` | 53f3bf1 |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits | `make check-scan` | 53f3bf1 |
| No control output unknown after reset | none | none | `make check-xprop` | 53f3bf1 |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | `signoff-third` | 53f3bf1 |
| Mutants caught, all modules and control | at least 85% and 70% | 90% and 100% | `signoff-third` | 53f3bf1 |
| Routed netlist equal to the RTL | proved | proved | `make equivalence-route` | 53f3bf1 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `signoff-third` | 53f3bf1 |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed, at 23,237 cells (`runs/synth-first.rst`). The planned size
was then corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. No value of the parameter comes near
38,000, and no logic was added to reach a size.

## Status

Closed:

- the interface specification, the reference model and the review table
- the RTL at full size, frozen, its self-checking testbench (twelve runs),
  coverage and mutants
- synthesis, the frozen outline, floorplan, power grid, scan, the designed
  clock structure, routing, the ECO stage and GDS, with the netlists of
  synthesis, placement and routing proved equal to the RTL
- the reset timing of the test modes: `rst_n` held high in shift and timed
  against `clk` in capture
- the whole sign-off, SIGNOFF PASS, and the project's own checks
- the hand-off views (`make handoff`), with stand-alone constraints for
  each mode that are timed alone against the sign-off slack, the integration
  notes, and the record of the three manufacturability rules
  (`doc/handoff.rst`)

Open:

- The SRAM figures are estimates on their typical-only view.
- The `rtl` check of sign-off proves 13,904 of 14,570 compare points and
  rests the other 666, partial sums of the distortion unit, on random
  cycles.
- The clock-pin slew at tt is 133 ps against sign-off's 150 ps, and the
  tree builder's result moved in a step when its slew aim was tightened
  to 0.20 ns (`runs/clock-designed.rst`).
- Three mutants survive every run, each explained in `tb/README.rst`.
- The block's Liberty models hold the late clock-to-output path only. At
  `ahb_hrdata` the earliest change comes 2.7 ns at ss before the model's
  figure, so hold there must be timed with the netlist, SPEF and SDC
  (`doc/integration.rst`).
- Global routing ends with 2 tracks of overflow on 2 gcell edges, which
  detailed routing clears.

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
