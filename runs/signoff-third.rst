Third whole sign-off
====================

The block was rebuilt with the frozen outline, the test-mode reset
constraints, the designed clock structure and the ECO stage (commit
53f3bf1) and signed off whole with ``signoff run signoff/c2d.toml
--record``. The run rewrote ``runs/signoff.csv``, which later runs are held
to. The ECO stage found nothing to repair on this layout.

Result
------

::

    PASS  slack        72 of 72 items passed, 553 s
    PASS  clocks       24 of 24 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  lvs          11 of 11 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck took 42 of the run's 44 minutes. No check is pending.

Figures
-------

================================== ====================== ===========================
Figure                             Value                  Before (``signoff-second``)
================================== ====================== ===========================
setup slack, ss, func and capture  +0.871 ns              +0.869 ns
setup slack, ss, shift             +10.756 ns
hold slack, ff / ss, every mode    +0.097 / +0.520 ns     +0.119 / +0.461 ns
clk latency / skew at ss           2.583 / 0.298 ns       3.078 / 0.317 ns
port register skew                 0.182 ns               0.211 ns
clock slew at the pins, tt         133 ps                 113 ps
static IR drop                     0.82 mV, 0.046%        0.82 mV, 0.046%
power, workload                    108.6 mW               109.4 mW
die area (goal at most 6.56 mm2)   6.558 mm2              6.558 mm2
placed cells / cell area           28,060 / 307,585 um2   28,952 / 314,278 um2
utilization, placed                46.96%                 47.06%
wire length                        1.885 m, none on met5  1.92 m
line / branch coverage             98.8% / 97.9%          98.8% / 97.9%
mutants caught, all / control      90% / 100%             90% / 90%
================================== ====================== ===========================

Timing, power and IR drop through the SRAMs rest on their typical-only
Liberty view with a 10% derate, so those figures are estimates.

Worst paths
-----------

What limits the period is the color stream's input budget. The port delay
of 6.7 ns counts from the mean clock arrival (2.71 ns at ss), which leaves
6.6 ns inside the block, and the path from ``color_in_sof`` to the write
address spends 4.5 ns of it in the buffers, a nand-nor chain and two full
adders, then 0.44 ns of setup and 0.4 ns of uncertainty::

    Startpoint: color_in_sof (input port clocked by clk)
    Endpoint: u_row_cache.write_address[7]$_DFF_P_
         6.7000    9.4120 v input external delay
         0.2392    9.6829 v input298/X (sky130_fd_sc_hd__buf_8)
         0.4589   10.5458 v u_row_cache._1272_/Y (sky130_fd_sc_hd__nand2b_4)
         0.7959   12.8007 v u_row_cache._1311_/COUT (sky130_fd_sc_hd__fa_2)
         1.0917   13.8924 ^ u_row_cache._1314_/SUM (sky130_fd_sc_hd__fa_2)
        15.6882   clock at u_row_cache.write_address[7]/CLK
        -0.4000   clock uncertainty
        -0.4398   library setup time
         0.8706   slack (MET)

Worst setup and hold by mode, from the sign-off run's reports:

======= ====== ======= ============================================ =====================================
Mode    Corner Slack   Start                                        End
======= ====== ======= ============================================ =====================================
func    ss     +0.871  ``color_in_sof``                             ``u_row_cache.write_address[7]``
func    ss     +0.520  ``u_row_cache.write_row12[3]`` (hold)        ``u_project.g_depth[7].depth_q[4]``
                                                                    (scan input)
func    ff     +0.097  ``u_row_cache.write_row12[3]`` (hold)        ``u_project.g_depth[7].depth_q[4]``
                                                                    (scan input)
capture ss     +0.871  ``color_in_sof``                             ``u_row_cache.write_address[7]``
capture ff     +0.097  as in func (hold)                            as in func
shift   ss     +10.756 ``u_regs.g_wide[11].value[9]``               ``u_cfg_sync.base_z[9]``
shift   ff     +0.097  as in func (hold)                            as in func
======= ====== ======= ============================================ =====================================

The worst hold path in every mode is a scan connection: the chain runs
from a row-cache register to a projection register placed next to it, so
the data path is a wire and a hold buffer. It is timed in every mode,
because case analysis on ``scan_en`` does not remove a flop's own check on
its scan input. The shift-mode setup path is the held configuration of the
fabric clock entering the shadow registers under its one-period bound.

The following were timed in a session of our own (OpenSTA with the
sign-off run's ss parasitics, the functional constraints and the same
derates), since the sign-off reports keep five paths a group:

===================================== ======= ===================================================
Path                                  Slack   Start and end
===================================== ======= ===================================================
setup through an SRAM pin, ss         +2.106  ``u_row_cache.paired_base12[0]`` to ``addr1[2]`` of
                                              bank 0 macro 0 (estimate, typical SRAM view)
hold into an SRAM pin, ss             +0.766  to ``din0[19]`` of bank 2 macro 0 (estimate)
depth input, 5.3 ns                   +2.172  to ``u_raygen.ray[2][8]``
depth output (``depth_in_ready``)     +4.647
color input, 6.7 ns                   +0.871  to ``u_row_cache.write_address[7]``
color output (``color_in_ready``)     +3.075
output stream input (``out_ready``)   +1.754  to ``u_row_cache.u_out.out_data[33]``
output stream outputs, 6.0 ns         +4.272  at ``out_data[32]``
AHB inputs, 10 ns                     +6.337  to ``u_regs.reg_k2[10]``
AHB outputs                           +3.235  at ``ahb_hrdata[13]``
===================================== ======= ===================================================

The SRAM address path above is captured at ``clk1`` of a north-row macro,
whose clock comes 5 stages up the north run (2.38 ns after the port), and
spends 10.4 ns in the row-cache address logic.

Project checks on the same layout
---------------------------------

``make checks`` and ``make equivalence-route`` on the layout of this run:

=================== ============= ============ ============
Corner              Earliest (ns) Latest (ns)  Skew (ns)
=================== ============= ============ ============
ss_100C_1v60        2.288         2.595        0.307
tt_025C_1v80        1.307         1.470        0.163
ff_n40C_1v95        0.910         1.018        0.108
=================== ============= ============ ============

* clock trunk: 191 nets, longest run off met3 and met4 2.21 um (pin access)
* padding: 3,050 cells with six or more signal pins, none closer than one
  site to a neighbour
* reserved met4 tracks: 848, with none of 14,730 met4 shapes on them; the
  abstract keeps 74 of them open from edge to edge
* scan shift: all eight chains flush with 0 wrong bits
* unknown outputs after reset: none
* utilization: 45.05% starting on the frozen outline, 46.01% final
* the routed netlist is proved equal to the RTL with scan held off

Estimates and what was not checked
----------------------------------

* The SRAMs have a typical Liberty view only, so every SRAM figure above
  is an estimate.
* The grid is fed over every met5 strap, the block's supply pins. The chip's
  drop to those straps comes on top.
* Gate-level activity has no cell delays, so glitch power is left out.
* The ``rtl`` check proves 13,904 of 14,570 compare points, and rests 666
  partial sums of the distortion unit on 20,000 random cycles.
* The routing check notes that nets with a non-default rule were held to
  the LEF's spacing, not to their rule's. The rule's wider spacing is a
  margin the router kept where it could, and the DRC deck passed.
