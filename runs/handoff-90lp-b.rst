Hand-off views of release 2.1-90LP-B
====================================

``make handoff`` built the views into ``build/handoff`` from the layout of
``runs/layout-90lp-b.rst`` (routed DEF sha256 ``299c8e5ba0b9...``, netlist
``97530f9400f2...``). It ran twice, each time with 4 threads beside other
runs, and both runs passed every rule and ended with exit status 0.

The first run wrote every view and took about 38 min, going by the times of
the files it wrote. Its constraint check still set each slack beside
2.1-90LP's sign-off figures, because ``handoff/handoff.mk`` had not yet
taken this layout's. After the first whole sign-off of 2.1-90LP-B
(``runs/signoff-90lp-b-first.rst``) the make rules were given its figures
(c186ec9), and we ran ``make handoff`` again. The second run rebuilt only
what depends on them: the nine constraint checks, ``timing.txt`` and the 54
comparisons between loads. It took about 2 min. The views in
``build/handoff`` are the first run's.

Results
-------

First run::

    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    netlist: chain 0: 590 scan flops from scan_in[0] to scan_out[0]
    netlist: chain 6: 591 scan flops from scan_in[6] to scan_out[6]
    netlist: chain 7: 526 scan flops from scan_in[7] to scan_out[7]
    netlist: 8 chains, 4657 scan flops
    netlist: 148 spare flops in no chain, each with SCE and SCD tied low in its own module
    constraints: clk port delays count from u_row_cache.l2_disp[3]$_DFF_P_/CLK
    constraints: hclk port delays count from u_regs.g_wide[1].value[27]$_DFF_PN0_/CLK
    views: 803 port arcs from the block at 0, 0.005, 0.015, 0.03, 0.05, 0.1, 0.15 pF
    check: func ss_100C_1v60 setup slack +0.460 ns, sign-off +0.197 ns, difference +0.263 ns (color_in_sof to u_row_cache.write_address[7]$_DFF_P_/D)
    check: shift ss_100C_1v60 setup slack +9.009 ns, sign-off +8.588 ns, difference +0.421 ns (u_regs.reg_margin[1]$_DFF_PN0_/Q to u_cfg_sync.margin[1]$_DFF_PP0_/D)
    spare_modules: 96 modules, 1684 cells, 0 in use

Second run::

    check: func ss_100C_1v60 setup slack +0.460 ns, sign-off +0.458 ns, difference +0.002 ns (color_in_sof to u_row_cache.write_address[7]$_DFF_P_/D)
    check: func ff_n40C_1v95 hold slack +0.107 ns, sign-off +0.107 ns, difference -0.000 ns (u_row_cache.write_word_odd$_SDFF_PP0_/Q to u_row_cache.color_word[0]$_DFFE_PP1P_/SCD)
    check: shift ss_100C_1v60 setup slack +9.009 ns, sign-off +9.009 ns, difference -0.000 ns (u_regs.reg_margin[1]$_DFF_PN0_/Q to u_cfg_sync.margin[1]$_DFF_PP0_/D)
    check: capture ss_100C_1v60 hold slack +0.460 ns, sign-off +0.460 ns, difference -0.000 ns (u_row_cache.write_word_odd$_SDFF_PP0_/Q to u_row_cache.color_word[0]$_DFFE_PP1P_/SCD)
    ports_capture_ff_n40C_1v95_0.125: model: PASS 804 arcs at 216 ports, 0 optimistic, 0 faults

Chains 1 to 5 hold 590 flops each, as chain 0. Each mode's flat SDC, read
alone with the hand-off netlist and the SPEF of each corner, gave the
sign-off figures of this layout within 2 ps in every mode and corner. The
differences of the first run only measure how far this layout lies from
2.1-90LP's:

================================ ========== ====================== ======================
Check                            Hand-off   First run, 2.1-90LP    Second run, 2.1-90LP-B
================================ ========== ====================== ======================
setup, ss, func and capture      +0.460 ns  +0.197 ns (+0.263)     +0.458 ns (+0.002)
setup, ss, shift                 +9.009 ns  +8.588 ns (+0.421)     +9.009 ns (0.000)
hold, ss, func and shift         +0.460 ns  +0.518 ns (-0.058)     +0.460 ns (0.000)
hold, ss, capture                +0.460 ns  +0.469 ns (-0.009)     +0.460 ns (0.000)
hold, ff, every mode             +0.107 ns  +0.134 ns (-0.027)     +0.107 ns (0.000)
================================ ========== ====================== ======================

The second and third columns are the sign-off figures that each run set
beside the hand-off slack, with the difference in brackets. The worst hold
path at ss is now the row cache's ``color_word`` scan input in every mode,
where 2.1-90LP's capture mode had ``rst_n`` into the reset synchronizer.

Before and after
----------------

========================================== ================== ==================
View or check                              2.1-90LP-B         2.1-90LP
========================================== ================== ==================
abstract LEF, pins and obstructions        2.0's pins, 2,635  2.0's pins, 2,635
                                           met4 obstructions  met4 obstructions
reserved tracks in the abstract            848, 74 open edge  848, 74 open edge
                                           to edge, 0 faults  to edge, 0 faults
scan flops in 8 chains, chain 7            4,657, 526         4,653, 522
spare flops in no chain                    148                154
port arcs per corner, func, shift, capture 803, 802, 804      803, 802, 804
arcs optimistic against the block          0 of 9 views       0 of 9 views
comparisons between two loads              54, all passed     54, all passed
spare table, against the layout            matches, 96        matches, 96
                                           modules, 1,684     modules, 1,690
                                           cells, 0 in use    cells, 0 in use
========================================== ================== ==================

The hand-off constraints now time the ports against
``u_row_cache.l2_disp[3]`` for ``clk`` and ``u_regs.g_wide[1].value[27]``
for ``hclk``, the registers nearest the mean arrival on this layout
(2.1-90LP: ``u_project.part_low[0][25]`` and
``u_regs.g_wide[10].value[27]``). The committed ``doc/spare_modules.rst``
matched the table written from the layout, so the spare module check
passed. The functional views' clock
insertion arcs of ``clk`` for a rising edge run from 2.357 ns to 2.798 ns
at ss, and those of ``hclk`` from 1.205 ns to 1.365 ns.

Not checked
-----------

* The clock insertion arcs were not compared with the block (four in each
  view), and loads above 150 fF are extrapolated and were not compared.
* Only OpenSTA has read the views and the SDC. No chip-level router has
  read the LEF.
* The GDS is the flow's own, copied byte for byte. Its DRC and LVS are
  those of the first whole sign-off.
* The chains of the hand-off netlist were traced, not simulated. ``make
  checks`` flushed the chains of the placed netlist.
* Every arc through an SRAM rests on its typical-only view and is an
  estimate.
