# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block with about 24,000 standard
cells and ten SRAM macros, written in SystemVerilog and laid out with
OpenROAD-flow-scripts and our own floorplan, power grid, clock, spare cell
and repair scripts.

This is release 2.1-90, the 90 MHz speed grade of release 2.1. Its core
clock runs at 11.111 ns where 2.1's runs at 13.333 ns. It has 2.1's
function, registers and `ID` (0xC2D00213), and the outline, die area and
every pin of 2.0, so it drops into the same place in the chip and the chip
tells the grades apart by its part number. The layout is new: synthesized,
placed, clocked and routed at 11.111 ns. What stays open, and what rests on
estimates, is listed under Status.

![c2d layout](runs/layout.png)

The routed grade, 3.13 x 2.09 mm, drawn by `make route-picture`: eight
row-cache SRAMs in two rows, the two occlusion SRAMs in the east, the logic
in the centre band. `runs/spares.png` shows where its 89 spare modules and
the revision tie cells stand.

## What differs from 2.1

- `clk` is 11.111 ns in func and capture. `hclk` stays at 20 ns and scan
  shift at 40 ns. Latency stays 28 cycles, which is 311 ns at 90 MHz.
- `rtl/` holds 2.1's function whole, and synthesis and layout run at the
  new period. 2.1 itself was 2.0's layout changed on metal alone.
- The clock tree builder is given every buffer and inverter size: left to
  itself at 11.111 ns it kept to one buffer family and missed the insertion
  and skew limits (`runs/grade-layout-first.rst`).
- The chip must give `clk` a duty cycle within 45% to 55%, because the
  SRAM read paths have half a period and keep about 1 ns at ss.
