..
   ------------------------------------------------------------------
   r31_release_2_1_pads.rst  Core supply pads of release 2.1
   ------------------------------------------------------------------

=============================================
r31: core supply pads of release 2.1, before
=============================================

Release 2.1 joins the pad ring's core rails to the core ring by the
grid generator's TopMetal2 straps on the west and east sides only. This
record gives release 2.1's own pad table, which records r26 and r28 did
not hold (r26's figures are release 2.0's): each core supply pad's
current in the workload and BIST windows at 1.25 times their power, its
ratio to its net's mean, the straps that land on its cell, the current
through the corner cells' rails, and the drop per rail and window. It is
the before table of release 2.2, and its largest pad currents and drops
are the limits of release 2.2's targets in the Makefile
(``CURRENT_TARGETS``).

1 Runs
======

Release 2.1's layout and both windows' drop analyses were read as they
are from run r28's build (commit c6a90ca, whose final DEF equals that of
the release commit 5eac42b, run r30): the workload window from r28's
sign-off run and the BIST window from ``make power-bist`` on the same
build. The current-density check was run with the options of release
2.2's targets on that DEF and those currents.

.. list-table:: Runs of this record
   :header-rows: 1

   * - What
     - Command
     - Result
   * - Pad table, both windows
     - ``scripts/check_current_density.py`` with r28's DEF, ``ir`` folders and activity, and
       ``$(CURRENT_TARGETS)``
     - every layer within its limits as in r28 (worst 0.312, a Metal1 rail); release 2.2's
       targets missed, as expected (section 4)
   * - The same with ``--largest-pad workload=1.0``
     - as above
     - fails on the ten pads above 1 mA, so the limit is read

2 Pad table
===========

The table gives the current leaving each core supply pad at 1.25 times
each window's power, and its ratio to the mean of its net's six pads.
Each net's pads carry 42.342 mA in the workload window and 35.427 mA in
the BIST window, means of 7.057 and 5.904 mA.

.. list-table:: Core supply pads of release 2.1, 1.25 times each window's power
   :header-rows: 1

   * - Pad
     - Side
     - Workload mA
     - x mean
     - BIST mA
     - x mean
     - Straps landing on its cell
   * - ``u_pad_vdd_east``
     - east
     - 13.403
     - 1.899
     - 10.432
     - 1.767
     - none
   * - ``u_pad_vdd_north_0``
     - north
     - 2.570
     - 0.364
     - 2.278
     - 0.386
     - none
   * - ``u_pad_vdd_north_1``
     - north
     - 0.691
     - 0.098
     - 0.539
     - 0.091
     - none
   * - ``u_pad_vdd_south_0``
     - south
     - 7.578
     - 1.074
     - 6.867
     - 1.163
     - none
   * - ``u_pad_vdd_south_1``
     - south
     - 8.621
     - 1.222
     - 6.908
     - 1.170
     - none
   * - ``u_pad_vdd_west``
     - west
     - 9.478
     - 1.343
     - 8.403
     - 1.423
     - none
   * - ``u_pad_vss_east``
     - east
     - 13.555
     - 1.921
     - 9.788
     - 1.658
     - TopMetal2 8 um, 36 cuts
   * - ``u_pad_vss_north_0``
     - north
     - 7.889
     - 1.118
     - 6.960
     - 1.179
     - none
   * - ``u_pad_vss_north_1``
     - north
     - 6.468
     - 0.917
     - 4.587
     - 0.777
     - none
   * - ``u_pad_vss_south_0``
     - south
     - 1.093
     - 0.155
     - 0.895
     - 0.152
     - none
   * - ``u_pad_vss_south_1``
     - south
     - 0.168
     - 0.024
     - 0.121
     - 0.021
     - none
   * - ``u_pad_vss_west``
     - west
     - 13.169
     - 1.866
     - 13.075
     - 2.214
     - TopMetal2 8 um, 36 cuts (two)

Only two of the twelve pads are strapped to the core ring on their own
cell. The west and east VDD pads stand beyond the end of the vertical
rings (y 2005 to 2085 um against ring ends at 2065.86 um), and the grid
generator's west and east VDD straps stop at y 1978 and 1953 um. Their
current, like that of the eight north and south pads, runs along the
pad cells' rails to the nearest strap. Release 2.1's README counted
eight unstrapped pads; the count is ten.

The largest pad currents are 13.555 mA in the workload window
(``u_pad_vss_east``) and 13.075 mA in the BIST window
(``u_pad_vss_west``). The lowest are ``u_pad_vss_south_1`` at 0.024 and
0.021 times the VSS mean and ``u_pad_vdd_north_1`` at 0.098 and 0.091
times the VDD mean.

3 Pad ring, corners and drop
============================

