Release 1.1: occluded pixels without color
==========================================

Release 1.1 changes one behaviour of the signed-off block. In 1.0 an
occluded pixel whose color rows are resident carries the filtered color at
its landing point, which belongs to the nearer surface that covers it. In 1.1
such a pixel comes out with ``no_color`` set and Y, Cb and Cr zero. The
``occluded`` flag, the depth field and the occlusion store behave as in 1.0,
and ports, registers, latency and throughput do not change. The interface
specification's output-fields table gives the rule.

The database of 1.0 is frozen, so the change is made as an ECO on it. The
RTL, model and testbench of 1.0 stay as they are, and the change to each is
a patch in ``eco/`` that make applies to a copy under ``build/eco1``.

RTL change
----------

The bilinear unit's last stage writes the output word from the registers of
its horizontal stage, where ``horizontal_no_color`` and
``horizontal_occluded`` belong to the same pixel. The change forms

::

    blank = horizontal_no_color | horizontal_occluded

there and uses ``blank`` in place of ``horizontal_no_color`` both for the
``no_color`` bit and for zeroing Y, Cb and Cr. ``out_data[1]`` keeps
``horizontal_occluded``. No register is added or removed, no stage moves,
and the output queue stores the 42-bit word as before.

The occlusion flag reaches the horizontal stage through the same registers
as in 1.0, so the flag that now also clears the color is the one that 1.0
puts on ``out_data[1]`` for the same pixel. The same-column forwarding, the
row clear and the store's write-back are not touched.

Netlist change
--------------

In the routed 1.0 netlist the register ``horizontal_no_color`` drives the 24
gates that zero the three color components, the D pin of ``out_data[0]``,
and the scan input of the next flop of its chain. The edit adds one two-input
OR of ``horizontal_no_color`` and ``horizontal_occluded``, and moves every
functional load of ``horizontal_no_color`` to its output. The scan input
stays on the register's own output, so no chain changes length or order.
The only other net that changes is ``horizontal_occluded``, which gains the
OR's second input.

The script finds these loads in the database by their net and pin names, and
stops if their number or kinds differ from the ones above. It writes no
other logic change.

Layout change
-------------

1.0 has no spare cells, so the ECO uses every layer. It keeps every 1.0 cell
where it is:

1. Read 1.0's final routed database as make rebuilds it.
2. Make the netlist edit.
3. Place the OR in the free row space nearest to the centre of its loads,
   taking out only the filler cells that lie there. The site is legal for
   the padding rules, and no other cell moves.
4. Route the three touched nets again: incremental global routing with their
   old wires removed, then detailed routing and antenna repair.
5. Fill the gaps left beside the new cell.
6. Run the flow's ECO stage after routing on the result, which extracts
   every corner, repairs slew, capacitance, fanout, setup and hold if any
   fail, and times every mode before and after. Then the flow's final steps
   write the database, DEF, netlist and GDS.

Checks
------

* The routed ECO netlist is proved equal to the patched RTL with ``scan_en``
  held low.
* The sign-off configuration ``c2d-eco1`` includes the same locked limits,
  describes the patched RTL, and holds a ``[frozen]`` table with 1.0's final
  layout as its start: ports, pins, pin order, outline, placement and clock
  tree are kept. The filler cells taken out are its only exception.
* The testbench patch adds to the ``occlusion`` run occluded pixels in every
  case of the interface specification where the two flags meet, and checks
  all 42 bits of each output.
* Coverage and mutants of the patched design are held to the same bars as
  1.0.

Spare cells for a metal-only change
-----------------------------------

``doc/integration.rst`` gives what a metal-only ECO on a later release would
need.
