Release 2.1-90LP from a clean checkout
======================================

``make signoff`` ran on a fresh clone of commit 66fcfd2, with no build
folder, an empty home folder and only the tool paths in the environment,
placed where the project's lock can be read. It ran synthesis (24,199
cells with the ten macros, 4,653 registers), the layout flow to the
routed, filled and streamed block, the equivalence proof of the routed
netlist against the RTL with ``scan_en`` held at 0, the whole sign-off of
``c2d-90lp`` at ``-j 4`` and the project's checks. It took 60 min (3,586 s)
and ended with exit status 0.

First attempt
-------------

The first ``make signoff``, on a fresh clone of 98d3296, signed off every
configuration in ``signoff/``, and ``signoff/c2d-90.toml`` was still there.
That sign-off of ``c2d-90`` on 2.1-90LP's layout passed 29 checks and
failed ``record``, which holds a run to the level's rows in
``runs/signoff.csv``, and those rows are 2.1-90's layout::

    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 90.234, recorded as 124.09 (within 2.48)
            fail wire_length_um: 1.9333e+06, recorded as 1.892e+06 (within 3.78e+04)
    SIGNOFF FAIL c2d-90 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run was stopped during the sign-off of ``c2d-90lp`` that came next.
2.1-90 is rebuilt and signed off from afbc471 with its own configuration
(``make release-2.1-90``), so commit 66fcfd2 took ``c2d-90.toml`` off main,
as 2.1-90 had taken 2.0's and 2.1's off, and kept the locked limits file.
The layout inputs did not change.

Rebuilt layout
--------------

The routed DEF and netlist are the same files as those of the first whole
sign-off (``runs/signoff-90lp-first.rst``) and of the hand-off
(``runs/handoff-90lp.rst``):

=============== ============================ ==============================
File            sha256                       Same as
=============== ============================ ==============================
routed DEF      ``27ea4f73be23ab39...``      the layout of 118d0a3
routed netlist  ``a1686519be432d8c...``      the layout of 118d0a3
=============== ============================ ==============================

Sign-off's DRC and LVS read this clone's own GDS (sha256
``fdcf1a6b87be...``). The equivalence proof gave
``Verdict: EQUIVALENT (exit 0)``.

Sign-off of c2d-90lp
--------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 868 s
    PASS  placement    4 of 4 items passed, 1371 s
    PASS  crossings    10 of 10 items passed, 1376 s
    PASS  antenna      1 of 1 items passed, 1390 s
    PASS  lvs          11 of 11 items passed, 2507 s
    PASS  rtl          7 of 7 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 3035 s
    PASS  power        4 of 4 items passed, 3072 s
    PASS  bench        16 of 16 items passed, 3093 s
    PASS  coverage     3 of 3 items passed, 3094 s
    PASS  slack        72 of 72 items passed, 3143 s
    PASS  ir           2 of 2 items passed, 3162 s
    PASS  gatesim      24 of 24 items passed, 3171 s
    PASS  mutants      2 of 2 items passed, 3274 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines for design, size, structure, grid, routing, macros, parasitics,
electrical, corners, constrained, clocks, exceptions and sdc, all PASS, are
left out above. The lock check found the locked files unchanged and no
pending row. The goals include the power goal of at most 100 mW. The
``record`` check held the run to the level's rows of ``runs/signoff.csv``,
and its figures equal the first whole sign-off's: setup slack 0.19696 ns,
hold slack 0.13444 ns, power 90.234 mW (estimate), cell area 330,443 um2,
24,189 synthesized cells, wire length 1.933 m, latency 28 cycles and 0.999
pixels per cycle.

Project checks
--------------

Every project check that ``make signoff`` runs passed on the clone's
build (excerpts)::

    scan: chain 0 length 590 expected 590, 738 bits checked, 0 wrong
    scan: chain 7 length 522 expected 522, 806 bits checked, 0 wrong
    xcheck: 2086 core and 1159 fabric cycles, 640 color and 300 depth beats, 300 outputs, 10 AHB transfers
    clock: ss_100C_1v60    2.335  2.766  0.431   4299  SPEF
    clock: tt_025C_1v80    1.333  1.591  0.259   4299  SPEF
    clock: ff_n40C_1v95    0.924  1.094  0.171   4299  SPEF
    enable: ss_100C_1v60 clk  setup    0.770 ns at u_row_cache.write_data[1]$_DFF_P_/SCE
    enable: ff_n40C_1v95 clk  hold     0.358 ns at u_raygen.row_ray[2][16]$_DFF_P_/SCE
    trunk: clk longest run off met3 and met4 1.53 um, limit 2.72 um of pin access
    padding: 2913 cells with six or more signal pins, 0 sides closer than one site (0.46 um), limit 0
    tracks: 848 reserved met4 tracks, pitch 3.68 um; 16219 met4 wire, via and pin shapes; 0 on a reserved track, limit 0
    utilization: starting 45.11% (24199 instances of the netlist), limit 45% +-1
    note: farthest logic cell u_row_cache._0989_, 389.21 um from a spare module, 3 beyond 200 um
    note: revision tie cells give 1 (bits 3 to 0 from LO LO LO HI), METAL_REVISION 1
    spare cell check passed
    pins: PASS die area and 216 pins equal to release 2.0's (name, direction, use, layer, shape, position, orientation, order)
    lockstep: 12 of 12 runs passed against afbc471, 0 failed
    equivalence-release: the RTL without its SRAM port gates equals afbc471 at every output and macro pin
    port_enables: 20 of 20 ports proved, 0 failed
    PORT ENABLES PASS

Chains 1 to 6 flushed with 0 wrong bits as well (590 flops each, 591 in
chain 6). The spares' reach on the routed layout is reported, not held,
as the README's Status says.

CI
--

``.ci/run`` ran on a clean clone of 66fcfd2 with an empty home folder,
beside this run, and printed ``ci: 9 passed, 0 failed`` in 1,617 s. It ran
on 98d3296 before that, beside the first attempt, with the same result in
1,488 s.
