Clock tree on the placed design
===============================

The tree of ``clk`` was built on the placed database of commit b0cb4f9
(4,130 flops, the clock gates and 20 SRAM clock pins, 4,150 sinks in all)
and measured with ``make check-clock``, which times every corner without
derates on parasitics estimated from the placement. The targets are 3.5 ns
of insertion and 0.6 ns of skew at every corner.

Stock tree
----------

The router's tree builder with the flow's defaults gave a tree 13 to 15
levels deep::

    [INFO CTS-0100]  Leaf buffers 537
    [INFO CTS-0102]  Path depth 13 - 15
    [INFO CTS-0901]  Latency 2914.4 - 3026.3 ps, skew 111.9 ps, largest slew at a register 162.4 ps, wire 107812 um

    clock: ss_100C_1v60    3.149  3.547  0.398   4150  estimated
    clock: earliest u_row_cache.u_occlusion.g_table[1].u_sram.u_macro/clk1, latest u_row_cache.g_bank[3].g_macro[1].u_sram.u_macro/clk0
    clock: FAIL insertion 3.547 ns is over 3.5 ns

The latest path climbs the middle channel to the band in two inverters
(0.48 ns), then halves its sinks at each of twelve levels. Four of those
levels are single-drive buffers at one place, which pad the branch to the
latest one. The latest branches are the gated ones: the 63 clock gates
arrive at 2.2 to 2.4 ns and need 0.8 to 1.3 ns more below them, and the
SRAM clock pins on the die-edge faces of the cache macros are the farthest
sinks. Every other branch is padded to match.

What we tried
-------------

Each trial rebuilt the tree on the same placement, and only the slow corner
was measured.

============================================= ========= ====== ==========================
Tree                                          Insertion Skew   Result
============================================= ========= ====== ==========================
stock (clusters of up to 64 sinks by slew)    3.547     0.398  fails insertion
clock buffers only (clkbuf_4, _8, _16)        4.941     0.418  fails, no inverters to use
clusters of 40 sinks within 150 um            3.205     0.379  passes
clusters of 30 sinks within 150 um            3.476     0.393  passes narrowly
clusters of 50 sinks within 120 um            3.550     0.472  fails insertion
clusters of 64 sinks within 200 um            3.082     0.548  check cannot walk the tree
40 within 150 um, buffers every 300 um        4.844     0.342  fails, 19 to 22 levels
40 within 150 um, buffers every 800 um        3.316     0.317  passes
40 within 150 um, every gate as sdlclkp_4     3.516     0.308  fails insertion
40 within 150 um, SRAM pins on nearest leaf   12.768    10.907 fails, not diagnosed
============================================= ========= ====== ==========================

Larger clusters take the levels that the halving adds below the trunk, so
the tree of 40 sinks within 150 um was kept (``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER`` in the flow settings). We also built the tree
without the SRAM clock pins and then hung each pin on the nearest ungated
leaf. The macros stand 130 to 1,580 um from those leaves, and the run put a
flop at 12.8 ns, which we did not trace further; the approach was dropped.

The tree of 64 sinks used ``bufinv`` cells. The clock check reads a cell
whose name starts with ``buf`` as a buffer with an output ``X``, so it
stopped at those cells and counted 1,310 sinks as unreached. That is a
fault of the check, and the trial was not judged on it.

Result
------

With the chosen settings, after the post-tree repair:

=========================== ============ =========================
Figure                      Stock        Clusters of 40 in 150 um
=========================== ============ =========================
levels                      13 to 15     8 to 12
clock buffers               817          874
insertion, ss (estimated)   3.547 ns     3.205 ns
skew, ss (estimated)        0.398 ns     0.379 ns
setup WNS, ss               \            +0.832 ns
hold WNS, ss / ff           \            +0.498 / +0.150 ns
=========================== ============ =========================

After routing, with the flow's extracted parasitics, the same tree measures
2.706 ns and 0.481 ns at the slow corner (see ``route-first.rst``). The
tree is still the builder's own: its trunk is not placed by hand, and the
0.3 ns margin on insertion at placement rests on estimates.
