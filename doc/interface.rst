Interface of the c2d registration engine
========================================

The engine takes a stream of depth pixels and a stream of color pixels and
returns, for every depth pixel, the color seen where that pixel lands in the
color image. This note gives everything that can be seen at the ports and in
the registers, with the arithmetic bit for bit, so that the engine can be
verified from it. The reference model in ``model/`` follows it exactly.

Notation: ``>>`` is an arithmetic shift right (rounding toward minus
infinity), ``sat(x, w)`` limits a signed value to ``w`` bits
(``-2**(w-1)`` to ``2**(w-1)-1``), ``usat(x, w)`` limits it to ``0`` to
``2**w-1``, and ``QI.F`` is a fixed-point number with ``F`` fraction bits.

Clocks and resets
-----------------

=========== ========== ============================================================
Port        Direction  Description
=========== ========== ============================================================
clk         in         Core clock, 75 MHz, or 90 MHz in the 2.1-90 grade. Every stream port is sampled on its rising edge.
rst_n       in         Core reset, active low, asynchronous assertion. Synchronized inside.
hclk        in         Fabric clock, 50 MHz, asynchronous to ``clk``. AHB-Lite port.
hresetn     in         Fabric reset, active low, deasserted in step with ``hclk`` (AHB-Lite).
scan_en     in         Scan shift enable. Held low in functional operation.
test_mode   in         Test mode. Held low in functional operation.
scan_in     in [7:0]   Scan chain inputs.
scan_out    out [7:0]  Scan chain outputs. Low until the chains are stitched.
=========== ========== ============================================================

Streams
-------

Every stream uses valid and ready. A beat is transferred on a rising edge of
``clk`` where both are high. A source must hold a beat and its valid until it
is taken.

================= ========== ============================================================
Port              Direction  Description
================= ========== ============================================================
depth_in_valid    in         Depth beat valid.
depth_in_ready    out        Depth beat accepted. Registered.
depth_in_data     in [15:0]  Depth in millimeters. 0 means no measurement.
depth_in_sof      in         First pixel of a depth frame.
color_in_valid    in         Color beat valid.
color_in_ready    out        High whenever the engine is out of reset and initialized.
color_in_data     in [31:0]  Two pixels: Y0 [7:0], Cb [15:8], Y1 [23:16], Cr [31:24].
color_in_sof      in         First beat of a color frame.
out_valid         out        Output beat valid. Registered.
out_ready         in         Output beat accepted.
out_data          out [41:0] Depth [41:26], Y [25:18], Cb [17:10], Cr [9:2], occluded [1], no_color [0].
out_sof           out        Output of the first pixel of a depth frame.
================= ========== ============================================================

Both images are 640 x 480 pixels in raster order. A frame of either stream
may be longer than 480 rows. A depth beat is one pixel. A color beat is one
word of two pixels, so a color row is 320 beats. Pixel
``2w`` of a row takes Y0 of word ``w``, pixel ``2w+1`` takes Y1, and the
chroma pair (Cb, Cr) of word ``w`` is sited at pixel ``2w``.

Depth stream
~~~~~~~~~~~~

The beat with ``depth_in_sof`` set is pixel (0, 0) of a frame. The following
beats are counted as column ``i`` (0 to 639) and row ``j``, with ``j`` growing
by one after every 640 beats. A start of frame may arrive at any beat and
restarts the count. Beats that arrive after a reset and before the first start
of frame are accepted and dropped, and give no output.

Every other accepted beat gives exactly one output beat, in the same order.
The output of a frame's first pixel has ``out_sof`` set. The depth field of the
output is the input depth, unchanged.

``depth_in_ready`` is low while the engine is in reset or initializing, while
a configuration load waits for the pipeline to empty, while the pixel at the
issue point waits for a color row or for room at the output, and after a
start of frame that cuts a depth row short, while the new frame waits for the
occlusion store (see Occlusion). The port is registered, so one more beat can
be taken on the cycle a stall starts. That beat is held and is not lost.

