..
   ------------------------------------------------------------------
   design_review.rst  Findings of the plan review and their cover
   ------------------------------------------------------------------

=========================
Korcula-DFE design review
=========================

The plan was reviewed against the requirements and the locked limits before
design work, and again when later cases reached the specification. Each
finding below gives the failing case worked through the plan, its severity,
the fix now in the specification, and the test or run that covers it. Test
names are the testbench's runs (``+test=NAME``). A finding whose cover has not
run yet says so in the last column.

1 Findings
==========

The findings of the first review are listed in the following table.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In shift mode the divider flop sits in a chain, so ``sym_clk`` copies scan data, and a chain that passes core, sym and core domains loses every second bit.
     - serious
     - The divided-clock domain and the divider are clocked from ``core_clk`` through ``clock_mux`` in test mode. Negative-edge sample flops come first in their chain.
     - Scan shift simulation through all four chains on the final netlist (not run yet)
   * - R2
     - The error of symbol ``n`` exists only in cycle 4 of symbol ``n + 1``, so the LMS delay is two symbols, and the oldest taps then need samples and decisions that a 30-entry history does not hold. After a swap the outgoing antenna's last two errors would update the incoming taps.
     - serious
     - Delay fixed at two symbols (specification 4.5). Histories of 32 samples and ``NFB + 2`` decisions. Updates held for two symbols after each bank window.
     - Bit-exact comparison with the model in every run; ``workload`` swaps at every segment
   * - R3
     - The first switch after reset, or any after BIST, to an antenna never active at a field sync loads 150 to 190 taps from unwritten or all-zero SRAM words.
     - serious
     - A valid flag per set, cleared by ``rst_n`` and BIST. With no valid set, the default set is written from constants (specification 5.3).
     - ``switching`` and ``bist`` runs; four-state reset check (not run yet)
   * - R4
     - A reset of the sample interface released inside a segment leaves antennas 0 and 2 swapped half the time until the next ``smp_sync``, and the next 29 symbols mix two antennas' histories. A missing, early or falling-edge ``smp_sync`` does the same.
     - serious
     - Drop transfers until ``smp_sync`` on a rising edge, check every ``smp_sync`` at 3,328 transfers, drop until the next good one on a miss, and hold the output and updates for ``NHOLD`` symbols (specification 7.2, 4.6).
     - ``soft_resets`` and ``alignment`` runs
   * - R5
     - BIST started from the ring in mid-traffic overlaps a bank window, during which the functional port is dead, so a store is lost or a load returns BIST data.
     - moderate
     - A BIST start holds the equalizer and scorer in reset until the ring releases them. Collars idle ``A_MEN`` and ``A_BIST_MEN`` one cycle each side of every ``A_BIST_EN`` change. Valid flags and acquisition are cleared.
     - ``bist`` run
   * - R6
     - A 512-word March on all eight macros aliases the banks' addresses 256 to 511 onto 0 to 255, and every good bank fails.
     - moderate
     - Each collar holds its macro's depth and skips addresses beyond it (specification 10.1).
     - ``bist`` run (pass) and ``bist_fault`` run (one planted fault reported for exactly its macro)
   * - R7
     - A ring write of a forced antenna and a field length followed by ``rst_n`` alone returns the core copies to defaults while the ring reads back the written values.
     - moderate
     - The core copies are reset by ``ring_rst_n`` alone (interface 3).
     - ``resets`` run, with a read-back and a behaviour check after each reset
   * - R8
     - With a field length of 4 or 8 segments the correlator, reading one sample a cycle for each antenna in turn, is still reading when the next capture writes the single-port SRAMs.
     - moderate
     - The four captures are read in parallel in 32,704 cycles, ``field_len`` is at least 5, and a capture due while the correlator is busy is skipped.
     - ``fieldsync`` run at ``field_len`` 5
   * - R9
     - A prediction one segment off trains a data segment against PN511 every field, and the middle PN63, inverted in alternate fields, trains 63 symbols with a large error in every second field.
     - moderate
     - Each predicted segment is confirmed over its first 64 PN511 symbols, a miss drops acquisition, and the PN63 sign is tracked and checked (specification 6.3).
     - ``fieldsync`` run with a slipped field sync and alternating PN63 polarity
   * - R10
     - Six SRAMs are rotated, so their Metal4 supply pins run horizontally, parallel to horizontal Metal5 straps that never cross them.
     - moderate
     - Vertical TopMetal1 straps with stacked vias over the rotated macros, Metal5 straps over bank0 and bank1 only.
     - Sign-off grid and macros checks on the first routed layout (not run yet)
   * - R11
     - On a die of 2,200 um the bond pads, 70 um outside their I/O cells with the I/O rows 140 um in from the edge, would overlap the seal ring.
     - moderate
     - Die of about 2,400 um (140 + 180 + 60 um a side around a 1,640 um core).
     - Sign-off DRC on the first GDS with seal ring (not run yet)
   * - R12
     - The limits allow 64,000 cells, so synthesis would pass up to 96,000 cells against about 32,000 planned.
     - moderate
     - No change to the limit. ``FB_LANES`` is set at the first synthesis to come nearest 32,000 cells, and the count is recorded.
     - First synthesis record in runs/

