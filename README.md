# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,000
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and
repair scripts.

![c2d layout](runs/layout.png)

## Targets and results

Figures come from the runs named in the table; the records are in `runs/`.
Timing through the SRAMs rests on their typical-only Liberty view, derated
by 10%, and is an estimate.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | bench, workload run | 7afccd3 |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (three radial terms) | bench, workload run | 7afccd3 |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | passed both bars | CI sign-off run | 7afccd3 |
| Line and branch coverage | at least 90% | passed | CI sign-off run | 7afccd3 |
| Netlist equal to the RTL | proved | proved, synthesized and placed netlists | equivalence | 7afccd3 |
| Starting utilization, 3:2 outline | 45% | 45.05% | `runs/place-first.rst` | b0cb4f9 |
| Setup slack at placement, ss 1.60 V 100 C, 5% OCV | at least -0.67 ns (5% of the period) | +0.99 ns | `runs/place-first.rst` | b0cb4f9 |
| Setup slack, routed, every mode | at least 0 ns | open | | |
| Hold slack at ss and ff, routed | at least 0 ns | open | | |
| Core clock insertion delay | at most 3.5 ns | open | | |
| Core clock skew | at most 0.6 ns | open | | |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met | constrained as specified; timing open | CI early run | 7afccd3 |
| Static IR drop per rail | at most 36 mV (2%) | open | | |
| Signals on met1 to met4, met5 for supply only | no other layer | open | | |
| Clock trunk on met3 and met4 | no other layer | open | | |
| Padding beside cells with six or more pins | one site each side | held at placement | floorplan check | b0cb4f9 |
| Empty met4 tracks over the standard cells | one in four | held at placement | floorplan check | b0cb4f9 |
| DRC, LVS and antennas | clean | open | | |
| Sign-off verdict | SIGNOFF PASS | open | | |

The plan budgeted about 38,000 cells. The first synthesis counted 21,845 at
two radial terms, so the block is built with three, the value nearest the
plan, at 23,237 cells (`runs/synth-first.rst`). No value of the parameter
comes near 38,000.

## Status

The block is not signed off.

Closed:

- the interface specification and the reference model, with the bit-exact
  arithmetic
- the RTL at full size, its self-checking testbench (eleven runs), coverage
  and mutants
- synthesis and equivalence of the synthesized and placed netlists to the RTL
- the floorplan, power grid, scan insertion and placement, held to the
  floorplan and scan targets by the check in CI

Open:

- clock tree, routing, GDS and the whole sign-off run
- the hand-off views
- every figure marked open above

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/`. The Makefile's other targets run the layout and build the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make ci` | what CI runs (the README's test command): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds everything from a clean checkout and runs the full sign-off and the project's own checks |

Tools needed:

- `signoff`, the sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), with their versions
- OpenROAD-flow-scripts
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
| `flow/` | layout settings and scripts: floorplan, power grid, placement, clock tree, routing |
| `signoff/` | sign-off configuration, limits and pending items |
| `tools/` | everything specific to the four tools named in `tools/README.rst` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
