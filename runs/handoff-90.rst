Hand-off views of release 2.1-90
================================

``make -j3 handoff`` built the grade's views into ``build/handoff`` from
the layout of 8707e49 (routed DEF sha256 ``0c659301ed6d...``), with the
make rules of commit 44127f5, in 18 min beside the grade's first whole
sign-off's last minutes. Every rule passed and the run ended with exit
status 0.

Results
-------

::

    netlist: chain 0: 590 scan flops from scan_in[0] to scan_out[0]
    netlist: chain 6: 591 scan flops from scan_in[6] to scan_out[6]
    netlist: chain 7: 522 scan flops from scan_in[7] to scan_out[7]
    netlist: 8 chains, 4653 scan flops
    netlist: 148 spare flops in no chain, each with SCE and SCD tied low in its own module
    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0
    spare_modules: 89 modules, 1572 cells, 0 in use
    check: func ss_100C_1v60 setup slack +0.399 ns, sign-off +0.399 ns, difference +0.000 ns (color_in_valid to u_row_cache.u_write_gate.u_cell/GATE)
    check: func ff_n40C_1v95 hold slack +0.109 ns, sign-off +0.111 ns, difference -0.002 ns (scan_in[3] to u_project.persp_dv[6]$_DFF_P_/SCD)
    check: shift ss_100C_1v60 setup slack +8.654 ns, sign-off +8.654 ns, difference -0.000 ns (u_regs.g_wide[11].value[2]$_DFF_PN0_/Q to u_cfg_sync.base_z[2]$_DFF_PP0_/D)
    check: capture ss_100C_1v60 setup slack +0.399 ns, sign-off +0.399 ns, difference +0.000 ns (color_in_valid to u_row_cache.u_write_gate.u_cell/GATE)

Chains 1 to 5 hold 590 flops each, as chain 0. Each mode's flat SDC, read
alone with the hand-off netlist and the SPEF of each corner, gave the
first whole sign-off's setup slack at ss to the picosecond and its hold
slack at ff 2 ps lower (+0.109 ns against +0.111 ns), in every mode.

========================================== ================== ==================
View or check                              2.1-90             2.1
========================================== ================== ==================
abstract LEF, pins and obstructions        2.0's pins; 2,635  2.0's file
                                           met4 obstructions
port arcs per corner, func, shift, capture 803, 802, 804      803, 802, 804
arcs optimistic against the block          0 of 9 views       0 of 9 views
comparisons between two loads              54, all passed     54, all passed
spare table                                matches the layout, 89 modules,
                                           0 cells in use
========================================== ================== ==================

The views are exact at the seven loads that the model is built at and
checked between them; ``scan_en`` and ``test_mode`` have no arc in any
view, as in 2.1.
