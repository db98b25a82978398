..
   ------------------------------------------------------------------
   r28_release_2_1.rst  Release 2.1 clock trees and supply current
   ------------------------------------------------------------------

==================================================
r28 to r30: release 2.1, clock trees to targets
==================================================

Release 2.1 is release 2.0's RTL, function, ports, package, die, core,
pad ring and pad map, with its clock trees built to the targets in
``flow/korcula_clock_targets.tcl`` and its supply grid checked for
current density. The floorplan, the grid, the placement of the logic,
the spare cells and the scan order are release 2.0's, and the layout is
new from the tree stage on. Run r28 built commit ``c6a90ca`` from an
empty build folder with ``make signoff SIGNOFF_ARGS=--record`` and ended
with SIGNOFF PASS. Records r25 to r27 give release 2.0's clock network,
current density and hold repair, the before tables of this release.

1 Causes
========

Release 2.0's tree builder ran with a skew bound of 0.15 ns. It keeps
about 0.29 ns of its bound back for what routing adds (message CTS-0911
of the tree stage's log), so with a smaller bound it gave up balancing
altogether and built a tree of 15 levels and 3,152 cells. Each of the
220 clock gates sat where placement left it and rooted a branch of its
own. The ``sym_clk`` divider counted as a core sink, so the ``sym_clk``
registers, behind the divider, its clock-to-output delay and the sym
mux, came 1.1 ns after the core registers. The SRAMs' hold time, about
0.3 ns at the fast corner against 0.13 ns for a flop's output to change,
took delay cells on some 800 SRAM inputs, and the repair padded every
endpoint that met hold by less than its margin.

2 Changes
=========

The tree stage (``flow/korcula_cts.tcl``) was rewritten. The figures
below are its own, at the slow corner with placement parasitics and
without derates.

.. list-table:: Steps of the tree stage
   :header-rows: 1

   * - Step
     - What it does
     - Effect
   * - Gates at the centre
     - each clock gate moves to the centre of the registers it drives
     - gated branches get the free branches' depth and last stages
   * - Tree builder
     - bound of 0.35 ns, which leaves it room to balance
     - core registers 2.13 to 2.53 ns, 2,886 tree cells in the end
       against 3,245
   * - Core leaves
     - 107 leaves more than half the skew target below the registers'
       99.5th percentile get a leaf buffer
     - no core register below 2.302 ns
   * - Sample registers
     - falling-edge inverters one level higher, early leaves a buffer
       each, the latest taken once
     - sample spread 0.087 ns
   * - SRAM clocks
     - each SRAM's gate moves up its branch, a sized buffer finishes the
       offset, 0.45 ns ahead of the registers' mean
     - SRAMs at 1.84 to 2.01 ns, plan 1.905 ns
   * - ``sym_clk`` divider
     - the divider's clock pin and the sym mux's test input move up
       their branches, the divider's scan successor gets a delay cell
     - ``sym_clk`` registers 0.14 ns ahead of the core registers' mean,
       from 1.18 ns behind
   * - Port delays
     - each input whose paths miss the hold margin gets delay cells
       beside its pad, once
     - 60 cells, on the sample and ring inputs
   * - Tree kept
     - the tree's 3,007 cells are kept from the repairs
     - the repairs size and move data cells only
   * - Hold repair
     - margin 0.07 ns, ends that meet it get no padding
     - 375 hold buffers at the tree stage against 1,407

The ECO stage (``flow/korcula_eco.tcl``) evens the leaves out once more
on the extracted layout, at the sign-off's slow RC corner: 59 core
leaves and 39 sample leaves get a buffer sized to bring them to the
core registers' median or within 15 ps of the latest sample register.
The SRAMs stay where the tree stage put them, since a later SRAM clock
would take hold from its inputs. The groute and ECO stages repair hold
only where routing takes an end below the margin.

3 Clock trees
=============

``make check-clock-tree`` measured release 2.1 at the slow corner with
the hand-off parasitics and without derates. Every target is met.

.. list-table:: Clock-tree targets, slow corner, without derates
   :header-rows: 1

   * - Figure
     - Target
     - Release 2.0 (r25)
     - Release 2.1 (r28)
   * - Core clock skew
     - at most 0.25 ns
     - 0.300 ns
     - 0.228 ns
   * - ``sym_clk`` skew
     - at most 0.25 ns
     - 0.053 ns
     - 0.031 ns
   * - ``ring_clk`` skew
     - at most 0.25 ns
     - 0.138 ns
     - 0.104 ns
   * - ``sym_clk`` registers against the core registers' mean
     - within 0.30 ns
     - +1.107 ns
     - -0.144 ns
   * - Sample registers, both edges
     - at most 0.100 ns
     - 0.138 ns
     - 0.083 ns
   * - Test-mode domain means, capture and shift
     - within 0.30 ns
     - 0.221 ns
     - 0.228 ns
   * - SRAMs' mean against their plan
     - within 0.10 ns
     -
     - -0.006 ns

The core skew counts each SRAM pin at its arrival plus its planned
0.45 ns. The core registers alone span 2.197 to 2.418 ns (0.220 ns), the
SRAMs 1.739 to 1.936 ns. Counted without their plan, the core clock's
pins span 0.678 ns. With the constraints' derates the core registers
span 2.001 to 2.538 ns (0.538 ns, release 2.0 0.636 ns). In the capture
and shift modes the domains' means are core 2.272, sym 2.315, smp 2.411
and ring 2.183 ns.

Every free sink of the core clock lies 11 or 12 levels deep (release
2.0: 14), and the gated ones 8 to 13 levels deep with the levels above
their gate (release 2.0: 11 to 13). The shallowest gated sinks are the
eight SRAMs, whose gates moved up the tree on purpose. The deepest are
leaves that the tree and ECO stages evened out with a buffer. The gated
and free registers' arrivals lie within the same 0.220 ns.

Skew is spent on purpose in two places. Each SRAM's clock pin lies
0.45 ns ahead of the core registers, on the paths from the registers
into the SRAMs, so that the SRAMs' hold time is met by the clock. The
divider's clock pin lies 1.16 ns ahead of the core registers, on the
path from the divider into its scan successor, which a delay cell
covers.

The next table gives the clock network's cells and power, from the
sign-off's workload window split by ``scripts/power_breakdown.py``.

.. list-table:: Clock network, workload window
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
   * - Buffers and inverters behind a gate
     - 2,424, 2.698 mW
     - 2,438, 2.325 mW
   * - Buffers and inverters, free-running
     - 821, 3.730 mW
     - 448, 2.896 mW
   * - Clock gates and muxes
     - 223, 0.659 mW
     - 223, 0.649 mW
   * - Clock network
     - 7.087 mW
     - 5.870 mW

4 Hold repair
=============

``make hold-buffers`` counted the hold buffers and port delay cells of
each stage. Release 2.0's counts are those of record r27.

.. list-table:: Hold buffers and port delay cells by cause
   :header-rows: 1

   * - Cause
     - Budget
     - Release 2.0
     - Release 2.1
   * - Input ports
     - 100
     - 150
     - 65
   * - Skew inside and between domains
     - 300
     - 1,160
     - 280
   * - Margin padding
     - 200
     - 653
     - 187
   * - Total
     - 600
     - 1,963
     - 532

By stage, release 2.1 has 435 at the tree stage (60 port delay cells
among them), 65 after global route, none in routing and 32 in the ECO.
Of the 280 for skew, 227 serve SRAM inputs that the planned SRAM offset
leaves short, 31 the paths to the symbol output ports and 16 registers
between domains in the capture mode. The padding serves ends that met
hold by less than the 0.07 ns margin, 93 of them scan inputs and 59 SRAM
inputs. Hold at the fast corner is
+0.060 ns by the sign-off, at an SRAM data input in the capture mode.

5 Current density
=================

``make check-current-density`` read the drop analysis of both windows,
the workload's from run r28 and the BIST window's from ``make
power-bist`` on the same build, at 1.25 times their power. Every layer
passes.

The next table gives, for each layer, the worst element of either net
and the window that sets it, beside release 2.0's worst ratio (r26).

.. list-table:: Worst element per layer at 1.25 times the power
   :header-rows: 1

   * - Layer
     - Release 2.0
     - Release 2.1
     - Place (um)
     - Element
     - Window
   * - Metal1
     - 0.332
     - 0.312
     - VDD (371.8, 1179.4)
     - rail, 0.44 um, 0.137 mA
     - workload
   * - Metal2
     - 0.031
     - 0.029
     - VDD (350.6, 1179.4)
     - via landing under the west ring
     - workload
   * - Metal3 to Metal5
     - 0.074
     - 0.071
     - VDD (2101.0, 2005.0)
     - pad rail of ``u_pad_sym_field``
     - workload
   * - TopMetal1
     - 0.093
     - 0.090
     - VDD (2123.9, 2021.7)
     - pad-ring rail, east side
     - workload
   * - TopMetal2
     - 0.065
     - 0.064
     - VDD (364.2, 1125.2)
     - strap leaving the west ring
     - BIST
   * - Via1 to Via4
     - 0.032
     - 0.027
     - VDD (619.6, 733.3)
     - stack of 8 cuts from rail to strap
     - BIST
   * - TopVia1
     - 0.036
     - 0.036
     - VDD (1829.2, 397.8)
     - 3 cuts to an SRAM strap
     - BIST
   * - TopVia2
     - 0.064
     - 0.064
     - VDD (619.6, 722.0)
     - strap crossing, 1 cut, 0.638 mA
     - BIST

The VDD and the VSS pads each carry 42.3 mA at 1.25 times the
workload's power, at most 16.2 mA on one side. The SRAMs' supply pins
reach at most 0.002 of their Via4 arrays' limit.

The specification gives its limits for 11 years at 105 C and no
dependence on temperature. By Black's equation with a current exponent
of 2 and an activation energy of 0.7 eV, values usual for aluminium
lines and not given by the specification, the limits at 125 C would be
0.58 times those at 105 C, so the worst ratio, on Metal1, would be
about 0.54. The supply pads' currents, the I/O supplies and the
figures for a package model are those of record r26, since the pads,
outputs and workload are unchanged.

6 Sign-off
==========

Run r28 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``c6a90ca`` with an empty build folder: the layout from the RTL
(about 4 minutes), the hand-off views, ``make handoff-unchanged``, the
project's layout checks and the whole sign-off (28 minutes). Its last
lines are these.

.. code-block:: text

   handoff-unchanged: LEF and pad map equal release 1.1's
   PASS  slack        84 of 84 items passed, 857 s
   PASS  rtl          7 of 7 items passed
   PASS  power        5 of 5 items passed, 1145 s
   PASS  ir           2 of 2 items passed
   PASS  lvs          23 of 23 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1641 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=31372 cell_area_um2=7.5764e+05 wire_length_um=2.2995e+06
     power_mw=51.807 setup_slack_ns=1.1907 hold_slack_ns=0.059892
   SIGNOFF PASS korcula: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run r29 ran ``signoff run signoff/korcula.toml --release`` on r28's
build, with an output folder of its own, and ended with SIGNOFF PASS,
30 checks passed with the record check 21 of 21. It notes that the kit's
extra rules were not run, since the release has over 10,000 cells.
``make power-bist`` on the same build gave 41.37 mW in the BIST window
and a drop of 0.45 % on VDD and 0.26 % on VSS. ``make hold-buffers``,
``make check-current-density`` and ``make check-current-density-fails``
ran on r28's build after the sign-off. The kit's whole DRC deck
(``make kit-drc``), with its extra rules and antenna tables, ran on
r28's GDS in 157 minutes (9,409 s) and found 7,448 markers, every one
inside the kit's own cells and none outside, the same count as on
release 2.0's GDS (record r20). They are the SRAMs' Metal1 pins off the
5 nm grid (6,144) and recommended pad rules of the pad cells and bond
pads.

.. code-block:: text

   KLayout DRC run for maximum ruleSet completed in 9403.62 seconds
   drc_markers: 1 report databases, 7448 markers inside kit cells, 0 outside

Run r30 ran ``make signoff`` in a fresh clone of the release commit
``5eac42b``, which adds this record, the README and the documents to
``c6a90ca``, with an empty build folder. It ended with SIGNOFF PASS, 30
checks passed with the record check 21 of 21, and its final DEF equals
r28's byte for byte.

The layout of run r28 is that of the trial build from release 2.0's
spare-cell stage with which the flow was tuned, DEF for DEF, since the
stages before the tree are unchanged.

7 Open
======

- Eight of the twelve core supply pads, those on the north and south
  sides, have no strap to the core ring. Their current reaches the ring
  along the pad ring's rails within every limit (record r26), and the
  smallest fix, a TopMetal1 strap from each of them to the ring, was not
  made, since the check found no fault.
- The peak current slope and the ground bounce of the I/O supplies need
  a package model.
