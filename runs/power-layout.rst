Layouts of 2.1-90LP, gated SRAM port clocks
===========================================

The RTL of 45c74d2 gates each SRAM port's clock. Synthesis gave 24,189
standard cells and the ten macros (24,199 in the synthesis log, which
counts the macros), 169 more than 2.1-90's netlist, and was proved equal
to the RTL. Every run below used 8 threads and ran from synthesis through
GDS in under 2 min after placement.

First placement
---------------

Placement (commit d85ee93, whose placement inputs are those of 45c74d2)
had no stage moved and no setting changed from 2.1-90. Setup at ss on the
placement's estimates, by class of endpoint (``make classes``):

======================= ======= ========= ========= ========================================
Class                   Failing Worst ns  TNS ns    Worst path
======================= ======= ========= ========= ========================================
from port color_in      2       -0.435    -0.759    ``color_in_sof`` to ``u_row_cache.write_address[7]``
from port out           0       +0.989              ``out_ready`` to ``u_row_cache.u_out.out_data[25]``
u_distort to u_distort  0       +0.686              ``u_distort.scale[10]`` to ``u_distort.u_high[29]``
u_project to u_distort  0       +0.597              ``u_project.persp_du[19]`` to ``u_distort.cross_sum[20]``
core reset (capture)    0       +0.635              ``rst_n`` to ``spare_085_flop_1/RESET_B``
======================= ======= ========= ========= ========================================

The worst endpoint is 3.9% of the period short, inside the 5% that a
layout needs before it goes on, and of the same class as 2.1-90's first
placement (-0.484 ns at the color inputs), which the repair after the tree
closed. The flow gives no workload power at placement. On the analysis of
2.1-90 the gated ports should save 33.5 mW (``runs/power-analysis.rst``).

Layout runs
-----------

Each run went on from the same placement. Only the SRAM branches
(``flow/clock_macros.tcl``) changed between them.

=== ========== ================================ ====== ============= ============== ==========
Run Commit     Change                           Pads   Setup ss, ns  Hold ff, ns    Skew ss
=== ========== ================================ ====== ============= ============== ==========
1   d85ee93    gates on the SRAM branches,      46     +0.211        +0.108         0.633 ns
               pads aimed at the latest
               register, 0.16 ns a pad
2   working    pads aimed at the registers'     40     +0.271        +0.118         0.606 ns
    copy       mean arrival
3   d8a8f2e    and each pad counted at          36     +0.327        +0.116         0.490 ns
               0.19 ns
4   118d0a3    SRAM port gates left out of the  16     +0.203        +0.134         0.431 ns
               spare modules' logic cells
=== ========== ================================ ====== ============= ============== ==========

Setup and hold are the flow's own figures after its repair on the routed
layout, each corner on its own extraction. Skew is ``make check-clock``
over every sink at ss, without derates.

Run 1. The builder's register tree came out later than 2.1-90's, with
registers at 2.68 ns to 3.17 ns at ss against 2.49 ns to 2.94 ns, and the
placement's estimates put its latest register at 3.562 ns. The pads brought
every SRAM leaf within 0.16 ns of that. The gate's own delay was 0.29 ns to
0.34 ns, but the leaves kept nearly the pads of 2.1-90 (46 against 48),
because the target rose with the tree. After routing the SRAM pins lay at
3.04 ns to 3.32 ns, and the latest of them made the skew over every sink
0.633 ns, over the limit of 0.6 ns. The estimates read the latest register
0.39 ns late but the SRAM leaves only 0.29 ns to 0.42 ns late.

Run 2. Aiming the pads at the registers' mean (3.521 ns estimated) took off
six pads, but the two leaves at the spine forks, with five and eight pads,
kept them and stayed the latest sinks (3.31 ns and 3.27 ns). The pads of
such a chain took 0.17 ns to 0.19 ns each after routing, and the first
behind a fork's heavily loaded net up to 0.33 ns, where the count assumed
0.16 ns, so long chains come late in proportion to their length.

Run 3. Counting each pad at 0.19 ns gives those leaves four and seven pads.
The SRAM pins then lie at 2.93 ns to 3.16 ns, inside the registers' 2.70 ns
to 3.19 ns, around their median of 3.07 ns. Insertion is 3.19 ns at the
latest register and the skew 0.490 ns, with the earliest sink a spare flop.
Its sign-off figures are below. Two project checks failed on it, though:

* ``make check-spares``: 14 spare flops ran on ``clk`` 283 um to 816 um
  from the nearest logic flop, against 100 um. The placement script counted
  the SRAM port gates as logic cells and their clock pins as flops of
  ``clk``, so modules near the gates at the die edges kept their flops,
  while the check counts flip-flops alone. The gates belong to the SRAM
  clock branches and move beside their pins before the tree is built, so
  both the script and the check now leave them out (118d0a3).
