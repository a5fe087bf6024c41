Releases 2.0 and 2.1 from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit a0c1ca5, the release commit
of 2.1, with no build folder and an empty home folder. It ran synthesis,
the layout flow to 2.0's routed and streamed block, the equivalence proof
of 2.0's routed netlist, the patches of ``eco/``, the synthesis of the
patched RTL, the ECO on 2.0's routed database to 2.1's streamed block, the
equivalence proof of 2.1's routed netlist, the whole sign-off of
``c2d-rev1`` and of ``c2d``, and then the project's checks on each release.
It took 118 min and ended with exit status 0. The commits after a0c1ca5
change records and documents, the hand-off's make rules and the README.

Rebuilt layouts
---------------

Both layouts came back byte for byte from the committed files, within the
first 3 minutes of the run:

======= ============================================= ========================
Release Final DEF, sha256                             Same as
======= ============================================= ========================
2.0     ``93dd5029da788e71...``                       2.0's first sign-off
2.1     ``1d4278b6342f348c...``                       2.1's first sign-off
======= ============================================= ========================

The routed netlist of 2.1 is also the same file (sha256
``fd08f45ac4fa5ccc...``). Both routed netlists were proved equal to their
RTL, 2.1's to the patched RTL with its three spare flops named as their
registers, each with exit status 0.

Sign-off of 2.1
---------------

::

    PASS  crossings    10 of 10 items passed, 541 s
    PASS  frozen       9 of 9 items passed, 612 s
    PASS  lvs          11 of 11 items passed, 1317 s
    PASS  equiv        6 of 6 items passed, 2246 s
    PASS  rtl          7 of 7 items passed, 2461 s
    PASS  bench        16 of 16 items passed, 2463 s
    PASS  coverage     3 of 3 items passed, 2914 s
    PASS  slack        72 of 72 items passed, 3058 s
    PASS  gatesim      24 of 24 items passed, 3526 s
    PASS  drc          3 of 3 items passed, 3543 s
    PASS  mutants      2 of 2 items passed, 3647 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check held the run to 2.1's rows of ``runs/signoff.csv``,
and its figures equal the first whole sign-off's: setup slack 1.1379 ns,
hold slack 0.12516 ns, power 110 mW, cell area 323,012 um2, 23,013
synthesized cells, latency 28 cycles and 0.999 pixels per cycle. The goals
gave 0 cells added, removed, moved and resized and 30 nets rerouted.

Sign-off of 2.0
---------------

::

    PASS  equiv        6 of 6 items passed, 923 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  rtl          7 of 7 items passed, 1210 s
    PASS  slack        72 of 72 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1568 s
    PASS  lvs          11 of 11 items passed, 2059 s
    PASS  mutants      2 of 2 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2940 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are 2.0's first whole sign-off's: setup slack 1.1373 ns, hold
slack 0.12512 ns, power 109.99 mW, 22,940 synthesized cells.

Project checks
--------------

Every project check passed on both releases:

================== ============================== ==============================
Check              2.0 (``make checks``)          2.1 (``make rev1-checks``)
================== ============================== ==============================
scan shift         chains 0 to 6 of 590, chain 7  chain 3 of 591, chain 7 of
                   of 520, 0 wrong bits           522, the rest 590, 0 wrong
unknown outputs    none                           none, on the patched RTL
clock at ss        2.133 to 2.626 ns, skew 0.492  2.134 to 2.626 ns, skew 0.492
trunk, padding,    passed                         passed
reserved tracks
utilization        45.03%, 46.25% final           45.03%, 46.25% final
spares, revision   0 from LO on all four bits     10 cells in use, 1 from HI on
                                                  bit 0
masks              not applicable                 8 layers differ, all on mcon
                                                  and met1 to met4 and their
                                                  vias
timing of 2.1      not applicable                 every mode and every changed
                                                  net met, worst 1.072 ns setup
                                                  and 0.117 ns hold
================== ============================== ==============================

Again after the testbench change
--------------------------------

Commit 6819e22 added frames beside the image on evicted rows to 2.1's
testbench (``runs/bench-rev1-side.rst``), which changes what the ``bench``,
``coverage``, ``mutants`` and ``gatesim`` checks of ``c2d-rev1`` run.
``make signoff`` was therefore run again on a fresh clone of 6819e22, with
no build folder and an empty home folder. It took 87 min and ended with
exit status 0::

    SIGNOFF PASS c2d-rev1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both DEFs came back byte for byte (``93dd5029...`` and ``1d4278b6...``),
2.1's routed netlist too (``fd08f45a...``), both routed netlists were proved
equal to their RTL, and every project check passed on both releases with
the figures of the table above. 2.1's timing reports are the same files as
those of the run on a0c1ca5.

================================= ================= =================
``c2d-rev1``                      a0c1ca5           6819e22
================================= ================= =================
bench, coverage, mutants, gatesim passed            passed
lines, branches                   98.8%, 97.9%      98.8%, 97.9%
mutants, all and control          27 of 30, 20/20   27 of 30, 20/20
setup, hold slack                 1.1379, 0.12516   1.1379, 0.12516
record                            18 of 18 passed   18 of 18 passed
================================= ================= =================

The new frames change no figure that sign-off records. The workload run,
whose cycles and power the record holds, is unchanged, and the RTL's line
and branch coverage did not move.
