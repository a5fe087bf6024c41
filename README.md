# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block with about 24,000 standard
cells and ten SRAM macros, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and our own floorplan, power grid, clock, spare cell
and repair scripts.

This is release 2.1-90LP-B, the 90 MHz grade of release 2.1 with its SRAM
port clocks gated, as 2.1-90LP, and two defects of 2.1-90LP mended. Its
core clock runs at 11.111 ns. It has 2.1's registers and `ID`
(0xC2D00213), and the outline, die area and every pin of 2.0, so it drops
into the same place in the chip, and the chip tells the releases apart by
its part number. The layout is new. Its power on the workload is 90.7 mW
(estimate). What stays open, and what rests on estimates, is listed under
Status.

![c2d layout](runs/layout.png)

The routed block, 3.13 x 2.09 mm, drawn by `make route-picture`: eight
row-cache SRAMs in two rows, the two occlusion SRAMs in the east, the logic
in the centre band. `runs/spares.png` shows where its 96 spare modules and
the revision tie cells stand.

## What differs from 2.1-90LP

- After a short `hresetn` that met a load's acknowledge, 2.1-90LP could
  read a commit as done that the core never loaded, or refuse register
  writes with ERROR. The register file now counts the acknowledge, and
  raises a request, only once it has read the acknowledge low on four
  `hclk` edges after the reset, and holds a COMMIT written before then
  (`rtl/c2d_regs.sv`). This needs `clk` faster than `hclk`, as both
  grades are.
- After a frame of an odd number of whole rows, 2.1-90LP lost 640 cycles
  at the next frame. The occlusion table now alternates at a start of
  frame as at every row end (`rtl/c2d_raygen.sv`).
- The bench's `fabric_reset` run sweeps a one-edge `hresetn` across a
  load, with a COMMIT or the whole set first after it, and its `frames`
  run sends frames of 1, 2 and 3 whole rows back to back. Both failed on
  2.1-90LP's RTL (14 of 151 offsets wrong in each sweep, 1,920 edges lost)
  and pass now.
- `make check-lockstep` and `make equivalence-release` compare the RTL
  with 2.1-90's RTL with the two mends applied (`checks/mends.patch`), so
  the SRAM port gates are still shown to change nothing.
- The layout was made again from the same scripts. No ECO or metal change
  was made for the mends, so no ECO script belongs to this release.
