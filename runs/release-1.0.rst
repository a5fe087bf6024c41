Release 1.0
===========

Release 1.0 is the layout of commit 53f3bf1, the one that the third whole
sign-off judged and that ``make signoff`` rebuilt from a clean checkout of
commit 3dc651f to the last digit. The sign-off command's release run,
``signoff run signoff/c2d.toml --release``, was run on that layout with the
sign-off inputs of commit 3dc651f (the commits after it change records,
documents and the hand-off scripts only)::

    PASS  slack        72 of 72 items passed, 491 s
    PASS  clocks       24 of 24 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 723 s
    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``signoff-third`` (setup slack 0.87061 ns, hold
slack 0.096666 ns, power 108.55 mW). The run took 40 minutes.

``make handoff`` on a fresh clone of commit dae7ee2, with an empty home
folder, built every hand-off view in 13 minutes and passed its checks: the
abstract's 848 reserved tracks (74 open edge to edge, 0 faults), the
netlist's eight chains (4,650 scan flops), and the stand-alone constraints
of every mode timed alone at ss, tt and ff, within 3 ps of the sign-off
slack (``runs/handoff-views.rst``).

The repository keeps no tags, so the release is named by its commits here
and in the README. What stays open and what rests on the SRAMs'
typical-only view is listed in the README's Status.
