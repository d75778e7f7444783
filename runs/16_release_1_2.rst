.. ----------------------------------------------------------------------------
.. 16_release_1_2.rst : Release 1.2, the low-power revision
.. ----------------------------------------------------------------------------

Run 16: Release 1.2
===================

Run 16 builds a fourth revision, the low-power revision ``corridor_tm-lp``,
and signs off all four revisions in one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout. The revision has the remap
revision's function and gates each of the 32 macro clock pins by its own
port's enable (Corridor-TM Specification, section 12.4). It is a new
implementation from the RTL at 850 MHz on the released outline, pins, macro
places and power grid. The base, ECO and remap revisions are unchanged.

1 The change
------------

In the released revisions every macro clock pin runs in every cycle, and
the wrappers stop only the macros' enable pins. Run 15's power report gave
the remap revision's macros 76.5 mW of Liberty power, almost all of it the
clock pins' 2.69 pJ a cycle, although a bank is enabled in about 11% of the
cycles and a table port in 1% to 65%. The revision's sources are the remap
revision's with two wrappers changed, ``lp/rtl/desc_bank_ram.sv`` and
``lp/rtl/bearer_table_ram.sv``. Each macro clock pin gets a ``clock_gate`` of
its own, enabled by the port's access before the ``test_mode`` qualifier,
with its test enable on ``test_mode``. The other 21 source files are the
remap revision's, as ``lp/lp.mk`` lists them. The whole difference from the
remap revision's RTL, comments included, is the following.

