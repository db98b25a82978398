..
   ------------------------------------------------------------------
   r27_release_2_0_hold.rst  Hold buffers of release 2.0 by cause
   ------------------------------------------------------------------

================================================
r27: hold buffers of release 2.0 by cause
================================================

Release 2.0 (``korcula_chip``, core ``u_core``) holds 1,963 hold buffers,
named ``hold*`` by the router's repair. Run r27 counts them per layout
stage, mode, cause and clock pair from the stage results of the r23
build, which are only read. The counts are a reconstruction from the
saved DEFs and logs, not the repair's own record: the repair logs only
how many buffers each pass inserted.

1 Method
========

``scripts/hold_buffers.tcl`` runs once per stage in the open tool.
A stage's new buffers are the ``hold*`` instances of its DEF that the
previous stage's DEF lacks, and their number must equal the sum of the
stage log's "Inserted N hold buffers" lines. The repair numbers its
buffers in the order it makes them, so the new buffers are shared out
over the log's passes in name order.

For each new buffer the worst hold path through its output to every
endpoint that it feeds is found at the fast corner, in the functional
mode (scene ``fast``) and in the capture mode (scene ``capture_fast``),
with the buffers in place. The new buffers are then bypassed, their loads
put back on their input nets, and every endpoint is timed again with the
parasitics that the stage's repair saw.

.. list-table:: Stages and the parasitics of their repair
   :header-rows: 1

   * - Stage
     - Compared with
     - Parasitics before the repair
   * - ``7_cts``
     - ``6_spares.def``
     - placement estimate, with the repair's 0.15 ns of extra hold
       uncertainty at the SRAM clock pins in the functional mode
   * - ``8_groute``
     - ``7_cts.def``
     - global route of the open tool's router with the flow's layers
       and adjustments
   * - ``9_route``
     - ``8_groute.def``
     - none (no hold repair)
   * - ``10_eco``
     - ``9_route.def``
     - ``10_eco_before.spef``, the ECO's own extraction before its repair

A buffer counts in the mode whose endpoint through it had the least
slack before the repair, and an endpoint that only the capture mode
reaches (scan hops across domains, crossings that are false paths in the
functional mode) counts for that mode. The shift mode is not timed on
its own because the capture mode leaves ``scan_en`` free and covers the
shift paths, as in the flow. The cause is read from the path to that
worst endpoint.

.. list-table:: Causes
   :header-rows: 1

   * - Cause
     - Rule
   * - ports
     - the path starts at an input port
   * - inside
     - launch and capture in the same domain (in the capture mode, the
       same test clock mux, or none)
   * - between
     - launch and capture in different domains: in the capture mode by
       the test clock mux that each register hangs behind
       (``u_smp_clk_mux``, ``u_ring_clk_mux``, ``u_sym_clk_mux``), in
       the functional mode ``core_clk`` against ``sym_clk``
   * - padding
     - every endpoint that the buffer serves, in every mode that reaches
       it, met hold (slack of 0 or more) before the stage's repair

The run is

.. code-block:: text

   make hold-buffers FLOW_DIR=/var/cache/korcula/r23build/flow/korcula FINISH_WORK=/var/cache/korcula/hC

which wrote ``/var/cache/korcula/hC/checks/hold_buffers.txt`` and a
table of every buffer per stage beside it, in 6.5 minutes with 4 threads.
It exits 1 when a stage DEF or log is missing, a buffer cannot be
classified, or the counts of a stage do not add up to its new buffers or
to its log. ``make hold-buffers-fails`` writes the ECO stage's DEF with
its oldest hold buffer renamed (``hold9744`` to ``hold97440``) and the
loads of its first new one cut off, and expects both failures. It also
runs a stage whose DEF is missing, which must fail.

2 Counts
========

Every stage's DEF count equals its log. The tree stage is quoted with 94
and 1,313 buffers because its setup repair ran a hold pass of its own: the
log shows "Found 681 endpoints with hold violations" and "Inserted 94 hold
buffers" between the setup repair's iteration rows, after which that
repair sized 1,065 cells down. The stage's own ``repair_timing -hold
-hold_margin 0.02`` then found 870 violating endpoints and inserted 1,313.

.. list-table:: New hold buffers per stage
   :header-rows: 1

   * - Stage
     - In the DEF
     - Stage log
     - Removed
   * - ``7_cts``
     - 1,407
     - 94 + 1,313
     - 0
   * - ``8_groute``
     - 440
     - 1 + 439
     - 0
   * - ``9_route``
     - 0
     - 0
     - 0
   * - ``10_eco``
     - 116
     - 116
     - 0
   * - Total
     - 1,963
     -
     -

The causes are given below against the next release's budgets, in which
inside and between share one figure (skew).

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - Stage
     - Ports
     - Inside
     - Between
     - Padding
     - Total
   * - ``7_cts``
     - 150
     - 1,028
     - 104
     - 125
     - 1,407
   * - ``8_groute``
     - 0
     - 6
     - 22
     - 412
     - 440
   * - ``10_eco``
     - 0
     - 0
     - 0
     - 116
     - 116
   * - Total
     - 150
     - 1,034
     - 126
     - 653
     - 1,963
   * - Budget
     - 100
     - 300 with between
     -
     - 200
     - 600

The repair passes split the tree stage as follows.

.. list-table:: Hold buffers by repair pass
   :header-rows: 1

   * - Pass
     - Ports
     - Inside
     - Between
     - Padding
     - Total
   * - ``7_cts``, in the setup repair
     - 26
     - 45
     - 9
     - 14
     - 94
   * - ``7_cts``, hold repair
     - 124
     - 983
     - 95
     - 111
     - 1,313
   * - ``8_groute``, in the setup repair
     - 0
     - 0
     - 1
     - 0
     - 1
   * - ``8_groute``, hold repair
     - 0
     - 6
     - 21
     - 412
     - 439
   * - ``10_eco``, hold repair
     - 0
     - 0
     - 0
     - 116
     - 116

