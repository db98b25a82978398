..
   ------------------------------------------------------------------
   r32_release_2_2.rst  Release 2.2: straps from the pad ring to the core ring
   ------------------------------------------------------------------

===========================================================
r32: release 2.2, straps from the pad ring to the core ring
===========================================================

Release 2.2 is release 2.1 with 123 straps from the pad ring's core
rails to the core ring, added by ``flow/korcula_straps.tcl`` to release
2.1's routed and filled database in TopMetal1, TopVia2 and TopMetal2
alone. The north and south sides get a VDD strap on TopMetal2 over every
I/O cell of 50 um or more and a VSS strap on TopMetal1 on every VSS core
stripe, and the west and east VDD pads, which the grid's own straps
miss, get one on their own port. All twelve core supply pads are now
strapped on their own cell. The worst static drop fell from 5.60 to
3.19 mV in the workload window and from 5.38 to 3.42 mV in the BIST
window, and the worst element of the grid from 0.312 to 0.212 of its
current limit. One target stays open: the west VDD pad carries 0.456 of
the VDD mean in the workload window, against 0.5 (section 4).

The first layout (runs r32 and r33) had VDD straps up to 40 um wide. It
passed the sign-off, but the kit's whole DRC deck marked 22 of its
straps with the slit rule Slt.c.TM2 (TopMetal2 wider than 30 um), which
the sign-off's deck does not hold. The released layout has straps of
30 um at most (commit 663df2a) and was signed off again (runs r35 and
r36). Its figures are given throughout, the first layout's where they
are marked so.

1 Runs
======

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r32
     - first layout: fresh clone of 158d99f, empty build folder,
       ``make signoff SIGNOFF_ARGS=--record`` (50 min)
     - SIGNOFF PASS, 30 checks passed, frozen 18 of 18; BIST window PASS; the current check
       failed on the west VDD pad's workload share (0.429), which b45a176 lists open
   * - r33
     - first layout: ``signoff run signoff/korcula.toml --release`` on r32's build, checkout of
       b45a176 (36 min)
     - SIGNOFF PASS at the release bars, 31 checks passed with the lock, frozen 18 of 18 and
       the record check 21 of 21
   * - kit deck
     - first layout: ``make kit-drc`` (141 min)
     - 7,448 markers inside the kit's cells as in release 2.1, and 22 outside them, Slt.c.TM2
       on the 40 um straps; fixed in 663df2a
   * - r35
     - released layout: fresh clone of 663df2a, empty build folder,
       ``make signoff SIGNOFF_ARGS=--record`` (53 min): release 2.1 rebuilt from 5eac42b,
       the strap stage, GDS, hand-off views, the project's checks, the sign-off, the BIST
       window and the current check
     - SIGNOFF PASS, 30 checks passed, frozen 18 of 18; BIST window PASS; current check PASS
       with the west VDD pad's workload share OPEN; ``make signoff`` ended without error
   * - r36
     - released layout: ``signoff run signoff/korcula.toml --release`` on r35's build
     - SIGNOFF PASS at the release bars, 31 checks passed with the lock, frozen 18 of 18 and
       the record check 21 of 21; nothing open

``make base-unchanged`` in r32 and r35 found release 2.1's rebuilt DEF
equal to that of runs r28 and r30 (sha256 99cc4a87...). The final DEF of
r35 equals that of the working build on which the kit's deck ran, and
the two GDS files hold the same layout (``scripts/same_layout.py``).

2 Straps
========

The stage's report gives every strap by I/O cell: layer, width, length,
TopVia2 cuts where it lands (none where it lands on the same layer), the
ring segment it joins, its distance to the nearest shape of another
supply net and, for VDD, to the IOVSS TopMetal2 rail of its cell. An
excerpt follows, with the totals.