2 Later findings
================

The following cases were found when the plan was made exact and in a second
review of the plan. Each was worked through the plan as written.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - With one FIFO per edge, a loss of alignment found at antenna 2's transfer leaves antenna 0 and 1 entries of a half symbol in the two FIFOs, so the core pairs them with the next aligned symbol's antenna 2 and 3 samples.
     - serious
     - One FIFO of whole bundles, written once per symbol (specification 7.2).
     - ``alignment`` run with a loss inside a symbol
   * - R14
     - The fallback set is loaded only when the working set is invalid, and after reset only a swap-out writes a working set and marks it valid. A working set whose taps diverged is therefore loaded again although a good fallback exists.
     - serious
     - A working set is marked valid at its store only if ``err_avg <= bad_thr`` (specification 5.3).
     - ``fallback`` run
   * - R15
     - The main tap index was not stated. With main tap ``M`` the outputs in a bank window are data symbols ``M`` places back, a swap replaces them with sync levels, and the training reference is ``M`` symbols early. Each step of ``M`` adds 10.7 cycles to a sample's own decision latency.
     - moderate
     - Main tap fixed at tap 0 (specification 2.1). Window, reference, ``sym_seg`` and ``sym_field`` are timed by the output symbol, which equals the input symbol. The price, no pre-echo cancellation, is stated.
     - ``workload`` run prints ``latency_cycles``; bit-exact comparison in every run
   * - R16
     - A soft reset asserted asynchronously during a store changes the bank address, data or write enable at an SRAM clock edge, and the cut set keeps its valid flag. ``ring_rst_n`` clears the core's copies while the scorer samples them.
     - serious
     - Soft resets and the reset of the core copies assert and release at core clock edges. A store clears its set's flag when it starts and sets it only when it completes (specification 5.5, 9.3).
     - ``soft_resets`` run (``eq_srst`` during traffic with swaps); four-state reset check (not run yet)
   * - R17
     - After a loss of alignment the plan held output and updates for 30 symbols, which refills the feedforward history only. Feedback taps then multiply decisions from before the gap while outputs are marked valid and LMS adapts.
     - moderate
     - The hold-off is ``NFF + NFB`` symbols, so both histories refill (specification 4.6).
     - ``alignment`` run
   * - R18
     - A fallback refresh postponed by a swap is later applied to the wrong antenna, or applies the incoming antenna's untested taps.
     - moderate
     - The refresh happens only in the window right after the segment that trained well, a swap there cancels it, and a new one needs a field-sync segment trained on the antenna then active (specification 5.4).
     - ``fallback`` run

