Run records
===========

We keep one table of every run that reached a stage worth comparing, and a
short record of each run that decided something, failed runs included.
Logs, databases and reports stay in ``build/`` and are never committed, so
the record carries the lines that matter.

The table
---------

``runs/table.csv`` has one row per run, appended in order:

=============== ==============================================================
Column          Content
=============== ==============================================================
run             name of the run, also the name of its record if it has one
commit          short hash of the checkout that was run
radial_terms    ``RADIAL_TERMS`` of the build
stage           last stage reached: synth, floorplan, place, cts, route,
                eco, signoff
wns_ns          worst setup slack over all modes and corners
tns_ns          total negative setup slack
hold_ns         worst hold slack
overflow        global route overflow, in tracks
drc             detailed route DRC count
area_um2        standard-cell area, macros excluded
=============== ==============================================================

A figure that the run did not reach is left empty, never zero. Figures that
rest on the typical-only SRAM view are marked as estimates in the record.

``runs/signoff.csv`` is separate. It is written by the sign-off command with
``--record`` after a change that moves the main figures, and then committed.
CI cannot write it.

Records
-------

A run that decided something gets ``runs/NAME.rst``, where ``NAME`` is its
name in the table. The record is short:

* what was run, on which commit, and with which settings changed
* the failing paths or the sign-off report's lines, quoted
* the diagnosis and the fix that followed
* a before-and-after table of the figures that moved
* what failed or was left unchecked

The first synthesis record also gives the cell and flop count per unit,
against the budget in ``doc/spec.rst``.

The layout picture that the README shows is ``runs/layout.png``, taken from
the latest routed layout, release 2.1-90LP-B's (``make route-picture``).
``runs/spares.png`` shows that layout's spare modules and revision tie
cells (``make spares-picture``). ``runs/eco1-gate.png`` shows release
1.1's ECO gate with its wires, and ``runs/rev1-change.png`` the metal that
release 2.1 adds and removes on 2.0's layout (``make rev1-picture`` at
2.1's release commit).

``runs/signoff.csv`` also keeps the ``c2d-rev1`` rows of release 2.1, which
2.1's release commit signs off beside ``c2d``. The ``eco-rev1`` row of the table takes the
ECO's own extraction at the three corners (``make rev1-timing``).

``runs/signoff.csv`` keeps the ``c2d-eco1`` rows of release 1.1's record.
That configuration stays at 1.1's release commit, and ``make release-1.1``
judges it there against its own copy of the file.

Release 1.1's rows take the ECO stage's own extraction for ``eco1`` and
sign-off's for the others. The ``spares-*`` rows of release 2.0 take the
ECO stage's own extraction and have no area, since they were only read at
that stage. Their overflow is left empty, because the ECO's
incremental global route reports none for the block as a whole.

The ``c2d-90`` rows belong to release 2.1-90. Main signs off only
``c2d-90lp``, and ``make release-2.1-90`` judges ``c2d-90`` at afbc471
against that commit's own copy of the file.
