..
   ------------------------------------------------------------------
   integration.rst  Notes for chip integration and mask assembly
   ------------------------------------------------------------------

=============================
Korcula-DFE integration notes
=============================

Korcula-DFE is delivered as a complete die: pad ring, seal ring and metal
fill included. These notes give what product engineering and the board
need beyond the interface document: the views handed off, the pad ring,
the reserved corner, supplies, start-up and test.

1 Hand-off views
================

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Each SPEF, Liberty view and SDC is written in a
session of its own, and a view is made again only when the content of its
inputs changes. The views are listed below with the corner, RC corner and
mode that each holds.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Corner
     - RC corner
     - Mode
     - Made from
   * - GDS
     - ``korcula_chip.gds``
     - –
     - –
     - –
     - the finished layout with the kit's cell layouts, seal ring and metal fill, top cell ``korcula_chip``
   * - LEF
     - ``korcula_chip.lef``
     - –
     - –
     - –
     - abstract of the finished layout, pins on the bond pads, routed layers blocked
   * - Netlist
     - ``korcula_chip.v``
     - –
     - –
     - –
     - final Verilog netlist with scan and spare cells, without fill, decap, pad fillers, pad corners and bond pads
   * - Netlist with supplies
     - ``korcula_chip_pg.v``
     - –
     - –
     - –
     - the same netlist with the supply pins connected
   * - SPEF
     - ``korcula_chip_slow_1p08V_125C.spef``
     - slow
     - max
     - –
     - OpenROAD's extraction of the finished layout, capacitance scaled by 1.12
   * - SPEF
     - ``korcula_chip_typ_1p20V_25C.spef``
     - typical
     - nom
     - –
     - OpenROAD's extraction of the finished layout
   * - SPEF
     - ``korcula_chip_fast_1p32V_m40C.spef``
     - fast
     - min
     - –
     - OpenROAD's extraction of the finished layout, capacitance scaled by 0.88
   * - Liberty
     - ``korcula_chip_slow_1p08V_125C.lib``
     - slow
     - max
     - ``func``
     - timing model of the finished layout on the slow SPEF, with only the slow libraries loaded
   * - Liberty
     - ``korcula_chip_typ_1p20V_25C.lib``
     - typical
     - nom
     - ``func``
     - timing model of the finished layout on the typical SPEF, with only the typical libraries loaded
   * - Liberty
     - ``korcula_chip_fast_1p32V_m40C.lib``
     - fast
     - min
     - ``func``
     - timing model of the finished layout on the fast SPEF, with only the fast libraries loaded
   * - SDC
     - ``korcula_chip_func.sdc``
     - –
     - –
     - ``func``
     - the mode's constraints as read on the finished layout
   * - SDC
     - ``korcula_chip_mbist.sdc``
     - –
     - –
     - ``mbist``
     - the mode's constraints as read on the finished layout
   * - SDC
     - ``korcula_chip_shift.sdc``
     - –
     - –
     - ``shift``
     - the mode's constraints as read on the finished layout
   * - SDC
     - ``korcula_chip_capture.sdc``
     - –
     - –
     - ``capture``
     - the mode's constraints as read on the finished layout
   * - Pad map
     - ``pad_map.txt``
     - –
     - –
     - –
     - each pad's side, slot, signal, cell and coordinates in the finished layout
   * - Spare-cell map
     - ``spare_cells.txt``
     - –
     - –
     - –
     - each spare-cell group's position and cells in the finished layout

The corners are those of sign-off and are given below. The standard
cells and pads take the kit's Liberty at each corner. The SRAMs' fast
view is the kit's at -55 °C, the nearest that it has.

.. list-table:: Corners of the timing views
   :header-rows: 1

   * - Corner
     - Core supply
     - I/O supply
     - Temperature
     - RC corner
     - Capacitance factor
     - Wire capacitance (run r10)
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 3.0 V
     - 125 °C
     - max
     - 1.12
     - 309.8 pF
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 3.3 V
     - 25 °C
     - nom
     - 1.00
     - 276.6 pF
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - 3.6 V
     - -40 °C
     - min
     - 0.88
     - 243.4 pF

