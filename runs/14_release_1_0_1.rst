.. ----------------------------------------------------------------------------
.. 14_release_1_0_1.rst : Release 1.0.1, both revisions in one make signoff
.. ----------------------------------------------------------------------------

Run 14: Release 1.0.1
=====================

Run 14 signs off both revisions in one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``dc8dd0a``. Since
Run 13 the Makefile runs every sign-off command with
``YOSYS_MAX_THREADS=1``, so that the Yosys runs that read the RTL inside the
sign-off command use one thread, and ``scripts/reader_probe.py`` measures the
reader's crashes. The RTL, constraints, flow, testbench, sign-off
configuration and record did not change.

1 Reader probe
--------------

In Runs 11, 12 and 13 the sign-off command's RTL reader (Yosys 0.69 with its
SystemVerilog front end) ended the mutants or rtl check of a sign-off with a
segmentation fault or a heap corruption, on RTL that it read without fault
before and after, each time while another sign-off ran beside it. A further
clean ``make signoff`` of the Release 1.0 commit, outside the run records,
passed the base revision and lost the ECO revision's mutants and rtl checks
in the same way.

The probe repeats the two reader scripts that the sign-off command wrote on
this machine, the mutants check's ``mutants/read_slang.ys`` and the rtl
check's ``rtl/read_slang-written/read.ys``, unchanged but for the folder of
their output. Each setting ran 40 times, with the thread count at Yosys's
default and with ``YOSYS_MAX_THREADS=1``, in two rounds: 8 at a time, and
then 12 at a time::

  python3 scripts/reader_probe.py SCRIPT --runs 40 --parallel 8 --threads default --work DIR
  python3 scripts/reader_probe.py SCRIPT --runs 40 --parallel 8 --threads 1 --work DIR

(and the same with ``--parallel 12``). The following table counts the runs
that crashed, and the time of the runs that passed.

===============  ==========  ===============  ===============  ===============  ===============
Reader script    At a time   Default threads  Passing runs     One thread       Passing runs
===============  ==========  ===============  ===============  ===============  ===============
mutants check    8           4 of 40 crashed  12 to 16 s       0 of 40 crashed  13 to 17 s
rtl check        8           2 of 40 crashed  16 to 19 s       0 of 40 crashed  25 to 34 s
mutants check    12          1 of 40 crashed  10 to 14 s       0 of 40 crashed  13 to 15 s
rtl check        12          5 of 40 crashed  22 to 26 s       0 of 40 crashed  25 to 32 s
All                          12 of 160                         0 of 160
===============  ==========  ===============  ===============  ===============  ===============

Every crash was a segmentation fault (signal 11), in a clean-up pass
(``OPT_CLEAN``) after 6 to 12 s. In the first round the default-thread sets
ran beside the end of a flow rebuild (mutants) and beside a sign-off rtl
check (rtl), and the single-threaded sets ran alone; in the second round
both settings ran alone. Before the probe, one sign-off mutants check run by
hand at the default thread count (``signoff run --only mutants``, 2 jobs)
lost its reader the same way, with ``malloc(): unaligned tcache chunk
detected``, and fell back to the second front end, which cannot parse the
package. The summaries and the crashed runs are in
``excerpts/14_reader_probe.txt``.

The single-threaded rtl reader is about a third slower alone (25 to 34 s
against 16 to 26 s), and the mutants reader, whose front end already runs
with ``-j 1``, about a tenth (13 to 17 s against 10 to 16 s). Within a whole sign-off the difference does not show: the
rtl checks of Run 14 took 1,437 and 1,118 s, against 1,164 to 2,054 s in
Run 13.

The setting reaches the sign-off command's Yosys runs. A recipe of the
Makefile sees it (``make --eval`` with a recipe that prints it gave
``YOSYS_MAX_THREADS=1``), and the Yosys processes that the sign-off command
started under ``make bench``, the mutants check's reader and the three reads
of its mutated design, carried ``YOSYS_MAX_THREADS=1`` in their environment,
as read from ``/proc`` every two seconds while they ran. The setting governs
Yosys's own passes, where every crash of the probe came. It does not govern the
SystemVerilog front end: with it, the rtl reader still held 16 threads for
the first 2.5 s or so, while the front end ran (its script gives the front
end no ``-j``), and no run crashed there.

The crash is a fault of the installed tool. The setting avoids its
multi-threaded passes and changes no check, bar or input. A crash with the
setting would still fail its check; none was seen, so ``signoff/pending``
stays empty.

