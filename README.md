# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block with about 24,000 standard
cells and ten SRAM macros, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and our own floorplan, power grid, clock, spare cell
and repair scripts.

This is release 2.1-90LP, the 90 MHz grade of release 2.1 with its SRAM
port clocks gated. Its core clock runs at 11.111 ns, and it has 2.1's
function, registers and `ID` (0xC2D00213), and the outline, die area and
every pin of 2.0, so it drops into the same place in the chip and the chip
tells the releases apart by its part number. The layout is new. Its power
on the workload is 90.2 mW against 2.1-90's 124.1 mW (estimates). What
stays open, and what rests on estimates, is listed under Status.

![c2d layout](runs/layout.png)

The routed block, 3.13 x 2.09 mm, drawn by `make route-picture`: eight
row-cache SRAMs in two rows, the two occlusion SRAMs in the east, the logic
in the centre band. `runs/spares.png` shows where its 96 spare modules and
the revision tie cells stand.

## What differs from 2.1-90

- Each of the 20 SRAM ports has its own clock gate, enabled only in the
  cycles in which the port may be selected (`rtl/c2d_sram_512x32.sv`,
  `rtl/c2d_sram_1024x8.sv`). The SRAMs' view charges its clock-pin energy
  at every edge, selected or not, so this saves 33.4 mW of the macros'
  46.8 mW (`runs/power-analysis.rst`, `runs/power-layout.rst`).
- Every output and every AHB register is 2.1-90's in every cycle, and the
  latency stays 28 cycles: `make check-lockstep` runs 2.1-90's RTL beside
  the new one on every bench run and compares every output port, and `make
  equivalence-release` proves the two equal with the port gates open.
- The clock tree places each port gate beside its SRAM pin and balances the
  SRAM branches through the gates (`flow/clock_tree.tcl`,
  `flow/clock_macros.tcl`).
- In shift every SRAM port clock runs. In capture a port's clock runs only
  where the scanned state enables it (`doc/integration.rst`, Test).
- The specification's section "Release 2.1-90LP, power recovery" gives the
  plan, and rows P1 to P5 of `doc/design_review.rst` its review.

## Targets and results

The figures below come from the release's first whole sign-off,
`signoff run signoff/c2d-90lp.toml --record` on commit 320177d (whose
layout inputs are those of 118d0a3), which gave SIGNOFF PASS for
`c2d-90lp` with 29 checks passed (`runs/signoff-90lp-first.rst`), and from
`make equivalence-route` on the same build and `make checks` on the same
layout (`runs/power-layout.rst`, run 4). The figures of 2.1-90 come from
its own first whole sign-off (`runs/signoff-90-first.rst`, commit
5f6a1d7). `make signoff` from a clean checkout of the release commit,
66fcfd2, rebuilt the same layout byte for byte and gave the same figures
(`runs/make-signoff-90lp.rst`), as did the release run
(`runs/release-90lp.rst`). Timing through the SRAMs, power and IR drop rest
on the SRAMs' typical-only view and are estimates.

