..
   ------------------------------------------------------------------
   r26_current_density.rst  Supply grid current density of release 2.0
   ------------------------------------------------------------------

====================================================
r26: current density of the supply grid, release 2.0
====================================================

The core supply of korcula_chip enters at six VDD and six VSS pads and
runs through the pad cells' rails, TopMetal2 straps of 2 to 13.3 um on
the west and east sides, a core ring of 12 um on TopMetal1 and
TopMetal2, straps of 3.2 um on TopMetal1 and TopMetal2 at a pitch of
50.4 um, and via stacks down to Metal1 rails of 0.44 um. The SRAMs take
their supply on Metal4 pin strips through Via4 arrays. The sign-off
checks the static drop of this grid but not its current density.
``make check-current-density`` reads the drop analysis' current in every
resistor of both power windows, maps each resistor to the wire or via
of the routed layout that it stands for, and sets it against the limits
of the SG13G2 Process Specification (section 2.15, Maximum Current
Densities, 11 years at 105 C). On release 2.0 every layer passes. The
highest ratio is 0.332, on a Metal1 rail, a margin of 3.0 times.

1 Runs
======

Release 2.0's layout and its workload sign-off run (r23's build) were
read as they are. The BIST window's drop analysis was made for this
record, since r23's build holds only the workload's, and the ``flow``
entry of the sign-off's ``[vars]`` table takes the layout's folder with
``-D``. The runs below were made.

.. list-table:: Runs of this record
   :header-rows: 1

   * - What
     - Command
     - Time
     - Result
   * - BIST window's power and drop on release 2.0
     - ``signoff run signoff/korcula.toml -D power_run=bist -D flow=<r23 build>/flow/korcula
       --only bench,placement,power,ir,goals -j 4``
     - 24 min (bench 227 s, power 516 s, drop 693 s)
     - 42.24 mW, as record r20
   * - Current density on release 2.0, both windows
     - ``make check-current-density`` with the r23 build's DEF and currents
     - 2.5 min
     - PASS on all 13 layers
   * - Bad inputs
     - ``make check-current-density-fails``
     - 5.3 min
     - both bad grids fail (section 7)
   * - Drop of the grid without one strap, workload window
     - ``signoff run signoff/korcula.toml -D flow=<bad grid> --only ir -j 4``,
       then the check on that grid with its own currents
     - 10 min and 2 min
     - drop 0.47 %, every resistor mapped, PASS (section 7)

The make variables ``CURRENT_IR_workload``, ``CURRENT_IR_bist``,
``CURRENT_ACTIVITY``, ``CHECK_DEF`` and ``CHECK_WORK`` point the check
at another build. By default it reads ``build/signoff/korcula/ir`` and
``$(POWER_BIST_DIR)/ir``, so ``make power-bist`` must run first. The
check is not yet part of ``layout-checks`` or ``signoff``.

2 Limits
========

Every current of the drop analysis is multiplied by 1.25. The grid is a
linear network, so 1.25 times the power gives 1.25 times every current,
and the check works at the same margin as the static drop target. Each
element takes the larger current of the two windows, and the report
names the window. The limits are those of the specification's section
2.15, listed in the next table.

.. list-table:: Limits, 11 years at 105 C
   :header-rows: 1

   * - Layer
     - Limit
     - Narrow lines
   * - Metal1
     - 1 mA/um of width
     - 0.36 mA per line for widths of 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA/um of width
     - 0.6 mA per line for widths of 0.2 to 0.3 um
   * - TopMetal1
     - 15 mA/um of width
     -
   * - TopMetal2
     - 16 mA/um of width
     -
   * - Via1 to Via4
     - 0.4 mA per cut
     -
   * - TopVia1
     - 1.4 mA per cut
     -
   * - TopVia2
     - 10 mA per cut
     -

The technology LEF carries the same values as ``DCCURRENTDENSITY
AVERAGE`` of each layer, the cut layers' values equal to the
specification's per cut. The LEF has no limit for narrow lines.

The specification gives no temperature dependence of these limits for
SG13G2. Its only other figure, 20 years at 125 C, is for the SG13RH
variant. The margin against the 125 C slow timing corner can therefore
be stated only as the margin at 105 C, one over the worst ratio, in
section 3.

3 Grid by layer
===============

Both nets map completely: 567,618 VDD resistors onto 531,183 wire
segments and all 31,007 VDD vias, and 656,623 VSS resistors onto
619,511 wire segments and all 31,532 VSS vias. The next table gives, for
each layer, the worst element of either net.

