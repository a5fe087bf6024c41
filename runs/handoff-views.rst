Hand-off views with stand-alone constraints
===========================================

The block goes to chip integration as a hard macro, and the integrator gets
the views of ``build/handoff`` and nothing else. Until this run the SDC
files there were copies of ``constraints/``. Each mode file sourced
``c2d.sdc``, which sourced the sign-off command's SDC procedures from
``/opt/signoff`` to find the mean clock arrival that the port delays count
from. A timer outside this machine has neither those procedures nor the path, so
those files could not be read there.

We now write each mode's hand-off SDC flat, in plain SDC, from the final
layout (``handoff/constraints.tcl``). The mode file is run command by
command in an openroad session that holds the final DEF and the hand-off
SPEF of ss, tt and ff. Every constraint is written with its objects named
and its variables resolved, under the comments that stand above it in
``constraints/``. The sign-off procedures are sourced in that session only. The port
delays name the register that they count from with ``-reference_pin``,
chosen by ``at_mean_arrival`` as the one nearest the mean clock arrival at all three
corners together. One file therefore serves every corner. The flat files
add ``set_propagated_clock [all_clocks]``, which ``at_mean_arrival`` did in the
session before. The hand-off no longer carries ``c2d.sdc``.

``make handoff`` then reads each mode's SDC with the hand-off netlist, the
corner's SPEF and the Liberty of the cells and SRAMs in a fresh OpenSTA
session (``sta`` 3.1.0, one corner each, ``handoff/timing_check.tcl``). It
fails on a read error, on any warning while the SDC is read (a query that
matches nothing), on ``check_setup`` findings (unconstrained endpoints,
missing or multiple clocks, loops, generated clocks) and on a driver that
has loads but no parasitics.

All figures below are from ``make -j2 handoff`` on commit 2f48476, run after
``build/flow`` and ``build/handoff`` were removed, so the layout was rebuilt
by the flow from the synthesized netlist. ``make handoff`` and ``make
handoff-self-test`` were run again on commit a3d9f4a, which only rewraps a
comment of the flat SDC, with the same figures. The layout is deterministic, and
the project's clock check on it gave exactly the insertion and skew of the
third whole sign-off (2.288 to 2.595 ns at ss).

Views
-----

=========== ========================================= =============================================
View        Check in ``make handoff``                 Result
=========== ========================================= =============================================
GDS         none beyond the flow's own GDS step       ``c2d.gds``, 101.9 MB
LEF         ``handoff/abstract_tracks.py``            848 reserved met4 tracks, 74 open from edge
                                                      to edge, 0 faults
netlist     scan chains traced from each scan_out     8 chains, 7 of 590 flops on ``clk`` and 520
            back to its scan_in (``netlist.tcl``)     on ``hclk``, 4,650 scan flops; 21 physical
                                                      cell types left out
SPEF        annotation in each timing session         ss, tt, ff; 367 unannotated drivers, none
                                                      with a load
Liberty     port arcs against the block's timing      ss, tt, ff; see below
SDC         read alone with netlist and SPEF, every   func 49 commands, shift 48, capture 49;
            mode at ss, tt and ff                     9 of 9 sessions passed
=========== ========================================= =============================================

The port delays of ``clk`` count from
``u_distort.g_radius[3].r2_q[14]$_DFF_P_/CLK`` and those of ``hclk`` from
``u_regs.g_wide[11].value[4]$_DFF_PN0_/CLK``, in all three modes.

In the functional mode ``check_setup`` lists ``rst_n`` as an input without
an input delay. That is the constraints' intent: ``rst_n`` is bounded there
by ``set_max_delay 13.333 -ignore_clock_latency`` alone. The check lists it
and does not fail on it.

Slack against sign-off
----------------------

Worst slack of the hand-off views against the third whole sign-off of the
same layout (ns). Sign-off gives no setup figure at ff or tt.

======= ====== ======== ======== ========== ======== ======== ==========
Mode    Corner Setup    Sign-off Difference Hold     Sign-off Difference
======= ====== ======== ======== ========== ======== ======== ==========
func    ss     +0.868   +0.871   -0.003     +0.520   +0.520   0.000
func    tt     +3.480                       +0.198
func    ff     +4.505                       +0.097   +0.097   0.000
shift   ss     +10.756  +10.756  0.000      +0.520   +0.520   0.000
shift   tt     +12.079                      +0.198
shift   ff     +12.573                      +0.097   +0.097   0.000
capture ss     +0.868   +0.871   -0.003     +0.520   +0.520   0.000
capture tt     +3.480                       +0.198
capture ff     +4.505                       +0.097   +0.097   0.000
======= ====== ======== ======== ========== ======== ======== ==========

The worst paths are the sign-off ones: ``color_in_sof`` to
``u_row_cache.write_address[7]`` for setup in func and capture, the held
configuration into ``u_cfg_sync.base_z[9]`` in shift, and the scan
connection into ``u_project.g_depth[7].depth_q[4]`` for hold. The 3 ps of
setup at ss come from the reference register. Sign-off picks it with one
corner loaded, and the hand-off file picks one register for all three
corners, whose clock arrives 3 ps later at ss. In a session with the ss
corner alone the same script chose ``u_cfg_sync.ray0_y[3]$_DFF_PP0_/CLK``,
and the slack then matched sign-off to the picosecond (+0.8706 ns).

