Hand-off views of release 2.0
=============================

Release 2.0 is a new layout with spare modules and the revision tie cells.
We built its hand-off views with ``make -j2 handoff HANDOFF_THREADS=2`` and
then ran ``make handoff-self-test``, on the scripts of commit b71b769 and
on 6e4f20c's routed layout (85 spare modules, ``runs/spares-first.rst``).
The views also cover scan shift and capture now, and the integration notes
carry a table of the spare modules generated from the layout. The whole
build took 35.7 min from the DEF, and the self-test 39 s.

The layout was read from a copy of the flow's ``6_final.def`` and
``6_final.gds`` in ``build/handoff-layout`` (``HANDOFF_DEF`` and
``HANDOFF_GDS``, DEF sha256 ``93dd5029da78...``), with make's
``-o build/flow/settings.txt``. The flow's layout was written four times
during this work. The first attempt read the flow's DEF in place and mixed
two layouts: its SPEF and port figures came from one DEF, and its model
writers read the next. The second ran on a copy of a layout that was
superseded before it ended. From a copy every view comes from one layout.
Note also that ``make handoff`` on the flow's own DEF passes the flow's
step rules, so it can start a flow step whose stamp has changed.

Scan chains
-----------

The chain trace went from each ``scan_out`` back to its ``scan_in`` and
never looked at the scan flops that it did not pass. It now also counts
every scan flop once. A flop outside the chains passes only if it belongs
to a spare module and its SCE and SCD sit on a low net of that module,
driven by the module's own tie cell. A spare flop on a chain fails too::

    netlist: 8 chains, 4650 scan flops
    netlist: 146 spare flops in no chain, each with SCE and SCD tied low in its own module

The check was seen to fail once, by hand, on a copy of an earlier 2.0 DEF
with the SCE of ``spare_000_flop_0`` moved onto its reset net::

    Error: netlist.tcl, 139 netlist: 1 scan flops in no chain and not tied as spares: spare_000_flop_0

Views of the scan modes
-----------------------

The rules of the functional views now take the mode as a parameter, so
shift and capture get the same model writer session, port figures at seven
loads, late and early views, comparison at 15 fF and comparison between
the loads. Each mode's SDC is its own flat hand-off file, less the driving
cell, and less the derates and uncertainty where the block is timed. The
functional views keep their names, and the scan views are
``lib/c2d_shift_<corner>.lib`` and ``lib/c2d_capture_<corner>.lib`` with
their ``_early`` pairs.

The port figures of the three modes, set side by side at 15 fF, are equal
to 0.01 ps at every port and corner but ``rst_n``, whose figures are:

====== ============ ================= =====
Corner func, setup  capture, setup    shift
                    and hold
====== ============ ================= =====
ss     -1.183 ns    +4.040, +1.365 ns none
tt     -0.611 ns    +2.325, +0.695 ns none
ff     -0.391 ns    +1.565, +0.444 ns none
====== ============ ================= =====

The figures are for a rising ``rst_n``, the release, which is the only
edge that the timer checks. In func the arc is the recovery at the reset
synchronizer. In capture ``test_mode`` takes ``rst_n`` past the
synchronizer to every core flop, spare flops included, so recovery and
removal are checked there. In shift the tester holds it high. The other
arcs do not depend on the period, and the shift and capture constraints
give every port the functional budget. The timer also keeps the D-pin
checks of the scan flops while ``scan_en`` is held high, so the shift views
carry the functional ports' arcs as well. A capture mode without views
would therefore have lost only the ``rst_n`` arcs, but those are the ones
that the tester drives in capture.

Results
-------

Abstract::

    abstract: 848 reserved met4 tracks, 74 of them open from edge to edge; band 0.90 um; 2635 met4 obstructions; 0 faults, limit 0

Constraint check, worst slack of each mode's hand-off SDC with the netlist
and SPEF (ns). The reference columns hold the sign-off figures that
``handoff/handoff.mk`` held at the time, still release 1.x's. The check
prints the difference and does not fail on it. The references were then set
to 2.0's first whole sign-off (commit cb124db), which these slacks match
within 1 ps.

