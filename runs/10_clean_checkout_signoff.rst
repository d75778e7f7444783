.. ----------------------------------------------------------------------------
.. 10_clean_checkout_signoff.rst : both revisions signed off from a clean checkout
.. ----------------------------------------------------------------------------

Run 10: both revisions from a clean checkout
============================================

Run 10 is the first run of ``make signoff`` and ``make eco-signoff`` in a
fresh clone of the repository, with an empty build folder, at commit
``2375979``. It rebuilt the layout of Run 09 from synthesis, and the final DEF
came out byte for byte the same (sha256 ``b9183d43...``), so the layout
figures of Run 09 hold for it. Two changes stood between the runs. The
testbench gained the bank-zero release and a full store under an 80% RLC
load, aimed at the surviving control mutants of Run 09. The ECO revision at
850 MHz got its round script, its SDC and its sign-off configuration.

The ECO round read the routed base with its own extraction at the
revision's period of 1176.4 ps and found setup at +89.3 ps and hold at
+10.4 ps. Both margins of 5 ps were met, so the round changed no cell, and
the revision's layout equals the base. The base had been placed with the
margin that the specification asks for, and it met 850 MHz as routed.

The following table gives the sign-off figures of both runs. Both ran with
four jobs, side by side, in 52 and 49 minutes.

==============================  ====================  ====================
Figure                          Base, 815 MHz         ECO, 850 MHz
==============================  ====================  ====================
Setup at SS, func               +142.6 ps             +92.1 ps
Hold at FF                      +14.3 ps              +14.3 ps
Port-register skew, clk_core    33.9 ps               33.9 ps
Static drop, VSS                1.10%                 1.13%
Power, workload at TT           166.9 mW              170.6 mW
Cells changed by the ECO        none                  0 (check_eco 0.00%)
Mutants, all and control        28 of 30, 15 of 20    28 of 30, 15 of 20
==============================  ====================  ====================

The control draw now catches 15 of 20 (75%, bar 70%). The pending row that
held it open was left in the checkout, and sign-off failed the base run on
that row alone, since nothing failed under it::

  SIGNOFF FAIL corridor_tm (not signed off): 28 passed; failed: mutants;
  not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed after this run. The ECO run failed only its record
check, because ``runs/signoff.csv`` had no row for the revision yet::

  SIGNOFF FAIL corridor_tm-eco (not signed off): 29 passed; failed: record;
  not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts, and each failed on its bad
input. The console lines of both runs are kept in
``excerpts/10_signoff.txt``.

The following items were not judged. The DRC deck ran on 90 of the die's 450
windows, and 99,021 markers in 12 rules that stock blocks also break were not
judged. Paths through the macros, their power and the drop figures are
estimates, because the macros have typical views only. Mode ``shift`` was not
searched for crossings. The ECO run noted that the design description names
the base's functional SDC for the flow, while its mode reads the revision's
SDC, which sets the period and then reads the same file.

Run 10 was not recorded with ``--record``. The RTL change that followed it
(Run 11) moved the figures, and the record was written from that run.
