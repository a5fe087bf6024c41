Release 2.0
===========

Release 2.0 is the layout that ``make gds`` builds at commit 6e4f20c and
later, with its first whole sign-off recorded in ``runs/signoff.csv`` at
commit 8b47a0d (``runs/signoff-2.0-first.rst``). ``make signoff`` rebuilt
it from a clean checkout of commit 169e24a byte for byte and signed it off
(``runs/make-signoff-2.0.rst``). The sign-off command's release run,
``signoff run signoff/c2d.toml --release -j 4``, was then run on that
clone's build, with an empty home folder. The commits after 8b47a0d change
records, documents and the hand-off's reference figures only. It took
39 min beside the hand-off run below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    9 of 9 items passed, 477 s
    PASS  lvs          11 of 11 items passed, 1076 s
    PASS  equiv        6 of 6 items passed, 1136 s
    PASS  rtl          7 of 7 items passed, 1367 s
    PASS  bench        16 of 16 items passed, 1888 s
    PASS  coverage     3 of 3 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  slack        72 of 72 items passed, 2078 s
    PASS  clocks       24 of 24 items passed, 2228 s
    PASS  mutants      2 of 2 items passed, 2307 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``make-signoff-2.0`` and of the first whole
sign-off: setup slack 1.1373 ns, hold slack 0.12512 ns, power 109.99 mW,
cell area 323,012 um2, 22,940 synthesized cells.

Hand-off
--------

``make -j2 handoff HANDOFF_THREADS=2`` on the same clone, with an empty
home folder, built the hand-off views of release 2.0 from a copy of the
rebuilt layout (``HANDOFF_DEF`` and ``HANDOFF_GDS`` under
``build/handoff-layout``, with make's ``-o build/flow/settings.txt``, so
that the release run read a layout that nothing rewrote). It took 31 min
and passed every check of ``runs/handoff-2.0.rst``::

    netlist: 8 chains, 4650 scan flops
    netlist: 146 spare flops in no chain, each with SCE and SCD tied low in its own module
    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    spare_modules: 85 modules, 1506 cells
    check: func ss_100C_1v60 setup slack +1.229 ns, sign-off +1.229 ns, difference -0.000 ns
    check: capture ss_100C_1v60 setup slack +1.137 ns, sign-off +1.137 ns, difference +0.000 ns
    check: shift ss_100C_1v60 setup slack +10.873 ns, sign-off +10.873 ns, difference -0.000 ns
    check: func ff_n40C_1v95 hold slack +0.124 ns, sign-off +0.125 ns, difference -0.001 ns
    model: PASS 803 arcs at 216 ports, 0 optimistic, 0 faults     (func, each corner)
    model: PASS 802 arcs at 216 ports, 0 optimistic, 0 faults     (shift, each corner)
    model: PASS 804 arcs at 216 ports, 0 optimistic, 0 faults     (capture, each corner)

The table of spare modules written from the rebuilt layout matched the
committed ``doc/spare_modules.rst``, and all 54 comparisons between the
loads passed. Each timing view is written in a session with one corner
loaded.

The repository keeps no tags, so the release is named by its commits here
and in the README. What stays open and what rests on the SRAMs'
typical-only view is listed in the README's Status.
