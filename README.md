# c2d: color-to-depth registration engine

c2d is the color-to-depth registration engine of a robotics RGB-D camera SoC.
For every depth pixel it finds where that pixel lands in the color image and
returns the bilinearly filtered color there, with an occlusion flag and a
no-color flag. It is one flat sky130hd block at 75 MHz with about 23,000
standard cells and ten SRAM macros, written in SystemVerilog and laid out
with OpenROAD-flow-scripts and our own floorplan, power grid, clock, spare
cell and repair scripts.

This is release 2.1 of the block, a change of release 2.0 made on the metal
layers alone. It adds STATUS bit 2 `COLOR_LATE`, which tells software that
pixels came out without color because the color stream fell behind, and
reads `ID` 0xC2D00213. Every cell of 2.0 stays where it is with its size,
and only mcon, met1 to met4 and their vias differ from 2.0's masks.
`make gds` still builds 2.0, and `make rev1-gds` builds 2.1 from it. What
stays open, and what rests on estimates, is listed under Status.

![c2d layout](runs/layout.png)

The routed block, 3.13 x 2.09 mm, drawn by `make route-picture` from 2.0's
layout, which 2.1 shares but for its metal: eight row-cache SRAMs in two
rows, the two occlusion SRAMs in the east, the logic in the centre band.
`runs/rev1-change.png` shows the metal that 2.1 adds around its three spare
modules (`make rev1-picture`), and `runs/spares.png` where the spare
modules and the revision tie cells stand.

## What changed from 2.0

- STATUS bit 2 `COLOR_LATE` is set when a pixel is returned with
  `no_color` because a needed color row had been evicted, and cleared by a
  core reset and by the load of a committed configuration. It is held on
  `clk` and read through a two-flop synchronizer on `hclk`
  (`doc/interface.rst`, "Late color").
- `ID` reads 0xC2D00213: metal revision 1, from the HI output of bit 0's
  own tie cell.
- The change is an ECO on 2.0's routed database (`eco/metal.tcl`): ten
  spare cells of modules 044, 046 and 048 and one tie cell are connected,
  and 30 nets are routed again on met1 to met4. No cell is added, removed,
  moved or resized. The plan, the nets and their budgets are in the
  specification's "Release 2.1" section, and the run in `runs/eco-rev1.rst`.
- Three spare flops join the scan chains: chain 3 has 591 flops and chain 7
  522, so test patterns are made again.
- rtl/, model/, tb/ and the flow stay 2.0's. The RTL and testbench changes
  are patches in `eco/` that make applies to copies under `build/rev1`.
- The late clock-to-output arcs of the AHB outputs move, by up to 1.05 ns
  at `ahb_hrdata[2]` at ss, within their budget, so the chip is timed with
  2.1's views (`runs/handoff-2.1.rst`).

## Targets and results

Release 2.1 is signed off: its first whole sign-off gave SIGNOFF PASS for
`c2d-rev1` on the ECO layout of commit b2f963c (`runs/signoff-2.1-first.rst`),
with no cell added, removed, moved or resized, and the project's checks
passed on it (`runs/eco-rev1.rst`). `make signoff` from a clean checkout
of commit a0c1ca5 rebuilt both 2.0 and 2.1 byte for byte, gave SIGNOFF
PASS for `c2d` and `c2d-rev1` with the record check, and passed every
project check on both (`runs/make-signoff-2.1.rst`). The sign-off
command's release run of 2.1 then passed on that build at commit 212f232
(`runs/release-2.1.rst`). After commit 6819e22 added frames to 2.1's
testbench, `make signoff` and the release run were both made again on a
fresh clone of it and passed with the same figures. 2.0's figures stand beside, from its
own first sign-off (`runs/signoff-2.0-first.rst`). Timing, power and IR
drop through the SRAMs rest on their typical-only Liberty view, derated by
10%, and are estimates.

