..
   ------------------------------------------------------------------
   r38_release_3_0.rst  Release 3.0: the release layout and its runs
   ------------------------------------------------------------------

==========================================
r38: release 3.0, release layout and runs
==========================================

Release 3.0's layout was built from empty with the flow of commit
1cbf10e (``make signoff SIGNOFF_ARGS=--record``, run r38) and ended
with SIGNOFF PASS, 29 checks passed, with the frozen, rebuilt, levels,
faults and record checks not applicable. Its last step, the current
check, failed: the check still placed the pad rows by the first
outline's die of 2,410 um and found the north and east straps outside
them (6 of 12 pads strapped). With the die read from the DEF (commit
005e554) the same layout passes every current target. Commit 005e554 is
the release commit; its flow and layout files are 1cbf10e's, and its
fresh clone (run r40) rebuilt the release layout. The outline trials
and the faults of the first layout are in record r37.

1 Runs
======

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r38
     - build of 1cbf10e from empty (``make build/flow/korcula/final.gds``,
       ``make released-views``, ``make signoff SIGNOFF_ARGS=--record``)
     - SIGNOFF PASS, 29 checks; the project's checks, BIST window and hand-off views pass;
       the current check FAIL on its own die constant, PASS once fixed (005e554)
   * - r39
     - fresh clone of 8784613 (the first release candidate), empty build folder,
       ``make signoff SIGNOFF_ARGS=--record``
     - stopped by an interruption of the session during the sign-off run; before that
       ``make handoff-unchanged`` passed and its DEF equalled r38's byte for byte
   * - r40
     - fresh clone of the release commit 005e554, empty build folder,
       ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks; ``make handoff-unchanged``, every project check, the BIST
       window and the current check PASS; DEF equal to r38's; 3,458 s
   * - r41
     - ``signoff run signoff/korcula.toml --release`` on r40's build
     - SIGNOFF PASS at the release bars, 30 checks with the lock and the record check 21 of 21;
       1,634 s

2 Timing
========

The tables condense ``scripts/run_summary.py --both-corners`` on r38's
sign-off output. Setup is +0.980 ns at slow (release 2.2: +1.191 ns), on
the sample FIFO's read pointer into a feedforward product register, and
hold +0.060 ns at fast in every mode (release 2.2: +0.060 ns), on a BIST
collar's address into bank0.

.. list-table:: Worst setup path of each mode at the slow_1p08V_125C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[0]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_2 0.450, sg13g2_nand2_1 0.435, sg13g2_a21o_2 0.380, sg13g2_a21o_2 0.282
     - +0.980
   * - ``mbist``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[0]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_2 0.450, sg13g2_nand2_1 0.435, sg13g2_a21o_2 0.380, sg13g2_a21o_2 0.282
     - +0.980
   * - ``shift``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_data_q[4]$_DFF_NN0_`` (asynchronous)
     - sg13g2_dlygate4sd3_1 0.860, sg13g2_dlygate4sd3_1 0.613, sg13g2_dlygate4sd3_1 0.595, sg13g2_mux2_2 0.498
     - +7.154
   * - ``capture``
     - ``scan_en``
     - ``u_core/u_smp_if/rise_data_q[5]$_DFF_NN0_`` (core_clk)
     - sg13g2_dlygate4sd3_1 1.046, sg13g2_IOPadIn 0.730, sg13g2_dlygate4sd3_1 0.643, sg13g2_dlygate4sd3_1 0.624
     - +3.726