* ``make check-rules``: two clock trunk nets ran below met3 for more than a
  row height, 3.06 um of met2 into the input of ``clkbuf_4_14_0_clk`` and
  2.76 um of met1 between two abutting stages on ``clknet_7_14_0_clk``,
  against 2.72 um. A trial ECO on the routed database, with the buffer
  moved ten sites aside and both nets routed again, brought the longest run
  to 2.21 um. It was not kept, because the spare fix changed the placement
  and the tree, and run 4's trunk passes with 1.53 um.

Run 4. With the SRAM port gates out of the spare logic, placement put 96
modules, 19 of them without flops, and the builder's tree came out earlier,
2.34 ns to 2.63 ns at ss for the registers. The SRAM branches keep their
length, so their natural arrival with the gate is now later than every
register, and only 16 pads went in. The SRAM pins lie at 2.64 ns to
2.77 ns, up to 0.14 ns after the latest register. Insertion is 2.77 ns and
the skew over every sink 0.431 ns at ss (0.259 ns at tt, 0.171 ns at ff).
The SRAM reads keep +1.08 ns at ss (out of the 1024x8 macros into
``u_occlusion.last_written``), the paths into the SRAMs +1.03 ns, and hold
into them +0.72 ns at ss. Every project check passes. This is the layout
taken on.

SRAM port gates on run 3
------------------------

These figures are run 3's. Run 4 keeps the gates in the same places.

At ss with the flow's slow extraction and the constraints' derates, the 20
``GATE`` endpoints keep +1.96 ns to +3.46 ns of setup on the cache read
gates, whose enables pass the bank's macro select, and +5.30 ns to
+7.00 ns on the write gates and the occlusion gates. Their hold at ss is
+2.09 ns or more. Each gate stands in the channel or on the band face beside
its pin (flow log ``FLW-0937``), and its clock-to-output delay is 0.29 ns to
0.34 ns at ss.

Sign-off figures of runs 3 and 4
--------------------------------

``signoff run signoff/c2d-90lp.toml --only slack,electrical,clocks,power``
passed all four checks on both layouts:

====================================== ============ ============ ============
Figure                                 run 4        run 3        2.1-90
====================================== ============ ============ ============
power on the workload, estimate        90.23 mW     90.93 mW     124.09 mW
setup, ss, func and capture            +0.197 ns    +0.531 ns    +0.399 ns
setup, ss, shift                       +8.588 ns    +8.534 ns    +8.654 ns
hold, ff, every mode                   +0.134 ns    +0.092 ns    +0.111 ns
hold, ss                               +0.518 ns    +0.458 ns    +0.471 ns
clock latency, mean at ss              2.679 ns     3.258 ns     2.969 ns
clock skew (sign-off)                  0.364 ns     0.496 ns     0.426 ns
port skew                              0.235 ns     0.363 ns     0.314 ns
clock-pin slew at tt                   142 ps       135 ps       138 ps
====================================== ============ ============ ============

Run 4's worst setup path at ss, in func and capture, runs from
``color_in_sof`` to ``u_row_cache.write_address[6]``, the color input into
the write stage, and its worst hold path at ff from ``u_project.ok[5]`` to
the scan input of ``u_project.g_depth[7].depth_q[5]``.

Power by component, from ``checks/power_breakdown.py`` on each run's
``power/instances.tsv`` and activity, in mW:

======================= ========= ========= ========= ==========
Component               2.1-90    run 3     run 4     Change
======================= ========= ========= ========= ==========
SRAM allowance          44.00     44.00     44.00     0
SRAM macros             46.81     13.44     13.44     -33.37
clock: root tree        1.32      1.20      1.39      +0.07
clock: gated subtrees   6.26      6.53      5.79      -0.47
clock: SRAM branches    1.38      1.32      1.26      -0.12
clock: clock gates      0.38      0.49      0.48      +0.10
registers               12.47     12.56     12.49     +0.02
logic                   11.46     11.39     11.39     -0.07
total                   124.09    90.93     90.23     -33.86
======================= ========= ========= ========= ==========

The change is run 4's against 2.1-90. The saving on the SRAM macros is
33.37 mW against the 33.54 mW that clocking each port only at its accesses
would give, and the 20 gates take 0.10 mW. The cache read gates open at
the exact read rates (0.375 to 0.409 of cycles, as ``csb1`` was), so the
superset enable costs nothing there. The occlusion read gates open at 0.392
against 0.345 accesses, in the cycles of a forwarded pixel, which costs
0.16 mW. The SRAM macros keep 13.44 mW, 13.00 mW of it the accesses
themselves. The gated subtrees lost 0.47 mW with run 4's shorter tree.