3 Release 1.1
=============

The plan for the adaptation hold was reviewed against the released design's
documents and RTL before the change. Its findings are listed in the following
table.

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A host written for release 1.0, and the testbench's own frame writer, write reserved bit 7 as 1. On release 1.1 the first write sets the hold: the read-back check of reserved bits fails, the model and the chip diverge, the taps stop moving, and in the field adaptation stops without an error.
     - serious
     - The interface states that bit 7 is now ``adapt_hold`` and that hosts written for release 1.0 must write it as 0 (interface 2.2). The testbench's frame writer takes bit 7 from its control record, the read-back check expects the written value, and the model holds at the symbol where the core takes the hold.
     - Every run on the RTL and on the ECO netlist; ``workload`` counts the taps that move; ``hold`` sets and clears the hold
   * - E2
     - With the hold at 1 and antenna 1's trained set valid, ``eq_srst`` alone returns the taps to the default set while the valid flags stay, and the next swap to antenna 1 loads its trained set and holds it. The plan's "taps stay at the default set after ``eq_srst``" is false.
     - moderate
     - After ``eq_srst`` the taps are the default set until a swap loads a stored set, which is then held (interface 2.3 and 3).
     - ``hold`` run: hold set, ``eq_srst`` alone during traffic, then a forced swap
   * - E3
     - With the hold at 1 on antenna 0, a disturbance lifts ``err_avg`` above ``bad_thr`` and the scorer swaps away. The held set is stored with its working flag clear, and the return loads the fallback or the default set, so the hold fails its purpose.
     - moderate
     - The store rule of release 1.0 stays. The interface tells a host that must keep the held set to force the active antenna while it holds (interface 2.3).
     - ``hold`` run: held with the active antenna forced through a burst of errors; held without force, swapped away and back, and the stored set that the rule selects is loaded

4 Release 2.0
=============

The plan for release 2.0 was reviewed against release 1.1's documents, RTL
and sign-off power report before the RTL was changed. Its findings are listed
in the following table.

.. list-table:: Release 2.0
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The workload target (56.4 mW from 66.3 mW) rested on the BIST window's 4.9 uW per ring flop. At that rate taps that stay still recover at most 9.0 mW, and the workload window stays at about 57.6 mW.
     - serious
     - Release 1.1's workload window was measured per instance. The 2,080 ring flops draw 15.5 mW there (7.4 uW each), because their data shift as well as their clock. Stationary taps then give about 52 mW, and the target stands (specification 12).
     - Power breakdown of both windows of release 1.1 before any change (run record r19), and the sign-off's power check in both windows on the release build
   * - P2
     - While the clear is held (BIST, ``eq_srst``) it forces the phase to 0, so ``exec`` is 1 in every cycle. The delta registers, gated by ``exec``, and the product registers, which have no gate, clock through the whole wait and draw about 2.1 mW.
     - moderate
     - A lane's working cycles are ``exec`` with the clear low, and the products get a gate of their own (specification 9.5).
     - BIST window's power by register group, and the ``bist`` run on the final netlist
   * - P3
     - The plan's rule "with ``adapt_hold`` at 1 or ``update_en`` at 0 no tap gate opens" would block every swap load, since loads fall in the swap window where ``update_en`` is 0. With the hold at 1, an ``eq_srst`` would keep the held taps instead of returning them to the default set.
     - serious
     - A word's gate opens in its LMS cycle when the symbol updates, in its load cycle and in the first cycle of the clear. The hold acts through ``update_en`` alone (specification 4.5, 4.8).
     - ``switch``, ``hold`` and ``resets`` runs on the RTL and the final netlist, and unit test ``tap_file_tb`` (a load, a clear and held cycles within one symbol, every word checked after every cycle)
   * - P4
     - Overlapping the store of word ``k`` with the load of word ``k`` on the single-port bank SRAMs would move the store's end from count 9 to count 19 or later. An ``eq_srst`` at count 12 would then leave the outgoing working flag at 0, where release 1.1 left it at 1.
     - moderate
     - Release 1.1's order and counts are kept. The store reads word ``k`` at count ``k`` and the load writes it at count ``12 + k``, so a swap takes 22 cycles (specification 5.3, 5.5).
     - ``resets`` run (``eq_srst`` in mid-traffic) unchanged from release 1.1, and unit test ``bank_ctrl_tb`` (swap counts, clear at count 12)
   * - P5
     - "Every target of release 1.1 holds" includes the comparison of the frozen layers with release 1.0 and the count of changed masks, which a fresh layout fails by design.
     - minor
     - Release 2.0 leaves out the frozen comparison and the mask count and says so, since every mask is new (specification 14.3).
     - Sign-off configuration of the release run, which holds no frozen table

