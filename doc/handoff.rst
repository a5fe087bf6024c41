Hand-off
========

The c2d block goes to chip integration as a flat sky130hd hard macro of
3133.9 x 2092.7 um with ten SRAM macros inside. ``make handoff`` writes its
views from the final layout into ``build/handoff``, and none of them is
committed. This page lists the views and records the three manufacturability
rules of the specification as measured on the routed block.

Views
-----

=========== ============================================= ==========================
View        File in ``build/handoff``                     Written by
=========== ============================================= ==========================
GDS         ``c2d.gds``                                   the flow's GDS step
LEF         ``c2d.lef``                                   ``handoff/abstract.tcl``
Liberty     ``lib/c2d_ss_100C_1v60.lib`` (late) and       ``handoff/timing_model.tcl``
            ``lib/c2d_ss_100C_1v60_early.lib`` (early),   and
            and the same for ``tt_025C_1v80`` and         ``handoff/timing_views.py``
            ``ff_n40C_1v95``, in the functional mode,
            and ``lib/c2d_shift_*`` and
            ``lib/c2d_capture_*``, named the same way,
            in scan shift and capture
netlist     ``c2d.v``                                     ``handoff/netlist.tcl``
SPEF        ``spef/c2d_ss_100C_1v60.spef``, and the same  ``handoff/extract.tcl``
            for ``tt_025C_1v80`` and ``ff_n40C_1v95``
SDC         ``sdc/c2d_func.sdc``, ``sdc/c2d_shift.sdc``,  ``handoff/constraints.tcl``
            ``sdc/c2d_capture.sdc``
=========== ============================================= ==========================

The views of release 2.1-90LP-B are written from the flow's final layout,
in ``build/flow``. Releases 2.0, 2.1, 2.1-90 and 2.1-90LP write theirs the
same way at their own release commits. The layout is read as that final
DEF (``HANDOFF_DEF``) with the platform's technology and cell LEFs and the
run-time SRAM LEF copies. The GDS (``HANDOFF_GDS``) is the flow's own,
with the SRAMs merged and the pin shapes copied to the drawing datatype.
The timing model writer gives the cell, its pins and their capacitances
and the clock insertion arcs, and ``timing_views.py`` writes every port arc
of both views from the block's own timing ("Using the timing models" in
the integration notes).

Abstract
^^^^^^^^

The abstract obstructs the wells, li1 and met1 to met3 over the whole block.
On met4 it leaves a band open over every reserved track and obstructs the
rest. A band is the track's 0.3 um wire with the 0.3 um met4 spacing on each
side, 0.9 um in all, so a chip wire of minimum width on the track is legal
against the obstructions beside it. The bands run over the core and stop at
each macro's halo (6 um). A band that reaches the core edge goes on to the
die edge, where the chip wire enters. The block's met4 and met5 wiring is
written as drawn, so a block wire in a band would show in the abstract. The
supply pins are the met5 straps.

The flow's met4 blockages on the reserved tracks are taken off in the
writing session, since the writer would otherwise put them into the
abstract as obstructions. With its default bloat, or with
``-bloat_occupied_layers``, the writer closes every band.

``handoff/abstract_tracks.py`` reads the abstract and the DEF, finds the
reserved tracks on its own (every fourth met4 track from the first, over the
core less the macros and halos), and fails on any met4 obstruction or pin
inside a band. It also fails if the abstract's size is not the die's or a
layer from li1 to met4 has no obstruction. The abstract is kept only when
the check passes. It was seen to fail on an abstract written with
``-bloat_occupied_layers`` (2,614 faults) and on a copy with one met4
obstruction across the block at half height (594 faults, ``make
handoff-self-test``).

Timing and parasitics
^^^^^^^^^^^^^^^^^^^^^

Parasitics are extracted from the final DEF with the kit's rule files for
OpenRCX: ``max`` for ss, ``nom`` for tt and ``min`` for ff. The platform's
technology LEF gives no resistance for the cut layers, so the extraction
session takes it from the kit's nominal LEF.

