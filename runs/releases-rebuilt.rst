Releases 1.0 and 1.1 rebuilt from their commits
================================================

``rtl/`` now holds release 2.0, so the earlier releases are rebuilt from
their own release commits. ``make releases`` clones the repository under
``build/releases``, checks out 3dc651f for 1.0 and 4a400ed for 1.1, runs
each commit's own ``make signoff`` in an environment without this
Makefile's settings, and then compares the routed DEF and netlist of every
layout that the commit builds with the recorded ones
(``release/layouts.sha256``, taken from the builds of the 1.0 and 1.1
release runs).

It ran once, with ``make -j2 releases``, on a clean clone of commit
220c2f9, beside the 2.0 work on the same machine. Both releases came back
byte for byte and signed off. It took 120 min, 56 of them for 1.0.

Release 1.0, commit 3dc651f
---------------------------

The routed netlist was proved equal to the RTL (exit status 0), and the
sign-off and the layout comparison gave::

    PASS  slack        72 of 72 items passed, 2146 s
    PASS  drc          3 of 3 items passed, 2794 s
    PASS  mutants      2 of 2 items passed, 3024 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    1.0/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    1.0/build/flow/results/sky130hd/c2d/base/6_final.v: OK

The project checks of that commit passed on the rebuilt layout, with 1.0's
figures: eight chains flushed, clock 2.288 to 2.595 ns and 0.307 ns of skew
at ss, starting utilization 45.05%.

Release 1.1, commit 4a400ed
---------------------------

The 1.1 commit builds 1.0's layout, makes the ECO on it, and signs off both
configurations. 1.0's routed netlist was proved equal to the RTL and the
ECO's to the patched RTL (exit status 0 each), and the sign-off and the
layout comparison gave::

    PASS  frozen       6 of 6 items passed, 380 s
    PASS  slack        72 of 72 items passed, 2482 s
    PASS  drc          3 of 3 items passed, 3410 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    1.1/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    1.1/build/flow/results/sky130hd/c2d/base/6_final.v: OK
    1.1/build/eco1/flow/results/sky130hd/c2d/base/6_final.def: OK
    1.1/build/eco1/flow/results/sky130hd/c2d/base/6_final.v: OK

The record check held both configurations to their recorded figures: setup
+0.871 ns, hold +0.097 ns, power 108.5 mW.

Releases 2.0 and 2.1
--------------------

Once main became the 90 MHz grade, 2.0 and 2.1 joined ``make releases``:
2.0 at 8b47a0d, and 2.1 at 6819e22, the commit whose ``make signoff`` and
release run are recorded (``runs/make-signoff-2.1.rst``,
``runs/release-2.1.rst``). Their routed DEFs and netlists were added to
``release/layouts.sha256`` from the clean build of 6819e22, which had
already reproduced 2.0's DEF of 8b47a0d byte for byte. ``make release-2.0``
and then ``make release-2.1`` ran from main at 0036e42 on the working
machine, one at a time, beside the grade's own layout runs.

Release 2.0, commit 8b47a0d, in 29 min. The routed netlist was proved equal
to the RTL (exit status 0), and::

    PASS  lvs          11 of 11 items passed, 969 s
    PASS  slack        72 of 72 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.0/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.0/build/flow/results/sky130hd/c2d/base/6_final.v: OK

2.0's own project checks passed with its figures: eight chains flushed
(590 x 7 and 520), clock 2.133 to 2.626 ns with 0.492 ns of skew at ss,
starting utilization 45.03%, 85 spare modules with a reach of 183.85 um
and metal revision 0.

