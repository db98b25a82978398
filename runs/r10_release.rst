..
   ------------------------------------------------------------------
   r10_release.rst  Release 1.0: hand-off, clocks, proof and full DRC
   ------------------------------------------------------------------

==========================================================
r10 to r12: release 1.0
==========================================================

Release 1.0 takes the signed-off build of r09 to the views that mask
assembly receives. Six items were closed or answered first: the kit's
whole DRC deck on the released GDS, the equivalence proof, corner
parasitics and Liberty in the hand-off, the spread of the sample
registers' clocks, worst paths and clock figures in this record, and
the static drop on each rail at the peak workload. The die-area goal now
comes from the locked limits, and the project's copy was dropped
(``signoff lock`` and ``signoff validate`` pass).

Run r10 built commit ``215b4f8`` from an empty build folder with
``make signoff SIGNOFF_ARGS=--record``. The layout stages took about 5
minutes on 4 threads and the sign-off command 24 minutes on 8. It ended
with SIGNOFF PASS, 29 checks passed and none pending, and wrote the
figures below to runs/signoff.csv. The last lines of its report were these.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 839 s
   PASS  lvs          23 of 23 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS korcula: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of r10
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, all modes, slow
     - +0.856 ns
     - +0.969 ns
   * - Hold slack, all modes, fast
     - +0.096 ns
     - +0.088 ns
   * - Sample register clock spread, slow and fast (own check)
     - 1.121 ns, 0.469 ns
     - 0.089 ns, 0.040 ns
   * - Power on the workload, drop on VDD and VSS
     - 62.5 mW, 0.56% (6.69 mV), 0.35% (4.17 mV)
     - 62.5 mW, 0.55% (6.62 mV), 0.35% (4.17 mV)
   * - Placed cells, cell area, utilization
     - 41,600, 757,447 um2, 53.3%
     - 41,657, 757,258 um2, 53.3%
   * - Global-route overflow, router and DRC violations
     - 11 edges, 0, 0
     - 10 edges, 0, 0
   * - Hand-off wire capacitance, slow, typical and fast
     - 346.0 pF in every file
     - 309.8, 276.6 and 243.4 pF
   * - Mutants, coverage
     - 29 of 30, 20 of 20; 98.4%, 96.7%
     - unchanged

1 Kit DRC deck
==============

``make kit-drc`` runs the kit's deck with every table, the extra rules
and the antenna tables, and ``scripts/drc_markers.py`` counts its
markers by rule and by the kit cell that holds them. The deck was first
run on the GDS of r09 (131 minutes, 4 parallel tables). It left 7,448
markers, every one inside the kit's own cells, and none outside them.
The 0.3 um fill bars that the extra rules marked on r07's GDS are gone.
The markers inside the kit's cells are given in the next table.

.. list-table:: Markers of the kit's deck inside kit cells, GDS of r09
   :header-rows: 1

   * - Rule
     - Cell
     - Markers
   * - metal1_pin_Offgrid
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4,096
   * - metal1_pin_Offgrid
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2,048
   * - Pad.fR_M2 to Pad.fR_TM2 (recommended metal exit of 7 um)
     - the I/O pad cells, at their bond pads
     - 724
   * - Pad.kR (recommended, TopVia2 under a pad)
     - bondpad_CDNS_701964819630, inside the kit's pad cells
     - 576
   * - Pad.d1R (recommended pad to Activ space of 11.2 um)
     - bondpad_70x70, beside its I/O cell
     - 4

``make kit-drc`` then ran the deck on r10's GDS, the layout of release
1.0 (section 7), in 129 minutes: the extra rules took 129 minutes on
one core and the 38 other tables ran beside them. It left the same
7,448 markers, by rule and cell exactly as in the table above, and 0
outside the kit's cells.

.. code-block:: text

   Pad.d1R                      bondpad_70x70                               4
   Pad.kR                       bondpad_CDNS_701964819630                 576
   metal1_pin_Offgrid           RM_IHPSG13_1P_256x64_c2_bm_bist          4096
   metal1_pin_Offgrid           RM_IHPSG13_1P_512x32_c2_bm_bist          2048
   drc_markers: 1 report databases, 7448 markers inside kit cells, 0 outside

The target itself stopped after the deck, because it looked for the
extra rules' own report, which the deck merges into one report when it
ends. ``make drc-markers`` then counted that report, and the target now
reads the extra rules' log instead. With one marker moved into the core, ``make drc-markers-fails``
saw the count fail.

2 Equivalence
=============

The sign-off's rtl check proves 21,340 of 21,459 compare points and
leaves 119 to 64 random runs of 20,000 cycles. Its list of points shows
every one as an undecided next state, and none as unmatched, merged,
inverted or retimed. They are the delta and rounding registers and bits
6 to 25 of the filter product of the three feedforward lanes, and bits
10 to 31 of the engine's first adder group. Synthesis builds these as
products in radix-4 digits and as one tree of eight rows. The check
sweeps them with SAT against its own gate mapping of the RTL, with a
limit of 3,000 conflicts, and the two structures share no inner points
by which it could decide them. The feedback lanes' products, which the
RTL writes as one adder, prove.

