Release 2.1
===========

Release 2.1 is the layout that ``make rev1-gds`` builds from 2.0's routed
database at commit b2f963c and later, with its first whole sign-off
recorded in ``runs/signoff.csv`` at commit a0c1ca5
(``runs/signoff-2.1-first.rst``). ``make signoff`` rebuilt it, and 2.0 with
it, from a clean checkout of a0c1ca5 byte for byte and signed both off
(``runs/make-signoff-2.1.rst``).

The sign-off command's release run,
``signoff run signoff/c2d-rev1.toml --release -j 4``, was started on that
clone's build with an empty home folder and stopped after 57 min, before
it ended, at the session's time limit. Every check that had finished by
then passed, 15 with lock, design, size and structure, and none had
failed::

    PASS  frozen       9 of 9 items passed, 600 s
    PASS  equiv        6 of 6 items passed, 1110 s
    PASS  lvs          11 of 11 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  crossings    10 of 10 items passed, 2727 s
    PASS  coverage     3 of 3 items passed, 2727 s
    PASS  antenna      1 of 1 items passed, 2790 s
    PASS  placement    4 of 4 items passed, 3268 s
    PASS  bench        16 of 16 items passed, 3320 s
    PASS  power        4 of 4 items passed, 3321 s
    PASS  grid         7 of 7 items passed, 3341 s

The other checks, among them ``rtl``, ``slack``, ``gatesim``, ``mutants``,
``goals`` and ``record``, had not finished, so the release run has no
verdict and 2.1's release bars are not yet shown to hold. The run is to be
made again, whole, on a clean build of this commit or a later one.

The hand-off views of 2.1 were built on the working build, from the same
layout byte for byte (``runs/handoff-2.1.rst``), and not again on the
clean clone.
