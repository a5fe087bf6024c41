Release 2.1-90
==============

Release 2.1-90 is the layout that ``make signoff`` builds at commit afbc471
and later, the second layout of ``runs/grade-layout-first.rst`` (routed DEF
sha256 ``0c659301ed6d...``), with its first whole sign-off recorded in
``runs/signoff.csv`` (``runs/signoff-90-first.rst``). ``make signoff``
rebuilt it from a clean checkout of afbc471 byte for byte and signed it off
(``runs/make-signoff-90.rst``).

Release run
-----------

The sign-off command's release run,
``signoff run signoff/c2d-90.toml --release -j 8``, ran with an empty home
folder on a copy of that clone and its build, placed where the project's
lock can be read. It took 42 min, beside the CI run below, and ended in
SIGNOFF PASS, exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  crossings    10 of 10 items passed, 599 s
    PASS  antenna      1 of 1 items passed, 1101 s
    PASS  bench        16 of 16 items passed, 1572 s
    PASS  slack        72 of 72 items passed, 1658 s
    PASS  coverage     3 of 3 items passed, 1693 s
    PASS  power        4 of 4 items passed, 1789 s
    PASS  gatesim      24 of 24 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 1883 s
    PASS  lvs          11 of 11 items passed, 1946 s
    PASS  mutants      2 of 2 items passed, 1956 s
    PASS  rtl          7 of 7 items passed, 2001 s
    PASS  drc          3 of 3 items passed, 2540 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines for grid, parasitics, electrical, corners, routing, placement,
macros, constrained, clocks, exceptions and sdc, all PASS, are left out
above. The lock check found the 7 locked files unchanged, no pending row
and the locked limits included. Its figures equal those of the first
whole sign-off and of ``make-signoff-90``:

============================== ==============
Figure                         Release run
============================== ==============
setup slack, worst mode, ss    0.39919 ns
hold slack, worst mode, ff     0.11058 ns
power, workload (estimate)     124.1 mW
IR drop (estimate)             0.897 mV
cell area                      331,418 um2
synthesized cells              24,020
clock latency and skew, ss     2.969 ns, 0.426 ns
latency, throughput            28 cycles, 0.999
lines covered, mutants caught  98.8%, 90%
============================== ==============

The run's notes say what its checks left out, as in 2.1's: equivalence
and the ``rtl`` check compare with ``scan_en`` at 0 and leave the scan
outputs out; 665 compare points of the ``rtl`` check rest on random cycles;
the crossing check takes ``rst_n`` as listed with its reason, without
verifying it, and checks structure only; the SRAMs are black boxes to LVS
and their timing, power and IR drop are estimates; power has no glitch
power; the router's checker skips some LEF58_ENCLOSURE rules; DRC did not
check density; and the three surviving mutants are those explained in the
testbench's README.

CI
--

``.ci/run`` ran on a clean clone of commit 91538e0 with an empty home
folder, beside the release run, and printed ``ci: 8 passed, 0 failed`` in
31 min.