::

   cell                   side  net layer        at um  width length  cuts  lands on                               other net um     IOVSS rail um
   u_pad_vdd_north_0      north VDD TopMetal2   355.83  30.00  72.64     0  VDD ring TopMetal2 y 2053.86-2065.86   5.00 VSS         18.82
   u_pad_vss_north_0      north VDD TopMetal2   430.00  30.00  76.14   135  VDD ring TopMetal2 y 2053.86-2065.86   5.00 VSS         7.50
   u_pad_vdd_north_0      north VSS TopMetal1   380.76  24.00  68.14    60  VSS ring TopMetal2 y 2036.86-2048.86   7.00 VDD         -
   u_pad_vss_north_0      north VSS TopMetal1   431.16  24.00  68.14    60  VSS ring TopMetal2 y 2036.86-2048.86   7.00 VDD         -
   u_pad_vss_north_0      north VSS TopMetal1   481.56  24.00  68.14    60  VSS ring TopMetal2 y 2036.86-2048.86   7.00 VDD         -
   u_pad_vdd_south_0      south VDD TopMetal2   510.00  30.00  74.28     0  VDD ring TopMetal2 y 345.78-357.78     5.00 VSS         23.80
   u_pad_vss_south_1      south VDD TopMetal2  1790.00  30.00  77.78   135  VDD ring TopMetal2 y 345.78-357.78     5.00 VSS         7.50
   u_pad_vdd_south_0      south VSS TopMetal1   531.96  24.00  69.78    72  VSS ring TopMetal2 y 362.78-374.78     7.00 VDD         -
   u_pad_vdd_west         west  VDD TopMetal2  2041.08  30.00  72.66    36  VDD ring TopMetal1 x 344.16-356.16     5.00 VSS         14.88
   u_pad_vdd_east         east  VDD TopMetal2  2041.08  30.00  72.58    36  VDD ring TopMetal1 x 2053.92-2065.92   5.00 VSS         14.88
   north VDD 25 straps, 750.00 um wide in total
   north VSS 33 straps, 792.00 um wide in total
   south VDD 30 straps, 883.84 um wide in total
   south VSS 33 straps, 792.00 um wide in total
   west VDD 1 straps, 30.00 um wide in total
   east VDD 1 straps, 30.00 um wide in total
   123 straps added

Every VSS strap keeps 7.0 um from the VDD rail of its cell and 11.6 um
from the VDD core stripes, and every VDD strap 5.0 um from the inner
ring (the rings' own spacing). No VDD strap comes closer than 7.5 um to
an IOVSS rail. On the north and south sides the straps are 750 and
884 um wide in total for VDD and 792 um for VSS, against 324 and
333 um per supply pad on the west and east sides (648 and 667 um for two
pads). No strap is wider than 30 um, the widest TopMetal2 that the kit's
deck allows without slits. Only the window fill of TopMetal1
(220,588 um2 of windows, 1,084 base fill shapes replaced) and TopMetal2
(236,076 um2, 331 shapes) was redone.

3 Frozen check and masks
========================

The sign-off's frozen check compares the final DEF with release 2.1's
rebuilt DEF:

::

   PASS  frozen       18 of 18 items passed, 138 s (r35)
   netlist, placement, base_layers, clock_tree, pins, pin_order, outline, ports: 0 changes
   layer/Metal1 to layer/Metal5, Via1 to Via4, TopVia1: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The two nets are VDD and VSS: the DEFs differ only in the VIAS section
(six new TopVia2 arrays) and at the ends of the VDD and VSS special
nets. The new masks are TopMetal1, TopVia2 and TopMetal2, three layers.
Every other mask, fill included, is release 2.1's.

4 Pad currents
==============

The table gives each core supply pad's current at 1.25 times each
window's power, with its ratio to its net's mean, release 2.1's (record
r31) beside release 2.2's (r35).

