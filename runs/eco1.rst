Release 1.1 ECO on the routed 1.0 database
==========================================

Release 1.1 returns an occluded pixel with ``no_color`` set and its color
zero (``doc/eco1.rst``). 1.0's layout has no spare cells, so the change was
made on every layer, with every 1.0 cell kept where it is. The figures
below are from ``make eco1-gds``, ``make eco1-equivalence``,
``make eco1-through`` and ``make eco1-checks`` on commit 147cd9f and its
successors, which changed no input of these steps, run on the 1.0 database
that ``make gds`` had rebuilt unchanged.

The change
----------

``eco/functional.tcl`` read 1.0's ``6_final.odb``, found the 25 functional
loads and the one scan load of ``horizontal_no_color``, added one
``or2_4`` and moved the functional loads to its output::

    eco1: u_row_cache.u_bilinear.eco1_blank placed at (1949.02, 840.48) um MX, 0.7 um from the centre of its pins
    eco1: fillers removed: FILLER_307_4225
    eco1: route clean, no DRC or antenna violations
    eco1: 6 s

.. image:: eco1-gate.png

The gate in the middle of ``runs/eco1-gate.png`` (``make eco1-picture``,
27 um across, filler cells hidden), with its output wire to the zeroing
gates and its inputs from the two flag registers.

The gate took the place of one ``fill_8``, and the filler step put a
``fill_1`` in the site left beside it. Incremental global routing and
detailed routing rewired the three touched nets in 2 s with no violation,
and no wire was put on met5. The flow's ECO stage then extracted every
corner and found nothing to repair, so the database went on unchanged to
the flow's final steps and the GDS::

    eco: before, setup 0.836 ns slow (0 ends), hold 0.526 ns slow 0.102 ns fast (0 ends), slew 0, capacitance 0, fanout 0
    eco: nothing to repair, the routed block is written unchanged

Run a second time on its own result, the script stops before it changes
anything, since the flag now has one functional load::

    Error: functional.tcl, 43 eco1: expected 25 functional loads and one scan load of horizontal_no_color, found 1 and 1, data pins of

Frozen layout
-------------

The sign-off command's frozen check compared the ECO's final layout with
1.0's. It does not count filler cells, so no exception was needed.

=================== ====== ======
Figure              Goal   Result
=================== ====== ======
``cells_added``     1      1
``cells_removed``   0      0
``cells_moved``     0      0
``cells_resized``   0      0
``nets_rerouted``   3      3
=================== ====== ======

Ports, pins, pin order, outline, placement and clock tree passed.

Timing
------

Worst slack from the ECO stage's own extraction, before and after the
change (ns). The figures are equal to the last digit, since the gate lies
on no worst path.

======= ======= ============== ============== ============== ==============
Mode    Corner  Setup 1.0      Setup 1.1      Hold 1.0       Hold 1.1
======= ======= ============== ============== ============== ==============
func    slow    +0.838         +0.838         +0.525         +0.525
func    fast    +4.501         +4.501         +0.102         +0.102
shift   slow    +10.675        +10.675        +0.525         +0.525
shift   fast    +12.559        +12.559        +0.102         +0.102
capture slow    +0.838         +0.838         +0.525         +0.525
capture fast    +4.501         +4.501         +0.102         +0.102
======= ======= ============== ============== ============== ==============

The worst paths through the new gate (``make eco1-through``, functional
constraints, 5% derates and the clock uncertainty applied):

* setup at ss: ``horizontal_occluded`` through the gate's B input and
  ``remap5976`` to ``out_data[2]``, arrival 4.906 ns, slack +10.237 ns.
  The gate adds 0.780 ns on a path that has a whole cycle.
* hold at ff: ``horizontal_no_color`` through the gate's A input to
  ``out_data[0]``, arrival 1.310 ns against 0.894 ns required, slack
  +0.416 ns. In 1.0 this was a bare register-to-register connection.

