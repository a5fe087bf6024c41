First whole sign-off of release 2.1-90LP
========================================

``signoff run signoff/c2d-90lp.toml -j 8 --record`` ran on commit 320177d,
whose layout inputs are those of 118d0a3 (run 4 of
``runs/power-layout.rst``, routed DEF sha256 ``27ea4f73be23...``), rebuilt
by ``make equivalence-route`` on a new machine in 113 s with the same DEF.
It wrote 16 rows for ``c2d-90lp`` into ``runs/signoff.csv``, took 27 min,
and gave SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 412 s
    PASS  bench        16 of 16 items passed, 439 s
    PASS  crossings    10 of 10 items passed, 458 s
    PASS  placement    4 of 4 items passed, 472 s
    PASS  antenna      1 of 1 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 1090 s
    PASS  routing      6 of 6 items passed, 1345 s
    PASS  grid         7 of 7 items passed, 1359 s
    PASS  coverage     3 of 3 items passed, 1376 s
    PASS  macros       11 of 11 items passed, 1409 s
    PASS  power        4 of 4 items passed, 1409 s
    PASS  slack        72 of 72 items passed, 1434 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1547 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  rtl          7 of 7 items passed, 1593 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS c2d-90lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines for lock, design, size, structure, parasitics, electrical,
corners, constrained, clocks, exceptions and sdc, all PASS, are left out
above. The goals are the workload's throughput (999 per mille, at least
950) and latency (28 cycles, at most 28), the die area, and the power
(90.234 mW, at most 100). An earlier start of the same run was stopped
when its machine was shut down and left no result.

On the same build ``make equivalence-route`` proved the routed netlist
equal to the RTL with ``scan_en`` at 0 (EQUIVALENT). ``make checks`` was
last run on this layout when it was made (``runs/power-layout.rst``, run
4); the clean-checkout run of ``make signoff`` runs it again.

Figures
-------

Timing through the SRAMs, power and IR drop rest on the SRAMs'
typical-only view and are estimates.

============================= ============== ============================
Figure                        2.1-90LP       2.1-90 (``signoff-90-first``)
============================= ============== ============================
clock period ``clk``          11.111 ns      11.111 ns
setup slack, func, ss         +0.197 ns      +0.399 ns
setup slack, capture, ss      +0.197 ns      +0.399 ns
setup slack, shift, ss        +8.588 ns      +8.654 ns
hold slack, ss                +0.469 ns      +0.471 ns
hold slack, ff                +0.134 ns      +0.111 ns
clock latency, mean at ss     2.679 ns       2.969 ns
clock skew (sign-off)         0.364 ns       0.426 ns
clock-pin slew at tt          141.5 ps       138 ps
port skew                     0.235 ns       0.314 ns
power, workload               90.23 mW       124.1 mW
of it the ten SRAMs           57.44 mW       90.8 mW
of it the clock network       8.92 mW        9.3 mW
registers                     12.49 mW       12.47 mW
logic                         11.39 mW       11.46 mW
leakage                       0.16 mW        not recorded
static IR drop                0.556 mV       0.897 mV
cell area, macros aside       330,443 um2    331,418 um2
synthesized cells             24,189         24,020
placed cells                  31,470         31,038
wire length                   1.933 m        1.892 m
latency, workload             28 cycles      28 cycles
throughput, workload          0.999          0.999
coverage, lines and branches  98.8%, 97.9%   98.8%, 97.9%
mutants, all and control      90%, 100%      90%, 100%
============================= ============== ============================

The SRAMs' 57.44 mW are the requirements' allowance of 44.00 mW and
13.44 mW of the macros' own Liberty power. The clock network's 8.92 mW
split by ``checks/power_breakdown.py`` is 1.39 mW from the root to the
clock gates, 5.79 mW behind the register gates, 1.26 mW on the SRAM
branches and 0.48 mW in the gates themselves.

Three counts of cells differ. The synthesis log gives 24,199 cells, which
count the ten SRAM macros. Sign-off's ``synth_cells`` (24,189) counts the
synthesized netlist's standard cells alone, and its ``size`` check
(24,175) leaves out the 8 buffers and 6 tie cells of that netlist as well.
For 2.1-90 the same two counts were 24,030 and 24,020: the difference of
10 is the macros there too.

Worst paths
-----------

The worst setup path at ss and hold path at ff of each mode, from the
``slack`` check's items:

======= ================ ======== =================================== ==================================================
Mode    Check            Slack ns Start                               End
======= ================ ======== =================================== ==================================================
func    setup ss         +0.197   ``color_in_sof``                    ``u_row_cache.write_address[6]``
func    hold ff          +0.134   ``u_project.ok[5]``                 ``u_project.g_depth[7].depth_q[5]`` (scan input)
func    removal ff       +0.210   ``hresetn``                         ``u_regs.g_wide[8].value[31]``
shift   setup ss         +8.588   ``u_regs.g_wide[9].value[30]``      ``u_cfg_sync.base_x[30]``
shift   hold ff          +0.134   ``u_project.ok[5]``                 ``u_project.g_depth[7].depth_q[5]`` (scan input)
capture setup ss         +0.197   ``color_in_sof``                    ``u_row_cache.write_address[6]``
capture recovery ss      +0.611   ``rst_n``                           ``spare_000_flop_1/RESET_B``
capture hold ff          +0.134   ``u_project.ok[5]``                 ``u_project.g_depth[7].depth_q[5]`` (scan input)
capture removal ff       +0.192   ``rst_n``                           ``u_reset_sync.held/RESET_B``
======= ================ ======== =================================== ==================================================

The worst path in func and capture is the color stream's start of frame
into the write stage's address register, with the chip's 6.7 ns of the
period spent outside the block; 2.1-90's was the color stream's valid
into the row cache's write clock gate. The new SRAM port gates are not
the worst endpoints: their enables keep +1.96 ns or more at ss
(``runs/power-layout.rst``). The least hold at ss is the removal of
``rst_n`` at the reset synchronizer in capture (+0.469 ns). The reset in
capture keeps +0.611 ns of recovery at ss, against +0.826 ns on 2.1-90.

The ``rtl`` check
-----------------

The ``rtl`` check proved 4,008 of 4,673 registers' next states, as it
counts them (2.1-90: 3,988 of 4,653), every output, every register's clock and reset and all 540
macro inputs; 665 of 14,599 compare points, partial sums of the distortion
unit (``u_distort.cross_sum``), rest on 64 random runs of 20,000 cycles,
with no difference, as in 2.1-90. ``make equivalence-route`` proves the
whole routed netlist equal to the RTL with ``scan_en`` held at 0.

Coverage and mutants
--------------------

Lines 98.8% (682 of 690) and branches 97.9% (233 of 238), against 90%.
Mutants: 27 of 30 caught over all modules and 20 of 20 in the control
logic. The three survivors are 2.1's (two in the AHB write strobe's
hold condition, one in the never-reset margin register), each explained
in the testbench's README; the port clock gates added none.
