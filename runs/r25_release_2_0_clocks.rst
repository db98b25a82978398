..
   ------------------------------------------------------------------
   r25_release_2_0_clocks.rst  Clock network of release 2.0
   ------------------------------------------------------------------

======================================
r25: clock network of release 2.0
======================================

Release 2.0 clocks its core at 115 MHz from ``core_clk``, its sample
interface from ``smp_clk`` on both edges, its register ring from
``ring_clk`` and its symbol output from ``sym_clk``, which a divider
register makes from the core clock. In the test modes every domain runs
from ``core_clk`` through its clock multiplexer. The clock-tree check
(``make check-clock-tree``) measured that network on run r23's routed
layout and hand-off parasitics. Run r23 rebuilt the layout of release
commit ``48cbc57`` from commit ``18b4c39`` with r20's figures. The
check ran from the current working tree with these inputs:

.. code-block:: text

   make check-clock-tree CHECK_DEF=/var/cache/korcula/r23build/flow/korcula/final.def \
     HANDOFF_DIR=/var/cache/korcula/r23build/handoff FINISH_WORK=/var/cache/korcula/hA

``CHECK_DEF`` names the finished DEF directly. Setting ``FLOW_DIR`` to
another build instead would let the flow's content stamps rebuild that
build's stages, because its stamps hold other paths.

The check fails on release 2.0 at the slow corner. Release 2.0 planned
no SRAM clock offset, so its core figure is the plain spread of all the
core clock's sinks. The check of release 2.1 counts each SRAM pin at its
planned offset (run record r28, section 3), which release 2.0 did not
have. The core clock spreads 0.300 ns against a target of 0.25 ns, the sample registers
0.138 ns against 0.100 ns, and the ``sym_clk`` registers sit 1.107 ns
after the core registers against 0.30 ns.

1 Clock arrival
===============

A sink is a register clock pin or an SRAM's ``A_CLK`` pin that a
clock's tree reaches through buffers, inverters and clock gates. The
64 spare flops are sinks. The 220 clock gates and the divider register
``u_core/u_sym_out/divider_q`` are not, and their own arrival is given
apart. The SRAMs' ``A_BIST_CLK`` pins carry no register timing and are
left out. Arrivals are those of the active edge, so a register behind
an inverter counts from the clock's falling edge less half a period.

Without derates every figure is of the late arrivals. The early
analysis still reads about 4% below the late one, from the driving cell
that the constraints put on the clock ports and its smaller slews, so
mixing the two would add about 0.09 ns of spread that no tree has. With
the constraints' derates (0.95 early, 1.05 late), the spread runs from
the earliest early arrival to the latest late one, and the mean is of
the late arrivals.

The table gives the arrival at the sinks of each clock in the
functional mode, in ns.

.. list-table:: Arrival at the sinks, functional mode, ns
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Without derates, min / mean / max
     - Spread
     - With derates, min / mean / max
     - Spread
   * - ``core_clk``
     - 6,107
     - slow
     - 2.557 / 2.744 / 2.857
     - 0.300
     - 2.364 / 2.881 / 2.999
     - 0.636
   * -
     -
     - fast
     - 1.030 / 1.121 / 1.166
     - 0.135
     - 0.947 / 1.177 / 1.224
     - 0.277
   * - ``sym_clk``
     - 13
     - slow
     - 3.819 / 3.851 / 3.871
     - 0.053
     - 3.521 / 4.043 / 4.065
     - 0.543
   * -
     -
     - fast
     - 1.539 / 1.553 / 1.563
     - 0.024
     - 1.407 / 1.631 / 1.641
     - 0.234
   * - ``smp_clk``
     - 229
     - slow
     - 1.912 / 2.196 / 2.320
     - 0.408
     - 1.738 / 2.306 / 2.436
     - 0.699
   * -
     -
     - fast
     - 0.780 / 0.877 / 0.960
     - 0.180
     - 0.703 / 0.921 / 1.008
     - 0.305
   * - ``smp_clk``, sample registers
     - 83
     - slow
     - 2.182 / 2.263 / 2.320
     - 0.138
     - 1.996 / 2.377 / 2.436
     - 0.441
   * -
     -
     - fast
     - 0.872 / 0.912 / 0.960
     - 0.087
     - 0.792 / 0.957 / 1.008
     - 0.216
   * - ``ring_clk``
     - 313
     - slow
     - 2.208 / 2.275 / 2.346
     - 0.138
     - 2.023 / 2.388 / 2.463
     - 0.440
   * -
     -
     - fast
     - 0.891 / 0.910 / 0.940
     - 0.048
     - 0.812 / 0.955 / 0.986
     - 0.175

The core clock's 6,107 sinks hold the 8 SRAMs and the 64 spare flops.
Its earliest sink is a spare flop (``spare_26_0``) and its latest a
feedback lane's tap word (``u_core/u_engine/g_fb[0].u_lane/u_taps/words_q[3][5]``).
The sample registers are those that the sample ports reach, 72 on the
rising edge and 11 on the falling edge. Without derates at the slow
corner the rising ones arrive from 2.182 to 2.320 ns and the falling
ones from 2.309 to 2.316 ns, so the spread is set by the early rising
registers of the sample FIFO. With derates and late arrivals alone it
is the port-clock check's 145 ps. The ``sym_clk`` registers follow the
core registers' mean by 1.107 ns at slow and 0.433 ns at fast. At slow
they arrive 1.206 ns after the divider's clock pin, through its
clock-to-output delay, the multiplexer and two levels of buffers.

