Testbench of release 2.1: pixels beside the image on evicted rows
=================================================================

The interface specification says that a pixel that lands outside the image
never sets STATUS bit 2 ``COLOR_LATE``, whatever the row cache holds. The
record of the 2.1 bench (``runs/bench-rev1.rst``) listed as a weakness that
pixels outside the image to the side, on rows inside it, were checked only
on resident rows. We added frames that check them on evicted rows, and
wrote a fault into a copy of the patched RTL to see the bench catch it.

What was added
--------------

The bench change is in ``eco/tb.patch`` alone. The model, the cases in ``tests/cases`` and
the twelve runs of ``eco/c2d-rev1.json`` stay as they were. The sign-off
command takes at most twelve runs, so the new frames close the existing
``lead_limit`` run instead of making a run of their own.

* Two cases, ``side_right`` and ``side_left``, are built by the bench from
  the point case, as ``low_depth`` is built from the edges case. The point
  case has no x or y part in its rays and baseline, so every valid pixel
  lands on the point that ``CENTER_X`` and ``CENTER_Y`` give. ``side_right``
  puts that point at column 639 of row 3. ``side_left`` sets ``CENTER_X`` to
  0 and ``BASE_X`` to -1.0 pixel millimeters, which puts every valid pixel
  at column -1 of row 0. The bench stops if the point case sets any ray,
  baseline or lens term that this relies on.
* Each output of these cases records whether its landing row was evicted
  when its beat was accepted, and the judging of ``COLOR_LATE`` counts it
  as a new kind, outside to the side on an evicted row.
* After the last step of ``lead_limit``, which leaves the bit set, each
  case is loaded for one frame of 2,560 pixels against the held color
  frame, whose rows 0 to 28 are evicted by then. The load clears the bit,
  and ``expect_late`` then requires a read that must show 0. The run prints
  the count for each side and fails if either is zero.

We ran the reference model once on the two configurations with the point
case's depth (a throw-away script, not kept). It put all 2,293 valid pixels
of ``side_right`` at column 639 of row 3 and all of ``side_left`` at column
-1 of row 0, with no pixel inside, so every expected word is the depth with
``no_color`` set.

Commands
--------

::

    make rev1-sources              # from an empty build/rev1
    signoff run signoff/c2d-rev1.toml --only lock,design,bench -j 2 --out build/signoff-tb

The mutant runs and the runs on 2.0's RTL used Verilator directly
(``--binary --timing``, the bench, ``tb/cells``, ``tb/models`` and the RTL
files of ``eco/c2d-rev1.json``), with the twelve plusargs of
``eco/c2d-rev1.json`` and ``+period_ns=13.333``. Each build took about
9 min on two cores, and each set of twelve runs about 10 s. They ran on
the bench as it stood before one local parameter (``ADDR_BASE_X``) was
moved into address order. That move was the only later change, and the
sign-off run below was made after it.

Results
-------

The sign-off command on the patched RTL passed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 476 s
    figures: bench_throughput_permille=999 bench_latency_cycles=28 bench_cycles=50935
    SIGNOFF PARTIAL c2d-rev1 (not signed off): 3 passed; ...

The twelve runs took 6.2 s together. ``lead_limit`` now ends at cycle
41,447 instead of 35,677 and prints::

    outputs right of the image on evicted row 3, shown not to set COLOR_LATE: 2293
    outputs left of the image on evicted row 0, shown not to set COLOR_LATE: 2293
    outputs shown not to set COLOR_LATE: 0 unconfigured, 64 ENABLE clear, 554 depth 0, 199 Z below 4096, 426 outside, 4586 outside to the side on evicted rows, 0 occluded, 59 colored

The other eleven runs print exactly what they printed before, apart from
the new count (0) in their last summary line. We compared the logs of the
old and new benches line by line on the same RTL (mutant B below, which
differs from 2.1 only for pixels left of the image on evicted rows).

