..
   ------------------------------------------------------------------
   r42_release_3_1.rst  Release 3.1: mends of release 3.0 and the layout
   ------------------------------------------------------------------

==========================================
r42: release 3.1, the mends and the layout
==========================================

Release 3.1 mends four faults of release 3.0 and is laid out afresh in
release 3.0's outline. Each fault was first shown on release 3.0's RTL or
layout, then mended, and the release layout was built from empty at
commit 46a9b04 (run r42). Release 3.0's layout was rebuilt from its own
flow at commit b92b696 for the before figures. Its LEF, netlists, pad map
and spare-cell map equal release 3.0's committed checksums.

1 Runs
======

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r42 (before)
     - release 3.0's RTL and layout (b92b696, empty build): the locked testbench
       with the field sync of ATSC A/53, the ring benches, the hand-off arc check
       and the decap check
     - the testbench fails its workload, fieldsync, fallback and hold runs; the ring's
       unit bench fails 11 checks and the chip bench 18; the slow view's ``sym_data``
       arcs are 2,213 ps short; decap 56.6%
   * - r42
     - build of 46a9b04 from empty: layout, hand-off views, ``make layout-checks``,
       ``signoff run signoff/korcula.toml``, ``make power-bist``,
       ``make check-current-density``; the hand-off views written again and
       ``make check-handoff-timing``, ``make released-views`` at c144196
     - 29 checks passed, the record check failed on the wire length recorded for
       release 3.0 (2,215,655 um against 2,165,380 um); every project check, the
       BIST window and the current check pass
   * - r43
     - fresh clone of the release commit 831472a, empty build folder,
       ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks; ``make handoff-unchanged``, every project check, the
       BIST window and the current check PASS; DEF equal to r42's; 2,705 s
   * - r44
     - ``signoff run signoff/korcula.toml --release`` on r43's build
     - SIGNOFF PASS at the release bars, 30 checks with the lock and the record check
       21 of 21; 1,264 s
   * - kit deck
     - ``make kit-drc`` on r42's GDS, whose checksum is the release's
     - finished with its extra rules (4,827 s): 7,445 markers inside the kit's cells,
       75 outside, all of the recommended rule Pad.d1R

2 Faults and mends
==================

.. list-table:: Faults of release 3.0 and their tests
   :header-rows: 1

   * - Fault
     - Test
     - Release 3.0
     - Release 3.1
   * - The PN511 and PN63 generators load their pre-loads as output bits, so
       their sequences are ATSC A/53's delayed by 13 and 12 places
     - the locked testbench, whose transmitter builds the standard's sequences
     - workload, fieldsync, fallback and hold fail with read-back acquired 0
     - 21 of 21 runs pass
   * - The core's side of the control handshake takes ``rst_n``, the ring's
       side ``ring_rst_n``: after ``rst_n`` the copies load only after an odd
       number of writes since ``ring_rst_n``
     - ``ring_tb`` cases (a) and (b), ``ring_reset_tb`` start-up and mid-traffic
       resets
     - the copies keep the defaults after two start-up frames and mu_ff 10 after a
       write during a mid-traffic reset
     - pass
   * - The same split on the status handshake: a request waiting for an
       acknowledge at ``rst_n`` freezes the snapshot
     - ``ring_tb`` case (c), 32 resets; ``ring_reset_tb``, 24 resets after two swaps
     - 4 of 32 and 7 of 24 reads show the status from before the reset
     - pass
   * - The hand-off Liberty views are written with ideal clocks
     - ``make check-handoff-timing``
     - ``sym_data[4]`` rise at slow 7.115 ns in the view, 9.328 ns by the timer
     - within 13 ps at every corner
   * - Decap was measured against the area left open after the ECO
     - ``make check-decap`` against the placement stage's DEF
     - 56.6% (245,180 of 432,950 um2)
     - 62.0% (268,223 of 432,881 um2)

The unit and chip benches of the ring were written from the interface
specification and run on release 3.0's ring first. The mend puts the
core's synchronizers of both handshakes without reset and their seen
registers, the control copies and the held status under the copies'
synchronous reset from ``ring_rst_n``. While ``rst_n`` lasts the units
show their reset values, and the held status takes them at each request.