.. list-table:: Core supply pads, release 2.1 and release 2.2, 1.25 times each window's power
   :header-rows: 1

   * - Pad
     - 2.1 workload mA (x mean)
     - 2.2 workload mA (x mean)
     - 2.1 BIST mA (x mean)
     - 2.2 BIST mA (x mean)
   * - ``u_pad_vdd_east``
     - 13.403 (1.899)
     - 5.464 (0.774)
     - 10.432 (1.767)
     - 3.844 (0.651)
   * - ``u_pad_vdd_north_0``
     - 2.570 (0.364)
     - 4.654 (0.660)
     - 2.278 (0.386)
     - 4.034 (0.683)
   * - ``u_pad_vdd_north_1``
     - 0.691 (0.098)
     - 9.588 (1.359)
     - 0.539 (0.091)
     - 7.495 (1.269)
   * - ``u_pad_vdd_south_0``
     - 7.578 (1.074)
     - 7.046 (0.999)
     - 6.867 (1.163)
     - 6.667 (1.129)
   * - ``u_pad_vdd_south_1``
     - 8.621 (1.222)
     - 12.373 (1.753)
     - 6.908 (1.170)
     - 10.011 (1.695)
   * - ``u_pad_vdd_west``
     - 9.478 (1.343)
     - 3.215 (0.456)
     - 8.403 (1.423)
     - 3.377 (0.572)
   * - ``u_pad_vss_east``
     - 13.555 (1.921)
     - 4.885 (0.692)
     - 9.788 (1.658)
     - 3.185 (0.540)
   * - ``u_pad_vss_north_0``
     - 7.889 (1.118)
     - 7.811 (1.107)
     - 6.960 (1.179)
     - 7.353 (1.245)
   * - ``u_pad_vss_north_1``
     - 6.468 (0.917)
     - 11.437 (1.621)
     - 4.587 (0.777)
     - 7.991 (1.353)
   * - ``u_pad_vss_south_0``
     - 1.093 (0.155)
     - 4.020 (0.570)
     - 0.895 (0.152)
     - 3.158 (0.535)
   * - ``u_pad_vss_south_1``
     - 0.168 (0.024)
     - 7.767 (1.101)
     - 0.121 (0.021)
     - 5.883 (0.996)
   * - ``u_pad_vss_west``
     - 13.169 (1.866)
     - 6.421 (0.910)
     - 13.075 (2.214)
     - 7.855 (1.330)

The means are 7.057 mA (workload) and 5.904 mA (BIST) for each net. The
largest pad current fell from 13.555 to 12.373 mA in the workload window
and from 13.075 to 10.011 mA in the BIST window, both at
``u_pad_vdd_south_1``, one of the two VDD pads of the south half. The
corner cells' largest rail currents fell from at most 5.39 mA (VDD,
south-east) to at most 1.27 mA (VSS, north-west).

Every pad except one carries at least half its net's mean in both
windows. ``u_pad_vdd_west`` carries 0.456 in the workload window and
0.572 in the BIST window. Three attempts were made at it on the first
layout, each at a different cause, with the workload window's drop
analysis run again on each layout (``--only bench,placement,power,ir``):

.. list-table:: Attempts at the west VDD pad's share, workload window
   :header-rows: 1

   * - Layout
     - Cause addressed
     - ``u_pad_vdd_west``
   * - North and south straps alone (40 um VDD straps)
     - (none: the pad had no strap on its cell)
     - 2.309 mA, 0.327
   * - Attempt 1: a 27.2 um strap on the pad's port, within the vertical ring's length
     - the pad's missing direct strap
     - 3.021 mA, 0.428
   * - Attempt 2: the strap carried past the ring's end into the north ring's TopMetal2
       corner, 38.8 um wide (first layout, r32)
     - the strap's width, bounded by the ring's end
     - 3.029 mA, 0.429
   * - Attempt 3: attempt 2 without the VDD straps over the four signal pads beside
       ``u_pad_vss_north_0`` (not kept)
     - the north straps at the shared corner taking its load
     - 3.059 mA, 0.433 (``u_pad_vdd_north_0`` fell to 0.681)
   * - Released layout: attempt 2 with every VDD strap at most 30 um (r35)
     - the kit's slit rule (S7), not the share
     - 3.215 mA, 0.456 (``u_pad_vdd_north_0`` 0.660)

No attempt moved the share by more than 0.005. The released layout's
narrower north straps moved it by 0.027, taken from
``u_pad_vdd_north_0``, which agrees with the cause that attempt 3
tested: the two VDD pads share the north-west corner's load, 300 um
apart round the corner. The west pad stands at the north end of the west
side beside the capture SRAMs, which draw little in the workload window,
and its pad-ring rail drops only 0.2 to 0.3 mV from the pad to its
neighbours, so the rail is not the limit. A top-metal change cannot move
the load, release 2.1's west straps leave no room for wider ones and
stay, and weakening the north straps further to shift the share would
trade grid strength for it. The target stays open with the released
figure 0.456, the best of all layouts tried. In the BIST window, where
the SRAMs draw more, the pad carries 0.572.