.. list-table:: Worst element per layer at 1.25 times the power
   :header-rows: 1

   * - Layer
     - Elements
     - Worst ratio
     - Place (um)
     - Width or cuts
     - Current (mA)
     - Window
     - Element
     - Margin
   * - Metal1
     - 1,106,810
     - 0.332
     - VDD (396.7, 1179.4)
     - 0.44 um
     - 0.146
     - workload
     - rail between the west ring and the first strap
     - 3.0
   * - Metal2
     - 1,384
     - 0.031
     - VDD (350.6, 1179.4)
     - 0.29 um
     - 0.018
     - workload
     - Metal2 landing of the via stack under the west ring
     - 32.7
   * - Metal3
     - 1,664
     - 0.074
     - VDD (2101.0, 2005.0)
     - 18 um
     - 2.65
     - workload
     - pad rail of ``u_pad_sym_field``, beside ``u_pad_vdd_east``
     - 13.6
   * - Metal4
     - 7,392
     - 0.074
     - VDD (2122.1, 2005.0)
     - 15.8 um
     - 2.33
     - workload
     - pad rail, same place
     - 13.6
   * - Metal5
     - 3,841
     - 0.074
     - VDD (2121.0, 2005.0)
     - 18 um
     - 2.65
     - workload
     - pad rail, same place
     - 13.6
   * - TopMetal1
     - 17,126
     - 0.093
     - VDD (2123.9, 2021.7)
     - 5 um
     - 6.95
     - workload
     - pad ring rail from ``u_pad_sym_field`` to the filler north of
       ``u_pad_vdd_east``, 5 um wide in the filler
     - 10.8
   * - TopMetal2
     - 12,477
     - 0.065
     - VDD (364.2, 1125.2)
     - 3.2 um
     - 3.34
     - BIST
     - strap leaving the west ring
     - 15.3
   * - Via1 to Via4
     - 9,763, 9,763, 9,763, 15,635
     - 0.032
     - VDD (619.6, 733.3)
     - 8 cuts
     - 0.103
     - BIST
     - stack from a rail to a 3.2 um TopMetal1 strap
     - 31.1
   * - TopVia1
     - 14,439
     - 0.036
     - VDD (1829.2, 397.8)
     - 3 cuts
     - 0.153
     - BIST
     - SRAM strap to TopMetal1, ``u_bank1``
     - 27.5
   * - TopVia2
     - 3,176
     - 0.064
     - VDD (619.6, 722.0)
     - 1 cut
     - 0.640
     - BIST
     - strap crossing
     - 15.6

The last lines of the report are these.

.. code-block:: text

   PASS Metal1 0.3318
   PASS TopMetal1 0.0926
   PASS TopVia2 0.0640
   PASS current density

4 Supply pads
=============

A pad's current is the current that leaves its bond pad, summed over
the resistors from the bond pad into the pad cell. It is given for each
window in the next table, together with the worst ratio of those
resistors. Both nets' pads add up to 43.77 mA in the workload window and
36.33 mA in BIST, 1.25 times the core's current.

.. list-table:: Core supply pads at 1.25 times the power
   :header-rows: 1

   * - Pad
     - Workload (mA)
     - BIST (mA)
     - Bond link ratio
   * - ``u_pad_vdd_east``
     - 13.88
     - 10.71
     - 0.008
   * - ``u_pad_vdd_west``
     - 9.80
     - 8.63
     - 0.007
   * - ``u_pad_vdd_south_0``, ``_south_1``
     - 7.83, 8.90
     - 7.04, 7.06
     - 0.005, 0.006
   * - ``u_pad_vdd_north_0``, ``_north_1``
     - 2.66, 0.72
     - 2.34, 0.55
     - 0.002, 0.000
   * - ``u_pad_vss_east``
     - 14.04
     - 10.06
     - 0.008
   * - ``u_pad_vss_west``
     - 13.58
     - 13.36
     - 0.009
   * - ``u_pad_vss_south_0``, ``_south_1``
     - 1.14, 0.17
     - 0.92, 0.13
     - 0.001, 0.000
   * - ``u_pad_vss_north_0``, ``_north_1``
     - 8.16, 6.69
     - 7.15, 4.72
     - 0.005, 0.004

Inside the pad cell, the path from the bond pad port to the cell's rails
is a short in the drop analysis, because every port of the cell's supply
pin is joined to one terminal node. It therefore has no resistor, and it
carries the pad's whole current, at most 14.04 mA. The kit's cell is
taken as rated for that current.

From the pad cells' rails, the current runs along the pad ring to the
straps that cross to the core ring. The next table sets each side's
pads against the summed limit of its straps and gives the worst strap
and the worst element of the pad and corner cells' rails on the side.

