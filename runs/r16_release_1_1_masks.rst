..
   ------------------------------------------------------------------
   r16_release_1_1_masks.rst  Release 1.1 again, in five masks
   ------------------------------------------------------------------

==========================================================
r16 to r18: release 1.1 in five masks
==========================================================

The first build of release 1.1 (commit ``203b4dc``, runs r13 to r15)
changed seven masks. Its ECO stage took up every changed net's wiring
and let the router lay each one anew, so four nets lost their Metal4
wires and two neighbours moved on Metal4. Six ways of routing were tried
there and none held Metal4 ("r13 to r15: release 1.1", section 2).
Release 1.1 is now built with an ECO that keeps release 1.0's wires and adds only what the
change needs, and its GDS differs from release 1.0's in Metal1, Via1,
Metal2, Via2 and Metal3 alone. The RTL, the netlist changes and the 13
spares are those of the first build.

1 The ECO
=========

The ECO is now four steps on release 1.0's routed layout, all in
``make metal-eco``.

.. list-table:: Steps of the metal-only ECO
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Connect
     - ``flow/korcula_metal_eco.tcl``
     - joins the 13 spares to the logic by query, as before, and saves
       the database with release 1.0's wires untouched
   * - Cut
     - ``flow/korcula_eco_wires.py prune``
     - on each net that lost a pin, removes the wire that served only
       that pin, leaf by leaf from the pin, in the DEF
   * - Route
     - ``flow/korcula_eco_route.tcl``
     - in a session from the cut DEF, holds every other net as special
       wire, blocks Via3 and Metal4 outside the changed nets' own shapes
       there, and routes the 30 nets that gained a pin or were split
   * - Splice and time
     - ``flow/korcula_eco_wires.py splice``, ``flow/korcula_eco_final.tcl``
     - refuses the result if a routed net keeps a router marker, lays
       the changed nets' pieces onto the connected database, checks
       antennas and placement and times every mode

The router marks every held shape under the blocks (118,439 markers on
supplies and held nets). Those are left out, and the routed nets keep
none; ``make eco-splice-fails`` shows the splice refusing one. A database
read back from the DEF lists the ports in sorted order and its abstract
LEF no longer equalled release 1.0's, which stopped the first r16 at
``make handoff-unchanged``. The timing step therefore wires the
connected database instead.

The cut keeps two kinds of stub. One clock net,
``clknet_leaf_92__00543_``, reached the spare flop that now holds bit 7
of the ring through a short Metal4 bridge. The bridge stays, so the net
ends in a dead branch of about 24 um, cut back on Metal2 to 1 um beside
the spare flop. Its extracted wire capacitance is 5.4 fF, against 6.0 fF
in release 1.0. Where a cut left a point with vias alone, the cut wire
stays there as a 1 um stub, because the second r16 failed the
sign-off's routing check on one Metal2 minimum area at
``clknet_leaf_86__00543_``.

.. code-block:: text

   korcula: 13 spare cells used, 34 nets changed, 10 of them cut
   korcula: clknet_leaf_86__00543_ lost 1 pins: 1 wire pieces removed, 1 cut back
   korcula: clknet_leaf_92__00543_ lost 1 pins: 1 wire pieces removed, 1 cut back, the wire under a held layer kept
   korcula: 30 changed nets left to the router, 4 complete after the cut
   korcula: 40049 nets held, 30 routed
   korcula: 0 router markers on the routed nets, 118439 in all
   korcula: wiring of 34 changed nets taken over

The ECO runs in about 20 seconds. Two runs in separate build folders
gave the same DEF byte for byte.

2 Masks
=======

``make compare-gds`` compared release 1.1's GDS with release 1.0's
layer by layer and found the masks below changed, every other layer
unchanged and 0 instances moved. It now allows only these five masks.
The table sets their changed area beside the first build's.