Every SPEF comes from one extraction with the flow platform's rules
(``rcx_patterns.rules``), which hold a nominal model only. As in
sign-off, max and min RC scale its capacitance by the factor above and
keep its resistance, so the wire capacitance of each file, the sum of its
nets' totals, equals sign-off's figure for that corner. The kit's own
min, nom and max rules give over twice the capacitance and are not used.
The 34 nets from the ports to the pad cells pass only through the bond
pads and carry no parasitics.

Each Liberty view models the functional mode. Its arcs leave out the
driving cell that the SDC sets at the inputs, so the integrator's own
driver is counted only once. The test modes are given by their SDC only.

2 Die and pad ring
==================

The die is 2,410 um square with a core of 1,650 um. The pad cells stand
140 um inside the die edge, with their bond pads and the seal ring outside
them. There are 22 slots of 80 um on each side. The sides hold the pads
below, listed from south to north on the west and east sides and from west
to east on the north and south sides. The pad map gives the exact slots.
Release 3.0 has a smaller die and new pad places (section 12).

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - West
     - ``smp_sync``, ``smp_data[0:4]``, ``smp_clk``, ``smp_data[5:9]``
     - VSS, IOVSS at the south end, IOVDD, VDD at the north end
   * - East
     - ``sym_data[0:2]``, ``sym_data[3:4]``, ``sym_clk``, ``sym_data[5]``, ``sym_data[6:7]``, ``sym_valid``, ``sym_seg``, ``sym_field``
     - VSS, IOVSS at the south end, IOVDD, IOVSS, IOVDD among the outputs, VDD at the north end
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_load``, ``ring_dout``, ``test_mode``, ``scan_en``
     - two VDD, two VSS, IOVSS, IOVDD
   * - South
     - ``rst_n``, ``core_clk``, ``status``
     - two VDD, two VSS

The sample pads sit on the upper part of the west side, so that the
sample bus and its clock enter the core north of the reserved corner.

3 Reserved corner
=================

The south-west corner of the core, a square of 330 um from the core's
corner (one fifth of the core side), holds no cells, no power straps and
no signal routes. It is kept for the process monitor and thermal sensor
that are added at mask assembly, and holds only diffusion, poly and metal
fill, which must be cleared under the added blocks. Every fill shape is an
instance of a fill cell whose name begins with ``korcula_`` and ends in
``_fill``, ``_large``, ``_small`` or ``_bar``, placed in the top cell, so
the instances inside the corner can be deleted as a whole. The core power
ring passes outside it. Routes to the added blocks must come from the
south or west pads or from the core ring. In release 3.0 the corner is
283.5 um square (section 12.3).

4 Supplies
==========

The core supply is 1.2 V on six VDD and six VSS pads, one pair each on the
west and east sides and two pairs each on the north and south sides. The
pad ring takes its I/O supply on four IOVDD and four IOVSS pads, two pairs
of them on the east side beside the twelve switching outputs. Outputs are
16 mA drivers, specified into 10 pF.

5 Start-up
==========

Apply ``rst_n`` and ``ring_rst_n`` low with ``core_clk`` and ``ring_clk``
running, and ``test_mode`` and ``scan_en`` low. Release ``ring_rst_n`` and
write the control fields through the ring, with ``adapt_hold`` (bit 7) at 0
unless adaptation is to be held, then release ``rst_n``. The
sample port aligns at the first ``smp_sync`` after that, and ``sym_valid``
rises after the hold-off of 130 symbols. The ring keeps its control fields
through any later ``rst_n``.

6 Test
======

Scan uses four balanced chains with their inputs on ``smp_data[3:0]`` and
their outputs on ``sym_data[3:0]``. In the shift mode ``test_mode`` and
``scan_en`` are both 1, and every clock domain runs from ``core_clk`` (40 ns
period). The capture mode keeps ``test_mode`` at 1 and lets ``scan_en``
fall. Memory BIST is started through the ring (``bist_start``), runs at
speed on all eight SRAMs, and reports ``bist_done`` and one fail bit per
macro.

