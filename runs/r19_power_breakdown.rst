..
   ------------------------------------------------------------------
   r19_power_breakdown.rst  Release 1.1 power by class and register group
   ------------------------------------------------------------------

======================================================
r19: release 1.1 power by class and register group
======================================================

Release 1.1's sign-off power is split here by cell class and by
register group, in the BIST window that the sign-off judges (71.2 mW)
and in the workload's peak window (66.3 mW). Both come from the routed
layout ``build/flow/korcula/final.def`` at the typical corner, and the
per-pin activity that the sign-off simulated for each window gives the
clock rate of every flop. The record is input to an RTL change that
stops registers from clocking while their data hold.

1 Method and commands
=====================

``scripts/power_breakdown.py`` reads the sign-off's per-instance power
table, its activity annotation, its mode constraints and its report,
and the DEF, Liberty and LEF of the layout. It traces the clock nets
from each clock source of the constraints (the clock pads and the
``sym_clk`` multiplexer output) through pads, buffers, inverters, clock
gates and clock multiplexers to the flop and SRAM clock pins. A cell's
class follows from its LEF class, its Liberty function and the trace,
never from its name. A flop belongs to the group of its instance path
with the array and bit indices stripped.

The reports are those of release 1.1's build from commit ``772fdac``
(``make signoff`` and ``make power-workload`` in a checkout of that
commit). The two windows were split with these commands, which read the
RTL enables from the same commit, whose 26 RTL files have the hashes
that the sign-off report lists.

.. code-block:: text

   python3 scripts/power_breakdown.py --def build/flow/korcula/final.def \
     --power build/signoff/korcula/power --label bist --rtl-rev 772fdac \
     --out build/power_breakdown/bist > build/power_breakdown/bist.txt
   python3 scripts/power_breakdown.py --def build/flow/korcula/final.def \
     --power build/signoff_power_workload/power --label workload --rtl-rev 772fdac \
     --out build/power_breakdown/workload > build/power_breakdown/workload.txt

Each run takes about 6 s. The first lines of each output agree with the
report and show a complete clock trace.

.. code-block:: text

   bist: 183528 instances, 71.177 mW, report 71.177 mW
   clock roots: core_clk 115.02 MHz, smp_clk 21.54 MHz, ring_clk 10.00 MHz, sym_clk 57.50 MHz, sym_clk_out 57.50 MHz
   clock network: 80 gates, 1949 buffers and inverters, 3 muxes, 6651 clock pins reached, 0 flops not reached, 0 clock pins into logic
   workload: 183528 instances, 66.289 mW, report 66.289 mW

The 1949 buffers and inverters include the four pads on the clock
paths, which are counted as pads. The 6651 clock pins are the 6643
flops and the eight SRAM macros, as many as the registers that the
sign-off's clock report lists. The BIST window runs from 216757 ns to
248957 ns of the ``bist`` test and the workload window from 111646 ns
to 884723 ns of the ``workload`` test.

2 Power by class
================

The classes below sum to the report's ``power_mw`` in both windows.
The clock rows together equal the report's ``clock_power_mw`` (12.148
mW in the BIST window, 9.356 mW in the workload's), the flops its
``sequential_power_mw`` and the SRAMs its ``macro_power_mw``.

.. table:: Power by class

   =========================================  ======  =======  ======  ===========  ==========
   Class                                      Cells   BIST mW  BIST %  Workload mW  Workload %
   =========================================  ======  =======  ======  ===========  ==========
   Flip-flops and latches                     6643    25.563   35.9    27.570       41.6
   Clock buffers and inverters behind a gate  1353    8.111    11.4    5.298        8.0
   Clock buffers and inverters, free-running  592     3.782    5.3     3.782        5.7
   Clock gates                                80      0.252    0.4     0.273        0.4
   Clock multiplexers                         3       0.003    0.0     0.003        0.0
   SRAM macros                                8       25.114   35.3    9.273        14.0
   Pads and bond pads                         108     7.327    10.3    11.126       16.8
   Combinational logic                        30665   0.982    1.4     8.920        13.5
   Fillers, decaps, antenna diodes, ties      144076  0.043    0.1     0.043        0.1
   All instances                              183528  71.177   100.0   66.289       100.0
   =========================================  ======  =======  ======  ===========  ==========

