Release 2.1-90 from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit afbc471, with no build
folder, an empty home folder and only the tool paths in the environment.
It ran synthesis (24,030 cells, 4,653 registers), the layout flow to the
routed, filled and streamed block, the equivalence proof of the routed
netlist against the RTL with ``scan_en`` held at 0, the whole sign-off of
``c2d-90`` at ``-j 4`` and the project's checks. It took 62 min and ended
with exit status 0. The commits after afbc471 change records and
documents only.

Rebuilt layout
--------------

The routed DEF and netlist are the same files as those of the first whole
sign-off (``runs/signoff-90-first.rst``):

=============== ============================ ==============================
File            sha256                       Same as
=============== ============================ ==============================
routed DEF      ``0c659301ed6d71ea...``      the layout of 8707e49
routed netlist  ``83990d304a732ac1...``      the layout of 8707e49
=============== ============================ ==============================

The streamed GDS differs from the working build's from byte 18, in the
header's date; KLayout's layout comparison of the two found the same cells
and shapes. Sign-off's DRC and LVS read this clone's own GDS. The
equivalence proof gave ``Verdict: EQUIVALENT (exit 0)``.

Sign-off of c2d-90
------------------

::

    PASS  crossings    10 of 10 items passed, 1048 s
    PASS  equiv        6 of 6 items passed, 1060 s
    PASS  lvs          11 of 11 items passed, 1406 s
    PASS  placement    4 of 4 items passed, 1668 s
    PASS  antenna      1 of 1 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  routing      6 of 6 items passed, 2746 s
    PASS  bench        16 of 16 items passed, 2749 s
    PASS  coverage     3 of 3 items passed, 2774 s
    PASS  slack        72 of 72 items passed, 2806 s
    PASS  macros       11 of 11 items passed, 3253 s
    PASS  power        4 of 4 items passed, 3307 s
    PASS  gatesim      24 of 24 items passed, 3379 s
    PASS  ir           2 of 2 items passed, 3410 s
    PASS  rtl          7 of 7 items passed, 3445 s
    PASS  mutants      2 of 2 items passed, 3471 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lines for design, size, structure, grid, parasitics, corners,
electrical, constrained, exceptions, clocks and sdc, all PASS, are left
out above. The lock check had no lock to read beside the clone and was not
applicable; the release run (``runs/release-90.rst``) compared it. The
``record`` check held the run to the grade's rows of ``runs/signoff.csv``,
and its figures equal the first whole sign-off's: setup slack 0.39919 ns,
hold slack 0.11058 ns, power 124.1 mW and IR drop 0.897 mV (estimates),
cell area 331,418 um2, 24,020 synthesized cells, clock latency 2.969 ns
and skew 0.426 ns, wire length 1.892 m, latency 28 cycles, 0.999 pixels
per cycle, lines 98.8%, branches 97.9% and mutants 90%.

Project checks
--------------

Every project check that ``make signoff`` runs passed on the clone's
build::

    scan: chain 6 length 591 expected 591, 737 bits checked, 0 wrong
    scan: chain 7 length 522 expected 522, 806 bits checked, 0 wrong
    SCAN PASS
    XCHECK PASS
    clock: ss_100C_1v60 passed
    clock: tt_025C_1v80 passed
    clock: ff_n40C_1v95 passed
    enable: ss_100C_1v60 passed
    enable: ff_n40C_1v95 passed
    trunk layers passed
    padding passed
    reserved tracks passed
    utilization passed
    note: farthest logic cell u_row_cache.u_occlusion._381_, 149.00 um from a spare module, 0 beyond 200 um
    note: revision tie cells give 1 (bits 3 to 0 from LO LO LO HI), METAL_REVISION 1
    spare cell check passed
    pins: PASS die area and 216 pins equal to release 2.0's (name, direction, use, layer, shape, position, orientation, order)

Chains 0 to 5 each held 590 flops, with 0 wrong bits.
