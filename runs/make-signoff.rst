make signoff from a clean checkout
==================================

A fresh clone of commit 5258181, with an empty ``build/`` and an empty home
folder, ran ``make signoff THREADS=12``: synthesis, the flow to the routed,
filled and streamed block, the equivalence proof of the routed netlist, the
whole sign-off and ``make checks``. It took 51 minutes, 40 of them in the
DRC deck.

The routed netlist was proved equal to the RTL, the ten SRAMs compared
at their pins (exit status 0). The sign-off ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's figures equal those of ``signoff-second`` to the last digit
(setup slack 0.86926 ns, hold slack 0.11868 ns, power 109.36 mW, cell area
314,280 um2), so the layout is rebuilt exactly from the committed files, and
the ``record`` check, held to ``runs/signoff.csv``, passed. Every project
check passed on the rebuilt block:

* scan shift: eight chains, 0 wrong bits
* unknown outputs after reset: none
* clock: 3.063 / 1.775 / 1.237 ns of insertion and 0.369 / 0.225 / 0.163 ns
  of skew at ss, tt and ff
* trunk layers, padding, reserved tracks and utilization: passed

What the run notes and leaves out:

* The ``rtl`` check proved 13,904 of 14,570 compare points; 666 points of
  the distortion unit's partial sums rest on 20,000 random cycles.
* The SRAMs are black boxes for LVS and have a typical-only timing view, so
  their timing, power and the IR drop that rests on it are estimates.
* Gate-level activity has no cell delays, so glitch power is left out.
