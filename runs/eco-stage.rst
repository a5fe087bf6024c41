ECO stage after routing
=======================

The flow had no step between detailed routing and the final report, so a
timing or limit miss that only the extracted route shows could be mended
only by a new run from placement. We added the stage ``5_4_eco``
(``flow/eco.tcl``, ``flow/eco_timing.tcl``, commit 9e27587). It reads
``5_3_fillcell.odb``, extracts the route at three corners and repairs on the
flow's own constraints when anything fails. ``5_route.odb``, which fill and
the final report read, is now a copy of ``5_4_eco.odb``. ``make gds`` and
``make signoff`` go through it, and its stamp holds the database before it,
its scripts, the three mode files and its settings.

How the stage works
-------------------

* Each corner is extracted with its own rules of the kit: max at ss
  (``slow``), nom at tt (``typical``) and min at ff (``fast``), with the cut
  resistances of the kit's nominal LEF, as the hand-off extraction does.
  The slow and fast parasitics are read into the repair session. The typical
  ones are only reported.
* The repair reads ``constraints/c2d.sdc`` after ``set ::clock_tree_built
  1``. That file leaves ``scan_en`` and ``test_mode`` free and so covers the
  paths of all three modes at the functional periods. Shift paths are timed
  there at 13.333 ns in place of 40 ns, which only adds margin.
* A miss at zero margin of setup (slow), hold (slow or fast), slew,
  capacitance or fanout starts the repair. The stage then takes the fill
  cells out, runs ``repair_design``, then ``repair_timing -setup`` and
  ``-hold`` with margins of 0.05 ns, places the new and resized cells with
  all other cells locked, removes the wires of every net whose pins changed
  or moved, and routes them with an incremental global route and the
  detailed router. The fill cells then go back.
* The written route is always checked whole: DRC by the router's checker,
  antennas, and unrouted nets. Any finding stops the stage with an error, as
  does a failed extraction or a mode file that cannot be read.
* After the repair the route is extracted again, and a miss that is left
  is logged as a warning for sign-off to judge. Each mode's own SDC is then
  timed in a session of its own, on the database before and after, at all
  three corners, into ``reports/.../5_4_eco_slack.rpt``.

The stage follows the fill cells so that the flow's own steps stay as they
are, and the route that it checks is the one that goes on to the final
report. It takes the fill cells out only when it repairs.

Current block: nothing to repair
--------------------------------

``make gds`` on commit 9e27587 ran the stage on the signed-off layout:

::

  eco: before, setup 0.846 ns slow (0 ends), hold 0.448 ns slow 0.114 ns fast (0 ends), slew 0, capacitance 0, fanout 0
  eco: nothing to repair, the routed block is written unchanged
  eco: route clean, no DRC or antenna violations
  eco: after, setup 0.846 ns slow (0 ends), hold 0.448 ns slow 0.114 ns fast (0 ends), slew 0, capacitance 0, fanout 0

Worst slack of each mode's own SDC, in ns, before and after (identical):

======== ======== ======== ========
Mode     Corner   Setup    Hold
======== ======== ======== ========
func     ss       +0.846   +0.447
func     tt       +3.497   +0.238
func     ff       +4.430   +0.131
shift    ss       +8.415   +0.447
shift    tt       +10.638  +0.238
shift    ff       +11.541  +0.131
capture  ss       +0.846   +0.447
capture  tt       +3.497   +0.238
capture  ff       +4.430   +0.131
======== ======== ======== ========

The repair session took 27 s, the six mode sessions about 5 s each, and
``make gds`` with only the new stage to run 1 min 9 s on 4 threads. A second
``make gds`` ran no step.

The sign-off command then measured the final layout of that build
(``signoff run ... --only slack,electrical --out build/signoff-eco-1``):
slack 72 of 72 items and electrical 28 of 28 passed, with setup +0.869 ns
and hold +0.119 ns, the figures of ``signoff-second``.

Scratch block with real violations
----------------------------------

To show a repair, a scratch copy of ``5_3_fillcell.odb`` was made outside
the project's files. On the 40 worst core-clock setup paths, 166 logic
cells with a drive above 1 were swapped to drive 1 (47 ``fa_2``, 24
``inv_2``, 18 ``nand2_2``, 17 ``o21ai_2`` and others), and the only two
delay cells on the 400 worst fast-corner hold paths were swapped to
``buf_1``. The 505 nets of these cells were routed again, clean. The
stage's commands were then run on that copy with the settings of commit
9e27587.

