Color-to-depth registration engine
==================================

The c2d engine sits between the depth engine and the DMA writer of a
robotics RGB-D camera. For every depth pixel it works out where that pixel
lands in the color image and returns the color seen there, filtered from the
four nearest color pixels. It is one flat sky130hd block at level ``c2d``,
clocked at 75 MHz, with about 23,300 standard cells and ten SRAM macros.
What is seen at the ports and in the registers, with the arithmetic bit for
bit, is specified in ``doc/interface.rst``. This note is the plan behind it:
the pipeline, the memories, the clocks, test, power and the floorplan.

Like the back mapping of *VLSI Design and Implementation for Barrel
Distortion Correction* (section 2.1.2), we walk the output raster and compute
for each pixel the coordinate it reads from the source image. Unlike a lens
corrector, our source coordinate comes from a 3D point, so the chain is ray,
projection, reciprocal, perspective and lens distortion before the lookup.

The number of radial lens terms is the parameter ``RADIAL_TERMS`` (1 to 3).
It changes the area and the latency, never the throughput. It was planned
at 2 and is set to 3, the largest value allowed, which comes nearest the
first plan's cell count (see ``runs/synth-first.rst``).

All cell, flop, area and timing figures below are estimates from the plan.
They will be replaced by the first synthesis and the first placed layout,
and the records in ``runs/`` carry the measured values.

Units
-----

================ =================== ==================================================
Unit             Module              Job
================ =================== ==================================================
ray generator    ``c2d_raygen``      skid buffer, pixel and row counters, the ray of
                                     the pixel entering the pipeline
projection       ``c2d_project``     X, Y, Z from depth, ray and baseline, then the
                                     perspective products du and dv, and the disparity
reciprocal       ``c2d_recip``       leading-one normalization, seed table, one Newton
                                     step (instanced inside ``c2d_project``)
distortion       ``c2d_distort``     radial polynomial by Horner's rule, scale,
                                     principal point
row cache        ``c2d_row_cache``   color write side, frame pairing, residency,
                                     issue, the eight cache macros
bilinear         ``c2d_bilinear``    sample select, horizontal then vertical filter
occlusion        ``c2d_occlusion``   per-column disparity store in two macros
output           ``c2d_out``         eight-entry output queue with a registered head
register file    ``c2d_regs``        AHB-Lite slave on ``hclk``, commit request
commit crossing  ``c2d_cfg_sync``    commit handshake, load sequence, shadow set
================ =================== ==================================================

The bilinear unit's last stage clears the color of an occluded pixel and
sets its no_color flag. Release 1.1 made that change as an ECO on the frozen
1.0 design (``doc/eco1.rst``), and release 2.0 carries it in the RTL.

The SRAMs, the clock gate cell, the synchronizers and the tie cells of the
ID revision sit behind wrappers of their own: ``c2d_sram_512x32``,
``c2d_sram_1024x8``, ``c2d_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``),
``c2d_sync`` (two flops), ``c2d_reset_sync`` and ``c2d_tie``
(``sky130_fd_sc_hd__conb_1``).

The ray generator keeps the ray of the current pixel and adds a per-pixel
increment along a row, or a per-row increment to the ray of the row's first
pixel at a row start. This is the incremental scheme that *Design and
Implementation of a Low-Complexity Real-Time Barrel Distortion Corrector for
Wide-Angle Cameras* (section III.1) uses for its radius term in raster order.
The pixel coordinates therefore never pass through a multiplier.
The depth intrinsics and the rotation are folded into the start ray and the
two increments, and the color focal lengths into the ray and the baseline, so
that X/Z and Y/Z come out in color pixels.

Pipeline
--------

One depth pixel enters per cycle. A stage is one register bank, and stage
``cK`` is loaded at edge ``E(K-1)`` after the accept edge ``E0``. Every
multiplier is split by hand across its unit's stages. Synthesis may not
retime them, and every stage must close 13.333 ns at the slow corner with the
setup uncertainty, 5% OCV and scan flops, which leaves about 9 ns of logic.

=============================== =========================== ============================
Unit                            Stages with two terms       Cycles
=============================== =========================== ============================
ray generator                   c1                          1
projection X, Y, Z              c2, c3                      2
reciprocal n, m, y0, e, y1      c4 to c8                    5
perspective du, dv              c9, c10                     2
distortion                      c11 to c18                  4 + 2 x ``RADIAL_TERMS``
lookup L1, split and bounds     c19                         1
lookup L2, residency and issue  c20                         1
SRAM read                       c21 (macro), c22 (data)     2
select and bilinear             c23 to c25                  3
output queue head               c26                         1
=============================== =========================== ============================

The distortion unit spends two stages on r2, two on each of the
``RADIAL_TERMS`` products with r2 (the Horner steps and the scale), and two
on the scaled coordinates and the principal point.
The total is 22 + 2 x ``RADIAL_TERMS`` cycles:

============== =========== ============ ================ ========================
RADIAL_TERMS   Distortion  Issue (L2)   Queue head       Accept to output
============== =========== ============ ================ ========================
1              c11 to c16  c18          c24              24 cycles
2              c11 to c18  c20          c26              26 cycles
3              c11 to c20  c22          c28              28 cycles
============== =========== ============ ================ ========================

The output handshake of a pixel that met no stall happens at edge ``E28``
with the three terms we build. The specification's bound is 28, so no stage
can be added anywhere without taking one out elsewhere.

With its rows resident and ``out_ready`` high, the engine takes one depth
pixel per cycle. A 640 x 480 frame at 90 frames a second needs 27.6 million
pixels a second, 37% of the cycles at 75 MHz, so blanking and short stalls
are absorbed. The sustained workload run must show at least 0.95 pixels per
cycle over 64 rows with color leading by the full envelope. A cycle is lost
only while the pipeline waits for a color row, for room at the output, for a
commit to drain, or for an occlusion table's clear after a start of frame
that cuts a depth row short.

Flow control
------------

The pipeline is split at the issue point, stage L2, where the pixel's
residency is decided and its SRAM read addresses are driven.

* From c1 to L2 every register advances together on one advance signal.
  Bubbles advance too. The advance is low only when L2 holds a pixel that
  cannot issue, either because one of its color rows has not arrived yet or
  because the output queue has no room reserved for it.
* From L2 to the output queue nothing ever stalls. The SRAM read, the
  occlusion loop and the bilinear filter run on a fixed schedule, so a
  residency decision taken at the issue still holds when the read happens.
* A pixel is issued only when the queue can take it together with every
  pixel already in flight. Six pixels can be in flight from L2 to the queue,
  and the queue holds eight, which leaves two for the room signal being
  registered.
* The queue is popped by ``out_ready`` itself on every edge with
  ``out_valid`` high. Only the free-entry count that feeds the issue is
  registered. When the queue is empty a pixel goes straight into the head
  register, so the latency above holds.
* ``depth_in_ready`` is registered, so one more beat can arrive on the cycle
  the advance falls. A one-entry skid buffer in front of c1 takes it, and is
  bypassed when empty.
* Entry into c1 is blocked during reset and the occlusion table clear, and
  during a configuration load. A pending load holds only the start-of-frame
  beat at the entry. The stages behind it keep advancing and drain.

No input port reaches an output port or the stall logic combinationally.
``out_ready`` drives only the queue's pop, and the issue sees the registered
free-entry count. Every stage register bank of eight or more flops is
clocked through ``c2d_clock_gate``, enabled by its own load condition.

Special inputs (depth 0, Z below 1 mm, a coordinate outside the
image, an invalid or disabled configuration) and the saturation of every
intermediate value are given in ``doc/interface.rst``. The reference model
in ``model/`` follows them.

Memories
--------

Color row cache
~~~~~~~~~~~~~~~

The cache holds the last 12 color rows of 320 words each. We split it into
four banks by row parity and word parity, so that the four words that a
lookup needs always sit in four different banks. Each bank is two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and holds six row slots of 160
words. Port 0 of every macro writes the color stream, port 1 reads.

Color rows carry one absolute count ``R`` that runs on across frames, and
word ``w`` is the beat's position in its row. The mapping is:

================ ======================================================
Item             Rule
================ ======================================================
bank             row parity ``R mod 2``, word parity ``w mod 2``
slot             ``(R mod 12) >> 1``, 0 to 5
macro            0 for slots 0 to 2, 1 for slots 3 to 5
address          ``(slot mod 3) x 160 + (w >> 1)``, at most 479
================ ======================================================

A lookup at ``(xi, yi)`` reads words ``w = xi >> 1`` and ``w + 1`` from the
rows of ``yi`` and ``yi + 1``, one macro per bank, 128 bits in all. At
``w = 319`` there is no next word, so that bank skips its read and the
filter repeats the chroma of word ``w``.

The write side takes one word per beat and is never back-pressured once
``color_in_ready`` has risen. The residency rule follows from the slots:

* Writing the first word of row ``R`` evicts row ``R - 12`` from the same
  slot.
* A row is resident from the cycle after its last word is written until the
  first word of its replacement.
* A pixel whose row has not arrived waits at L2 and stalls the pipeline
  ahead of it.
* L2 treats the upper row as evicted when its replacement's first word was
  accepted on an edge before the issue edge, since that word is written no
  later than the read. The pixel then gets no_color. The lower row counts as
  arrived when its last word was accepted two edges before the issue or a
  later row has started.

A depth frame is paired at its start of frame with the color frame that
started fewer than ``PAIR_ROWS`` complete rows earlier, or else with the next
color frame. The pixel at ``yi`` then needs two absolute rows, counted from
the first row of its paired frame. Beats of either stream before its first
start of frame after a reset are accepted and dropped.

Occlusion store
~~~~~~~~~~~~~~~

The store keeps the largest disparity claimed so far in each color column
for the current depth row. It uses two ``sky130_sram_1kbyte_1rw1r_8x1024_8``
macros in turn, changing table at every row end. A start of frame ends a row
too, so a frame of an odd number of rows does not start on the table whose
clear has just begun.

* The active table is read on port 1 and written back on port 0 one cycle
  later with the larger of the stored and the new disparity.
* A pixel in the same column as the pixel just ahead of it takes the
  written-back value by forwarding, because the read and the write-back of
  that column fall in the same cycle.
* The other table is cleared on port 0, one word per cycle, counted from the
  occlusion stage's own row. The last pixel of a row writes nothing back,
  since no later pixel of that row reads the table, and the clear starts on
  that cycle. Back-to-back rows then leave exactly 640 clear cycles.
* A start of frame that cuts a row short holds its pixel at L2 for one
  cycle, in which the cut row's table starts its clear, since no last pixel
  of that row will come. The new row takes the other table. Its clear
  started when the row before the cut row ended, so with ``n`` pixels in the
  cut row a pixel that checks the store waits at most ``640 - n`` cycles.
* A clear request on the cycle of a table's last clear word wins over the
  end of that clear, which then runs 1,024 more cycles. Only a row of
  pixels that do not check the store can end on a table that is still being
  cleared, so the outputs never depend on it, but a later pixel that checks
  the store waits the longer clear.
* After a core reset both tables are cleared over 1,024 cycles before either
  stream's ready rises.

Configuration and reset
-----------------------

The register file holds 20 configuration words (about 500 bits) and the ID,
COMMIT and STATUS registers, on ``hclk``. The core runs on one shadow copy of
the configuration in ``c2d_cfg_sync``, loaded only between frames.

* Software writes the configuration and then writes 1 to COMMIT. The commit
  request is a level that crosses to ``clk`` through ``c2d_sync``, and the
  acknowledge and the set's valid bit come back the same way. While a commit
  is pending, writes to CTRL, COMMIT and the configuration words get an
  ERROR response and change nothing, so the held values are stable whenever
  the core samples them.
* Once the request reaches the core, the next depth start-of-frame beat is
  held at the entry of c1, also when it is already waiting in the skid
  buffer. The pixels already inside drain with the old set. When no pixel is
  left from c1 to the stage after L2, the core loads the whole shadow set at
  once, waits one synchronizer delay (three cycles), and acknowledges only
  if the request is still high. A request that fell in that window came from
  a fabric reset, and the set is left invalid.
* While the set is invalid or ``ENABLE`` is clear, every pixel passes with
  no_color set.

A reset of one domain alone does the following:

=========== ==================================================================
Reset       Effect
=========== ==================================================================
``rst_n``   The pipeline, the queue, the row cache, the frame pairing and the
            shadow set are cleared and the set is marked invalid. Both stream
            ready signals stay low until the occlusion tables are clear.
            STATUS shows the set invalid, and only a commit that is still
            pending, or a new one, loads a set again.
``hresetn`` The registers return to their reset values and a pending commit is
            cancelled. The core keeps its set, old or new, unless it sees the
            cancelled request on the edge that loads the new set or on one of
            the two after it, which leaves the set invalid. The core can
            still acknowledge a cancelled load for four ``clk`` cycles, so
            the register file raises no request, and counts no acknowledge,
            until its synchronizer has read the acknowledge low on four
            ``hclk`` edges in a row. A COMMIT taken before then is held.
=========== ==================================================================

``rst_n`` is asserted asynchronously and released through
``c2d_reset_sync``. ``hresetn`` is used directly, as AHB-Lite defines it,
deasserted in step with ``hclk``, so the first transfer after it is taken by
logic that is already out of reset. A synchronizer there would drop that
transfer.

Clocks
------

=========== ========== ========== ========== =================================
Clock       func       capture    shift      Loads
=========== ========== ========== ========== =================================
``clk``     13.333 ns  13.333 ns  40 ns      about 5,400 flops, the clock
                                             gates, 20 SRAM clock pins
``hclk``    20 ns      20 ns      40 ns      register file, about 800 flops
=========== ========== ========== ========== =================================

The two clocks are asynchronous. Setup is checked at ss, 1.60 V, 100 C with
5% OCV and an uncertainty of 0.4 ns on ``clk`` and 0.6 ns on ``hclk``. Hold
is checked at ss and ff with 50 ps.

The crossings are few and named:

=========================== ============== ==============================================
Signal                      Direction      Crossing
=========================== ============== ==============================================
commit request              hclk to clk    ``c2d_sync``, two flops
commit acknowledge          clk to hclk    ``c2d_sync``
configuration valid         clk to hclk    ``c2d_sync``, read as STATUS bit 1
late color (2.1)            clk to hclk    ``c2d_sync``, read as STATUS bit 2
held configuration          hclk to clk    sampled by the load without a synchronizer
=========================== ============== ==============================================

The held configuration needs a timing exception: a maximum delay of one
``clk`` period with clock latency ignored, and no hold check. Writes cannot
change the values while the request is high, and the load comes at least
two ``clk`` edges after the synchronized request rose, so one period bounds
the settling time with margin. Only ``hresetn`` can change them under a
high request, and it clears the request at the same time. The output of the
core's request synchronizer then falls:

* before the load edge, and nothing is loaded
* on the load edge or one of the two after it, and the settle step leaves
  the set invalid
* later, when the set was loaded before the values changed

Core clock tree targets, at the slow corner:

* insertion delay at most 3.5 ns and skew at most 0.6 ns, so that the
  camera-pipeline neighbours on the stream ports can be balanced to it
* the SRAM clock pins balanced against the flops
* the trunk, from the root to the last buffer level before the leaves, on
  met3 and met4 only

Clock plan
~~~~~~~~~~

``clk`` enters on the south edge in the middle channel of the south row, at
x = 1,568 um. Its 4,130 register and clock-gate pins lie in the centre band,
most of them within x = 1,000 to 2,250 um and y = 500 to 1,750 um, behind 44
clock gates. The 20 SRAM clock pins lie far outside that box:

======================== ============================================ ==========================
Sinks                    Where                                        Distance from the port
======================== ============================================ ==========================
cache ``clk1``, 8        band faces (y = 497 and 1,593), at the east  0.5 to 3.1 mm
                         end of each macro
cache ``clk0``, 8        west faces, 41.7 um from the die-edge        0.1 to 3.4 mm
                         corner (y = 123 and 1,967), beside
                         channels 0 to 3
occlusion, 4             west (``clk0``) and east (``clk1``) faces    1.4 to 2.4 mm
                         of the two tables
======================== ============================================ ==========================

Left among the registers' sinks, the SRAM pins stretch the builder's tree
over the whole die, and every register is then padded to the latest SRAM
pin. The tree is therefore split in two:

* The register tree is the builder's. The SRAM pins are taken off ``clk``
  before it runs (``flow/clock_tree.tcl``), so its box is the band's logic.
  Its leaves hold clusters of up to 40 sinks within 150 um and aim at a
  slew of 0.22 ns at ss, which is 0.13 ns at tt, under sign-off's 0.15 ns.
  The builder's own aim, 0.163 ns at ss, costs two to four more levels.
* The SRAM pins get three runs of their own from the port, one for each
  cache row and one for the occlusion tables (``flow/clock_macros.tcl``,
  after the tree and before timing repair). Each run is a chain of
  clkbuf_16 repeaters at most 1 mm apart on met3 and met4, with double
  width and spacing. A clkbuf_16 takes about 0.45 ns over 800 um at ss, so
  shorter stages would cost more cell delay than they save in wire.
* A cache row's run climbs the middle channel to the row's face of the band
  and forks there to the west and the east. A leaf at the mouth of each
  channel drives the ``clk1`` pin of the macro to its west, a few um away,
  and the ``clk0`` pin of the macro to its east, down the channel. The
  occlusion run follows the band's middle to the channel between the two
  tables, where leaves above and below the pair drive two pins each.
* Each SRAM leaf that ends early gets clkbuf_2 pads ahead of it (0.16 ns
  each) until it is within that of the latest register. The pads are
  counted on the placement's estimates, which read long runs slower than
  the routed wires, so the far leaves come in up to 0.25 ns early after
  routing.

Insertion budget and result at ss, on the routed block without derates
(``runs/clock-designed.rst``):

=============================================== ======== ==============
Segment                                         Budget   Measured
=============================================== ======== ==============
port to the register tree's root at the port    0.45 ns  0.40 ns
trunk up the middle channel, about 1 mm         0.45 ns  0.34 ns
tree in the band, about six levels with a gate  1.90 ns  1.79 ns
latest register                                 2.80 ns  2.53 ns
SRAM run root at the port                       0.70 ns  0.62 to 0.66 ns
SRAM runs, up to four stages and a leaf         1.90 ns  1.63 to 1.97 ns
latest SRAM pin, with pads                      2.90 ns  2.59 ns
=============================================== ======== ==============

The aim is 3.0 ns of insertion and 0.4 ns of skew at ss, 0.5 ns and 0.2 ns
inside the specification's limits, because builds of one tree setting have
spread by up to 0.48 ns. ``hclk`` is local to the register file under the
AHB pins and has no insertion target. Its tree is the builder's, with the
same leaf settings.

Test
----

The block has full scan. Every flop is a scan flop and every clock gate
takes ``scan_en`` on its test enable, so gated banks shift.

* Seven chains on ``clk`` and one on ``hclk``, about 800 flops each, so no
  chain mixes clocks. They are stitched by location after the first global
  placement.
* ``test_mode`` bypasses the core reset synchronizer, so the tester drives
  the core reset from ``rst_n``. ``hresetn`` needs no bypass.
* Shift runs at 25 MHz on both clocks. Capture uses the functional periods.
* The RTL carries ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
  ``scan_out[7:0]``, with ``scan_out`` tied low until the flow stitches the
  chains.

A scan shift simulation through every chain runs as one of the project's own
checks. The macros are not scanned.

The tester drives the test ports as follows, and the constraints of each mode
time them to match:

=============== ============================== ==================================
Port            Shift                          Capture
=============== ============================== ==================================
``test_mode``   held high                      held high
``scan_en``     high, switched between         low, switched between patterns,
                patterns, 5 ns after ``clk``   5 ns after ``clk``
``rst_n``       held high, so the chains can   held high, or asserted and
                move                           released between capture edges
                                               to test the reset network, 5 ns
                                               after ``clk``
``hresetn``     held high                      held high
=============== ============================== ==================================

In capture, ``rst_n`` goes straight to the asynchronous reset pin of every
core flop through the synchronizer's bypass, so its release is timed for
recovery and removal against ``clk`` with the tester's 5 ns, as ``scan_en``
is. In shift it is a constant, and in functional operation it reaches only
the reset synchronizer, bounded by one core period.

Power
-----

The grid uses met1 rails, met4 straps over the standard cells and met5
straps over the whole core, macros included. The met5 straps reach the
SRAMs' met4 supply rings, and the block's supply pins are met5 straps. met5
carries nothing else.

Over the standard-cell area every fourth met4 track (3.68 um apart) is left
empty for chip nets that cross the block. The met4 straps are 1.6 um wide on
a pitch that is a multiple of 3.68 um, so they always fall between two
reserved tracks and never cover one.

The static drop must stay within 2% (36 mV) on each rail, with 5 mW per
512x32 macro and 2 mW per 1024x8 macro (44 mW for the ten). The plan
estimates under 10 mV with the met5 pins. The logic's share comes from the
activity of the sustained workload run.

Size and floorplan
------------------

The first plan budgeted about 38,000 cells at ``RADIAL_TERMS`` = 2. The
first synthesis (``runs/synth-first.rst``) counted 21,845 cells at two terms,
57% of that plan: the reciprocal and the distortion unit came out far smaller
than budgeted. Each radial term adds about 1,300 cells, so three terms come
nearest the first plan, and the block is built with three (23,237 cells).
The planned size was then corrected to about 23,300 cells at three terms,
and the size limit is a ceiling at twice that. No value of the parameter
reaches 38,000, and no logic is added to reach a size.

================================= ============ ============ ============
Unit                              Plan (T = 2) T = 3 cells  T = 3 flops
================================= ============ ============ ============
register file, crossing, shadows  3,700        1,123        1,030
ray generator                     1,500        1,485        242
projection and perspective        9,000        7,055        970
reciprocal                        4,300        1,230        141
distortion                        11,500       7,681        1,105
row cache control                 2,000        1,110        467
bilinear                          3,000        1,813        268
occlusion                         800          375          66
output queue                      2,200        661          359
top glue and reset synchronizer                509          2
total                             38,000       23,042       4,650
================================= ============ ============ ============

Utilization is taken as the flow defines it: all instance area, macros
included, over the core area. The outline is derived from that:

* macros: 8 x 683.1 x 416.54 um plus 2 x 455.3 x 446.46 um, 2.683 mm2
* cells: 0.246 mm2 synthesized at three terms, 2.929 mm2 with the macros
* core at 45%: 2.929 / 0.45 = 6.508 mm2, and at 3:2 that is
  3,124.4 x 2,082.9 um
* die: that core with 5 um on each side, 3,133.915 x 2,092.715 um
  (6.558 mm2)
* core on whole sites (0.46 um) and rows (2.72 um) from the corner at
  (5.06, 5.44) um: 6,790 sites by 765 rows, 3,123.4 x 2,080.8 um, up to
  (3,128.46, 2,086.24) um, which gives the netlist 45.06% starting
  utilization

The outline was frozen at these figures with the RTL. The flow takes the die
and core areas as given (``DIE_AREA`` and ``CORE_AREA``) in place of a
utilization setting, so a later netlist moves neither the macros nor the
pins. The floorplan check and ``make check-util`` still hold the netlist's
starting utilization to 45% within one point on this outline.

Scan flops, taps and repair take the placed utilization to about 46.9%
(``runs/place-first.rst``).

Counting cells alone over the area outside the macros would give 3.6 mm2,
about 2,320 x 1,550 um, in which the macros cannot be placed at all. Only
three cache macros fit across that width, so the eight need three rows, and
the two occlusion macros fit no remaining slot with their channels.

The floorplan follows the data from west to east:

* A north row of four cache macros holds the even-row banks, mirrored so
  that port 1 faces south. A south row of four holds the odd-row banks with
  port 1 facing north. Port 0 faces the core edge, where the write bus runs,
  and two read address bits sit on that face too. From west to east each
  row holds the word-parity 0 bank (macro 0, then macro 1) and then the
  word-parity 1 bank.
* Every face of these macros carries pins, so no macro sits flush with the
  core edge. Four macros take 2,732.4 um of the 3,123.4 um width, which
  leaves five equal channels of 78.2 um, the two at the ends included.
* A channel of about the same width runs between each row and the core edge
  for the write bus, with each macro's top edge 0.8 um above a multiple of
  6.9 um for the router. The centre band between the rows is about 1,091 um
  tall.