The clock gates and the divider are given by their clock pins' own
arrival in the next table, in ns.

.. list-table:: Arrival at the clock gates and the divider, functional mode, ns
   :header-rows: 1

   * - Pins
     - Count
     - Slow, without derates
     - Slow, with derates
     - Fast, without derates
     - Fast, with derates
   * - Gates on ``core_clk``
     - 214
     - 1.539 to 2.630
     - 1.421 to 2.761
     - 0.632 to 1.074
     - 0.580 to 1.128
   * - Gates on ``smp_clk``
     - 4
     - 1.241 to 1.242
     - 1.120 to 1.304
     - 0.497 to 0.498
     - 0.445 to 0.523
   * - Gates on ``ring_clk``
     - 2
     - 1.344 to 1.499
     - 1.228 to 1.574
     - 0.544 to 0.607
     - 0.496 to 0.638
   * - Divider register
     - 1
     - 2.645
     - 2.439 to 2.777
     - 1.086
     - 0.993 to 1.140

The tree builder takes each gate as a sink of the tree above it, so
the gates arrive ahead of the core registers and spread over 1.091 ns
at slow without derates. The earliest is the BIST run gate
(``u_core/u_mbist/u_run_gate``) and the latest a bank gate
(``u_core/u_bank3/u_clock_gate``).

2 Buffers, inverters and levels
===============================

The clock network holds 3,245 buffers and inverters, 2,424 of them
behind a clock gate, as record r20 counts them. A level is a buffer or
an inverter between a clock's root and a sink, so a gated sink's levels
include those above its gate. The roots are the clock pads for
``core_clk``, ``smp_clk`` and ``ring_clk``, whose levels run on through
their multiplexer's functional input, and the multiplexer's output for
``sym_clk``. The core tree's cells include the leaf buffers that feed
the three multiplexers' test inputs.

The table gives the cells and levels of each clock's free and gated
branches.

.. list-table:: Buffers and inverters by clock and branch
   :header-rows: 1

   * - Clock
     - Branch
     - Cells
     - Sinks
     - Levels
   * - ``core_clk``
     - free
     - 633
     - 334
     - 14
   * -
     - gated
     - 2,249
     - 5,773
     - 11 to 13
   * - ``sym_clk``
     - free
     - 7
     - 13
     - 2
   * - ``smp_clk``
     - free
     - 103
     - 61
     - 8 to 12
   * -
     - gated
     - 110
     - 168
     - 7 to 8
   * - ``ring_clk``
     - free
     - 78
     - 165
     - 10
   * -
     - gated
     - 65
     - 148
     - 9 to 10

Every free sink of the core clock lies 14 levels deep, and the gated
ones 11 to 13 levels deep with the levels above their gate. The core
clock's earliest sink is a free spare flop and its latest a gated tap
word.

3 Test modes, targets and release 1.0
=====================================

In the capture and shift modes ``core_clk`` drives every domain, and
the sinks are split by the multiplexer that they hang behind. The
figures of both modes are equal, since ``scan_en`` changes no clock
path. The table gives each domain's mean arrival, in ns.

.. list-table:: Mean arrival of each domain, capture and shift modes, ns
   :header-rows: 1

   * - Domain
     - Sinks
     - Slow, without derates
     - Slow, with derates
     - Fast, without derates
     - Fast, with derates
   * - core
     - 6,107
     - 2.744
     - 2.881
     - 1.121
     - 1.177
   * - sym
     - 13
     - 2.772
     - 2.910
     - 1.132
     - 1.189
   * - smp
     - 229
     - 2.839
     - 2.981
     - 1.135
     - 1.192
   * - ring
     - 313
     - 2.617
     - 2.748
     - 1.055
     - 1.107
   * - Largest difference
     -
     - 0.221
     - 0.233
     - 0.081
     - 0.085

The targets hold for the slow corner without derates. The check printed
these lines at the slow corner:

.. code-block:: text

   FAIL core_skew 0.300 0.250
   PASS sym_skew 0.053 0.250
   PASS ring_skew 0.138 0.250
   FAIL sample_spread 0.138 0.100
   FAIL sym_offset 1.107 0.300
   PASS test_domains 0.221 0.300

No routed layout of release 1.0 is kept, so its figures come from its
records and its spread without derates is not known. Record r10
(section 5) gives the core clock from 1.934 to 2.368 ns at slow, a
spread of 0.434 ns, and from 0.814 to 1.006 ns at fast, over every
register, with the timing tool's derates. It is a spread with derates,
the measure of the derated columns here, against 0.636 ns for release
2.0. The sign-off's own clock check is a third measure and is not
comparable with either. It gave 0.181 ns for release 1.0 (record r10)
and 0.530 ns for run r07 of commit ``55f4cef``.

``make check-clock-tree-fails`` hangs the latest core register,
``words_q[3][5]`` of feedback lane 0, behind a chain of three
``sg13g2_buf_1`` at its own place. The chain adds 0.290 ns at slow, so
it must fail a tree that meets the target too. On release 2.0 the
check read ``FAIL core_skew 0.590 0.250`` and also failed the new nets,
which have no parasitics in the hand-off SPEF.

The check's sessions took 1 min 45 s for both corners and all three
modes on 4 threads. Left unchecked:

- Release 1.0's spread without derates, and the tree of release 1.1,
  which no kept layout holds.
- Whether r23's layout equals r20's byte for byte, which record r20
  (section 6) leaves open. The sign-off's figures of both runs agree.
- The ``A_BIST_CLK`` pins of the SRAMs and the memory BIST mode.