::

  eco: before, setup -4.150 ns slow (181 ends), hold -0.249 ns slow -0.092 ns fast (3 ends), slew 200, capacitance 5, fanout 0
  eco: repairing 389 violations
  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0036] Found 5 capacitance violations.
  [INFO RSZ-0039] Resized 11 instances.
  [INFO RSZ-0094] Found 51 endpoints with setup violations.
  [INFO RSZ-0051] Resized 51 instances: 43 up, 0 up match, 8 down, 0 VT
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  eco: 206 nets of 83 new, resized or moved cells to route again
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9903] check_drc: 0 violations.
  eco: route clean, no DRC or antenna violations
  eco: after, setup 0.049 ns slow (0 ends), hold 0.579 ns slow 0.132 ns fast (0 ends), slew 0, capacitance 0, fanout 0

The slew count is of pins, the repair's of nets. The design repair alone
brought the 181 setup ends down to 51. Setup ends at the 0.05 ns margin, as
the repair aims no further. The hold misses were the removal checks from
``hresetn`` at three registers of the AHB slave, whose delay cell had been
swapped.

Worst slack of each mode's own SDC, in ns:

======== ======== ======== ======== ======== ========
Mode     Corner   Setup    Hold     Setup    Hold
                  before   before   after    after
======== ======== ======== ======== ======== ========
func     ss       -4.149   -0.249   +0.049   +0.579
func     tt       +1.078   -0.132   +3.257   +0.253
func     ff       +3.167   -0.092   +4.379   +0.132
shift    ss       +8.415   -0.249   +8.415   +0.579
shift    tt       +10.638  -0.132   +10.638  +0.253
shift    ff       +11.541  -0.092   +11.541  +0.132
capture  ss       -4.149   -0.249   +0.049   +0.579
capture  tt       +1.078   -0.132   +3.257   +0.253
capture  ff       +3.167   -0.092   +4.379   +0.132
======== ======== ======== ======== ======== ========

The repair session took 42 s and the whole stage 87 s on 4 threads, on a
machine shared with other runs. Standard-cell area went from 313,771 to
313,902 um2, with 20 cells more.

The scratch layout was then taken through fill and the final report, and
its final DEF was measured by the sign-off command in place of the build's
own for one run (``--only slack,electrical --out build/signoff-eco-2``; the
build's DEF was put back and its checksum compared). Slack 72 of 72 and
electrical 28 of 28 passed, with setup +0.271 ns and hold +0.128 ns.

The stage's extraction against sign-off's
-----------------------------------------

The stage read +0.049 ns on the scratch block where sign-off read +0.271 ns.
With sign-off's SPEF read into the stage's timing session, the stage's
timing gives sign-off's slacks within 1 ps (+0.869, +1.032 and +1.061 ns
on three paths of the current block), so the difference lies in
the extraction. Over the endpoints of the current block in func mode, the
stage's parasitics gave:

================================ ======== =============== ===============
Check                            Ends     Stage better    Stage worse
                                          by at most      by at most
================================ ======== =============== ===============
setup at ss, slack under 2 ns    385      0.026 ns        0.343 ns
hold at ff, slack under 2 ns     5,276    0.035 ns        0.029 ns
================================ ======== =============== ===============

The stage's margins of 0.05 ns cover the optimistic side. On setup the stage
is mostly pessimistic (0.21 ns on average), so it can repair paths that
sign-off passes.

Failures
--------

Each of these stopped its session with an error and a non-zero exit:

* a missing rules file for the slow corner: ``[ERROR RCX-0589] No
  extraction rules file``
* a layout with opens and shorts (40 cells swapped in place to a wider size
  and routed with no repair iteration): ``[ERROR RCX-0577] 116 faults of
  the layout; no parasitics are kept.``
* a missing mode file: ``[ERROR STA-0340] ... can't be opened.``
* a missing SPEF for a mode report: ``[ERROR STA-1640] cannot read ...``

The DRC check reads the checker's report, which has one ``violation type``
line for each violation. That format was confirmed on a report with 663
violations. A layout that extracts cleanly but breaks a spacing rule was not
made, so the stage's stop on DRC was not seen end to end.

Not checked
-----------

* The typical corner is reported but not repaired.
* Fanout has no limit in the constraints or the libraries, so that check
  never found anything.
* On the scratch block, only slack and electrical sign-off were run. No
  equivalence, DRC, LVS or antenna sign-off was run on it.
* Slacks of paths through the SRAMs rest on their typical-only view and are
  estimates. The worst paths above are between flops.
