Integration notes
=================

The c2d block is a flat sky130hd hard macro, 3,133.9 x 2,092.7 um, that
registers the color stream of the camera onto the depth stream. It sits
between the depth engine and the DMA writer, takes the ISP scaler's color
output, and is programmed over AHB-Lite. These notes say what the chip must
provide and what it gets. Ports, registers and behaviour are specified in
``doc/interface.rst``, and the design in ``doc/spec.rst``.

These notes cover release 2.1-90LP-B, the 90 MHz grade of release 2.1
with its SRAM port clocks gated and two defects of 2.1-90LP mended. Its
registers, ports and ``ID`` (0xC2D00213) are 2.1's, and its outline, die
area, pins, macro places, power grid and reserved tracks are 2.0's, so it
takes the same place in the chip. The layout is new, made at 11.111 ns.
Measured figures come from the first whole sign-off of 2.1-90LP-B
(``runs/signoff-90lp-b-first.rst``) unless a line names another run. Where
a figure of 2.1-90LP stands beside it, it comes from 2.1-90LP's notes at
its release commit (66fcfd2).

The 90 MHz grade with power recovery
------------------------------------

=============================== ========================== ==========================
Item                            2.1-90LP-B                 2.1-90LP
=============================== ========================== ==========================
``clk`` in func and capture     11.111 ns (90 MHz)         11.111 ns (90 MHz)
``hclk``, scan shift            20 ns, 40 ns               20 ns, 40 ns
``clk`` duty cycle              45% to 55%                 45% to 55%
latency, accept to output       28 cycles, 311 ns          28 cycles, 311 ns
``ID``                          0xC2D00213                 0xC2D00213
outline, die area, pins         2.0's                      2.0's
scan chains, flops              590 x 6, 591, 526          590 x 6, 591, 522
power, workload                 90.7 mW, estimate          90.2 mW, estimate
=============================== ========================== ==========================

* Software cannot tell 2.1-90LP-B from 2.1-90LP, 2.1-90 or 2.1. The chip's
  part number does.
* Two defects of 2.1-90LP are mended. A COMMIT or a register write right
  after a short ``hresetn`` is now taken as the interface specification
  says, however the reset meets a load's acknowledge. Frames of whole rows
  follow each other without a lost cycle, whatever their number of rows,
  where 2.1-90LP lost 640 cycles after a frame of an odd number of rows.
  Every output and every register is otherwise 2.1-90LP's in every cycle.
* Each SRAM port's clock runs only in cycles in which the port may be
  selected.
* The SRAMs give read data after the falling edge of ``clk``, so the paths
  out of them have the low phase. On 2.1-90LP-B's layout they keep
  +0.90 ns at ss on the flow's slow extraction, an estimate on the SRAMs'
  typical view, and each point by which the high phase exceeds 50% costs
  0.111 ns. The chip must hold ``clk`` within 45% to 55%.
* The chains are new, since the layout is. Test patterns must be made from
  this netlist, and no earlier release's apply.
* Every view in ``build/handoff`` is the grade's own. The abstract, the pins
  and the supply straps are 2.0's, and the pins are held to 2.0's DEF by
  ``make check-pins``.
* The grade keeps spare modules and the four revision tie cells, at metal
  revision 1, so a metal-only change can follow. The modules stand where
  the grade's placement put them, so the table below replaces 2.0's.

Power on the workload at 90 MHz, by component, in mW. Both columns are
estimates on the SRAMs' typical view, split by ``checks/power_breakdown.py``
from each release's sign-off power report:

=============================================== ========== ==========
Component                                       2.1-90LP-B 2.1-90LP
=============================================== ========== ==========
SRAM allowance of the limits, added per macro   44.00      44.00
SRAM macros, mostly their clock pins            13.45      13.44
clock tree, root to the clock gates             1.46       1.39
clock tree behind the clock gates               6.06       5.79
SRAM clock branches                             1.26       1.26
clock gates, the 20 SRAM port gates included    0.46       0.48
registers                                       12.38      12.49
logic                                           11.62      11.39
total                                           90.70      90.23
=============================================== ========== ==========

