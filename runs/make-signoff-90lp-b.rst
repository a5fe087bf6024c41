Release 2.1-90LP-B from a clean checkout
========================================

``make signoff`` ran on a fresh clone of commit c1011db, with no build
folder, an empty home folder and only the tool paths in the environment,
placed where the project's lock can be read. It ran synthesis (24,100
cells with the ten macros, 4,657 registers), the layout flow to the
routed, filled and streamed block, the equivalence proof of the routed
netlist against the RTL with ``scan_en`` held at 0, the whole sign-off of
``c2d-90lp`` at ``-j 4`` and the project's checks. It took 73 min, beside
a CI run for its first 35 min, and ended with exit status 0.

Results
-------

The routed DEF and netlist came back byte for byte
(``299c8e5ba0b9...`` and ``97530f9400f2...``, those of
``runs/layout-90lp-b.rst``), and the routed netlist was proved equal to the
RTL (EQUIVALENT, exit 0). The sign-off read the lock and held every
recorded figure::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2413 s
    PASS  bench        16 of 16 items passed, 3056 s
    PASS  lvs          11 of 11 items passed, 3336 s
    PASS  rtl          7 of 7 items passed, 3388 s
    PASS  slack        72 of 72 items passed, 3875 s
    PASS  gatesim      24 of 24 items passed, 3922 s
    PASS  mutants      2 of 2 items passed, 4039 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks (design, size, structure, crossings, coverage, drc,
placement, antenna, grid, power, routing, ir, macros, corners, parasitics,
electrical, clocks, constrained, exceptions, sdc) passed too. Every project
check passed, with the figures of the layout run:

* scan: eight chains (590 x 6, 591, 526), 0 wrong bits
* the four-state run, and the clock at three corners (ss 2.599 to 2.994 ns,
  skew 0.395 ns)
* the switch of ``scan_en`` at ss and ff, trunk layers (1.87 um off met3
  and met4), padding (2,561 cells, 0 short), reserved tracks (0 of 16,736
  shapes), utilization (45.11% starting, 46.39% final)
* the spares (96 modules, the farthest logic cell 484.7 um from one after
  routing, reported) and the pins against 2.0's
* the lockstep against 2.1-90's RTL with the mends (12 of 12 runs), the
  release equivalence (EQUIVALENT twice) and the 20 port enables

CI
--

``.ci/run`` ran on a fresh clone of c1011db with an empty home folder and
gave ``ci: 9 passed, 0 failed`` in 35.5 min, against 25 min for 2.1-90LP.
The bench, coverage and mutant checks took most of it, because the
``fabric_reset`` run now takes about 192,000 cycles in place of 54,000.
That is over the aim of 20 min and well under the limit of 180.

2.1-90LP
--------

``make release-2.1-90LP`` ran afterwards (``runs/releases-rebuilt.rst``).

Main at 5225fbb
---------------

``make signoff`` ran again on a fresh clone of main at 5225fbb (the
interface wording of the cut row's wait, the release equivalence's second
self-test fault and CI in three streams; no RTL, constraint or layout
change), under ``/work`` with an empty home folder and only the tool
paths, alone on the machine. It took 67.5 min and ended with exit status
0. The routed DEF and netlist came back byte for byte (``299c8e5ba0b9...``
and ``97530f9400f2...``), the routed netlist was proved equal to the RTL,
the sign-off read the lock and gave ``SIGNOFF PASS c2d-90lp: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, and every project check
passed with the figures above (clock at ss 2.599 to 2.994 ns, skew 0.395
ns; lockstep 12 of 12; release equivalence; 20 port enables).
