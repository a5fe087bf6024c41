First whole sign-off of release 1.1
===================================

``signoff run signoff/c2d-eco1.toml --record -j 4`` ran on a clone of commit
b505260, with the ECO's layout, synthesized netlist and 1.0's final DEF
copied in from ``make eco1-gds`` of the same inputs. It took 48 min beside
other jobs and gave SIGNOFF PASS, with 30 checks passed and the record
written, not compared::

    PASS  frozen       6 of 6 items passed, 844 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1052 s
    PASS  slack        72 of 72 items passed, 2038 s
    PASS  bench        16 of 16 items passed, 2446 s
    PASS  gatesim      24 of 24 items passed, 2661 s
    PASS  drc          3 of 3 items passed, 2820 s
    PASS  mutants      2 of 2 items passed, 2894 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2d-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The bench was the one of commit b505260. Commit 076e084 then added the row
boundary case to the occlusion run. It changes no recorded figure, since
those come from the workload run and the layout.

Figures
-------

======================================== ============== ==============
Figure                                   1.0            1.1
======================================== ============== ==============
setup slack, every mode, ss              +0.871 ns      +0.871 ns
hold slack, ss and ff                    +0.520, +0.097 +0.520, +0.097
clock latency and skew                   2.58, 0.30 ns  2.58, 0.30 ns
port skew                                0.18 ns        0.18 ns
cell area                                307,585 um2    307,594 um2
synthesized cells                        23,227         23,648
power, workload                          108.5 mW       108.5 mW
static IR drop                           0.82 mV        0.82 mV
coverage, lines and branches             98.8%, 97.9%   98.8%, 97.9%
mutants, all and control                 90%, 100%      90%, 100%
cells added, nets rerouted               none           1, 3
======================================== ============== ==============

The cell area grew by the gate's 9.4 um2. The synthesized cell count is that
of the patched RTL synthesized whole, which sign-off compares the routed
netlist with. Synthesis is not incremental, so it differs from 1.0's by 421
cells although the layout gained one. The ``size`` check passed on it.

The three surviving mutants are 1.0's, explained in ``tb/README.rst``.
Power, IR drop and every path through an SRAM rest on the SRAMs'
typical-only view and are estimates.