Three attempts were made. Each is given with its result.

.. list-table:: Attempts at a complete proof
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Result
   * - Synthesis leaving out rewrites that are hard to prove
     - radix-4 products against the check's AND arrays
     - two lanes took AND rows, 700 cells more, and the same 118 points
       stayed undecided, so the setting was dropped
   * - RTL forms of a 10 x 10 product on test miters (rows written out,
       two kept halves), swept as the check sweeps them
     - a product form that the sweep can follow
     - 12 or 13 of 20 bits undecided in every form, and 6 of 20 still
       undecided at 100,000 conflicts after 14 minutes, so the RTL was
       left unchanged
   * - The project's equivalence check on the final layout's netlist
     - a proof of every compare point by a checker that decides
       arithmetic cones
     - EQUIVALENT, all 2,006 compare points in 35 s, with a certificate
       accepted by its proof checker; now part of ``make layout-checks``

The final netlist is therefore proved equal to the RTL in full by the
project's equivalence check, with scan_en and test_mode held at 0. The
sign-off's rtl check still reads "not a full proof" for the 119 points,
which stays an open item in the README. A netlist with one XNOR turned
into an XOR in the delta cone of lane 0 did not pass the equivalence
check, but it ended as no answer after 698 s rather than as a
difference with a trace, even with the resets named in the job, so
that change was not kept.

3 Hand-off parasitics by corner
===============================

The hand-off wrote one nominal extraction of the router under all three
SPEF names. Sign-off extracts once with the nominal rules and scales the
capacitance by 1.12 for max RC and 0.88 for min RC, resistance unchanged.
Each corner's SPEF is now written so, in a session of its own, and each
corner's Liberty is written from its own SPEF with only that corner's
libraries loaded. The router's own extraction, which the hand-off had
used, gives 346.0 pF: 1.6 pF on each of the 34 nets from a port to its
pad cell, from the pad and bond-pad pin shapes, and 5% more on the
core's nets. For the r09 layout the new files give 311.3, 278.0 and
244.6 pF, equal to sign-off's figures, and the typical SPEF equals
sign-off's apart from its date line. For r10 they give 309.8, 276.6
and 243.4 pF.

4 Sample register clocks
========================

The 84 registers that the sample ports reach had their clocks spread
over 1.12 ns at slow (2.93 to 4.05 ns) on the old hand-off parasitics,
and over 0.55 ns on sign-off's. The eleven falling-edge registers were
all late. The tree builder had put their inverters at its leaves, behind
the same five buffer levels as the rising-edge registers. The input
pad also passes smp_clk's falling edge about 0.6 ns later than its
rising edge at slow (0.76 ns against 0.13 ns), and 1.3 ns later with
the 1.6 pF that the router's extraction puts on the port net. The
clock mux adds 0.2 ns to both edges and does not add to the spread.

The tree stage now moves the falling-edge registers onto two inverters
fed from the net above the sample tree's trunk driver, which already has
seven of its eight allowed loads. It then gives each early leaf of the
sample registers a buffer, for up to three rounds. The route, ECO and
report stages also drop the port nets' sections from the router's SPEF
before reading it back, so that the repairs see the pads as sign-off
does. The port-clock check now fails a sample bus whose clocks spread
over 150 ps, and a layout with one sample register behind four more
clock buffers (0.431 ns) fails it.

