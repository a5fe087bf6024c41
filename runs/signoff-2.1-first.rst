First whole sign-off of release 2.1
===================================

``signoff run signoff/c2d-rev1.toml -j 4 --record`` ran on the ECO layout
that ``make rev1-gds`` builds from commit b2f963c's ``eco/metal.tcl``, with
the RTL and testbench patches of commit 0e7e152 and the configuration of
commit 4ddf755, and wrote 16 rows for ``c2d-rev1`` into
``runs/signoff.csv``. It took 62 min, beside a CI run for its first 25 min,
and gave SIGNOFF PASS::

    PASS  frozen       9 of 9 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 960 s
    PASS  lvs          11 of 11 items passed, 1880 s
    PASS  slack        72 of 72 items passed, 2229 s
    PASS  bench        16 of 16 items passed, 2615 s
    PASS  power        4 of 4 items passed, 2759 s
    PASS  rtl          7 of 7 items passed, 2828 s
    PASS  coverage     3 of 3 items passed, 2979 s
    PASS  crossings    10 of 10 items passed, 3009 s
    PASS  ir           2 of 2 items passed, 3064 s
    PASS  drc          3 of 3 items passed, 3168 s
    PASS  gatesim      24 of 24 items passed, 3580 s
    PASS  mutants      2 of 2 items passed, 3691 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS c2d-rev1: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier attempt of the same run was stopped after 34 min, when power
and IR drop failed to find their workload run::

    ERROR power        0 of 1 items passed, 1848 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

The configuration named the run ``test=workload``, as 2.0's does, but 2.1's
runs carry the patched cases' folder, and the command lists them with it.
``power.workload`` is now ``test=workload,cases=cases``.

The frozen check held every kept item against 2.0's final DEF: ports,
pins, pin order, outline, placement, clock tree, base layers and the met5
and via4 wires showed 0 changes, with 0 cells added, removed, moved or
resized and 30 nets rerouted against the goal of 30. The crossing check
found the new crossing from ``u_cfg_sync.color_late`` into the two spare
flops by the name of the flop's output net, and passed it as a
synchroniser.

Figures
-------

Timing, power and IR drop through the SRAMs rest on their typical-only
view, derated by 10%, and are estimates.

============================ ============ ============
Figure                       2.1          2.0
============================ ============ ============
setup slack, worst mode, ss  +1.138 ns    +1.137 ns
setup slack, func, ss        +1.229 ns    +1.229 ns
setup slack, shift, ss       +10.873 ns   +10.873 ns
hold slack, ss               +0.451 ns    +0.451 ns
hold slack, ff               +0.125 ns    +0.125 ns
clock latency, mean at ss    2.512 ns     2.511 ns
clock skew (sign-off)        0.334 ns     0.334 ns
clock-pin slew at tt         138 ps       138 ps
port skew                    0.239 ns     0.239 ns
power, workload              110.0 mW     110.0 mW
static IR drop               0.823 mV     0.823 mV
cell area, macros aside      323,012 um2  323,012 um2
synthesized cells            23,013       22,940
wire length                  1.916 m      1.914 m
coverage, lines and branches 98.8%, 97.9% 98.8%, 97.9%
mutants, all and control     90%, 100%    90%, 100%
============================ ============ ============

The synthesized count is that of the patched RTL, which is what the
sign-off's equivalence compares the routed netlist with. The routed block
has 2.0's cells, so its area is 2.0's to the square micron.

Worst paths
-----------

The worst setup path at ss and hold path at ff of each mode, from the
hand-off's constraint check on 2.1's netlist and SPEF
(``runs/handoff-2.1.rst``), which matched sign-off to 1 ps:

======= ======== ======== ============================================ ==========================================
Mode    Check    Slack    Start                                        End
======= ======== ======== ============================================ ==========================================
func    setup ss +1.229   ``u_row_cache.u_bilinear.horizontal_fy[0]``  ``u_row_cache.u_bilinear.out_data[17]``
func    hold ff  +0.124   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
shift   setup ss +10.873  ``u_regs.g_wide[10].value[19]``              ``u_cfg_sync.base_y[19]``
shift   hold ff  +0.124   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
capture setup ss +1.138   ``rst_n``                                    ``spare_000_flop_1`` (recovery)
capture hold ff  +0.124   ``scan_in[3]``                               ``u_project.persp_dv[3]`` (scan input)
======= ======== ======== ============================================ ==========================================

These are 2.0's paths. No path through the change is among them, and the
change's own nets are timed in ``runs/eco-rev1.rst``, where the least setup
slack of a path through a changed net is 1.851 ns, on ``_1237_``, the Q
net of ``u_regs.reg_k2[1]`` that now also leads the pair's scan link, and
the least hold slack at ff 0.197 ns, into ``u_late_sync.q``.

Coverage and mutants
--------------------

Lines 98.8% (682 of 690) and branches 97.9% (233 of 238), against 90%.
Mutants: 27 of 30 caught over all modules and 20 of 20 in the control
logic. The three survivors are 2.0's, each explained in the testbench's
README, so the change added none.
