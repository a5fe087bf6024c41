# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,300
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and
repair scripts.

This is release 1.1 of the block, the layout that `make eco1-gds` builds at
commit 4a400ed and later. It is release 1.0's signed-off layout with one
functional change made as an ECO, and with hand-off timing models that are
never optimistic. What stays open, and what rests on estimates, is listed
under Status.

![c2d layout](runs/layout.png)

The routed block of release 1.1, 3.13 x 2.09 mm, drawn by
`make eco1-picture`: eight row-cache SRAMs in two rows, the two occlusion
SRAMs in the east, the logic in the centre band. The change is one gate in
the band (`runs/eco1-gate.png`).

## What changed from 1.0

- An occluded pixel now comes out with `no_color` set and Y, Cb and Cr
  zero. In 1.0 an occluded pixel whose color rows were resident carried the
  color of the nearer surface that covers it. The `occluded` flag, the
  depth field, the occlusion store, ports, registers, latency and
  throughput are unchanged (`doc/interface.rst`, "Output fields").
- The change is an all-layer ECO on 1.0's final routed database
  (`doc/eco1.rst`, `runs/eco1.rst`). The RTL, model and testbench changes
  are patches in `eco/` that make applies to a copy under `build/eco1`,
  and `rtl/`, `model/`, `tb/`, `constraints/` and the flow scripts are 1.0's.
  One `or2_4` takes the place of a filler cell, three nets are routed
  again, and no 1.0 cell moves. It has its own sign-off configuration,
  `signoff/c2d-eco1.toml`, with 1.0's layout as its frozen start.
- Each corner now has a late and an early Liberty view, written from the
  block's own timing and compared with it at every arc
  (`runs/handoff-models.rst`). 1.0's single model had no early
  clock-to-output arc, and its late arcs were up to 8.8 ps optimistic.

## Targets and results

Release 1.1 is signed off: the sign-off command gave SIGNOFF PASS for
`c2d-eco1` (`runs/signoff-eco1.rst`), and `make signoff` from a clean
checkout of commit 4a400ed rebuilt both releases byte for byte and gave
SIGNOFF PASS for `c2d-eco1` and for `c2d`, with the project's own checks
passed on both layouts (`runs/make-signoff-1.1.rst`). The sign-off
command's release run of `c2d-eco1` passed on the same build
(`runs/release-1.1.rst`). Release 1.0's figures stand beside, from its third whole sign-off of the
layout of commit 53f3bf1 (`runs/signoff-third.rst`). Timing, power and IR
drop through the SRAMs rest on their typical-only Liberty view, derated by
10%, and are estimates.

