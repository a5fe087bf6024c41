# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,000
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock, spare
cell and repair scripts.

This is release 2.0 of the block, a respin of its base layers, the layout
that `make gds` builds at commit 8b47a0d and later. It carries release
1.1's rule for occluded pixels in its RTL, gives the `ID` register a metal
revision set by tie cells, and places 85 spare modules with the logic, so
that the next change can be made on mcon and met1 to met4 alone. What stays
open, and what rests on estimates, is listed under Status.

![c2d layout](runs/layout.png)

The routed block of release 2.0, 3.13 x 2.09 mm, drawn by
`make route-picture`: eight row-cache SRAMs in two rows, the two occlusion
SRAMs in the east, the logic in the centre band. `runs/spares.png` shows
where the spare modules and the revision tie cells stand
(`make spares-picture`).

## What changed from 1.1

- The RTL, model and testbench carry 1.1's rule: an occluded pixel comes
  out with `no_color` set and Y, Cb and Cr zero. 1.1 made it as an ECO on
  1.0's layout, and 2.0 behaves as 1.1 at every port.
- `ID` reads 0xC2D00203, where 1.0 and 1.1 read 0xC2D00103. Bits [11:8]
  give the base release and bits [7:4] a metal revision, each of whose bits
  comes from a tie cell of its own behind the `c2d_tie` wrapper, kept
  through synthesis and layout, so that a metal-only change can set any
  value (`doc/interface.rst`, "Identification").
- 85 spare modules of 16 or 18 cells, 1,506 cells and 0.22% of the core,
  are placed after global placement, fixed, inputs tied, outputs open and
  in no scan chain, with every logic cell of the placed block within
  200 um of one (`doc/spec.rst`, "Release 2.0"; `runs/spares-first.rst`).
  Their 146 flops are resettable and on the clock tree.
- 2.0 is a new placement on the frozen outline. Ports, pins, macros, the
  power grid and the constraints are 1.x's. The scan chains keep their
  count and lengths but not their order, so test patterns are made again.
- The hand-off adds late and early timing views of scan shift and capture
  and a generated table of the spare modules (`runs/handoff-2.0.rst`).

## Targets and results

Release 2.0 is signed off: its first whole sign-off gave SIGNOFF PASS on
the layout of commit 6e4f20c (`runs/signoff-2.0-first.rst`), and the
project's checks passed on it. `make signoff` from a clean checkout of
commit 169e24a rebuilt that layout byte for byte, gave SIGNOFF PASS with
the record check and passed every project check
(`runs/make-signoff-2.0.rst`), and the sign-off command's release run
passed on the same build (`runs/release-2.0.rst`). Release 1.1's figures
stand beside, from its sign-off (`runs/signoff-eco1.rst`). Timing, power and IR drop through the
SRAMs rest on their typical-only Liberty view, derated by 10%, and are
estimates.

| Target | Limit | 2.0 | 1.1 | Run (2.0) | Commit (2.0) |
|---|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, every mode | at least 0 ns | +1.137 ns (capture), +1.229 ns (func) | +0.871 ns | `signoff-2.0-first` | 6e4f20c |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.451 ns ss, +0.125 ns ff | +0.520 ns ss, +0.097 ns ff | `signoff-2.0-first` | 6e4f20c |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 | 28 | `signoff-2.0-first`, workload run | 6e4f20c |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-2.0-first`, workload run | 6e4f20c |
| Core clock insertion delay, ss | at most 3.5 ns | 2.51 ns mean (2.63 ns latest, own check) | 2.58 ns (2.60 ns) | `signoff-2.0-first`, `make checks` | 6e4f20c |
| Core clock skew | at most 0.6 ns | 0.33 ns (0.49 ns with SRAM pins and spare flops, own check) | 0.30 ns (0.31 ns) | `signoff-2.0-first`, `make checks` | 6e4f20c |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, port skew 0.24 ns | met, 0.18 ns | `signoff-2.0-first` | 6e4f20c |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die at most 6.56 mm2 | 45.03%, 6.558 mm2 (46.25% final) | 45.05% (46.01%) | `signoff-2.0-first`, `make checks` | 6e4f20c |
| Static IR drop per rail | at most 36 mV (2%) | 0.82 mV (0.046%), estimate | 0.82 mV | `signoff-2.0-first` | 6e4f20c |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | same | `signoff-2.0-first` | 6e4f20c |
| Clock trunk on met3 and met4 | no other layer | longest run off them 2.04 um (pin access) | 2.21 um | `make checks` | 6e4f20c |
| Padding beside cells with six or more pins | one site each side | 3,188 cells, 0 short | 3,050 cells, 0 short | `make checks` | 6e4f20c |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 of 14,900 shapes on them | 0 of 14,733 | `make checks`, abstract check | 6e4f20c |
| DRC, LVS, antennas | clean | clean | clean | `signoff-2.0-first` | 6e4f20c |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits | same | `make checks` | 6e4f20c |
| No control output unknown after reset | none | none | none | `make checks` | 6e4f20c |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | same | `signoff-2.0-first` | 6e4f20c |
| Mutants caught, all modules and control | at least 85% and 70% | 90% and 100% | same | `signoff-2.0-first` | 6e4f20c |
| Routed netlist equal to the RTL, scan held off, spares and ties in place | proved | proved | proved | `make-signoff-2.0` (`make equivalence-route`), sign-off `equiv` and `rtl` | 169e24a, layout of 6e4f20c |
| Spare modules: reach of every placed logic cell | at most 200 um | 146.1 um, 85 modules | no spares | `make check-floorplan` | 6e4f20c |
| `ID` revision from four tie cells | value of `METAL_REVISION` | 0, from LO on all four | no field | `make check-floorplan`, `make checks` | 6e4f20c |
| Hand-off views never optimistic | every arc, every corner, every mode | 803, 802 and 804 arcs per corner in func, shift and capture, 0 optimistic | 803 arcs, func only | `make handoff` (`runs/handoff-2.0.rst`) | 6e4f20c |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff-2.0-first`; `make-signoff-2.0` and `release-2.0` from a clean checkout | 6e4f20c; 169e24a |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed (`runs/synth-first.rst`). The planned size was then
corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. Release 2.0 synthesizes to 22,940
cells, and its spares come on top of that after placement. No value of the
parameter comes near 38,000, and no logic was added to reach a size.

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 3dc651f | the layout of commit 53f3bf1, signed off | `make release-1.0` |
| 1.1 | 4a400ed | 1.0's layout with one gate added by an all-layer ECO | `make release-1.1` |
| 2.0 | 8b47a0d and later | a respin of the base layers with spares and a metal revision | `make signoff` |

