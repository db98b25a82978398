..
   ------------------------------------------------------------------
   r20_release_2_0.rst  Release 2.0 at lower power
   ------------------------------------------------------------------

===========================================
r20 to r22: release 2.0 at lower power
===========================================

Release 1.1's sign-off power report (record r19) showed that most of the
core's flops clocked in every cycle while their data held. Release 2.0
changes the RTL so that registers clock only when their data change, and
is laid out anew in release 1.1's die, core and pad ring. Run r20 built
commit ``05c6af4`` from an empty build folder with ``make signoff
SIGNOFF_ARGS=--record`` and ended with SIGNOFF PASS. Both power windows
are now below the goal of 56.4 mW: 53.2 mW in the workload's peak window
and 42.2 mW in the BIST window, against 66.3 and 71.2 mW.

1 Changes and their power
=========================

Each change was judged with the sign-off's power check in both windows
on its routed layout (``--only power,ir`` with an output folder of its
own) before the next was made. The first change met the goal. The second
took the other groups that the breakdown showed clocking while their
data hold, and the third mended the sample clocks' spread that the new
placement left.

.. list-table:: Power of each change, typical corner, mW
   :header-rows: 1

   * - Change
     - Commit
     - Workload window
     - BIST window
   * - Release 1.1
     - ``772fdac``
     - 66.3
     - 71.2
   * - Tap file with a gate per word, lane products and deltas clocked in
       working cycles, the engine's gates taking a held clear once
     - ``675caf2``
     - 54.8
     - 44.8
   * - SRAM read registers clocked after reads, the adder tree once a
       symbol, every gate taking a held clear once
     - ``1a5a439``
     - 53.4
     - 42.2
   * - Sample clocks balanced in up to six rounds (r20)
     - ``05c6af4``
     - 53.2
     - 42.2

The first change removed 11.5 mW from the workload's window and 26.4 mW
from BIST's: the tap rings clocked in 93.4 % of the workload's cycles and
in every BIST cycle, the words now once per symbol. Section 7 of record
r19 gives both releases by class and register group. The pads (11.1 mW,
of which the forwarded ``sym_clk`` into 10 pF is most), the SRAMs in BIST
(25.1 mW) and the free-running clock trunks (3.7 mW) are unchanged.

2 Layout
========

The layout is fresh, from the same floorplan scripts. The starting
utilization in release 1.1's core is 51.78 % (31,338 cells of
659,979 um2), against 51.62 % for release 1.1. The tap-file multiplexers
and 140 more clock gates add about 60 cells net, because the ring's
shift multiplexers are gone.

The global-route congestion map of the placed stage is
``doc/congestion.png`` (``make build/flow/korcula/8_groute.congestion.png``),
drawn beside release 1.1's for this record. The lanes at the centre of
the core use the most routing, in orange, over the same area as in
release 1.1, and no routing cell is over its capacity. The flow's own
global route reported 4 cell edges over the adjusted capacity by 5
tracks, all with free tracks, and its tightest area, 88 % of what
detailed routing can fill, at the mouth of the capture channel
(604.8, 1310.4 um), where release 1.1's was too. Detailed routing
was started on that basis and ended with 0 router markers.

.. list-table:: Global route of the placed stage by the open tool's router, routing use
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Release 2.0
   * - Metal2
     - 27.45 %
     - 28.61 %
   * - Metal3
     - 21.12 %
     - 23.13 %
   * - Metal4
     - 11.25 %
     - 12.42 %
   * - Metal5
     - 2.39 %
     - 3.08 %
   * - All, overflow
     - 12.01 %, 0
     - 13.18 %, 0

The tree builder puts each clock gate on the tree above it as a sink and
builds a tree of leaf buffers below it, so 212 of the 220 gates drive
leaf buffers and the rest drive their few registers directly. The gated
branches hold 2,424 buffers and inverters and the free-running ones 821.
``make check-gate-enables`` times every gate's enable at the slow
corner with the hand-off SPEF: the 130 tap-word gates have +1.438 ns and
the other 90 gates +1.498 ns. Their worst enables come through the
bundle's take from the sample FIFO's read pointer.

