Hand-off views of release 2.1-90LP
==================================

``make -j3 handoff`` built the views into ``build/handoff`` from the layout
of 118d0a3 (run 4 of ``runs/power-layout.rst``, routed DEF sha256
``27ea4f73be23...``), with the make rules of commit dca2315, in
16 min beside release 2.1's rebuild. Every rule passed and the run ended
with exit status 0.

Results
-------

::

    netlist: chain 0: 590 scan flops from scan_in[0] to scan_out[0]
    netlist: chain 6: 591 scan flops from scan_in[6] to scan_out[6]
    netlist: chain 7: 522 scan flops from scan_in[7] to scan_out[7]
    netlist: 8 chains, 4653 scan flops
    netlist: 154 spare flops in no chain, each with SCE and SCD tied low in its own module
    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    spare_modules: 96 modules, 1690 cells, 0 in use
    check: func ss_100C_1v60 setup slack +0.195 ns, sign-off +0.197 ns, difference -0.002 ns (color_in_sof to u_row_cache.write_address[6]$_DFF_P_/D)
    check: func ff_n40C_1v95 hold slack +0.134 ns, sign-off +0.134 ns, difference +0.000 ns (u_project.ok[5]$_DFFE_PP0P_/Q to u_project.g_depth[7].depth_q[5]$_DFF_P_/SCD)
    check: shift ss_100C_1v60 setup slack +8.588 ns, sign-off +8.588 ns, difference -0.000 ns (u_regs.g_wide[9].value[30]$_DFF_PN0_/Q to u_cfg_sync.base_x[30]$_DFF_PP0_/D)
    check: capture ss_100C_1v60 hold slack +0.470 ns, sign-off +0.469 ns, difference +0.001 ns (rst_n to u_reset_sync.held$_DFF_PN0_/RESET_B)

Chains 1 to 5 hold 590 flops each, as chain 0. Each mode's flat SDC, read
alone with the hand-off netlist and the SPEF of each corner, gave the
sign-off figures of this layout within 2 ps in every mode and corner. The
figures beside them are those of sign-off's slack check on the same layout
(``runs/power-layout.rst``), which the first whole sign-off repeats.

========================================== ================== ==================
View or check                              2.1-90LP           2.1-90
========================================== ================== ==================
abstract LEF, pins and obstructions        2.0's pins; 2,635  2.0's pins; 2,635
                                           met4 obstructions  met4 obstructions
port arcs per corner, func, shift, capture 803, 802, 804      803, 802, 804
arcs optimistic against the block          0 of 9 views       0 of 9 views
comparisons between two loads              54, all passed     54, all passed
spare table                                matches the layout, 96 modules,
                                           0 cells in use
========================================== ================== ==================

The hand-off constraints time the ports against ``u_project.part_low[0][25]``
for ``clk`` and ``u_regs.g_wide[10].value[27]`` for ``hclk``, the registers
nearest the mean arrival. The views are exact at the seven loads that the
model is built at and checked between them; ``scan_en`` and ``test_mode``
have no arc in any view, as in 2.1-90.