.. list-table:: Masks changed against release 1.0, XOR area in um2
   :header-rows: 1

   * - Mask
     - First build (r13)
     - This build (r16)
   * - Metal1
     - 32.3
     - 1.8
   * - Via1
     - 2.7
     - 1.7
   * - Metal2
     - 3,832.9
     - 2,300.8
   * - Via2
     - 7.9
     - 4.1
   * - Metal3
     - 2,649.7
     - 1,688.5
   * - Via3
     - 0.6
     - unchanged
   * - Metal4
     - 376.7
     - unchanged

Metal1 and Via1 change because the ties to the spares' inputs run
partly on Metal1 and Via1 lands on the spares' pins. The new
connections need both routing directions, so Metal2, Via2 and Metal3
change as well. The changed area of Metal2 and Metal3 holds the
changed wires and the metal fill redone in windows around them, as in
the first build; it is 40% and 36% below the first build's, since fewer
wires moved.

3 Checks on the ECO layout
==========================

The frozen check starts from release 1.0's DEF and now holds Via3 and
Metal4 besides Via4 to TopMetal2: its ``layers`` list names the layers
that it keeps unchanged, as the check defines it, and so names the eight
layers from Via3 up. In r16 each of its 14 items found 0 changes, with 0
cells added, removed, resized or moved and 34 nets rerouted, against 51
in the first build. The project's own checks on the final layout gave
these results in r16.

.. list-table:: Project checks on the ECO layout (r16)
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the ECO netlist to the 1.1 RTL (own check)
     - EQUIVALENT, every compare point proved
   * - Scan shift through the four chains on the ECO netlist
     - 32,993 checks pass
   * - Four-state reset of the ECO netlist and of the RTL
     - 6,448 checks pass on each
   * - Spares left free
     - 691 in 64 groups, 1.69% of 40,774 instances, farthest instance
       148.5 um from a group with free spares; 13 in use
   * - Decap
     - 66.0% of the open row area
   * - Sample register clock spread
     - 0.089 ns at slow, 0.040 ns at fast
   * - Hand-off LEF and pad map against release 1.0's
     - byte for byte equal
   * - GDS against release 1.0's (``make compare-gds``)
     - the five masks above changed, 0 instances moved

The flow's own timing after the ECO gave setup +0.736 ns and hold
+0.198 ns at slow and hold +0.048 ns at fast; the sign-off's timing on
its own extraction gives the figures in section 4.

4 Runs
======

Run r16 built commit ``0b176a7`` from an empty build folder with
``make signoff SIGNOFF_ARGS=--record`` in 29 minutes, on 4 threads for
the layout and 8 for the sign-off command. The working tree differed
from the commit only in doc/integration.rst and this record. r16 passed
the project's checks and ended with SIGNOFF PASS, 30 checks passed and
none pending, and wrote its figures to runs/signoff.csv. Two earlier
attempts at r16 stopped: the first at ``make handoff-unchanged``, since
the timing step read the spliced DEF and the port order of its abstract
LEF changed, and the second at the sign-off's routing check, on one
Metal2 minimum area where the cut had left a point with vias alone
(section 1). The last lines of r16's report were these.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  routing      5 of 5 items passed, 500 s
   PASS  antenna      1 of 1 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  lvs          23 of 23 items passed, 959 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS korcula: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Figures of the first build (r13) and of this build (r16)
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Setup slack, all modes, slow
     - +0.969 ns
     - +0.969 ns
   * - Hold slack, all modes, fast
     - +0.078 ns
     - +0.072 ns
   * - Power and drop on VDD and VSS, BIST window (judged)
     - 71.2 mW, 0.70%, 0.41%
     - 71.2 mW, 0.70% (8.36 mV), 0.41% (4.87 mV)
   * - Power and drop, workload peak window (``make power-workload``)
     - 66.3 mW, 0.59%, 0.36%
     - 66.3 mW, 0.59% (7.04 mV), 0.36% (4.38 mV)
   * - Nets rerouted against release 1.0
     - 51
     - 34
   * - Wire length
     - 2,050,510 um
     - 2,050,520 um
   * - Timed endpoints, excepted endpoints
     - 87,604, 1,768
     - 87,604, 1,768
   * - Placed cells, cell area, decap
     - 41,657, 757,258 um2, 66.0%
     - unchanged
   * - Mutants, coverage
     - 29 of 30, 20 of 20; 98.4%, 96.7%
     - unchanged
   * - rtl check, compare points left to random cycles
     - 118 of 21,468
     - 118 of 21,468