On 2.0's RTL the new bench fails the same six runs as the old one, with
the same first errors (``ahb`` on ID, and ``backpressure``, ``lead_limit``,
``core_reset``, ``fabric_reset`` and ``occlusion`` on a ``COLOR_LATE`` that
should read 1). Its side frames pass there, since 2.0 never sets the bit.

Mutants
-------

Both mutants are in ``c2d_row_cache.sv`` of a scratch copy of
``build/rev1/src/rtl``. Each adds a flag that follows ``l2_check`` through
stages 1 and 2 and lets it set the bit:

::

    l1_outside <= dist_ok && !in_image;                                           // mutant A
    l1_left    <= dist_ok && column_whole[12] && !row_whole[12] && row_whole <= 13'd478;  // mutant B
    assign late_pixel = issue && (l2_check || l2_outside) && evicted;              // l2_left in B

Mutant A sets the bit for any valid pixel outside the image whose landing
row is evicted. Contrary to the weakness as written, the old bench already
catches it. The ``low_depth`` row, built from row 0 of the edges case, has
14 pixels right of the image (columns 639 to 645 of rows 3 and 4), and
those rows are evicted in ``lead_limit``. The top pixels of that row
(rows -1 to -8) cannot trip it in this RTL, because their row number wraps
to 504 or more, which the held color frame never reaches. Mutant B limits
the fault to pixels left of the image on rows inside it. The old bench has
no such pixel on an evicted row, so only mutant B shows the gap.

========== ================================ ====================================
Mutant     Old bench (``eco/tb.patch`` of   New bench
           212f232)
========== ================================ ====================================
none       12 of 12 pass (earlier record)   12 of 12 pass (sign-off command)
A          ``lead_limit`` fails, 3 errors,  ``lead_limit`` fails, 10 errors,
           11 pass                          11 pass. Both side frames fail too
B          12 of 12 pass                    ``lead_limit`` fails, 3 errors,
                                            11 pass
========== ================================ ====================================

First errors of ``lead_limit``::

    A, old and new: ERROR at 466333.700 ns, cycle 34973: AHB: STATUS reads 00000006 after pixels of depth 0, of Z below 4096 and outside the image, COLOR_LATE expected 0
    A, new:         ERROR at 514153.700 ns, cycle 38560: AHB: STATUS reads 00000006 after pixels right of the image on evicted rows, COLOR_LATE expected 0
    B, new:         ERROR at 552613.700 ns, cycle 41444: AHB: STATUS reads 00000006 after pixels left of the image on evicted rows, COLOR_LATE expected 0
                    ERROR at 552653.700 ns, cycle 41447: run did not reach its case: pixels left of the image on evicted rows checked against COLOR_LATE

Four-state runs
---------------

The twelve runs were then made again in the four-state simulator on the
final patch, each with the plusargs of ``eco/c2d-rev1.json``, the RTL files
and the bench's cell and SRAM models. All twelve printed ``BENCH PASS`` on
the patched RTL, with the cycle counts of the sign-off run (``lead_limit``
41,447, ``workload`` 50,935). On mutant B, ``lead_limit`` failed with the
same first error as above and the other eleven passed, and the bench of commit 212f232
passed all twelve on it::

    lead_limit: BENCH FAIL 3 errors
    ERROR at 552613.700 ns, cycle 41444: AHB: STATUS reads 00000006 after pixels left of the image on evicted rows, COLOR_LATE expected 0

Mutant A was not run in the four-state simulator.

What stays weak
---------------

* Each side is checked at one landing point (column 639 of row 3 and
  column -1 of row 0), beside the 14 right-hand pixels of ``low_depth``.
  Pixels far outside, for example past column 1023 where a 10-bit column
  would wrap, are not met on evicted rows.
* Pixels below the image (row 479 and on) are not met on evicted rows,
  and pixels above it only in ``low_depth``.
* Every side row is evicted before the pixel is accepted. A row evicted
  while a side pixel is in flight is not aimed at.
* The expected words of the side cases come from the bench, not from the
  model's files, and the model check above was made once by hand.
* The mutants were run directly, not through the sign-off command.
  Coverage and the sign-off command's own mutants were not run on the new
  bench here. They run in the next whole sign-off.
