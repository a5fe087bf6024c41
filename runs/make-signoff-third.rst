make signoff from a clean checkout, third layout
================================================

A fresh clone of commit 3dc651f, with an empty ``build/`` and an empty home
folder, ran ``make signoff THREADS=8 NUM_CORES=6``: synthesis, the flow to
the routed, repaired, filled and streamed block (the ECO stage found nothing
to repair), the equivalence proof of the routed netlist, the whole sign-off
and ``make checks``. It took 47 minutes, 41 of them in the DRC deck.

The routed netlist was proved equal to the RTL, the ten SRAMs compared
at their pins (exit status 0). The sign-off ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's figures equal those of ``signoff-third`` to the last digit (setup
slack 0.87061 ns, hold slack 0.096666 ns, power 108.55 mW, cell area
307,585 um2, die area 6.5584 mm2), so the layout is rebuilt exactly from the
committed files, and the ``record`` check, held to ``runs/signoff.csv``,
passed. Every project check passed on the rebuilt block:

* scan shift: eight chains, 0 wrong bits
* unknown outputs after reset: none
* clock: 2.595 / 1.470 / 1.018 ns of insertion and 0.307 / 0.163 / 0.108 ns
  of skew at ss, tt and ff
* trunk layers, padding, reserved tracks and utilization: passed

A first attempt of the same run was stopped before its sign-off, because
the copy of the locked limits that the clone's sign-off compared against
was out of date on this machine. The run above is a second fresh clone.

CI (``bash .ci/run``) passed on another fresh clone of the same commit with
an empty home folder in 17 minutes 39 seconds, beside this run::

    ci: 6 passed, 0 failed

What the run notes and leaves out is as in ``signoff-third.rst``: the SRAM
figures are estimates, 666 compare points of the ``rtl`` check rest on
random cycles, and gate-level activity has no cell delays.