.. list-table:: Worst setup path of each mode at the fast_1p32V_m40C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[0]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_2 0.186, sg13g2_nand2_1 0.154, sg13g2_a21o_2 0.143, sg13g2_a21o_2 0.116
     - +5.480
   * - ``mbist``
     - ``u_core/u_smp_if/u_fifo/rd_bin_q[0]$_DFFE_PN0P_``
     - ``u_core/u_engine/g_ff[0].u_lane/prod_q[24]$_DFF_PN0_`` (core_clk)
     - sg13g2_sdfrbpq_2 0.186, sg13g2_nand2_1 0.154, sg13g2_a21o_2 0.143, sg13g2_a21o_2 0.116
     - +5.480
   * - ``shift``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_data_q[4]$_DFF_NN0_`` (asynchronous)
     - sg13g2_dlygate4sd3_1 0.352, sg13g2_mux2_2 0.271, sg13g2_dlygate4sd3_1 0.263, sg13g2_dlygate4sd3_1 0.257
     - +8.668
   * - ``capture``
     - ``scan_en``
     - ``u_core/u_smp_if/rise_data_q[5]$_DFF_NN0_`` (core_clk)
     - sg13g2_dlygate4sd3_1 0.404, sg13g2_IOPadIn 0.296, sg13g2_dlygate4sd3_1 0.269, sg13g2_dlygate4sd3_1 0.259
     - +7.315

.. list-table:: Worst hold path of each mode at the slow_1p08V_125C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_sym_out/present_soft_q[3]$_DFF_PN0_``
     - ``u_core/u_sym_out/sym_data_q[3]$_DFF_PN0_`` (sym_clk)
     - sg13g2_sdfrbpq_1 0.333, sg13g2_sdfrbpq_2 0.001, sg13g2_sdfrbpq_1 0.000
     - +0.267
   * - ``mbist``
     - ``u_core/u_sym_out/present_soft_q[3]$_DFF_PN0_``
     - ``u_core/u_sym_out/sym_data_q[3]$_DFF_PN0_`` (sym_clk)
     - sg13g2_sdfrbpq_1 0.333, sg13g2_sdfrbpq_2 0.001, sg13g2_sdfrbpq_1 0.000
     - +0.267
   * - ``shift``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][11]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.327, sg13g2_a21o_1 0.325, sg13g2_buf_1 0.174, sg13g2_buf_1 0.134
     - +0.276
   * - ``capture``
     - ``u_core/u_engine/g_fb[4].u_lane/u_taps/words_q[8][11]$_DFF_PN0_``
     - ``u_core/u_bank1/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.327, sg13g2_a21o_1 0.325, sg13g2_buf_1 0.174, sg13g2_buf_1 0.134
     - +0.276

.. list-table:: Worst hold path of each mode at the fast_1p32V_m40C corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_mbist/g_bank[0].u_collar/addr_q[4]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.183, sg13g2_buf_1 0.099, RM_IHPSG13_1P_256x64_c2_bm_bist 0.002, sg13g2_sdfrbpq_1 0.001
     - +0.060
   * - ``mbist``
     - ``u_core/u_mbist/g_bank[0].u_collar/addr_q[4]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.183, sg13g2_buf_1 0.099, RM_IHPSG13_1P_256x64_c2_bm_bist 0.002, sg13g2_sdfrbpq_1 0.001
     - +0.060
   * - ``shift``
     - ``u_core/u_mbist/g_bank[0].u_collar/addr_q[4]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.183, sg13g2_buf_1 0.099, RM_IHPSG13_1P_256x64_c2_bm_bist 0.002, sg13g2_sdfrbpq_1 0.001
     - +0.060
   * - ``capture``
     - ``u_core/u_mbist/g_bank[0].u_collar/addr_q[4]$_DFF_PN0_``
     - ``u_core/u_bank0/u_macro`` (core_clk)
     - sg13g2_sdfrbpq_1 0.183, sg13g2_buf_1 0.099, RM_IHPSG13_1P_256x64_c2_bm_bist 0.002, sg13g2_sdfrbpq_1 0.001
     - +0.060


3 Clock trees and hold buffers
==============================

``make check-clock-tree`` on the release layout at slow, func mode,
hand-off parasitics without derates:

.. code-block:: text

   sym            sym_clk       13 sdc      2.104    2.431    2.444     0.339  u_core/u_sym_rst/stage1_q$_DFF_PN0_/CLK .. u_core/u_sym_out/sym_data_q[5]$_DFF_PN0_/CLK
   ring           ring_clk     313 sdc      1.540    1.815    1.884     0.344  u_core/u_ring/sr_q[45]$_DFFE_PN0P_/CLK .. u_core/u_ring/status_q[116]$_DFF_PN0_/CLK
   core regs      core_clk    6133 sdc      1.965    2.311    2.481     0.516  u_core/u_ring/cfg_fields_q[34]$_SDFF_PP0_/CLK .. u_core/u_scorer/u_field_sync/k_low_q[8]$_DFF_PN0_/CLK
   core SRAMs     core_clk       8 sdc      1.573    1.807    1.834     0.261  u_core/u_cap0/u_macro/A_CLK .. u_core/u_bank1/u_macro/A_CLK
   samples        smp_clk       82 sdc      1.700    2.006    2.041     0.340  u_core/u_smp_if/first_pair_q[17]$_DFF_PN0_/CLK .. u_core/u_smp_if/symbol_q[8]$_DFFE_PN0P_/CLK
   sym            sym_clk       13 none     2.280    2.315    2.327     0.047  u_core/u_sym_rst/stage1_q$_DFF_PN0_/CLK .. u_core/u_sym_out/sym_data_q[5]$_DFF_PN0_/CLK
   ring           ring_clk     313 none     1.684    1.729    1.794     0.110  u_core/u_ring/sr_q[45]$_DFFE_PN0P_/CLK .. u_core/u_ring/status_q[116]$_DFF_PN0_/CLK
   core regs      core_clk    6133 none     2.142    2.201    2.363     0.220  u_core/u_ring/cfg_fields_q[34]$_SDFF_PP0_/CLK .. u_core/u_scorer/u_field_sync/k_low_q[8]$_DFF_PN0_/CLK
   core SRAMs     core_clk       8 none     1.708    1.721    1.747     0.039  u_core/u_cap0/u_macro/A_CLK .. u_core/u_bank1/u_macro/A_CLK
   samples        smp_clk       82 none     1.861    1.910    1.944     0.083  u_core/u_smp_if/first_pair_q[17]$_DFF_PN0_/CLK .. u_core/u_smp_if/symbol_q[8]$_DFFE_PN0P_/CLK
   core skew with the SRAMs 0.450 ns ahead as planned: 0.220 ns, SRAM mean -0.030 ns from its plan
   PASS sram_offset -0.030 0.100
   PASS core_skew 0.220 0.250
   PASS sym_skew 0.047 0.250

The ECO stage padded 591 core leaves and one SRAM (bank0) toward the
core registers' median, and no sample leaf. The clock network draws
6.76 mW in the workload window (target 7.1 mW, release 2.2: 5.87 mW),
about 1.2 mW of it in the padded leaves. ``make hold-buffers``:

.. code-block:: text

   Hold buffers by cause (skew is inside and between together)
   stage     ports  inside  between  padding  skew  total
   7_cts        55     273        0      108   273    436
   8_groute      0       0        0       54     0     54
   9_route       0       0        0        0     0      0
   10_eco        0       1        0       51     1     52
   total        55     274        0      213   274    542
   budget      100                       200   300    600

The total of 542 is within 600. Padding takes 213 buffers against its
share of 200 (release 2.2: 187), which is listed open in the README.

4 Grid and pads
===============

The grid stage reports 108 straps (``make straps``). The west and east
lines and the totals:

.. code-block:: text

   cell                   side  net layer        at um  width length  cuts  lands on                               other net um     IOVSS rail um
   u_pad_vdd_west         west  VDD TopMetal2  1043.00  30.00  72.66    90  VDD ring TopMetal1 x 344.16-356.16     23.80 IOVSS      23.80
   u_pad_vss_west         west  VSS TopMetal2  1363.00  30.00  73.16   225  VSS ring TopMetal1 x 361.16-373.16     21.90 VDD        -
   u_pad_vss_east         east  VSS TopMetal2   931.00  30.00  73.00   225  VSS ring TopMetal1 x 1807.00-1819.00   10.67 VDD        -
   u_pad_vdd_east         east  VDD TopMetal2  1299.00  30.00  72.50    90  VDD ring TopMetal1 x 1824.00-1836.00   21.96 VSS        23.80
   north VDD 20 straps, 583.84 um wide in total
   north VSS 29 straps, 696.00 um wide in total
   south VDD 26 straps, 763.84 um wide in total
   south VSS 29 straps, 696.00 um wide in total
   west VDD 1 straps, 30.00 um wide in total
   west VSS 1 straps, 30.00 um wide in total
   east VDD 1 straps, 30.00 um wide in total
   east VSS 1 straps, 30.00 um wide in total
   108 straps added