======= ====== ======= ========= ======= =========
Mode    Corner Setup   Reference Hold    Reference
======= ====== ======= ========= ======= =========
func    ss     +1.229  +0.871    +0.469  +0.520
func    tt     +3.663            +0.234
func    ff     +4.488            +0.124  +0.097
shift   ss     +10.873 +10.756   +0.469  +0.520
shift   tt     +12.146           +0.234
shift   ff     +12.598           +0.124  +0.097
capture ss     +1.137  +0.871    +0.451  +0.520
capture tt     +3.663            +0.234
capture ff     +4.488            +0.124  +0.097
======= ====== ======= ========= ======= =========

All nine sessions passed. In capture at ss the worst setup is ``rst_n`` to
``spare_000_flop_1/RESET_B`` and the worst hold ``rst_n`` to
``u_reset_sync.held``. The port delays count from
``u_row_cache.l1_row[5]$_DFF_P_/CLK`` for ``clk`` and
``u_regs.g_wide[5].value[15]$_DFF_PN0_/CLK`` for ``hclk``. Each session
found 1,783 unannotated drivers, none with a load (367 on 1.1), which are
mostly the spares' open outputs.

Views against the block, at every corner (216 model pins each)::

    model: PASS 803 arcs at 216 ports, 0 optimistic, 0 faults
    model: PASS 802 arcs at 216 ports, 0 optimistic, 0 faults
    model: PASS 804 arcs at 216 ports, 0 optimistic, 0 faults

======= ===== ===== =========== ============ ===========
Mode    Setup Hold  Late output Early output Optimistic
======= ===== ===== =========== ============ ===========
func    226   225   176         176          0
shift   225   225   176         176          0
capture 226   226   176         176          0
======= ===== ===== =========== ============ ===========

The counts are per corner, and are the same at ss, tt and ff. All 54
comparisons between the loads passed. The least margin there was +5.8 ps
on the late outputs (``ahb_hrdata[2]``, ss, 10 fF) and +8.2 ps on the early
ones (``out_data[20]``, ss, 40 fF), inside the 10 ps guard in every mode.

The spare table holds 85 modules, 73 of 18 cells and 12 of 16, 1,506
cells in all, and matched the committed ``doc/spare_modules.rst``.

Self-test
---------

Each mode now gets a late view with one output 50 ps early and an early
view without one hold arc, on ``scan_out[0]`` and ``scan_in[0]`` in shift
and on ``ahb_hrdata[0]`` and ``out_ready`` in func and capture. Every fault
failed::

    model: FAIL scan_out[0] late_output clk rise: model 3.51913 ns, block 3.55913 ns, optimistic by 0.04000 ns
    model_ports.py failed on its shift fault
    model: FAIL scan_in[0] hold clk fall: in one view only
    model_ports.py failed on its shift fault

The abstract fault (594 faults), the two constraint faults and the
functional and capture view faults failed as before.

Before and after
----------------

============================= ============================ ==============================
Figure                        Release 1.1                  Release 2.0
============================= ============================ ==============================
Liberty views                 6, functional mode           18, func, shift and capture
arcs per corner               803                          803, 802 and 804
optimistic arcs               0                            0
comparisons between loads     18                           54
scan flops accounted for      4,650 in 8 chains            4,650 in 8 chains and 146
                                                           spare flops in none
view faults in the self-test  2                            6
============================= ============================ ==============================

What was not run or checked
---------------------------

* Sign-off was not run here. The slack references in ``handoff/handoff.mk``
  are still those of release 1.x and must be replaced by 2.0's.
* ``scan_en`` and ``test_mode`` are held by case analysis in every mode,
  so the tester's 5 ns on them is timed by no hand-off SDC and is in no
  view. Only the flow's own constraints leave them free.
* The integration notes still give release 1.1's clock insertion, port
  slack and model figures. They were not measured again for them here.
* The spare flop check of the netlist is not in the self-test.
* The GDS was copied, not checked. No chip-level router has read the LEF.
  The chains were traced, not simulated.
* Only OpenSTA has read the views and the SDC. The clock insertion arcs
  and loads above 150 fF were not compared.
* Every arc through an SRAM rests on its typical-only view and is an
  estimate.
