First routed block
==================

The placed database of commit b0cb4f9 was taken through the clock tree,
global and detailed routing, antenna repair, fill, the final report and the
GDS with the new flow stages (``make gds``), then through the project's
checks and the layout part of sign-off (``--only slack, electrical, clocks,
routing, antenna, placement, macros, grid``). Two builds were made,
``route-first`` and ``route-second`` in the table. The second adds the port
buffers and the met2 capacity of ``grt-capacity.rst``.

Results
-------

Setup is at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty, hold at ss and
ff_n40C_1v95 with 0.05 ns. Stage figures are the flow's own (estimates after
the tree and global route, its extraction after routing); the sign-off
figures come from its own extraction over the three modes.

================================== ================ ================
Figure                             route-first      route-second
================================== ================ ================
setup WNS / TNS, ss, after tree    +0.832 / 0 ns    +0.832 / 0 ns
hold WNS ss / ff, after tree       +0.498 / +0.150  +0.504 / +0.150
setup WNS, ss, after global route  +0.96 ns         +0.978 ns
hold WNS ss / ff, global route     \                +0.444 / +0.150
overflow after repairs             1 track          0
setup WNS / TNS, ss, routed        +0.917 / 0 ns    +0.985 / 0 ns
hold WNS ss / ff, routed           +0.454 / +0.103  +0.465 / +0.103
router DRC                         2                2
antenna violations (check)         0                0
sign-off setup, worst mode (ss)    +0.889 ns        +0.912 ns
sign-off hold, ss / ff             +0.427 / +0.089  +0.422 / +0.086
sign-off checks failed             routing,         routing
                                   electrical
================================== ================ ================

Sign-off passed placement, macros, grid, antenna, slack (72 items over
three modes and three corners), clocks and, in the second build,
electrical. Routing failed on the two shorts below, which its checker
counts as three.

Clock tree, ``make check-clock`` on the routed DEF with the flow's SPEF
(second build; the first differed by under 10 ps):

=============== ========= ======== ======
Corner          Earliest  Latest   Skew
=============== ========= ======== ======
ss_100C_1v60    2.231     2.709    0.478
tt_025C_1v80    1.302     1.562    0.260
ff_n40C_1v95    0.907     1.086    0.179
=============== ========= ======== ======

Sign-off reads 2.75 ns of mean latency, 0.33 ns of skew and a clock slew of
115 ps at the typical corner.

Rules on the routed DEF:

======================= =================================================
Rule                    Result
======================= =================================================
padding                 3,042 cells, no side closer than one site: pass
reserved met4 tracks    the check stops on the DEF (see below); with that
                        fixed, 848 tracks, 0 shapes on them
trunk layers            the check stops on the DEF; with that fixed, 77 of
                        259 trunk nets have 156 runs off met3 and met4
                        (2.4 mm in all, the longest 117 um): fail
utilization             45.05% at the floorplan, 46.18% final: pass
scan shift              8 chains, 590 x 7 and 520, 0 wrong bits: pass
======================= =================================================

Run time on 8 threads: tree and repair 24 s, global route with repair and
antennas 9 s, detailed route with antennas 13 s, fill 1 s, final report
7 s, GDS 21 s. The layout picture is ``runs/layout.png``.

What failed and why
-------------------

**Fill stopped on padding.** The first fill step failed its placement
check::

    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The cell was ``ANTENNA_70``, a diode that the antenna repair after
detailed routing put inside a padded cell's free site. Detailed routing did
not load the padding. It now does (``flow/detail_route.tcl``), and the
later diodes keep their distance.

**Two shorts at an occlusion macro.** Both builds leave the same two
markers::

    violation type: Short
        srcs: net:u_row_cache.u_occlusion._001_ inst:u_row_cache.u_occlusion.g_table\[0\].u_sram.u_macro
        bbox = (2188.9500, 1269.7400) - (2189.3300, 1269.7800) on Layer met3

The pins ``dout1[0]`` and ``dout1[7]`` of occlusion table 0 are met4 pins on
the macro's north edge, at x = 2189.14 and 2364.86 um. The core grid's met4
straps stand at 2188.22 and 2364.86 um and run down to 0.6 um above that
edge. The pins cannot leave upwards on met4, so the router drops to met3
inside the macro outline, and the via's met3 enclosure overlaps the macro's
met3 obstruction by 0.04 um. A trial build with the SRAM grid defined with
``-halo {6 6}``, which keeps the core straps 6 um clear of every macro, routed
with no marker (``route-trial-fixes.rst``). The grid script is not part of
this change.

**Trunk off met3 and met4.** Global routing keeps the trunk's guides on met3
and met4, but the router chooses layers by slack in detailed routing and
leaves them, for example 55.8 um of met2 on ``clknet_3_2_0_clk``. Holding a
net to its layers then takes one of the router's own commands, which belongs
in the tool folder, so ``flow/detail_route.tcl`` sources the file that
``LAYOUT_ROUTE_TCL`` names. With it, the trial build
left 2 of 287 trunk nets off the layers, both leaf nets to SRAM clock pins
that the check counts as trunk because the antenna repair hung a load gate
with an open output on them.

**Ports without a buffer.** Sign-off on the first build failed
``electrical``::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: depth_in_data[13], depth_in_data[1], depth_in_data[4], depth_in_data[6], depth_in_data[7] and 2 more

The placed database already had them bare: the flow put 108 input buffers
on the ports in global placement, and repair during placement folded seven
of them into logic. The step after the tree now puts a ``buf_2`` on every
input whose net meets anything but a buffer, inverter or diode, and marks it
dont_touch.

**The routed-rule checks cannot read the routed DEF.** ``checks/layout.py``
reads a patch as ``RECT ( x1 y1 ) ( x2 y2 )``, but DEF writes it as
``RECT ( x1 y1 x2 y2 )``, so ``trunk_layers.py`` and ``reserved_tracks.py``
stop with ``ValueError: ')' is not in list`` on every routed layout (8,415
patches here). The figures above come from a copy with that one line
changed. The clock check also reads ``bufinv`` cells as buffers with an
output ``X`` (see ``cts-tree.rst``).

Left unchecked
--------------

DRC and LVS on the GDS, static IR drop and power, equivalence of the final
netlist and the whole sign-off were not run. Every SRAM timing figure is an
estimate on the typical-only view.
