Integration notes
=================

The c2d block is a flat sky130hd hard macro, 3,133.9 x 2,092.7 um, that
registers the color stream of the camera onto the depth stream. It sits
between the depth engine and the DMA writer, takes the ISP scaler's color
output, and is programmed over AHB-Lite. These notes say what the chip must
provide and what it gets. Ports, registers and behaviour are specified in
``doc/interface.rst``, and the design in ``doc/spec.rst``.

These notes cover release 2.0, a respin of the base layers, and release
2.1, a change of 2.0 on the metal layers alone. 2.0's ports, pins, outline,
macro places, power grid and constraints are those of 1.x, and it behaves
as 1.1 does. It adds a metal revision field to ``ID`` and 85 spare modules
placed with the logic. 2.1 keeps every cell of 2.0 and differs from it as
the next section says. Measured figures come from 2.0's first whole
sign-off (``runs/signoff-2.0-first.rst``) unless a line names another run.
2.1's own sign-off gave the block's slacks, clock and area within 1 ps of
them, and its port timing is given in the next section.

Release 2.1
-----------

2.1 adds STATUS bit 2 ``COLOR_LATE``, set when a pixel came out without
color because the color stream fell behind, and reads ``ID`` 0xC2D00213
(metal revision 1). The interface specification gives the bit, its delays
through the fabric synchronizer and its behaviour at each reset. Nothing
else changes at the ports: pins, timing budgets, latency, throughput and
every other register are 2.0's.

* Masks: mcon, met1, via, met2, via2, met3, via3 and met4 differ from 2.0.
  Every layer at or below li1, via4 and met5 is 2.0's (``make rev1-checks``,
  mask comparison). li1 shapes of the new contacts fall inside the cells'
  own li1, so the li1 mask is unchanged.
* Cells: none added, removed, moved or resized. Ten spare cells of three
  modules and the revision tie of ``ID`` bit 0 are connected. The table at
  the end of these notes marks them.
* Scan: three spare flops join the chains. Chain 3 has 591 flops and chain 7
  522, where 2.0 had 590 and 520; the other chains keep 590. Test patterns
  must be generated again for 2.1, since 2.0's do not shift through the new
  lengths.
* Views: ``make rev1-handoff`` builds 2.1's GDS, abstract, netlist, SPEF,
  Liberty and SDC into ``build/rev1/handoff``, with the same names as 2.0's.
  The abstract, the pins and the supply straps are unchanged.
* Timing at the AHB port: the late clock-to-output arcs at ss of 33 AHB
  outputs are later than 2.0's, ``ahb_hrdata[2]`` by 1.05 ns,
  ``ahb_hrdata[4]`` by 0.84 ns and the others by up to 0.37 ns, and the
  earliest change of ``ahb_hrdata[2]`` is 0.48 ns earlier
  (``runs/handoff-2.1.rst``). The outputs still meet their 10 ns budget,
  but the chip must be timed with 2.1's views, not 2.0's.

Clocks and resets
-----------------

=========== ====================================================================
Pin         What the chip provides
=========== ====================================================================
``clk``     75 MHz core clock. In scan shift, 25 MHz from the tester.
``hclk``    50 MHz fabric clock, asynchronous to ``clk``. 25 MHz in scan shift.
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

======================= ========== ========== ==========
Insertion from the pin  ss         tt         ff
======================= ========== ========== ==========
``clk``, mean           2.511 ns   1.404 ns   0.946 ns
``clk``, earliest       2.133 ns   1.224 ns   0.842 ns
``clk``, latest         2.626 ns   1.511 ns   1.037 ns
``hclk``, mean          1.450 ns   0.794 ns   0.534 ns
======================= ========== ========== ==========

The earliest and latest arrivals are those of ``make check-clock`` over the
registers, the spare flops and the 20 SRAM clock pins, without derates. The
earliest is a spare flop among the input registers in the west.

=========== ==================================================================
Reset       Sequence
=========== ==================================================================
``rst_n``   Asserted at any time. Released through the block's synchronizer,
            two ``clk`` edges later. The block then clears its occlusion
            tables for 1,024 cycles, and ``depth_in_ready`` and
            ``color_in_ready`` stay low until that ends. The configuration
            is invalid (STATUS bit 1 low) until software commits a set.
``hresetn`` Asserted at any time and released in step with ``hclk``. The
            registers return to their reset values, and the first transfer
            after the release is taken. The core keeps its loaded set.
=========== ==================================================================

While the configuration is invalid every pixel comes out with no_color.

Port timing
-----------

Every port is timed against the arrival of its clock at one of the block's
registers, the one nearest the mean arrival at ss, tt and ff. The hand-off
constraints name it with ``-reference_pin``
(``u_row_cache.l1_row[5]$_DFF_P_/CLK`` for ``clk``,
``u_regs.g_wide[5].value[15]$_DFF_PN0_/CLK`` for ``hclk``). The external
delays below are the specification's, the same in
both directions, with a minimum of zero for hold. The time left inside is the
period less the external delay and the setup uncertainty. The constraints
assume each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each output
loaded with 15 fF.

============= ===================== ====== ============== =========== ============
Interface     Ports                 Clock  External delay Left inside Worst slack
============= ===================== ====== ============== =========== ============
depth in      ``depth_in_*``        clk    5.3 ns         7.6 ns      +1.93 ns
color in      ``color_in_*``        clk    6.7 ns         6.2 ns      +1.24 ns
output        ``out_*``             clk    6.0 ns         6.9 ns      +1.80 ns
AHB-Lite      ``ahb_*``             hclk   10.0 ns        9.4 ns      +2.58 ns
============= ===================== ====== ============== =========== ============