The three registers of the adaptation hold, added in release 1.1, are on
the chains from release 2.0. In release 1.1 they are spare flops on no
chain, so patterns for release 1.1 should apply ``rst_n`` and
``ring_rst_n``, which reach them directly in test mode, before capture,
so that they start at 0 (specification, section 13.3).

7 Limitations
=============

The feedforward filter's main tap is its first tap, so pre-echoes are not
cancelled. This keeps a sample's own decision within the 24-cycle latency
that the front end's phase tracker allows. The bank layout holds up to 13
feedback lanes.

The front ends must hold the main path within 0.9 to 1.0 of the level scale
(specification, section 4.1), with post-echo magnitudes summing to at most
0.7 of it. Outside that range decision-directed adaptation can settle with
the outer levels one level low while ``err_avg`` stays low and ``status``
reports lock. The lock indication does not detect such a settling.

8 Release 1.1
=============

Release 1.1 adds the adaptation hold (interface, section 2.3) to release 1.0
as a metal-only change on release 1.0's spare cells. Hosts written for
release 1.0 must write frame bit 7 as 0. The base layers, the placement of
every instance, the pins and the pad ring are those of release 1.0, and the
LEF and pad map are byte for byte release 1.0's.
The Liberty views, SPEF, netlists and SDC are written again from release
1.1's layout.

The masks that differ from release 1.0 are listed below, found by comparing
the two GDS files layer by layer at release 1.1's commit. Every other mask,
from the wells to TopMetal2, Via3 and Metal4 included, is release 1.0's,
and so is the diffusion and poly fill. Metal fill is redone only in windows
around the changed metal, which keeps release 1.0's metal fill everywhere
else.

.. list-table:: Masks changed in release 1.1
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed area (XOR, um2)
   * - Metal1
     - 8
     - 1.8
   * - Via1
     - 19
     - 1.7
   * - Metal2
     - 10
     - 2,300.8
   * - Via2
     - 29
     - 4.1
   * - Metal3
     - 30
     - 1,688.5

The ECO keeps every wire of release 1.0 that still serves a pin. Only the
wire that served a pin moved to another net is cut out, and the new
connections are routed on Metal1 to Metal3 with every other wire held.
One clock net, ``clknet_leaf_92__00543_``, reached the spare flop that
now holds the ring's bit 7 through a short Metal4 bridge. That bridge is
kept, so the net ends in a dead branch of about 24 um on Metal2 to
Metal4, cut back on Metal2 to a 1 um stub beside the spare flop. The
net's extracted wire capacitance is 5.4 fF, against 6.0 fF in release
1.0, and the sign-off's timing includes it.

9 Release 2.0
=============

Release 2.0 is the chip of release 1.1 at lower power, built from changed
RTL as a fresh layout. Its function, ports, ring frame, package, die,
pad ring and pad map are release 1.1's, and hosts see no difference. The
hand-off LEF and the pad map are byte for byte release 1.1's
(``make handoff-unchanged``), so the package and the board stay.

Every mask is new. The placement, the routing and the fill differ from
release 1.1's throughout, so mask assembly takes the whole GDS of release
2.0 and no layer of release 1.1. The Liberty views, SPEF, netlists, SDC
and the spare-cell map are written again from release 2.0's layout. The
spare cells are placed anew in 64 groups of 11 cells. The adaptation hold
is ordinary logic on the scan chains and takes no spare cell.

The power at the typical corner is given below for both windows of the
testbench, beside release 1.1's. The drop is judged at the workload's
window, which now draws more.

.. list-table:: Power and static drop, typical corner
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 2.0
     - Drop of release 2.0, VDD and VSS
   * - Peak workload
     - 66.3 mW
     - 53.2 mW
     - 0.47 %, 0.29 %
   * - BIST
     - 71.2 mW
     - 42.2 mW
     - 0.48 %, 0.27 %


10 Release 2.1
==============

