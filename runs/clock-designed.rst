Designed clock structure
========================

The tree of ``clk`` was the builder's own over every sink, with leaf
clusters of 40 within 150 um. It measured 3.06 ns of insertion and 0.37 ns
of skew at ss, 0.44 ns inside the specification's 3.5 ns, and earlier
builds of the same settings had spread by 0.48 ns. We replaced it with the
structure of the specification's clock plan (commits 7369807 and 03f5b8f):
the SRAM clock pins come off ``clk`` before the builder runs and get three
runs of their own from the port, and the builder's leaves aim at a slew of
0.22 ns at ss.

Unless a row says otherwise, every figure below comes from ``make
check-clock`` on the routed DEF and the flow's SPEF (ss, tt and ff, no
derates, over the 4,130 register and gate pins and the 20 SRAM pins), and
every build starts from the same placement, since the frozen outline and the
test-mode reset constraints left the placed database unchanged.

Where the time went
-------------------

On the builder's tree the latest register sat 11 stages below the port::

    clkbuf_0_clk (inv_16, at the port)       0.28 ns
    clkbuf_1_0_0_clk (clkinv_16, y = 740)    0.44 ns
    clkbuf_2_0_0_clk (clkinv_16, y = 691)    0.72 ns
    clkbuf_3_1_0_clk (buf_8, y = 1,390)      1.02 ns
    ...
    clkbuf_5_3__f_clk (clkbuf_2, pad)        1.53 ns
    u_raygen.u_cg_ray (sdlclkp_4)            2.23 ns
    clkbuf_leaf_11 (buf_4)                   2.90 ns

The SRAM clock pins stand up to 3.4 mm from the port at the die edges. With
them among its sinks the builder spread its top levels over the whole die,
so its first branch point sat at y = 691 um, below the logic, and every
register was padded to the latest SRAM pin. Its leaf slew aim of 0.163 ns
at ss added two to four levels of halving below that.

Trials
------

Each trial changed one thing from the one before, for the cause named.

============================================== ============== ============================
Tree                                           ss insertion,  Result
                                               skew (ns)
============================================== ============== ============================
builder over every sink (before)               3.063, 0.369   kept as the reference
trunk of two clkbuf_16 to a hub, five taps,    4.149, 0.624   fails both limits; the
builder on each tap and gate net, delay cells                 builder balances no net
                                                              against another
builder alone, leaves aimed at 0.22 ns         2.902, 0.267   the SRAM pins came last,
                                                              0.47 ns after the registers
                                                              at placement
SRAM runs by script, builder at its own aim    2.582, 0.392   skew at the aim's edge
SRAM runs, builder leaves at 0.22 ns           2.543, 0.281   best; sign-off passed slack,
                                                              clocks and electrical
as above, trunk and hub placed by script,      3.337, 0.428   the builder makes its full
builder below the hub                                         depth below the hub
as above, builder leaves at 0.20 ns            3.598, 0.522   the builder rebuilt its top
                                                              with buffers and clkbuf_1
                                                              pads; not traced further
SRAM runs with double width on every run net   2.595, 0.307   kept (7369807, 03f5b8f)
============================================== ============== ============================

A hand-placed trunk for the registers did not help: the builder keeps the
cells placed by the script and then builds its whole depth below them. Its
own trunk, once the SRAM pins are gone, is already two stages up the middle
channel to the registers' middle (inv_16 at the port, clkinv_16 at
(1,719, 996) um), which is the structure that the plan asks for.

Placement estimates were a poor judge of clock trees. The builder's tree
at 0.22 ns read 3.40 ns at placement and 2.90 ns routed, and the long SRAM
runs read 0.3 ns slower at placement than routed, which is why the pads
leave the far channel leaves up to 0.25 ns early.

Result
------

==================================== ====================== ======================
Figure                               Builder over every     Designed structure
                                     sink (5137bfc)         (53f3bf1)
==================================== ====================== ======================
levels, register tree                10 to 14               7 to 9
levels, SRAM runs                    in the same tree       3 to 5, and up to 6 pads
clock buffers, ``clk`` / ``hclk``    806 / 162              592 / 143
insertion / skew, ss                 3.063 / 0.369 ns       2.595 / 0.307 ns
insertion / skew, tt                 1.775 / 0.225 ns       1.470 / 0.163 ns
insertion / skew, ff                 1.237 / 0.163 ns       1.018 / 0.108 ns
sign-off latency / skew, ss          3.078 / 0.317 ns       2.583 / 0.298 ns
sign-off clock-pin slew, tt          113 ps                 133 ps
setup slack, ss (sign-off)           +0.869 ns              +0.871 ns
hold slack, ff (sign-off)            +0.119 ns              +0.097 ns
clock power, slow corner (flow)      3.21 mW                2.84 mW
==================================== ====================== ======================

The sign-off figures of the designed structure come from the whole run of
``runs/signoff-third.rst``. Clock power is the flow's own report at the slow
corner with its default activity, not the workload's.

Budget against the routed block at ss:

=============================================== ======== ==============
Segment                                         Budget   Measured
=============================================== ======== ==============
port to the register tree's root at the port    0.45 ns  0.40 ns
trunk up the middle channel, about 1 mm         0.45 ns  0.34 ns
tree in the band, about six levels with a gate  1.90 ns  1.79 ns
latest register                                 2.80 ns  2.53 ns
SRAM run root at the port                       0.70 ns  0.62 to 0.66 ns
SRAM runs, leaves and pads                      1.90 ns  1.63 to 1.97 ns
latest SRAM pin                                 2.90 ns  2.59 ns
=============================================== ======== ==============

Against placement
-----------------

A second build gave global placement one site of padding on each side of
every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` = 1), the change that a
routability fix would make. It spreads the logic, and the builder made 595
clock buffers in place of 544. The structure held:

========= ======================== ========================
Corner    Placement of the block   Padded placement
========= ======================== ========================
ss        2.595 / 0.307 ns         2.583 / 0.258 ns
tt        1.470 / 0.163 ns         1.487 / 0.175 ns
ff        1.018 / 0.108 ns         1.021 / 0.117 ns
========= ======================== ========================

Insertion moved by at most 17 ps and skew by at most 49 ps. The padded
build was not signed off.

What stays open
---------------

* The builder's result depends on its slew aim in steps: at 0.20 ns it
  rebuilt its top levels and came 1.0 ns later. The project's clock check
  and sign-off would catch such a step, but the aim has no margin study
  beyond the three values tried.
* The clock-pin slew at tt is 133 ps against sign-off's 150 ps.
* The SRAM pads are counted on placement estimates, so the far leaves come
  in early after routing. The skew figure includes that.
