Spare modules and revision ties, first 2.0 layouts
==================================================

Release 2.0 adds spare modules, placed after global placement by
``flow/spares.tcl``, and four tie cells that set the ID register's metal
revision. These runs took the flow from synthesis to the routed block on
commits 79124a3, 3c4bd54, 445e3af and 6e4f20c, each in about three
minutes on eight threads. Slacks are the ECO stage's own (``5_4_eco_slack.rpt``), and the
clock figures are those of ``make check-clock`` on the routed DEF and SPEF,
without derates.

Revision ties
-------------

The first floorplan kept none of the four revision tie cells. The flow's
tie repair replaces every ``conb_1`` with one per load::

    [INFO RSZ-0042] Inserted 24 tie sky130_fd_sc_hd__conb_1 instances.

where 1.1 had 20. The cells were marked dont_touch in a hook ahead of the
repair (``flow/revision_ties.tcl``), which then kept them, one per bit::

    [INFO FLW-0977] Kept the 4 revision tie cells from repair.
    [INFO RSZ-0042] Inserted 20 tie sky130_fd_sc_hd__conb_1 instances.

Reach
-----

With one module for each 500 logic cells of a 200 um tile, the first
placement (82 modules) left an occlusion cell 237.5 um from a module. The
script now adds a module beside the farthest cell until all are within
reach. Three more faults were found on the way:

* Global placement leaves some cells over a macro. Taken where they lay,
  a cell beside the west occlusion table could not be reached in 40 added
  modules, because every module landed below the macro. Such cells are now
  taken at the macro's edge (47 cells).
* A module that ended within a stretch of its own width of a row's end
  could not start early enough to skip the taps, so no row beside the
  occlusion tables took one. The search now starts up to twice the width
  back.
* Legalization moved single cells by up to 72 um after the modules were
  placed, and a cell came out at 199.99 um on the placed layout. The
  script now aims at 150 um, so that 200 um holds once cells are legal.

Module contents
---------------

The 2.0 review (rows V1 to V5) asked for resettable flops, hclk flops by the
register file, hold delay and an antenna diode. The module grew from 15
cells to 18 in two rows, since one row of 67.6 um did not fit the 66 um
rows between the occlusion tables. The first two-row placement stopped in
legalization::

    [WARNING DPL-0011] Padding check failed (2).
     spare_034_nand2_0
     spare_081_nand2_0

A module's first cell had been placed in the free site that the previous
module's flop keeps for padding. The script now takes the padding sites as
well.

The routed spare check then found spare flops reset from the raw ``rst_n``.
The nearest clk flop of a module by the south edge was the reset
synchronizer, whose flops take the port directly. Those flops are now
passed over, and the check traces each spare reset through buffers and
delay cells to the reset of the logic's flops.

Clock tree
----------

With two flops in every module the register tree missed the
specification's limits at ss::

    clock: ss_100C_1v60    3.343  4.091  0.748   4318  SPEF
    clock: earliest spare_005_flop_1/CLK, latest u_row_cache.g_bank[1].g_macro[0].u_sram.u_macro/clk0
    clock: FAIL insertion 4.091 ns is over 3.5 ns
    clock: FAIL skew 0.748 ns is over 0.6 ns

Flops at the die edges and among the west inputs widened the builder's
tree over the whole die, as the SRAM pins did before the designed clock
structure, and the SRAM runs were then padded to the later registers. Taking
the flops out of the four modules outside the band left 2.997 to 3.630 ns.
Keeping flops only in modules with a logic flop of the same clock within
100 um, inside a leaf cluster that the tree builds anyway, left 14 modules
without flops and brought the tree back to 1.1's:

=================================== ============= ============= =============
Spare flops on the tree             ss insertion  ss skew       clk sinks
=================================== ============= ============= =============
none (release 1.1)                  2.288-2.595   0.307         4,150
every module, 174 flops             3.343-4.091   0.748         4,318
none outside the band, 166 flops    2.997-3.630   0.633         4,310
within 100 um of a logic flop, 146  2.231-2.544   0.313         4,290
=================================== ============= ============= =============

Stacked rows
------------

The picture of the spares (``make spares-picture``) showed two modules of
445e3af drawn as bars across half the die. Their upper rows had been put in
the first row segment above the lower row's segment, wherever in that
segment it stood, up to 2.1 mm away. The upper row now starts over the
lower one, in a segment that spans the module, and the floorplan check
fails a module wider than 100 um::

    FAIL: spare_011 spreads over 1247.1 um, more than 100 um
    FAIL: spare_082 spreads over 2106.8 um, more than 100 um

On 6e4f20c every module is one stack of two rows, 85 modules, 12 of them
without flops. The clock tree came out with more skew than on 445e3af
(0.492 against 0.313 ns at ss), with a spare flop among the west input
registers as its earliest sink. It stays inside the 0.6 ns limit.

Scan shift
----------

``make check-scan`` first failed on the new layout. Its expected chain
lengths came from every scan flop on each clock, spares included (614 for
590). The spare flops are now left out of that count, and the spare check
holds them out of every chain. All eight chains then flushed with 0 wrong
bits.

Results
-------

=============================== ============ ============ ============ ============
Figure                          79124a3      3c4bd54      445e3af      6e4f20c
=============================== ============ ============ ============ ============
modules, cells                  83, 1,245    87, 1,566    87, 1,538    85, 1,506
modules without flops           0            0            14           12
farthest logic cell, placed     199.99 um    147.0 um     147.5 um     146.1 um
setup at ss, ECO stage          +0.868 ns    +1.162 ns    +1.082 ns    +1.157 ns
hold at ff, ECO stage           +0.121 ns    +0.094 ns    +0.128 ns    +0.117 ns
clock at ss, check-clock        not run      3.343-4.091  2.231-2.544  2.133-2.626
global route overflow           not read     not read     1 track      0
detailed route DRC              0            0            0            0
=============================== ============ ============ ============ ============

The layout-only sign-off groups ran once on 79124a3's layout (timing,
clocks, electrical, constraints, placement, routing, antennas, equivalence,
structure and crossings) and passed, setup +0.918 ns and hold +0.117 ns.
That layout is superseded, and the sign-off of 6e4f20c's is recorded in
``runs/signoff-2.0-first.rst``.

Left open: on the routed layout the reach is reported, not held. Repair
after the tree rebuilds logic and moves cells with it. On 6e4f20c the
farthest cell is 183.9 um from a module, but on 445e3af two cells lay
beyond 200 um. The farthest, ``u_row_cache._1037_``, is an inverter of
a cache address that drove a repair buffer at placement, in the channel
between the north macros, and after the repair drives the ``addr1[3]`` pin
of the north-east macro, 722.7 um from a module in the corner channel.