- New project checks hold the pins to 2.0's (`make check-pins`) and time
  the tester's switch of `scan_en` on the routed layout (`make
  check-enable`).
- Scan keeps eight chains, now of 590 flops (chains 0 to 5), 591 (chain 6)
  and 522 (chain 7, on `hclk`). The 148 spare flops are in no chain. 2.1's
  test patterns do not apply.
- Releases 2.0 and 2.1 are rebuilt from their own commits by `make
  releases`.

## Targets and results

The figures below come from the grade's first whole sign-off,
`signoff run signoff/c2d-90.toml --record` on commit 5f6a1d7 (whose layout
inputs are those of 8707e49), which gave SIGNOFF PASS for `c2d-90` with 29
checks passed (`runs/signoff-90-first.rst`), and from `make checks` and
`make equivalence-route` on the same build. `make signoff` on a clean
checkout of afbc471 rebuilt that layout byte for byte and gave the same
figures (`runs/make-signoff-90.rst`). The figures of 2.1 come from its own
first whole sign-off and checks (`runs/signoff-2.1-first.rst`). Timing
through the SRAMs, power and IR drop rest on the SRAMs' typical-only view
and are estimates.

| Target | Limit | 2.1-90 | 2.1 | Run (2.1-90) | Commit (2.1-90) |
|---|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, func and capture | at least 0 ns | +0.399 ns | +1.229 ns func, +1.138 ns capture | `signoff-90-first` | 5f6a1d7 |
| Setup slack, shift | at least 0 ns | +8.654 ns | +10.873 ns | `signoff-90-first` | 5f6a1d7 |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.471 ns ss, +0.111 ns ff | +0.451 ns ss, +0.125 ns ff | `signoff-90-first` | 5f6a1d7 |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 (311 ns) | 28 (373 ns) | `signoff-90-first`, workload run | 5f6a1d7 |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-90-first`, workload run | 5f6a1d7 |
| Core clock insertion delay, ss | at most 3.5 ns | 2.97 ns mean (2.94 ns latest, own check) | 2.51 ns (2.63 ns) | `signoff-90-first`, `make checks` | 5f6a1d7 |
| Core clock skew, ss | at most 0.6 ns | 0.43 ns (0.45 ns with SRAM pins and spare flops, own check) | 0.33 ns (0.49 ns) | `signoff-90-first`, `make checks` | 5f6a1d7 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, worst +0.40 ns at the color input, port skew 0.31 ns | met, +1.24 ns, 0.24 ns | `signoff-90-first` | 5f6a1d7 |
| Switch of `scan_en` at 11.111 ns, setup ss and hold ff | at least 0 ns | +1.292 ns and +0.311 ns | not checked | `make checks` (`check-enable`) | 5f6a1d7 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die 6.558 mm2 | 45.10%, 6.558 mm2 (46.38% final) | 45.03%, 6.558 mm2 | `signoff-90-first`, `make checks` | 5f6a1d7 |
| Die area and every pin as 2.0's | equal | equal, 216 pins | equal | `make checks` (`check-pins`) | 5f6a1d7 |
| Static IR drop per rail | at most 36 mV (2%) | 0.90 mV (0.050%), estimate | 0.82 mV, estimate | `signoff-90-first` | 5f6a1d7 |
| Power on the workload | reported | 124.1 mW, estimate | 110.0 mW, estimate | `signoff-90-first` | 5f6a1d7 |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal | the same | `signoff-90-first` (`routing`) | 5f6a1d7 |
| Clock trunk on met3 and met4 | no other layer | 317 trunk nets, longest run off them 2.04 um (pin access) | 2.04 um | `make checks` | 5f6a1d7 |
| Padding beside cells with six or more pins | one site each side | 2,917 cells, 0 short | 3,188 cells, 0 short | `make checks` | 5f6a1d7 |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 of 15,311 shapes on them | 0 of 14,921 | `make checks`, abstract check | 5f6a1d7 |
| DRC, LVS, antennas | clean | clean | clean | `signoff-90-first` | 5f6a1d7 |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits (590 x 6, 591, 522) | 8 chains, 0 wrong bits | `make checks` | 5f6a1d7 |
| No control output unknown after reset | none | none | none | `make checks` | 5f6a1d7 |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | 98.8% and 97.9% | `signoff-90-first` | 5f6a1d7 |
| Mutants caught, all modules and control | at least 85% and 70% | 90% (27 of 30) and 100% (20 of 20) | 90% and 100% | `signoff-90-first` | 5f6a1d7 |
| Routed netlist equal to the RTL, scan held off | proved | proved | proved | `make equivalence-route`, sign-off `equiv` and `rtl` | 5f6a1d7 |
| `ID` revision from four tie cells | value of `METAL_REVISION` | 1, from HI on bit 0 | 1 | `make checks` | 5f6a1d7 |
| Spare modules: reach of every logic cell | at most 200 um placed, reported routed | 148.5 um placed, 149.0 um routed, 89 modules | 146.1 um placed, 183.9 um routed, 85 modules | `make check-floorplan`, `make checks` | 5f6a1d7 |
| Hand-off views never optimistic | every arc, every corner, every mode | 803, 802 and 804 arcs per corner in func, shift and capture, 0 optimistic | the same counts | `make handoff` (`runs/handoff-90.rst`) | 44127f5 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS | `signoff-90-first`; `make-signoff-90`, from a clean checkout | 5f6a1d7; afbc471 |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | `release-90` | afbc471 |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed (`runs/synth-first.rst`). The planned size was then
corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. The grade synthesizes to 24,030 cells
at 11.111 ns, where 2.1's RTL gave 23,013 at 13.333 ns, and the spares come
on top of that after placement. No value of the parameter comes near
38,000, and no logic was added to reach a size.

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 3dc651f | the layout of commit 53f3bf1, signed off | `make release-1.0` |
| 1.1 | 4a400ed | 1.0's layout with one gate added by an all-layer ECO | `make release-1.1` |
| 2.0 | 8b47a0d | a respin of the base layers with spares and a metal revision | `make release-2.0` |
| 2.1 | 6819e22 | 2.0's layout with STATUS bit 2 and metal revision 1, changed on mcon and met1 to met4 alone | `make release-2.1` |
| 2.1-90 | afbc471 | 2.1's function on a new layout at 90 MHz, in 2.0's outline and pins | `make signoff` |

`make releases` clones each earlier release commit under `build/releases`,
runs that commit's own `make signoff` there and compares the routed DEFs
and netlists with the recorded builds (`release/layouts.sha256`). 2.1's
commit builds 2.0's layout and its own change on it, and signs off both.
`runs/releases-rebuilt.rst` records each rebuild. 2.1's ECO scripts and
patches stay at 6819e22, where `make release-2.1` uses them, and
`doc/spare_modules_2.1.rst` keeps its spare table.

## Status

Closed:

- the grade's plan in the specification ("Release 2.1-90, the 90 MHz
  grade"), from the timing of 2.0's layout at 11.111 ns by class
  (`runs/grade-2.0-timing.rst`), and its review (rows G1 to G5 of
  `doc/design_review.rst`)
- the sources: `rtl/` with 2.1's function and the locked 2.1 testbench,
  which passes all 12 runs at 11.111 ns (CI on 2981e79: 8 passed)