| Target | Limit | 2.1-90LP | 2.1-90 | Run (2.1-90LP) | Commit (2.1-90LP) |
|---|---|---|---|---|---|
| Power on the workload | at most 100 mW | 90.2 mW, estimate | 124.1 mW, estimate | `signoff-90lp-first` | 320177d |
| Setup slack, ss 1.60 V 100 C, 5% OCV, func and capture | at least 0 ns | +0.197 ns | +0.399 ns | `signoff-90lp-first` | 320177d |
| Setup slack, shift | at least 0 ns | +8.588 ns | +8.654 ns | `signoff-90lp-first` | 320177d |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.469 ns ss, +0.134 ns ff | +0.471 ns ss, +0.111 ns ff | `signoff-90lp-first` | 320177d |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (311 ns) | 28 (311 ns) | `signoff-90lp-first`, workload run | 320177d |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-90lp-first`, workload run | 320177d |
| Core clock insertion delay, ss | at most 3.5 ns | 2.68 ns mean (2.77 ns latest with SRAM pins, own check) | 2.97 ns (2.94 ns) | `signoff-90lp-first`, `make checks` | 320177d, 118d0a3 |
| Core clock skew, ss | at most 0.6 ns | 0.36 ns (0.43 ns over every sink, own check) | 0.43 ns (0.45 ns) | `signoff-90lp-first`, `make checks` | 320177d, 118d0a3 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, worst +0.20 ns at the color input, port skew 0.24 ns | met, +0.40 ns, 0.31 ns | `signoff-90lp-first` | 320177d |
| Switch of `scan_en` at 11.111 ns, setup ss and hold ff | at least 0 ns | +0.770 ns and +0.358 ns | +1.292 ns and +0.311 ns | `make checks` (`check-enable`) | 118d0a3 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die 6.558 mm2 | 45.11%, 6.558 mm2 (46.36% final) | 45.10% (46.38%) | `signoff-90lp-first`, `make checks` | 320177d |
| Die area and every pin as 2.0's | equal | equal, 216 pins | equal | `make checks` (`check-pins`) | 118d0a3 |
| Static IR drop per rail | at most 36 mV (2%) | 0.56 mV (0.031%), estimate | 0.90 mV, estimate | `signoff-90lp-first` | 320177d |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | the same | `signoff-90lp-first` (`routing`) | 320177d |
| Clock trunk on met3 and met4 | no other layer | 320 trunk nets, longest run off them 1.53 um (pin access) | 2.04 um | `make checks` | 118d0a3 |
| Padding beside cells with six or more pins | one site each side | 2,913 cells, 0 short | 2,917, 0 short | `make checks` | 118d0a3 |
| Empty met4 tracks over the standard cells | one in four | 0 of 16,219 shapes on them | 0 of 15,311 | `make checks` | 118d0a3 |
| DRC, LVS, antennas | clean | clean | clean | `signoff-90lp-first` | 320177d |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits (590 x 6, 591, 522) | the same | `make checks` | 118d0a3 |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | 98.8% and 97.9% | `signoff-90lp-first` | 320177d |
| Mutants caught, all modules and control | at least 85% and 70% | 90% (27 of 30) and 100% (20 of 20) | the same | `signoff-90lp-first` | 320177d |
| Routed netlist equal to the RTL, scan held off | proved | proved | proved | `make equivalence-route`, sign-off `equiv` and `rtl` | 320177d |
| New RTL equal to 2.1-90's in every cycle | proved or compared on every bench run | lockstep 12 of 12 runs, 0 differences; proof EQUIVALENT | not applicable | `make check-lockstep`, `make equivalence-release` | 160564f |
| Spare modules: reach of every logic cell | at most 200 um placed, reported routed | 147.3 um placed, 389.2 um routed, 96 modules | 148.5 um, 149.0 um, 89 | `make check-floorplan`, `make checks` | 118d0a3 |
| Hand-off views never optimistic | every arc, every corner, every mode | 803, 802 and 804 arcs, 0 optimistic | the same counts | `make handoff` (`runs/handoff-90lp.rst`) | 320177d |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS | `signoff-90lp-first` | 320177d |
| `make signoff` from a clean checkout, and the release run | SIGNOFF PASS | SIGNOFF PASS, 30 passed, every project check passed; release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 and 30 passed | `make-signoff-90lp`, `release-90lp` | 66fcfd2 |

Power on the workload by component, in mW, split by
`checks/power_breakdown.py` from each sign-off's power report (estimates):

| Component | 2.1-90LP | 2.1-90 |
|---|---|---|
| SRAM allowance of the limits, per macro | 44.00 | 44.00 |
| SRAM macros, mostly their clock pins | 13.44 | 46.81 |
| clock tree, root to the clock gates | 1.39 | 1.32 |
| clock tree behind the clock gates | 5.79 | 6.26 |
| SRAM clock branches | 1.26 | 1.38 |
| clock gates, the 20 SRAM port gates included | 0.48 | 0.38 |
| registers | 12.49 | 12.47 |
| logic | 11.39 | 11.46 |
| total | 90.23 | 124.09 |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed (`runs/synth-first.rst`). The planned size was then
corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. 2.1-90LP synthesizes to 24,189 standard
cells at 11.111 ns (sign-off's `synth_cells`; the synthesis log's 24,199
counts the ten macros too, and sign-off's size check, 24,175, leaves out
8 buffers and 6 ties), where 2.1-90 gave 24,020 (24,030 with the macros).
The spares come on top of that after placement. No value of the parameter
comes near 38,000, and no logic was added to reach a size.

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 3dc651f | the layout of commit 53f3bf1, signed off | `make release-1.0` |
| 1.1 | 4a400ed | 1.0's layout with one gate added by an all-layer ECO | `make release-1.1` |
| 2.0 | 8b47a0d | a respin of the base layers with spares and a metal revision | `make release-2.0` |
| 2.1 | 6819e22 | 2.0's layout with STATUS bit 2 and metal revision 1, changed on mcon and met1 to met4 alone | `make release-2.1` |
| 2.1-90 | afbc471 | 2.1's function on a new layout at 90 MHz, in 2.0's outline and pins | `make release-2.1-90` |
| 2.1-90LP | 66fcfd2 | 2.1-90 with its SRAM port clocks gated, a new layout in the same outline and pins, 90.2 mW (estimate) | `make signoff` |

`make releases` clones each earlier release commit under `build/releases`,
runs that commit's own `make signoff` there and compares the routed DEFs
and netlists with the recorded builds (`release/layouts.sha256`). 2.1's
commit builds 2.0's layout and its own change on it, and signs off both.
`runs/releases-rebuilt.rst` records each rebuild: 2.0, 2.1 and 2.1-90 came back byte for byte and signed off once more for 2.1-90LP. 2.1's ECO scripts and
patches stay at 6819e22, where `make release-2.1` uses them, and
`doc/spare_modules_2.1.rst` keeps its spare table.

## Status

Closed:

- the analysis of 2.1-90's power (`runs/power-analysis.rst`), the plan in
  the specification ("Release 2.1-90LP, power recovery") and its review
  before the first layout (rows P1 to P5 of `doc/design_review.rst`)
- the SRAM port clock gates in the RTL, compared with 2.1-90's RTL in every
  cycle on every bench run (`make check-lockstep`, seen to fail on a planted
  fault) and proved equal to it with the gates open (`make
  equivalence-release`); the locked bench passes all 12 runs at 11.111 ns
- the layout: four runs from one placement, the last with every project
  check passing (`runs/power-layout.rst`)
- the first whole sign-off of `c2d-90lp`, recorded: SIGNOFF PASS, 29
  passed, 90.23 mW on the workload against the goal of 100 mW
  (`runs/signoff-90lp-first.rst`)
- `make handoff` of 2.1-90LP, every view check passed
  (`runs/handoff-90lp.rst`)
- `make signoff` from a clean checkout of 66fcfd2: the layout rebuilt byte
  for byte, SIGNOFF PASS with 30 checks passed and every project check
  passed (`runs/make-signoff-90lp.rst`); the release run (`--release`):
  SIGNOFF PASS, 30 passed (`runs/release-90lp.rst`); CI on a clean clone
  of 66fcfd2: 9 passed
- `make releases`: 2.0, 2.1 and 2.1-90 rebuilt byte for byte from 8b47a0d,
  6819e22 and afbc471 and signed off (`runs/releases-rebuilt.rst`)

Open:

- The SRAM figures, power and IR drop are estimates on the SRAMs'
  typical-only view, and the power saving rests on that view's charge at
  every clock edge. The SRAM read paths keep about 1 ns at ss, which the
  chip's duty cycle of `clk` shares (45% to 55% required).
- Setup at ss keeps +0.197 ns, at the color input into the write stage's
  address register, 0.2 ns less than 2.1-90's.
- The clock skew that our own check measures over every sink is 0.431 ns at
  ss, inside the 0.6 ns limit but over the plan's aim of 0.4 ns.
- The clock-pin slew at tt is 141.5 ps against sign-off's 150 ps.
- On the routed layout the spares' reach is reported, not held: three
  cells moved after placement lie beyond 200 um, the farthest 389.2 um.
- On the planted fault of its self-test, the proof of `make
  equivalence-release` ends undecided (exit 2), which the check counts as a
  failure; the fault is not refuted with a counterexample.
- A trial ECO on run 3's clock trunk was not kept (`runs/power-layout.rst`).
- The sign-off's `rtl` check rests 665 of 14,599 compare points, partial
  sums of the distortion unit, on 64 random runs of 20,000 cycles, as in
  2.1-90; `make equivalence-route` proves the whole routed netlist equal to
  the RTL with `scan_en` held at 0.
- Three mutants survive every run, each explained in `tb/README.rst`.
- The timing views are exact only at their seven loads, and `scan_en` and
  `test_mode` have no arc in any view.
- The testbench is 2.1's and is locked: its weaknesses listed for 2.1
  stand (`runs/bench-rev1.rst`, `runs/bench-rev1-side.rst`).
- Test patterns must be generated from this netlist; the project has no
  ATPG step.
- The limits file of the release is the locked one, unchanged; no limit was
  found to misstate the requirements.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block, with the spare modules placed after global placement |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make classes` | counts the failing and near-failing endpoints by class at the slow corner in func and capture, on the placed database or, with `CLASS_SPEF`, a routed one |
