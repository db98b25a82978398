..
   ------------------------------------------------------------------
   r37_release_3_0_outline.rst  Release 3.0: outline, pad ring and first layout
   ------------------------------------------------------------------

======================================================
r37: release 3.0, outline, pad ring and first layout
======================================================

Release 3.0 lays the chip out afresh at a starting utilization of 70%.
The standard cells (flops at the size of their scan twins) and SRAMs
take 1,351,581 um2, which over 0.96 S2 gives a core side S of 1,418 um,
rounded up to 1,420 um (69.82%, 69.95% by the utilization check on the
snapped core). The die is 2,180 um square (4,752,400 um2, locked limit
5,000,000 um2). This record gives the trials that decided S, the test
of the pad gap, the load map that placed the core supply pads, and the
three faults that the first full layout showed to the sign-off and the
project's checks. The release runs are in record r38.

1 Outline trials
================

Both trials are fresh layouts at S = 1,420 um, judged at placement and
global route with scan flops, clock gates, 5% OCV and the clock
uncertainty in. Neither was routed in detail before the decision.

.. list-table:: Trials at S = 1,420 um
   :header-rows: 1

   * - Trial
     - Change
     - Setup at slow after placement
     - Global route, edges over capacity
     - Tightest area (um)
   * - t1 (1bdbd10 with an 80 um channel and a 40 um gap)
     - release 2.2's floorplan rules at the new S, placement density 0.74
     - +0.784 ns (``u_scorer/u_field_sync/sum_q[18]``)
     - 12 (Metal2 3, Metal3 2, Metal4 5, Metal5 2)
     - (604.8, 1267.2) to (633.6, 1296.0), 93%
   * - t2 (1bdbd10)
     - capture channel 100 um, gap above the kept corner 50 um
     - +0.551 ns (the same register)
     - 1 (Metal4, 18 on 17 tracks)
     - (633.6, 820.8) to (662.4, 849.6), 87%
   * - t3 (06a4649)
     - core supply pads at their loads, divider held
     - not judged again
     - 0
     - (604.8, 820.8) to (633.6, 849.6), 89%

In t1, eight of the twelve edges lay in the upper capture channel
(x 568 to 641 um, y 1,238 to 1,505 um), where the read registers
(``u_cap2/dout_q``, ``u_cap3/dout_q``) and the scorer's sample registers
fill the 80 um channel and their wires run along it on the vertical
layers, and four in the 40 um gap between the kept corner and the
capture SRAMs (x 641 to 648 um), which the channel's wires take round
the corner. The placement packs the rows left by the macros to 73% at
the start (0.7295 minimum feasible density), so the channel gets no
spare room. t2 widened the channel by a quarter and the gap to 50 um.
The engine region between bank2 and bank3 narrowed from 690 to 670 um.
The one edge left in t2 is in the upper channel with the channel's
other edges below capacity (the open router's global route of the same
placement, ``make build/t2/8_groute.congestion.png``, reports none).
The setup slack fell by 0.23 ns at placement, which is 3% of the period
against the 5% allowed, and was +0.951 ns after the global-route
repair. 70% holds, so S stays at 1,420 um and no 10 um step was taken.
The floorplan picture and the congestion map are in ``doc/``.

2 Pad gap
=========

The kit's IOVdd pad has contacts 0.085 um from its cell edge, and its
neighbours' contacts stand 0.09 um from theirs, so an abutting pad
breaks Cnt.b (0.18 um). A test layout of three pad rows from the kit's
I/O library was run through the kit's whole DRC deck (130 s):

.. list-table:: Pad gap test, the kit's whole deck
   :header-rows: 1

   * - Row
     - Pads, west to east
     - Cnt.b markers
   * - 1
     - Out16mA, Filler200, IOVdd, Filler200, Out16mA, IOVss, Out16mA
     - 0
   * - 2
     - IOVss, Filler200, IOVdd, Filler200, In, Vdd, Vss
     - 0
   * - 3
     - IOVss, IOVdd, In (abutting)
     - 41, all at the IOVdd pad's east edge