5 Drop and current density
==========================

.. list-table:: Worst static drop per rail and window
   :header-rows: 1

   * - Window
     - Rail
     - Release 2.1
     - Release 2.2
   * - workload
     - VDD
     - 0.467 % (5.600 mV)
     - 0.265 % (3.186 mV)
   * - workload
     - VSS
     - 0.282 % (3.379 mV)
     - 0.170 % (2.039 mV)
   * - BIST
     - VDD
     - 0.448 % (5.376 mV)
     - 0.285 % (3.416 mV)
   * - BIST
     - VSS
     - 0.261 % (3.137 mV)
     - 0.189 % (2.270 mV)

The current check's verdicts in run r35, with release 2.2's targets
(``make check-current-density``):

::

   PASS Metal1 0.2123
   PASS Metal2 0.0196
   PASS Metal3 0.0208
   PASS Metal4 0.0233
   PASS Metal5 0.0255
   PASS TopMetal1 0.0413
   PASS TopMetal2 0.0476
   PASS Via1 0.0271
   PASS Via2 0.0271
   PASS Via3 0.0271
   PASS Via4 0.0271
   PASS TopVia1 0.0467
   PASS TopVia2 0.0606
   PASS pads strapped 12 of 12
   OPEN pad share u_pad_vdd_west workload 3.215 mA is 0.456 of the VDD mean 7.057 mA, at least 0.5, listed open
   PASS pad share: every pad at least 0.5 of its net's mean in every window, but those listed open
   PASS largest pad workload u_pad_vdd_south_1 12.373 mA, at most 13.555
   PASS largest pad bist u_pad_vdd_south_1 10.011 mA, at most 13.075
   PASS drop workload VDD 0.265 %, at most 0.467
   PASS drop workload VSS 0.170 %, at most 0.282
   PASS drop bist VDD 0.285 %, at most 0.448
   PASS drop bist VSS 0.189 %, at most 0.261
   PASS current density

The new straps carry at most 0.013 of their limits. The worst
element is a Metal1 rail in the BIST window, as in release 2.1.

6 Timing
========

The straps change the parasitics of the few signal routes in the gap
between the core ring and the pad rows (seven nets on the north side,
three on the south). The sign-off extracted the final layout again and
timed every mode at every corner: setup +1.191 ns and hold +0.060 ns,
release 2.1's figures to the picosecond, with the slow corner's wire
capacitance 344.42 pF (release 2.1 344.41 pF). The worst paths of every
mode at the slow and fast corners in run r35 follow
(``scripts/run_summary.py --both-corners``); r32's are the same.

.. list-table:: Worst setup path of each mode at the slow_1p08V_125C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_bank/busy$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[1].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_and3_2 0.413, sg13g2_sdfrbpq_1 0.381, sg13g2_xnor2_1 0.332, sg13g2_and3_2 0.316
     - +1.191
   * - ``mbist``
     - ``u_core/u_bank/busy$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[1].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_and3_2 0.413, sg13g2_sdfrbpq_1 0.381, sg13g2_xnor2_1 0.332, sg13g2_and3_2 0.316
     - +1.191
   * - ``shift``
     - ``smp_data[6]``
     - ``u_core/u_smp_if/rise_data_q[6]$_DFF_NN0_`` (core_clk)
     - sg13g2_dlygate4sd3_1 0.839, sg13g2_IOPadIn 0.734, sg13g2_dlygate4sd3_1 0.688, sg13g2_dlygate4sd3_1 0.630
     - +7.319
   * - ``capture``
     - ``scan_en``
     - ``u_core/u_smp_if/rise_data_q[7]$_DFF_NN0_`` (core_clk)
     - sg13g2_IOPadIn 0.810, sg13g2_dlygate4sd3_1 0.802, sg13g2_dlygate4sd2_1 0.751, sg13g2_dlygate4sd3_1 0.749
     - +5.022