The BIST window draws 4.9 mW more than the workload's peak. The SRAM
macros take 15.8 mW more under the BIST's accesses, and the gated clock
branches 2.8 mW more. The workload spends more in the pads,
which drive the symbol outputs, and in combinational logic, which
barely switches while the datapath is cleared.

3 Register groups
=================

The table lists the 25 largest groups of each window, ordered by their
BIST power. A group's clock power is its gates plus an even share of
every clock buffer above its flops, so the trunk is charged to all
groups alike. The flop column holds the flops' own power, which in the
BIST window is almost entirely the clock pin's.

.. table:: Register groups, largest first in the BIST window

   ================================================  =====  =============  =============  =======  ============  ===========  ================
   Group                                             Flops  BIST flops mW  BIST clock mW  BIST mW  BIST uW/flop  Workload mW  Workload uW/flop
   ================================================  =====  =============  =============  =======  ============  ===========  ================
   ``u_core.u_engine.g_fb[*].u_lane.taps_q``         1600   7.925          3.293          11.218   7.01          14.970       9.36
   ``u_core.u_engine.history_q``                     1200   5.926          2.269          8.195    6.83          1.239        1.03
   ``u_core.u_engine.g_ff[*].u_lane.taps_q``         480    2.375          1.027          3.402    7.09          4.544        9.47
   ``u_core.u_engine.older_decisions_q``             300    1.482          0.669          2.152    7.17          0.341        1.14
   ``u_core.u_engine.g_fb[*].u_lane.prod_q``         190    0.939          0.470          1.410    7.42          2.009        10.57
   ``u_core.u_engine.g_fb[*].u_lane.delta_q``        100    0.494          0.232          0.725    7.25          1.048        10.48
   ``spare_*_*``                                     64     0.383          0.283          0.666    10.40         0.666        10.40
   ``u_core.u_engine.g_ff[*].u_lane.prod_q``         78     0.386          0.201          0.587    7.53          0.881        11.29
   ``u_core.u_scorer.u_correlator.q_scaled``         60     0.298          0.152          0.450    7.51          0.015        0.25
   ``u_core.u_bank0.dout_q``                         64     0.241          0.186          0.427    6.67          0.459        7.17
   ``u_core.u_bank2.dout_q``                         64     0.243          0.172          0.415    6.49          0.435        6.79
   ``u_core.u_bank1.dout_q``                         64     0.243          0.166          0.409    6.39          0.438        6.84
   ``u_core.u_bank3.dout_q``                         64     0.243          0.153          0.396    6.18          0.459        7.17
   ``u_core.u_scorer.u_select.g_segavg[*].value_q``  48     0.237          0.144          0.381    7.94          0.033        0.68
   ``u_core.u_mbist.g_bank[*].u_collar.addr_q``      32     0.165          0.129          0.294    9.19          0.007        0.23
   ``u_core.u_mbist.g_cap[*].u_collar.addr_q``       36     0.181          0.113          0.294    8.16          0.002        0.06
   ``u_core.u_engine.g_ff[*].u_lane.delta_q``        36     0.178          0.090          0.268    7.44          0.364        10.11
   ``u_core.u_engine.group_b_q``                     32     0.158          0.087          0.245    7.66          0.312        9.76
   ``u_core.u_engine.group_a_q``                     32     0.159          0.086          0.244    7.63          0.309        9.66
   ``u_core.u_cap0.dout_q``                          32     0.130          0.102          0.232    7.25          0.264        8.26
   ``u_core.u_cap1.dout_q``                          32     0.125          0.104          0.229    7.17          0.268        8.37
   ``u_core.u_cap3.dout_q``                          32     0.127          0.098          0.225    7.02          0.264        8.24
   ``u_core.u_cap2.dout_q``                          32     0.125          0.087          0.212    6.62          0.248        7.76
   ``u_core.u_engine.total_q``                       18     0.089          0.055          0.144    8.01          0.171        9.52
   ``u_core.u_engine.train_sum_q``                   19     0.094          0.044          0.137    7.23          0.132        6.95
   ``u_core.u_smp_if.u_fifo.g_entry[*].entry_q``     168    0.106          0.025          0.131    0.78          0.133        0.79
   ``u_core.u_engine.g_fb[*].u_lane.acc_q``          240    0.005          0.075          0.079    0.33          2.159        9.00
   ``u_core.u_engine.g_ff[*].u_lane.acc_q``          90     0.001          0.021          0.022    0.24          0.886        9.84
   ``u_core.u_scorer.u_correlator.lag_sum_q``        76     0.004          0.013          0.017    0.22          0.584        7.69
   ================================================  =====  =============  =============  =======  ============  ===========  ================