* The band holds the logic in data-flow order: input, ray generator,
  projection, reciprocal and distortion in the west half, the row cache
  control and the bilinear unit at the centre where the read buses
  converge, and the occlusion macros, the occlusion unit and the output in
  the east.
* The two occlusion macros stand side by side at the east end of the band,
  centred in its height, with port 1 facing north. Their faces carry pins on
  all sides too, so they keep a 78.2 um channel between them and to the east
  core edge. Together they take about
  1,200 um of the band's length.
* Cells with six or more pins get one site of placement padding on each side
  for pin access.

Pins:

========= ================================================== =========================
Edge      Pins                                               Position
========= ================================================== =========================
west      ``depth_in_*``, ``color_in_*``                     mid-height, in the band
east      ``out_*``                                          mid-height, in the band
north     ``ahb_*``, ``hclk``, ``hresetn``                   over the middle channel,
                                                             register file below
south     ``clk``                                            middle channel
south     ``rst_n``, ``scan_en``, ``test_mode``,             beside ``clk``
          ``scan_in``, ``scan_out``
========= ================================================== =========================

Release 2.0
-----------

Releases 1.0 and 1.1 can take no further change without new base layers.
The 1.0 layout has no spare cells, so 1.1's one OR gate was an all-layer
ECO (``runs/eco1.rst``), and the ``ID`` register reads the same in both
releases (review row E8). Release 2.0 is a respin of the base layers on the
same limits and the frozen outline. It takes three changes, and nothing
else in the RTL changes:

* 1.1's rule for occluded pixels, in the RTL as 1.1's ECO patch stated it
* a metal revision field in ``ID``, from tie cells that metal can rewire
* spare modules placed with the logic, for metal-only changes

The next change to 2.0 is planned as a metal-only one, made on mcon and
met1 to met4 with their vias alone. Release 2.0 is judged by whether such a
change can be made from what it places.

Revision field
~~~~~~~~~~~~~~

``ID`` bits [11:8] give the base release (2) and bits [7:4] the metal
revision (0 at 2.0), as the interface specification gives them. The base
release is an RTL constant and changes with the base layers. Each revision
bit comes from a ``c2d_tie`` instance of its own
(``u_regs.g_revision[b].u_tie.u_cell``, b = 0 to 3), whose
``sky130_fd_sc_hd__conb_1`` has both a HI and a LO output. The bit's net
leaves from LO for 0 and from HI for 1.

* Synthesis keeps the four cells (dont_touch), so the bits are not folded
  into constants and the ID read logic stays between the cells and
  ``ahb_hrdata[7:4]``. The rest of the ID is constant logic.
* The flow marks them dont_touch before its tie repair, which otherwise
  replaces every tie cell with one per load and would leave no cell of the
  revision's own (seen on the first 2.0 floorplan, which lost all four).
* A metal-only change sets bit b to 1 by cutting the bit's met1 wire from
  the LO pin's mcon and joining it to an mcon on the HI pin of the same
  cell. The two pins lie within one 1.38 um cell, so the change moves
  neither cell nor net and touches only mcon and met1 near the cell. Any
  value from 0 to 15 can be set so.
* The equivalence proof and sign-off's comparison with the RTL see the
  cells as constant drivers. After such a change the RTL's
  ``METAL_REVISION`` must be raised to match, or both fail, which is
  intended.

Spare modules
~~~~~~~~~~~~~

A spare module holds 18 cells in two rows, one above the other:

========= ============================================================ =========
Row       Cells, west to east                                          Width
========= ============================================================ =========
lower     ``nand2_2``, ``nor2_2``, ``inv_2``, ``and2_2``, tie cell 0,  29.0 um
          ``xor2_2``, ``a21oi_2``, ``mux2_2``, ``dlygate4sd3_1``,
          ``diode_2``
upper     ``o21ai_2``, ``nand2_2``, ``nor2_2``, ``inv_2``, tie cell 1, 38.6 um
          ``or2_2``, two ``sdfrtp_1``
========= ============================================================ =========

