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

This note describes release 1.1 as built at its release commit 4a400ed.
Release 2.0 carries the change in its RTL, model and testbench, so ``eco/``
and the ``c2d-eco1`` sign-off configuration stay at that commit, and
``make release-1.1`` rebuilds and signs off 1.1 from there. The make
targets named below are those of that commit.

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

In the routed 1.0 netlist the register ``horizontal_no_color`` (an
``sdfxtp_4``) drives 24 gates that zero the three color components, the D
pin of ``out_data[0]``, and the scan input of ``select_depth[7]``, the next
flop of its chain. ``out_data`` here is the bilinear unit's output register,
which feeds the output queue, not the port register. The edit adds one
``or2_4`` of ``horizontal_no_color`` and ``horizontal_occluded``, whose
drive matches the register's, and moves the 25 functional loads to its
output. The scan input stays on the register's own output, so no chain
changes length or order. The only other net that changes is
``horizontal_occluded``, which gains the gate's second input.

The script finds these loads in the database by their net and pin names, and
stops unless it finds exactly 25 functional loads, one of them that D pin,
and one scan input. It writes no other logic change.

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

Targets
-------

The change adds one cell and changes the pins of three nets, the two flag
nets and the gate's output. The sign-off configuration holds these as goals,
with no cell moved or resized. Filler cells are not counted by the frozen
check, so the filler that the gate replaces, and the narrower one placed in
the gap beside it, need no exception.

=================== ====== ====================================================
Goal                Bound  Derivation
=================== ====== ====================================================
``cells_added``     1      the OR gate
``nets_rerouted``   3      ``horizontal_no_color``, ``horizontal_occluded``,
                           ``blank``
``cells_moved``     0      every 1.0 cell stays where it is
``cells_resized``   0      the ECO stage repairs nothing
=================== ====== ====================================================

Checks
------

* The routed ECO netlist is proved equal to the patched RTL with ``scan_en``
  held low and the scan outputs left out, as 1.0's is
  (``make eco1-equivalence``).
* The sign-off configuration ``c2d-eco1`` includes the same locked limits,
  describes the patched RTL, and holds a ``[frozen]`` table with 1.0's final
  layout as its start. Ports, pins, pin order, outline, placement and clock
  tree are kept.
* The project's own checks run on the ECO's routed layout and patched RTL
  (``make eco1-checks``): the scan shift through all eight chains, the
  four-state run, the clock tree, the routed rules and the utilization.
* The testbench patch extends the ``occlusion`` run with occluded pixels in
  every case of the interface specification where the two flags meet, and
  checks all 42 bits of each output.
* Coverage and mutants of the patched design are held to the same bars as
  1.0.
* The worst setup path through the gate at ss and the worst hold path at ff
  are reported from the ECO stage's extraction (``make eco1-through``).

Spare cells for a metal-only change
-----------------------------------

``doc/integration.rst`` gives what a metal-only ECO on a later release would
need.
