Early and late timing views
===========================

Release 1.0 handed the chip one Liberty model per corner, written by
OpenSTA's ``write_timing_model``. Its comparison with the block put the late
clock-to-output of ``ahb_hrdata[0]`` 0.24 ns under the block's bare figure
at ss, and the model carried no early clock-to-output at all. We traced the
0.24 ns, compared every port instead of seven, and now hand over two views
per corner, a late one and an early one.

The cause was traced, and the views were first written and compared, with
``make handoff handoff_build=build/handoff-models`` and ``HANDOFF_THREADS=4``
on release 1.0's hand-off SPEF, SDC, netlist, LEF and GDS (the layout of
commit 53f3bf1), so that only the models, their checks and the mode checks
ran again. The "Before" column and the figures of the first two sections
come from those runs. The final views, with seven loads and a guard between
them, were then built by ``make -j4 handoff HANDOFF_THREADS=3`` from
release 1.1's layout (the ECO of ``runs/eco1.rst``) in 3 min, after the
views of the same layout had been built once with the 1.0 scripts' other
steps in 9.5 min. The "After" column and the sections from "Loads between
the table points" on come from that run. The mode checks gave the slacks of
"Hand-off views with stand-alone constraints" to the picosecond on both
layouts.

Cause of the 0.24 ns
--------------------

The comparison was wrong, not the model. The model's clock-to-output arcs
are tables over the whole capacitance of the output net, and the model pin
carries the block's own wire to the port as its capacitance (110.5 fF at
``ahb_hrdata[0]``, 14.5 fF at ``out_valid``). A timer adds that to the
chip's load. The comparison looked the table up at the constraints' 15 fF
alone, which is 110.5 fF short at ``ahb_hrdata[0]``.

The block at ss, bare, with 15 fF on the port. The driver sees 125.5 fF::

       Cap      Slew     Delay      Time   Description
    0.1255    0.3899    0.2960    6.5586 ^ rebuffer3452/Y (sky130_fd_sc_hd__inv_6)
              0.4113    0.0710    6.6297 ^ ahb_hrdata[0] (out)

Release 1.0's model pin and its rising arc::

    pin("ahb_hrdata[0]") {
      capacitance : 0.1105;
          index_1("0.00050,  0.00194,  0.00750,  0.02905,  0.11251,  0.43574,  1.68763");
          values("6.35561,6.35982,6.37322,6.42089,6.59780,7.27652,9.90257");

Looked up at 15 fF this gives 6.390 ns, the figure of the old comparison.
The same model as one instance in a chip, timed by OpenSTA with the clocks
propagated and 15 fF on the chip port, reads it at 125.5 fF::

       Cap      Slew     Delay      Time   Description
    0.1255    0.3896    6.6251    6.6251 ^ u_block/ahb_hrdata[0] (c2d)

That is 4.6 ps under the block, not 240 ps. ``out_valid`` read the same way
gives 4.2754 ns against the block's 4.2764 ns.

What remained
-------------

Read the way a timer reads it, release 1.0's model was still optimistic in
smaller ways, which the seven ports had hidden:

* Late outputs up to 8.8 ps under the block (``out_data[38]``, ss). The
  writer times the block with the outputs unloaded and adds the chip's load
  through the driving cell's own table, as if it sat on the driver's pin.
  The wire's resistance to the port is left out. At ``ahb_hrdata[0]`` the
  block's output moves by 36.2 ps from 0 to 15 fF (6.5935 to 6.6297 ns) and
  the model's by 31.6 ps.
* Setup up to 3.1 ps under (``out_ready``, ff). The unloaded outputs make
  some input paths faster as well. The worst path from ``out_ready`` to
  ``u_row_cache.u_out.out_data[6]`` takes 1.4037 ns unloaded and 1.4068 ns
  with 15 fF on the outputs.
* No early output arc. The model's only arc at ``ahb_hresp`` lies 3.6 ns
  (ss) after the block's earliest change.

Two traps of the timer shaped the fix. Once a net's parasitics have been
reduced, a later ``set_load`` on its port does not reach it:
``ahb_hrdata[0]`` read 6.5935 ns at 0, 15 and 100 fF in one session. Each
load therefore runs in a session of its own, and ``timing_check.tcl`` sets
it before anything is timed. The writer must also be the first thing timed
in its session. After a ``report_checks`` its late arcs came out 12 to
198 ps over the block at ss, which looks like the same trap.

What changed
------------

The views are now written from the block's own timing. The writer's model
still gives the cell, its pins, their capacitances and limits, and the clock
insertion arcs. Every port arc in it is replaced by the block's figures.

================================ ============================================
File                             Change
================================ ============================================
``handoff/timing_check.tcl``     ``PORT_FIGURES`` gives every port's setup
                                 and hold for each data edge and capture
                                 clock, its late and early output for each
                                 edge and launching clock, and its slews.
                                 ``OUTPUT_LOAD`` sets the load first.
``handoff/timing_views.py``      writes the late and the early view from the
                                 writer's model and the figures at 0, 5, 15,
                                 30, 50, 100 and 150 fF. Output arcs are
                                 tables over pin capacitance plus load, the
                                 late ones 10 ps later and the early ones
                                 10 ps earlier than the block. Setup and hold
                                 are the worst over the loads.
``handoff/model_read.tcl``       reads both views in OpenSTA with
                                 ``-max`` and ``-min``, as one instance in a
                                 chip with propagated clocks and 15 fF, and
                                 gives the same figures for the model.
``handoff/model_ports.py``       sets every arc beside the block's figure and
                                 fails on an optimistic arc, an arc or figure
                                 on one side only, an unparsed line, and views
                                 whose check arcs or capacitances differ.
``handoff/timing_model.tcl``     notes the first-timing trap. Its model is now
                                 an intermediate file in ``timing_model/``.
``handoff/handoff.mk``           the rules above, and the comparison at the
                                 middle of each interval of the tables. The
                                 seven-port comparison with derates is gone.
                                 The self-test gains two faulty views.
``doc/integration.rst``          how the chip reads the two views, and their
                                 limits
================================ ============================================

The figures are printed to 0.01 ps, and the comparison allows that much.

Before and after
----------------

Worst margin of the model over the block's bare figure at every port, at the
constraints' 15 fF (ns). A negative margin is optimistic. For the early
output the margin is the block's figure less the model's. "Before" is
release 1.0's model read by the new comparison, the one view serving for
both min and max paths.

====== ============ ================= ======================== ======
Corner Figure       Release 1.0 check Before                   After
====== ============ ================= ======================== ======
ss     setup        0.000 (4 ports)   -0.0004 ``out_ready``    0.0000
ss     hold         0.000 (4 ports)   0.0000                   0.0000
ss     late output  -0.240 (3 ports)  -0.0088 ``out_data[38]`` +0.0100
ss     early output +2.721 (3 ports)  -3.605 ``ahb_hresp``     +0.0100
tt     setup        0.000             -0.0022 ``out_ready``    0.0000
tt     hold         0.000             0.0000                   0.0000
tt     late output  -0.139            -0.0079 ``out_data[31]`` +0.0100
tt     early output +1.318            -1.819 ``ahb_hresp``     +0.0100
ff     setup        -0.003            -0.0031 ``out_ready``    0.0000
ff     hold         0.000             0.0000                   0.0000
ff     late output  -0.097            -0.0058 ``out_data[21]`` +0.0100
ff     early output +0.803            -1.145 ``ahb_hresp``     +0.0100
====== ============ ================= ======================== ======

The release 1.0 check took the early margin with the other sign (model less
block) and at three ports only. Before, 239 (ss), 239 (tt) and 246 (ff) of
803 arcs were optimistic. After, none is, at any corner.

Each corner's comparison covers 216 model pins (the 214 ports of the netlist
and the supply pins ``VDD`` and ``VSS``), 202 of them with arcs, and 803
arcs in each view pair: 226 setup, 225 hold, 176 late output and 176 early
output. The scan ports are included. ``scan_en`` and ``test_mode`` have no
arc because the functional mode holds them by case analysis.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are read by no register,
and ``clk`` and ``hclk`` have clock insertion arcs only.