The SRAMs' view charges its clock-pin energy at every edge of a port's
clock, selected or not, so the saving rests on that view. The chip's own
estimate of the macros should use the same activity: each cache macro's
write port clocked in 6.3% to 6.6% of cycles, its read port in 37% to
41%, each occlusion macro's write port in 81% and its read port in 39%.

Clocks and resets
-----------------

=========== ====================================================================
Pin         What the chip provides
=========== ====================================================================
``clk``     90 MHz core clock. In scan shift, 25 MHz from the tester.
``hclk``    50 MHz fabric clock, asynchronous to ``clk``. 25 MHz in scan shift.
            It must run slower than ``clk``, because after ``hresetn`` the
            register file waits four ``hclk`` cycles for the four ``clk``
            cycles in which the core can still acknowledge a cancelled load.
``rst_n``   Core reset, active low. It may be asserted and released at any
            time, because it is synchronized inside.
``hresetn`` Fabric reset, active low. It must be released in step with
            ``hclk``, as AHB-Lite requires, because the block uses it
            directly and takes a transfer in the first cycle after it.
=========== ====================================================================

The block's core clock tree is built to at most 3.5 ns of insertion delay
and 0.6 ns of skew at the slow corner. The chip balances the depth engine,
the ISP scaler and the DMA writer against the measured insertion below, so
that their flops see the same clock edge as the block's port registers. The
mean is the arrival at the registers that every port delay counts from.

======================= ========== ========== ========== ===============
Insertion from the pin  ss         tt         ff         2.1-90LP, ss
======================= ========== ========== ========== ===============
``clk``, mean           3.060 ns   1.708 ns   1.143 ns   2.679 ns
``clk``, earliest       2.599 ns   1.501 ns   1.036 ns   2.335 ns
``clk``, latest         2.994 ns   1.707 ns   1.185 ns   2.766 ns
``hclk``, mean          1.578 ns   0.866 ns   0.579 ns   1.755 ns
======================= ========== ========== ========== ===============

The mean is sign-off's, with the late derate of 5% in it. The earliest and
latest arrivals are those of ``make check-clock`` over the registers, the
spare flops and the 20 SRAM clock pins behind their gates, without
derates, so at tt the latest can lie under the mean. The earliest is a
spare flop, the latest at ss the ``clk1`` pin of a cache macro and at tt
and ff a register of the row cache. The mean moved 0.38 ns later than
2.1-90LP's, so a chip that balanced its neighbours to 2.1-90LP must balance
them again.

=========== ==================================================================
Reset       Sequence
=========== ==================================================================
``rst_n``   Asserted at any time. Released through the block's synchronizer,
            two or three ``clk`` edges later. The block then clears its
            occlusion tables for 1,024 cycles. ``color_in_ready`` stays low
            until that ends, and ``depth_in_ready`` one edge longer. The
            configuration is invalid (STATUS bit 1 low) until a commit is
            loaded.
``hresetn`` Asserted at any time and released in step with ``hclk``. The
            registers return to their reset values, and the first transfer
            after the release is taken. A COMMIT in the first four cycles
            is held and passed to the core from the fifth. The core keeps
            its loaded set, unless the reset cancels a commit while the core
            loads it, which can leave the set invalid.
=========== ==================================================================

While the configuration is invalid every pixel comes out with no_color.

Port timing
-----------

Every port is timed against the arrival of its clock at one of the block's
registers, the one nearest the mean arrival at ss, tt and ff. The hand-off
constraints name it with ``-reference_pin``
(``u_row_cache.l2_disp[3]$_DFF_P_/CLK`` for ``clk``,
``u_regs.g_wide[1].value[27]$_DFF_PN0_/CLK`` for ``hclk``). The external
delays below are the specification's, the same in
both directions, with a minimum of zero for hold. The time left inside is the
period less the external delay and the setup uncertainty. The constraints
assume each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each output
loaded with 15 fF.

============= ===================== ====== ============== =========== =========== ===========
Interface     Ports                 Clock  External delay Left inside Worst slack 2.1-90LP
============= ===================== ====== ============== =========== =========== ===========
depth in      ``depth_in_*``        clk    5.3 ns         5.4 ns      +0.82 ns    +0.75 ns
color in      ``color_in_*``        clk    6.7 ns         4.0 ns      +0.47 ns    +0.20 ns
output        ``out_*``             clk    6.0 ns         4.7 ns      +0.67 ns    +0.52 ns
AHB-Lite      ``ahb_*``             hclk   10.0 ns        9.4 ns      +1.88 ns    +1.76 ns
============= ===================== ====== ============== =========== =========== ===========