The tie cells are ``conb_1``, and a module takes 173.9 um2. The mix covers
the gates that a one-line RTL fix usually needs (1.1's fix was one OR), a
mux for a select, an XOR for arithmetic, two flops for a pipeline stage or
a synchronizer pair, inverter pairs that serve as a buffer, a delay cell
for hold, and a diode for a rerouted net that breaks the antenna rule. The
drive of 2 lets a spare drive the wire that the reach below allows. Two
rows keep either half narrower than the 66 um rows between the occlusion
macros, where a one-row module of 67.6 um did not fit.

Placement rule and count:

* After global placement the core is cut into 200 um tiles from its lower
  left corner. A logic cell is any placed cell of the netlist other than
  taps, tie cells and the buffers that the flow adds, since a functional
  change never targets those. A cell that global placement left over a
  macro is taken at the macro's nearest edge, where legalization will put
  it (47 cells on the 2.0 placement).
* Each tile that holds logic gets one module for each 500 logic cells or
  part of them, at the centroid of its share of the cells (the tile's cells
  taken in order of x). The dense tiles of the band get two to four.
* Once those are placed, a further module goes beside the logic cell
  farthest from any, until every logic cell is within 150 um (Manhattan,
  to a module's centre) of one. The reach promised on the final layout is
  200 um. The 50 um between them is for legalization, repair and the tree,
  which moved single cells by up to 72 um on the first 2.0 placement.
* On the 2.0 placement this gave 81 modules by the tile rule and 4 more for
  reach, 85 modules of 1,506 cells for 22,816 logic cells. The farthest
  logic cell is 148.7 um from a module at global placement and 146.1 um on
  the placed layout (``runs/spares-first.rst``).
* Repair after the tree rebuilds logic and moves cells with it, so a few
  cells end far from where the rule served them. On the routed layout the
  reach is therefore reported, not held. It is 183.9 um on the 2.0 layout,
  but an earlier layout of the same rule had two cells beyond 200 um, the
  farthest a cache address inverter moved 722.7 um into the north-east
  corner.
* Each module is placed on free sites of the two rows nearest its centre,
  legally and fixed, off the taps, the macro halos and the soft blockages
  of the cache channels. Tie cells and the flops (six signal pins) keep one
  free site on each side, as the flow's padding rule gives them.

A new net from a spare to the logic it serves is at most about 200 um of
met1 to met4 wire. That costs about 0.1 ns at ss for the wire and about
0.3 ns for the spare gate itself, on a ``_2`` drive, which a change must
budget on the path it touches. At ff a spare gate and a short wire add
only about 0.06 ns, so a change that shortens a path between two flops on
different leaves must check hold. The module's delay cell gives about
0.35 ns at ff, and its inverter pair about 0.03 ns.

Ties, outputs and the flops:

* Tie cell 0's LO ties every input of the lower row, the diode aside, and
  tie cell 1's LO every input of the upper row and the flops' D, SCD and
  SCE. Each tie net stays within its row. A change cuts a spare's input
  from its tie net and joins it to the new signal.
* Outputs are left open, so a spare loads nothing and is not timed. The
  diode's pin is open too.
* The flops are sinks of the clock tree like any register, so a change
  that uses one rewires only D and Q, and its clock is already balanced. A
  flop with its clock tied off would be an unclocked register, which the
  constraint check refuses, and would need a clock wire added later with
  no balance.
* A module keeps its flops only where a logic flop of their clock stands
  within 100 um, inside a leaf cluster that the tree builds anyway (its
  clusters are 150 um across). Spare flops away from the registers, at the
  die edges and among the west inputs, stretched the register tree over
  the die as the SRAM pins once did: 3.34 to 4.09 ns at ss on the first
  layout with every module flopped, against the 3.5 ns limit. The 12
  modules without flops stand at the band's edges beside the macros, in
  the edge channels and between the west inputs and the band's registers.
  A change there takes its flop from the nearest module that has one.
* A module's flops run on ``hclk`` where hclk flops are the majority among
  the cells it serves, and the three modules with the largest share of
  hclk flops are put on ``hclk`` in any case. The register file is small
  (520 hclk flops against 4,130 on ``clk``), and a change there, such as a
  status bit with a synchronizer, needs at least three hclk flops, two of
  them side by side. On the 2.0 layout 140 spare flops run on ``clk`` and 6
  on ``hclk``, in 73 modules.
* Each flop's reset pin is on the reset of its domain, the net of the
  nearest logic flop of the same clock (the synchronized core reset, or
  ``hresetn``), so a resettable register can be made from it with no reset
  wire. The reset synchronizer's own flops, which take the raw ``rst_n``,
  are passed over.
* The flops' SCE and SCD are tied low and they are stitched into no chain,
  so 2.0's chains and test patterns do not depend on the spares. A change
  that uses a spare flop links it into the nearest chain on metal (SCE to
  the ``scan_en`` net, SCD from one chain flop's Q, its Q to the next one's
  SCD), and test patterns are then made again. Until then a spare flop
  captures its tied D in every mode and is not observed, and ATPG counts
  the faults of the spares as tied and untestable.
* The flow keeps the spares from repair and resizing (dont_touch on the
  gates, the ties and the tie nets). The flops are left free until the
  tree is built, because the tree builder refuses a sink that is kept
  (dont_touch), and are kept from repair from the step after the tree on.

A metal-only change itself must insert no cell, so its flow has no
placement, repair or fill step, and its antenna repair uses the module's
diode. Its own sign-off compares every layer below mcon with 2.0's GDS.

Cost, on the 2.0 layout:

========================== ==========================================
Item                       Value
========================== ==========================================
modules                    85, 73 of them with two flops
cells                      1,506, 6.6% of the synthesized 22,940
area                       73 x 173.9 + 12 x 111.3 = 14,030 um2, 0.22%
                           of the core
floorplan utilization      45.03%, the netlist alone
placed utilization         47.10% with taps, scan, repair and spares
clock sinks added          146 flops, 3.1% of the 4,650 registers
========================== ==========================================

The synthesized netlist has 22,940 cells against 1.0's 23,227, although
2.0 adds the OR, the four tie cells and their read gates. Synthesis is not
incremental, and the distortion unit alone came out 214 cells smaller. The
floorplan utilization follows the netlist's area, 243,959 um2 against
244,942 um2. The register count is that of synthesis, 4,650, not the first
plan's estimate in the clock table above.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

The outline, macro places, pins, grid and reserved tracks are 1.x's, since
the outline is frozen. The floorplan utilization, which the flow defines on
the netlist alone, stays at 45% within one point, and the spares come on
top of it after global placement. The spare flops join the register tree
as sinks where its leaves already stand, and the tree targets of this note
hold with them. The SRAM runs, the builder's leaf settings and the trunk
layers are 1.x's. On the 2.0 layout ``make check-clock`` gave 2.133 to
2.626 ns of insertion and 0.492 ns of skew at ss, against 1.1's 2.288 to
2.595 ns and 0.307 ns. The skew is over this note's aim of 0.4 ns and
inside the specification's 0.6 ns. Its earliest sink is a spare flop among
the few input registers in the west, on a leaf of its own, and the latest
an SRAM pin padded to the band's registers.

The revision tie cells are placed by the placer with the register file's
read logic, and the flow keeps them from its tie repair.

The release keeps the chains of 1.x in count and clock, eight chains, but
their order follows the new placement, so 1.x's test patterns do not apply
to 2.0.

Release 2.1
-----------

Release 2.1 is the first metal-only change on 2.0. It adds STATUS bit 2
``COLOR_LATE``, which software reads to tell pixels without color because
the color stream fell behind from pixels outside the image, occluded or
invalid, and raises the metal revision to 1, so ``ID`` reads 0xC2D00213.
The interface specification gives the bit's behaviour and its delays.
Every cell of 2.0 stays where it is, with its size and its base layers.
The change is made on mcon and met1 to met4 with their vias, from 2.0's
routed database, by connecting spare cells and one tie cell's other output.

Logic
~~~~~

The RTL change is small and stays outside ``rtl/`` as a patch
(``eco/rtl.patch``):

* The row cache gives ``late_pixel = issue & l2_check & evicted``, a pixel
  that needs color leaving the issue point with a row evicted.
  ``l2_check`` is low for every pixel that the output fields table sends
  without color for another reason.
* ``c2d_cfg_sync`` holds ``color_late`` on ``clk``. It is cleared by the
  core reset and by ``load``, the enable of the shadow registers' clock
  gate, and set by ``late_pixel``. The clear wins, though the two never
  meet, because ``load`` needs an empty issue point.
* The register file passes ``color_late`` through a third ``c2d_sync``,
  ``u_late_sync``, and reads it as STATUS bit 2 beside ``valid_sync``.
* ``METAL_REVISION`` is 1.

The constraints already bound every path from ``clk`` to ``hclk`` by one
core period with clock latency ignored, which covers ``color_late`` into
the synchronizer, so the change needs no new timing exception. In the
routed netlist the three registers are spare flops, so the new nets on
their outputs take the RTL's register names (``u_cfg_sync.color_late``,
``u_regs.u_late_sync.meta``, ``u_regs.u_late_sync.q``), by which the
equivalence proof and the crossing check find them.
In the routed netlist ``issue``, ``read`` and ``l2_check`` exist as the
D nets of ``read_valid`` and ``read_done`` and the Q net of ``l2_check``.
Since ``read = issue & l2_check & !evicted``, the set needs no access to
``evicted`` itself:

::

    not_late   = !(issue & l2_check) | read
    color_late <= !(load | (!color_late & not_late))

The STATUS select already exists, as the two inputs that ``valid_sync``
meets in the read multiplexer's AND term. Bit 2 leaves the multiplexer
through a NOR with the inverted read strobe, ``hrdata[2] = !A & read_ok``,
so the change gates its data input ``A``:

::

    A_new = !((select & late_sync) | !A)

Spares
~~~~~~

Three modules are used, the nearest with the cells needed to each group
of nets, so that every new net stays near the 200 um reach.

========== ==================== ============================== =========================
Module     Place (um)           Cells used                     Role
========== ==================== ============================== =========================
spare_044  1657, 1133 (clk)     ``nand2_0``, ``or2``           ``not_late``, beside the
                                                               issue logic
spare_046  1664, 1291 (clk)     ``flop_0``, ``inv_0``,         ``color_late``, between
                                ``a21oi``                      the issue logic and the
                                                               load
spare_048  1644, 1465 (hclk)    ``flop_0``, ``flop_1``,        ``u_late_sync`` and the
                                ``and2``, ``inv_0``,           STATUS read, in the
                                ``a21oi``                      register file
========== ==================== ============================== =========================

The two synchronizer flops of ``spare_048`` sit side by side on one clock
leaf, which is why that module takes them. ``spare_046`` is the clk module
from which both the load, in ``c2d_cfg_sync``, and the register file are
under 200 um away. The issue logic is about 315 um from ``spare_046`` but
165 um to 185 um from ``spare_044``, so the two gates of the set stand in
``spare_044`` and one net carries ``not_late`` over. The ECO script finds the modules'
cells by name and the logic by connectivity, and stops if either differs
from what is written here.

New nets
~~~~~~~~

Lengths are Manhattan estimates between cell centres, from the 2.0
layout. The routed lengths and the slacks of the ECO run replace them in
``runs/eco-rev1.rst``. The budgets use the figures of the spare modules
above: about 0.1 ns for 200 um of wire and 0.3 ns for a spare gate at ss,
and 0.06 ns for a gate and a short wire at ff.

======================================== ======== ===================================
Net                                      Length   Budget
======================================== ======== ===================================
``issue`` to ``spare_044_nand2_0``       165 um   setup: ``issue`` has 3.9 ns at its
                                                  own ends, and the new path adds
                                                  about 1.2 ns to ``color_late``
``l2_check`` to ``spare_044_nand2_0``    175 um   as ``issue`` (4.6 ns at its ends)
``read`` to ``spare_044_or2``            185 um   as ``issue`` (4.1 ns at its ends)
``not_late``, ``spare_044`` to 046       165 um   included above
``load`` to ``spare_046_a21oi``          160 um   setup: 5.7 ns at the clock gate,
                                                  about 0.5 ns added
``color_late`` to ``u_late_sync.meta``   195 um   crossing, under the 13.333 ns
                                                  maximum delay of core to fabric
``select`` inputs to ``spare_048_and2``  65 um    setup: ``ahb_hrdata[2]`` has 3.9 ns,
                                                  about 0.6 ns added
``A`` to ``spare_048_inv_0``             80 um    as ``select``
``A_new`` to the read NOR                80 um    as ``select``
local nets inside a module               < 40 um  hold: the loop of ``color_late``
                                                  through its own two gates is one
                                                  flop, so it has no skew
======================================== ======== ===================================

Hold at ff is not at risk on the functional nets. The paths into
``color_late`` pass through two or three gates from flops of the issue
stage. ``color_late`` to the synchronizer crosses clocks and has no hold
check, and the synchronizer's two flops share a leaf. The scan links below
are the only new paths between flops with one wire and no gate, and the
ECO times every mode at ff after the route. A link that failed hold there
would be made through the module's delay cell (about 0.35 ns at ff), and a
net that broke the antenna rule would get the module's diode. Neither was
needed (``runs/eco-rev1.rst``).

Scan
~~~~

Each used spare flop is linked into the chain of its clock after a nearby
chain flop, preferably one on its own clock leaf whose successor is on the
same leaf: the flop's SCE goes to that flop's scan enable net, its SCD to
that flop's Q, and its Q to the successor's SCD. No synchronizer flop is
taken as the one that leads the link. The synchronizer pair is linked
in order, first stage then second, so the first stage's Q feeds only the
second stage, and no chain ends on it.

* ``color_late`` follows ``u_row_cache.paired_row[2]`` and leads
  ``paired_row[6]``, all three on one leaf of ``clk``, in chain 3.
* The hclk spare flops stand on a leaf that drives the spares alone, so no
  chain flop shares it. The pair follows ``u_regs.reg_k2[1]`` and leads
  ``u_regs.g_wide[3].value[6]``, both on gated leaves of the register file,
  in chain 7.
* Chain 3 grows from 590 to 591 flops and chain 7 from 520 to 522. The
  other six chains keep 590. 2.0's test patterns no longer apply, and
  patterns are made again for 2.1.

Revision bit
~~~~~~~~~~~~

Bit 0's net moves from LO to HI of ``u_regs.g_revision[0].u_tie.u_cell``.
The cell stays, the HI pin's mcon and met1 join the net, and the LO pin is
left open.

Nets rerouted
~~~~~~~~~~~~~

A net is rerouted when its pins change. The count is the target of the
ECO's sign-off:

=================================================================== =====
Nets                                                                Count
=================================================================== =====
core nets that gain a load: ``issue``, ``l2_check``, ``read``,      4
``load``
new core nets: the NAND's output, ``not_late``, the AOI's output,   5
``color_late`` and its inverse
register file nets that change: ``A`` and the two select nets       3
new register file nets: ``select``, the inverse of ``A``,           5
``A_new``, ``meta``, ``late_sync``
chain nets that give up a successor, scan enable nets that gain     4
an SCE, one of each for each clock
revision bit 0                                                      1
tie nets of the six module rows that give up an input               6
nets whose pins change                                              28
neighbours that the router moves to reach the new pins (measured    2
on the first route: ``net2743`` and ``u_regs._0021_``, a few um of
met1 and met2 beside the register file's read logic)
**total**                                                           **30**
=================================================================== =====

The net that synthesis left on the revision tie's HI pin, with no other
pin, goes to LO in exchange. It carries no wire before or after, so it is
not counted.

No other net may change. The router's incremental mode leaves nets with
unchanged pins alone but for the two neighbours above, and the sign-off's
frozen check holds the total.

Flow and checks
~~~~~~~~~~~~~~~

``eco/metal.tcl`` runs on 2.0's final routed database: it makes the
connections, takes out the wires of the changed nets, routes them again
incrementally on met1 to met4 and checks the route. It adds, removes,
moves and resizes no cell, and runs no placement, repair or fill. A step
that would need a base layer stops with an error. The flow's final report
and GDS steps then run on the result.

* The routed netlist is proved equal to the patched RTL, with scan held
  off (``make rev1-equivalence``).
* Sign-off configuration ``c2d-rev1`` includes the same locked limits and
  starts its ``[frozen]`` table from 2.0's final layout. Ports, pins, pin
  order, outline, placement, clock tree and base layers are kept, and so
  are the wires of met5 and via4. Cells added, removed, moved and resized
  must be 0, and nets rerouted at most 30.
* The project's own checks run on 2.1: scan shift through every chain
  with the new lengths, the four-state run, the clock tree, the routed
  rules and the utilization.
* A mask comparison of 2.1's GDS with 2.0's lists every GDS layer that
  differs, and fails unless they are among mcon, met1 to met4 and via to
  via3.

Release 2.1-90, the 90 MHz grade
--------------------------------

The grade is release 2.1's function on a new layout with ``clk`` at
11.111 ns in func and capture. ``hclk`` stays at 20 ns and shift at 40 ns.
Registers, ``ID`` (0xC2D00213, metal revision 1) and the interface are 2.1's,
so software cannot tell the grades apart. ``rtl/`` holds 2.1's function,
with 2.1's RTL patch applied, and is synthesized whole at the new period.
Releases 2.0 and 2.1 are rebuilt from their own release commits, where 2.0's
RTL and 2.1's patch stay as they were. The chip tells them by its part
number. The outline, die area, pins, macro places, grid and reserved tracks
are 2.0's, so the grade drops into the same place in the chip. Every other
target holds as the requirements state it, and so do the 28 cycles from
accept to output (311 ns at 90 MHz) and the 0.95 pixels per cycle.

2.0's layout at 11.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

2.0's routed database was timed at 11.111 ns with its own extraction at the
slow corner, and no change to the layout (``runs/grade-2.0-timing.rst``).
The failing endpoints fall into these classes:

=================================== ======== ========= ========================
Class                               Failing  Worst ns  Cells on the worst path
=================================== ======== ========= ========================
``u_distort`` to ``u_distort``      131      -1.034    27
``u_cfg_sync`` to ``u_raygen``      114      -0.858    31
``u_project`` to ``u_project``      79       -1.028    27, the reciprocal
``u_raygen`` to ``u_project``       62       -0.774    30
``u_cfg_sync`` to ``u_distort``     43       -1.019    25
``u_cfg_sync`` to ``u_project``     23       -1.018    32
``u_row_cache`` to ``u_row_cache``  19       -1.065    17, the bilinear unit
``u_project`` to ``u_distort``      16       -0.969    20
``out_ready`` input                 19       -0.509
depth stream inputs                 14       -0.380
color stream inputs                 10       -1.024
core reset in capture               44       -1.150    24, rst_n to a spare flop
=================================== ======== ========= ========================

Func has 530 failing endpoints and capture 574. No path into or out of
an SRAM fails. The worst into the 512x32 macros has +0.252 ns, and the worst
out of the 1024x8 macros +0.488 ns. The occlusion read-modify-write from
``dout1`` to ``din0`` keeps +0.663 ns, because it starts at the falling edge
and so loses only half of the 2.222 ns. No crossing comes near its bound,
and no output port fails.

Causes and fixes
~~~~~~~~~~~~~~~~

The failing register paths are bound by their cells, not their wires. Each
worst path holds 10.1 to 10.5 ns of data delay from the clock pin, of which
the wires' own delay is under 0.03 ns. 2.0's
netlist was mapped and sized for 13.333 ns, and its repair stopped once
every path met that period, so each stage holds as much logic as the old
period allowed. The fix for all of them is the same: synthesis maps and
the layout repairs at 11.111 ns. The mapping's own estimate meets 11.111 ns
with the same stages, so no RTL change is planned. A stage would be split
only if placed timing showed it over budget after the repair, and then by
moving logic between existing stages, keeping every cycle's behaviour and
the 28-cycle latency.

The port classes share that cause. Their first registers and output
drivers were sized against the longer period. The synthesis and repair at
11.111 ns cover them. The reset in capture runs through 24 cells,
laid out by a repair that had 13.333 ns to work with. The flow's
constraints time ``rst_n`` in capture, so the repair at 11.111 ns rebuilds
that tree to the new budget.

No macro moves. No failing class runs into or out of an SRAM, so the
macro places, pins and channels of 2.0 stay. No unit region is needed,
because the paths that fail are not wire-bound.

Budgets at 11.111 ns
~~~~~~~~~~~~~~~~~~~~

A stage's budget is the period less the setup uncertainty, the capturing
pin's setup time, the clock derate past the common part of the tree, and
the difference between the launching and capturing clock arrivals. The
setup time is not small. The scan flops need 0.24 ns to 0.7 ns at ss
through their scan multiplexer, and the clock gates about 0.45 ns on
``GATE``. The table gives what the grade's routed layout leaves to each
class at ss, from the clock pin (or the port's external delay) to the
endpoint, as data delay plus slack on its worst endpoint. The data delay
carries the 5% late derate.

=================================== ============ ==============================
Class                               Budget ns    Worst endpoint
=================================== ============ ==============================
register to register                9.0 to 9.5   ``u_distort.cross_sum[20]``
into the SRAMs                      9.4          ``addr1`` of a 512x32 macro
out of the SRAMs, from the          4.2 to 4.3   ``u_occlusion.last_written``
falling edge, estimate
depth inputs                        3.9          a clock gate's ``GATE``
color inputs                        2.0          a clock gate's ``GATE``
``out_ready``                       3.7          ``u_out.room``
outputs                             3.0 to 3.6   ``color_in_ready``
AHB-Lite, on ``hclk``               8.5          ``ahb_hrdata[19]``
core reset in capture               5.7          a spare flop's ``RESET_B``
crossings                           11.111       any, clock latency ignored
=================================== ============ ==============================

The inputs that end on a clock gate have the least, because the gates sit
higher in the tree than the flops and capture earlier.

Core reset in capture
~~~~~~~~~~~~~~~~~~~~~

The tester's rule does not change with the period. In capture, ``rst_n``
may be asserted or released 5 ns after a ``clk`` edge at the port, as
``scan_en``, and must then reach every core flop before the next capture
edge. At 11.111 ns that leaves 6.1 ns at the port, less 0.4 ns of
uncertainty and about 0.33 ns of recovery time. A tester that drives the
ports at 75 MHz timing can therefore keep its reset strobe and move only
the capture period.

Clock plan
~~~~~~~~~~

The plan is 2.0's: the builder's register tree with leaves of up to 40
sinks within 150 um, and the three SRAM runs from the port. The aim stays
3.0 ns of insertion and 0.4 ns of skew at ss, inside the limits of 3.5 ns
and 0.6 ns. No skew is spent on purpose. Port registers must arrive within
0.5 ns of the mean for the stream budgets, and the register paths meet the
period without it.

The builder is given every size of ``inv``, ``clkinv``, ``buf`` and
``clkbuf`` to choose from (``CTS_BUF_LIST``). The first layout gave it no
list. At 11.111 ns it then kept to the ``buf`` family alone, so that every
path from the port to a register is built alike, which by its own report
adds 35% to the tree's latency, and the tree reached 3.90 ns of insertion
and 0.69 ns of skew at ss, over both limits. At 13.333 ns the builder had
mixed inverters and buffers without being told. With the list, the routed
tree spans 2.49 ns to 2.94 ns at ss with 0.45 ns of skew, against 2.0's
2.13 ns to 2.63 ns and 0.49 ns (``runs/grade-layout-first.rst``). The skew
is over the 0.4 ns aim, as 2.0's was, and inside the limit.

Power at 90 MHz
~~~~~~~~~~~~~~~

Switching power scales with the clock, and leakage is small. 2.1's 110.0 mW
at 75 MHz becomes about 132 mW at 90 MHz, and a few percent more with the
larger cells of the faster mapping, so we expect 130 to 140 mW. That is an
estimate, since the SRAM view is typical only. The static drop grows in
step, from 0.82 mV to about 1 mV, far inside 36 mV. The grade's layout
gave 124.1 mW and 0.90 mV on the workload, of which the ten SRAMs take
90.8 mW on their typical view (``runs/signoff-90-first.rst``), both
estimates. The SRAMs' share rose 9% from 2.1's 83.0 mW, not the clock's
20%, and the logic's 23%, from 27.0 mW to 33.3 mW, which put the total
under the range we expected.

SRAM reads and the clock's duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs give read data after the falling edge, so the paths out of them
have the low phase of ``clk``, 5.556 ns at 50%, and lose 0.111 ns for every
point by which the high phase exceeds 50%. On the grade's layout the
worst of them keeps +1.00 ns at ss (out of the 1024x8 macros into
``u_occlusion.last_written``), and the occlusion read-modify-write from
``dout1`` to ``din0`` +1.05 ns, on the SRAMs' typical view with a 10%
derate. The chip must therefore give ``clk`` a duty cycle within 45% to
55%, which costs at most 0.56 ns and leaves about 0.45 ns for an SRAM
slower at ss than its derated typical view. Scaling the read arcs as much
as the kit's own flops slow from tt to ss (about 1.9 times) would cost
0.29 ns to 0.41 ns. These figures are estimates until the kit gives the
SRAMs a slow view.

Scan enable
~~~~~~~~~~~

The tester switches ``scan_en`` 5 ns after a ``clk`` edge, low before the
capture edges and high after them, and the next edge may come one capture
period later. Sign-off holds ``scan_en`` constant in every mode, so its
switch is timed by a project check on the routed layout
(``checks/scan_enable.tcl``, ``make check-enable``), with the flow's
constraints, in which ``scan_en`` is free, at ss for setup and ff for hold.

Spares, revision and test
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps 2.0's spare modules, with the same mix and the same
placement rule, and its four revision tie cells with metal revision 1, so a
metal-only change stays possible on the grade. Scan keeps eight chains,
seven on ``clk`` and one on ``hclk``, and capture runs at 11.111 ns.

Release 2.1-90LP, power recovery
--------------------------------

2.1-90LP is the 90 MHz grade with its SRAM port clocks stopped when the
ports are idle. Function, registers, ``ID`` (0xC2D00213), the 28-cycle
latency, the outline, the pins and every timing target are 2.1-90's. The
goal is at most 100 mW on the workload at 11.111 ns, against 124.1 mW on
2.1-90's first whole sign-off. Every figure below rests on the SRAMs'
typical view and is an estimate.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

From 2.1-90's sign-off power report and the activity of its workload run
(``runs/power-analysis.rst``, made by ``checks/power_breakdown.py``):

=============================================== ========
Component                                       mW
=============================================== ========
SRAM allowance of the limits, added per macro   44.00
SRAM clock pins (Liberty internal power)        46.54
SRAM switching and leakage                      0.27
clock tree, root to the clock gates             1.32
clock tree behind the clock gates               6.26
SRAM clock branches, with 48 pads               1.38
clock gates                                     0.38
registers                                       12.47
logic, of it 4.50 in repair buffers             11.46
total                                           124.09
=============================================== ========

The allowance is the same whatever the design does. The SRAMs' clock-pin
share is not: their view charges 13.81 pJ (512x32) or 9.39 pJ (1024x8) at
each edge of ``clk0`` and ``clk1``, whether or not the port is selected.
At 11.111 ns a free-running port therefore costs 2.486 mW (512x32) or
1.690 mW (1024x8), and the ten macros 46.54 mW. The ports are used far less
often than that. Accesses per cycle, from the duty of ``csb0`` and ``csb1``
in the workload:

========================== ================= ================= =============
Ports                      Accesses a cycle  mW free-running   mW at access
========================== ================= ================= =============
cache writes, 8            0.063 to 0.066    19.89             1.30
cache reads, 8             0.375 to 0.409    19.89             7.80
occlusion writes, 2        0.805 to 0.813    3.38              2.74
occlusion reads, 2         0.345 to 0.346    3.38              1.17
total                                        46.54             13.00
========================== ================= ================= =============

A color beat arrives in 52% of cycles and goes to one of the eight cache
macros. A pixel that needs color reads one macro of each bank. The
occlusion tables are written by the write-back and by the clearing of the
other row's table, 640 writes each time a table is handed back.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates the clock of each of its two ports with its own
``c2d_clock_gate`` (sdlclkp_1), whose enable is a clock enable that is set
in every cycle in which the port is selected. ``csb0`` and ``csb1`` keep
their 2.1-90 logic, so a port clocked without an access does nothing. The
saving expected is the 33.5 mW between the two columns above, less the
gates' own power (about 0.005 mW each, 0.1 mW for the 20) and the few
cycles in which a read clock runs without a read. That gives about 91 mW.
The grade's layout gives 90.23 mW, 33.86 mW under 2.1-90, of which
33.37 mW on the SRAM clock pins (``runs/power-layout.rst``).

=================== ========================================== ============
Port                Clock enable                               Saving, mW
=================== ========================================== ============
cache write         the port enable itself, from the write     18.6
                    stage's registers
cache read          a pixel at the issue point that needs      12.1
                    color, with the bank's macro select
occlusion write     the port enable itself, from the clear     0.6
                    flags and the stage registers
occlusion read      a pixel at the issue point that checks     2.2
                    this table
=================== ========================================== ============

The read ports do not use their exact enable. It depends on the issue
decision (residency compare, room and ``occlusion_ready``), which on
2.1-90's layout reaches ``csb1`` 9.0 ns after the clock with 1.13 ns to
spare at the worst macro. Behind a gate it would lose the gate's setup
(about 0.45 ns on ``GATE`` at ss, against 0.10 ns on ``csb1``) and the
gate's lead on its SRAM pin (about 0.35 ns), which would leave about
0.4 ns. We take the margin instead: the clock enable comes from the issue
stage's registers through the bank's macro select, about ten cells, and
leaves stalls and evicted rows to ``csb1``. In the workload, where the
pipeline rarely stalls, this costs nothing. While the issue point stalls,
four cache read clocks and one occlusion read clock run without a read,
about 9.9 mW for as long as it lasts. The write enables come from
registers through two or three cells.

Every clock enable is therefore ready early in the cycle. The budget at a
gate's ``GATE`` is the period less 0.4 ns of uncertainty and the gate's
setup, less the gap between the launching register's clock (up to 3.2 ns
at ss) and the gate's own (about 2.4 ns, one gate delay before its SRAM
pin), with the 5% derate on both branches, since the SRAM runs share only
the port with the register tree. That leaves about 9.5 ns, against enable
paths of a few nanoseconds.

Clock plan with gated SRAM ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three SRAM runs stay as they are and end on the gates' clock pins
instead of the SRAM pins.

* Each gate is placed beside the SRAM pin that it drives, outside the
  macro's halo on the face nearest the pin, before the tree is built
  (``flow/clock_tree.tcl``). The gates of the west and east pins stand in
  the channels. Each gate's output net holds its pin alone.
* The gates' clock pins come off ``clk`` with the SRAM pins' place in the
  plan, so the builder still sees only the band's logic.
* The balance pads count arrivals at the SRAM pins through the gates. Every
  SRAM leaf of 2.1-90 has two to eight pads, so the gate's 0.3 ns takes the
  place of about two pads on each leaf. On 2.1-90's routed layout the pins
  lie at 2.69 ns to 2.94 ns at ss, inside the registers' 2.49 ns to
  2.94 ns.
* The pads aim at the registers' mean arrival, on the placement's
  estimates, and each counts at 0.19 ns, its routed delay at ss. Aimed at
  the latest register with 0.16 ns a pad, as in 2.1-90, the long pad chains
  at the spine forks came 0.2 ns late after routing, and the skew over
  every sink read 0.633 ns (``runs/power-layout.rst``).
* On 2.1-90LP-B's layout the builder's tree came out later than the SRAM
  runs with their gates. The placement's estimates put the registers' mean
  at 3.26 ns at ss (2.82 ns on 2.1-90LP), so 24 pads went in, against 16
  on 2.1-90LP (flow log ``4_1_cts.log``). After routing the registers and
  spare flops lie at 2.60 ns to 2.97 ns at ss and the SRAM pins at 2.69 ns
  to 2.99 ns, up to 0.02 ns after the latest register. Insertion is 2.99 ns
  and the skew over every sink 0.395 ns (``make check-clock``,
  ``runs/layout-90lp-b.rst``).
* The SRAM reads start at the falling edge at the macro and end at
  registers on the builder's tree, so an SRAM pin later than the registers
  takes from their margin. On 2.1-90LP-B's layout they keep +0.90 ns at ss
  (out of the 1024x8 macros into ``u_occlusion.last_written``), the paths
  into the SRAMs +0.82 ns and hold into them +0.76 ns at ss. These come
  from the final netlist with the flow's slow extraction and the func
  constraints, on the typical SRAM view. The duty cycle rule of 2.1-90
  stands: the high phase of ``clk`` at most 55%.
* The own clock check covers every sink, SRAM pins behind their gates
  included, against 3.5 ns of insertion and 0.6 ns of skew at ss.

Test
~~~~

Each SRAM gate's test enable is ``scan_en``, as every other gate's. In
shift all 20 SRAM port clocks run, as in 2.1-90, with enables driven by the
chains, so the SRAMs take random reads and writes and their contents are
lost, as before. In capture the port clock runs only where the scanned
state sets the port's clock enable, so a capture edge reaches a port
exactly when its function would, and the macros are tested at speed
through the same paths as in 2.1-90. The macros are not scanned and no
test relies on SRAM contents across a pattern.

Other savings
~~~~~~~~~~~~~

* Registers clocked with nothing enabled. Of 4,653 registers only 221 sit on
  a free-running clock (0.9 mW), and 35 of them never change in the
  workload. The large banks are already behind gates, so there is nothing
  worth a gate here.
* Operands that toggle for dropped results. The arithmetic units' input
  registers are gated by the pixel valid, so their operands hold between
  pixels. The logic's 11.5 mW is spent on real pixels, and no hold of
  operands is planned.
* The clock tree's own power. The gated subtrees (6.26 mW) run at their
  gates' rates, 80% of cycles for the pipeline. The SRAM branches lose
  about two pads a leaf to the gates' delay (0.1 mW). The spare modules'
  flops take 0.62 mW and stay, since a metal change needs them clocked.

Function check
~~~~~~~~~~~~~~

The port gates must change nothing that the ports show, so the RTL must
behave in every cycle as 2.1-90's RTL with the two mends of 2.1-90LP-B
(``checks/mends.patch``), which change the commit handshake after
``hresetn`` and the occlusion table at a start of frame. The equivalence
checker compares the macros at their pins, and their clock pins now
differ, so it cannot prove the two equal as they stand. The argument is
made in three parts:

* ``make equivalence-release`` proves a copy of the RTL, with the 20 port
  gates replaced by ``clk``, equal to 2.1-90's RTL with the mends, at every
  output and at every macro pin but the clocks.
* ``make check-port-enables`` proves that every port select implies its
  clock enable, in every state, so a selected port always gets its edge.
* ``make check-lockstep`` runs 2.1-90's RTL with the mends beside the RTL
  on every run of the bench and compares every output port at every edge
  of ``clk`` and ``hclk``. A checker bound into the wrappers requires an edge on the
  macro's own clock pin at every edge at which the port is selected.

Known risks
-----------

* The macros take most of the outline. The 128-bit read bus from the four
  banks must converge on the bilinear unit at the centre of the band, and
  the channels it crosses lose a quarter of their met4 tracks to the
  reserved ones. Macro met4 pins that fall on or next to a reserved track
  are the first place to look for access faults.
* The occlusion read, compare and write-back is a fixed one-cycle loop with
  same-column forwarding. It cannot be pipelined further without changing
  the forwarding.
* The 28-cycle bound leaves no margin at three radial terms, so no
  multiplier can spread into an extra stage to meet timing.
* The clock trunk detours around the macros on met3 and met4 only. Holding
  3.5 ns of insertion with the plan's estimate of about 3 ns is the main
  clock risk.
* The SRAM read data arrives after the falling edge and is captured half a
  cycle later. At 75 MHz the plan gave about 5 ns to spare at the slow
  corner. At 90 MHz the grade keeps about 0.9 ns on 2.1-90LP-B's layout,
  which the clock's duty cycle shares. The kit has a typical Liberty view
  only, so every SRAM timing figure is an estimate and carries the 10%
  derate.
* About 95 pins on the north edge need roughly 90 um at one pin per two
  met2 tracks, nearly the whole middle channel. Spread any wider, their nets
  share the north edge channel with the write bus.
* The occlusion macros sit at mid-height of the east end, between the
  output queue and the ``out_*`` pins. The output nets either pass through
  the 78.2 um channel east of them or go round them, so the output budget
  inside the block (6.9 ns at 75 MHz, 4.7 ns at 90 MHz before the clock's
  own delay) must be checked on the first placement.