Timing models against the block
-------------------------------

Each Liberty model is still written in a session with one corner and no
driving cell, now from the flat functional SDC less ``set_driving_cell``.
We timed the block with the netlist, the SPEF and that same SDC at each
corner, and set the figures at seven ports beside the model's arcs, read at
the constraints' 15 fF output load. A setup figure is the time before the
clock edge at the block's clock pin by which the port must settle, and a
hold figure the time after that edge for which it must stay. A
clock-to-output figure is the arrival at the port after that
edge, for the latest (late output) or the earliest (early output) change.
"Bare" is the block timed once more without the derates and the clock
uncertainty (``make handoff`` runs both). ss, ns:

==================== ============ ===== ====== ====== =========== ==========
Port                 Figure       Block Bare   Model  Model-block Model-bare
==================== ============ ===== ====== ====== =========== ==========
``depth_in_data[0]`` setup        0.574 -0.023 -0.023 -0.597      0.000
``depth_in_data[0]`` hold         1.033 0.818  0.818  -0.215      0.000
``color_in_sof``     setup        3.350 2.630  2.630  -0.720      0.000
``color_in_sof``     hold         0.955 0.725  0.725  -0.229      0.000
``out_ready``        setup        3.187 2.456  2.455  -0.732      0.000
``ahb_hwdata[0]``    setup        1.523 0.772  0.772  -0.750      0.000
``out_valid``        late output  4.490 4.276  4.222  -0.268      -0.054
``out_valid``        early output 3.962 4.170  4.096  +0.134      -0.074
``depth_in_ready``   late output  5.307 5.054  5.047  -0.260      -0.007
``ahb_hrdata[0]``    late output  6.961 6.630  6.390  -0.571      -0.240
``ahb_hrdata[0]``    early output 3.058 3.219  5.940  +2.882      +2.721
==================== ============ ===== ====== ====== =========== ==========

What the comparison shows:

* The setup and hold arcs equal the block's own figures to the picosecond
  once derates and uncertainty are taken off, at every corner. The models
  therefore carry neither the 5% OCV derate, nor the 10% on the SRAM arcs,
  nor the clock uncertainty. At the chip level the model's arcs must get
  the chip's derates and uncertainty like any other cell.
* The models hold one clock-to-output table per edge, which follows the
  late path. For ``ahb_hrdata[0]`` the late and the early paths differ by
  3.4 ns at ss without derates, so the model's earliest change (5.94 ns)
  lies 2.7 ns after the block's (3.22 ns). A hold check at the chip on the
  model would take the AHB read data as stable 2.7 ns (ss), 1.3 ns (tt)
  and 0.8 ns (ff) longer than it is. On the stream outputs, which come
  straight from registers, the model's early figure lies 0.01 to 0.07 ns
  before the block's, which errs on the safe side.
* The late clock-to-output arcs lie up to 0.24 ns (ss) under the bare
  figure on ``ahb_hrdata[0]`` and 0.05 ns on ``out_valid``, which makes a
  setup check at the chip that much optimistic. We have not traced the
  cause.

The tt and ff tables are in ``build/handoff/model_ports.txt``. The same
pattern holds there: setup and hold within 3 ps of the bare figures, and
the early clock-to-output of ``ahb_hrdata[0]`` 1.32 ns (tt) and 0.80 ns (ff)
over the block's.

Clock insertion
---------------

The models count from an ideal edge at the clock pins, with no driving cell.
Timed that way, the register that the port delays count from has its clock
at these times after the edge at the pin, without derates (ns):

===== ===== ===== =====
Clock ss    tt    ff
===== ===== ===== =====
clk   2.213 1.224 0.816
hclk  1.329 0.733 0.494
===== ===== ===== =====

With the constraints' ``sky130_fd_sc_hd__buf_4`` on ``clk``, the project's
clock check gives 2.288 to 2.595 ns at ss, 1.307 to 1.470 ns at tt and
0.910 to 1.018 ns at ff over the ``clk`` registers and SRAM clock pins
(``make check-clock``, same layout).

Self-test
---------

``make handoff-self-test`` now also runs the constraint check on two faulty
copies of the functional SDC in ``build/handoff/faults``. One has lost both
output delays of ``depth_in_ready``, and the other names a port that does
not exist in place of it. Both fail::

    check: FAIL func ss_100C_1v60: Warning: There is 1 unconstrained endpoint.
    check: FAIL func ss_100C_1v60:   depth_in_ready
    timing_check.tcl failed on its fault
    Warning 366: c2d_unmatched.sdc line 66, port 'depth_in_rdy' not found.
    Warning 366: c2d_unmatched.sdc line 67, port 'depth_in_rdy' not found.
    timing_check.tcl failed on its fault

The abstract check failed on its own fault as before (594 faults).

What was not checked
--------------------

* The flat SDC was read only by OpenSTA (``sta`` and openroad). No other
  timer has read it.
* The GDS is the flow's own and was not checked again here. DRC and LVS
  ran on the same layout in the third whole sign-off.
* The LEF was checked for its size, its obstructions and the reserved
  tracks only. No chip-level router has read it.
* The netlist's chains were traced, not simulated. ``make check-scan``
  simulates the chains of the placed layout.
* The model was compared at seven ports, not at every port.
* Every SRAM figure rests on the typical-only SRAM view and is an estimate.
