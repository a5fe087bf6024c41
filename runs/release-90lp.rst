Release 2.1-90LP
================

Release 2.1-90LP is the layout that ``make signoff`` builds at commit
66fcfd2 and later, the fourth run of ``runs/power-layout.rst`` (routed DEF
sha256 ``27ea4f73be23...``), with its first whole sign-off recorded in
``runs/signoff.csv`` (``runs/signoff-90lp-first.rst``). ``make signoff``
rebuilt it from a clean checkout of 66fcfd2 byte for byte and signed it off
(``runs/make-signoff-90lp.rst``).

Release run
-----------

The sign-off command's release run,
``signoff run signoff/c2d-90lp.toml --release -j 8``, ran with an empty
home folder on that clone and its build, after its ``make signoff``. It
took 29 min (1,724 s) and ended in SIGNOFF PASS, exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  placement    4 of 4 items passed, 949 s
    PASS  antenna      1 of 1 items passed, 988 s
    PASS  lvs          11 of 11 items passed, 1086 s
    PASS  crossings    10 of 10 items passed, 1091 s
    PASS  coverage     3 of 3 items passed, 1126 s
    PASS  bench        16 of 16 items passed, 1183 s
    PASS  slack        72 of 72 items passed, 1371 s
    PASS  rtl          7 of 7 items passed, 1390 s
    PASS  gatesim      24 of 24 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  mutants      2 of 2 items passed, 1601 s
    PASS  power        4 of 4 items passed, 1650 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines for design, size, structure, grid, routing, macros, parasitics,
electrical, corners, constrained, clocks, exceptions and sdc, all PASS, are
left out above. The lock check found the locked files unchanged and no
pending row. Its figures equal those of the first whole sign-off and of
``make-signoff-90lp``:

============================== ==============
Figure                         Release run
============================== ==============
setup slack, worst mode, ss    0.19696 ns
hold slack, worst mode, ff     0.13444 ns
power, workload (estimate)     90.234 mW
cell area                      330,443 um2
synthesized cells              24,189
wire length                    1.933 m
latency, throughput            28 cycles, 0.999
============================== ==============

The run's notes say what its checks left out, as in 2.1-90's: equivalence
and the ``rtl`` check compare with ``scan_en`` at 0 and leave the scan
outputs out; 665 compare points of the ``rtl`` check rest on random cycles;
the crossing check takes ``rst_n`` as listed with its reason, without
verifying it, and checks structure only; the SRAMs are black boxes to LVS
and DRC, and their timing, power and IR drop are estimates; power has no
glitch power; the router's checker skips some LEF58_ENCLOSURE rules; DRC
did not check density; and the three surviving mutants are those explained
in the testbench's README.