| Target | Limit | 2.1 | 2.0 | Run (2.1) | Commit (2.1) |
|---|---|---|---|---|---|
| Setup slack, ss 1.60 V 100 C, 5% OCV, every mode | at least 0 ns | +1.138 ns (capture), +1.229 ns (func) | +1.137 ns, +1.229 ns | `signoff-2.1-first` | 4ddf755, layout of b2f963c |
| Hold slack at ss and ff, every mode | at least 0 ns | +0.451 ns ss, +0.125 ns ff | same | `signoff-2.1-first` | 4ddf755 |
| Slack of every new net, setup ss and hold ff | at least 0 ns | least +1.851 ns and +0.197 ns | no change | `make rev1-timing` (`eco-rev1`) | b2f963c |
| Latency from depth accept to output, no stall | at most 28 cycles | 28 | 28 | `signoff-2.1-first`, workload run | 4ddf755 |
| Throughput over 64 rows of the workload | at least 0.95 pixels per cycle | 0.999 | 0.999 | `signoff-2.1-first`, workload run | 4ddf755 |
| Core clock insertion delay, ss | at most 3.5 ns | 2.51 ns mean (2.63 ns latest, own check) | 2.51 ns (2.63 ns) | `signoff-2.1-first`, `make rev1-checks` | 4ddf755 |
| Core clock skew | at most 0.6 ns | 0.33 ns (0.49 ns with SRAM pins and spare flops, own check) | same | `signoff-2.1-first`, `make rev1-checks` | 4ddf755 |
| Port budgets: depth 5.3 ns, color 6.7 ns, output 6.0 ns, AHB 10 ns | met, port registers near the mean arrival | met, port skew 0.24 ns | met, 0.24 ns | `signoff-2.1-first` | 4ddf755 |
| Rectangle 3 wide by 2 tall at 45% starting utilization | 45%, die at most 6.56 mm2 | 45.03%, 6.558 mm2 (46.25% final) | same | `signoff-2.1-first`, `make rev1-checks` | 4ddf755 |
| Static IR drop per rail | at most 36 mV (2%) | 0.82 mV (0.046%), estimate | 0.82 mV | `signoff-2.1-first` | 4ddf755 |
| Signals on met1 to met4, met5 for supply only | no other layer | met5 carries no signal, and its wires are 2.0's | met5 carries no signal | `signoff-2.1-first` (`routing`, `frozen`) | 4ddf755 |
| Clock trunk on met3 and met4 | no other layer | longest run off them 2.04 um (pin access) | 2.04 um | `make rev1-checks` | b2f963c |
| Padding beside cells with six or more pins | one site each side | 3,188 cells, 0 short | same | `make rev1-checks` | b2f963c |
| Empty met4 tracks over the standard cells | one in four | 848 tracks, 0 of 14,921 shapes on them | 0 of 14,900 | `make rev1-checks`, abstract check | b2f963c |
| DRC, LVS, antennas | clean | clean | clean | `signoff-2.1-first` | 4ddf755 |
| Scan shift through every chain | all chains flush | 8 chains, 0 wrong bits, chain 3 591 and chain 7 522 flops | 8 chains, 590 and 520 | `make rev1-checks` | b2f963c |
| No control output unknown after reset | none | none | none | `make rev1-checks` | b2f963c |
| Coverage, lines and branches | at least 90% | 98.8% and 97.9% | same | `signoff-2.1-first` | 4ddf755 |
| Mutants caught, all modules and control | at least 85% and 70% | 90% and 100%, no new survivor | 90% and 100% | `signoff-2.1-first` | 4ddf755 |
| Routed netlist equal to the RTL, scan held off, spares and ties in place | proved | proved against the patched RTL | proved | `make rev1-equivalence`, sign-off `equiv` and `rtl` | b2f963c; 4ddf755 |
| Metal-only: cells added, removed, moved, resized | 0 each | 0 each | not applicable | `signoff-2.1-first` (`frozen`, `goals`) | 4ddf755 |
| Metal-only: nets rerouted | at most the plan's 30 | 30 | not applicable | `signoff-2.1-first` (`frozen`, `goals`) | 4ddf755 |
| Metal-only: GDS layers that differ from 2.0 | mcon, met1 to met4 and their vias alone | 8: mcon, met1, via, met2, via2, met3, via3, met4 | not applicable | `make rev1-checks` (mask comparison) | b2f963c |
| `ID` revision from four tie cells | value of `METAL_REVISION` | 1, from HI on bit 0 | 0 | `make rev1-checks` | b2f963c |
| Spare modules: reach of every logic cell | at most 200 um placed, reported routed | 183.9 um routed, 10 cells in use | 146.1 um placed, 183.9 um routed | `make rev1-checks` | b2f963c |
| Hand-off views never optimistic | every arc, every corner, every mode | 803, 802 and 804 arcs per corner in func, shift and capture, 0 optimistic | same | `make rev1-handoff` (`runs/handoff-2.1.rst`) | d7a6f11 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff-2.1-first`; `make-signoff-2.1` from a clean checkout | 4ddf755; a0c1ca5 and 6819e22 |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed | `release-2.1` | 212f232; 6819e22 |

The first plan budgeted about 38,000 cells. The first synthesis counted
21,845 at two radial terms, so the block is built with three, the largest
value allowed (`runs/synth-first.rst`). The planned size was then
corrected to about 23,300 cells, and the outline was frozen at
3,133.9 x 2,092.7 um with the RTL. Release 2.0 synthesizes to 22,940
cells and 2.1's patched RTL to 23,013, and the spares come on top of that
after placement. No value of the parameter comes near 38,000, and no logic
was added to reach a size.

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | 3dc651f | the layout of commit 53f3bf1, signed off | `make release-1.0` |
| 1.1 | 4a400ed | 1.0's layout with one gate added by an all-layer ECO | `make release-1.1` |
| 2.0 | 8b47a0d and later | a respin of the base layers with spares and a metal revision | `make signoff` (`make gds`) |
| 2.1 | a0c1ca5 and later | 2.0's layout with STATUS bit 2 and metal revision 1, changed on mcon and met1 to met4 alone | `make signoff` (`make rev1-gds`) |

`make releases` clones each earlier release commit under `build/releases`,
runs that commit's own `make signoff` there and compares the routed DEFs
and netlists with the recorded builds. Both came back byte for byte and
signed off (`runs/releases-rebuilt.rst`). 2.0 and 2.1 are both built and
signed off by `make signoff` on main, 2.1 from 2.0's routed database.

`eco/` holds 2.1's change: the RTL and testbench patches, the script that
makes the change on 2.0's routed database and its make rules. 1.1's ECO
files stay at 1.1's release commit, where `make release-1.1` uses them, and
`doc/eco1.rst` and `runs/eco1.rst` keep the record of that ECO.

## Status

Closed:

- the plan of release 2.1 in the specification, its interface
  specification (STATUS bit 2 and `ID` 0xC2D00213), and its review (rows
  M1 to M5 of `doc/design_review.rst`)
- the RTL patch, and the testbench patch written from the specification,
  with both cross-runs failing on their first errors, coverage and mutants
  at the same bars (`runs/bench-rev1.rst`)
- the metal-only ECO on 2.0's routed database, with 0 cells touched, 30
  nets rerouted, every new net timed, the routed netlist proved equal to
  the patched RTL, and the masks compared with 2.0's (`runs/eco-rev1.rst`)
- the first whole sign-off of 2.1, SIGNOFF PASS, and the project's checks
  on 2.1 (`runs/signoff-2.1-first.rst`)
- `make signoff` of 2.0 and 2.1 from a clean checkout, both layouts
  rebuilt byte for byte, SIGNOFF PASS at both levels and every project
  check passed, in 118 min (`runs/make-signoff-2.1.rst`)
- the sign-off command's release run of 2.1, SIGNOFF PASS with 31 checks
  passed, and `make handoff` of both releases on the same clean build, every
  view check passed (`runs/release-2.1.rst`)
- frames beside the image on evicted rows in 2.1's testbench, which catch
  a fault confined to pixels left of the image that the earlier bench
  passed (`runs/bench-rev1-side.rst`), with `make signoff` (87 min) and the
  release run passed again on commit 6819e22
- the hand-off views of 2.1 (`make rev1-handoff`), with every arc
  compared, and the integration notes of 2.1 (`runs/handoff-2.1.rst`)
- release 2.0 as before: its sign-off, its clean-checkout rebuild and
  release run (`runs/make-signoff-2.0.rst`, `runs/release-2.0.rst`), and
  the rebuild of 1.0 and 1.1 from their commits

Open:

- The SRAM figures are estimates on their typical-only view.
- The `rtl` check of sign-off rests 666 of its compare points, partial
  sums of the distortion unit, on random cycles, as in 2.0.
- The clock-pin slew at tt is 138 ps against sign-off's 150 ps.
- The skew that our own check measures over every sink is 0.49 ns at ss,
  inside the 0.6 ns limit but over the plan's aim of 0.4 ns.
- On the routed layout the spares' reach is reported, not held (183.9 um).
- Three mutants survive every run, each explained in `tb/README.rst`.
- The timing views are exact only at their seven loads, and `scan_en` and
  `test_mode` have no arc in any view.
- In 2.1 the late clock-to-output arcs of 33 AHB outputs are later than
  2.0's, by up to 1.05 ns at `ahb_hrdata[2]`, within their budget; the
  chip must take 2.1's views.
- The testbench reached no pixel of the one case where either value of
  `COLOR_LATE` is allowed (`runs/bench-rev1.rst`). Pixels beside the
  image are checked on evicted rows at one landing point on each side
  (`runs/bench-rev1-side.rst`).
- 2.1's test patterns must be generated again for the new chain lengths;
  the project has no ATPG step.

## Build

| Command | What it does |
|---|---|
| `make` | synthesizes the block into `build/` |
| `make gds` | runs the layout flow to the routed, repaired, filled and streamed block, with the spare modules placed after global placement |
| `make eco` | runs the flow through the ECO stage after routing, which repairs setup, hold, slew, capacitance and fanout on the block's extracted parasitics at every corner, routes the changes and times each mode before and after (`runs/eco-stage.rst`) |
| `make handoff` | builds the hand-off views of 2.0 into `build/handoff` and of 2.1 into `build/rev1/handoff` (GDS, abstract LEF, netlist, SPEF, late and early Liberty views of every mode and corner, one flat SDC per mode that stands alone), checks the abstract's reserved tracks, the netlist's scan chains and spare flops and the committed table of spare modules, times each mode's SDC at every corner against the sign-off slack, and compares every arc of the views with the block's own timing (`runs/handoff-2.0.rst`) |
| `make checks` | runs the project's own checks on the layout |
| `make check-floorplan`, `make check-floorplan-self-test` | hold the placed design and the flow's settings to the floorplan, scan, spare and revision targets, and see that check fail on three spoiled copies |
| `make spare-modules`, `make spares-picture` | write the integration notes' table of spare modules and the picture of the spares from the final layout |
| `make ci` | what CI runs (the README's test command, through `.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks, the 2.1 testbench on the patched RTL, synthesis, the flow through placement, equivalence of the placed netlist to the RTL, the early sign-off check, the floorplan check and its self-test |
| `make signoff` | rebuilds release 2.0 from a clean checkout to GDS and 2.1 from it, proves both routed netlists, runs the whole sign-off of `c2d` and `c2d-rev1` and the project's own checks on each |
| `make rev1-gds`, `make rev1-equivalence` | make 2.1 on 2.0's routed database with `eco/metal.tcl` and stream it, and prove its routed netlist equal to the patched RTL |
| `make rev1-timing`, `make rev1-checks` | time every mode and every changed net of 2.1, and run the project's checks, the mask comparison with 2.0 and the timing on 2.1 |
| `make rev1-handoff`, `make rev1-spare-modules`, `make rev1-picture` | build 2.1's hand-off views into `build/rev1/handoff`, write its spare table, and draw its change |
| `make check-masks`, `make check-masks-self-test` | compare the GDS layers of `MASKS_AFTER` with 2.0's, and see that comparison fail on spoiled copies |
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
| `eco/` | release 2.1: RTL and testbench patches, the metal-only change script, its timing and picture |
| `checks/` | the project's own checks of the layout |
| `handoff/` | the hand-off views and their checks |
| `release/` | the rebuild of earlier releases from their commits |
| `signoff/` | sign-off configuration and limits |
| `tools/` | everything specific to the four tools named in `tools/README.rst` |
| `doc/` | specification, interface, design review, integration notes, hand-off |
| `runs/` | run table and run records |