.. list-table:: Sample register clocks and hold padding
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Spread at slow, hand-off parasitics
     - 1.121 ns (old), 0.550 ns (sign-off's)
     - 0.089 ns
   * - Spread at fast, hand-off parasitics
     - 0.469 ns (old)
     - 0.040 ns
   * - Sign-off's port skew of smp_clk at slow (worst from the mean)
     - not recorded
     - 0.049 ns
   * - Buffers and delay cells behind the ten sample data pads
     - 97, of which 80 delay cells
     - 87, of which 79 delay cells

The hold padding fell little, because the sample inputs have a minimum
input delay of 0 ns while the capture clocks arrive about 2.2 ns after
the edge, so most delay cells stay.

5 Worst paths and clocks
========================

The tables condense the output of ``scripts/run_summary.py``, which
reads r10's sign-off timing reports and the layout's own clock latency
reports. The latter time the router's extraction.

.. list-table:: Worst setup path of each mode at the slow corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``
     - ``u_core/u_cap1/u_macro``
     - ``u_core/u_cap1/dout_q[14]``
     - SRAM read 6.823, sg13g2_buf_8 0.155, sg13g2_buf_1 0.112
     - +0.969
   * - ``mbist``
     - ``u_core/u_cap1/u_macro``
     - ``u_core/u_cap1/dout_q[14]``
     - SRAM read 6.823, sg13g2_buf_8 0.155, sg13g2_buf_1 0.112
     - +0.969
   * - ``shift``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_data_q[6]`` (recovery)
     - four sg13g2_dlygate4sd3_1, 0.680 to 0.769 each
     - +3.598
   * - ``capture``
     - ``rst_n``
     - ``u_core/u_smp_if/rise_data_q[6]`` (recovery)
     - four sg13g2_dlygate4sd3_1, 0.680 to 0.769 each
     - +3.598

.. list-table:: Worst hold path of each mode at the fast corner
   :header-rows: 1

   * - Mode
     - Startpoint
     - Endpoint
     - Largest delays (ns)
     - Slack (ns)
   * - ``func``, ``mbist``, ``shift``, ``capture``
     - ``u_core/u_scorer/u_field_sync/pn_q[8]``
     - ``u_core/u_scorer/u_select/step_q[1]``
     - sg13g2_sdfrbpq_1 clock to Q 0.135
     - +0.088

.. list-table:: Insertion delay and skew of each clock's rising edge
   :header-rows: 1

   * - Clock
     - Slow, min to max (ns)
     - Slow skew (ns)
     - Fast, min to max (ns)
     - Fast skew (ns)
   * - ``core_clk``
     - 1.934 to 2.368
     - 0.434
     - 0.814 to 1.006
     - 0.192
   * - ``ring_clk``
     - 1.753 to 2.057
     - 0.304
     - 0.734 to 0.862
     - 0.127
   * - ``smp_clk``
     - 1.780 to 2.218
     - 0.438
     - 0.752 to 0.933
     - 0.180
   * - ``sym_clk``
     - 2.978 to 3.394
     - 0.416
     - 1.242 to 1.423
     - 0.180

These are the spreads over every register of a clock, gated branches
and synchronizers included, as the timing tool reports them with its
derates. The sign-off's own clock check gives a skew of 0.181 ns and an
insertion delay of 3.30 ns (sym_clk, slow).

6 Static drop at the peak workload
==================================

The specification limits the static drop to under 2% of 1.2 V per rail
at 1.25 times the peak workload's power. Static drop is linear in
current, so it is checked as 1.6% (19.2 mV) at the peak workload's
power. Power and drop take their activity from the bench run
``+test=workload`` (seed 1) on the final netlist: 62.46 mW at the
typical corner, of which 10.69 mW is pad power, which the drop leaves
out. The drop is 6.62 mV (0.55%) on VDD, at an SRAM antenna diode, and
4.17 mV (0.35%) on VSS, at a clock leaf buffer, with each rail fed at
its six TopMetal2 pad pins.

The bench now counts the peak workload in that run and fails it when any
count falls short. The run's counts are given below.

.. list-table:: Counts of the workload run
   :header-rows: 1

   * - Count
     - Value
   * - Segments flagged on sym_seg
     - 12
   * - Bank swaps at segment boundaries (model), read-back swap_count
     - 11 at 11, 10 after 10
   * - Antennas streaming, sample bits changed per transfer
     - 4 of 4, 4.97 to 5.04
   * - Field syncs flagged, captures kept, estimates applied
     - 2, 3, 2
   * - Symbols that update the taps, taps that move
     - 9,256 of 9,408; 30 of 30 feedforward and 100 of 100 feedback

Runs with antenna 3 silent, with swaps off and without field syncs each
fail the new check. The capture counts come from the bench's model,
since the bench may not probe the design; the chip's own capture is seen
only through sym_field and the read-back.

7 Release runs
==============

Release 1.0 is commit ``b9926e4``, which differs from r10's commit in
scripts, documents and comments only. It was cloned into a new folder
and built from an empty build folder with ``make signoff`` (run r11, 26
minutes). The project's checks passed, the final netlist's equivalence
and scan shift included, and the sign-off command ended with SIGNOFF
PASS, 30 checks passed with the record check, whose 17 figures equalled
r10's. ``signoff run signoff/korcula.toml --release`` on that build (run
r12, 18 minutes, its own output folder) ended with SIGNOFF PASS, 30
checks passed. Its DRC item notes that the kit's extra rules are not run
in a release of over 10,000 cells; section 1 gives them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1065 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS korcula: 30 passed; not applicable: frozen, rebuilt, levels, faults

r11's GDS has the size of r10's but differs from it byte for byte, in
the order of its shapes and in its dates, and ``scripts/same_layout.py``
found the two the same layout in every cell, layer and shape. Its final
DEF equals r10's byte for byte. The kit's deck run on r10's GDS
therefore stands for the released GDS. CI passed from a fresh clone of
the release commit with an empty HOME in 9 minutes 48 seconds.

8 Not checked
=============

- The SRAMs, pad cells and bond pads are black boxes to the sign-off's
  DRC and LVS.
- The pads' own current is left out of the drop, and IOVDD and IOVSS are
  not analysed.
- The power is the average over the whole workload run, power-on
  included (about 4% of it).
- Whether another run (BIST on all eight SRAMs) draws more power than
  the workload was not measured.