- closure at 11.111 ns: the first layout met timing but missed the clock
  limits (3.90 ns, 0.69 ns), the cell list fixed the tree (2.49 to 2.94 ns,
  0.45 ns), and no RTL change was needed (`runs/grade-layout-first.rst`)
- the pins held to 2.0's and the switch of `scan_en` timed, by checks that
  fail on spoiled copies
- the first whole sign-off of `c2d-90`, recorded: SIGNOFF PASS, 29 passed
  (`runs/signoff-90-first.rst`)
- `make signoff` from a clean checkout of afbc471: the layout rebuilt byte
  for byte, the routed netlist proved equal to the RTL, SIGNOFF PASS for
  `c2d-90` with its figures held to the record, and every project check
  passed, in 62 min (`runs/make-signoff-90.rst`)
- the release run of `c2d-90` (`--release`) on that build: SIGNOFF PASS,
  30 passed, with the lock compared (`runs/release-90.rst`); CI on a clean
  clone of 91538e0: 8 passed
- `make handoff` of the grade, every view check passed
  (`runs/handoff-90.rst`)
- `make release-2.0` and `make release-2.1`: both rebuilt byte for byte
  from 8b47a0d and 6819e22 and signed off (`runs/releases-rebuilt.rst`)

Open:

- The SRAM figures, power and IR drop are estimates on the SRAMs'
  typical-only view. The SRAM read paths keep about 1 ns at ss, which the
  chip's duty cycle of `clk` shares (45% to 55% required).
- The clock skew that our own check measures over every sink is 0.45 ns at
  ss, inside the 0.6 ns limit but over the plan's aim of 0.4 ns.
- The clock-pin slew at tt is 138 ps against sign-off's 150 ps.
- On the routed layout the spares' reach is reported, not held (149.0 um).
- The first layout went on to routing with the reset in capture 11% of the
  period short at placement, outside the 5% asked of a placement; the
  repair after the clock tree closed it, and the released layout keeps
  +0.826 ns of recovery there at ss (`runs/signoff-90-first.rst`).
- The grade's review came after its first two layouts, not before them.
- The sign-off's `rtl` check rests 665 of 14,579 compare points, partial
  sums of the distortion unit, on 64 random runs of 20,000 cycles, as in
  2.0; `make equivalence-route` proves the whole routed netlist equal to
  the RTL with `scan_en` held at 0.
- Three mutants survive every run, each explained in `tb/README.rst`.
- The timing views are exact only at their seven loads, and `scan_en` and
  `test_mode` have no arc in any view.
- The testbench is 2.1's and is locked: its weaknesses listed for 2.1
  stand (`runs/bench-rev1.rst`, `runs/bench-rev1-side.rst`), and the
  `same_edge` run's reach at the grade's 9:5 clock ratio is not shown
  (`tb/README.rst`).
- The grade's test patterns must be generated from its netlist; the
  project has no ATPG step.
- The limits file of the grade is the locked one, unchanged; no limit was
  found to misstate the requirements.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block, with the spare modules placed after global placement |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make classes` | counts the failing and near-failing endpoints by class at the slow corner in func and capture, on the placed database or, with `CLASS_SPEF`, a routed one |
| `make handoff` | builds the hand-off views into `build/handoff` (GDS, abstract LEF, netlist, SPEF, late and early Liberty views of every mode and corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks, the netlist's scan chains and spare flops and the committed table of spare modules, times each mode's SDC at every corner against the sign-off slack, and compares every arc of the views with the block's own timing |
| `make checks` | runs the project's own checks on the layout: scan shift through every chain, the four-state run, the clock tree at three corners, the switch of `scan_en`, trunk layers, padding, reserved tracks, utilization, spares and revision, and the pins against 2.0's |
| `make checks-self-test` | sees each of those checks fail on a spoiled copy |
| `make check-floorplan`, `make check-floorplan-self-test` | hold the placed design and the flow's settings to the floorplan, scan, spare and revision targets, and see that check fail on three spoiled copies |
| `make spare-modules`, `make spares-picture` | write the integration notes' table of spare modules and the picture of the spares from the final layout |
| `make check-masks`, `make check-masks-self-test` | compare the GDS layers of `MASKS_AFTER` with the grade's, for a later metal-only change, and see that comparison fail on spoiled copies |
| `make ci` | what CI runs (the README's test command, through `.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the lockstep check against 2.1-90's RTL, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check, the floorplan check and its self-test |
| `make signoff` | rebuilds the grade from a clean checkout to GDS, proves the routed netlist equal to the RTL, runs the whole sign-off of `c2d-90` and the project's own checks |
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