Summed by unit, the tap engine holds 4540 of the 6643 flops and about
30 mW in either window. The per-unit table counts only the registers
and their clock. The combinational logic loses its hierarchy in
synthesis and is left out.

.. table:: Register power by unit

   =====================  =====  =============  =============  =======  =================  =================  ===========
   Unit                   Flops  BIST flops mW  BIST clock mW  BIST mW  Workload flops mW  Workload clock mW  Workload mW
   =====================  =====  =============  =============  =======  =================  =================  ===========
   ``u_core.u_engine``    4540   20.832         8.933          29.766   23.571             6.762              30.333
   ``u_core.u_scorer``    693    1.036          0.717          1.753    1.136              0.714              1.850
   ``u_core.u_mbist``     164    1.117          0.607          1.724    0.046              0.025              0.071
   ``spare_*_*``          64     0.383          0.283          0.666    0.383              0.283              0.666
   ``u_core.u_smp_if``    261    0.332          0.195          0.526    0.332              0.195              0.526
   ``u_core.u_bank0``     64     0.241          0.186          0.427    0.273              0.186              0.459
   ``u_core.u_bank2``     64     0.243          0.172          0.415    0.263              0.172              0.435
   ``u_core.u_bank1``     64     0.243          0.166          0.409    0.272              0.166              0.438
   ``u_core.u_bank3``     64     0.243          0.153          0.396    0.306              0.153              0.459
   ``u_core.u_ring``      464    0.134          0.105          0.239    0.122              0.105              0.227
   ``u_core.u_cap0``      32     0.130          0.102          0.232    0.163              0.102              0.264
   ``u_core.u_cap1``      32     0.125          0.104          0.229    0.164              0.104              0.268
   ``u_core.u_cap3``      32     0.127          0.098          0.225    0.166              0.098              0.264
   ``u_core.u_cap2``      32     0.125          0.087          0.212    0.162              0.087              0.248
   ``u_core.u_sym_out``   35     0.126          0.084          0.210    0.093              0.058              0.150
   ``u_core.u_bank``      30     0.109          0.063          0.172    0.102              0.063              0.165
   ``u_core.u_core_rst``  2      0.010          0.004          0.014    0.010              0.004              0.014
   ``u_core.u_smp_rst``   2      0.002          0.012          0.013    0.002              0.012              0.013
   ``u_core.u_sym_rst``   2      0.005          0.003          0.008    0.005              0.003              0.009
   ``u_core.u_ring_rst``  2      0.001          0.001          0.002    0.001              0.001              0.002
   =====================  =====  =============  =============  =======  =================  =================  ===========

4 Clock rates and their causes
==============================

The clock rate is the rising edges per second at the flops' clock
pins, from the sign-off's activity annotation, and every group has it
for each of its flops. The percentage relates it to the group's clock
source. The changes column gives the output transitions per rising
edge, so a group that clocks while its data hold shows a high rate and
changes near zero.

