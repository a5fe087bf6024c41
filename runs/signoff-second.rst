Second whole sign-off
=====================

The block was rebuilt with the reserved-track blockages carried to the die
edge (commit 208a43c, from the power grid on) and signed off whole with
``signoff run signoff/c2d.toml --record``. The run wrote ``runs/signoff.csv``,
which later runs are held to.

Result
------

::

    PASS  slack        72 of 72 items passed, 392 s
    PASS  clocks       24 of 24 items passed, 518 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  lvs          11 of 11 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 2348 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck took 39 of the run's 41 minutes. No check is pending, and
``signoff/pending`` and ``tb/pending`` do not exist.

Figures
-------

================================== ====================== ===========================
Figure                             Value                  Note
================================== ====================== ===========================
setup slack, ss, worst mode        +0.869 ns              func and capture, clk
hold slack, ff / tt / ss           +0.119 / +0.247 /      every mode
                                   +0.461 ns
clk insertion at ss (sign-off)     3.078 ns               limit 3.5 ns
clk skew (sign-off)                0.317 ns               limit 0.6 ns
port register skew                 0.211 ns
clock slew at the pins             113 ps
static IR drop                     0.82 mV, 0.046%        limit 2% (36 mV)
power, workload                    109.4 mW               83.0 mW of it the SRAMs
router and deck DRC                0 / 0
placed cells                       28,952                 23,217 logic cells
cell area                          314,278 um2
utilization, placed                47.06%                 45.05% at the floorplan
wire length                        1.92 m                 no signal on met5
line / branch coverage             98.8% / 97.9%
mutants caught, all / control      90% / 90%
================================== ====================== ===========================

The project's checks on the same layout, from ``make check-clock`` (flow
SPEF, no derates), ``make check-rules``, ``make check-util`` and ``make
check-scan``:

=================== ============= ============ ============
Corner              Earliest (ns) Latest (ns)  Skew (ns)
=================== ============= ============ ============
ss_100C_1v60        2.694         3.063        0.369
tt_025C_1v80        1.550         1.775        0.225
ff_n40C_1v95        1.074         1.237        0.163
=================== ============= ============ ============

* clock trunk: 243 nets, longest run off met3 and met4 2.04 um, a pin-access
  jog
* padding: 3,042 cells with six or more signal pins, none closer than one
  site to a neighbour
* reserved met4 tracks: 848, with none of 15,708 met4 shapes on them
* scan shift: all eight chains flush with 0 wrong bits (seven of 590 flops,
  one of 520)
* the routed netlist is proved equal to the RTL with scan held off

Estimates and what was not checked
----------------------------------

* The SRAMs have a typical Liberty view only. Their arcs are derated by 10%
  at every corner, and slack through them, their power and the IR drop that
  rests on it are estimates.
* The grid is fed over every met5 strap, the block's supply pins. The chip's
  drop to those straps comes on top and is left to the chip level.
* Gate-level runs use activity without cell delays, so glitch power is left
  out of the power figure.
* The insertion margin is 0.42 ns at ss by sign-off's figure, and earlier
  builds of the same tree settings spread by up to 0.48 ns, so a change of
  placement can use it up.
