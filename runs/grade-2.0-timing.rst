2.0's routed layout timed at 11.111 ns
======================================

Before any layout of the 90 MHz grade we timed release 2.0's routed
database, as ``make signoff`` at 8b47a0d builds it (DEF sha256
``93dd5029...``), with ``clk`` at 11.111 ns and nothing else changed. The
database was read with the flow's own extraction at the slow corner
(``5_4_eco_after_slow.spef``, max rules), the mode constraints of the grade,
propagated clocks, 5% OCV and the 0.4 ns uncertainty. ``flow/endpoint_classes.tcl``
(``make classes``) sorted every endpoint within 2.3 ns of failing by class.
Sign-off extracts the layout itself, so the figures are close to
sign-off's, not equal to them. On the grade's first layout the flow read
+0.152 ns where sign-off read +0.268 ns.

Func and capture share every class but the reset::

    mode capture, extracted, slow corner, setup
    worst slack -1.150 ns, total negative slack -220.561 ns
    class                               failing    < 2.3    worst       tns
    core reset                               44      770   -1.150   -13.743
    from port color_in                       10       89   -1.024    -3.871
    from port depth_in                       14       32   -0.380    -3.120
    from port out                            19       66   -0.509    -2.168
    from sram 1024x8                          0       24    0.488     0.000
    from sram 512x32                          0        3    2.157     0.000
    into sram 512x32                          0       72    0.252     0.000
    to port color_in                          0        1    0.080     0.000
    to port depth_in                          0        1    2.204     0.000
    to port out                               0       14    1.766     0.000
    u_cfg_sync to u_distort                  43       61   -1.019   -13.529
    u_cfg_sync to u_project                  23       57   -1.018   -11.189
    u_cfg_sync to u_raygen                  114      180   -0.858   -58.560
    u_cfg_sync to u_row_cache                 0        2    1.562     0.000
    u_distort to u_distort                  131      252   -1.034   -50.441
    u_project to u_distort                   16       33   -0.969    -9.636
    u_project to u_project                   79      226   -1.028   -25.855
    u_raygen to u_project                    62      143   -0.774   -19.895
    u_row_cache to u_distort                  0        6    2.189     0.000
    u_row_cache to u_project                  0       32    1.287     0.000
    u_row_cache to u_row_cache               19       58   -1.065    -8.553
    failing endpoints 574

Func has the same rows without the reset: 530 failing endpoints, worst
-1.065 ns, total -206.819 ns. No crossing between ``clk`` and ``hclk`` came
within 2.3 ns of its 11.111 ns bound.

Worst paths
-----------

========================================================= ======== ===== ========== =========
Path                                                      Slack ns Cells Data ns    Wire ns
========================================================= ======== ===== ========== =========
``u_bilinear.horizontal_fy[0]`` to ``out_data[17]``       -1.065   17    10.491     0.022
``u_distort.g_offset[7].du_q[2]`` to ``u_high[29]``       -1.034   27    10.334     0.017
``u_recip.tail_q[1]`` to ``error_q[9]``                   -1.028   27    10.424     0.013
``u_cfg_sync.k3[6]`` to ``g_horner[0].part_high[25]``     -1.019   25    10.111     0.013
``u_cfg_sync.base_x[0]`` to ``u_project.coord[0][38]``    -1.018   32    10.340     0.006
``u_project.persp_du[2]`` to ``u_distort.low_sq[20]``     -0.969   20    10.136     0.007
``u_cfg_sync.dcol_z[0]`` to ``u_raygen.ray[2][24]``       -0.858   31    10.104     0.026
``u_raygen.ray_depth[10]`` to ``u_project.part_high``     -0.774   30    10.122     0.021
``rst_n`` to ``spare_000_flop_1/RESET_B``, capture        -1.150   24
========================================================= ======== ===== ========== =========

Data is the delay from the launching clock pin to the D pin, and wire the
part of it spent on the nets themselves. Every failing register path is
bound by its cells. The configuration registers of ``u_cfg_sync`` start
three of the classes. They hold still through a frame, but we give them no
exception: that would need a proof of how soon after the load a pixel first
uses them, and the repair at the new period closes them without one.

Three figures had been expected from 2.0's sign-off at 13.333 ns. The
bilinear unit's path (+1.229 ns there) comes out -1.065 ns and the reset in
capture (+1.138 ns) -1.150 ns, as expected. The occlusion read-modify-write
from ``dout1`` to ``din0`` (+1.829 ns there) keeps +0.663 ns, not the
expected -0.4 ns: it starts at the SRAM's falling edge and ends at the next
rising edge, so it loses half of the 2.222 ns, not all of it.

What followed
-------------

The classes and their causes went into the grade's section of the
specification. The fix planned for every failing class is to map and
repair at 11.111 ns, since the paths are cell-bound and the mapping's own
estimate meets the period with 2.0's stages. No macro moves, because no
class into or out of an SRAM fails.
