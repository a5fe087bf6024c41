Testbench of release 2.1 and its cross-runs
===========================================

The 2.1 testbench is ``eco/tb.patch`` on 2.0's ``tb/``, written from the
interface specification and not from the RTL patch. It needs no change of
the reference model or the cases, since 2.1's output words are 2.0's. The
bench works out ``COLOR_LATE`` from what it already tracks: each output's
class, the edges of each accept and handshake, and when each evicting
color word was accepted. Every STATUS read is judged on bit 2 against that
model with the synchronizer's delays of the specification, and a read
expects 1, 0, or either value where the specification allows either. The
twelve runs stay as they are, and six of them gained cases
(``tb/README.rst`` of the patched bench, "Late color").

Runs on the patched RTL
-----------------------

``signoff run signoff/c2d-rev1.toml --only lock,design,bench`` on the patches
of commit 0e7e152: lock, design (14 items) and bench (16 items) passed, 28
cycles of latency and 0.999 pixels per cycle over the workload, as in 2.0.
Run directly in the simulator, each run took 0.35 to 3.1 s, and all twelve
also passed in the four-state simulator.

========================= ================= ===================================
Run                       STATUS reads of   What bit 2 is held to
                          bit 2 (1/0/either)
========================= ================= ===================================
``lead_limit``            7 / 5 / 0         set by 111 late pixels, unchanged
                                            by writes to STATUS, kept with a
                                            commit pending, cleared by the load,
                                            clear after frames with ENABLE clear
                                            and with d = 0, Z below 4096 and
                                            pixels outside, all on evicted rows
``core_reset``            2 / 27 / 2        set before the reset in mid-traffic,
                                            0 in the first read after ``rst_n``
                                            rises, clear after unconfigured
                                            pixels on evicted rows
``fabric_reset``          7 / 45 / 0        kept through two fabric resets in
                                            mid-traffic, 0x0 in the first read
                                            after the second and 0x6 in the next
``occlusion``             2 / 4 / 0         clear over 3,039 occluded pixels with
                                            both rows resident, set after the
                                            evicted rerun, cleared by a load
``backpressure``          1 / 0 / 0         set by 39 late pixels
``random``, ``workload``, 0 / 1 to 26 / 0   clear
``frames``, ``commit``,
``edges``, ``ahb``,
``same_edge``
========================= ================= ===================================

Every run also checks ``ID`` as 0xC2D00213 where it read 0xC2D00203.

Cross-runs
----------

Both were run in the simulator directly, with the sign-off command's
build options, and not through the sign-off command.

The 2.0 testbench on the patched RTL failed 4 runs (``ahb``, ``core_reset``,
``fabric_reset``, ``occlusion``) and passed the other 8. First errors::

    ahb:          AHB: ID reads c2d00213 at reset, expected c2d00203. metal revision [7:4] is 1, expected 0.
    core_reset:   AHB: ID reads c2d00213 after a core reset, expected c2d00203. metal revision [7:4] is 1, expected 0.
    fabric_reset: AHB: ID reads c2d00213 after a fabric reset, expected c2d00203. metal revision [7:4] is 1, expected 0.
    occlusion:    STATUS reads 00000006, expected 00000002

The 2.1 testbench on 2.0's RTL failed 6 runs (``ahb``, ``backpressure``,
``lead_limit``, ``core_reset``, ``fabric_reset``, ``occlusion``) and passed
the other 6. First errors::

    ahb:          AHB: ID reads c2d00203 at reset, expected c2d00213. metal revision [7:4] is 0, expected 1.
    backpressure: AHB: STATUS reads 00000002, COLOR_LATE expected 1
    core_reset:   AHB: STATUS reads 00000002 before a core reset, COLOR_LATE expected 1
    fabric_reset: AHB: STATUS reads 00000003, COLOR_LATE expected 1
    lead_limit:   AHB: STATUS reads 00000002 after pixels with a row evicted, COLOR_LATE expected 1
    occlusion:    AHB: STATUS reads 00000002, COLOR_LATE expected 1

On 2.0's RTL the reads in the first cycle after each reset pass, so the
bench's expectations for bits 0 and 1 there are 2.0's behaviour.

Weaknesses
----------

* The one case where either value is allowed, an occluded pixel near
  eviction, did not occur with these seeds.
* A set is taken as certain from the late pixel's handshake, not from the
  issue edge 6 edges earlier, so reads within two fabric cycles of such an
  output accept either value.
* Pixels outside the image to the side, on rows inside the image, meet
  evicted rows only in the ``low_depth`` frame, whose 14 such pixels all lie
  right of the image (columns 639 to 645). A fault confined to pixels left
  of the image would not be caught. ``runs/bench-rev1-side.rst`` adds a
  frame on each side.
* A set and a load on one core edge cannot be reached, since the load waits
  for an empty issue point.
* The frame with d = 0 and Z below 4096 is built by the bench in memory
  from row 0 of the ``edges`` case, not written to ``tests/cases``.
