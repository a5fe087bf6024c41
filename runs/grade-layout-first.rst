First layouts of the 90 MHz grade
=================================

The grade's first layout ran on 2981e79 with 2.0's floorplan, placement,
clock and repair scripts unchanged and ``clk`` at 11.111 ns from synthesis
on. Synthesis mapped 24,030 cells (2.1's netlist at 13.333 ns had 23,013),
4,653 of them registers, and estimated the period met with 0.010 ns to
spare. The flow runs every stage in one call and took 76 s from
synthesis to GDS.

First placement
---------------

At placement, with estimated wires and ideal clocks at the slow corner,
``make classes`` gave:

======== ======== ======== ========= =============================================
Mode     WNS ns   TNS ns   Failing   Classes
======== ======== ======== ========= =============================================
func     -0.484   -0.902   4         color stream inputs
capture  -1.217   -8.992   16        12 core reset, 4 color stream inputs
======== ======== ======== ========= =============================================

The worst paths::

    color_in_sof to u_row_cache.write_address[7]$_DFF_P_/D       -0.484
    rst_n to spare_000_flop_0/RESET_B (recovery)                  -1.217

The reset path is ``rst_n``'s input buffer, the synchronizer's bypass
multiplexer and a chain of 21 buffers to the spare flops at the west edge
(x = 20 um), 7.2 ns in all, where the budget is 5.4 ns. Every register
class of 2.0's report at 11.111 ns was met at placement. The picture
(``runs/grade-place-first.png``) shows the logic in the band between the
cache rows and west of the occlusion tables, as in 2.0.

The reset class was 11% of the period short, outside the 5% that we ask of
a placement before routing. The run went on to routing anyway, because the
flow's one call does not stop at placement. It was not stopped by hand.

Route and clock
---------------

Global routing left an overflow of 5 tracks on 5 gcell edges (1 on met1, 4
on met3), the tightest area at (1794, 1187) um at 109% of what detailed
routing can fill. Detailed routing finished with no DRC or antenna
violation. With the tree built and the repair at 11.111 ns, the routed
block had no failing endpoint in any class. The reset in capture came to
+0.555 ns, and the worst path was ``u_project.persp_dv[17]`` to
``u_distort.cross_sum[20]`` at +0.152 ns (flow extraction).

Sign-off's timing checks on that layout (``--only`` the timing group)
passed: setup +0.268 ns, hold +0.065 ns at ff, 72 of 72 slack items. The
project's clock check failed:

::

    clock: ss_100C_1v60    3.215  3.902  0.686   4295  SPEF
    clock: FAIL insertion 3.902 ns is over 3.5 ns
    clock: FAIL skew 0.686 ns is over 0.6 ns

The builder's log gave the cause. With no cell list, it kept to the
``buf`` family so that every path from the port to a register is built
alike, and reported that those cells add 35% to the tree's latency
(3.55 to 3.75 ns at its own estimate, against 2.33 to 2.44 ns for 2.0 at
13.333 ns, where it mixed inverters and buffers). The SRAM runs are padded
to the latest register, so the whole tree moved later.

Fix: the cell list
------------------

We gave the builder a cell list (``CTS_BUF_LIST``) and compared four lists,
each a full run from the same placement, judged by the builder's estimate
after the tree and by the project's clock check on the routed block:

=============================== ============= ================ ========== ========
List                            Tree at CTS   Routed, ss       Skew, ss   WNS ns
=============================== ============= ================ ========== ========
none (first layout)             3.55 to 3.75  3.215 to 3.902   0.686      +0.152
``clkbuf`` 2 to 16              3.55 to 3.76  3.220 to 3.797   0.577      +0.103
``inv`` and ``buf`` 2 to 16     2.93 to 3.11  2.688 to 3.174   0.486      +0.458
every size of all four          2.72 to 2.84  2.490 to 2.940   0.450      +0.324
inverters only                  2.22 to 2.34  2.035 to 2.573   0.538      +0.064
=============================== ============= ================ ========== ========

WNS is the flow's own at the slow corner. We took every size of ``inv``,
``clkinv``, ``buf`` and ``clkbuf``, which is what the builder chose from at
13.333 ns. It is the only list with insertion under the plan's 3.0 ns aim,
keeps the skew nearest the 0.4 ns aim and leaves setup 0.3 ns in hand.
The inverter-only tree is earliest but leaves its SRAM runs 0.54 ns apart
from the registers and setup only 0.064 ns.

The second layout, with that list, is the same as its trial byte for byte
(DEF sha256 ``0c659301ed6d...``). Its figures:

=============================== =============== ===============
Figure                          First           Second
=============================== =============== ===============
insertion at ss, own check      3.215 to 3.902  2.490 to 2.940
skew at ss, own check           0.686           0.450
skew at tt, own check           0.402           0.264
setup, flow, slow               +0.152          +0.324
hold, flow, fast                +0.097          +0.115
setup, sign-off                 +0.268          +0.399
hold, sign-off                  +0.065          +0.111
=============================== =============== ===============

Every other project check passed on the second layout: scan through all
eight chains (590 x 6, 591 and 522 flops), the four-state run, trunk
layers, padding, reserved tracks, starting utilization 45.10% (limit
45 +-1%), the spare cells (89 modules, reach 149.0 um routed, revision 1)
and the pins, which equal 2.0's.

The table's area for these rows is the flow's instance area less the
macros, taken from its own reports. The first layout's was not kept.