The worst slack is that of the interface's paths in either direction at ss,
on the flow's own extraction of the routed layout with the func
constraints, within a few tens of ps of sign-off's. The color input's worst
path runs from ``color_in_sof`` into the write stage's address register,
and it is also the block's worst functional path at sign-off (+0.458 ns).
The depth input's ends on the clock gate of the ray generator's row stage,
and the output's is ``out_ready`` into the output queue. Each has more
slack than on 2.1-90LP's layout.

``depth_in_ready``, ``color_in_ready``, ``out_valid``, ``out_data`` and
``out_sof`` come straight from registers. ``out_ready`` drives the output
queue's pop, so the DMA writer sees no combinational path back to it.

Pins:

========= ===========================================================
Edge      Pins
========= ===========================================================
west      ``depth_in_*`` and ``color_in_*``, at mid-height
east      ``out_*``, at mid-height
north     ``ahb_*``, ``hclk`` and ``hresetn``, near the middle
south     ``clk`` in the middle, ``rst_n``, ``scan_en``, ``test_mode``,
          ``scan_in[7:0]`` and ``scan_out[7:0]``
========= ===========================================================

Programming
-----------

The configuration is written over AHB-Lite and takes effect at a depth start
of frame. Only word transfers at word addresses are taken. Others get a
two-cycle ERROR response.

1. Read STATUS. While bit 0 (commit pending) is set, wait, because writes to
   the configuration are refused with ERROR until the pending commit has
   been loaded.
2. Write CTRL and the configuration registers from 0x010 to 0x058.
3. Write 1 to COMMIT.
4. Poll STATUS until bit 0 is clear. Bit 1 (configuration valid) must then
   be set. The set is loaded at the next depth start of frame, so the poll
   lasts until the depth engine starts a frame.

The loaded set can be read back from the registers. After a core reset
alone, the registers still hold the last values. A commit that STATUS bit 0
still shows pending is loaded at the next depth start of frame, and
otherwise writing 1 to COMMIT is enough to load them again. After a fabric
reset every register must be written again.

ID (0x000) tells the releases apart:

========== ============= ==================================================
Release    ID            Occluded pixel with both color rows resident
========== ============= ==================================================
1.0        0xC2D00103    the occluder's filtered color, ``no_color`` clear
1.1        0xC2D00103    ``no_color`` set, Y, Cb and Cr zero
2.0        0xC2D00203    as 1.1
2.1        0xC2D00213    as 1.1
2.1-90     0xC2D00213    as 1.1, the 90 MHz grade of 2.1
2.1-90LP   0xC2D00213    as 1.1, 2.1-90 with its SRAM port clocks gated
2.1-90LP-B 0xC2D00213    as 1.1, 2.1-90LP with two defects mended
2.r        0xC2D002r3    as 1.1, unless the metal change says otherwise
========== ============= ==================================================

Bits [11:8] give the base release and bits [7:4] the metal revision, which
a metal-only change raises. Bits [3:0] give ``RADIAL_TERMS`` (3), and the
lens coefficients above it are stored but unused. Releases 1.0 and 1.1
cannot be told apart by ID, so software that depends on their difference
must take the release from the hand-off.

What the block expects of its neighbours
----------------------------------------

* The depth engine must tolerate ``depth_in_ready`` low for long stretches:
  while a color row has not arrived, while the DMA writer holds
  ``out_ready`` low, while a commit drains the pipeline at a start of frame,
  and while the occlusion tables are cleared after a core reset. It marks
  pixel (0, 0) of each frame with ``depth_in_sof``.
* The ISP scaler must keep up without back-pressure. Once
  ``color_in_ready`` has risen it stays high until the next core reset, and
  the block takes a beat on every cycle that ``color_in_valid`` is high.
* Color must lead depth by enough rows to cover the lens and parallax
  envelope, but the block keeps only the last 12 rows. Pixels whose rows are
  late stall the depth input, and pixels whose rows have been evicted come
  out with no_color. ``PAIR_ROWS`` sets how far a color frame may have run
  ahead and still pair with the depth frame that starts next.