Release 2.1, commit 6819e22, in 89 min. The commit builds 2.0's layout,
makes the metal change on it and signs off both configurations. Both routed
netlists were proved equal to their RTL (2.1's to the patched RTL), and::

    PASS  frozen       9 of 9 items passed, 516 s
    PASS  slack        72 of 72 items passed, 2766 s
    PASS  drc          3 of 3 items passed, 3545 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.1/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1/build/flow/results/sky130hd/c2d/base/6_final.v: OK
    2.1/build/rev1/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1/build/rev1/flow/results/sky130hd/c2d/base/6_final.v: OK

The project checks of that commit passed on both layouts: chains 3 and 7
of 591 and 522 flops on 2.1, clock 2.134 to 2.626 ns and 0.492 ns of skew
at ss, metal revision 1, eight mask layers that differ from 2.0's, all on
mcon and met1 to met4 and their vias, and every changed net timed (+1.157
ns setup in func at the slow corner, +0.117 ns hold at the fast one).

1.0 and 1.1 were not rebuilt again here. Their last rebuild is recorded
above, and their commits and recorded layouts are unchanged.

Releases 2.0, 2.1 and 2.1-90 for 2.1-90LP
------------------------------------------

With main at 2.1-90LP, 2.1-90 joined ``make releases`` at its release
commit afbc471, with the routed DEF and netlist of its clean ``make
signoff`` build (``runs/make-signoff-90.rst``) as the recorded layout, and
``make releases`` now rebuilds 2.0, 2.1 and 2.1-90. It ran from a clean
clone of main at 269474a under ``/var/cache``, with an empty ``HOME``, one
release at a time. So that only one whole sign-off ran at a time, the run
was stopped once 2.1 had passed, before 2.1-90 began. The machine was then
replaced, and after 2.1-90LP's first whole sign-off had ended, 2.1-90 was
rebuilt on its own with ``make release-2.1-90`` from a new clean clone of
main at 320177d under ``/var/cache``, again with an empty ``HOME``.

Release 2.0, commit 8b47a0d, 05:00 to 05:38. The routed netlist was proved
equal to the RTL (exit status 0), and::

    PASS  slack        72 of 72 items passed, 1538 s
    PASS  lvs          11 of 11 items passed, 1734 s
    PASS  mutants      2 of 2 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2081 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.0/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.0/build/flow/results/sky130hd/c2d/base/6_final.v: OK

Its project checks passed with 2.0's figures: eight chains flushed
(590 x 7 and 520), clock 2.133 to 2.626 ns with 0.492 ns of skew at ss,
starting utilization 45.03%, 85 spare modules with a reach of 183.85 um
and metal revision 0.

Release 2.1, commit 6819e22, 05:38 to 07:16. Both routed netlists were
proved equal to their RTL, and::

    PASS  frozen       9 of 9 items passed, 2517 s
    PASS  slack        72 of 72 items passed, 3501 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS c2d: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.1/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1/build/flow/results/sky130hd/c2d/base/6_final.v: OK
    2.1/build/rev1/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1/build/rev1/flow/results/sky130hd/c2d/base/6_final.v: OK

The project checks of that commit passed on both layouts, with chains 3 and
7 of 591 and 522 flops on 2.1, clock 2.134 to 2.626 ns at ss and metal
revision 1, as at its release.

Release 2.1-90, commit afbc471, 09:37 to 10:31 (54 min). The routed
netlist was proved equal to the RTL with ``scan_en`` at 0 (EQUIVALENT),
and::

    PASS  equiv        6 of 6 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 2622 s
    PASS  slack        72 of 72 items passed, 2672 s
    PASS  drc          3 of 3 items passed, 3003 s
    PASS  mutants      2 of 2 items passed, 3007 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.1-90/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1-90/build/flow/results/sky130hd/c2d/base/6_final.v: OK

Its project checks passed with 2.1-90's figures: eight chains flushed
(590 x 6, 591 and 522, 0 wrong bits), clock 2.490 to 2.940 ns with
0.450 ns of skew at ss over 4,295 sinks, the switch of ``scan_en`` +1.292 ns
of setup at ss, 317 trunk nets with the longest run off met3 and met4
2.04 um, 2,917 padded cells, 0 of 15,311 met4 shapes on reserved tracks,
starting utilization 45.10%, and the pins equal to 2.0's. The lock is not
applicable there because the clone stood outside the project's folder.

Notes
-----

* The lock check had nothing to compare in a clone under ``build/``, and
  the command reports it as not applicable. The limits that each release
  commit includes are those that passed the lock check at its release.
  Every other check ran in full, and both configurations of 1.1 and the one
  of 1.0 gave SIGNOFF PASS.
* The GDS files are not compared, because the stream carries the time it
  was written. The DEF and the netlist fix every cell, wire and via.
* The hand-off views of 1.0 and 1.1 were not rebuilt here.

Release 2.1-90LP, commit 66fcfd2
--------------------------------

``make release-2.1-90LP`` first ran for 2.1-90LP-B on commit 355e9ad. Its
sign-off passed and the layout came back byte for byte, but that record
was written while the project checks were still running, so it counted
neither them nor the exit status of the target.

It ran again on main at adf16df, from 07:43 to 08:40, with an empty home
folder and only the tool paths in the environment, beside ``make
checks-self-test`` for its first 20 min. The target ended with exit status
0. 66fcfd2's own ``make signoff`` proved the routed netlist equal to the
RTL (EQUIVALENT, exit 0) and gave::

    PASS  slack        72 of 72 items passed, 2893 s
    PASS  mutants      2 of 2 items passed, 3010 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    2.1-90LP/build/flow/results/sky130hd/c2d/base/6_final.def: OK
    2.1-90LP/build/flow/results/sky130hd/c2d/base/6_final.v: OK

Every project check of 66fcfd2 passed, with 2.1-90LP's figures: eight
chains flushed (590 x 6, 591 and 522, 0 wrong bits), the four-state run,
the clock at three corners (ss 2.335 to 2.766 ns, skew 0.431 ns), the
switch of ``scan_en`` at ss and ff, trunk layers, padding, reserved tracks,
starting utilization 45.11%, the spares (farthest logic cell 389.21 um
from one after routing, reported), the pins against 2.0's, the lockstep
(12 of 12 runs against afbc471), the release equivalence and the 20 port
enables.