The decap stage now thins the filled decap to 62% of the row area that
the placement stage recorded as open, instead of 66% of the area left
after the clock tree. Filling every gap gives 77.7% of it, so the goal is
reached with room left for the ECO's cells and the fill.

The new netlist made the tree builder root ``smp_clk`` on two inverters,
and the clock tree stage stopped where its walk down the sample trunk
asked an inverter for an X pin. The walk now takes either output pin, and
the falling-edge registers take buffers where the trunk's driver inverts
(commit 954cbb9).

3 Timing
========

The tables condense ``scripts/run_summary.py`` on r42's sign-off output.
Setup is +0.883 ns at slow (release 3.0: +0.980 ns) and hold +0.075 ns at
fast in every mode (+0.060 ns).

.. list-table:: Worst setup path of each mode at the slow_1p08V_125C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[1]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[22]$_DFF_PN0_`` (core_clk)
     - sg13g2_nand2_1 0.744, sg13g2_nor2b_2 0.457, sg13g2_sdfrbpq_2 0.418, sg13g2_a22oi_1 0.367
     - +0.883
   * - ``mbist``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[1]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[22]$_DFF_PN0_`` (core_clk)
     - sg13g2_nand2_1 0.744, sg13g2_nor2b_2 0.457, sg13g2_sdfrbpq_2 0.418, sg13g2_a22oi_1 0.367
     - +0.883
   * - ``shift``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_sync_q$_DFF_NN0_`` (asynchronous)
     - sg13g2_dlygate4sd3_1 0.792, sg13g2_dlygate4sd3_1 0.613, sg13g2_dlygate4sd3_1 0.595, sg13g2_inv_2 0.413
     - +6.918
   * - ``capture``
     - ``scan_en``
     - ``u_core/u_smp_if/rise_sync_q$_DFF_NN0_`` (core_clk)
     - sg13g2_dlygate4sd3_1 1.416, sg13g2_IOPadIn 0.730, sg13g2_inv_2 0.693, sg13g2_buf_1 0.306
     - +6.825

.. list-table:: Worst hold path of each mode at the fast_1p32V_m40C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_engine/g_ff[1].u_lane/u_taps/words_q[3][7]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.134, sg13g2_inv_2 0.069, sg13g2_and3_2 0.067, sg13g2_a22oi_1 0.038
     - +0.075
   * - ``mbist``
     - ``u_core/u_engine/g_ff[1].u_lane/u_taps/words_q[3][7]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.134, sg13g2_inv_2 0.069, sg13g2_and3_2 0.067, sg13g2_a22oi_1 0.038
     - +0.075
   * - ``shift``
     - ``u_core/u_engine/g_ff[1].u_lane/u_taps/words_q[3][7]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.134, sg13g2_inv_2 0.069, sg13g2_and3_2 0.067, sg13g2_a22oi_1 0.038
     - +0.075
   * - ``capture``
     - ``u_core/u_engine/g_ff[1].u_lane/u_taps/words_q[3][7]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.134, sg13g2_inv_2 0.069, sg13g2_and3_2 0.067, sg13g2_a22oi_1 0.038
     - +0.075

4 Layout figures
================

