First synthesis
===============

The first synthesis of the whole design, at ``RADIAL_TERMS`` = 2, with the
flow's constraints (``constraints/c2d.sdc``) at the slow corner (ss, 100 C,
1.60 V). The checkout was commit 8992264 with the rest of the RTL not yet
committed.

The RTL could not be synthesized as it stands. Both SRAM wrappers set the
kit model's ``VERBOSE`` parameter on the macro instance, and a Liberty cell
has no parameters::

    ERROR: [SV-001] rtl/c2d_sram_512x32.sv:16: 'sky130_sram_2kbyte_1rw1r_32x512_8' has no parameter 'VERBOSE' that can be set
    ERROR: [SV-001] rtl/c2d_sram_1024x8.sv:16: 'sky130_sram_1kbyte_1rw1r_8x1024_8' has no parameter 'VERBOSE' that can be set

``make rtl-lint`` stops at the same place (LINT-001). The figures below come
from a run on copies of the two wrappers without the override, which changes
no logic. The wrappers must drop it, and the simulation then needs SRAM
models of its own that print nothing.

Cells by unit
-------------

Cells exclude the ten SRAMs, which are counted by the unit that holds them.
Area is standard-cell area only.

========================== ======= ====== ========= ======== ======
Unit                       Budget  Cells  Flops     Area um2 SRAMs
========================== ======= ====== ========= ======== ======
top glue and reset sync            486    2         3,620
register file (u_regs)     3,700   583    520       13,652
commit crossing, shadows           523    492       12,531
ray generator              1,500   1,456  242       13,980
projection and perspective 9,000   7,156  970       68,721
reciprocal                 4,300   1,237  141       11,016
distortion                 11,500  6,425  854       61,782
row cache control          2,000   1,123  467       13,827   8
bilinear                   3,000   1,799  268       18,126
occlusion                  800     398    66        3,503    2
output queue               2,200   659    359       9,575
total                      38,000  21,845 4,381     230,332  10
========================== ======= ====== ========= ======== ======

Logic is optimised across unit borders, so a few gates at a border may be
counted on the other side. The register file's budget covers both of the
first two rows.

The design is 57% of the planned cell count and 55% of the planned cell
area (0.42 mm2). The distortion and reciprocal units account for most of the
difference. Scan replacement will add area to every flop, so the floorplan
should be sized from the scan netlist, not from these figures.

Timing
------

Synthesis aimed at a late derate of 1.10, 5% over the sign-off derate, to
leave room for the scan multiplexers. By its estimate of the layout the clock
of 13.333 ns is met with 0.07 ns to spare. It counted 21,855 cells, 4,381
of them registers, and its latest path runs from
``u_distort/g_horner[0].g_term.poly_q[16]`` to
``u_distort/g_horner[1].part_low[31]``.

The synthesis trades spare time for area, so the thin margin is expected and
says nothing about closure. Its own timing with ideal clocks and wires by
fan-out alone, before any repair, reads -2.45 ns worst and -463 ns total.
Paths into and out of the SRAMs rest on their typical-only view and are
estimates.

Checks
------

* Equivalence of the netlist with the RTL (same wrapper copies): proved
  in 20 s, with ``scan_en`` held low, ``scan_out`` left out and glitches on
  clocks and resets not looked for. The reference has an x
  (``rtl/c2d_out.sv`` line 98 reads past the end of a 7-entry array), so the
  job let an x in the reference stand for any value.
* Sign-off ``--early`` on the netlist: PARTIAL, with lock, sdc, constrained
  and exceptions passing in all three modes (12 exceptions, none without a
  reason, none unmatched, no blanket).
* Sign-off crossings and structure on the netlist: crossings passed (commit
  request, acknowledge and valid synchronizers, 483 qualified configuration
  bits, reset in func mode). Structure failed only on the constant
  ``scan_out`` and unread ``scan_in`` of the unstitched netlist, and on the
  ignored ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, which are now
  listed under ``[[allow]]``.

Three radial terms
------------------

After this run ``RADIAL_TERMS`` was set to 3. The same synthesis of commit
00a0782, again with the two wrapper copies, gave 23,140 cells (4,650 flops,
244,540 um2). The distortion unit grew to 7,713 cells and the shadow set
gained the third coefficient; the estimate met the clock with 0.21 ns to
spare. Equivalence and the early sign-off run
passed on that netlist as above. The table keeps it as ``synth-terms3``.

Not checked: hold (synthesis does not time it), anything after placement, and
the RTL as committed, which synthesis refuses until the wrappers change.
