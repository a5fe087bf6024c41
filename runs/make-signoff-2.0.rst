Release 2.0 from a clean checkout
=================================

``make signoff`` ran on a fresh clone of commit 169e24a, with no build
folder and an empty home folder, on a newly set-up machine with nothing
cached. It ran synthesis, the layout flow with the spare modules and the
revision ties to the routed, filled and streamed block, the equivalence
proof of the routed netlist, the whole sign-off of ``c2d`` and then the
project's checks. It took 41 min and ended with exit status 0. The commits
after 8b47a0d, the release commit, change records, documents and the
hand-off's reference figures only.

Rebuilt layout
--------------

The final DEF is byte for byte the one of the working build that the first
whole sign-off of 2.0 read (sha256 ``93dd5029da78...``), so the layout of
commit 6e4f20c is rebuilt exactly from the committed files. The routed
netlist was proved equal to the RTL with ``scan_en`` held at 0 and the ten
SRAMs compared at their pins (exit status 0).

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 550 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  bench        16 of 16 items passed, 1483 s
    PASS  slack        72 of 72 items passed, 1699 s
    PASS  lvs          11 of 11 items passed, 1793 s
    PASS  clocks       24 of 24 items passed, 1896 s
    PASS  gatesim      24 of 24 items passed, 1993 s
    PASS  drc          3 of 3 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 2193 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS c2d: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check held the run to ``runs/signoff.csv`` (first whole
sign-off of 2.0), and its figures equal that run's: setup slack
1.1373 ns, hold slack 0.12512 ns, power 109.99 mW, cell area 323,012 um2,
wire length 1.914 m, 22,940 synthesized cells, latency 28 cycles and
throughput 0.999 pixels per cycle.

Project checks
--------------

Every project check passed on the rebuilt block:

* scan shift: chains 0 to 6 of 590 flops and chain 7 of 520, 0 wrong bits
* unknown outputs after reset: none, over 2,086 core and 1,390 fabric
  cycles
* clock, over every register, spare flop and SRAM clock pin (4,290 sinks):
  2.133 to 2.626 ns at ss (0.492 ns of skew), 1.224 to 1.511 ns at tt
  (0.287 ns), 0.842 to 1.037 ns at ff (0.196 ns)
* trunk layers (longest run off met3 and met4 2.04 um), padding (3,188
  cells, 0 short), reserved tracks (0 of 14,900 shapes) and utilization
  (45.03% starting, 46.25% final)
* spares on the routed layout: 85 complete modules, spare flops on clk 140
  and hclk 6, farthest logic cell 183.85 um from a module (reported, not
  held), revision ties giving 0 from LO on all four bits

CI, ``bash .ci/run`` with an empty home folder on a fresh clone of the same
commit, passed in 13 min 45 s on the same machine::

    SIGNOFF PARTIAL c2d (not signed off): 5 passed; ...
    note: 146 spare flops in no chain
    note: revision tie cells give 0 (bits 3 to 0 from LO LO LO LO), METAL_REVISION 0
    ci: 8 passed, 0 failed

What the run notes and leaves out, as in the first 2.0 sign-off:

* The ``rtl`` check proved 13,904 of 14,570 compare points; 666 partial
  sums of the distortion unit rest on 20,000 random cycles.
* Timing, power and IR drop through the SRAMs rest on their typical-only
  view and are estimates. IR drop is static, fed at the block's met5 pins.
* The DRC check did not check density.
* Three mutants survive, each explained in ``tb/README.rst``.