`make releases` clones each earlier release commit under `build/releases`,
runs that commit's own `make signoff` there and compares the routed DEFs
and netlists with the recorded builds. Both came back byte for byte and
signed off (`runs/releases-rebuilt.rst`).

None of `eco/` and no `signoff/c2d-eco1.toml` stays on main. Their patches
are part of 2.0's RTL, model and testbench, so applied again they would
fail, and 1.1's ECO starts from 1.0's layout, which main no longer builds.
They stay at 1.1's release commit, where `make release-1.1` uses them.
`doc/eco1.rst` and `runs/eco1.rst` keep the record of that ECO.

## Status

Closed:

- the interface specification with release 2.0's `ID`, the plan of the
  release in the specification, and its review (rows V1 to V5 of
  `doc/design_review.rst`)
- the RTL with 1.1's rule and the revision field, the self-checking
  testbench (twelve runs) with the `ID` checked field by field and seen to
  fail on 1.x's value, coverage and mutants
- synthesis, the frozen outline, floorplan, power grid, scan, the designed
  clock structure, the spare modules and revision ties, routing, the ECO
  stage and GDS, with the routed netlist proved equal to the RTL
- the floorplan check in CI holding the spares and the revision ties, seen
  to fail without them
- the whole sign-off of release 2.0, SIGNOFF PASS, and the project's checks
- `make signoff` of release 2.0 from a clean checkout, with the layout
  rebuilt byte for byte, and the release run, both SIGNOFF PASS
- the rebuild of releases 1.0 and 1.1 from their commits
- the hand-off views of release 2.0 (`make handoff`), with timing views of
  every mode compared at every arc, built again on the clean checkout
  (`runs/release-2.0.rst`)

Open:

- The SRAM figures are estimates on their typical-only view.
- The `rtl` check of sign-off proves 13,904 of 14,570 compare points and
  rests the other 666, partial sums of the distortion unit, on random
  cycles, as in 1.x.
- The clock-pin slew at tt is 138 ps against sign-off's 150 ps.
- The skew that our own check measures over every sink is 0.49 ns at ss,
  inside the 0.6 ns limit but over the plan's aim of 0.4 ns. Its earliest
  sink is a spare flop among the west input registers.
- On the routed layout the spares' reach is reported, not held, since
  repair moves cells after placement (183.9 um on 2.0, but an earlier
  layout had a cell 722.7 um away).
- Three mutants survive every run, each explained in `tb/README.rst`.
- The timing views are exact only at their seven loads, extrapolated above
  150 fF, and read only by OpenSTA. `scan_en` and `test_mode` have no arc
  in any view, since every mode holds them constant.
- The base-layer comparison that a metal-only change needs is planned for
  that change's own sign-off and does not exist yet.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block, with the spare modules placed after global placement |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make handoff` | builds the hand-off views into `build/handoff` (GDS, abstract LEF, netlist, SPEF, late and early Liberty views of every mode and corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks, the netlist's scan chains and spare flops and the committed table of spare modules, times each mode's SDC at every corner against the sign-off slack, and compares every arc of the views with the block's own timing (`runs/handoff-2.0.rst`) |
| `make checks` | runs the project's own checks on the layout |
| `make check-floorplan`, `make check-floorplan-self-test` | hold the placed design and the flow's settings to the floorplan, scan, spare and revision targets, and see that check fail on three spoiled copies |
| `make spare-modules`, `make spares-picture` | write the integration notes' table of spare modules and the picture of the spares from the final layout |
| `make ci` | what CI runs (the README's test command, through `.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check, the floorplan check and its self-test |
| `make signoff` | rebuilds release 2.0 from a clean checkout to GDS, proves the routed netlist, runs the whole sign-off of `c2d` and the project's own checks |
| `make releases`, `make release-1.0`, `make release-1.1` | rebuild the earlier releases from their release commits and run each commit's `make signoff` (`runs/releases-rebuilt.rst`) |

Tools needed:

- `signoff`, the sign-off command, configured in `signoff/`
- the synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), with their versions
- OpenROAD-flow-scripts
- OpenSTA (`sta`), which reads the hand-off constraints alone
- Verilator
- Python 3, with NumPy for the reference model's case writer, and git
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model of the arithmetic |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test inputs that we write |
| `constraints/` | timing constraints, one file per mode |
| `flow/` | layout settings and scripts: floorplan, power grid, placement, spare modules, clock tree, routing, ECO |
| `checks/` | the project's own checks of the layout |
| `handoff/` | the hand-off views and their checks |
| `release/` | the rebuild of earlier releases from their commits |
| `signoff/` | sign-off configuration and limits |
| `tools/` | everything specific to the four tools named in `tools/README.rst` |
| `doc/` | specification, interface, design review, integration notes, hand-off |
| `runs/` | run table and run records |