| `make handoff` | builds the hand-off views into `build/handoff` (GDS, abstract LEF, netlist, SPEF, late and early Liberty views of every mode and corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks, the netlist's scan chains and spare flops and the committed table of spare modules, times each mode's SDC at every corner against the sign-off slack, and compares every arc of the views with the block's own timing |
| `make checks` | runs the project's own checks on the layout: scan shift through every chain, the four-state run, the clock tree at three corners, the switch of `scan_en`, trunk layers, padding, reserved tracks, utilization, spares and revision, the pins against 2.0's, the lockstep run beside 2.1-90's RTL, the proof that the RTL with its SRAM port gates open equals 2.1-90's, and the proof of the 20 port enables |
| `make checks-self-test` | sees each of those checks fail on a spoiled copy |
| `make check-floorplan`, `make check-floorplan-self-test` | hold the placed design and the flow's settings to the floorplan, scan, spare and revision targets, and see that check fail on three spoiled copies |
| `make spare-modules`, `make spares-picture` | write the integration notes' table of spare modules and the picture of the spares from the final layout |
| `make check-masks`, `make check-masks-self-test` | compare the GDS layers of `MASKS_AFTER` with the grade's, for a later metal-only change, and see that comparison fail on spoiled copies |
| `make ci` | what CI runs (the README's test command, through `.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the lockstep check against 2.1-90's RTL, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check, the floorplan check and its self-test |
| `make signoff` | rebuilds the grade from a clean checkout to GDS, proves the routed netlist equal to the RTL, runs the whole sign-off of `c2d-90lp` and the project's own checks |
| `make releases` (2.0, 2.1 and 2.1-90), `make release-1.0` to `make release-2.1-90` | rebuild the earlier releases from their release commits and run each commit's `make signoff` (`runs/releases-rebuilt.rst`) |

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