.. code-block:: diff

   --- remap/desc_bank_ram.sv
   +++ lp/desc_bank_ram.sv
   @@ -1,7 +1,14 @@
    // ----------------------------------------------------------------------------
   -// desc_bank_ram.sv : wrapper of one descriptor bank macro
   +// desc_bank_ram.sv : wrapper of one descriptor bank macro, low-power revision
    // ----------------------------------------------------------------------------

   +// The low-power revision's copy of the wrapper. The bank's clock pin is fed
   +// through a clock gate of its own, which passes a clock edge only in a cycle
   +// in which the bank is accessed, so that the macro's clock-pin energy is
   +// spent only on accesses. The macro's enable pins are driven as in the
   +// released wrapper, and a cycle with a stopped clock leaves the macro as a
   +// cycle with ce_in low does: no write, read data held.
   +
    module desc_bank_ram (
      input  logic        clk,
      input  logic        test_mode,
   @@ -15,12 +22,24 @@
      // Macro held idle in test mode
      logic macro_enable;
      logic macro_write;
   +  logic macro_clk;

      assign macro_enable = enable & ~test_mode;
      assign macro_write  = write & enable & ~test_mode;

   +  // The gate opens on the port's access enable, taken ahead of the test-mode
   +  // qualifier so that its enable path is no deeper than the macro's ce_in.
   +  // In test mode the gate is enabled, as every clock gate of the block is,
   +  // and the macro is held idle by its enables.
   +  clock_gate u_clock_gate (
   +    .clk       (clk),
   +    .enable    (enable),
   +    .test_mode (test_mode),
   +    .gated_clk (macro_clk)
   +  );
   +
      fakeram_256x64 u_macro (
   -    .clk     (clk),
   +    .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (address),
   --- remap/bearer_table_ram.sv
   +++ lp/bearer_table_ram.sv
   @@ -1,7 +1,14 @@
    // ----------------------------------------------------------------------------
   -// bearer_table_ram.sv : wrapper of one 128x64 bearer table macro
   +// bearer_table_ram.sv : wrapper of one 128x64 bearer table macro, low-power
   +// revision
    // ----------------------------------------------------------------------------

   +// The low-power revision's copy of the wrapper. The read clock and the write
   +// clock each pass through a clock gate of their own, opened by that port's
   +// enable, so that each port's clock-pin energy is spent only on its own
   +// accesses. The enable pins are driven as in the released wrapper, and a
   +// cycle with a stopped read clock holds the read data.
   +
    module bearer_table_ram (
      input  logic        clk,
      input  logic        test_mode,
   @@ -14,10 +21,29 @@
      input  logic [63:0] write_mask
    );

   -  // Enables held off in test mode so that scan shift never disturbs the rows
   +  logic read_clk;
   +  logic write_clk;
   +
   +  // In test mode both gates are enabled, as every clock gate of the block
   +  // is, and the enables hold both ports idle so that scan shift never
   +  // disturbs the rows.
   +  clock_gate u_read_gate (
   +    .clk       (clk),
   +    .enable    (read_enable),
   +    .test_mode (test_mode),
   +    .gated_clk (read_clk)
   +  );
   +
   +  clock_gate u_write_gate (
   +    .clk       (clk),
   +    .enable    (write_enable),
   +    .test_mode (test_mode),
   +    .gated_clk (write_clk)
   +  );
   +
      fakeregfile_128x64 u_macro (
   -    .rclk      (clk),
   -    .wclk      (clk),
   +    .rclk      (read_clk),
   +    .wclk      (write_clk),
        .ren_in    (read_enable & ~test_mode),
        .wen_in    (write_enable & ~test_mode),
        .raddr_in  (read_address),

2 The layout
------------

``make lp`` runs the base revision's stages in ``build/lp/flow``: synthesis
with ``tools/synth.tcl`` at 1176.4 ps (67,663 standard cells, against 68,104
for the remap revision's synthesis at 1226.9 ps), floorplan, scan, placement,
clock tree, routing and the merged GDS. The floorplan takes every signal pin's
layer, shape and place from the base floorplan, since the pin placer's result
follows the netlist and a first trial moved 252 of the 278 pins. The clock-tree
stage takes each gate's clock pin off the tree before it is built, swaps the
gate to ``ICGx5_ASAP7_75t_SL``, places it beside its macro pin, and feeds the
gates of each macro through one buffer from the tree net that brings the
macro's clock pins nearest the registers' mean arrival. The trials that led
there are given in the following table, each routed, with the macro clock
pins' arrival against the registers' mean at SS from ``flow/macro_clocks.tcl``
on extracted wires.

============================================  ====================  ==================================
Trial                                         Macro pins against    Result and decision
                                              the registers (SS)
============================================  ====================  ==================================
``ICGx3_ASAP7_75t_L``, fed one tree level     -12 to +98 ps,        gate 66 ps, the higher feed's
above the released feed                       mean +59 ps           wire took back most of the level
same, pins copied from the base               (not measured)        frame check passes; first
                                                                    sign-off trial failed slew on
                                                                    ``test_mode``
``ICGx5_ASAP7_75t_SL``, feed chosen among     -10 to +58 ps,        gate 45 ps; levels too coarse
1 to 4 levels above the leaf                  mean +14 ps
same, ``test_mode`` repaired                  -69 to +80 ps         higher nets slowed the buffer
                                                                    inputs to 344 ps, over the
                                                                    320 ps limit
same, slew bound of 150 ps and the 24         -69 to +29 ps,        kept; 124 ps at the slowest
nearest tree nets as candidates               mean -13 ps           buffer input
============================================  ====================  ==================================

The ``test_mode`` net reaches the 32 gates along the macro band, and the
functional constraints hold it constant, so the flow's electrical repair did
not see it: the first sign-off trial failed the slew limit on five of its pins
(388 ps at the worst gate's SE pin, limit 320 ps). The clock-tree and
routing stages now lift the case analysis on ``test_mode`` for their
electrical repair where the macro clocks are gated, as they already did on
``scan_en``. The released stages take the same path as before, and the base,
ECO and remap DEFs stayed byte-equal after every change of the scripts.

The new synthesis spreads its 15,602 core flops over the seven core chains as
2,228 to 2,229 flops each, against 2,224 in the released base. A few macros
are clocked early, down to 69 ps before the registers' mean at
SS, where no candidate net lay nearer. That gives the paths out of those
macros more time and the paths into them less. Both are in the sign-off's
slack, and the worst path to a gate's enable has 119.5 ps of setup slack at
SS (section 4).

3 Before and after
------------------

The following table sets the remap revision (Run 15) against the low-power
revision. Timing, power, drop, cells and wire length are sign-off's, from
Run 16's reports. The macros' Liberty power is the sum of the 24 macros in
the power check's instance table, and the added part is sign-off's fixed
figure of the limits. SLVT share is the Vt-mix check's, clock gates are
counted in the routed DEF, and the macro clock arrivals are
``make lp-macro-clocks``'s, on extracted wires.

========================================  ==========================  ==========================
Figure                                    Remap revision (Run 15)     Low-power revision
========================================  ==========================  ==========================
Power, workload at TT                     171.2 mW                    114.2 mW
Macros, Liberty (banks, tables)           76.5 mW (38.8, 37.7)        20.1 mW (6.2, 13.9)
Macros, added by sign-off                 76.0 mW                     76.0 mW
Standard cells, clock                     8.1 mW                      7.5 mW
Standard cells, sequential                5.0 mW                      5.0 mW
Standard cells, combinational             5.6 mW                      5.6 mW
Setup, func, SS                           +49.3 ps                    +68.9 ps
Hold, worst corner (FF)                   +13.8 ps                    +15.1 ps
Static drop, worst rail                   1.13%                       0.74%
SLVT share                                6.3% of 82,226 cells        5.1% of 82,423 cells
Standard cells, synthesis                 68,104                      67,663
Standard cells, placed                    82,226                      82,423
Clock gates                               2,375                       2,405, 32 of them on
                                                                      macro clock pins
Clock insertion, core registers, SS       253.3 ps                    267.9 ps
Clock skew, core, sign-off                38.3 ps                     63.8 ps
Port-register skew, core                  26.3 ps                     37.5 ps
Macro clock pins against the registers'   -2.3 to +31.9 ps            -68.8 to +29.1 ps
mean, SS                                  (mean +17.9)                (mean -12.7)
Same, FF                                  +1.6 to +30.7 ps            -28.7 to +28.6 ps
Macro clock gate delay, SS and FF         none                        43.4 to 45.2 ps,
                                                                      24.2 to 25.6 ps
Wire length                               900,696 um                  893,552 um
========================================  ==========================  ==========================

The macros' Liberty power falls from 76.5 to 20.1 mW: the banks' from 38.8
to 6.2 mW and the tables' from 37.7 to 13.9 mW. The rest is leakage (3.1 mW
of the 24 macros) and the clock pins of the busier table ports. The 32 gates
take 0.11 mW, and the 24 macro buffers 0.18 mW against 0.48 mW in the remap
revision, where they drove the macro pins themselves, so the standard cells'
clock power falls by 0.6 mW.

4 Paths and power
-----------------

The worst setup path of the revision at SS, the worst hold path at FF and the
worst path to a macro clock gate's enable are in
``excerpts/16_lp_paths.txt``, and the power check's items with the macro
split in ``excerpts/16_lp_power.txt``. The enable paths were read before the
feed was chosen: the tightest start at the stage-0 bearer register and run
through the bearer's parity and the table's read select into the
``head_table`` read gate, or from a ``head_table`` word through the bank
decode into a bank gate, as specification 12.4.2 expects. With the gate's
setup of about 40 ps and the gate before the macro pin by about 45 ps, they
keep over 100 ps of slack, so neither a superset enable formed a cycle
earlier nor useful skew was needed.

The sign-off's worst setup path at SS runs from the dequeue stage-3 length
register to the ``deficit_table``'s write data, a path into one of the macros
that are clocked early (+68.9 ps). The worst hold path at FF runs between two
posted-write slot registers (+15.7 ps in the timing report, +15.1 ps as the
check's figure), and no macro pin is among the worst. The gates' enables keep
over 100 ps of setup slack at SS and of hold slack at FF::

  u_tables.u_head_table0.u_read_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL) 1295.7 1176.2  119.5 (MET)
  u_store.gen_bank[12].u_bank.u_clock_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL) 1292.7 1171.9  120.7 (MET)
  u_store.gen_bank[0].u_bank.u_clock_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)  167.3  283.3  115.9 (MET)

The power check gives 114.2 mW on ``test=workload`` at TT, with every pin's
activity annotated from the run (100% of 382,303 pins), so the gated clock
nets carry the workload's own edges.

5 Sign-off of the four revisions
--------------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``e65cdb5``, with its build folder empty and an empty home folder, and took
150 minutes: the base and then the low-power revision beside the ECO and
then the remap revision. It rebuilt every layout: the base's final DEF (sha256
``a45ec3c8...``), the ECO round's (``78f2a5de...``) and the remap revision's
(``90039a13...``) are byte-equal to Run 15's, and the low-power revision's
(``a02c3df5...``) equals that of its recorded run. The verdicts and own
checks were as follows (``excerpts/16_signoff.txt``, and the reports' main
items in ``excerpts/16_signoff_reports.txt``). The base revision's log also
holds the FAIL lines that ``make checks`` expects from each own check's bad
input; they are left out here::

  SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check_vt_mix: PASS SLVT 5.8% of 81199 standard cells, limit 28%
  check_outline: PASS utilization 56.0% of the frozen core, target 56% +- 1 point
  x_after_reset: PASS no unknown control output after reset, 443 samples, 3 descriptors
  scan_shift: PASS 8 chains shifted, lengths 2224 2224 2224 2224 2224 2224 2224 93
  check_floorplan: all passed
  SIGNOFF PASS corridor_tm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check_eco: PASS 0.05% touched, largest move 0.000 um, 24 macros and 2 special nets unchanged
  check_vt_mix: PASS SLVT 5.8% of 81214 standard cells, limit 28%
  check_floorplan: all passed
  SIGNOFF PASS corridor_tm-remap: 31 passed; not applicable: antenna, rebuilt, levels
  check_eco: PASS 2.60% touched, largest move 0.000 um, 24 macros and 2 special nets unchanged
  check_vt_mix: PASS SLVT 6.3% of 82226 standard cells, limit 28%
  scan_shift: PASS 8 chains shifted, lengths 2224 2224 2224 2258 2224 2224 2224 93
  check_floorplan: all passed
  x_after_reset: PASS no unknown control output after reset, 443 samples, 3 descriptors
  SIGNOFF PASS corridor_tm-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_vt_mix: PASS SLVT 5.1% of 82423 standard cells, limit 28%
  scan_shift: PASS 8 chains shifted, lengths 2228 2229 2229 2229 2229 2229 2229 93
  check_floorplan: all passed
  check_frame: PASS die area, 24 macros, 278 pins, VDD and VSS wiring (54624 and 56137 shapes); LEF size, class and 278 pins of corridor_tm equal to the reference
  check_frame: PASS die area, 24 macros, 278 pins, VDD and VSS wiring (54624 and 56137 shapes); LEF size, class and 278 pins of corridor_tm equal to the reference
  x_after_reset: PASS no unknown control output after reset, 443 samples, 3 descriptors
  make signoff: base exit 0, ECO revision exit 0, remap revision exit 0, low-power revision exit 0

The picture ``images/layout_lp_16.png`` shows the routed low-power revision,
drawn by ``make lp-picture`` from its final DEF (sha256 ``a02c3df5...``, the
DEF that Run 16 rebuilt) and reduced to 32 colours. The macro band and the
pins are those of the released revisions; the 32 gates and their buffers
stand in the rows beside the macros' clock pins and are too small to show.

.. image:: images/layout_lp_16.png

6 Failed or unchecked
---------------------

- The record run of the revision (``signoff run --record`` on the routed
  trial that ``make lp`` rebuilds) failed its mutants check: in the netlist
  that Yosys wrote of the design for that run, the simulator evaluated a
  gated macro clock after the registers had taken their new values, and
  every bench run failed with no mutant on. An earlier netlist of the same RTL
  passed. The configuration now keeps ``clock_gate`` as written in the
  mutants check (``[[mutants.keep]]``), as the bench runs it.
- Two of the revision's surviving mutants hold a macro clock gate's enable or
  test enable at 1. They add clock edges, and power, but change no port, so
  no bench of the block can catch them. ``make lp-gate-unit`` catches both
  outside sign-off's count.
- The three faults of the remap scheduler's lines pass every run of the
  locked top-level bench. The scheduler unit bench catches two and the new
  re-grant test the third.
- The macro clock pins are balanced against the registers' mean in coarse
  steps (section 2), and no check bounds the read-to-write clock skew of a
  table macro; it was 0.3 ps at most at SS and FF (review row P5).
- The gates' own faults are not testable by scan.
- The macro figures rest on typical-only views, and the DRC deck judges 90
  of 450 windows, as for the other revisions.