The worst slack is that of the interface's paths in either direction at ss.
The color input comes within 10 ps of the block's worst functional path,
+1.23 ns in the bilinear unit's output stage.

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
alone, the registers still hold the last values, and writing 1 to COMMIT is
enough to load them again. After a fabric reset every register must be
written again.

ID (0x000) tells the releases apart:

======= ============== ==================================================
Release ID             Occluded pixel with both color rows resident
======= ============== ==================================================
1.0     0xC2D00103     the occluder's filtered color, ``no_color`` clear
1.1     0xC2D00103     ``no_color`` set, Y, Cb and Cr zero
2.0     0xC2D00203     as 1.1
2.r     0xC2D002r3     as 1.1, unless the metal change says otherwise
======= ============== ==================================================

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
  and for 1,024 cycles after a core reset. It marks pixel (0, 0) of each
  frame with ``depth_in_sof``.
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
on ``clk``, 590 flops each, and ``scan_in[7]`` on ``hclk``, 520 flops, each
ending on the ``scan_out`` bit of the same index. ``scan_en`` shifts the chains and
opens every clock gate. ``test_mode`` gives the tester direct control of the
core reset through ``rst_n``. During shift and capture, ``test_mode`` and
``hresetn`` are held high. ``rst_n`` is held high during shift, and in
capture it may be asserted and released between capture edges, 5 ns after
``clk`` at most, as ``scan_en`` is. Shift runs at 25 MHz on
both clocks. Capture runs at the functional periods. The SRAM macros are not
scanned.

Release 2.0 keeps the chains' count, clocks and lengths, but they follow
its new placement, so their order differs from 1.x's, and test patterns
made for 1.0 or 1.1 do not apply. Patterns must be made from 2.0's netlist.
The spare modules' flops are in no chain. Their scan pins are tied low and
their data pins tied, so they capture a constant and are not observed, and
ATPG counts the faults of every spare cell as tied and untestable. A later
metal change that uses a spare flop links it into the nearest chain on
metal and needs new patterns again.

Spare cells
-----------

Release 2.0 carries 85 spare modules for changes made on mcon and met1 to
met4 alone. Each holds ``nand2_2``, ``nor2_2`` and ``inv_2`` twice,
``and2_2``, ``or2_2``, ``xor2_2``, ``mux2_2``, ``a21oi_2``, ``o21ai_2``, a
``dlygate4sd3_1`` and a ``diode_2`` once, and two ``sdfrtp_1`` flops, in
two stacked rows with two tie cells. Every input is tied low, every output
and the diode's pin are open, and each cell is placed and fixed. The flops
run on the clock and reset of the registers around them (140 on ``clk``, 6
on ``hclk`` by the register file), and are sinks of the clock tree like
any register. The 12 modules that stand away from every register have no
flops, since flops there would stretch the clock tree. Every logic cell of
the placed block lies within 200 um (Manhattan) of a module centre. The
rule, the mix and the budgets of a change are derived in the
specification's "Release 2.0" section, and ``runs/spares.png`` shows the
modules.

======================== ================================================
Item                     Value
======================== ================================================
modules                  85, 73 with two flops, 12 without
cells                    1,506, 14,030 um2, 0.22% of the core
utilization              45.03% of the netlist at the floorplan, 47.10%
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
  mcon with 2.0's GDS.

The revision's tie cells are ``u_regs.g_revision[b].u_tie.u_cell``, b = 0
to 3, one ``conb_1`` for each bit of ``ID`` [7:4], placed with the
register file's read logic. Each bit's net leaves its cell's LO output for
0, as at 2.0. A metal change sets a bit to 1 by moving the net's met1
contact from the LO pin to the HI pin of the same cell, which lies within
1.38 um, and the RTL's ``METAL_REVISION`` is raised to match so that the
equivalence proof holds.

The modules are listed below, each at the lower-left corner of its lowest,
leftmost cell, as placed in the final layout.

.. include:: spare_modules.rst

In release 2.1 the modules are the same, and the cells in use are these:

.. include:: spare_modules_2.1.rst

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
* The block's static drop is 0.82 mV (0.046%) per rail, against 2% (36 mV),
  with the workload's 110.0 mW and 5 mW per 512x32 macro and 2 mW per
  1024x8 macro. The chip's own drop to the straps adds to it and must be
  budgeted at the chip level.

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
change, which at ``ahb_hresp`` comes 4.2 ns at ss (2.1 ns at tt, 1.3 ns at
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
  wire to the port (112.1 fF at ``ahb_hrdata[0]``, ss). OpenSTA adds it to
  the chip's load. A timer that leaves it out reads the late arc of
  ``ahb_hrdata[0]`` early, by 0.27 ns at ss on 1.1's views.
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

The functional views' clock insertion arcs of ``clk``, from an ideal edge
at the pin with no driving cell, run from 1.909 to 2.389 ns at ss, 1.071 to
1.348 ns at tt and 0.720 to 0.898 ns at ff, and those of ``hclk`` from
1.331 to 1.412, 0.737 to 0.792 and 0.496 to 0.538 ns. Every arc of each mode's two views was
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
