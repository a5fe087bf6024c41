CI in three streams
===================

From commit 1cd81a9, ``make ci`` runs three independent streams side by
side (``make -j 3`` with each stream's output kept together): the sign-off
command's lock, design, bench, coverage and mutant checks at ``-j 8``; the
lockstep run against 2.1-90's RTL with the mends; and synthesis, placement,
the equivalence of the placed netlist, the early sign-off check, the
floorplan check and its self-test, at ``THREADS`` = 4 as before.

``.ci/run`` ran on a fresh clone of 1cd81a9, with an empty home folder and
only the tool paths in the environment, alone on the machine. It gave
``ci: 9 passed, 0 failed`` with exit status 0 in 18.5 min (18:28 wall,
37:32 of user time), against 35.5 min with the steps in a row on c1011db
(``runs/make-signoff-90lp-b.rst``).

The sign-off stream set the time: bench 505 s, coverage 507 s and mutants
1,105 s from its start, with the same three survivors as before. The
layout stream ended in about 4 min, and the lockstep run passed 12 of 12
runs against afbc471 with ``checks/mends.patch``.