- 2.1-90LP's SRAM port clock gates stay as they were: each of the 20 ports
  is clocked only in cycles in which it may be selected, which saves about
  33 mW (`runs/power-analysis.rst`, `runs/power-layout.rst`, and the
  specification's section "Release 2.1-90LP, power recovery").

## Targets and results

The figures below come from the release's first whole sign-off,
`signoff run signoff/c2d-90lp.toml --record` on the layout of
`runs/layout-90lp-b.rst` (inputs of dfacfbc), which gave SIGNOFF PASS for
`c2d-90lp` with 29 checks passed (`runs/signoff-90lp-b-first.rst`), and
from `make equivalence-route` and `make checks` on the same layout
(`runs/layout-90lp-b.rst`). Commit 9911f0e changed only a comment of the
RTL and rebuilt the same netlist, DEF and GDS byte for byte. The figures of
2.1-90LP come from its own first whole sign-off
(`runs/signoff-90lp-first.rst`, commit 320177d). `make signoff` from a
clean checkout of the release commit, c1011db, rebuilt the same layout byte
for byte and gave the same figures (`runs/make-signoff-90lp-b.rst`), as did
the release run (`runs/release-90lp-b.rst`). Timing through the SRAMs,
power and IR drop rest on the SRAMs' typical-only view and are estimates.

| Target | Limit | 2.1-90LP-B | 2.1-90LP | Run (2.1-90LP-B) | Commit (2.1-90LP-B) |
|---|---|---|---|---|---|
| Power on the workload | at most 100 mW | 90.7 mW, estimate | 90.2 mW, estimate | `signoff-90lp-b-first` | dfacfbc |
| Setup slack, ss 1.60 V 100 C, 5% OCV, func and capture | at least 0 ns | +0.458 ns | +0.197 ns | `signoff-90lp-b-first` | dfacfbc |
| Setup slack, shift | at least 0 ns | +9.009 ns | +8.588 ns | `signoff-90lp-b-first` | dfacfbc |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.460 ns ss, +0.107 ns ff | +0.469 ns ss, +0.134 ns ff | `signoff-90lp-b-first` | dfacfbc |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (311 ns) | 28 (311 ns) | `signoff-90lp-b-first`, workload run | dfacfbc |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-90lp-b-first`, workload run | dfacfbc |
| Core clock insertion delay, ss | at most 3.5 ns | 3.06 ns mean (2.99 ns latest, own check without derate) | 2.68 ns (2.77 ns) | `signoff-90lp-b-first`, `make checks` | dfacfbc, bcacc65 |
| Core clock skew, ss | at most 0.6 ns | 0.44 ns (0.40 ns over every sink, own check) | 0.36 ns (0.43 ns) | `signoff-90lp-b-first`, `make checks` | dfacfbc, bcacc65 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, worst +0.46 ns at the color input, port skew 0.31 ns | met, +0.20 ns, 0.24 ns | `signoff-90lp-b-first` | dfacfbc |
| Switch of `scan_en` at 11.111 ns, setup ss and hold ff | at least 0 ns | +0.748 ns and +0.346 ns | +0.770 ns and +0.358 ns | `make checks` (`check-enable`) | bcacc65 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die 6.558 mm2 | 45.11%, 6.558 mm2 (46.39% final) | 45.11% (46.36%) | `signoff-90lp-b-first`, `make checks` | dfacfbc |
| Die area and every pin as 2.0's | equal | equal, 216 pins | equal | `make checks` (`check-pins`) | bcacc65 |
| Static IR drop per rail | at most 36 mV (2%) | 0.88 mV (0.049%), estimate | 0.56 mV, estimate | `signoff-90lp-b-first` | dfacfbc |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | the same | `signoff-90lp-b-first` (`routing`) | dfacfbc |
| Clock trunk on met3 and met4 | no other layer | 233 trunk nets, longest run off them 1.87 um (pin access) | 1.53 um | `make checks` | bcacc65 |
| Padding beside cells with six or more pins | one site each side | 2,561 cells, 0 short | 2,913, 0 short | `make checks` | bcacc65 |
| Empty met4 tracks over the standard cells | one in four | 0 of 16,736 shapes on them | 0 of 16,219 | `make checks` | bcacc65 |
| DRC, LVS, antennas | clean | clean | clean | `signoff-90lp-b-first` | dfacfbc |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits (590 x 6, 591, 526) | 8 chains (590 x 6, 591, 522) | `make checks` | bcacc65 |
| Coverage, lines and branches | at least 90% | 98.9% and 98.0% | 98.8% and 97.9% | `signoff-90lp-b-first` | dfacfbc |
| Mutants caught, all modules and control | at least 85% and 70% | 90% (27 of 30) and 100% (20 of 20) | the same | `signoff-90lp-b-first` | dfacfbc |
| Routed netlist equal to the RTL, scan held off | proved | proved | proved | `make equivalence-route`, sign-off `equiv` and `rtl` | bcacc65, dfacfbc |
| RTL equal to 2.1-90's with the two mends | proved or compared on every bench run | lockstep 12 of 12 runs, 0 differences; proof EQUIVALENT | against 2.1-90's RTL alone | `make check-lockstep`, `make equivalence-release` | b42204a |
| Spare modules: reach of every logic cell | at most 200 um placed, reported routed | 137.9 um placed, 484.7 um routed, 96 modules | 147.3 um placed, 389.2 um routed | `flow/check_floorplan.py`, `make checks` | bcacc65 |
| Hand-off views never optimistic | every arc, every corner, every mode | 803, 802 and 804 arcs, 0 optimistic; constraint check within 2 ps of sign-off | the same counts | `make handoff` (`runs/handoff-90lp-b.rst`) | c186ec9 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | `signoff-90lp-b-first` | dfacfbc |
| `make signoff` from a clean checkout, and the release run | SIGNOFF PASS | SIGNOFF PASS, 30 passed, every project check passed, layout byte for byte; release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed, both | `make-signoff-90lp-b`, `release-90lp-b` | c1011db |

Power on the workload by component, in mW, split by
`checks/power_breakdown.py` from each sign-off's power report (estimates):

| Component | 2.1-90LP-B | 2.1-90LP |
|---|---|---|
| SRAM allowance of the limits, per macro | 44.00 | 44.00 |
| SRAM macros, mostly their clock pins | 13.45 | 13.44 |
| clock tree, root to the clock gates | 1.46 | 1.39 |
| clock tree behind the clock gates | 6.06 | 5.79 |
| SRAM clock branches | 1.26 | 1.26 |
| clock gates, the 20 SRAM port gates included | 0.46 | 0.48 |
| registers | 12.38 | 12.49 |
| logic | 11.62 | 11.39 |
| total | 90.70 | 90.23 |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed (`runs/synth-first.rst`). The planned size was then
corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. 2.1-90LP-B synthesizes to 24,090
standard cells at 11.111 ns (sign-off's `synth_cells`; the synthesis log's
24,100 counts the ten macros too), where 2.1-90LP gave 24,189. The spares
come on top of that after placement. No value of the parameter comes near
38,000, and no logic was added to reach a size.

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 3dc651f | the layout of commit 53f3bf1, signed off | `make release-1.0` |
| 1.1 | 4a400ed | 1.0's layout with one gate added by an all-layer ECO | `make release-1.1` |
| 2.0 | 8b47a0d | a respin of the base layers with spares and a metal revision | `make release-2.0` |
| 2.1 | 6819e22 | 2.0's layout with STATUS bit 2 and metal revision 1, changed on mcon and met1 to met4 alone | `make release-2.1` |
| 2.1-90 | afbc471 | 2.1's function on a new layout at 90 MHz, in 2.0's outline and pins | `make release-2.1-90` |
| 2.1-90LP | 66fcfd2 | 2.1-90 with its SRAM port clocks gated, a new layout in the same outline and pins, 90.2 mW (estimate) | `make release-2.1-90LP` |
| 2.1-90LP-B | c1011db | 2.1-90LP with two defects mended, a new layout in the same outline and pins, 90.7 mW (estimate) | `make signoff` |

`make releases` clones each earlier release commit under `build/releases`,
runs that commit's own `make signoff` there and compares the routed DEFs
and netlists with the recorded builds (`release/layouts.sha256`). 2.1's
commit builds 2.0's layout and its own change on it, and signs off both.
`runs/releases-rebuilt.rst` records each rebuild: 2.0, 2.1 and 2.1-90 came
back byte for byte and signed off once more for 2.1-90LP. For 2.1-90LP-B,
`make release-2.1-90LP` rebuilt 2.1-90LP byte for byte and its sign-off
gave SIGNOFF PASS; that commit's project checks had not finished when the
record was written. 2.1's ECO scripts and patches stay at 6819e22, where `make
release-2.1` uses them, and `doc/spare_modules_2.1.rst` keeps its spare
table.

## Status

Closed:

- the two mends in the RTL, each with a bench test that failed on
  2.1-90LP's RTL and passes now; the lockstep run against 2.1-90's RTL
  with the mends (12 of 12 runs, 0 mismatches) and the release
  equivalence proof (EQUIVALENT)
- the review of the mends (rows B1 and B2 of `doc/design_review.rst`): no
  fault in the mends, two statements of the interface corrected
- the interface specification's nine points that a reader had to guess,
  each read in the RTL and seen in a directed simulation
- the layout, with every project check passing (`runs/layout-90lp-b.rst`)
- the first whole sign-off of `c2d-90lp` on it, recorded: SIGNOFF PASS, 29
  passed, 90.70 mW on the workload against the goal of 100 mW
  (`runs/signoff-90lp-b-first.rst`)
- `make handoff`, every view check passed (`runs/handoff-90lp-b.rst`)
- `make signoff` from a clean checkout of c1011db: the layout rebuilt byte
  for byte, SIGNOFF PASS with 30 checks passed and every project check
  passed (`runs/make-signoff-90lp-b.rst`); the release run (`--release`):
  SIGNOFF PASS, 30 passed (`runs/release-90lp-b.rst`); CI on a clean clone
  of c1011db: 9 passed, in 35.5 min
- `make release-2.1-90LP`: 2.1-90LP rebuilt byte for byte from 66fcfd2,
  SIGNOFF PASS with 29 passed and every project check passed, exit status
  0 (`runs/releases-rebuilt.rst`)
- CI in 18.5 min on a clean clone, under the aim of 20 min, with its
  three independent streams side by side (`runs/ci-streams.rst`)
- `make checks-self-test`: every check failed on its spoiled copy,
  including a second fault of the release equivalence that the proof
  refutes with a counterexample (`runs/checks-self-test-90lp-b.rst`)

Open:

- Review row B1: a clear of an occlusion table that is asked for again on
  its last word runs 1,024 more cycles, so the first pixel after a cut row
  can wait up to about 1,000 cycles where the bound is 640 - n. Only rows
  of pixels that do not use the store can reach it, and the outputs are
  not affected. The interface gives the case, and the RTL is left as it is.
- The SRAM figures, power and IR drop are estimates on the SRAMs'
  typical-only view, and the power saving rests on that view's charge at
  every clock edge.
- The mend of the commit handshake holds only while `clk` runs faster than
  `hclk` (the integration notes require it).
- The mean clock insertion moved 0.38 ns later than 2.1-90LP's, so a chip
  balanced to 2.1-90LP must balance its neighbours again.
- On the routed layout the spares' reach is reported, not held: three
  cells moved after placement lie beyond 200 um, the farthest 484.7 um.
- The sign-off's `rtl` check rests 665 of 14,611 compare points, partial
  sums of the distortion unit, on 64 random runs of 20,000 cycles; `make
  equivalence-route` proves the whole routed netlist equal to the RTL with
  `scan_en` held at 0.
- Three mutants survive every run, each explained in `tb/README.rst`.
- The timing views are exact only at their seven loads, and `scan_en` and
  `test_mode` have no arc in any view.
- The equivalence-release self-test's first planted fault, a read of the
  even banks on a row's last word, ends undecided (exit 2), which the check
  counts as a failure; only its second fault, an inverted color bit, is
  refuted with a counterexample.
- Test patterns must be generated from this netlist; the project has no
  ATPG step.
- The limits files are the locked ones, unchanged; no limit was found to
  misstate the requirements. `c2d-tall`'s limits are in `signoff/` for a
  later derivative, which is not built.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block, with the spare modules placed after global placement |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make classes` | counts the failing and near-failing endpoints by class at the slow corner in func and capture, on the placed database or, with `CLASS_SPEF`, a routed one |
| `make handoff` | builds the hand-off views into `build/handoff` (GDS, abstract LEF, netlist, SPEF, late and early Liberty views of every mode and corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks, the netlist's scan chains and spare flops and the committed table of spare modules, times each mode's SDC at every corner against the sign-off slack, and compares every arc of the views with the block's own timing |
| `make checks` | runs the project's own checks on the layout: scan shift through every chain, the four-state run, the clock tree at three corners, the switch of `scan_en`, trunk layers, padding, reserved tracks, utilization, spares and revision, the pins against 2.0's, the lockstep run beside 2.1-90's RTL with the two mends, the proof that the RTL with its SRAM port gates open equals that RTL, and the proof of the 20 port enables |
| `make checks-self-test` | sees each of those checks fail on a spoiled copy |
| `make check-floorplan`, `make check-floorplan-self-test` | hold the placed design and the flow's settings to the floorplan, scan, spare and revision targets, and see that check fail on three spoiled copies |
| `make spare-modules`, `make spares-picture` | write the integration notes' table of spare modules and the picture of the spares from the final layout |
| `make check-masks`, `make check-masks-self-test` | compare the GDS layers of `MASKS_AFTER` with the grade's, for a later metal-only change, and see that comparison fail on spoiled copies |
| `make ci` | what CI runs (the README's test command, through `.ci/run`), in three streams side by side: the sign-off command's lock, design, bench, coverage and mutant checks; the lockstep check against 2.1-90's RTL with the two mends; synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check, the floorplan check and its self-test |
| `make signoff` | rebuilds the grade from a clean checkout to GDS, proves the routed netlist equal to the RTL, runs the whole sign-off of `c2d-90lp` and the project's own checks |
| `make releases` (2.0, 2.1, 2.1-90 and 2.1-90LP), `make release-1.0` to `make release-2.1-90LP` | rebuild the earlier releases from their release commits and run each commit's `make signoff` (`runs/releases-rebuilt.rst`) |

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
