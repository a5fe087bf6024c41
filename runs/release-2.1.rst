Release 2.1
===========

Release 2.1 is the layout that ``make rev1-gds`` builds from 2.0's routed
database at commit b2f963c and later, with its first whole sign-off
recorded in ``runs/signoff.csv`` at commit a0c1ca5
(``runs/signoff-2.1-first.rst``). ``make signoff`` rebuilt it, and 2.0 with
it, from a clean checkout of a0c1ca5 byte for byte and signed both off
(``runs/make-signoff-2.1.rst``).

Release run
-----------

The sign-off command's release run,
``signoff run signoff/c2d-rev1.toml --release -j 8``, was run with an empty
home folder on that clone's build, brought forward to commit 212f232. The
commits after a0c1ca5 change records, documents and the make rule that
lets ``make handoff`` build both releases, and nothing that the layout or
sign-off reads. The run took 40 min beside the hand-off run below and
ended in SIGNOFF PASS, exit 0::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  bench        16 of 16 items passed, 1053 s
    PASS  crossings    10 of 10 items passed, 1121 s
    PASS  frozen       9 of 9 items passed, 1140 s
    PASS  lvs          11 of 11 items passed, 1543 s
    PASS  equiv        6 of 6 items passed, 1691 s
    PASS  slack        72 of 72 items passed, 1777 s
    PASS  rtl          7 of 7 items passed, 1923 s
    PASS  gatesim      24 of 24 items passed, 2025 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the first whole sign-off and of
``make-signoff-2.1``:

============================== ==============
Figure                         Release run
============================== ==============
setup slack, worst mode, ss    1.1379 ns
hold slack, worst mode, ff     0.12516 ns
power, workload (estimate)     110.0 mW
IR drop (estimate)             0.823 mV
cell area                      323,012 um2
synthesized cells              23,013
cells added, removed, moved,   0, 0, 0, 0
resized
nets rerouted                  30
============================== ==============

The report read 2.0's DEF with sha256 93dd5029... and 2.1's with
1d4278b6..., the hashes of ``make-signoff-2.1``.

An earlier attempt on the same build, at -j 4, was stopped after 57 min
at a session's time limit, with 15 checks passed and none failed. It gave
no verdict and is not counted.

Hand-off
--------

``make -j2 handoff`` ran with an empty home folder on a copy of the same
clone's build, at the same commit, beside the release run. The copy sits
in another folder, so the flow's settings named other paths and make
routed 2.0 and made 2.1's ECO again: both DEFs came back byte for byte
(93dd5029... and 1d4278b6...). It then built the views of both releases
in 63 min, exit 0::

    netlist: chain 3: 591 scan flops from scan_in[3] to scan_out[3]
    netlist: chain 7: 522 scan flops from scan_in[7] to scan_out[7]
    netlist: 143 spare flops in no chain, each with SCE and SCD tied low in its own module
    spare_modules: 85 modules, 1506 cells, 10 in use
    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    check: capture ss_100C_1v60 setup slack +1.138 ns, sign-off +1.137 ns, difference +0.001 ns (rst_n to spare_000_flop_1/RESET_B)
    check: func ff_n40C_1v95 hold slack +0.124 ns, sign-off +0.125 ns, difference -0.001 ns (scan_in[3] to u_project.persp_dv[3]$_DFF_P_/SCD)
    model: PASS 803 arcs at 216 ports, 0 optimistic, 0 faults     (func, each corner, both releases)
    model: PASS 802 arcs at 216 ports, 0 optimistic, 0 faults     (shift, each corner, both releases)
    model: PASS 804 arcs at 216 ports, 0 optimistic, 0 faults     (capture, each corner, both releases)

The sign-off figures that the constraint check prints are 2.0's, which
2.1's sign-off matches to 1 ps. The 54 comparisons between loads passed
for each release, and the spare tables written from the two layouts equal
``doc/spare_modules.rst`` and ``doc/spare_modules_2.1.rst``. Of the 105
view files of 2.1, 101 equal those that ``runs/handoff-2.1.rst`` describes
byte for byte. The three SPEF files differ in their ``*DATE`` line alone,
and the GDS in the dates of its library and structure records alone (518
records, every other record equal).

Release run after the testbench change
--------------------------------------

Commit 6819e22 changed 2.1's testbench (``runs/bench-rev1-side.rst``), so
the release run was made again, at -j 8 with an empty home folder, on the
build of the fresh clone of 6819e22 that ``make signoff`` had just built
and signed off (``runs/make-signoff-2.1.rst``). It took 30 min and ended
in SIGNOFF PASS, exit 0, with the same figures::

    PASS  frozen       9 of 9 items passed, 964 s
    PASS  equiv        6 of 6 items passed, 1160 s
    PASS  lvs          11 of 11 items passed, 1207 s
    PASS  slack        72 of 72 items passed, 1389 s
    PASS  coverage     3 of 3 items passed, 1403 s
    PASS  bench        16 of 16 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 1676 s
    PASS  mutants      2 of 2 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 1803 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 31 passed; not applicable: rebuilt, levels, faults

The repository keeps no tags, so the release is named by its commits here
and in the README. What stays open and what rests on the SRAMs'
typical-only view is listed in the README's Status.
