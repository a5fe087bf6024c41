First whole sign-off of release 2.1-90
======================================

``signoff run signoff/c2d-90.toml -j 8 --record`` ran on commit 5f6a1d7,
whose layout inputs are those of 8707e49 (the second layout of
``runs/grade-layout-first.rst``, routed DEF sha256 ``0c659301ed6d...``),
rebuilt by ``make gds`` on a new machine in 98 s. It wrote 16 rows for
``c2d-90`` into ``runs/signoff.csv``, took 36 min beside ``make
equivalence-route`` and ``make checks`` for its first 3 min, and gave
SIGNOFF PASS::

    PASS  crossings    10 of 10 items passed, 512 s
    PASS  placement    4 of 4 items passed, 981 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  equiv        6 of 6 items passed, 985 s
    PASS  antenna      1 of 1 items passed, 1010 s
    PASS  grid         7 of 7 items passed, 1050 s
    PASS  coverage     3 of 3 items passed, 1189 s
    PASS  lvs          11 of 11 items passed, 1418 s
    PASS  routing      6 of 6 items passed, 1554 s
    PASS  macros       11 of 11 items passed, 1569 s
    PASS  power        4 of 4 items passed, 1726 s
    PASS  rtl          7 of 7 items passed, 1813 s
    PASS  slack        72 of 72 items passed, 1861 s
    PASS  ir           2 of 2 items passed, 1887 s
    PASS  gatesim      24 of 24 items passed, 1898 s
    PASS  mutants      2 of 2 items passed, 1985 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS c2d-90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines for lock, design, size, structure, parasitics, electrical,
corners, constrained, exceptions, clocks and sdc, all PASS, are left out
above. An earlier start of the same run was stopped when the machine was
shut down; it left no result.

On the same build, ``make equivalence-route`` proved the routed netlist
equal to the RTL with ``scan_en`` at 0 (EQUIVALENT), and ``make checks``
passed every project check: scan through all eight chains, the four-state
run, the clock at three corners, the switch of ``scan_en``, trunk layers,
padding, reserved tracks, utilization, spares and revision, and the pins
against 2.0's.

Figures
-------

Timing, power and IR drop through the SRAMs rest on their typical-only
view and are estimates.

============================= ============= ============================
Figure                        2.1-90        2.1 (``signoff-2.1-first``)
============================= ============= ============================
clock period ``clk``          11.111 ns     13.333 ns
setup slack, func, ss         +0.399 ns     +1.229 ns
setup slack, capture, ss      +0.399 ns     +1.138 ns
setup slack, shift, ss        +8.654 ns     +10.873 ns
hold slack, ss                +0.471 ns     +0.451 ns
hold slack, ff                +0.111 ns     +0.125 ns
clock latency, mean at ss     2.969 ns      2.512 ns
clock skew (sign-off)         0.426 ns      0.334 ns
clock-pin slew at tt          138 ps        138 ps
port skew                     0.314 ns      0.239 ns
power, workload               124.1 mW      110.0 mW
of it the ten SRAMs           90.8 mW       83.0 mW
of it the clock network       9.3 mW        not recorded
static IR drop                0.897 mV      0.823 mV
cell area, macros aside       331,418 um2   323,012 um2
synthesized cells             24,020        23,013
placed cells                  31,038        not recorded
wire length                   1.892 m       1.916 m
latency, workload             28 cycles     28 cycles
throughput, workload          0.999         0.999
coverage, lines and branches  98.8%, 97.9%  98.8%, 97.9%
mutants, all and control      90%, 100%     90%, 100%
============================= ============= ============================

The sign-off command counts 24,020 synthesized cells where the synthesis
log gives 24,030; the two count tie and buffer cells differently.

Worst paths
-----------

The worst setup path at ss and hold path at ff of each mode, from the
``slack`` check's items:

======= =============== ======== ================================ ===============================================
Mode    Check           Slack ns Start                            End
======= =============== ======== ================================ ===============================================
func    setup ss        +0.399   ``color_in_valid``               ``u_row_cache.u_write_gate.u_cell/GATE``
func    hold ff         +0.111   ``scan_in[3]``                   ``u_project.persp_dv[6]`` (scan input)
shift   setup ss        +8.654   ``u_regs.g_wide[11].value[2]``   ``u_cfg_sync.base_z[2]``
shift   hold ff         +0.111   ``scan_in[3]``                   ``u_project.persp_dv[6]`` (scan input)
capture setup ss        +0.399   ``color_in_valid``               ``u_row_cache.u_write_gate.u_cell/GATE``
capture recovery ss     +0.826   ``rst_n``                        ``spare_080_flop_1/RESET_B``
capture hold ff         +0.111   ``scan_in[3]``                   ``u_project.persp_dv[6]`` (scan input)
======= =============== ======== ================================ ===============================================

The worst path in func and capture is the color stream's valid into the
enable of the row cache's write clock gate, with the chip's 6.7 ns of the
period already spent outside the block. The worst register-to-register path of
the flow's last report was ``u_project.persp_dv[17]`` to
``u_distort.cross_sum[20]`` (``runs/grade-layout-first.rst``). The reset
in capture, 1.1 ns short on 2.0's layout at 11.111 ns, keeps +0.826 ns.
The least hold at ss is the removal of ``hresetn`` at a spare flop
(+0.471 ns).

The ``rtl`` check
-----------------

The ``rtl`` check proved 3,988 of the 4,653 registers' next states and
every output, clock, reset and macro input; 665 of 14,579 compare points,
partial sums of the distortion unit (``u_distort.cross_sum``), rest on 64
random runs of 20,000 cycles, with no difference, as 666 points did in
2.0 and 1.x. ``make equivalence-route`` proves the whole routed netlist
equal to the RTL with ``scan_en`` held at 0.

Coverage and mutants
--------------------

Lines 98.8% (682 of 690) and branches 97.9% (233 of 238), against 90%.
Mutants: 27 of 30 caught over all modules and 20 of 20 in the control
logic. The three survivors are 2.1's, each explained in the testbench's
README; the grade added none.