Release 2.1 is release 2.0's chip with its clock trees built to written
targets and its supply grid checked for current density. The RTL, the
function, the ports, the package, the die, the core, the pad ring and
the pad map are release 2.0's, and the hand-off LEF and pad map are
byte for byte release 1.1's (``make handoff-unchanged``). The floorplan,
the grid, the placement of the logic, the spare cells and the scan order
are release 2.0's. The clock trees, the hold repair and the routing are
new, so mask assembly takes the whole GDS of release 2.1. The Liberty
views, SPEF, netlists, SDC and spare-cell map are written again.

The clock insertion changes. The next table gives the mean arrival of each clock at its registers, at the
slow corner with the hand-off parasitics and without derates, in the
functional mode (run r28).

.. list-table:: Clock arrival at the registers, slow corner
   :header-rows: 1

   * - Clock
     - Release 2.0
     - Release 2.1
   * - ``core_clk``, registers
     - 2.557 to 2.857 ns
     - 2.197 to 2.418 ns
   * - ``sym_clk`` (from ``core_clk``)
     - 3.819 to 3.871 ns
     - 2.106 to 2.137 ns
   * - ``smp_clk``, sample registers
     - 2.182 to 2.320 ns
     - 1.897 to 1.980 ns
   * - ``ring_clk``
     - 2.208 to 2.346 ns
     - 1.820 to 1.924 ns

The eight SRAMs' clock pins are planned 0.45 ns ahead of the core
registers' mean (1.739 to 1.936 ns), because an SRAM holds its inputs
about 0.3 ns after its clock edge at the fast corner. The registers that
read the SRAMs gain that time and the registers that write them lose it.

The I/O supplies feed the twelve outputs on the east side, which switch
on one edge of ``sym_clk``. For a package model, each east pair of IOVDD
and IOVSS pads carries seven and five of them into 10 pF, with output
edges of 1.6 to 1.7 ns at the fast corner and 2.3 to 2.5 ns at the
typical one, about 16 mA at the peak of each edge at the fast corner,
197 mA for the east side together. The average current is 2.4 mA on the
first pair and 0.5 mA on the second. The peak current slope and the
ground bounce need the package's inductance and are not analysed.

11 Release 2.2
==============

Release 2.2 is release 2.1's chip with 123 straps from the pad ring's
core rails to the core ring, so that every core supply pad feeds the
ring through a strap of its own net on its own cell. Everything below
TopMetal1 is release 2.1's: netlist, placement, clock trees, signal
routes, the lower metals and their fill, and the hand-off LEF and pad
map, which stay byte for byte release 1.1's. The Liberty views, SPEF and
SDC are written again from the final layout, and their timing equals
release 2.1's to the picosecond.

Mask assembly takes three new masks, TopMetal1, TopVia2 and TopMetal2,
and every other mask of release 2.1 unchanged. The sign-off's frozen
check holds every layer from the wells to TopVia1 to release 2.1's
rebuilt layout (runs r32 and r35), and the metal fill was redone only in windows
around the straps, on TopMetal1 (220,588 um2) and TopMetal2
(236,076 um2).

The supply currents per pad change. The next table gives each core
supply pad's current at 1.25 times each window's power (run r35), for a
package model or a bond-wire check. Each net's six pads carry 42.3 mA in
the workload window and 35.4 mA in the BIST window.

.. list-table:: Core supply pad currents at 1.25 times each window's power
   :header-rows: 1

   * - Pad
     - Side
     - Workload window (mA)
     - BIST window (mA)
   * - ``u_pad_vdd_west``
     - west
     - 3.22
     - 3.38
   * - ``u_pad_vdd_east``
     - east
     - 5.46
     - 3.84
   * - ``u_pad_vdd_north_0``
     - north
     - 4.65
     - 4.03
   * - ``u_pad_vdd_north_1``
     - north
     - 9.59
     - 7.50
   * - ``u_pad_vdd_south_0``
     - south
     - 7.05
     - 6.67
   * - ``u_pad_vdd_south_1``
     - south
     - 12.37
     - 10.01
   * - ``u_pad_vss_west``
     - west
     - 6.42
     - 7.86
   * - ``u_pad_vss_east``
     - east
     - 4.89
     - 3.19
   * - ``u_pad_vss_north_0``
     - north
     - 7.81
     - 7.35
   * - ``u_pad_vss_north_1``
     - north
     - 11.44
     - 7.99
   * - ``u_pad_vss_south_0``
     - south
     - 4.02
     - 3.16
   * - ``u_pad_vss_south_1``
     - south
     - 7.77
     - 5.88

