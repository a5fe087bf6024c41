First placement
===============

The synthesized netlist of commit 507299c (``RADIAL_TERMS`` = 3, 23,237
cells, 4,650 flops) was placed on the designed floorplan with the flow of
commit b0cb4f9, through scan swap, global placement, scan stitching, repair
and detailed placement, at the slow and fast corners.

Floorplan
---------

The outline comes from the synthesized area at 45% by the flow's definition
(all instance area, macros included) at 3:2. The smaller design gives a
smaller core than the plan's 3.22 x 2.14 mm, so the macro channels are 78.2 um
instead of about 97 um.

=========================== ==================================
Item                        Figure
=========================== ==================================
core                        3,123.4 x 2,080.8 um
die                         3,133.9 x 2,092.7 um
utilization at floorplan    45.05%
utilization once placed     46.87% (taps, scan flops, repair)
cache macro channels        78.2 um, five per row
centre band                 about 1,091 um tall
scan chains                 7 of 590 flops on clk, 1 of 520 on hclk
=========================== ==================================

Timing and congestion
---------------------

At ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty, with ideal clocks, no
endpoint fails setup. Hold at the fast corner is repaired after the clock
tree, so it is not judged here.

=========================== ============ ===========================
Figure                      Placed       After a global route trial
=========================== ============ ===========================
setup WNS, ss               +0.99 ns     +1.02 ns
setup TNS, ss               0            0
hold WNS, ff (ideal clocks) -0.27 ns     not run
overflow                    not run      0 after the extra passes
=========================== ============ ===========================

The worst path starts at ``color_in_sof`` with its 6.7 ns input delay and
runs to the row cache's write address, across the band from the west pins
through twelve levels. The route trial's first pass overflowed 16,749
tracks, which the later passes cleared; met4 use is 4.8%, the tightest spot
97%. The static drop estimate at default activity is 0.13% on each rail;
it is not the sign-off figure.

Open after this run: hold repair, the clock tree, routing, and the pin-side
input logic, which sits about 1.3 mm from the west pins.
