First whole sign-off
====================

The fixes tried in ``route-trial-fixes.rst`` went into the project: the SRAM
grid keeps a 6 um halo (``flow/pdn.tcl``) and the clock trunk is held to met3
and met4 by the routing hook in ``tools/``. The block was rebuilt from the
power grid on with ``make gds`` at commit 4596205 (flow stages of commit
cb7d829) and signed off whole with ``signoff run signoff/c2d.toml`` in every
mode and corner.

Result
------

Every check passed but one::

    PASS  slack        72 of 72 items passed, 423 s
    PASS  clocks       24 of 24 items passed, 537 s
    PASS  ir           2 of 2 items passed, 693 s
    PASS  routing      6 of 6 items passed, 719 s
    PASS  lvs          11 of 11 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 2230 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for c2d: run once with --record, and commit it
    SIGNOFF FAIL c2d (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run's figures::

    setup_slack_ns=0.8507 hold_slack_ns=0.11389 power_mw=108.8
    cell_area_um2=3.073e+05 wire_length_um=1.8923e+06 synth_cells=23227

Only ``record`` failed, because no run had been recorded yet. The DRC deck
took 37 minutes of the 40.

A fault found beside the run
----------------------------

``make handoff`` on the same layout refused the abstract LEF: the router had
laid the pin access wire of ``ahb_hready`` on a reserved met4 track in the
north core margin (x = 1590.22 um, y = 2088.6 to 2092.0 um). The rule check
judges the tracks over the standard-cell area and passed, but that wire
closes the track's entry from the die edge, where a chip net would come in::

    abstract: FAIL obstruction at x 1590.070 to 1590.370, y 2088.78 to 2091.86 lies within 0.45 um of the track at x 1590.220

The track blockages now run through the core margin to the die edge
(``flow/reserved_tracks.tcl``). The rebuilt block routes with no router
violation, the abstract check finds 0 faults, and the block was signed off
again with ``--record`` (``signoff-second.rst``).

================================== ================= =================
Figure                             This run          After the fix
================================== ================= =================
router DRC                         0                 0
abstract faults on reserved tracks 3                 0
trunk runs off met3 and met4       2.04 um at most   2.04 um at most
clock insertion / skew, ss, SPEF   3.19 / 0.49 ns    3.06 / 0.37 ns
================================== ================= =================

Clock figures come from ``make check-clock`` on the routed DEF with the
flow's SPEF, without derates.