* The DMA writer may drive ``out_ready`` in any pattern. One depth pixel per
  cycle is sustained while ``out_ready`` stays high.
* The AHB-Lite master sees no wait state on an OKAY transfer.
  ``ahb_hprot`` and ``ahb_hburst`` are ignored.
* In functional operation ``scan_en`` and ``test_mode`` are held low.

Test
----

The block has full scan with eight chains: ``scan_in[0]`` to ``scan_in[6]``
on ``clk`` and ``scan_in[7]`` on ``hclk``, each ending on the ``scan_out``
bit of the same index. Chains 0 to 5 hold 590 flops, chain 6 591 and
chain 7 526. ``scan_en`` shifts the chains and
opens every clock gate. ``test_mode`` gives the tester direct control of the
core reset through ``rst_n``. During shift and capture, ``test_mode`` and
``hresetn`` are held high. ``rst_n`` is held high during shift, and in
capture it may be asserted and released between capture edges, 5 ns after
``clk`` at most, as ``scan_en`` is. ``scan_en`` switches 5 ns after ``clk``
too, and the next edge may come one capture period later: the block keeps
+0.75 ns of setup on that switch at ss and +0.35 ns of hold at ff
(``make check-enable``; 2.1-90LP kept +0.77 ns and +0.36 ns). Shift runs at
25 MHz on both clocks. Capture runs at the functional periods, 11.111 ns
on ``clk``. The SRAM macros are not scanned.

What changed for test in 2.1-90LP is the SRAM clocks. Each of the 20 SRAM
ports has its own clock gate, whose test enable is ``scan_en``:

* In shift every SRAM port clock runs, as in 2.1-90. The port selects
  follow the chains' contents, so the SRAMs take reads and writes of no
  meaning and their contents are lost.
* In capture a port's clock runs only where the scanned state sets that
  port's clock enable, so a capture edge reaches a port exactly when the
  function would clock it. Patterns that expect an SRAM access on a
  capture edge must set the enable's registers (for a cache write port the
  write stage's valid, row and word registers).
* No test may rely on SRAM contents across a pattern, as before.
* The 20 gates' own ``GATE`` and ``SCE`` pins are timed in every mode, and
  the gates are not in any chain.

The chains follow the grade's placement, so their order differs from 2.0's
and 2.1's, and patterns must be made from the grade's netlist.
The spare modules' flops are in no chain. Their scan pins are tied low and
their data pins tied, so they capture a constant and are not observed, and
ATPG counts the faults of every spare cell as tied and untestable. A later
metal change that uses a spare flop links it into the nearest chain on
metal and needs new patterns again.

Spare cells
-----------

The block carries 96 spare modules, placed by 2.0's rule, for changes made
on mcon and met1 to met4 alone. Each holds ``nand2_2``, ``nor2_2`` and ``inv_2`` twice,
``and2_2``, ``or2_2``, ``xor2_2``, ``mux2_2``, ``a21oi_2``, ``o21ai_2``, a
``dlygate4sd3_1`` and a ``diode_2`` once, and two ``sdfrtp_1`` flops, in
two stacked rows with two tie cells. Every input is tied low, every output
and the diode's pin are open, and each cell is placed and fixed. The flops
run on the clock and reset of the registers around them (140 on ``clk``, 8
on ``hclk`` by the register file), and are sinks of the clock tree like
any register. The 22 modules that stand away from every register have no
flops, since flops there would stretch the clock tree. The SRAM port gates
count as clock cells, not as logic, for the modules' placement. Every logic
cell of the placed block lies within 200 um (Manhattan) of a module centre.
After routing, three cells lie beyond that: two ``inv_16`` that repair added
after placement and the row cache's write clock gate, which moved after
placement. The farthest (``remap5953``, one of the two inverters) is 485 um
away. The rule, the mix and the budgets of a change are derived in the
specification's "Release 2.0" section, and ``runs/spares.png`` shows the
modules.

The routed figures below come from ``make checks`` and the cell count from
``make handoff`` on 2.1-90LP-B's layout (``runs/layout-90lp-b.rst`` and
``runs/handoff-90lp-b.rst``), and the placed ones from the floorplan check
on the same layout's placed DEF.