The least hold slack, at fast in the functional and BIST modes, is on
the scan data input of the ring's ``cfg_flags_q[5]`` from
``control_seen_q``, in the ring beside the changed nets. r13's timing
reports are not kept, so its path is not compared here.

Run r17 built a fresh clone of the release commit ``772fdac`` from an
empty build folder with ``make signoff`` in 30 minutes. It passed the
project's checks and ended with SIGNOFF PASS, 30 checks passed, the
record check included (21 of 21 figures agree with r16's in
runs/signoff.csv). Its DEF is byte for byte r16's, and
``scripts/same_layout.py`` finds the two GDS files the same layout. The
clone stood in a folder with no locked limits beside it, so the lock
check was not applicable in r17; r16 ran it and found 0 of 1 locked
files missing or changed. The last lines of r17's report were these.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  lvs          23 of 23 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS korcula: 30 passed; not applicable: lock, rebuilt, levels, faults

Run r18, ``signoff run signoff/korcula.toml --release`` on r17's build,
ended with SIGNOFF PASS at the release bars in 20 minutes, 31 checks
passed with the lock and record checks and nothing open, with the same
setup, hold and power figures as r16. A first r18 on the same build
passed too, 30 checks, but its folder had no locked limits beside it and
so did not run the lock check; it was run again with them. The last
lines of r18's report were these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          23 of 23 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS korcula: 31 passed; not applicable: rebuilt, levels, faults

CI ran ``.ci/run`` on a fresh clone of the release commit with an empty
HOME and passed in 16 minutes.

5 Kit DRC deck
==============

``make kit-drc`` ran the kit's whole deck, with its extra rules and
antenna tables, on r16's GDS in 116 minutes, beside the other runs;
r17's GDS is the same layout. The deck left 7,448 markers, every one
inside the kit's own cells, by rule and cell as for release 1.0 and the
first build, and 0 outside them.

.. code-block:: text

   Pad.d1R                      bondpad_70x70                               4
   Pad.kR                       bondpad_CDNS_701964819630                 576
   metal1_pin_Offgrid           RM_IHPSG13_1P_256x64_c2_bm_bist          4096
   metal1_pin_Offgrid           RM_IHPSG13_1P_512x32_c2_bm_bist          2048
   drc_markers: 1 report databases, 7448 markers inside kit cells, 0 outside

The other 724 are the pad cells' recommended Pad.fR rules at their bond
pads.

6 Open and unchecked
====================

- The sign-off's rtl check leaves 118 of 21,468 compare points to random
  cycles, as in release 1.0; the project's equivalence check proves all
  of its compare points.
- The dead branch of ``clknet_leaf_92__00543_`` (section 1) stays in the
  layout. It is timed and extracted, and its only cost is its 24 um of
  wire.
- The three spare flops are on no scan chain. Their stuck-at faults, and
  those of the read-back mux and the gate into the update enable, are
  covered only by the functional testbench.
- The bench cannot see a hold that is taken late on a write, within the
  control-field rule's window, since the specification allows any
  symbol in it. A host written for release 1.0 that sets bit 7 is
  noticed only by the workload and hold runs, which count moving taps.
  A write that sets the hold and changes the step size at once is not
  tested. Two hand-made mutants of the new lines cannot reach an output
  and were not kept.
- One mutant, the lost reset of the bank controller's count, survives as
  in release 1.0.
- The SRAMs, pads and bond pads are black boxes to the sign-off's DRC
  and LVS, and the I/O pads' own current and IOVDD and IOVSS are left
  out of the static drop.