The worst static drop is 3.19 mV on VDD and 2.04 mV on VSS in the
workload window, and 3.42 and 2.27 mV in the BIST window. The I/O
supplies are unchanged from release 2.1.

12 Release 3.0
==============

Release 3.0 is release 2.2's chip laid out afresh in a die of 2,180 um,
18% less area than the 2,410 um of earlier releases, to lower its cost.
The function, ports, ring frame, pad cells and the side of each pad are
release 2.2's, so hosts see no difference, but the package sees a new die
and a new place for every bond pad. Release 2.2 (commit 0b40322) remains
the chip in the first outline (specification, section 16).

12.1 Die and pad ring
---------------------

The die is 2,180 um square, and the core is (380.16, 381.78) to
(1800.00, 1799.28) um. The pad cells stand 140 um inside the die edge as
before, in rows between the corner cells from 320 to 1,860 um along each
side. Each bond pad, 70 um square, lies in the 70 um just outside its pad
cell and is centred on it, so every bond-pad centre is 105 um from the
die edge (x 105 and 2,075 um on the west and east, y 2,075 and 105 um on
the north and south).

The bond-pad centres along each side are given in the next table, in um
from the die's south-west corner, with the pads in row order (west and
east from the south, north and south from the west). Signal pads are
named after their port (``u_pad_smp_data_0`` for ``smp_data[0]``), and
supply pads by net and side, with an index from the south or west where
a side has two. The hand-off pad map gives every pad cell's and bond
pad's coordinates.

.. table:: Bond-pad centres along each side (um)

   =====  ================  =====  ================  =====  ================  =====  ================  =====
   Place  West              y      East              y      North             x      South             x
   =====  ================  =====  ================  =====  ================  =====  ================  =====
   1      IOVSS             360    ``sym_data[0]``   360    ``ring_clk``      431    VDD               970
   2      IOVDD             441    ``sym_data[1]``   440    ``ring_rst_n``    511    VSS               1,050
   3      ``smp_sync``      738    ``sym_data[2]``   520    ``ring_din``      591    ``rst_n``         1,130
   4      ``smp_data[0]``   818    IOVSS             600    ``ring_load``     671    ``core_clk``      1,210
   5      ``smp_data[1]``   898    IOVDD             681    ``ring_dout``     751    ``status``        1,290
   6      ``smp_data[2]``   978    ``sym_data[3]``   762    VDD               973    VDD               1,370
   7      VDD               1,058  ``sym_data[4]``   842    VSS               1,053  VSS               1,450
   8      ``smp_data[3]``   1,138  VSS               946    VDD               1,275
   9      ``smp_data[4]``   1,218  ``sym_clk``       1,050  VSS               1,355
   10     ``smp_clk``       1,298  ``sym_data[5]``   1,130  ``test_mode``     1,506
   11     VSS               1,378  ``sym_data[6]``   1,210  ``scan_en``       1,586
   12     ``smp_data[5]``   1,458  VDD               1,314  IOVSS             1,666
   13     ``smp_data[6]``   1,538  ``sym_data[7]``   1,418  IOVDD             1,747
   14     ``smp_data[7]``   1,618  IOVSS             1,498
   15     ``smp_data[8]``   1,698  IOVDD             1,579
   16     ``smp_data[9]``   1,778  ``sym_valid``     1,660
   17                              ``sym_seg``       1,740
   18                              ``sym_field``     1,820
   =====  ================  =====  ================  =====  ================  =====  ================  =====

12.2 Supplies
-------------

The supply pads are those of release 2.2 on the same sides. The core
supply pads stand at their loads instead of near the ends of the rows,
and each IOVSS pad stands beside an IOVDD pad, 1 um apart. The next table
gives the pad cells' spans along each side.