======================== ================================================
Item                     Value
======================== ================================================
modules                  96, 74 with two flops, 22 without
cells                    1,684
reach                    137.9 um placed, 484.7 um routed, limit 200 um
                         placed
utilization              45.11% of the netlist at the floorplan, 47.17%
                         placed with the spares
======================== ================================================

A change uses a module as follows:

* A spare input is cut from its module's tie net (``spare_NNN_low_0`` or
  ``_1``) and joined to the new signal, and its open output is joined to
  the load.
* A new net from a module to the logic it serves is at most about 200 um,
  about 0.1 ns of wire at ss on a ``_2`` drive. At ff a spare gate on a
  short path between two leaves may break hold, and the delay cell gives
  about 0.35 ns to mend it.
* A rerouted net that breaks the antenna rule takes the module's diode.
* The change inserts no cell, and its sign-off compares every layer below
  mcon with the grade's GDS.

The revision's tie cells are ``u_regs.g_revision[b].u_tie.u_cell``, b = 0
to 3, one ``conb_1`` for each bit of ``ID`` [7:4], placed with the
register file's read logic. Each bit's net leaves its cell's LO output for
0, except bit 0, which leaves its HI output for metal revision 1, as in
2.1. A metal change sets a bit to 1 by moving the net's met1
contact from the LO pin to the HI pin of the same cell, which lies within
1.38 um, and the RTL's ``METAL_REVISION`` is raised to match so that the
equivalence proof holds.

The modules are listed below, each at the lower-left corner of its lowest,
leftmost cell, as placed in the final layout.

.. include:: spare_modules.rst

Physical view
-------------

* The abstract obstructs met1 to met4 over the block, except the reserved
  met4 tracks. Over the standard-cell area every fourth met4 track, 3.68 um
  apart, is left empty for chip nets that cross the block, and the band
  stays open from the core edge to the die edge. 74 of the 848 tracks run
  the full height, in the channels along the west and east core edges and in
  the first two channels between the cache macros, since the macros and
  their halos block the rest.
* The supply pins are the block's met5 straps, 228 shapes for VDD and 231
  for VSS, across the whole core and over the macros. met5 over the block
  carries nothing else, so the chip must not route signals there. The chip
  grid must feed every strap, because the block's drop is measured with all
  of them held at the supply.
* The block's static drop is 0.88 mV (0.049%) per rail, against 2% (36
  mV), with the workload's 90.7 mW at 90 MHz and 5 mW per 512x32 macro and
  2 mW per 1024x8 macro. 2.1-90LP gave 0.56 mV at 90.2 mW. Both rest on
  the SRAMs' typical view and are estimates. The chip's own drop to the
  straps adds to it and must be budgeted at the chip level.

Using the timing models
-----------------------

Each mode has two Liberty views of the cell ``c2d`` at each corner, in
``build/handoff/lib``. The two views of a mode hold the same pins, pin
capacitances, setup and hold arcs and clock insertion arcs, and differ in
the clock-to-output arcs:

====================================== ======= ==============================
View                                   Mode    Clock-to-output arcs
====================================== ======= ==============================
``c2d_ss_100C_1v60.lib``               func    latest change of each output
                                               (late view)
``c2d_ss_100C_1v60_early.lib``         func    earliest change of each output
                                               (early view)
``c2d_shift_ss_100C_1v60.lib``         shift   late view
``c2d_shift_ss_100C_1v60_early.lib``   shift   early view
``c2d_capture_ss_100C_1v60.lib``       capture late view
``c2d_capture_ss_100C_1v60_early.lib`` capture early view
====================================== ======= ==============================

The tt_025C_1v80 and ff_n40C_1v95 pairs are named the same way. For each
mode that it times, the chip reads that mode's late view for max paths and
its early view for min paths. In OpenSTA, with one analysis corner for each
of the block's:

.. code-block:: tcl

   read_liberty -corner ss -max build/handoff/lib/c2d_ss_100C_1v60.lib
   read_liberty -corner ss -min build/handoff/lib/c2d_ss_100C_1v60_early.lib