Each Liberty model is written in a session with one corner loaded, its SPEF,
propagated clocks and one mode's hand-off SDC without
``set_driving_cell``, which would add the driver's delay to every arc from
an input. Every mode gets its own late and early view at each corner. The
models leave out the SDC's derates and clock uncertainty: their setup and
hold arcs equal the block's own figures timed without them. Each view holds
one clock-to-output table per edge, the late view from the latest path and
the early view from the earliest. On 2.1-90LP-B's views ``ahb_hrdata[0]``
changes 7.9 ns after ``hclk`` in the late view and 4.4 ns in the early one,
at ss with 15 fF. The first comparison of the models with the block is in
``runs/handoff-views.rst``. The SRAMs have a typical view only, so every
arc through them is an estimate at the ss and ff corners.

Netlist and constraints
^^^^^^^^^^^^^^^^^^^^^^^

The netlist is the routed one, scan chains stitched, without taps and fill,
which have supply pins only. Its writing session traces each chain from
``scan_out`` back to ``scan_in``.

Each SDC file is one mode of ``constraints/`` written flat in plain SDC. The
mode file is run in a session with the final layout and the SPEF of all
three corners, and every constraint is written with its objects named and
its variables resolved, under its comments. The port delays name the
register that they count from (``-reference_pin``), the one nearest the
mean clock arrival at ss, tt and ff together, and the file propagates the
clocks itself. It sources nothing. ``make handoff`` reads each file with
the netlist and the SPEF of each corner in a fresh timer session and fails
on an error, an unconstrained endpoint or a query that matches nothing.

Manufacturability rules
-----------------------

The figures below come from the project's checks on 2.1-90LP-B's routed
DEF (``make checks`` on the layout of ``runs/layout-90lp-b.rst``, sha256
``299c8e5ba0b9...``), and from the abstract check of ``make handoff`` on
the same DEF (``runs/handoff-90lp-b.rst``). The first whole sign-off of
2.1-90LP-B (``runs/signoff-90lp-b-first.rst``) ran on that DEF too. The
figures must be measured again whenever the layout changes. 2.0 measured
246 trunk nets, 3,188 padded cells and 14,900 met4 shapes, 2.1 the same but
14,921 met4 shapes, 2.1-90 317 trunk nets, 2,917 padded cells and 15,311
met4 shapes, and 2.1-90LP 320 trunk nets, 2,913 padded cells and 16,219
met4 shapes, each at its own release commit.

=========================== ================================== ======================== =================================
Rule                        Limit                              Measured                 Script
=========================== ================================== ======================== =================================
clock trunk layers          trunk of ``clk`` on met3 and met4  233 trunk and 492 leaf   ``checks/trunk_layers.py``
                            only, jogs up to 2.72 um           nets, longest run off
                                                               met3 and met4 1.87 um
                                                               (pin access)
cell padding                one free site (0.46 um) each side  2,561 cells, 0 sides     ``checks/padding.py``
                            of every cell with six or more     closer than one site
                            signal pins
reserved met4 tracks        no wire, via or pin on every       848 tracks, 0 of 16,736  ``checks/reserved_tracks.py``
                            fourth met4 track over the cells   met4 shapes on them
reserved tracks in the      no obstruction or pin within       848 tracks, 0 faults,    ``handoff/abstract_tracks.py``
abstract                    0.45 um of a reserved track        74 open edge to edge
=========================== ================================== ======================== =================================

The trunk of ``clk`` carries 38,906 um of met3 and 37,438 um of met4, and
16 um of met1 and 220 um of met2 in pin-access jogs. Signals are held to met1
to met4 by the flow's settings, and the sign-off command's routing check
judges the top signal and supply layers, so no script of ours measures that
part of layer use.

Of the 848 reserved tracks over the core, 74 run open from the south edge to
the north edge: 19 in each of the channels along the west and east core
edges and 18 in each of the first two channels between the cache macros from
the west. The third of those channels is closed at mid-height by the
occlusion macros. Every other reserved track is open over part of the height
and ends at a macro's halo.