.. list-table:: Pad ring to core ring, worst window
   :header-rows: 1

   * - Net, side
     - Straps
     - Limit (mA)
     - Pads (mA)
     - Ratio
     - Worst strap
     - Worst rail
   * - VDD west
     - 48 on TopMetal2, 2, 5 and 8 um
     - 5,088
     - 9.80
     - 0.002
     - 0.038
     - 0.070
   * - VDD east
     - 48 on TopMetal2
     - 5,184
     - 13.88
     - 0.003
     - 0.025
     - 0.093
   * - VDD north, south
     - none
     -
     - 3.37, 16.72
     -
     -
     - 0.010, 0.032
   * - VSS west
     - 50 on TopMetal2, 2 to 13.3 um
     - 5,333
     - 13.58
     - 0.003
     - 0.013
     - 0.062
   * - VSS east
     - 48 on TopMetal2
     - 5,269
     - 14.04
     - 0.003
     - 0.030
     - 0.051
   * - VSS north, south
     - none
     -
     - 14.85, 1.31
     -
     -
     - 0.030, 0.004

The grid has no strap from the pad ring to the core ring on the north
and south sides. Eight of the twelve core supply pads stand there, and
their current, up to 16.7 mA for VDD on the south side, reaches the core
ring round the corner cells and along the west and east pad rails. This
is within the limits by a wide margin (worst rail element 0.093, on the
east side), but it lengthens the path of those pads, and the drop
analysis already includes it. The cause is in the ring's pad connection
of the grid script: on the north and south sides the pads' rails run
parallel to the TopMetal2 ring, and no vertical TopMetal1 strap was
made from them. The smallest fix is a TopMetal1 strap from each north
and south supply pad's rail to the TopMetal2 ring. It was not tried
here, since the grid script is not part of this record.

5 SRAM supply pins
==================

Each SRAM pin (``VDD!``, ``VDDARRAY!``, ``VSS!``) reaches the grid
through 100 to 408 Via4 arrays of 24 cuts on its Metal4 strips. The
SRAM's own path from its pin to its cells is a short in the analysis,
like the pad cell's, so its current is the sum of the currents of those
Via4 arrays. That sum is an upper bound, because grid current can also
pass through a pin from one via to another. The highest sum is 4.47 mA
(``u_cap0`` ``VSS!`` in BIST) against a limit of 3,456 mA, and the worst
single Via4 array on an SRAM pin has a ratio of 0.006.

6 I/O supplies
==============

IOVDD and IOVSS carry the output pads' load current, which the drop
analysis leaves out. Each output's average current is C V f with 10 pF,
3.3 V and f half the output's transition rate in the workload window,
from the sign-off's activity. The forwarded ``sym_clk`` alone takes
1.90 mA (6.26 mW into its load). Each output is counted to the nearest
IOVDD pad along the pad ring, which pairs with its nearest IOVSS pad.
The I/O rails run unbroken round the ring, so neighbouring pairs share
the current. The next table gives each pair's share.

.. list-table:: Outputs per I/O supply pair, workload window
   :header-rows: 1

   * - Pair
     - Outputs
     - On one edge
     - Average (mA)
   * - ``u_pad_iovdd_east_0``, ``u_pad_iovss_east_0``
     - ``sym_clk``, ``sym_data[5:0]``, ``status``
     - 7
     - 2.43
   * - ``u_pad_iovdd_east_1``, ``u_pad_iovss_east_1``
     - ``sym_data[7:6]``, ``sym_valid``, ``sym_seg``, ``sym_field``
     - 5
     - 0.53
   * - ``u_pad_iovdd_north``, ``u_pad_iovss_north``
     - ``ring_dout``
     - 1
     - 0.003
   * - ``u_pad_iovdd_west``, ``u_pad_iovss_west``
     - none
     - 0
     - 0

``sym_data[7:0]``, ``sym_valid``, ``sym_seg`` and ``sym_field`` change on
the same edge of the symbol clock as the forwarded ``sym_clk``, so 12
outputs, all on the east side, can switch at once. ``ring_dout``
follows the ring clock and ``status`` changes rarely. The peak load
current of one output is taken as C times 0.8 V over the Liberty's 10 %
to 90 % output transition at 10 pF (input transition 0.1 ns). The
figures that a package engineer needs for each pair are these.

.. list-table:: Simultaneous switching, 10 pF per output
   :header-rows: 1

   * - Pair
     - Outputs on one edge
     - Edge, fast / typ / slow (ns)
     - Peak per output, fast / typ (mA)
     - Peak of the pair, fast / typ (mA)
   * - east_0
     - 7
     - 1.61 to 1.73 / 2.27 to 2.45 / 3.55 to 3.75
     - 16.4 / 11.7
     - 115 / 82
   * - east_1
     - 5
     - same
     - 16.4 / 11.7
     - 82 / 58
   * - east side together
     - 12
     - same
     - 16.4 / 11.7
     - 197 / 140
   * - north
     - 1
     - same
     - 16.4 / 11.7
     - 16 / 12