The review did not check the setup of the gate enables through the phase
decode at the slow corner, nor the lengths of the scan chains. The sign-off's
timing check covers the gate enables' setup at the slow corner, and the
project's check of the enables reads +1.438 ns at the 130 tap-word gates
of release 2.0 (run r20). The four chains hold 1,648, 1,648, 1,648 and
1,647 flops, and the scan shift check passes through each of them.

5 Release 2.1
=============

The plan for release 2.1 was reviewed against release 2.0's record and
a rebuild of its layout before the tree stage was changed. Its findings
are listed in the following table, with the fix that release 2.1 carries
and the check that covers it.

.. list-table:: Release 2.1
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The skew targets had no usable measure. The 0.65 ns core-clock spread is the timer's with the 5% derates, the tree builder's own figure for the same tree is 0.44 ns, and a perfectly balanced tree at 2.6 to 3.0 ns of insertion already reads 0.26 to 0.30 ns derated. The timer's skew report adds the 0.26 ns uncertainty and counts gate clock pins. Release 1.1's 0.18 ns was the sign-off's figure of another measure.
     - serious
     - Skew is the spread of arrivals at register and SRAM clock pins at the slow corner after routing, from the hand-off parasitics and without derates. Gate and divider pins are not sinks. The derated spread is reported beside it, and release 2.0's figures are restated in both measures (run records r20 and r25).
     - ``make check-clock-tree`` on the routed layout, which fails with one core register three buffers late
   * - C2
     - The hold-buffer budget misread the evidence. 555 of release 2.0's 1,963 buffers pad endpoints that already met hold, which no tree removes, and the port delay cells count too.
     - serious
     - Padding is a cause of its own. The repair's margin (0.07 ns) is chosen once at the tree stage, the later stages mend only what falls below it, and hold at fast is at least +0.05 ns. The budget of 600 is split into ports 100, skew inside and between domains 300 and padding 200.
     - ``make hold-buffers`` per stage, cause, mode and clock pair (run records r27 and r28), and the sign-off's hold at fast
   * - C3
     - The current check took 1.25 times the higher window's power, the workload's, but the SRAMs draw 25.1 mW in BIST against 9.3 mW in the workload, so the macros' connections and the straps near them would be checked well under their peak.
     - serious
     - Both windows are analysed at 1.25 times their power, and each element takes the larger current.
     - ``make check-current-density`` on both windows, which names the window that sets each layer's worst ratio
   * - C4
     - The ``sym_clk`` divider was held among the core sinks, and no target bounded the ``sym_clk`` registers' offset from the core registers, about 1 ns late, although core-to-sym paths are timed and needed hold buffers.
     - moderate
     - The divider is taken early like a gate. In the functional mode the ``sym_clk`` registers' mean arrival lies within 0.30 ns of the core registers' mean.
     - ``make check-clock-tree`` for both clocks, and the hold-buffer count for the core and sym clock pair
   * - C5
     - The cut layers' current limits were ambiguous (the LEF's field reads as per area), narrow wires have limits of their own, a grid layer without current data would pass with no figure, and the supply figures counted the pads' 11.1 mW, most of it drawn from IOVDD at 3.3 V.
     - moderate
     - Limits from the kit's process specification (SG13G2 Process Specification, section Maximum Current Densities, 11 years at 105 C), per cut for vias, per width above the narrow-line width and per line below it. Cut counts come from the layout, and a grid layer with no element fails. The core supply is about 35 mA, 44 mA at 1.25 times.
     - ``make check-current-density``, which fails on a via cut to one cut, on a grid with a strap removed and on the grid at five times its power

