.. ----------------------------------------------------------------------------
.. 12_both_revisions_signed_off.rst : both revisions signed off, record checked
.. ----------------------------------------------------------------------------

Run 12: both revisions signed off from a clean checkout
=======================================================

Run 12 repeats the sign-off of both revisions of Run 11 from fresh clones,
without ``--record``, so that the record check compares every main figure
with ``runs/signoff.csv``. Nothing else ran on the machine. The layout was
rebuilt from synthesis, and the final DEF was the same as that of Run 11
(sha256 ``a45ec3c8...``), as was the ECO round's result. Between the runs
only the views stage (now shared by both revisions), the record file and
documents had changed.

The ECO revision, at commit ``5c9bc30``, passed every check::

  SIGNOFF PASS corridor_tm-eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

Its figures equal those of Run 11: setup +18.6 ps at SS on the 1176.4 ps
clock, hold +14.2 ps at FF, 15 cells added and 22 resized against the
routed base, with ports, logic, clock tree, placement, pins and outline
unchanged. The project's ECO, Vt-mix and floorplan checks passed on its DEF
(0.05% of the cells touched, none moved, SLVT 5.8%).

The base revision's run at the same commit failed in its mutants check,
whose RTL reader stopped with a heap error of the C library
(``free(): unaligned chunk detected in tcache 2``) during its first clean-up
pass. Every other check passed, the record check included. The reader's
command, repeated three times by hand on the same files, finished in 12 to
14 s each time. Together with the segmentation fault of the rtl check in
Run 11, the sign-off command's RTL reader has now crashed in two of six
whole runs, each time on RTL that it read without fault before and after.
The base revision was therefore run again alone from a fresh clone at commit
``d8a27ca``, which differs from ``5c9bc30`` only in documents. Its layout was
again the same, and it passed every check in 57 minutes::

  SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

with the figures of Run 11 (setup +40.5 ps at SS, hold +12.5 ps at FF, 28 of
30 and 15 of 20 mutants caught), and the project's own checks passed on its
layout, each failing on its bad input.

The report lines of the runs are kept in ``excerpts/12_signoff.txt``, taken
from their reports by ``scripts/signoff_excerpt.py``. The items that were not
judged are those of Run 11: the DRC deck's 90 of 450 windows and its 12 rules
that stock blocks also break, the typical-only views of the macros, and mode
``shift``, which was not searched for crossings.