The peak current slope and the ground bounce need a package model with
the bond wires' and leads' inductance, which the project does not have.
They remain open.

7 Bad inputs
============

``make check-current-density-fails`` builds two bad layouts from the
release's DEF with ``tests/cases/bad_current_via.py`` and
``tests/cases/bad_current_strap.py`` and runs the check on each with
the good grid's currents. The next table gives what each one changes
and how the check fails.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Input
     - Change
     - Failure
   * - One-cut via
     - the via with the highest current per cut against its limit,
       the TopVia2 array of 6 cuts at VDD (350.16, 1125.18) under the
       west ring, 3.34 mA, becomes a single cut
     - the data hold two of the solver's via resistors where the layout
       now has one cut, so the currents no longer fit the layout
   * - Strap removed
     - the VDD TopMetal1 strap of 3.2 um at x 1980.36 um, y 1609.65 to
       2065.86 um, is deleted
     - 56 resistors lie on no shape of the layout

The check's lines for the two inputs are these.

.. code-block:: text

   CUTS via6_7_12000_3200_1_6_1960_1960_single at (350.160, 1125.180) has 1 cut(s) in the layout and 2 resistors in the current data
   FAIL VDD mapping 1 vias have fewer cuts in the layout than resistors in the current data
   UNMAPPED TopMetal1 (1980.360, 1610.280) to TopMetal1 (1980.360, 1617.840): no shape or via of the layout carries it
   FAIL VDD mapping 56 of 567618 resistors map to no layout element

Neither bad input fails on a limit. The one-cut via would carry 3.34 mA
through its single cut at the good grid's currents, a ratio of 0.334,
and no via of the grid, cut down to one cut, carries more than its cut's
limit. The largest via currents are 0.07 mA on Via1 to Via4, 0.15 mA on
TopVia1 and 3.3 mA on TopVia2.

The grid without the strap was also analysed on its own, with the
sign-off's drop check on the bad DEF in the workload window. Its
currents map onto the bad layout completely (56 VDD resistors fewer)
and the check passes, since one strap fewer moves little current. The
next table compares the layers that changed most.

.. list-table:: Grid without one VDD strap, its own currents, workload window
   :header-rows: 1

   * - Layer
     - Release 2.0
     - Without the strap
   * - Metal1
     - 0.3318
     - 0.3332
   * - TopMetal1
     - 0.0926
     - 0.0917
   * - TopVia2
     - 0.0499
     - 0.0501
   * - VDD static drop
     - 0.47 %
     - 0.47 %

A drop analysis of the one-cut via was not run.

8 Method
========

The check reads the DEF's VDD and VSS special wiring, the DEF's via
definitions (a generated via's cut count from its ROWCOL) and the
technology LEF's fixed vias, and the supply pins of the pads, corner and
filler cells, bond pads, SRAMs and standard cells from their LEFs. A
resistor on one layer maps to the shapes that hold both its ends, or to
the chain of shapes along it. A grid wire counts at its drawn width. A
pin or via block counts at its extent across the resistor, so the bond
pad port of 3 um depth counts at its length of 70 um. Where a resistor
crosses several shapes, the narrowest point counts. A resistor between
two layers maps to the via of that cut layer that holds one of its ends
or, when the solver has merged both ends off the via's metal, to the
nearest such via within 10 um. The current of a via is the sum of its
resistors, shared evenly by its cuts. A resistor that maps to nothing,
a via with more resistors than cuts, a grid layer without elements, and
a missing or unreadable file each fail the check.

9 Open and unchecked
====================

- The check rests on the drop analysis' own model. Current enters only
  at the supply bond pads, and the pads' own I/O current is not in the
  core nets.
- A via array's current is taken as shared evenly by its cuts. The
  solver merges a large array's cuts into a few nodes, so the current of
  a single cut at an array's edge is not known.
- A rail's worst element is the solver's segment between two nodes.
  Where the solver merged parallel shapes, the check takes the width of
  one shape, which can only overstate the density.
- The pad cells' and SRAMs' paths from their pins to their cells are
  shorts in the analysis and are not checked. The kit rates the pad
  cells.
- The limits hold at 105 C. The specification gives none at 125 C and
  no temperature dependence, so the margins of section 3 are margins at
  105 C.
- The north and south supply pads have no strap to the core ring
  (section 4).
- The peak current slope and ground bounce of the I/O supplies need a
  package model (section 6).
- The bad inputs fail because their currents no longer fit the layout,
  not on a limit. No layout with a current above a limit was at hand to
  test the limit itself, and the one-cut via was not analysed again.
