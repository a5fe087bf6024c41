Hand-off views of release 2.1
=============================

``make -j2 rev1-handoff`` built 2.1's views into ``build/rev1/handoff``
from the ECO's final layout, with the scripts of commit d7a6f11, in
25.7 min beside the first whole sign-off of 2.1. It runs 2.0's hand-off
rules with the ECO's DEF and GDS, its own spare table
(``doc/spare_modules_2.1.rst``) and the list of spare cells in use.

The first attempt stopped at the chain trace, which refused any spare flop
in a chain::

    Error: netlist.tcl, 101 netlist: chain 3 passes the spare flop spare_046_flop_0

The trace now takes the ECO's list of spare cells in use and lets those
flops be chained. Every other spare flop must still sit outside the chains
with its SCE and SCD on its own module's tie net.

Results
-------

::

    netlist: chain 3: 591 scan flops from scan_in[3] to scan_out[3]
    netlist: chain 7: 522 scan flops from scan_in[7] to scan_out[7]
    netlist: 8 chains, 4653 scan flops
    netlist: 143 spare flops in no chain, each with SCE and SCD tied low in its own module
    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    spare_modules: 85 modules, 1506 cells, 10 in use
    check: capture ss_100C_1v60 setup slack +1.138 ns, sign-off +1.137 ns, difference +0.001 ns (rst_n to spare_000_flop_1/RESET_B)
    check: func ff_n40C_1v95 hold slack +0.124 ns, sign-off +0.125 ns, difference -0.001 ns (scan_in[3] to u_project.persp_dv[3]$_DFF_P_/SCD)

The sign-off figures that the constraint check prints beside its own are
2.0's, which 2.1's sign-off matched to 1 ps.

========================================== ================== ==================
View or check                              2.1                2.0
========================================== ================== ==================
abstract LEF                               the same file as 2.0's
port arcs per corner, func, shift, capture 803, 802, 804      803, 802, 804
arcs optimistic against the block          0 of 9 views       0 of 9 views
comparisons between two loads              54, all passed     54, all passed
spare table                                matches the layout, 10 cells marked
========================================== ================== ==================

Nothing in the abstract changes, because the change adds no pin, no
obstruction on the reserved tracks and nothing on met5.

The Liberty views do change at the AHB outputs. Compared arc by arc with
2.0's views at the constraints' 15 fF, 33 outputs of the late ss view
change by more than 10 ps, all later, and one output of the early views:

=================== ============ ============ ============ ============
Output              late, ss     late, ff     early, ss    early, ff
=================== ============ ============ ============ ============
``ahb_hrdata[2]``   +1.050 ns    +0.263 ns    -0.480 ns    -0.143 ns
``ahb_hrdata[4]``   +0.841 ns    +0.225 ns    under 10 ps  under 10 ps
``ahb_hrdata[9]``   +0.368 ns    +0.098 ns    under 10 ps  under 10 ps
``ahb_hreadyout``,  +0.366 ns    +0.097 ns    under 10 ps  under 10 ps
``ahb_hresp``
other AHB outputs   up to        up to        under 10 ps  under 10 ps
                    +0.313 ns    +0.084 ns
=================== ============ ============ ============ ============

``ahb_hrdata[2]`` has the new gates in its path, and its earliest change
now comes through ``late_sync``. ``ahb_hrdata[4]`` reads revision bit 0,
which is now 1, so the timer no longer stops the ID term's path at a
constant 0. The others load the two STATUS select nets, whose
``nor2_1`` and ``nor2b_1`` drivers now also drive the new AND and its
wire. Every output still meets the specification's 10 ns budget, with the
slacks of the sign-off check, and the chip must time 2.1 with 2.1's views.

Not run: ``make handoff-self-test`` on 2.1's views. Its faults are planted
in copies of the views and do not depend on the release.