The other markers of that run (AFil.g, GFil.g, M1.j, M2.j) are the
global densities of a layout of pads alone. The 1 um filler
(sg13g2_Filler200) is the narrowest, so each IOVDD pad stands 1 um
from both neighbours. The east row then takes 18 x 80 + 4 x 1 =
1,444 um of its 1,540 um, where 80 um gaps would need 1,760 um.

3 Load map
==========

The core supply pads are placed at the load that they feed. The first
layout at the new outline (t2, routed and signed off in a trial run)
gave the workload window's power by nearest core side
(``scripts/load_map.py``, ``make load-map``):

.. list-table:: Power by nearest core side, first layout (t2), workload window
   :header-rows: 1

   * - Side
     - mW
     - Share
     - 25%, 50%, 75% of the side's power at (um)
     - Supply pads in t2 (centre, um)
     - Supply pads in release 3.0 (centre, um)
   * - West
     - 10.44
     - 0.257
     - 945, 1,069, 1,348
     - VSS 1,138, VDD 1,458
     - VDD 1,058, VSS 1,378
   * - East
     - 16.11
     - 0.397
     - 883, 1,075, 1,314
     - VSS 946, VDD 1,314
     - the same
   * - North
     - 6.25
     - 0.154
     - 1,065, 1,273, 1,385
     - VDD 958, VSS 1,038, VDD 1,638, VSS 1,718
     - VDD 973, VSS 1,053, VDD 1,275, VSS 1,355
   * - South
     - 7.80
     - 0.192
     - 1,070, 1,235, 1,360
     - VDD 684, VSS 872, VDD 1,408, VSS 1,596
     - VDD 970, VSS 1,050, VDD 1,370, VSS 1,450

The west side's power lies in two peaks at the two capture SRAM pairs
(3.8 mW each at y 900 and 1,300 um), and the VDD pad, release 2.2's
weakest, now stands at the side's median between them. The pads of the
north and south sides moved from the ends of the load into its middle
half. The east side's load spreads over its whole length, and with
96 um of free row the pads stay at its quartiles. The current check on
the release layout (record r38) judges the result.

4 Faults of the first layout
============================

t2 was taken to a GDS and a trial sign-off run (SIGNOFF FAIL, 27
passed). Three faults were fixed before the release build:

.. list-table:: Faults found on the first layout
   :header-rows: 1

   * - Check
     - Fault
     - Fix
   * - sign-off, clocks
     - port skew 1.285 ns in the shift and capture modes (limit 1.2 ns):
       the ``sym_clk`` divider's clock pin was moved 1.379 ns up its
       branch, to 1.09 ns against a mean of 2.375 ns
     - the divider takes no net more than 1.15 ns ahead of the core
       registers' mean (1.055 ns in the release layout), and the
       ``sym_clk`` registers stay 0.09 ns after the core's mean
       (06a4649)
   * - sign-off, drc
     - GFil.g, global GatPoly density under 15%: the cells bring 8.7%
       (11.3% in release 2.2) and the fill 4.2%
     - a larger fill pattern first, 42% poly and 28% diffusion: 15.7%
       poly and 36.5% diffusion on the release candidate (7930b9e)
   * - project, clock tree
     - a leaf buffer whose only sink moved up the tree drove nothing,
       so its net had no parasitics
     - the tree stage removes idle clock buffers (d3fa567)

The record check failed too, on the die, core and wire length, which
the release build's record replaces.

The router reports a few shorts (11 in t2, 6 in t3) between north and
south VSS straps and I/O fillers. The platform's LEF gives every I/O
filler a TopMetal1 obstruction 80 um wide, whatever the filler's width
(1 to 50 um), and the straps cross the part beyond the filler. The
GDS holds no short there, and the sign-off's routing check passed on
t2. Release 2.2's straps stood over the same fillers and passed the
sign-off and the kit's deck, but were added after routing, where the
router never saw them.
