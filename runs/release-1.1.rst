Release 1.1
===========

Release 1.1 is the layout that ``make eco1-gds`` builds from release 1.0's
final routed database, the ECO of ``runs/eco1.rst``. ``make signoff`` rebuilt
it from a clean checkout of commit 4a400ed byte for byte and signed off both
releases (``runs/make-signoff-1.1.rst``). The sign-off command's release
run, ``signoff run signoff/c2d-eco1.toml --release``, was then run on that
clone's build, with the sign-off inputs of commit 4a400ed (the commits after
it change records and documents only)::

    PASS  lvs          11 of 11 items passed, 1426 s
    PASS  bench        16 of 16 items passed, 1941 s
    PASS  frozen       6 of 6 items passed, 2050 s
    PASS  coverage     3 of 3 items passed, 2200 s
    PASS  slack        72 of 72 items passed, 2334 s
    PASS  clocks       24 of 24 items passed, 2537 s
    PASS  gatesim      24 of 24 items passed, 2584 s
    PASS  drc          3 of 3 items passed, 2840 s
    PASS  mutants      2 of 2 items passed, 2851 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d-eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of ``make-signoff-1.1`` and of the first whole
sign-off (setup slack 0.87057 ns, hold slack 0.096666 ns, power 108.54 mW,
1 cell added and 3 nets rerouted). The run took 48 minutes.

``make handoff`` on the same clone, with an empty home folder, built the
hand-off views of release 1.1 from the ECO's layout and passed its checks
(``runs/make-signoff-1.1.rst``, "Hand-off"). CI, ``bash .ci/run`` with an
empty home folder on a fresh clone of commit 4a400ed, passed in 21 min beside
``make signoff``::

    PASS  bench        16 of 16 items passed, 214 s
    SIGNOFF PARTIAL c2d-eco1 (not signed off): 3 passed; not run: coverage, mutants, ...
    ci: 8 passed, 0 failed

The repository keeps no tags, so the release is named by its commits here
and in the README. What stays open and what rests on the SRAMs'
typical-only view is listed in the README's Status.