The modes divide the buffers as follows.

.. list-table:: Hold buffers by mode
   :header-rows: 1

   * - Stage
     - Functional
     - Capture
   * - ``7_cts``
     - 1,069
     - 338
   * - ``8_groute``
     - 199
     - 241
   * - ``10_eco``
     - 54
     - 62
   * - Total
     - 1,322
     - 641

The clock pairs below carry at least ten buffers, or a cause other than
padding. In the capture mode the pair names the functional domains, since
every register then runs on ``core_clk``; a port launch is named by its
input delay's clock.

.. list-table:: Hold buffers by clock pair, launch to capture
   :header-rows: 1

   * - Stage
     - Mode
     - Pair
     - Cause
     - Buffers
   * - ``7_cts``
     - functional
     - ``core_clk`` to ``core_clk``
     - inside 890, padding 97
     - 987
   * - ``7_cts``
     - functional
     - ``sym_clk`` to the ``sym_data`` outputs
     - inside 33, padding 2
     - 35
   * - ``7_cts``
     - functional
     - ``core_clk`` to ``sym_clk``
     - between 23, padding 2
     - 25
   * - ``7_cts``
     - functional
     - sample inputs to ``smp_clk``
     - ports
     - 19
   * - ``7_cts``
     - capture
     - inputs to ``smp_clk`` domain
     - ports
     - 76
   * - ``7_cts``
     - capture
     - inputs to ``ring_clk`` domain
     - ports
     - 34
   * - ``7_cts``
     - capture
     - inputs to ``core_clk`` domain
     - ports
     - 21
   * - ``7_cts``
     - capture
     - ``ring_clk`` to ``core_clk``
     - between 81, padding 9
     - 90
   * - ``7_cts``
     - capture
     - ``ring_clk`` to ``ring_clk``
     - inside
     - 80
   * - ``7_cts``
     - capture
     - ``smp_clk`` to ``smp_clk``
     - inside 25, padding 2
     - 27
   * - ``8_groute``
     - functional
     - ``core_clk`` to ``core_clk``
     - inside 5, padding 182
     - 187
   * - ``8_groute``
     - functional
     - ``core_clk`` to ``sym_clk``
     - between
     - 1
   * - ``8_groute``
     - capture
     - ``core_clk`` to ``core_clk``
     - inside 1, padding 134
     - 135
   * - ``8_groute``
     - capture
     - ``core_clk`` to ``ring_clk``
     - between 21, padding 16
     - 37
   * - ``8_groute``
     - capture
     - ``ring_clk`` to ``core_clk``
     - padding
     - 46
   * - ``8_groute``
     - capture
     - ``smp_clk`` to ``smp_clk``
     - padding
     - 20
   * - ``10_eco``
     - functional
     - ``core_clk`` to ``core_clk``
     - padding
     - 50
   * - ``10_eco``
     - capture
     - ``ring_clk`` to ``core_clk``
     - padding
     - 30
   * - ``10_eco``
     - capture
     - ``core_clk`` to ``core_clk``
     - padding
     - 28

The remaining 35 buffers, all of them padding, lie in smaller pairs, and the
full table is in the run's output.

3 Against the architecture's figures
=====================================

The totals agree: 1,963 buffers, 1,407 (94 and 1,313) at the tree
stage, 440 after global route and 116 in the ECO. The padding does not.
The reading of Korcula-DFE architecture, section 14, from the logs' "No
hold violations found", gives 555
(439 after global route and 116 in the ECO). The reconstruction gives
653.

* In the ECO all 116 are padding, as in that reading. Their worst endpoints
  had between 0.05 and 0.39 ns of slack before the repair.
* After global route 412 of the 439 are padding, not all of them. The
  other 27 serve endpoints at -0.001 to -0.097 ns, 21 of them ring
  status registers fed from ``core_clk`` in the capture mode. The flow
  timed them on the router's own global routes, which the open tool's
  global route does not repeat, so small negative slacks here are
  within the difference of the two estimates.
* At the tree stage that reading counts no padding and the reconstruction
  125. Of these, 29 had less than the repair's hold margin of 0.02 ns
  before it, 55 serve scan inputs (``SCD``) and 51 SRAM pins. The tree
  stage's pre-repair timing is the least certain of the three (section 4).

Against the budgets, 1,963 buffers is more than three times the 600
allowed. The ports (150) and the skew causes (1,160) are over their
budgets at the tree stage alone, and the padding is over by the
architecture's reading as well as by this one.

4 What the reconstruction cannot tell
=====================================

* The repair's own choices are not saved. Which endpoint each buffer was
  meant for is inferred from the worst path through it, so a buffer
  serving endpoints of several causes is counted once, by the worst.
* The tree stage's DEF holds the setup repair's work as well: 1,401
  resized cells (1,065 down), 127 buffers of the design repair and 17 of
  the setup repair. The reconstruction times the stage with all of
  these and without any of its 1,407 hold buffers, whereas the second
  pass saw the first pass's 94 buffers in place and the first pass saw
  the cells before the last sizing.
* The open tool's parasitic estimates are not the router's. The router
  prices clock trunks by their routing layers, and its global routes and
  the open tool's differ, so endpoints within a few tens of picoseconds
  of zero can change sides.
* The split of a stage's buffers over its passes follows their names.
  It matches the logged counts but is not recorded by the repair.
* Hold at the slow corner was not examined. At global route the flow
  reported -0.063 ns there, on the same scan input that the one
  buffer of the first pass serves.
