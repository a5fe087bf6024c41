Layout of 2.1-90LP-B, the mended RTL
=====================================

Release 2.1-90LP had two defects in its RTL. A short ``hresetn`` that met
a load's acknowledge left the register file taking the old acknowledge as
current, and a frame of an odd number of whole rows made the next frame lose
640 cycles. The mends (bcacc65) change ``c2d_regs`` and ``c2d_raygen`` and
add four flops. A metal-only change was not tried: the register file needs
a three-bit count, a flop for the held COMMIT and new logic in front of the
request, and the ray generator a changed next-state term, so we laid the
design out again from the same scripts. No flow setting and no script
changed. The outline, die, pins, macro places, power grid and reserved
tracks are 2.0's, as for every 90 MHz layout.

What was run
------------

``make gds`` with 4 threads, from synthesis to GDS in about 4 min, on the
RTL of bcacc65 and the constraints of c7bd11d (a comment changed; the
netlist is the same). Then ``make equivalence-route``, ``make checks`` (with
the bench of b42204a for the lockstep), ``signoff run --only
slack,clocks,electrical,sdc,constrained,power,ir`` and ``make handoff``, all
on that layout, before the first whole sign-off
(``runs/signoff-90lp-b-first.rst``).

Synthesis gave 24,100 cells in its log (the ten macros included) and 4,657
registers, against 24,199 and 4,653 for 2.1-90LP. The four new registers
are the count and the held COMMIT of ``c2d_regs``. The routed netlist was
proved equal to the RTL::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Results
-------

==================================== ================ ================
Figure                               2.1-90LP-B       2.1-90LP
==================================== ================ ================
flow setup at ss, func and capture   +0.465 ns        +0.202 ns
flow hold at ff                      +0.125 ns        +0.133 ns
sign-off slack check, setup at ss    +0.458 ns        +0.197 ns
sign-off slack check, hold at ff     +0.107 ns        +0.134 ns
shift setup at ss                    +9.009 ns        +8.588 ns
power on the workload (estimate)     90.70 mW         90.23 mW
IR drop (estimate)                   0.878 mV         0.556 mV
clock mean insertion at ss           3.060 ns         2.679 ns
clock skew at ss, sign-off           0.441 ns         0.364 ns
port skew                            0.313 ns         0.235 ns
clock-pin slew at tt                 135.3 ps         141.5 ps
own clock check at ss, every sink    2.599 to 2.994   2.335 to 2.766
                                     ns, 0.395 ns     ns, 0.431 ns
detailed route DRC                   0                0
global route                         1 gcell edge     the same
                                     1 track over the
                                     adjusted
                                     capacity, with
                                     free tracks
==================================== ================ ================

The flow's figures are those of its ECO stage on the routed layout, each
corner on its own extraction. The sign-off figures are from the partial run
above, and the own clock check is ``make check-clock`` without derates.

Every project check passed: eight chains flushed with 0 wrong bits (590 x 6,
591, 526), the four-state run, the clock at three corners, the switch of
``scan_en`` (setup +0.748 ns at ss, hold +0.346 ns at ff), trunk layers
(longest run off met3 and met4 1.87 um, pin access), padding (2,561 cells,
0 short), reserved tracks (0 of 16,736 met4 shapes on them), starting
utilization 45.11% (46.39% final), the spares (96 modules), the pins against
2.0's, the lockstep against 2.1-90's RTL with the mends (12 of 12 runs, 0
mismatches), the release equivalence (EQUIVALENT against the ungated copy
and against afbc471 with the mends) and the 20 port enables.

The tree came out about 0.38 ns later than 2.1-90LP's at ss, still 0.44 ns
inside the 3.5 ns limit, and its skew over every sink fell under the plan's
aim of 0.4 ns. The worst setup path is the same class as before, from
``color_in_sof`` into the write address register of the row cache, now with
0.26 ns more. Hold at ff lost 27 ps and is at +0.107 ns, on the row cache's
``color_word`` scan input.

SRAM paths and clock pins
-------------------------

A short timing session read the final netlist with the flow's slow
extraction, the ss cells, the SRAMs' typical view and the func
constraints. The SRAM reads keep +0.90 ns (out of a 1024x8 macro into
``u_occlusion.last_written``), the paths into the SRAMs +0.82 ns and hold
into them +0.76 ns at ss, against +1.08, +1.03 and +0.72 ns on 2.1-90LP's
layout, which the same session gave again on its rebuild. Sign-off's own
reports carry the same paths at +0.995, +0.889 and +0.818 ns. All rest on
the typical SRAM view and are estimates.

The placement's estimates put the registers' mean at 3.26 ns at ss, against
2.82 ns on 2.1-90LP, so the SRAM branches took 24 pads against 16. After
routing the registers and spare flops lie at 2.60 ns to 2.97 ns and the
SRAM pins at 2.69 ns to 2.99 ns, up to 0.02 ns after the latest register.

Self-test of the lockstep
-------------------------

``make check-lockstep-self-test`` ran on fdc5133, with the reference built
from afbc471 and the mends. The planted fault (the cache read port clocked
from the write gate) failed the workload run as on 2.1-90LP, with 119,421
mismatches in 1,426,194 compares and 151,521 selected read edges without a
clock. The rest of ``make checks-self-test`` was not run this time.

Open
----

* The routed spares' reach is reported, not held: the farthest logic cell
  (``remap5953``) is 484.7 um from a spare module, and three lie beyond
  200 um (2.1-90LP: 389.2 um).
* A chip that balanced its neighbours to 2.1-90LP's insertion must balance
  them again, since the mean moved 0.38 ns later.
* Power, IR drop and every path through the SRAMs rest on the SRAMs'
  typical-only view and are estimates.