.. table:: Clock pin rate and data changes of the large groups

   ================================================  ========  ======  ============  ============  ==========  ================
   Group                                             BIST MHz  BIST %  BIST changes  Workload MHz  Workload %  Workload changes
   ================================================  ========  ======  ============  ============  ==========  ================
   ``u_core.u_engine.g_fb[*].u_lane.taps_q``         114.98    100.0   0.001         107.36        93.4        0.495
   ``u_core.u_engine.history_q``                     114.91    99.9    0.000         10.76         9.4         0.499
   ``u_core.u_engine.g_ff[*].u_lane.taps_q``         114.98    100.0   0.001         107.36        93.4        0.500
   ``u_core.u_engine.older_decisions_q``             114.91    99.9    0.000         10.76         9.4         0.494
   ``u_core.u_engine.g_fb[*].u_lane.prod_q``         115.02    100.0   0.001         115.01        100.0       0.463
   ``u_core.u_engine.g_fb[*].u_lane.delta_q``        114.98    100.0   0.001         107.62        93.6        0.477
   ``spare_*_*``                                     111.42    98.3    0.000         111.41        98.3        0.000
   ``u_core.u_engine.g_ff[*].u_lane.prod_q``         115.02    100.0   0.001         115.01        100.0       0.461
   ``u_core.u_scorer.u_correlator.q_scaled``         114.88    99.9    0.000         0.00          0.0         0.192
   ``u_core.u_bank0.dout_q``                         115.02    100.0   0.001         115.01        100.0       0.000
   ``u_core.u_bank2.dout_q``                         115.02    100.0   0.001         115.01        100.0       0.000
   ``u_core.u_bank1.dout_q``                         115.02    100.0   0.001         115.01        100.0       0.000
   ``u_core.u_bank3.dout_q``                         115.02    100.0   0.001         115.01        100.0       0.000
   ``u_core.u_scorer.u_select.g_segavg[*].value_q``  114.88    99.9    0.000         0.01          0.0         0.373
   ``u_core.u_mbist.g_bank[*].u_collar.addr_q``      114.91    99.9    0.141         0.00          0.0         -
   ``u_core.u_mbist.g_cap[*].u_collar.addr_q``       114.91    99.9    0.126         0.00          0.0         -
   ``u_core.u_engine.g_ff[*].u_lane.delta_q``        114.98    100.0   0.001         107.62        93.6        0.477
   ``u_core.u_engine.group_b_q``                     115.02    100.0   0.000         115.01        100.0       0.264
   ``u_core.u_engine.group_a_q``                     115.02    100.0   0.000         115.01        100.0       0.360
   ``u_core.u_cap0.dout_q``                          115.02    100.0   0.001         115.01        100.0       0.117
   ``u_core.u_cap1.dout_q``                          115.02    100.0   0.001         115.01        100.0       0.117
   ``u_core.u_cap3.dout_q``                          115.02    100.0   0.001         115.01        100.0       0.119
   ``u_core.u_cap2.dout_q``                          115.02    100.0   0.001         115.01        100.0       0.115
   ``u_core.u_engine.total_q``                       115.02    100.0   0.000         115.01        100.0       0.283
   ``u_core.u_engine.train_sum_q``                   115.02    100.0   0.000         115.01        100.0       0.002
   ``u_core.u_smp_if.u_fifo.g_entry[*].entry_q``     2.69      12.5    0.474         2.69          12.5        0.477
   ``u_core.u_engine.g_fb[*].u_lane.acc_q``          0.14      0.1     0.238         107.62        93.6        0.332
   ``u_core.u_engine.g_ff[*].u_lane.acc_q``          0.14      0.1     0.252         107.62        93.6        0.351
   ``u_core.u_scorer.u_correlator.lag_sum_q``        0.00      0.0     -             84.61         73.6        0.303
   ================================================  ========  ======  ============  ============  ==========  ================

The enables come from the RTL. The table names why each large gated
group opens in the BIST window. The datapath clear is
``cfg_eq_srst | bist_hold``, and ``bist_hold`` stays high for the whole
BIST run.