.. list-table:: Release 3.0 against release 3.1
   :header-rows: 1

   * - Figure
     - Release 3.0 (r38)
     - Release 3.1 (r42)
   * - Logic cells, placed cells
     - 30,691, 42,917
     - 30,863, 43,002
   * - Starting utilization
     - 69.95%
     - 69.97%
   * - Global-route overflow after repair
     - 1 edge
     - 4 edges
   * - Router markers (VSS straps against the I/O filler LEF's obstruction)
     - 6
     - 6
   * - Wire length
     - 2,165,380 um
     - 2,215,655 um
   * - Power, workload and BIST windows
     - 52.88 mW, 41.36 mW
     - 52.99 mW, 41.29 mW
   * - Clock network, workload window
     - 6.763 mW
     - 6.600 mW
   * - Drop, workload VDD and VSS
     - 0.249%, 0.156%
     - 0.235%, 0.148%
   * - Drop, BIST VDD and VSS
     - 0.227%, 0.158%
     - 0.259%, 0.169%
   * - Largest pad, workload and BIST
     - 8.558 mA, 9.717 mA
     - 8.698 mA (``u_pad_vdd_south_1``), 9.788 mA (``u_pad_vss_west``)
   * - Lowest pad share
     - 0.795
     - 0.793 (``u_pad_vdd_east``, BIST)
   * - Worst grid element
     - 0.227 (Metal1)
     - 0.239 (Metal1)
   * - Core skew, sample spread, ``sym_clk`` offset, test domains
     - 0.220 ns, 83 ps, +0.114 ns, 0.126 ns
     - 0.241 ns, 72 ps, +0.205 ns, 0.221 ns
   * - Core clock leaves and SRAM clocks padded by the ECO
     - 591, 1
     - 862, 5
   * - Spares
     - 1.63%, 169.8 um
     - 1.63%, 172.4 um
   * - Decap against the open area after placement
     - 56.6%
     - 62.0%
   * - Hold buffers and port delay cells (ports, skew, padding)
     - 542 (55, 274, 213)
     - 618 (56, 288, 274)

5 What failed or went unchecked
===============================

Hold buffers and port delay cells number 618 against the design target of
600, and margin padding 274 against its share of 200. The tree stage
padded 163 ends (release 3.0: 108) and the ECO 83 (51); global routing
padded 28 (54). Among the tree stage's padding are 32 scan inputs in the
capture mode, between chain neighbours that the new placement and scan
order put under the 0.07 ns margin, and 46 status registers of the ring
in the capture mode, as in release 3.0. No change was made to lower the
count, so it stays a miss.

The first attempt at r42 ran two builds in one build folder for a few
minutes, because an earlier command had not ended. The ECO stage and
every later stage were run again in a single build before any figure
above was taken, and r43 rebuilds the layout from empty.

The sign-off's rtl check leaves 116 of 21,495 compare points to random
cycles (119 in release 3.0). The mutant survivors are release 3.0's three.
The hand-off arc check compares only the late arcs of ``sym_data``, and
the views give ``sym_clk`` no arc. The chip bench of the ring reads the
control copies in the hierarchy, so it runs on the RTL only.

6 Release runs
==============

A fresh clone of the release commit 831472a, built from an empty build
folder with ``make signoff SIGNOFF_ARGS=--record`` (r43), ended with
SIGNOFF PASS, 29 checks passed, with the frozen, rebuilt, levels, faults
and record checks not applicable. Its hand-off LEF, netlists and maps
equal the committed checksums, every project check passed, and its final
DEF equals r42's byte for byte. Its GDS differs from r42's only in its
date (``scripts/same_layout.py``). ``signoff run signoff/korcula.toml
--release`` on that build (r44) ended with SIGNOFF PASS, 30 checks, the
lock and the record check 21 of 21 included. CI passed from a fresh
clone of 831472a with an empty HOME in 1,126 s.

.. code-block:: text

   SIGNOFF PASS korcula: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS korcula: 30 passed; not applicable: frozen, rebuilt, levels, faults

7 The kit's whole deck
======================

The kit's whole DRC deck, its extra rules included, ran on r42's GDS,
whose checksum is the release's, and finished in 4,827 s. It marked
7,445 places inside the kit's cells and 75 outside them, all of the
recommended rule Pad.d1R (bond pad to Activ at least 11.2 um), as on
release 3.0. No other rule marks a place outside the kit's cells.

.. code-block:: text

   FAIL Pad.d1R                 outside the kit cells                      75 first at (1707.00, 2034.00)
   drc_markers: 1 report databases, 7445 markers inside kit cells, 75 outside

Each marker read pairs the lower edge of a bond pad's passivation
opening with the top edge of the Activ in the pad cell below it, 8.14 um
apart (on the north side y 2,042.14 and 2,034 um). The Activ edge runs
past the pad cell into the I/O filler beside it (x 1,707 to 1,787.55 um
at the first marker, where the pad cell ends at 1,787 um), which is why
the marker is counted in the top cell and not in a kit cell. The
front-end fill also holds one Activ box 6.5 um from that bond pad's
opening. Which of the two the deck counts, and why release 2.2 showed
none, was not settled, and nothing was changed for it.