.. list-table:: Supply pads (um along the side)
   :header-rows: 1

   * - Side
     - Core supply (VDD, VSS)
     - I/O supply (IOVSS, IOVDD)
   * - West
     - VDD 1,018 to 1,098 and VSS 1,338 to 1,418, inside the sample run
     - 320 to 481, at the south end
   * - East
     - VSS 906 to 986, VDD 1,274 to 1,354
     - 560 to 721 and 1,458 to 1,619, each in the middle of six outputs
   * - North
     - two VDD and VSS pairs, 933 to 1,093 and 1,235 to 1,395
     - 1,626 to 1,787, at the east end
   * - South
     - two VDD and VSS pairs, 930 to 1,090 and 1,330 to 1,490
     - none

Every core supply pad is strapped to the core ring on its own cell. The
pad currents at 1.25 times each window's power come from the current
check in the release runs (README).

12.3 Reserved corner
--------------------

The reserved corner of section 3 is now 283.5 um square, from x 380.16 to
663.66 um and y 381.78 to 665.28 um in die coordinates, at the core's
south-west corner. It holds fill only, as before, for the process monitor
and thermal sensor. The nearest pads are the west I/O supply pair
(y 320 to 481 um), and the south side has no pad west of x 930 um.

12.4 Changes seen by the package and at mask assembly
-----------------------------------------------------

The changes from release 2.2 are these:

* The die is 2,180 um square instead of 2,410 um, and every bond pad has
  a new place.
* The core supply pads are spread along the sides at their loads, and
  the west VDD and VSS pads stand inside the sample run.
* The I/O supply pads stand in IOVSS and IOVDD pairs. Each IOVDD pad is
  1 um from its neighbours, and the other pads abut except where a row
  leaves free length.
* Every mask is new, so mask assembly takes the whole GDS of release 3.0.
* Every hand-off view is written again, the LEF and the pad map included.
  ``make released-views`` commits the release's checksums, and
  ``make handoff-unchanged`` checks a build's LEF, netlists, pad map and
  spare-cell map against them. The other views are listed with their
  checksums but not compared.
* The scan chains are stitched anew, four chains of 1,648, 1,648, 1,648
  and 1,647 flops on the same ports, so scan patterns must be generated
  again from release 3.0's netlist.
* The spare cells are placed anew on a grid of 203 x 202 um.

13 Release 3.1
==============

Release 3.1 is release 3.0's chip in release 3.0's die, pad ring, pad
map and grid, laid out afresh. Hosts see three changes of behaviour, each
as the interface specification gives it:

* A field sync of ATSC A/53 Part 2 is acquired and trained. Release 3.0
  acquires none, because its sequence generators start from other first
  bits (specification, section 6.1).
* A control frame written while ``rst_n`` is low reaches the core's
  copies, so the core starts from the last frame written. Release 3.0
  can lose it, depending on the number of writes since ``ring_rst_n``.
* A status read loaded while ``rst_n`` is low, more than 8 ``ring_clk``
  periods after it fell, shows the reset values. Release 3.0 can show
  the snapshot from before the reset until ``rst_n`` is released.

The hand-off Liberty views carry the clock insertion in their arcs,
since they are written with the clocks propagated. Views of earlier
releases were written with ideal clocks, and their output arcs are about
2 ns short at the slow corner. At the slow corner, with the hand-off
parasitics and without derates, ``sym_data`` changes 8.7 to 9.4 ns after
the rising edge of ``core_clk`` at its pin into 10 pF (run r42). The
views give the forwarded ``sym_clk`` output no arc, so an integrator
times ``sym_data`` against ``core_clk``.

For the package and at mask assembly:

* The die, the bond pads and the pad map are release 3.0's, and the LEF
  is release 3.0's byte for byte.
* Every mask is new, so mask assembly takes the whole GDS of release 3.1.
* The netlists, SPEF, Liberty views and spare-cell map are written
  again, and ``doc/maps/released_views.sha256`` holds their checksums.
* The scan chains are stitched anew, four chains of 1,648, 1,648, 1,648
  and 1,647 flops on the same ports, so scan patterns must be generated
  again from release 3.1's netlist.
