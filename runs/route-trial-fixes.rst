Trial of the grid and trunk fixes
=================================

A trial build, outside the project's files, tried the two fixes that the
first routed block needs from other scripts (``route-first.rst``). It ran
the flow of that block from the floorplan's power grid on, with two
changes:

* the SRAM grid defined with ``-halo {6 6}``, so that the core grid's met4
  straps stop 6 um short of every macro
* before detailed routing, every net of the clock tree that drives a
  buffer, inverter or clock gate held to met3 and met4 by the router's own
  command

The placement was redone on the new grid with 4 threads, so its tree and
repairs differ from the main build's. The trial ran before the port buffers
and the met2 capacity of 0.2 were added, and its global route left 2 tracks
over on 2 gcell edges.

Results
-------

================================= ================== ==================
Figure                            Second build       Trial
================================= ================== ==================
router DRC                        2 (met3 shorts)    0
trunk nets off met3 and met4      77 of 259          2 of 287
longest trunk run off met3, met4  117 um             15.4 um
reserved met4 tracks              0 shapes on them   0 shapes on them
padding                           pass               pass
setup WNS, ss, routed             +0.985 ns          +0.677 ns
hold WNS, ff, routed              +0.103 ns          +0.127 ns
insertion / skew, ss, SPEF        2.709 / 0.478 ns   3.187 / 0.496 ns
================================= ================== ==================

The two trunk nets left are the leaf nets to the ``clk0`` and ``clk1`` pins
of occlusion table 1, which the antenna repair gave a load gate with an open
output each; the check counts a net that drives any buffer as trunk. Their
met2 runs (12.2 and 15.4 um) reach the macro pins.

The trial's tree came out 0.48 ns later at the slow corner than the main
build's, on the same settings, and it used ``bufinv`` cells, so the clock
check stopped at three SRAM clock pins and failed. The figures above come
from its timing with the flow's SPEF. Run-to-run spread of the tree is the
weak point of the clock plan: 3.19 ns leaves 0.31 ns to the 3.5 ns limit.

Its slacks are the flow's own, from its extraction; sign-off was not run on
it.