``make check-current-density`` after ``make power-bist``, at 1.25 times
each window's power:

.. code-block:: text

   pad                  side    workload mA x mean      bist mA x mean bond link  straps
   u_pad_vdd_east       east          7.086  0.978        4.692  0.795    0.0042  TopMetal2 30 um 0 cuts
   u_pad_vdd_north_0    north         6.778  0.935        5.771  0.977    0.0040  TopMetal2 30 um 0 cuts
   u_pad_vdd_north_1    north         7.340  1.013        5.579  0.945    0.0043  TopMetal2 30 um 0 cuts
   u_pad_vdd_south_0    south         6.776  0.935        5.376  0.910    0.0046  TopMetal2 30 um 0 cuts
   u_pad_vdd_south_1    south         8.558  1.181        6.303  1.067    0.0059  TopMetal2 30 um 0 cuts
   u_pad_vdd_west       west          6.939  0.958        7.713  1.306    0.0053  TopMetal2 30 um 0 cuts
   u_pad_vss_east       east          7.607  1.050        4.785  0.810    0.0045  TopMetal2 30 um 135 cuts
   u_pad_vss_north_0    north         6.311  0.871        5.015  0.849    0.0037  TopMetal1 24 um 0 cuts, TopMetal1 24 um 0 cuts
   u_pad_vss_north_1    north         7.202  0.994        5.043  0.854    0.0043  TopMetal1 24 um 0 cuts, TopMetal1 24 um 0 cuts
   u_pad_vss_south_0    south         7.206  0.995        5.956  1.008    0.0049  TopMetal1 24 um 0 cuts, TopMetal1 24 um 0 cuts
   u_pad_vss_south_1    south         6.789  0.937        4.919  0.833    0.0046  TopMetal1 24 um 0 cuts, TopMetal1 24 um 0 cuts, TopMetal1 24 um 0 cuts
   u_pad_vss_west       west          8.359  1.154        9.717  1.645    0.0067  TopMetal2 30 um 135 cuts
     VDD total of the pads: workload 43.478 mA, bist 35.434 mA
     VDD mean of the pads:  workload 7.246 mA, bist 5.906 mA
     VSS total of the pads: workload 43.474 mA, bist 35.435 mA
     VSS mean of the pads:  workload 7.246 mA, bist 5.906 mA

   PASS Metal1 0.2266
   PASS Metal2 0.0199
   PASS Metal3 0.0164
   PASS Metal4 0.0281
   PASS Metal5 0.0253
   PASS TopMetal1 0.0918
   PASS TopMetal2 0.0447
   PASS Via1 0.0212
   PASS Via2 0.0212
   PASS Via3 0.0212
   PASS Via4 0.0212
   PASS TopVia1 0.0309
   PASS TopVia2 0.0388
   PASS pads strapped 12 of 12
   PASS pad share: every pad at least 0.5 of its net's mean in every window
   PASS largest pad workload u_pad_vdd_south_1 8.558 mA, at most 12.373
   PASS largest pad bist u_pad_vss_west 9.717 mA, at most 10.011
   PASS drop workload VDD 0.249 %, at most 0.265
   PASS drop workload VSS 0.156 %, at most 0.17
   PASS drop bist VDD 0.227 %, at most 0.285
   PASS drop bist VSS 0.158 %, at most 0.189
   PASS current density

The lowest pad share is 0.795 (``u_pad_vdd_east``, BIST window; release
2.2: 0.456), the largest pad carries 8.558 mA in the workload window and
9.717 mA in the BIST window (release 2.2: 12.373 and 10.011 mA), and the
sign-off's drop is 2.98 mV (0.249%) in the workload window and 2.73 mV
(0.227%) in the BIST window (release 2.2: 3.19 and 3.42 mV). The worst
grid element is a Metal1 rail at 0.227 of its limit (release 2.2: 0.212).