6 Release 2.2
=============

The plan for release 2.2 was reviewed against release 2.1's grid, pad and
floorplan scripts, the pad map, the current check's record and release
2.1's record before the straps were drawn. Its findings are listed in the
following table, with the fix that release 2.2 carries and the check that
covers it. S6 was found afterwards by the current check's pad table, and
S7 by the kit's whole DRC deck on the first GDS.

.. list-table:: Release 2.2
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A VSS strap on TopMetal1 over ``u_pad_vss_north_0`` (x 405 to 485 um) runs under the outer ring into the inner ring, where the VDD TopMetal1 core stripes at x 417.96 and 468.36 um run to the outer edge of the outer ring (y 2065.86 um), so VDD shorts to VSS or the strap is trimmed below its width. The same holds at ``u_pad_vss_south_1``.
     - serious
     - A VSS strap continues a VSS core stripe, between two VDD stripes, and keeps 3 um from every VDD shape. VDD is the outer ring and VSS the inner one.
     - The strap stage's rule on every strap and its report, which gives each strap's distance to the nearest shape of another supply net (7.0 um for every VSS strap, the VDD rail of its own cell), and the sign-off's LVS and DRC on the final GDS (run r32)
   * - S2
     - Editing the grid script reruns every later stage, and the ECO stage extracts and repairs the routed layout, so a strap over a pad net could change repair decisions, the netlist and the lower layers. A comparison of the GDS and DEF of the project's own would repeat the sign-off's frozen check.
     - serious
     - The straps are a stage of their own on release 2.1's routed database, rebuilt from its commit, with no rerouting, repair or resizing, and the top metals refilled in windows. The frozen check compares the final layout with that start, keeping netlist, placement, base layers, clock tree, pins, pin order, outline and ports, with TopMetal1, TopVia2 and TopMetal2 the only layers that may change.
     - ``make base-unchanged`` (the start DEF equals runs r28 and r30), and the sign-off's frozen check in runs r32 and r33
   * - S3
     - A target of 0.5 to 1.5 times the net's mean for every pad cannot be met, since each net has only two pads in one half of the die (VSS in the north, VDD in the south), which carry about 1.5 times the mean at a uniform load, and a top-metal change has nothing else to adjust.
     - moderate
     - Every pad carries at least 0.5 times its net's mean, and no pad more than release 2.1's largest in that window. The distribution's limit is stated in the specification (section 15.3).
     - ``make check-current-density`` with release 2.2's targets, both windows, release 2.1's table beside it (records r31 and r32)
   * - S4
     - The plan's pad figures were release 2.0's, and release 2.1's record held no pad table, so the release had no before figures. The worst element of the grid is a Metal1 rail (0.312), not the pad ring's TopMetal1 (0.093).
     - moderate
     - Release 2.1's pad table for both windows is written first, and the evidence is labelled by release.
     - Record r31
   * - S5
     - TopMetal2 is free only over the inner 47.5 um of the signal and filler cells, up to the full-width IOVSS rail (cell y 127.5 to 132.5 um), and the VDD pad obstructs it up to cell y 156.5 um with its own port at cell x 7.5 to 72.5 um. A VDD strap drawn to the 47.5 um line touches IOVSS.
     - moderate
     - VDD straps end on the VDD rail at cell y 140 um, 7.5 um clear of the IOVSS rail, and on a VDD pad inside its own port only.
     - The strap stage's rule and report (IOVSS distance of every VDD strap, 7.5 um or more), and the sign-off's LVS and DRC on the final GDS (run r32)
   * - S6
     - The west and east VDD pads (y 2005 to 2085 um) stand beyond the end of the vertical rings (y 2065.86 um), and the grid's west and east VDD straps stop at y 1978 and 1953 um, so ten pads, not eight, had no strap on their own cell.
     - moderate
     - Each of the two pads gets a TopMetal2 strap on its own port to the outer ring, clear of release 2.1's VSS strap across the pad by 5 um, the kit's recommended spacing for wide parallel lines.
     - ``make check-current-density``, which counts the pads strapped on their own cell and fails with one strap cut back (``make check-current-density-targets-fails``)
   * - S7
     - The first straps were up to 40 um wide. The kit's whole deck wants slits in TopMetal2 wider than 30 um (Slt.c.TM2) and marked 22 of them outside the kit's cells; the sign-off's deck has no slit rule.
     - moderate
     - No strap is wider than 30 um.
     - ``make kit-drc`` on release 2.2's GDS, which counts every marker outside the kit's cells (record r32)