Color stream
~~~~~~~~~~~~

The color stream is never back-pressured once ``color_in_ready`` has risen
after a reset. The beat with ``color_in_sof`` set is word 0 of row 0 of a new
frame. If it arrives while a row is partly written, that row is closed as it
stands. It then counts as a complete row, for residency and for frame
pairing, and the colors read from its unwritten words are undefined. Beats that arrive after a reset
and before the first start of frame are accepted and dropped.

The engine keeps the last 12 color rows. Rows are numbered by one count that
runs on across frames. Writing the first word of a row evicts the row 12
before it. A row is resident from the cycle after its last word is written
until the first word of the row that evicts it.

Frame pairing
~~~~~~~~~~~~~

A depth frame is paired with a color frame on the edge that loads its
start-of-frame pixel into the issue point. When nothing stalls, that edge
comes ``15 + 2 * RADIAL_TERMS`` edges after the edge that accepted the pixel.
It comes later if the pipeline stalls or a configuration load holds the pixel.
The pairing uses the ``PAIR_ROWS`` of the configuration that the pixel
carries. If a color frame has started since the last reset and fewer than
``PAIR_ROWS`` complete color rows (rows whose last word was accepted two
edges earlier or more, or that a later row has closed) have been written
since its start, the depth frame is paired with it. Otherwise it is paired
with the next color frame to start.
Color row ``y`` of a depth frame is the ``y``-th row of its paired color
frame, counted on the common row count, so a color frame shorter than 480
rows lends the following frame's rows to its depth frame.

Output stream
~~~~~~~~~~~~~

``out_valid`` and ``out_data`` come from a register. The output queue holds
eight pixels and is popped on every edge where ``out_valid`` and ``out_ready``
are high. A full queue stalls the depth input, never the pixels already past
the issue point.

Pixel arithmetic
----------------

The configuration registers below hold the calibration in the units used
here. The color focal lengths are folded into the ray and the baseline, so
that ``X / Z`` and ``Y / Z`` come out in color pixels.

Ray
~~~

The ray of pixel (0, 0) is ``RAY0``. Along a row the ray grows by ``DCOL``,
and the first pixel of row ``j + 1`` takes the first ray of row ``j`` plus
``DROW``. Each of the three components (x, y, z) is a signed 32-bit Q11.20
number, and every addition saturates to 32 bits.

::

    ray(0, 0)     = RAY0
    ray(i + 1, j) = sat(ray(i, j) + DCOL, 32)
    ray(0, j + 1) = sat(ray(0, j) + DROW, 32)

Projection
~~~~~~~~~~

For depth ``d`` (unsigned 16 bits) and ray component ``r``, with the baseline
component ``b`` (signed 32-bit Q19.12), the projected coordinate is a signed
41-bit Q28.12 number, computed exactly:

::

    X = d * (rx >> 8) + bx
    Y = d * (ry >> 8) + by
    Z = d * (rz >> 8) + bz

The pixel is valid when ``d != 0`` and ``Z >= 4096`` (1 mm).

Reciprocal
~~~~~~~~~~

``n`` is the position of the leading one of ``Z`` (12 to 39). The mantissa
``m`` holds ``Z`` normalized to 16 bits, the seed ``y0`` is read from a
64-entry table, and one Newton step refines it:

::

    m  = Z >> (n - 15)            if n >= 15
         Z << (15 - n)            otherwise        # 32768 <= m < 65536
    y0 = SEED[(m >> 9) & 63]
    e  = (m * y0) >> 15
    y1 = (y0 * (131072 - e)) >> 16                 # unsigned 17 bits

    SEED[k] = ((2**24 // (129 + 2 * k)) + 1) >> 1  # k = 0 .. 63

``y1 / 2**16`` approximates ``2**15 / m``, so ``1 / Z`` in mm is close to
``y1 * 2**(-4 - n)``.

Perspective division
~~~~~~~~~~~~~~~~~~~~

::

    s  = n - 11
    Xs = sat(X >> s, 24)
    Ys = sat(Y >> s, 24)
    du = sat((Xs * y1) >> 19, 20)                  # Q11.8 color pixels
    dv = sat((Ys * y1) >> 19, 20)

Lens distortion
~~~~~~~~~~~~~~~

The radius is taken about the color principal point in units of 1024
pixels. ``RADIAL_TERMS`` (``T``, 1 to 3) coefficients ``K1`` to ``KT``
(signed 18-bit Q1.16) are summed by Horner's rule:

::

    r2    = usat((du * du + dv * dv) >> 20, 19)    # Q3.16
    p     = KT
    for k = T-1 down to 1:
        p = sat(((p * r2) >> 16) + Kk, 22)         # Q5.16
    scale = usat(65536 + ((p * r2) >> 16), 20)     # Q4.16
    ud    = sat((du * scale) >> 16, 20)
    vd    = sat((dv * scale) >> 16, 20)
    u     = ud + CENTER_X                          # Q13.8, signed 22 bits
    v     = vd + CENTER_Y

A pixel for which any ``sat`` or ``usat`` from ``Xs`` onward changes its
argument is taken as outside the image, so that a clipped coordinate never
lands inside it. The ray additions are not counted here.

Coordinates and lookup
~~~~~~~~~~~~~~~~~~~~~~

The color coordinate keeps four fraction bits:

::

    xi = u >> 8,  fx = (u >> 4) & 15
    yi = v >> 8,  fy = (v >> 4) & 15

The pixel is inside when ``0 <= xi <= 638`` and ``0 <= yi <= 478``, so that
its 2 x 2 neighborhood lies in the image, and no value was clipped on the way. It then needs color rows ``yi`` and
``yi + 1`` of the paired frame.

Bilinear filter
~~~~~~~~~~~~~~~

For each of the two rows, with ``w = xi >> 1``, ``o = xi & 1``, word ``A`` =
word ``w`` of the row and word ``B`` = word ``w + 1``, or word ``w`` again
when ``w = 319``:

::

    L0, L1 = (A.Y0, A.Y1)  if o == 0
             (A.Y1, B.Y0)  if o == 1
    fc     = ((o << 4) | fx) >> 1
    h_Y    = L0 * (16 - fx) + L1 * fx
    h_Cb   = A.Cb * (16 - fc) + B.Cb * fc
    h_Cr   = A.Cr * (16 - fc) + B.Cr * fc

With ``h0`` from row ``yi`` and ``h1`` from row ``yi + 1``, each output
component is

::

    c = (h0 * (16 - fy) + h1 * fy + 128) >> 8

Occlusion
~~~~~~~~~

The disparity is taken from the reciprocal by the programmed shift:

::

    t    = n + 4 - DISP_SHIFT
    disp = 255                    if t < 8
           min(255, y1 >> t)      otherwise

The engine keeps, for the current depth row, the largest disparity written so
far in each color column. Every pixel that is valid and inside, with the
configuration valid and enabled, is checked against column ``xi``: it is
occluded when the stored value is greater than ``disp + MARGIN``. After the
check the column holds the larger of the stored value and ``disp``, whether
the pixel was occluded or not, so an occluded pixel leaves the stored value
as it was. The store starts at zero for every
depth row, so only earlier pixels of the same depth row can occlude a pixel.
Two pixels on one column follow each other in raster order, including back
to back. The store of a row is cleared while the previous row is processed,
and a start of frame ends a row as its last pixel does, so frames of whole
rows follow each other with no lost cycle, whatever their number of rows.

A start of frame that cuts a depth row short leaves that row's store to be
cleared. The start-of-frame pixel is then held at the issue point for one
cycle, whether it uses the store or not, while that clear starts. The new
row uses the other store, whose clear started when the row before the cut
row ended, and a pixel of the new frame that uses the store waits at the
issue point until that clear is done. With ``n`` pixels in the cut row, a
start-of-frame pixel that uses the store waits at least one cycle and at
most ``640 - n`` cycles, exactly ``640 - n`` when the pixels from the end of
the row before it to the start of frame came back to back. One that does not
use the store waits one cycle, and the first pixel that does leaves the issue
point at most ``640 - n`` cycles after the start-of-frame pixel arrived, or
two cycles after it when ``n`` is 639.

A clear that is asked for again on the cycle in which it writes its last
word starts over and runs 1,024 more cycles. This happens only when a row
whose pixels did not use the store started on a store that was still being
cleared, and that row ends or is cut short on that cycle. A later pixel that
uses the store then waits for the longer clear. The outputs are not
affected.

Output fields
~~~~~~~~~~~~~

The occlusion check and the residency check are made separately for every
pixel, and the output fields follow from both. An occluded pixel lands on a
surface that a nearer pixel already covers, so the color there is not its
own, and it is returned with no color.

=================================================== ======== ======== =========== ========================
Case                                                no_color occluded Y, Cb, Cr   occlusion store
=================================================== ======== ======== =========== ========================
configuration invalid or ``ENABLE`` clear           1        0        0           untouched
``d == 0`` or ``Z < 4096``                          1        0        0           untouched
not inside the image                                1        0        0           untouched
inside, occluded, a needed row evicted              1        1        0           updated
inside, occluded, both rows resident                1        1        0           updated
inside, not occluded, a needed row evicted          1        0        0           updated
inside, not occluded, both rows resident            0        0        filtered    updated
=================================================== ======== ======== =========== ========================

Releases 1.1 and 2.0 follow this table. Release 1.0 differs in one row
only. There an occluded pixel with both rows resident has ``no_color`` clear
and carries the filtered color at its landing point, which is the color of
the pixel that occludes it. Every other row, the ``occluded`` flag and the
depth field are the same in every release, and so is the occlusion store.

The cases where the two flags meet:

=================================================== ===============================================
Case                                                Output
=================================================== ===============================================
Occluded, both rows resident                        ``no_color`` and ``occluded`` set, Y, Cb and Cr
                                                    zero.
Occluded, a needed row evicted                      The same.
First pixel of a depth row                          Never occluded, since the store starts at zero
                                                    for every row, whatever earlier rows stored in
                                                    its column. This holds also when the last pixel
                                                    of the row before landed on the same color
                                                    column one cycle earlier. It has color when its
                                                    rows are resident.
Two pixels of one depth row landing on one color    The second is checked against a store that
column on consecutive cycles                        already holds the first. If the first occludes
                                                    it, the second has both flags set and zero
                                                    color. The first pixel's output is not changed
                                                    by the second. The same holds with one or more
                                                    cycles between them.
=================================================== ===============================================

A pixel whose rows have not arrived waits at the issue point and stalls the
depth input. The engine decides residency on the edge at which the pixel
leaves the issue point. Its upper row counts as evicted if the first word of
the row that replaces it was accepted on an earlier edge, and its lower row
counts as arrived if its last word was accepted two edges earlier or more, or
a later row has started. Since eviction only comes nearer with time, a pixel
that is not occluded, and whose two rows are both resident and more than
three words away from eviction when its output appears, always has a color.
A pixel with a row already evicted when its depth beat is accepted never has
one.

Registers
---------

The register file is a 32-bit AHB-Lite slave on ``hclk`` with 12 address bits.
Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are taken.
Reads return the whole word. Addresses not listed read as zero and ignore
writes. ``ahb_hprot`` and ``ahb_hburst`` are ignored.

========== ============ ====== ============ ==============================================
Address    Name         Access Reset        Description
========== ============ ====== ============ ==============================================
0x000      ID           RO     0xC2D002RT   Identification, below.
0x004      CTRL         RW     0            Bit 0 ``ENABLE``. Part of the configuration.
0x008      COMMIT       W      0            Writing 1 to bit 0 requests a commit. Reads 0.
0x00C      STATUS       RO     0            Bit 0 commit pending, bit 1 configuration valid,
                                                bit 2 ``COLOR_LATE`` (release 2.1 on), below.
0x010      RAY0_X       RW     0            Signed Q11.20.
0x014      RAY0_Y       RW     0            Signed Q11.20.
0x018      RAY0_Z       RW     0            Signed Q11.20.
0x01C      DCOL_X       RW     0            Signed Q11.20.
0x020      DCOL_Y       RW     0            Signed Q11.20.
0x024      DCOL_Z       RW     0            Signed Q11.20.
0x028      DROW_X       RW     0            Signed Q11.20.
0x02C      DROW_Y       RW     0            Signed Q11.20.
0x030      DROW_Z       RW     0            Signed Q11.20.
0x034      BASE_X       RW     0            Signed Q19.12, pixel millimeters.
0x038      BASE_Y       RW     0            Signed Q19.12, pixel millimeters.
0x03C      BASE_Z       RW     0            Signed Q19.12, millimeters.
0x040      CENTER_X     RW     0            Bits [19:0], unsigned Q12.8 pixels.
0x044      CENTER_Y     RW     0            Bits [19:0], unsigned Q12.8 pixels.
0x048      K1           RW     0            Bits [17:0], signed Q1.16. Reads sign-extended.
0x04C      K2           RW     0            Bits [17:0], signed Q1.16. Reads sign-extended.
0x050      K3           RW     0            Bits [17:0], signed Q1.16. Reads sign-extended.
0x054      OCCLUSION    RW     0            ``DISP_SHIFT`` bits [4:0], ``MARGIN`` bits [15:8].
0x058      PAIRING      RW     0            ``PAIR_ROWS`` bits [8:0].
========== ============ ====== ============ ==============================================

Unused bits read as zero. Coefficients above ``RADIAL_TERMS`` are stored and
read back but not used.

Identification
~~~~~~~~~~~~~~

ID is read-only, and a write to it is taken with OKAY and ignored.

======= ================ ===========================================================
Bits    Field            Value
======= ================ ===========================================================
31:16   part             0xC2D0
15:12   reserved         0
11:8    base release     the release of the base layers, 2 from release 2.0 on
7:4     metal revision   0 at release 2.0, raised by each metal-only change
3:0     radial terms     ``RADIAL_TERMS``, 3 in every release
======= ================ ===========================================================

Each bit of the metal revision comes from a tie cell of its own, so a change
made on the metal layers alone can set the field to any value. The base
release is fixed by the base layers.

======= ============== ===============================================
Release ID             Note
======= ============== ===============================================
1.0     0xC2D00103     base release 1, no revision field
1.1     0xC2D00103     the same as 1.0
2.0     0xC2D00203     base release 2, metal revision 0
2.1     0xC2D00213     metal revision 1: STATUS bit 2 ``COLOR_LATE``
2.1-90  0xC2D00213     2.1 at 90 MHz, told apart by the chip's part number
2.r     0xC2D002r3     metal revision ``r`` of release 2.0, 1 to 15
======= ============== ===============================================

Release 2.1 differs from 2.0 in STATUS bit 2 and in ``ID`` alone. Ports,
timing, latency, throughput and every other register are the same. In 2.0
and earlier STATUS bit 2 reads 0.

Releases 1.0 and 1.1 cannot be told apart by ID. Every release from 2.0 on
reads a value of its own.

Late color
~~~~~~~~~~

From release 2.1, STATUS bit 2 ``COLOR_LATE`` tells software that the color
stream fell behind. It is set when a pixel is returned with ``no_color``
because a needed color row had been evicted, the two rows of the output
fields table that read "a needed row evicted", occluded or not. A pixel
whose configuration is invalid or disabled, whose depth is invalid, or
that lands outside the image never sets it, and neither does a pixel that
has color.

=============================== ===================================================
Event                           Effect on ``COLOR_LATE``
=============================== ===================================================
late pixel                      Set on the core edge at which the pixel leaves the
                                issue point, at least 6 core edges before its own
                                output handshake.
configuration load              Cleared on the core edge that loads a committed
                                set, step 2 of the commit below.
``rst_n``                       Cleared while ``rst_n`` is low.
``hresetn``                     Kept. Only the fabric side of the synchronizer is
                                reset.
write to STATUS                 No effect.
=============================== ===================================================

At the ports, the bit must read set once a pixel has been output whose
needed row was already evicted when its depth beat was accepted, and must
read clear while every pixel output since the last load or core reset
either needed no color or had both rows resident and more than three words
from eviction when its output appeared. For other pixels the engine's
decision at the issue point cannot be seen at the ports, and either value
is allowed.

The bit is held in the core domain and read through a two-flop
synchronizer on ``hclk``, as bit 1 is. A set or a clear in the core is not
seen by a read whose data phase starts on the first ``hclk`` rising edge
after the core edge, may be seen from the data phase that starts on the
second, and is always seen from the data phase that starts on the third.

* A set and a clear never fall on one core edge, because the load waits
  until no pixel is at the issue point. Were they to meet, the clear would
  win, and reads would show 0 after the delay above.
* Every pixel that leaves the issue point before a load belongs to the
  frames of the old set, so after a commit the bit tells of the new set's
  frames alone. Software that wants a fresh reading commits again.
* After ``rst_n`` has been low for three ``hclk`` edges, every read shows
  bit 2 clear, including a read in the first cycle after ``rst_n`` rises. The
  bit stays clear until a late pixel of a later frame, which needs a load
  first, because a core reset leaves the set invalid.
* While ``hresetn`` is low the bus is in reset. A read in the first cycle
  after ``hresetn`` rises, whose data phase starts on the first ``hclk``
  edge, shows bits 1 and 2 clear, since the synchronizers restart from
  zero. From the data phase that starts on the second edge they show the
  core's values again, a ``COLOR_LATE`` that was set before the reset
  included.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

An OKAY transfer takes no wait state. An ERROR response takes two cycles, with
``ahb_hreadyout`` low in the first and high in the second, and ``ahb_hresp``
high in both. The register file gives ERROR, and changes nothing, for

- a transfer of any size other than a word, or at an address that is not a
  multiple of four,
- a write to CTRL, COMMIT or a configuration register (0x010 to 0x058) while a
  commit is pending.

IDLE and BUSY transfers get OKAY and have no effect.

Commit
~~~~~~

The registers at 0x004 and 0x010 to 0x058 form the configuration. Software
writes them and then writes 1 to COMMIT. The commit stays pending until the
core has loaded the set, which it does only at a depth start of frame:

1. The start-of-frame beat is taken and held before the ray generator, and
   ``depth_in_ready`` stays low while the pixels of the previous frame leave
   the pipeline. Pixels already past the entry of the ray generator are
   computed with the old set. A start-of-frame beat that is still waiting at
   the entry when the request reaches the core, such as one taken on the
   cycle a stall began, is held there too, and its frame loads the new set.
   The load waits until the previous frame's last pixel has left the stage
   after the issue point, so it comes two edges after that pixel leaves the
   issue point at the earliest. Pixels further on, in the output queue
   included, do not delay it.
2. The core loads the whole set at once, marks it valid, and lets the
   start-of-frame pixel in. Every pixel of the new frame uses the new set.
3. The commit stops being pending within 10 core cycles plus 10 fabric
   cycles after the load.

When the pipeline was already empty, the load holds the depth input for
exactly 6 cycles after the start-of-frame beat is accepted. ``depth_in_ready``
is low on the 6 edges that follow that beat, and a waiting beat is accepted on
the seventh.

A commit written while the depth stream is between frames, at least 10 core
cycles and at least 4 fabric cycles before the start-of-frame beat, is loaded
at that frame. Both intervals are counted from the ``hclk`` edge that ends
the COMMIT write's data phase to the ``clk`` edge that accepts the
start-of-frame beat, and both must hold. For a COMMIT held after
``hresetn`` (see Resets) they count from the edge on which its request
reaches the core. A commit written later is loaded at that frame or at the
next. The loaded set can be read back from the
registers, which cannot change while the commit is pending.

Resets
------

==================== ===================================================================
Event                Effect
==================== ===================================================================
``rst_n`` alone      The pipeline, the output queue, the row cache and the frame pairing
                     are cleared. The configuration is marked invalid, so every pixel
                     gives no_color until the next commit. Both streams stay not ready
                     while the occlusion store is cleared. ``color_in_ready`` rises on
                     the 1,026th ``clk`` edge after ``rst_n`` rises, or the 1,027th if
                     the release falls in the setup window of the reset synchronizer
                     (two or three edges for the synchronizer, then 1,024 for the
                     clear), and ``depth_in_ready`` rises on the edge after it. With
                     ``test_mode`` high they rise on the 1,024th and the 1,025th edge.
                     The register file keeps its values, and STATUS shows the set
                     invalid. A pending commit is loaded at the next depth start of
                     frame as usual. A commit that the core has loaded but whose
                     acknowledge the register file has not yet seen either stays
                     pending, and is loaded at the next depth start of frame, or ends
                     with the set invalid. STATUS bits 0 and 1 show which. From
                     release 2.1, ``COLOR_LATE`` is cleared.
``hresetn`` alone    The registers return to their reset values and a pending commit is
                     cancelled. Without a pending commit the core keeps its loaded set.
                     With one, the core sees the reset two or three ``clk`` edges after
                     ``hresetn`` falls. Seen before the edge that loads the set, it
                     leaves the old set in use. Seen on that edge or on one of the two
                     after it, it leaves the set invalid. Seen later, the new set stays
                     in use.
                     The first transfer after ``hresetn`` rises is taken normally.
                     A COMMIT whose data phase ends before the fifth ``hclk`` edge
                     after ``hresetn`` rises reads as pending at once, and its request
                     rises on that fifth edge. If the register file still reads the
                     acknowledge of a load that the reset cancelled, every COMMIT
                     taken before it has read the acknowledge low on four edges in a
                     row is held the same way, and its request rises on the ninth
                     edge at the latest. Such an acknowledge never ends a commit
                     written after the reset.
                     From release 2.1, ``COLOR_LATE`` is kept in the core, and reads
                     show it again from the data phase that starts on the second
                     ``hclk`` edge after ``hresetn`` rises.
both                 As for each alone.
==================== ===================================================================

No port accepts a transfer while the logic behind it is in reset: the
stream ready signals are low during a core reset and the AHB port is held in
reset with ``hresetn``, as AHB-Lite defines it.

Requests that meet
------------------

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
A color write and a lookup on one row slot      The lookup counts the row as evicted if the write
                                                can reach the slot before the read (see above).
Two pixels on one occlusion column              Handled in raster order, back to back included.
A register write against a pending commit       ERROR response, no change.
A COMMIT write while a commit is pending        ERROR response.
A register write whose commit stops being       Decided in the first cycle of the data phase, as
pending during its ERROR response               STATUS shows it there: ERROR, no change.
A transfer in the cycle ``hresetn`` rises       Taken normally.
A stream beat during or right after core reset  Not accepted until ``*_ready`` rises.
A depth start of frame while a commit is        The frame waits for the load; the previous
pending and the previous frame is in flight     frame drains with the old set.
=============================================== =====================================================

Throughput and latency
----------------------

With the needed color rows resident and ``out_ready`` high, the engine takes
one depth pixel per cycle, which covers 640 x 480 at 90 frames a second with
blanking. The output of a pixel that met no stall appears on the port at most
28 cycles after the edge on which it was accepted (``22 + 2 * RADIAL_TERMS``).