5 Layout figures
================

.. list-table:: Release 3.0 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.2 (r35)
     - Release 3.0 (r38)
   * - Die, core
     - 2,410 um, 1,650 um
     - 2,180 um, 1,420 um
   * - Starting utilization (own check)
     - 51.78%
     - 69.95%
   * - Global route, edges over capacity
     - 4
     - 1 (Metal4, 15 on 14 tracks, x 612 um, y 958 um)
   * - Placed cells, cell area
     - 42,102, 757,641 um2
     - 42,917, 773,408 um2
   * - Wire length, wire capacitance at slow
     - 2.30 m, 344.4 pF
     - 2.17 m, 343.0 pF
   * - Power, workload and BIST windows
     - 51.81 and 41.37 mW
     - 52.88 and 41.36 mW
   * - Decap, spares
     - 66.1%, 1.71% within 153.3 um
     - 68.3%, 1.63% within 169.8 um
   * - Router markers after the ECO
     - 0
     - 6, VSS straps on I/O fillers' TopMetal1 obstruction (record r37, section 4)

6 Release runs
==============

r40 and r41 are given in section 1. CI (``.ci/run``) passed from a fresh
clone of 005e554 with an empty HOME in 1,304 s, beside the other runs.

``make kit-drc`` ran the kit's whole deck on r38's GDS, which
``scripts/same_layout.py`` found the same layout as r39's (r40's DEF is
r38's byte for byte). Its extra rule set had not finished when the
release was landed. ``scripts/drc_markers.py`` on the tables that had
finished:

.. code-block:: text

   Pad.d1R    bondpad_70x70                  1
   Pad.fR_*   pad cells                    ...  (as in release 2.2)
   Pad.kR     bondpad_CDNS_701964819630    576
   metal1_pin_Offgrid  SRAMs             6,144
   FAIL Pad.d1R  outside the kit cells      75 first at (2034.00, 1779.44)
   drc_markers: 1 report databases, 7445 markers inside kit cells, 75 outside

Pad.d1R is the deck's recommended spacing of a bond pad to Activ
(11.2 um). Release 2.2 had none outside the kit's cells. The markers
stand at the west, south and east bond pads and in the band between the
bond pads and the seal ring. Activ near them belongs to the 1 um I/O
fillers beside the IOVDD pads, the pad cells' own clamps and the
diffusion fill of that band, whose larger pattern is new in this
release. Which of these sets each marker was not settled; the item is
open.

7 Faults of the release candidate
=================================

Builds of the release candidate before 1cbf10e failed in four places,
each fixed in the flow before the release build:

.. list-table:: Faults found on the release candidate
   :header-rows: 1

   * - Check
     - Fault
     - Fix
   * - project, clock tree
     - core skew 0.265 ns (target 0.25 ns): bank0's clock came 97 ps ahead of
       bank1's, and with its planned lead of 0.45 ns it stood below the
       earliest core register; sample spread 0.103 ns (target 0.100 ns): the
       ECO's sample leaf buffers, aimed at the latest sample, came 35 to
       60 ps later than aimed
     - the ECO pads an SRAM that its lead puts below the core floor, and pads
       a sample leaf only when it is more than 100 ps early (cf1213d): core
       skew 0.220 ns, samples 83 ps
   * - sign-off, electrical
     - slew 1.47 ns at the ``test_mode`` pad's p2c pin in every mode at slow
       (limit 1.2 ns): the pad drives the clock muxes and reset bypasses of
       every domain across the die
     - the ECO stage puts a buf_8 below the pad (1cbf10e). The same buffer at
       placement changed the sample tree, whose spread then measured 117 to
       136 ps after three attempts at the ECO's sample leaves, so it stays in
       the ECO
   * - sign-off, goals
     - clock network 7.11 mW (goal 7.1 mW) with a core floor 50 ps inside the
       skew target, which padded 763 leaves
     - the floor 40 ps inside: 591 leaves, 6.76 mW, core skew 0.220 ns
       (1cbf10e)
   * - project, current check
     - 6 of 12 pads strapped: the check placed the pad rows by the first
       outline's die
     - the die from the DEF (005e554)
