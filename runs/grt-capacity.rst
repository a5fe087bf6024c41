Global route capacity
=====================

Global routing after the clock tree (commit b0cb4f9 with the tree of
``cts-tree.rst``), judged by its overflow before any detailed routing.

First setting
-------------

We first reserved capacity as a dense sky130hd block with SRAMs routes
best, 0.45 on met1, 0.35 on met2, 0.2 on met3 and 0.1 on met4, to keep
detailed routing short. The router stopped with overflow::

    [INFO GRT-9038] Overflow of the first routes: 25432 tracks on 14110 gcell edges, 9882 edges short of tracks.
    [INFO GRT-9038] Overflow: 22 tracks on 20 gcell edges, 0 edges short of tracks.
    Total          2220123        283652           12.78%             3 /  2 / 22
    [INFO GRT-9011] Tightest area (1752.6, 1352.4) (1780.2, 1380.0) um: 96% of what detailed routing can fill

The whole die uses 13% of its tracks, but placement packs the logic into
about 900 x 800 um at the centre of the band (see ``runs/layout.png``), and
the overflow sits there, on met1 to met3. The reserve on met1 and met2 took
half of their tracks in exactly that place.

Second and third settings
-------------------------

With 0.3, 0.25, 0.15 and 0.1 the first full route ends without overflow.
The repairs that follow it (18 buffers for slew, 76 hold buffers, 37 diodes)
are routed incrementally and left one vertical gcell edge one track over
its reserve. A full route after the repairs left the same edge. With met2
at 0.2 the route stays clear through the repairs, and that is the setting
kept.

=============================== ========== ============ ==========
Figure                          0.45/0.35  0.3/0.25     0.3/0.2
=============================== ========== ============ ==========
overflow after the full route   22 tracks  0            0
overflow after the repairs      17 tracks  1 track      0
wire length                     2.52 m     2.50 m       2.50 m
setup WNS, ss                   \          +0.96 ns     \
detailed route                  \          12 s, 2 DRC  see route-first
=============================== ========== ============ ==========

The two DRC markers of the second setting come from the power grid at two
SRAM pins, not from congestion (``route-first.rst``).
