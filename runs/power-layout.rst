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
This is the layout taken on.

SRAM port gates on run 3
------------------------

At ss with the flow's slow extraction and the constraints' derates, the 20
``GATE`` endpoints keep +1.96 ns to +3.46 ns of setup on the cache read
gates, whose enables pass the bank's macro select, and +5.30 ns to
+7.00 ns on the write gates and the occlusion gates. Their hold at ss is
+2.09 ns or more. Each gate stands in the channel or on the band face beside
its pin (flow log ``FLW-0937``), and its clock-to-output delay is 0.29 ns to
0.34 ns at ss.

Sign-off figures of run 3
-------------------------

``signoff run signoff/c2d-90lp.toml --only slack,electrical,clocks,power``
on run 3's layout passed all four checks:

====================================== ============ ============
Figure                                 2.1-90LP     2.1-90
====================================== ============ ============
power on the workload, estimate        90.93 mW     124.09 mW
setup, ss, func and capture            +0.531 ns    +0.399 ns
setup, ss, shift                       +8.534 ns    +8.654 ns
hold, ff, every mode                   +0.092 ns    +0.111 ns
hold, ss                               +0.458 ns    +0.471 ns
clock latency, mean at ss              3.258 ns     2.969 ns
clock skew (sign-off)                  0.496 ns     0.426 ns
port skew                              0.363 ns     0.314 ns
clock-pin slew at tt                   135 ps       138 ps
====================================== ============ ============

Power by component, from ``checks/power_breakdown.py`` on the run's
``power/instances.tsv`` and activity, in mW:

======================= ========= ========= ==========
Component               2.1-90    2.1-90LP  Change
======================= ========= ========= ==========
SRAM allowance          44.00     44.00     0
SRAM macros             46.81     13.44     -33.37
clock: root tree        1.32      1.20      -0.12
clock: gated subtrees   6.26      6.53      +0.27
clock: SRAM branches    1.38      1.32      -0.06
clock: clock gates      0.38      0.49      +0.11
registers               12.47     12.56     +0.09
logic                   11.46     11.39     -0.07
total                   124.09    90.93     -33.16
======================= ========= ========= ==========

The saving is 33.16 mW against the 33.4 mW expected (33.54 mW on the SRAM
pins less 0.1 mW for the gates). The cache read gates open at the exact
read rates (0.375 to 0.409 of cycles, as ``csb1`` was), so the superset
enable costs nothing there. The occlusion read gates open at 0.392 against
0.345 accesses, in the cycles of a forwarded pixel, which costs 0.16 mW.
The SRAM macros keep 13.44 mW, 13.00 mW of it the accesses themselves.