.. list-table:: Enabling conditions of the large groups
   :header-rows: 1
   :widths: 30 25 45

   * - Group
     - Gate enable
     - Cause of the clock rate
   * - Lane ``taps_q``, feedforward and feedback
     - ``rotate | swap_shift | clear``
     - In BIST the held clear opens the ring gate every cycle and
       reloads the reset taps. In the workload ``rotate`` is
       ``exec && !window_q``, true in 93.4 % of the cycles, and the ring
       moves one word each time.
   * - ``history_q``, ``older_decisions_q``
     - ``take | clear``
     - Open every cycle through the clear in BIST, and once per symbol
       take (9.4 % of the cycles) in the workload.
   * - Lane ``delta_q``, ``round_q``
     - ``exec``
     - The clear holds ``phase_q`` at 0, so ``exec`` is true every
       cycle, while the cleared error makes the step zero.
   * - Lane ``prod_q``, ``prod_neg_q``
     - none
     - Free-running core clock in release 1.1.
   * - Lane ``acc_q``
     - ``acc_step``
     - ``acc_step_q`` is cleared, so the gate stays shut in BIST
       (0.1 %). In the workload it opens in every executing cycle,
       93.6 %.
   * - ``q_scaled``, ``g_segavg[*].value_q``, ``dwell_q``, ``hold_soft_q``
     - ``apply | clear``, ``(...) | clear``, ``segment_end | clear``,
       ``out_strobe | clear``
     - Open every cycle through the clear in BIST, rarely in the
       workload.
   * - MBIST collars ``addr_q``
     - ``busy_q | accept``
     - The BIST itself. The addresses change on 13 to 14 % of the edges.
   * - ``u_bank*.dout_q``, ``u_cap*.dout_q``
     - none
     - The SRAM wrappers register the macro output every core cycle by
       design, without enable.
   * - ``group_a_q``, ``group_b_q``, ``total_q``
     - none
     - The adder tree registers load every core cycle.
   * - ``g_entry[*].entry_q``
     - ``wr_push & (wr_bin_q[1:0] == 2'(k))``
     - One entry of four per push on ``smp_clk``, 12.5 % of its edges.

5 Registers that clock while their data hold
============================================

In the BIST window the script finds 159 groups with 4955 flops that
clock on half the edges or more and change on fewer than 1 % of them.
Together with their clock share they draw 35.1 mW, half of the judged
power. The lanes' tap rings, products, deltas and rounding bits and the
feedforward and decision histories make up 28.1 mW of it (4007 flops).
The datapath clear opens the rings, the histories and the scorer's and
symbol output's registers directly and the deltas through ``exec``. The
products have no gate at all.

Other groups show the same pattern in both windows. The SRAM wrappers'
output registers draw 1.65 mW (bank) and 0.90 mW (capture) in BIST,
and the bank outputs change on no edge of the workload either. The
adder tree registers ``group_a_q``, ``group_b_q`` and ``total_q`` draw
0.63 mW. The 64 spare flops draw 0.67 mW and never change. Of them, 61
are unused and clock every core cycle, and the three that release
1.1's ECO connected sit on the ring's gates or the core clock. In the
scorer ``q_scaled``, ``g_segavg[*].value_q`` and ``dwell_q``, and in
``u_sym_out`` ``hold_soft_q``, open with the clear and draw 0.96 mW
together in BIST. Smaller registers with a load enable on the
free-running clock appear as well, among them ``train_sum_q``,
``err_acc_q``, ``err_q``, ``err_prev_q``, ``hold_left_q``,
``out_soft`` and ``u_train_ref.pn511_q`` in the engine, ``k_low_q`` in
the field sync, ``loss_count_q`` and ``index_q`` in ``u_smp_if``, and
``swap_count`` and ``set_valid`` in ``u_bank``. Each draws well under
0.15 mW. In the workload window the same test finds 655 flops and
3.76 mW, mostly the spares, the bank outputs and these small
registers.

6 Checks and limits
===================

The script stops with exit status 1 when an input is missing, a row of
the power table does not parse or names an instance that is not in the
layout, the DEF is not the one the report measured, or the classes
differ from the report's ``power_mw`` or its internal, switching and
leakage figures by more than 0.1 %. Copies of the BIST inputs in
``/tmp`` were used to show it. A power table cut inside a row, one cut
after 90000 rows and a missing one each ended with status 1.

.. code-block:: text

   power_breakdown: /tmp/korcula_power_truncated/power/instances.tsv:86537: unparsed row (2 columns)
   power_breakdown: classes sum to 0.043 mW, the report says 71.177 mW
   power_breakdown: power table /tmp/korcula_power_truncated/power/instances.tsv is missing

Some things were not checked. The even split of the clock trunk over
its clock pins is a convention, not a measurement, and it moves clock
power between groups but not between classes. Combinational power is
not assigned to units. Only the typical corner was read. The enabling
conditions are quoted from the RTL, while the rates beside them come
from the simulated activity, so no rate in this record is inferred.

7 Release 2.0
=============

Release 2.0's routed layout (run r20, commit 05c6af4) was split in the
same way, with the workload's window from the whole sign-off and the
BIST window from ``make power-bist``, by ``make power-breakdown``. The
table sets both releases side by side, by class.

.. table:: Power by class, release 1.1 and release 2.0, mW

   =========================================  ========  ========  ============  ============
   Class                                      1.1 BIST  2.0 BIST  1.1 workload  2.0 workload
   =========================================  ========  ========  ============  ============
   Flip-flops and latches                     25.563    3.776     27.570        15.772
   Clock buffers and inverters behind a gate  8.111     0.832     5.298         2.698
   Clock buffers and inverters, free-running  3.782     3.730     3.782         3.730
   Clock gates                                0.252     0.429     0.273         0.654
   Clock multiplexers                         0.003     0.005     0.003         0.005
   SRAM macros                                25.114    25.114    9.273         9.276
   Pads and bond pads                         7.327     7.322     11.126        11.121
   Combinational logic                        0.982     0.991     8.920         9.886
   Fillers, decaps, antenna diodes, ties      0.043     0.042     0.043         0.042
   All instances                              71.177    42.241    66.289        53.183
   =========================================  ========  ========  ============  ============

The clock tree of release 2.0 has 220 gates, 2,424 buffers and
inverters in gated branches and 821 in free-running ones, against 80,
1,353 and 592 in release 1.1, because every tap-word gate is a root of
its own leaf buffers. The gated branches draw 0.83 mW in the BIST window
and 2.70 mW in the workload's, and the free-running ones 3.73 mW in
both. The groups that changed most are listed below.

.. table:: Register groups of the tap engine and the SRAM wrappers, mW

   =========================================  ========  ========  ============  ============
   Group (release 2.0 name)                   1.1 BIST  2.0 BIST  1.1 workload  2.0 workload
   =========================================  ========  ========  ============  ============
   Feedback lanes' taps (``u_taps.words_q``)  11.218    0.823     14.970        5.418
   Feedforward lanes' taps                    3.402     0.293     4.544         1.691
   Feedforward histories ``history_q``        8.195     0.091     1.239         1.235
   Decision history ``older_decisions_q``     2.152     0.069     0.341         0.372
   Feedback lanes' ``prod_q``                 1.410     0.103     2.009         1.951
   Feedback lanes' ``delta_q``                0.725     0.097     1.048         1.154
   Bank SRAM read registers (four)            1.647     0.402     1.791         0.076
   Capture SRAM read registers (four)         0.898     0.441     1.044         0.803
   Adder tree ``group_a_q``, ``group_b_q``    0.489     0.020     0.621         0.168
   Spare flops                                0.666     1.028     0.666         1.028
   =========================================  ========  ========  ============  ============

In the workload a tap word is clocked in 9.3 % of the core cycles, once
per symbol, where the ring clocked in 93.4 %. In BIST the words, the
products, the deltas and both histories clock in under 0.1 % of the
cycles, since the datapath is cleared once and then stops. The products,
deltas and lane sums still clock in every working cycle of the workload,
as their data change then. The bank read registers clock only after the swaps' reads in the
workload, and in 20.7 % of the BIST cycles. The largest group left on the free-running clock is
the 64 spare flops, whose clock pins sit on leaf nets so that a metal
change can use them: they draw 1.03 mW in either window and never
change. Combinational power in the workload rises by 0.97 mW, mostly
the 13 lanes' read multiplexers.