| Target | Limit | 1.1 | 1.0 | Run (1.1) | Commit (1.1) |
|---|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, every mode | at least 0 ns | +0.871 ns | +0.871 ns | `signoff-eco1` | b505260 |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.520 ns ss, +0.097 ns ff | same | `signoff-eco1` | b505260 |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 | 28 | `signoff-eco1`, workload run | b505260 |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-eco1`, workload run | b505260 |
| Core clock insertion delay, ss | at most 3.5 ns | 2.58 ns (2.60 ns, own check) | same | `signoff-eco1`, `make eco1-checks` | b505260, 5e422a8 |
| Core clock skew | at most 0.6 ns | 0.30 ns (0.31 ns, own check) | same | `signoff-eco1`, `make eco1-checks` | b505260, 5e422a8 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, port skew 0.18 ns | same | `signoff-eco1` | b505260 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die at most 6.56 mm2 | 45.05%, 6.558 mm2 (46.01% final) | same | `signoff-eco1`, `make eco1-checks` | b505260, 5e422a8 |
| Static IR drop per rail | at most 36 mV (2%) | 0.82 mV (0.046%), estimate | same | `signoff-eco1` | b505260 |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | same | `signoff-eco1` | b505260 |
| Clock trunk on met3 and met4 | no other layer | longest run off them 2.21 um (pin access) | same | `make eco1-checks` | 5e422a8 |
| Padding beside cells with six or more pins | one site each side | 3,050 cells, 0 short | same | `make eco1-checks` | 5e422a8 |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 of 14,733 shapes on them | 0 of 14,730 | `make eco1-checks`, abstract check | 5e422a8, 709a736 |
| DRC, LVS, antennas | clean | clean | clean | `signoff-eco1` | b505260 |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits | same | `make eco1-checks` | 5e422a8 |
| No control output unknown after reset | none | none | none | `make eco1-checks` | 5e422a8 |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | same | `signoff-eco1`, and with the row boundary case | b505260, 076e084 |
| Mutants caught, all modules and control | at least 85% and 70% | 90% and 100% | same | `signoff-eco1`, and with the row boundary case | b505260, 076e084 |
| Routed netlist equal to the RTL | proved | proved, against the patched RTL | proved | `make eco1-equivalence`, sign-off `equiv` and `rtl` | 147cd9f, b505260 |
| ECO: cells added, moved, resized; nets rerouted | 1, 0, 0; 3 (own goals) | 1, 0, 0; 3 | | `signoff-eco1`, frozen check | b505260 |
| Hand-off views never optimistic | every arc, every corner | 803 arcs at 216 ports, 0 optimistic, at 15 fF and between the loads | 239 to 246 optimistic, no early arc | `make handoff` | 709a736 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS | `signoff-eco1`, `make-signoff-1.1`, `release-1.1` | b505260, 4a400ed |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed, at 23,237 cells (`runs/synth-first.rst`). The planned size
was then corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. No value of the parameter comes near
38,000, and no logic was added to reach a size.

## Status

Closed:

- the interface specification, the reference model and the review table,
  with release 1.1's rule for occluded pixels and its review (rows E1 to E9
  of `doc/design_review.rst`)
- the RTL at full size, frozen, its self-checking testbench (twelve runs),
  coverage and mutants, and the patches of release 1.1 to each, with the
  1.0 testbench seen to fail on the patched RTL and the patched testbench on
  1.0's RTL
- synthesis, the frozen outline, floorplan, power grid, scan, the designed
  clock structure, routing, the ECO stage and GDS of 1.0, with the netlists
  of synthesis, placement and routing proved equal to the RTL
- release 1.1's ECO on 1.0's routed database, its routed netlist proved equal
  to the patched RTL, the frozen check against 1.0's layout, and the
  project's checks on both layouts
- the whole sign-off of both configurations, SIGNOFF PASS
- the hand-off views of release 1.1 (`make handoff`), with stand-alone
  constraints for each mode, late and early timing views compared at every
  arc, the integration notes, and the record of the three manufacturability
  rules (`doc/handoff.rst`)

Open:

- The SRAM figures are estimates on their typical-only view.
- The `rtl` check of sign-off proves 13,904 of 14,570 compare points and
  rests the other 666, partial sums of the distortion unit, on random
  cycles, in both releases.
- The clock-pin slew at tt is 133 ps against sign-off's 150 ps, and the
  tree builder's result moved in a step when its slew aim was tightened
  to 0.20 ns (`runs/clock-designed.rst`).
- Three mutants survive every run, each explained in `tb/README.rst`. No
  drawn mutant fell in the logic that release 1.1 changed, so the evidence
  for the new rule is the cross-failure of the two testbenches.
- The timing views are exact only at their seven loads. Between them the
  tables alone read up to 5.7 ps under the block, which a 10 ps guard on
  every output arc covers, and above 150 fF they are extrapolated. Only
  OpenSTA has read them.
- Global routing of 1.0 ends with 2 tracks of overflow on 2 gcell edges,
  which detailed routing clears.
- The `ID` register reads the same in both releases, and test patterns made
  for 1.0 must be made again for 1.1 (`doc/integration.rst`).

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make eco-sources` | applies the patches of `eco/` to copies of the RTL, model and testbench in `build/eco1/src`, and writes the patched model's cases there |
| `make eco1-gds` | synthesizes the patched RTL, then makes release 1.1's change on 1.0's final routed database, runs the flow's ECO stage and final steps on it and streams the GDS (`runs/eco1.rst`) |
| `make eco1-equivalence`, `make eco1-checks`, `make eco1-through`, `make eco1-picture` | proves the ECO's routed netlist equal to the patched RTL, runs the project's checks on the ECO, reports the paths through the new gate, draws the block and the gate |
| `make handoff` | builds release 1.1's hand-off views from the ECO's layout into `build/handoff` (GDS, abstract LEF, netlist, SPEF, a late and an early Liberty view per corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks and the netlist's scan chains, times each mode's SDC with the netlist and SPEF at every corner against the sign-off slack, and compares every arc of the Liberty views with the block's own timing (`runs/handoff-views.rst`, `runs/handoff-models.rst`) |
| `make checks` | runs the project's own checks on 1.0's layout |
| `make ci` | what CI runs (the README's test command): the sign-off command's lock, design, bench, coverage and mutant checks of 1.0, the ECO's patches applied with no fuzz and its lock, design and bench checks, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check and the floorplan check. The ECO's coverage and mutants run in its whole sign-off under `make signoff`, to keep CI near 20 minutes |
| `make signoff` | rebuilds both releases from a clean checkout to GDS, proves both routed netlists, runs the whole sign-off of `c2d` and of `c2d-eco1` and the project's own checks on both layouts |

Tools needed:

- `signoff`, the sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), with their versions
- OpenROAD-flow-scripts
- OpenSTA (`sta`), which reads the hand-off constraints alone
- Verilator
- Python 3 with NumPy, and `patch`
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model of the arithmetic |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.1's patches, its layout change, goals and design description |
| `tests/cases/` | test inputs that we write |
| `constraints/` | timing constraints, one file per mode |
| `flow/` | layout settings and scripts: floorplan, power grid, placement, clock tree, routing, ECO |
| `signoff/` | sign-off configuration, limits and pending items |
| `tools/` | everything specific to the four tools named in `tools/README.rst` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
