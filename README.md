# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 38,000
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and
repair scripts.

![c2d layout](runs/layout.png)

## Targets and results

Nothing has been measured yet. Every figure in `doc/` is a plan estimate
until a run in `runs/` replaces it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, `clk` 75 MHz, `hclk` 50 MHz | at least 0 ns | open | open | open |
| Hold slack at ss and ff | at least 0 ns | open | open | open |
| Latency from depth accept to output, no stall | at most 28 cycles | open | open | open |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | open | open | open |
| Core clock insertion delay | at most 3.5 ns | open | open | open |
| Core clock skew | at most 0.6 ns | open | open | open |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met | open | open | open |
| Starting utilization, 3:2 outline | 45% | open | open | open |
| Static IR drop per rail | at most 36 mV (2%) | open | open | open |
| Signals on met1 to met4, met5 for supply only | no other layer | open | open | open |
| Clock trunk on met3 and met4 | no other layer | open | open | open |
| Padding beside cells with six or more pins | one site each side | open | open | open |
| Empty met4 tracks over the standard cells | one in four | open | open | open |
| DRC, LVS and antennas | clean | open | open | open |
| Sign-off verdict | SIGNOFF PASS | open | open | open |

## Status

The block is not signed off.

Closed:

- the interface specification, `doc/interface.rst`
- the plan review and its fixes, `doc/design_review.rst` and `doc/spec.rst`

Open:

- RTL, reference model and testbench
- synthesis, layout and the hand-off views
- sign-off, and every figure in the table above

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/`. The Makefile's other targets run the layout and build the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make ci` | what CI runs: the sign-off command's lock, design and bench checks, the flow through global placement, equivalence of that netlist to the RTL, the early sign-off check and the floorplan check |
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