.. list-table:: Worst setup path of each mode at the fast_1p32V_m40C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_bank/busy$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[1].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_and3_2 0.162, sg13g2_sdfrbpq_1 0.158, sg13g2_and3_2 0.131, sg13g2_xnor2_1 0.130
     - +5.518
   * - ``mbist``
     - ``u_core/u_bank/busy$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[1].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_and3_2 0.162, sg13g2_sdfrbpq_1 0.158, sg13g2_and3_2 0.131, sg13g2_xnor2_1 0.130
     - +5.518
   * - ``shift``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_data_q[4]$_DFF_NN0_`` (asynchronous)
     - sg13g2_dlygate4sd3_1 0.280, sg13g2_dlygate4sd3_1 0.258, sg13g2_dlygate4sd3_1 0.258, sg13g2_dlygate4sd3_1 0.258
     - +8.752
   * - ``capture``
     - ``scan_en``
     - ``u_core/u_smp_if/rise_data_q[7]$_DFF_NN0_`` (core_clk)
     - sg13g2_dlygate4sd3_1 0.341, sg13g2_IOPadIn 0.322, sg13g2_dlygate4sd3_1 0.315, sg13g2_dlygate4sd2_1 0.281
     - +7.838

.. list-table:: Worst hold path of each mode at the slow_1p08V_125C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.355, sg13g2_a21o_2 0.284, sg13g2_buf_1 0.143, sg13g2_buf_1 0.101
     - +0.264
   * - ``mbist``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.355, sg13g2_a21o_2 0.284, sg13g2_buf_1 0.143, sg13g2_buf_1 0.101
     - +0.264
   * - ``shift``
     - ``u_core/u_sym_out/present_soft_q[7]$_DFF_PN0_``
     - ``u_core/u_sym_out/sym_data_q[7]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_1 0.331, sg13g2_sdfrbpq_1 0.000, sg13g2_sdfrbpq_2 0.000
     - +0.264
   * - ``capture``
     - ``u_core/u_sym_out/present_soft_q[7]$_DFF_PN0_``
     - ``u_core/u_sym_out/sym_data_q[7]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_1 0.331, sg13g2_sdfrbpq_1 0.000, sg13g2_sdfrbpq_2 0.000
     - +0.264

.. list-table:: Worst hold path of each mode at the fast_1p32V_m40C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.142, sg13g2_a21o_2 0.107, sg13g2_buf_1 0.054, sg13g2_buf_1 0.042
     - +0.060
   * - ``mbist``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.142, sg13g2_a21o_2 0.107, sg13g2_buf_1 0.054, sg13g2_buf_1 0.042
     - +0.060
   * - ``shift``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.142, sg13g2_a21o_2 0.107, sg13g2_buf_1 0.054, sg13g2_buf_1 0.042
     - +0.060
   * - ``capture``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][13]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.142, sg13g2_a21o_2 0.107, sg13g2_buf_1 0.054, sg13g2_buf_1 0.042
     - +0.060


7 Release runs
==============

Runs r35 and r36 passed the sign-off and its release bars on the
released layout (section 1). The kit's whole DRC deck with its extra
rules and antenna tables on the released GDS (``make kit-drc
KIT_DRC_PARTS=6``, 147 min, on the working build whose GDS holds r35's
layout) found 7,448 markers, every one inside the kit's own cells
(metal1_pin_Offgrid in the SRAMs, Pad.fR, Pad.kR and Pad.d1R in the pad
cells and bond pads), and none outside. No fresh clone of the release
commit itself was built, for lack of time; its design and flow files
are those of 663df2a, which r35 built. Of the first layout, the deck found release 2.1's 7,448
markers inside the kit's cells and 22 Slt.c.TM2 markers outside them,
one on each VDD strap wider than 30 um.

8 Not checked
=============

The drop analysis models each pad cell as a short from its bond pad to
its rails, so the pad currents are the grid's division of the load among
ideal sources. The I/O cells and corner cells are black boxes to the
sign-off's DRC and LVS: the straps' landing on the pad cells' rails is
checked against their LEF abstracts and by LVS connectivity, not inside
the cells' layouts. The north-east corner cell has no element in the
current data.