At the constraints' load the setup and hold margins are zero and the output
margins are the 10 ps guard, by construction, because 15 fF is one of the
loads the views are written from. The comparison then proves that a timer
reads the views back as the block's figures, at every arc. The margins that
remain are pessimism. Setup is up to 56 ps over the block at
``out_ready`` (ss), because it is the worst over loads up to 150 fF.

The two views as the chip reads them, ss, rising ``ahb_hrdata[0]``::

    Path Type: max
    0.1255    6.6297    6.6297 ^ u_block/ahb_hrdata[0] (c2d)
    Path Type: min
    0.1255    3.3149    3.3149 ^ u_block/ahb_hrdata[0] (c2d)

Self-test
---------

``make handoff-self-test`` (92 s on the 1.1 views) now also gives the
comparison a late view with the rising arc of ``ahb_hrdata[0]`` 50 ps
earlier, which leaves it 40 ps under the block after the guard, and an early
view without the hold arc of ``out_ready``. Both fail::

    model: FAIL ahb_hrdata[0] late_output hclk rise: model 6.58967 ns, block 6.62967 ns, optimistic by 0.04000 ns
    model: FAIL 803 arcs at 216 ports, 1 optimistic, 1 faults
    model_ports.py failed on its fault
    model: FAIL out_ready hold clk fall: in one view only
    model: FAIL out_ready hold clk rise: in one view only
    model: FAIL 803 arcs at 216 ports, 0 optimistic, 2 faults
    model_ports.py failed on its fault

In the second case OpenSTA took the missing hold arc from the late view, so
the timer alone would not have shown it. The abstract and constraint faults
failed as before.

Loads between the table points
------------------------------

With tables at 0, 15, 50 and 150 fF, the late outputs read up to 5.8 ps
under the block at 30 fF (ss, one run outside ``make``). With seven loads
and no guard they still read up to 4.5 ps under it at 10 fF and 2.8 ps at
40 fF (ss), because the delay over load is not a straight line between two
points. The views therefore carry a guard of 10 ps, late outputs later and
early outputs earlier than the block, and ``make handoff`` compares them at
the middle of every interval (2.5, 10, 22.5, 40, 75 and 125 fF) as well as at
15 fF, with the block timed at that load in a session of its own. All 18
comparisons passed with no optimistic arc. The least output margin between
the loads was +4.3 ps (late, ss, 75 fF), so the tables alone would have been
up to 5.7 ps optimistic there.

What was not checked
--------------------

* Loads other than the seven of the tables and the six between them. Loads
  above 150 fF are extrapolated and were not compared.
* The clock insertion arcs. With ideal clocks OpenSTA takes them off the
  clock-to-output arcs, so the chip must propagate its clocks.
* The inputs are timed from an ideal edge at the port, as the writer times
  them. A slow driver at the chip adds delay that the setup arcs do not
  show.
* ``rst_n`` is compared as the writer times it, a recovery check at the
  reset synchronizer, not against the block's ``set_max_delay``.
* Only OpenSTA has read the views. Shift and capture have no views and are
  timed with the netlist, the SPEF and their own SDC.
* Every arc through an SRAM rests on its typical-only view and is an
  estimate.
