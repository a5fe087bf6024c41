Release 1.1 from a clean checkout
=================================

``make signoff`` ran on a fresh clone of commit 4a400ed, with no build
folder, beside CI and the hand-off run. It rebuilt 1.0's synthesis and
layout flow, proved 1.0's routed netlist, applied the ECO's patches, made
the ECO on the rebuilt 1.0 database, proved the ECO's routed netlist
against the patched RTL, ran the whole sign-off of ``c2d-eco1`` and of
``c2d``, and then the project's checks on both layouts. It took
104 min and ended with exit status 0.

Rebuilt layouts
---------------

Both final DEFs are byte for byte the ones of the working build that the
first sign-off of ``c2d-eco1`` and the ECO's record used, and 1.0's is the
layout of commit 53f3bf1. 1.0's routed netlist and then the ECO's were
proved equal to their RTL (exit status 0 each), and the ECO placed its gate where it did before::

    eco1: u_row_cache.u_bilinear.eco1_blank placed at (1949.02, 840.48) um MX, 0.7 um from the centre of its pins
    eco1: fillers removed: FILLER_307_4225
    eco1: route clean, no DRC or antenna violations
    eco: nothing to repair, the routed block is written unchanged

Sign-off of release 1.1
-----------------------

::

    PASS  frozen       6 of 6 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 2703 s
    PASS  slack        72 of 72 items passed, 2285 s
    PASS  bench        16 of 16 items passed, 2123 s
    PASS  gatesim      24 of 24 items passed, 2788 s
    PASS  drc          3 of 3 items passed, 2720 s
    PASS  mutants      2 of 2 items passed, 2972 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check held every main figure to the first whole sign-off
(``runs/signoff-eco1.rst``): setup +0.871 ns, hold +0.097 ns, power
108.5 mW, IR drop 0.82 mV, 1 cell added and 3 nets rerouted. The
``occlusion`` run of this bench, the one of commit 076e084, printed::

    first pixels of a row behind an earlier row: 15, pixels occluded by the pixel just before: 85
    first pixels of a row right after a nearer last pixel: 3, occluded pixels after a lower occluded pixel: 1053
    occluded outputs 3309: 3238 with rows resident, 0 at the eviction edge, 71 evicted
    BENCH PASS

Sign-off of release 1.0
-----------------------

Release 1.0's configuration was judged as before, against its own recorded
figures, on the rebuilt 1.0 layout::

    PASS  slack        72 of 72 items passed, 1840 s
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  mutants      2 of 2 items passed, 2535 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

``make checks`` on 1.0's layout and ``make eco1-checks`` on the ECO's both
passed, with the same figures apart from the met4 shapes:

======================== ================================ ================================
Check                    1.0                              1.1
======================== ================================ ================================
scan shift               8 chains, 0 wrong bits           8 chains, 0 wrong bits
four-state run           no unknown control output        no unknown control output
clock tree, ss           2.288 to 2.595 ns, skew 0.307 ns the same
clock trunk layers       2.21 um off met3 and met4        the same
padding                  3,050 cells, 0 short sides       the same
reserved met4 tracks     0 of 14,730 shapes               0 of 14,733 shapes
utilization              45.05% start, 46.01% final       the same
======================== ================================ ================================

Hand-off
--------

``make -j2 handoff`` on the same clone, with an empty home folder, built
release 1.1's views from the ECO's layout in 16 min beside the sign-off and
passed every check: the abstract's 848 reserved tracks (0 faults), the
netlist's eight chains (4,650 scan flops), the stand-alone constraints of
every mode at ss, tt and ff within 3 ps of the sign-off slack, and 803 arcs
at 216 ports per corner with none optimistic, at 15 fF and at the middle of
every interval of the tables. The six Liberty views are byte for byte the
working build's.
