First whole sign-off of release 2.1-90LP-B
==========================================

``signoff run signoff/c2d-90lp.toml -j 8 --record`` ran on the layout of
``runs/layout-90lp-b.rst`` (routed DEF sha256 ``299c8e5ba0b9...``, netlist
``97530f9400f2...``), built from the inputs of dfacfbc. It wrote 16 rows
for ``c2d-90lp`` into ``runs/signoff.csv``, took 38 min beside a check
run and two simulations, and gave SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 492 s
    PASS  placement    4 of 4 items passed, 556 s
    PASS  crossings    10 of 10 items passed, 557 s
    PASS  bench        16 of 16 items passed, 1124 s
    PASS  slack        72 of 72 items passed, 1218 s
    PASS  rtl          7 of 7 items passed, 1466 s
    PASS  lvs          11 of 11 items passed, 1472 s
    PASS  routing      6 of 6 items passed, 1510 s
    PASS  coverage     3 of 3 items passed, 1580 s
    PASS  power        4 of 4 items passed, 1778 s
    PASS  ir           2 of 2 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2001 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  gatesim      24 of 24 items passed, 2141 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines for lock, design, size, structure, antenna, grid, parasitics,
electrical, corners, constrained, clocks, exceptions, sdc and macros, all
PASS, are left out above. The goals are the workload's throughput (999 per
mille, at least 950) and latency (28 cycles, at most 28), the die area,
and the power (90.701 mW, at most 100).

A comment in ``c2d_occlusion`` changed after this run (review row B1). The
build of that commit gave the same netlist, routed DEF, netlist and GDS,
byte for byte, so the run stands for it. The clean-checkout ``make
signoff`` of the release commit runs the whole sign-off again.

Figures
-------

Timing through the SRAMs, power and IR drop rest on the SRAMs'
typical-only view and are estimates.

============================= ============== ==================================
Figure                        2.1-90LP-B     2.1-90LP (``signoff-90lp-first``)
============================= ============== ==================================
setup slack, func, ss         +0.458 ns      +0.197 ns
setup slack, capture, ss      +0.458 ns      +0.197 ns
setup slack, shift, ss        +9.009 ns      +8.588 ns
hold slack, ss                +0.460 ns      +0.469 ns
hold slack, ff                +0.107 ns      +0.134 ns
clock latency, mean at ss     3.060 ns       2.679 ns
clock skew (sign-off)         0.441 ns       0.364 ns
clock-pin slew at tt          135.3 ps       141.5 ps
port skew                     0.313 ns       0.235 ns
power, workload               90.70 mW       90.23 mW
of it the ten SRAMs           57.45 mW       57.44 mW
of it the clock network       9.25 mW        8.92 mW
registers                     12.38 mW       12.49 mW
logic                         11.62 mW       11.39 mW
leakage                       0.16 mW        0.16 mW
static IR drop                0.878 mV       0.556 mV
cell area, macros aside       331,917 um2    330,443 um2
synthesized cells             24,090         24,189
placed cells                  31,438         31,470
wire length                   1.926 m        1.933 m
latency, workload             28 cycles      28 cycles
throughput, workload          0.999          0.999
coverage, lines and branches  98.9%, 98.0%   98.8%, 97.9%
mutants, all and control      90%, 100%      90%, 100%
============================= ============== ==================================

``checks/power_breakdown.py`` on this run's power report splits the clock
network into 1.46 mW from the root to the clock gates, 6.06 mW behind the
register gates, 1.26 mW on the SRAM branches and 0.46 mW in the gates. The
SRAMs' 57.45 mW are the limits' allowance of 44.00 mW and 13.45 mW of the
macros' own power, so the port gating saves what it saved on 2.1-90LP. The
tree came out 0.38 ns later, and its part behind the register gates takes
0.27 mW more.

Worst paths
-----------

======= ================ ======== =================================== ==================================================
Mode    Check            Slack ns Start                               End
======= ================ ======== =================================== ==================================================
func    setup ss         +0.458   ``color_in_sof``                    ``u_row_cache.write_address[7]``
func    hold ff          +0.107   ``u_row_cache.write_word_odd``      ``u_row_cache.color_word[0]`` (scan input)
func    removal ff       +0.207   ``hresetn``                         ``u_regs.g_wide[0].value[30]``
shift   setup ss         +9.009   ``u_regs.reg_margin[1]``            ``u_cfg_sync.margin[1]``
capture recovery ss      +0.824   ``rst_n``                           ``spare_000_flop_1/RESET_B``
capture hold ff          +0.107   ``u_row_cache.write_word_odd``      ``u_row_cache.color_word[0]`` (scan input)
======= ================ ======== =================================== ==================================================

The worst setup path is the class of 2.1-90LP's, the color stream's start
of frame into the write stage's address register, with 0.26 ns more. Hold
at ff lost 27 ps, on a scan input of the row cache.

The ``rtl`` check proved 4,012 of 4,677 registers' next states, every
output, every register's clock and reset and all 540 macro inputs; 665 of
14,611 compare points, partial sums of the distortion unit, rest on 64
random runs of 20,000 cycles with no difference, as on 2.1-90LP. ``make
equivalence-route`` proves the whole routed netlist equal to the RTL with
``scan_en`` held at 0.

Coverage and mutants
--------------------

Lines 98.9% (694 of 702) and branches 98.0% (242 of 247), against 90%.
Mutants: 27 of 30 caught over all modules and 20 of 20 in the control
logic. The three survivors are 2.1's (two in the AHB write strobe's hold
condition, one in the never-reset margin register), each explained in the
testbench's README. No survivor lies in the new logic of ``c2d_regs`` or
``c2d_raygen``.

Not run here
------------

``make checks`` and ``make handoff`` ran on the same layout before this
run (``runs/layout-90lp-b.rst``). The hand-off constraint check then still
compared with 2.1-90LP's sign-off slack, and is run again with this run's.
