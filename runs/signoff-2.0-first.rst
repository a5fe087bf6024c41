First whole sign-off of release 2.0
===================================

``signoff run signoff/c2d.toml -j 4 --record`` ran on the layout that the
flow builds at commit 6e4f20c, with the spare modules stacked in two rows,
and wrote ``runs/signoff.csv`` (committed as 8b47a0d). It took 53 min beside
other runs and gave SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 724 s
    PASS  rtl          7 of 7 items passed, 2093 s
    PASS  lvs          11 of 11 items passed, 2181 s
    PASS  bench        16 of 16 items passed, 2298 s
    PASS  slack        72 of 72 items passed, 2371 s
    PASS  clocks       24 of 24 items passed, 2526 s
    PASS  ir           2 of 2 items passed, 2555 s
    PASS  gatesim      24 of 24 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 2969 s
    PASS  drc          3 of 3 items passed, 3172 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS c2d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spare cells needed no entry in the configuration. The equivalence
between the synthesized and the routed netlist, the structure check and
gate-level simulation took the spares and their open outputs as they are.

Figures
-------

Timing, power and IR drop through the SRAMs rest on their typical-only
view, derated by 10%, and are estimates.

============================ ============ ============
Figure                       2.0          1.1
============================ ============ ============
setup slack, worst mode, ss  +1.137 ns    +0.871 ns
setup slack, func, ss        +1.229 ns    +0.871 ns
hold slack, ss               +0.451 ns    +0.520 ns
hold slack, ff               +0.125 ns    +0.097 ns
clock latency, mean at ss    2.511 ns     2.58 ns
clock skew (sign-off)        0.334 ns     0.30 ns
clock-pin slew at tt         138 ps       133 ps
port skew                    0.239 ns     0.18 ns
power, workload              110.0 mW     108.5 mW
static IR drop               0.823 mV     0.82 mV
cell area, macros aside      323,012 um2  307,594 um2
synthesized cells            22,940       23,648
wire length                  1.914 m      1.885 m
coverage, lines and branches 98.8%, 97.9% 98.8%, 97.9%
mutants, all and control     90%, 100%    90%, 100%
============================ ============ ============

1.1's column is the sign-off of ``c2d-eco1`` (``runs/signoff-eco1.rst``).
Its synthesized count is that of the patched RTL, which synthesis does not
take incrementally. The area grew by the spares (14,030 um2) and by repair.

Worst paths
-----------

From the sign-off run's reports, worst setup at ss and worst hold at ff of
each mode:

======= ======== ======== ============================================ ==========================================
Mode    Check    Slack    Start                                        End
======= ======== ======== ============================================ ==========================================
func    setup ss +1.229   ``u_row_cache.u_bilinear.horizontal_fy[0]``  ``u_row_cache.u_bilinear.out_data[17]``
func    hold ff  +0.125   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
shift   setup ss +10.873  ``u_regs.g_wide[10].value[19]``              ``u_cfg_sync.base_y[19]``
shift   hold ff  +0.125   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
capture setup ss +1.137   ``rst_n``                                    ``spare_000_flop_1`` (recovery)
capture hold ff  +0.125   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
======= ======== ======== ============================================ ==========================================

* The functional setup path is the bilinear unit's output stage, which
  now also clears the color of an occluded pixel. 1.1's worst path, the
  color write address from ``color_in_sof``, comes out at +1.238 ns.
* In capture, ``rst_n`` reaches every resettable flop through the test
  bypass, and the spare flops of the module at the west edge of the band
  are its farthest loads. They set the worst setup figure of the block,
  1.14 ns of slack against the tester's 5 ns.
* The worst hold path of every mode is the head of chain 3, a scan input
  timed as in 1.x, where case analysis on ``scan_en`` leaves the flop's own
  check on its scan pin.

Timed in a session of our own (OpenSTA with the run's ss parasitics and
the functional constraints with their derates), since the reports keep five
paths a group:

===================================== ======= ===================================================
Path                                  Slack   Start and end
===================================== ======= ===================================================
depth input, 5.3 ns                   +1.925  ``depth_in_sof`` to ``u_raygen.ray[0][6]``
depth output (``depth_in_ready``)     +4.723
color input, 6.7 ns                   +1.238  ``color_in_sof`` to ``u_row_cache.write_address[7]``
color output (``color_in_ready``)     +2.500
output stream input (``out_ready``)   +1.804  to the gate of output queue entry 3
output stream outputs, 6.0 ns         +4.060  at ``out_valid``
AHB inputs, 10 ns                     +6.366  to ``u_regs.reg_center_y[11]``
AHB outputs                           +2.580  at ``ahb_hrdata[21]``
setup into an SRAM pin, ss            +1.829  occlusion table 0, ``dout1[1]`` to ``din0[6]``
                                              (estimate, typical SRAM view)
hold into an SRAM pin, ss             +0.701  to ``addr0[2]`` of bank 1 macro 0 (estimate)
setup into a spare flop, ss           +6.137  ``hresetn`` to ``spare_037_flop_1`` reset
===================================== ======= ===================================================

No path starts at a revision tie cell, since the timer takes its output as
a constant.

Clock tree
----------

``make check-clock`` on the same layout, over every register, spare flop
and SRAM clock pin, without derates:

============== ============= ============= =========== ==================
Corner         Earliest (ns) Latest (ns)   Skew (ns)   1.1 skew (ns)
============== ============= ============= =========== ==================
ss_100C_1v60   2.133         2.626         0.492       0.307
tt_025C_1v80   1.224         1.511         0.287       0.163
ff_n40C_1v95   0.842         1.037         0.196       0.108
============== ============= ============= =========== ==================

The earliest sink is ``spare_002_flop_0``, a spare flop among the few input
registers in the west, and the latest an SRAM clock pin. The skew is inside
the specification's 0.6 ns and over the plan's aim of 0.4 ns. Sign-off,
which counts registers alone, gives 0.334 ns.

Not covered here
----------------

* The ``rtl`` check rests 666 of 14,570 compare points, partial sums of
  the distortion unit, on 20,000 random cycles, as in 1.x.
* DRC notes that density was not checked, as in 1.x.
* The hand-off views have a record of their own (``runs/handoff-2.0.rst``).