The grid generator's straps by side, with their summed limit at the
kit's 16 mA/um for TopMetal2, and the worst ratio of any pad or corner
cell rail element on the side, are as in record r28.

.. list-table:: Straps from the pad ring to the core ring, release 2.1
   :header-rows: 1

   * - Net
     - Side
     - Straps
     - Widths (um)
     - Limit (mA)
     - Pads' current, workload / BIST (mA)
     - Worst rail element
   * - VDD
     - west
     - 48
     - 2, 5, 8
     - 5,088
     - 9.478 / 8.403
     - 0.0676
   * - VDD
     - north
     - 0
     -
     -
     - 3.261 / 2.817
     - 0.0097
   * - VDD
     - east
     - 48
     - 2, 5, 8
     - 5,184
     - 13.403 / 10.432
     - 0.0895
   * - VDD
     - south
     - 0
     -
     -
     - 16.200 / 13.775
     - 0.0310
   * - VSS
     - west
     - 50
     - 2, 5, 8, 13.33
     - 5,333
     - 13.169 / 13.075
     - 0.0602
   * - VSS
     - north
     - 0
     -
     -
     - 14.357 / 11.547
     - 0.0293
   * - VSS
     - east
     - 48
     - 2, 5, 8, 13.33
     - 5,269
     - 13.555 / 9.788
     - 0.0495
   * - VSS
     - south
     - 0
     -
     -
     - 1.261 / 1.017
     - 0.0040

The west and east sides' straps are 318 um (VDD) and 333 um (VSS) wide
in total on the west, 324 um and 329 um on the east. The corner cells'
rails carry core current between the sides. The table gives the largest
current of any rail element of each corner cell.

.. list-table:: Largest rail element current in each corner cell, release 2.1
   :header-rows: 1

   * - Corner cell
     - Net
     - Workload mA
     - BIST mA
     - Layer
   * - ``IO_CORNER_NORTH_WEST_INST``
     - VDD
     - 1.573
     - 1.394
     - TopMetal1
   * - ``IO_CORNER_NORTH_EAST_INST``
     - VDD
     - 0.089
     - 0.069
     - Metal3
   * - ``IO_CORNER_SOUTH_EAST_INST``
     - VDD
     - 5.394
     - 4.321
     - TopMetal1
   * - ``IO_CORNER_SOUTH_WEST_INST``
     - VDD
     - 4.730
     - 4.286
     - TopMetal1
   * - ``IO_CORNER_NORTH_WEST_INST``
     - VSS
     - 4.857
     - 4.287
     - TopMetal1
   * - ``IO_CORNER_NORTH_EAST_INST``
     - VSS
     - 0.392
     - 0.278
     - Metal5
   * - ``IO_CORNER_SOUTH_EAST_INST``
     - VSS
     - 0.160
     - 0.116
     - TopMetal1
   * - ``IO_CORNER_SOUTH_WEST_INST``
     - VSS
     - 0.685
     - 0.561
     - TopMetal1

The north-east corner's figure is low because the drop analysis has no
TopMetal1 resistor across that corner cell: its nodes stop 2.5 um short
of it. A corner element is a resistor with an end inside the corner
cell.

The worst static drop per rail is computed from each window's node
voltages at 1.2 V nominal and agrees with the sign-off's own figure.

.. list-table:: Worst static drop, release 2.1, at each window's power
   :header-rows: 1

   * - Window
     - Rail
     - Drop
     - Worst node
   * - workload
     - VDD
     - 0.467 % (5.600 mV)
     - ``clkbuf_leaf_105__00554_`` (858.2, 1186.8)
   * - workload
     - VSS
     - 0.282 % (3.379 mV)
     - a decap cell at (1886.6, 1327.2)
   * - BIST
     - VDD
     - 0.448 % (5.376 mV)
     - a filler cell at (583.4, 892.1)
   * - BIST
     - VSS
     - 0.261 % (3.137 mV)
     - a filler cell at (625.7, 1485.5)

4 Against release 2.2's targets
===============================

Release 2.1 misses two of release 2.2's targets, as it must: 2 of 12
pads strapped on their own cell, and the pad share of 0.5 times the
mean, which ``u_pad_vdd_north_0``, ``u_pad_vdd_north_1``,
``u_pad_vss_south_0`` and ``u_pad_vss_south_1`` miss in both windows.
It meets its own largest pad currents and drops, which are the limits.
The check ends with ``FAIL current density: 9 failure(s)``.

5 Not checked
=============

The pad cells' own path from the bond pad to their rails is a short in
the drop analysis, so the pad currents are the grid's division of the
load between ideal sources at the pad cells. The corner cells' inner
layout is a black box, and the north-east corner has no element in the
current data.