With its functional loads gone, ``horizontal_no_color`` drives only the
gate and the scan input of ``select_depth[7]``, so that shift path got
faster. Hold slack at ff in shift mode, from a one-off report on each
layout with the ECO stage's parasitics:

===================================================== ======== ========
Scan connection                                       1.0      1.1
===================================================== ======== ========
``horizontal_no_color`` to ``select_depth[7]`` SCD    +0.362   +0.230
``horizontal_occluded`` to ``out_data[32]`` SCD       +0.172   +0.286
===================================================== ======== ========

Every figure through an SRAM rests on its typical-only view and is an
estimate. The gate's own paths touch no SRAM.

Equivalence and project checks
------------------------------

The routed ECO netlist was proved equal to the patched RTL with
``scan_en`` held low and the scan outputs left out, in about 90 s, with
exit status 0, the only one that passes.

``make eco1-checks`` passed on the ECO's routed layout and patched RTL:

* scan shift through all eight chains (7 x 590 on ``clk``, 520 on
  ``hclk``), 0 wrong bits, traced on the routed layout
* four-state run: no control output unknown after reset
* clock tree at ss: insertion 2.288 to 2.595 ns, skew 0.307 ns, passed at
  ss, tt and ff
* routed rules: longest clock trunk run off met3 and met4 2.21 um, 3,050
  padded cells with 0 short sides, reserved tracks clear
* utilization 45.05% at the start, 46.01% final

Testbench
---------

The testbench patch was written from the changed interface specification,
apart from the RTL patch. The ``occlusion`` run now replays the occlusion
store from each case's columns and disparities, judges an occluded pixel
as its depth with zero color and both flags, and counts the cases where the
two flags meet. It fails when any count is zero. From the sign-off bench of
commit 076e084:

=================================================================== =====
Case                                                                Count
=================================================================== =====
occluded, both rows resident and more than three words from eviction 3238
occluded, a needed row evicted                                      71
first pixel of a row behind an earlier row's store                  15
occluded by the pixel just before on its column                     85
first pixel right after a nearer last pixel, back to back           3
occluded after a lower occluded pixel on its column                 1053
=================================================================== =====

Every output of these pixels was compared in all 42 bits. The twelve runs
took 14.8 s together. At commit b505260 each testbench was run once on the
other release's RTL, and each failed in 10 of its 12 runs (``edges`` and
``same_edge`` hold no occluded pixel). The 1.0 testbench on the patched RTL::

    ERROR at 1038005.231 ns, cycle 77847: rows resident: frame 0 (occlusion) pixel 261 (row 0, column 261), accepted at cycle 77819, expected 020446e9ede (depth 2065 Y 27 Cb 167 Cr 183 occluded 1 no_color 0), got 02044000003 (depth 2065 Y 0 Cb 0 Cr 0 occluded 1 no_color 1)
    BENCH FAIL 856 errors

The patched testbench on 1.0's RTL::

    ERROR at 1038005.231 ns, cycle 77847: occluded: frame 0 (occlusion) pixel 261 (row 0, column 261), accepted at cycle 77819, expected 02044000003 (depth 2065 Y 0 Cb 0 Cr 0 occluded 1 no_color 1), got 020446e9ede (depth 2065 Y 27 Cb 167 Cr 183 occluded 1 no_color 0)
    BENCH FAIL 1064 errors

With the row-boundary frame taken out of the bench, the run stops with
``run did not reach its case: first pixels of a row right after a nearer
last pixel on their column``. Coverage on the patched design is 98.8% of
lines and 97.9% of branches, and 27 of 30 mutants over all modules and
20 of 20 in control logic are caught. The three survivors are 1.0's, and no
drawn mutant fell in the changed logic.

What was not checked
--------------------

* The ECO's placed layout does not exist, so the scan chains were traced on
  the routed one, where 1.0's check reads the placed one.
* The scan-connection hold figures come from a one-off report, not from a
  make target. Sign-off's slack check covers the same paths in shift mode.