.. code-block:: text

   group   gates  slack ns worst enable from
   words     130     1.438 u_core/u_smp_if/u_fifo/rd_bin_q[0]$_DFFE_PN0P_/Q
   others     90     1.498 u_core/u_scorer/u_select/active_ant[0]$_DFF_PN0_/Q

The sample registers' clocks came out of the tree 0.214 ns apart after
three rounds of early-leaf buffers, against 150 ps allowed. The tree
stage now goes on for up to six rounds and buffers every leaf that is
80 ps early, which gave 0.098 ns at the tree. After routing the own check
reads 145 ps at the slow corner and 92 ps at the fast one, against 89
and 40 ps in release 1.1, so the margin is small.

3 Checks of r20
===============

The sign-off passed 29 checks, with frozen, rebuilt, levels and faults
not applicable and the record check writing the figures to
runs/signoff.csv. The project's own checks ran before it in the same
``make signoff``.

.. list-table:: Figures of run r20
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 2.0 (r20)
   * - Setup at slow, every mode
     - +0.969 ns
     - +0.930 ns
   * - Hold at fast, every mode
     - +0.072 ns
     - +0.083 ns
   * - Power, workload window
     - 66.3 mW
     - 53.2 mW
   * - Power, BIST window
     - 71.2 mW
     - 42.2 mW
   * - Static drop, workload window
     - VDD 0.59 %, VSS 0.36 %
     - VDD 0.47 % (5.62 mV), VSS 0.29 % (3.53 mV)
   * - Static drop, BIST window
     - VDD 0.70 %, VSS 0.41 %
     - VDD 0.48 % (5.77 mV), VSS 0.27 % (3.25 mV)
   * - Decap (own check)
     - 66.0 %
     - 66.2 %
   * - Free spares (own check)
     - 691, 1.69 %, 148.5 um
     - 704 in 64 groups, 1.62 %, 148.5 um
   * - Sample clock spread, slow and fast (own check)
     - 89 ps, 40 ps
     - 145 ps, 92 ps
   * - Equivalence of the final netlist (own check)
     - 2,006 of 2,006
     - 2,426 of 2,426
   * - Compare points left to random cycles by the rtl check
     - 118 of 21,468
     - 121 of 21,495
   * - Scan shift, reset (own checks)
     - 32,993, 6,448
     - 33,053, 6,448
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.4 %, 96.7 %
     - 98.7 %, 97.1 %
   * - Logic cells, registers
     - 30,253, 6,582
     - 30,691, 6,591
   * - DRC, antenna, LVS
     - 0, 0, pass
     - 0, 0, pass

The BIST window was judged by ``make power-bist``, which runs the
sign-off's bench, placement, power, drop and goal checks with the BIST
run's activity, so that the goal on ``power_mw`` is judged there too
(42.241, at most 56.4).

The worst setup path of the functional mode at the slow corner runs from
the scorer's active antenna through the feedforward filter's input
multiplexer into a lane's product. The worst hold path at the fast
corner is a sample FIFO entry into the sample interface's alignment
flag.

.. code-block:: text

   func     slow  u_core/u_scorer/u_select/active_ant[0] -> u_core/u_engine/g_ff[0].u_lane/prod_q[24]  +0.930
   shift    slow  rst_n -> u_core/u_smp_if/rise_data_q[8] (asynchronous)                            +3.267
   func     fast  u_core/u_smp_if/u_fifo/g_entry[1].entry_q[3] -> u_core/u_smp_if/aligned_q      +0.083 (hold)

The clock trees' skew rose with the gated branches, since the tree
builder balances gated against free branches only coarsely. With the
hand-off parasitics at the slow corner, the core clock reaches its
registers from 2.557 to 2.857 ns without derates (0.300 ns) and from
2.364 to 2.999 ns with the constraints' derates (0.636 ns). Release
1.0's record gives 1.934 to 2.368 ns with derates (0.434 ns), and its
spread without derates was not measured. The 0.18 ns that stood here
for release 1.1 is the sign-off's own clock check, another measure.
Record r25 gives release 2.0's clock network in full. The sign-off's
clocks check passed with it.