A timer that takes the early view as its min library reads them the same
way. With the late view alone, hold at the chip is timed against the latest
change, which at ``ahb_hresp`` comes 5.5 ns at ss (2.7 ns at tt, 1.6 ns at
ff) after the earliest.

Points to note:

* The views carry no derate and no clock uncertainty, so the chip applies
  its own.
* Every arc counts from the clock edge at the block's clock pins, so the
  chip must propagate its clocks to them. With ideal clocks OpenSTA takes
  the clock insertion arcs off the clock-to-output arcs (6.630 ns became
  5.248 ns at ``ahb_hrdata[0]``, ss, on 1.1's views).
* The clock-to-output arcs are tables over the whole capacitance of the
  output net. That includes the pin's own capacitance, which is the block's
  wire to the port (1.5 fF at ``ahb_hrdata[0]``, ss, on 2.1-90LP-B's
  views). OpenSTA adds it to the chip's load. A timer that leaves it out
  reads the late arc of ``ahb_hrdata[0]`` early, by 0.27 ns at ss on 1.1's
  views.
* The tables hold the block's own figures at chip loads of 0, 5, 15, 30,
  50, 100 and 150 fF on every output, with the late outputs 10 ps later and
  the early ones 10 ps earlier than the block, because interpolation
  between two loads read up to 5.7 ps under the block on 1.1's views. On
  2.0's the least margin between two loads is +5.8 ps. Beyond 150 fF they
  are extrapolated.
* The setup and hold arcs are the worst over those loads, because the
  output loads also slow some input paths (``out_ready`` gained 56 ps of
  setup at ss from 15 to 150 fF on 1.1's views).
* In the functional views ``rst_n`` has a setup arc to ``clk`` only. The
  block bounds it by ``set_max_delay`` in that mode, and the model takes the
  recovery check at the reset synchronizer's flops instead.
* Each mode's views come from that mode's hand-off SDC. The arcs do not
  depend on the clock period, and the scan modes keep every port's
  functional budget, so the three modes give the same arcs at every port
  but ``rst_n``. In shift the tester holds ``rst_n`` high, and it has no
  arc. In capture ``test_mode`` takes ``rst_n`` past the synchronizer to
  every core flop, and its arcs are the recovery and removal checks there
  against ``clk``.
* ``scan_en`` and ``test_mode`` have no arc in any view, because every mode
  holds them constant. The tester's 5 ns on them is not modelled.

In 2.1-90LP-B's functional views (``runs/handoff-90lp-b.rst``) the clock
insertion arcs of ``clk``, from an ideal rising edge at the pin with no
driving cell, run from 2.357 to 2.798 ns at ss, 1.335 to 1.553 ns at tt and
0.891 to 1.048 ns at ff, and those of ``hclk`` from 1.205 to 1.365, 0.661 to
0.743 and 0.434 to 0.498 ns. Every arc of each mode's two views was
compared with the block's own timing in the same mode, at the constraints'
15 fF and at the middle of every interval of the tables (run records "Early
and late timing views" and "Hand-off views of release 2.0").

What rests on the SRAMs' typical view
-------------------------------------

The SRAM macros have a typical Liberty view only. The block applies it at
every corner with a 10% derate, so these figures are estimates:

* every setup and hold slack through an SRAM pin, at every corner
* the SRAMs' share of the workload's power, and the static drop that rests
  on it
* the SRAM arcs inside the block's Liberty views

Hand-off views
--------------

``make handoff`` builds every view below into ``build/handoff`` from a clean
checkout, and ``doc/handoff.rst`` lists the files. None is committed.

================== =================================================================
View               Content
================== =================================================================
GDS                routed block with the SRAM macros merged
LEF                abstract with the reserved met4 tracks open and met5 supply pins
Liberty            late and early views of each mode at ss_100C_1v60,
                   tt_025C_1v80 and ff_n40C_1v95
netlist            final routed netlist with the scan chains stitched
SPEF               parasitics at the same three corners (max, nominal and min RC)
SDC                one per mode: ``func``, ``shift`` and ``capture``, flat and
                   standard, with nothing sourced
rule record        ``doc/handoff.rst``: the three manufacturability rules as
                   measured on the routed block (layer use with the clock trunk
                   on met3 and met4, pin-access padding, the reserved met4
                   tracks)
================== =================================================================