7 Release 3.0
=============

The findings on the plan for release 3.0 are listed in the following
table, with the decision that release 3.0 carries and the check or run
that covers it.

.. list-table:: Release 3.0
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Finding
     - Decision
     - Covered by
   * - D1
     - The kit's IOVdd pad breaks Cnt.b where it abuts another pad. Release 2.2 left a whole 80 um slot on each side of it, and in slots of 80 um the east row would need 1,760 um against 1,540 um, so the die would be pad-limited.
     - A 1 um filler gap (``sg13g2_Filler200``) on each side of every IOVDD pad, with every place taken from the pad stage's order table (specification 16.3).
     - The pad stage's table and the floorplan check's pad rules (IOVDD gaps of at least 1 um, core supply pads at least 80 um from a corner cell, the sample run, the east pairs, a square die of at most 5,000,000 um2), with a bad case in ``make check-floorplan-fails``; the test layout through the kit's deck (record r37); the sign-off's DRC and ``make kit-drc`` on the release GDS (the release runs)
   * - D2
     - The outline rule asked for no overflow at global route, but every run of releases 2.0 to 2.2 had 4 edges over capacity at 52%, and at 70% the rows left by the macros fall from about 1.82 to 1.14 mm2, so the rule had no passing case and no fallback.
     - Overflow no worse than release 2.2's 4 edges, each with free tracks beside it, and setup at slow within 5% of the period at placement. If 70% fails after the fixes that the congestion map and the paths call for, the core side grows in 10 um steps up to 1,470 um, each step recorded, and the utilization target follows.
     - Record r37's outline trials at ``S`` = 1,420 um, with overflow, congestion map and worst paths
   * - D3
     - The plan committed the GDS, LEF, netlist, SPEF and SDC, which the requirements keep out of the repository, and left out the Liberty views that make must build.
     - The views are built, not committed. The release's checksums are committed, and a build's LEF, netlists, pad map and spare-cell map must equal them. The other views are listed with their checksums but not compared.
     - ``make handoff``, ``make released-views`` and ``make handoff-unchanged`` in the release build
   * - D4
     - Release 3.0 departs from the requirements' physical description (52% starting utilization) and from the first outline.
     - The departure, in starting utilization, die, pad places and masks alone, is stated in the specification (section 16) and the README, whose targets table gives release 2.2 beside release 3.0.
     - Specification, section 16, and the README's targets table
   * - D5
     - Release 2.2's frozen table and its targets against release 2.1 cannot hold for a layout in which every mask is new.
     - The frozen table is dropped, and the current-density targets are set against release 2.2's figures (specification 16.6).
     - The release run's list of checks, which has no frozen check, and ``make check-current-density`` with release 2.2's figures as bounds