Three mutants survive the testbench, all within the bars. The bank
count's lost reset is release 1.1's. Bank 2's set address with one bit
inverted and feedback lane 0's tap words keeping their update in a clear
are new draws on changed lines, and the unit benches
``bank_ctrl_tb`` and ``tap_file_tb`` kill them. All three are listed in
``tb/pending``.

4 Runs
======

Release 2.0 is commit ``48cbc57``, which adds r20's records to the
layout's inputs of r20 and changes none of them. Every run below started
from it.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - What
     - Time
     - Result
   * - r21
     - fresh clone, empty build folder, ``make signoff``
     - 40 min
     - SIGNOFF PASS, 30 checks passed, the record check 21 of 21 and
       the lock check included
   * - r22
     - ``signoff run signoff/korcula.toml --release`` on r21's build
     - 29 min
     - SIGNOFF PASS at the release bars, 30 checks passed, nothing open
   * - CI
     - fresh clone, empty HOME, ``.ci/run``
     - 23 min
     - pass, every step
   * - Kit deck
     - ``make kit-drc`` on r20's GDS
     - 155 min
     - 7,448 markers, all inside the kit's own cells, 0 outside

r21's DEF equals r20's byte for byte. Its GDS differs from r20's only in
the dates that the writer stamps, and ``scripts/same_layout.py`` finds
the same cells, layers and shapes in both, so the kit's deck on r20's
GDS holds for the release. CI took 23 minutes, above its aim of 20,
because it shared the machine with r21 and the kit's deck; its function
checks alone took 19 minutes there.

5 Kit DRC
=========

The kit's whole deck, its extra rules and antenna tables included, ran
on r20's GDS with ``make kit-drc`` in 155 minutes (9,276 s) and found
7,448 markers, every one inside the kit's own cells and none outside,
as on release 1.1's GDS.

.. code-block:: text

   Pad.kR                       bondpad_CDNS_701964819630                 576
   metal1_pin_Offgrid           RM_IHPSG13_1P_256x64_c2_bm_bist          4096
   metal1_pin_Offgrid           RM_IHPSG13_1P_512x32_c2_bm_bist          2048
   drc_markers: 1 report databases, 7448 markers inside kit cells, 0 outside

The rest are the pad cells' recommended fill rules (Pad.fR) on Metal3 to
TopMetal2.

6 Rebuild on another machine
============================

The release was built again on another machine, with sign-off version
1.6d and the same synthesis, layout, simulation and equivalence tools
as in tools/README.rst. Run r23 built a fresh clone of commit
``18b4c39``, whose design, flow and sign-off files equal those of the
release commit ``48cbc57`` (the later commits change only records), from
an empty build folder with ``make signoff``: 32 minutes, SIGNOFF PASS,
30 checks passed with the lock and record checks (21 of 21), none
pending. Run r24, ``signoff run signoff/korcula.toml --release`` on
r23's build, took 21 minutes and ended with SIGNOFF PASS at the release
bars, 30 checks passed. Its note says that the kit's extra rules were
not run in a release of over 10,000 cells; ``make kit-drc`` (section 5)
runs them and was not repeated on r23's GDS.

r23's figures equal r20's in every digit that runs/signoff.csv keeps:
setup +0.930 ns, hold +0.083 ns, 53.18 mW, 780,422 um2 of cells,
2,286,290 um of wire, 31,372 cells after synthesis, 88,406 timed
endpoints. r20's DEF and GDS were not kept on that machine, so the
layouts were not compared byte for byte.

7 Open
======

- The sign-off's rtl check leaves 121 compare points (the feedforward
  lanes' delta, rounding and product registers and the engine's first
  adder group) to random cycles. The project's equivalence check proves
  every compare point of the final netlist.
- The 64 spare flops clock in every core cycle on leaf nets and draw
  1.03 mW, so that a metal change can use them.
- The sample clocks' spread at the slow corner is 145 ps, 5 ps inside
  its limit.
- The pads' own current and IOVDD/IOVSS are left out of the drop, and
  the SRAMs, pads and bond pads are black boxes to the sign-off's DRC and
  LVS, as in release 1.1.
