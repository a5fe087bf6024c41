Designed clock tree trial
=========================

We tried to replace the builder's tree of ``clk`` with a designed one
(commit 5c0ab3f): a trunk of two clkbuf_16 stages up the middle channel to
a hub at the middle of the logic's sinks, five clkbuf_16 taps at the hub
(clock gates, ungated registers, south cache row, north cache row,
occlusion macros), the builder below the taps and below every clock gate
(``clock_tree_synthesis -clk_nets``), and delay cells ahead of every branch
that ended early. The plan and its budget are in the specification's clock
plan. Both trees were built from the same placed database of commit 5137bfc
and measured with ``make check-clock`` on the routed DEF and SPEF, and with
the flow's own final report.

Result
------

============================== ================= =================
Figure                         Builder's tree    Designed trial
============================== ================= =================
levels                         10 to 14          trunk 2, tap 1,
                                                 then the builder's
clock buffers (clk, at CTS)    806               750 cells, 213 of
                                                 them delay cells
insertion / skew, ss           3.063 / 0.369 ns  4.149 / 0.624 ns
insertion / skew, tt           1.775 / 0.225 ns  2.343 / 0.332 ns
insertion / skew, ff           1.237 / 0.163 ns  1.619 / 0.237 ns
setup slack, ss (flow)         +0.896 ns         +0.413 ns
hold slack, ss / ff (flow)     +0.441 / +0.129   +0.390 / +0.103
clock power, slow (flow)       3.21 mW           3.85 mW
sign-off, latency / skew       3.078 / 0.317 ns  not run
sign-off, clock slew (tt)      113 ps            not run
============================== ================= =================

The builder's tree gave the same figures as the signed-off build, and
sign-off (``--only slack,clocks,electrical``) passed all three groups on it.
The trial fails the specification's insertion and skew limits at ss::

    clock: ss_100C_1v60    3.525  4.149  0.624   4150  SPEF
    clock: FAIL insertion 4.149 ns is over 3.5 ns
    clock: FAIL skew 0.624 ns is over 0.6 ns

Budget against the trial, at ss on the placement's estimates before the
delay cells:

==================================== ======== ==============
Segment                              Budget   Trial
==================================== ======== ==============
port to hub, two trunk stages        0.80 ns  0.81 ns
tap                                  0.30 ns  0.26 to 0.47 ns
tap to clock gate input              0.55 ns  0.75 to 0.85 ns
clock gate                           0.35 ns  0.33 to 0.36 ns
clock gate to register               1.00 ns  0.32 to 1.50 ns
total (latest sink)                  3.00 ns  3.57 ns
==================================== ======== ==============

Cause
-----

* Given the tap nets and the gates' output nets, the builder builds each
  net alone. Nothing balances one gate's branch against another, so the
  sinks spread from 1.63 to 3.57 ns at placement. The whole-clock build
  balances them itself.
* Delay cells can only add latency, so the insertion is set by the slowest
  gated branch. That is the SRAM data gate, whose 128 registers cover
  685 x 1,072 um and sit 1.5 ns below it, plus 1.9 ns to the gate's input.
* A delay cell ahead of a large inverter of the builder (clkinv_16 has
  38 fF of input) is much slower than its nominal delay, and balancing
  overshot by up to 0.6 ns until each pad was checked and resized.
* Under ``-clk_nets`` the gated branches of ``hclk`` lose their balance
  too (1.0 ns of skew before the delay cells).

We keep the builder's tree. A designed tree would need its own balanced
structure below the taps, gates placed at the middle of their registers
and sized for their branches, and a clock gate branch no deeper than one
level, which the builder does not build when it is given the nets.

Not done
--------

* The test against placement (two placements of different density) was
  not completed. A second build at a placement density of 0.62 gave a
  placed database identical to the first, so it showed nothing, and we did
  not trace why.
* Sign-off was not run on the trial.
* Clock power is the flow's report at the slow corner with its default
  activity, not the workload's.
