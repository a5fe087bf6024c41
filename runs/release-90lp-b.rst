Release 2.1-90LP-B
==================

Release 2.1-90LP-B is the layout that ``make signoff`` builds at commit
c1011db and later, the layout of ``runs/layout-90lp-b.rst`` (routed DEF
sha256 ``299c8e5ba0b9...``), with its first whole sign-off recorded in
``runs/signoff.csv`` (``runs/signoff-90lp-b-first.rst``). ``make signoff``
rebuilt it from a clean checkout of c1011db byte for byte and signed it off
(``runs/make-signoff-90lp-b.rst``).

Release run
-----------

The sign-off command's release run,
``signoff run signoff/c2d-90lp.toml --release -j 8``, ran with an empty
home folder on that clone and its build, after its ``make signoff`` had
signed off and while its project checks finished. It took 42 min and ended
in SIGNOFF PASS, exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 1119 s
    PASS  equiv        6 of 6 items passed, 1160 s
    PASS  lvs          11 of 11 items passed, 1340 s
    PASS  coverage     3 of 3 items passed, 1594 s
    PASS  antenna      1 of 1 items passed, 1609 s
    PASS  bench        16 of 16 items passed, 1665 s
    PASS  slack        72 of 72 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 1823 s
    PASS  mutants      2 of 2 items passed, 1915 s
    PASS  rtl          7 of 7 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 2521 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines for design, size, structure, crossings, grid, routing, macros,
power, ir, parasitics, electrical, corners, constrained, clocks, exceptions
and sdc, all PASS, are left out above. The lock check found the locked
files unchanged and no pending row. Its figures equal those of the first
whole sign-off and of ``make-signoff-90lp-b``:

============================== ==============
Figure                         Release run
============================== ==============
setup slack, worst mode, ss    0.45818 ns
hold slack, worst mode, ff     0.1069 ns
power, workload (estimate)     90.701 mW
cell area                      331,917 um2
synthesized cells              24,090
wire length                    1.926 m
latency, throughput            28 cycles, 0.999
============================== ==============

The run's notes say what its checks left out, as for 2.1-90LP: equivalence
and the ``rtl`` check compare with ``scan_en`` at 0 and leave the scan
outputs out; 665 compare points of the ``rtl`` check rest on random cycles;
the crossing check takes ``rst_n`` as listed with its reason, without
verifying it, and checks structure only; the SRAMs are black boxes to LVS
and DRC, and their timing, power and IR drop are estimates; power has no
glitch power; the router's checker skips some LEF58_ENCLOSURE rules, and
nets with a non-default rule were held to the LEF's spacing; DRC did not
check density; and the three surviving mutants are those explained in the
testbench's README.