2 Clean ``make signoff``
------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
``dc8dd0a``, with an empty build folder (linked under ``/var/cache``) and an
empty home folder. It rebuilt the base layout from synthesis to the merged
GDS and its views, ran the ECO round and the ECO views, and then the two
sign-offs side by side with 4 jobs each, in 62 minutes in all. The base
layout's final DEF is that of Runs 12 and 13 (sha256 ``a45ec3c8...``), and
the ECO round's DEF too (``78f2a5de...``). The target printed::

  == base revision, build/signoff/logs/base.log
  SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  check_vt_mix: PASS SLVT 5.8% of 81199 standard cells, limit 28%
  check_outline: PASS utilization 56.0% of the frozen core, target 56% +- 1 point
  check_floorplan: all passed
  make base-signoff: sign-off exit 0, own checks exit 0
  == eco revision, build/signoff/logs/eco.log
  SIGNOFF PASS corridor_tm-eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  check_eco: PASS 0.05% touched, largest move 0.000 um, 24 macros and 2
  special nets unchanged
  check_vt_mix: PASS SLVT 5.8% of 81214 standard cells, limit 28%
  check_floorplan: all passed
  make eco-signoff: sign-off exit 0, own checks exit 0
  make signoff: base exit 0, ECO revision exit 0

The summary also prints the lines of the own checks' bad inputs (for
example ``check_vt_mix: FAIL SLVT 40.0% of 10 standard cells``, and the
ECO check on a moved strap, a lost via and a flipped macro), which must fail
and did. Both reports give ``release: true``. The own checks of the base
revision include ``make bench-seeds`` (ten tests with seeds 1 to 3, all 30
runs passed), the scan shift through all eight chains and the unknowns after
reset.

CI (``.ci/run``, which calls ``make test``) ran on another clean clone of
``dc8dd0a`` with an empty home folder, while the release run's flow and
first checks ran beside it, and passed in 19 minutes 9 s (15 to 21 minutes
before the setting). It passed again on a clean clone of the commit that
adds this record and the README's Release 1.0.1 section, beside a bench
run on the same machine, in 20 minutes 24 s; there the mutants check's reader, started by
``.ci/run`` through ``make test``, also carried ``YOSYS_MAX_THREADS=1`` and
ran on one thread.

3 Figures
---------

Every figure of both reports equals the record (``runs/signoff.csv``) and
Run 13: the record check passed in both, and the ``figures`` lines of the
excerpts are the same as Run 13's. The following table gives the main ones.

=================================  ======================  ======================
Figure                             Run 13                  Run 14
=================================  ======================  ======================
Setup, func SS, base               +40.5 ps                +40.5 ps
Hold, FF, base                     +12.5 ps                +12.5 ps
Setup, func SS, ECO at 1176.4 ps   +18.6 ps                +18.6 ps
Hold, FF, ECO                      +14.2 ps                +14.2 ps
ECO cells added, resized, moved    15, 22, 0               15, 22, 0
Port-register skew, core SS        26.9 ps                 26.9 ps
Clock latency, core SS             253.2 ps                253.2 ps
Power, workload at TT              167.4, 171.1 mW         167.4, 171.1 mW
IR drop, worst rail                1.10%, 1.13%            1.10%, 1.13%
Standard cells after synthesis     67,310                  67,310
Placed cells, base and ECO         81,199, 81,214          81,199, 81,214
Lines and branches covered         99.5%, 97.3%            99.5%, 97.3%
Mutants caught, all and control    29 of 30, 17 of 20      29 of 30, 17 of 20
Whole ``make signoff``             72 min, base failed     62 min, both passed
=================================  ======================  ======================

The cell count after synthesis is sign-off's ``synth_cells``, the standard
cells alone. The synthesis log counts 67,334, the same netlist with its 24
SRAM macros; the README, the specification and the integration notes now
give 67,310 with that definition, where they gave 67,334, about 81,800 and
about 67,900 before.

4 Not checked
-------------

The items that sign-off does not judge are those of Run 13: the DRC deck's
90 of 450 windows and the 12 rules that stock blocks also break, the
typical-only views of the macros, on which the macro paths, the macro power
and the drop rest as estimates, and mode ``shift``, which is not searched for
crossings. The probe shows that the crash did not come in 80 single-threaded
runs; it does not show that it cannot come. A sign-off command run outside
make does not get the setting.

The README's layout picture ``images/layout_14_small.png`` was written by
``make layout-picture-small`` (a later commit) from the routed DEF of the
base revision, which is byte-equal to Run 14's; the full picture drawn from
Run 14's own DEF is byte-equal to ``images/layout_13.png``. The report lines
of both sign-offs are in ``excerpts/14_signoff.txt`` and the probe's in
``excerpts/14_reader_probe.txt``.
