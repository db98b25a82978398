..
   ------------------------------------------------------------------
   specification.rst  Korcula-DFE functional and physical specification
   ------------------------------------------------------------------

=================================
Korcula-DFE specification
=================================

1 Overview
==========

Korcula-DFE is a four-antenna switched-diversity equalizer for indoor and
portable ATSC 8-VSB receivers. Four tuner-demodulator front ends deliver
carrier- and timing-recovered 10-bit samples, one per symbol and antenna, on
one double-data-rate bus. The chip equalizes one antenna at a time with a
decision-feedback equalizer and switches between antennas at segment
boundaries. Soft symbols of 8 bits leave on a forwarded clock towards the
trellis decoder. A register ring on its own clock configures the chip, reads
its status and starts memory BIST.

The chip is one sign-off level named ``korcula``. The top module
``korcula_chip`` holds the pad ring and ``korcula_core``. It is an IHP SG13G2
design of 54 pads with a core clock of 115 MHz, about 32,000 cells and eight
SRAM macros.

The terms used below are these. A symbol is one 8-VSB symbol period, and a
bundle is the four antennas' samples of one symbol. A segment is 832 symbols,
of which symbols 0 to 3 are the segment sync. A field is ``field_len``
segments (313 in broadcast), of which the first is the field-sync segment.
The symbol index ``i`` runs from 0 to 831 within a segment.

2 Rates and budgets
===================

The core clock period is 8.695 ns. A symbol arrives every 10.686 core cycles
on each antenna. The tap engine takes exactly 10 core cycles per symbol at any
feedback lane count, which gives 11.5 MS/s against the 10.762 MS/s needed, so
it waits about 0.686 cycles per symbol for the next bundle.

The derived budgets are listed in the following table.

.. list-table:: Budgets
   :header-rows: 1

   * - Budget
     - Derivation
     - Value
     - Limit
   * - Sample transfers
     - 21.524 MHz, both edges, four antennas
     - 43.048 MT/s
     - 4 x 10.762 MS/s
   * - Engine cycles per symbol
     - each lane takes one tap a cycle, 10 taps a lane
     - 10
     - 10
   * - Pin-to-pin latency
     - see section 2.1
     - 14 to 22 cycles
     - 24 cycles
   * - Bank window
     - 4 sync symbols less one symbol of engine lead
     - 32 cycles at 10.686 cycles a symbol, 30 at 10
     - store and load done inside it
   * - Swap
     - one lane per 16-bit slot, 10 words a set, store 10, load 10, read latency 2
     - 22 cycles
     - 30 cycles
   * - Field-sync correlation
     - 64 lags x 511 symbols, four captures read in parallel
     - 32,704 cycles (3.68 segments)
     - 4 segments (section 6.5)
   * - Memory BIST
     - March C- (10N) at the deepest macro, all eight in parallel
     - about 5,140 cycles
     - none

2.1 Latency
-----------

Latency is counted from the ``smp_clk`` edge that launches the active
antenna's sample at the pin to the ``sym_clk`` edge at which the soft symbol
computed with that sample as its newest input is presented with
``sym_valid``. The engine starts a symbol only when the whole bundle is in the
core, so antenna 3, which is transferred last, sees the shortest latency and
antenna 0, transferred 1.5 ``smp_clk`` periods (8 core cycles) earlier, the
longest. The planned figures are 2.8 cycles of capture, 3 of clock-domain
crossing, 5 in the engine and 2.5 at the output for antenna 3 (14 cycles) and
22 cycles for antenna 0.

The main feedforward tap is tap 0 (section 4.2). Output ``n`` therefore
estimates transmitted symbol ``n``, and a sample's own decision reaches the
pins within the same latency. The price is that the feedforward filter has no
tap ahead of the main path and cancels no pre-echo. A later main tap would add
10.7 cycles of latency per tap and break the 24-cycle limit at tap 1.

3 Architecture
==============

3.1 Units
---------

The core holds the units below. Each is one or more modules, one module per
file. SRAMs, clock gates, clock muxes and synchronizers sit behind the
wrappers ``sram_256x64``, ``sram_512x32``, ``clock_gate``, ``clock_mux``,
``sync_bit`` and ``reset_sync``.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tap_engine``
     - core
     - tap file, histories, 3 feedforward lanes, ``FB_LANES`` feedback lanes, adder tree, slicer, error, training reference, LMS, sequencer
   * - ``bank_ctrl``
     - core
     - store and load of tap sets through the four bank SRAMs in a bank window, set valid flags
   * - ``scorer``
     - core
     - segment-sync correlation, field-sync detection, prediction and confirmation, capture, correlator, scores, antenna selection
   * - ``smp_if``
     - ``smp_clk``, core
     - DDR capture, alignment, bundle FIFO into the core, symbol index
   * - ``sym_out``
     - core, ``sym_clk``
     - divide-by-two, output registers on the divided clock
   * - ``ring``
     - ``ring_clk``, core
     - register ring, control and status crossings, soft resets, BIST start
   * - ``mbist``
     - core
     - March C- sequencer and one collar at each SRAM's BIST port
   * - ``korcula_chip``
     -
     - pads and the core

3.2 Parameters
--------------

The one sizing parameter is ``FB_LANES``, the number of feedback lanes, each
of 10 taps. The plan allowed 8 to 16. The bank layout of section 5.1 holds up
to 13 lanes, and the design uses 10, the count that brought the first
synthesis nearest 32,000 cells (31,832 cells at 10 lanes, 34,084 at 12). The
constants below follow from it.

.. list-table:: Sizes
   :header-rows: 1

   * - Name
     - Value
   * - Feedforward taps ``NFF``
     - 30, indices 0 to 29, tap 0 multiplies the newest sample
   * - Feedback taps ``NFB``
     - 10 x ``FB_LANES``, indices 1 to ``NFB``, tap 1 multiplies the last decision
   * - Tap set
     - ``NFF + NFB`` taps of 16 bits
   * - Feedforward history
     - 32 samples per antenna
   * - Decision history
     - ``NFB + 2`` decisions
   * - Realignment hold-off ``NHOLD``
     - ``NFF + NFB`` symbols

4 Equalizer
===========

4.1 Number formats
------------------

A sample ``x`` is a 10-bit two's complement integer. The 8-VSB levels
-7, -5, -3, -1, +1, +3, +5, +7 correspond to 32 times their value in sample
units, so the ideal sample of level 5 is 160. A decision is a level ``v``,
held as the 3-bit code ``(v + 7) / 2``. A tap is a 16-bit two's complement
integer with 14 fraction bits, so unity is 16384. Arithmetic shifts (written
``>>>``) round towards minus infinity. ``sat(w, z)`` clamps ``z`` to the range
of a ``w``-bit two's complement integer.

4.2 Filter and slicer
---------------------

For symbol ``n`` of the active antenna, with taps ``c[k]`` (feedforward) and
``b[j]`` (feedback) as they stand before the update of symbol ``n``, the
engine forms::

   acc(n) = sum over k = 0..29 of c[k] * x(n - k)
          + sum over j = 1..NFB of b[j] * 32 * v(n - j)
   y(n)   = sat(12, acc(n) >>> 14)
   s(n)   = sat(8, y(n) >>> 1)

``acc`` is exact. ``x(n - k)`` is the active antenna's sample of symbol
``n - k`` and ``v(n - j)`` is the history entry of symbol ``n - j`` (4.4).
``s(n)`` is the soft symbol on ``sym_data``. The slicer takes
``v = 2 * (y >>> 6) + 1`` and clamps it to -7..+7.

4.3 Reference and error
-----------------------

The reference level ``r(n)`` is a known symbol where one exists and the
decision otherwise. The known symbols are the segment sync (+5, -5, -5, +5 at
``i`` = 0 to 3) in every segment, and the field-sync sequences of a confirmed
field-sync segment (6.3). A confirmed segment is trained from ``i`` = 68
onward, as listed below with ``p511`` and ``p63`` from section 6.1 and the
PN63 sign ``g`` from section 6.3.

.. list-table:: Training reference in a confirmed field-sync segment
   :header-rows: 1

   * - Symbols ``i``
     - ``r``
   * - 0 to 3
     - +5, -5, -5, +5
   * - 68 to 514
     - ``5 * p511(i - 4)``
   * - 515 to 577
     - ``5 * p63(i - 515)``
   * - 578 to 640
     - ``5 * g * p63(i - 578)``
   * - 641 to 703
     - ``5 * p63(i - 641)``
   * - others
     - the decision

The error is ``e(n) = sat(10, 32 * r(n) - y(n))``.

4.4 Histories
-------------

Each antenna has a feedforward history of its last 32 samples. Every bundle
taken by the engine shifts all four histories, whichever antenna is active.
The decision history is shared, since every antenna receives the same
transmitted symbols. For every symbol it takes ``r(n)``. In a bank window
(5.2) it takes the sync levels +5, -5, -5, +5 and no filter output is formed.
After reset the feedforward histories hold zero and every decision history
entry holds level +1 (code 4).

4.5 LMS update
--------------

During symbol ``n``, after ``acc(n)`` has used it, each tap is updated with
the error of symbol ``n - 2`` and the regressor of that same symbol::

   c[k] <- sat(16, c[k] + ((e(n - 2) * x(n - 2 - k) + 2^(mu_ff - 1)) >>> mu_ff))
   b[j] <- sat(16, b[j] + ((e(n - 2) * 32 * v(n - 2 - j) + 2^(mu_fb - 1)) >>> mu_fb))

The step is rounded to nearest. A plain shift, which rounds towards minus
infinity, would take half a step off every tap in every symbol whose product
is small, and the taps would drift.
The delay of two symbols follows from the schedule, in which ``e(n)`` exists
only in cycle 4 of symbol ``n + 1``. The update of symbol ``n`` is made only
when symbols ``n``, ``n - 1`` and ``n - 2`` were all computed (none in a bank
window) and ``n`` lies outside the hold-off of section 4.6. Updates are
therefore held for two symbols after every bank window, so that no error of
the outgoing antenna reaches the incoming antenna's taps. ``mu_ff`` and
``mu_fb`` are ring fields (default 12, values below 8 act as 8). Each tap word
takes its step size one cycle ahead of its own cycle (4.8), so one symbol can
update some words with the old and the rest with a new step size.

The ring field ``adapt_hold`` stops every update while it is 1. The engine
samples it at each take, and the sample decides whether the next symbol
updates its taps, so each symbol updates all of its taps or none. The
hold acts through the update enable alone. Swap loads, the default load and
the datapath clear do not depend on it and go on under the hold.

4.6 Hold-off after realignment and reset
----------------------------------------

After the sample stream is aligned again (section 7.2), and after the
equalizer datapath leaves reset, the engine runs the first ``NHOLD`` symbols
with ``sym_valid`` low and no tap updates, and ``err_acc`` and ``train_sum``
do not change. The update of the first of these symbols is made as the old
stream would have made it, with the error and regressors of the old stream,
because it runs before the symbol's bundle arrives. The filter, slicer, training reference and decision history
work as usual, and the soft symbols, ``sym_seg`` and ``sym_field`` are still
presented. The feedforward and decision
histories are then refilled from the new stream before any output is marked
valid. Decisions made in the hold-off enter the history as usual. After an
equalizer reset the datapath starts at the first bundle of index 0.

4.7 Error statistics
--------------------

``err_acc`` is a 16-bit average of ``|e|`` on the active antenna. For every
symbol whose error is formed outside the hold-off it takes
``err_acc - (err_acc >>> 6) + |e(n)|``. It is set to 16320 (an average of 255)
by reset and at every swap. ``err_avg = min(255, err_acc >>> 6)``. The store of a
swap (5.3) judges ``err_avg`` with the errors up to ``e(831)``, and
``err_acc`` is set to 16320 after that. The lock
indication is ``acquired and err_avg < lock_thr``.

``train_sum`` adds ``|e(n)|`` over symbols 68 to 703 of a confirmed field-sync
segment outside the hold-off. A segment trains well when it was confirmed,
passed its PN63 check, had no symbol in the hold-off, and
``(train_sum >>> 9) < fb_thr``.

4.8 Schedule
------------

Each lane holds its ten taps in a tap file of ten 16-bit words. In cycle
``c`` (0 to 9) of a symbol every lane reads word ``c`` through a 10:1
multiplexer, and when the symbol updates (4.5) the word's update is written at
the edge that ends the cycle. Every tap is therefore read and updated once per
symbol, oldest first, and the cycle's product uses the tap as it stood before
the update. Feedforward lane ``l`` (0 to 2) holds taps ``10l`` to ``10l + 9``,
with tap ``10l + 9 - w`` in word ``w``. Feedback lane ``m`` holds taps
``10m + 1`` to ``10m + 10``, with tap ``10m + 10 - w`` in word ``w``.
Feedforward tap 0 (word 9 of lane 0) and feedback tap 1 therefore come in
cycle 9.

A word is written with its reset value in the first cycle of the datapath
clear, with the swap data in its own cycle of a load (5.3), and with the
saturated update otherwise. The reset value is 16384 for word 9 of lane 0 and
0 for every other word. Each word has its own clock gate, which opens only in
these cycles (9.5). A load and an update never fall in the same cycle, because
updates stop in the bank window.

The engine starts cycle 0 of a symbol as soon as the previous symbol's cycle 9
is done, runs cycles 0 to 8 from the history, and waits in cycle 9 until the
bundle of the symbol is in the core. The 3 + ``FB_LANES`` lane sums are added
in a two-stage carry-save tree and sliced in a third stage, and the decision
enters the decision history before feedback tap 1 of the next symbol needs
it. The recursion (decision, tap-1 product, tree,
slicer) has six cycles. Every other path is one registered cycle.

5 Tap sets and bank windows
===========================

5.1 Tap sets in the bank SRAMs
------------------------------

Each antenna has a working set and a fallback set, eight sets in all. Each of
the four bank SRAMs (256 x 64) holds a quarter of every set, four taps to a
word. Every lane owns one 16-bit slot, lane ``l`` (the three feedforward lanes
first) in slot ``l mod 4`` of bank ``l div 4``, so a set takes 10 words in each
macro and the 16 slots hold up to 13 lanes. Word ``k`` of a set holds word
``k`` of every lane's tap file (4.8). A valid
flag in flops belongs to each set. All eight are cleared by ``rst_n`` and by
every BIST run. The layout of taps in words is internal and not visible at the
ports.

5.2 Decisions at the segment boundary
-------------------------------------

When the engine takes the bundle of index 831 of an aligned segment, the
scorer decides the bank operation of the next segment's sync (its bank
window). The target antenna is ``force_ant`` when ``force_en`` is set, else
the next antenna (active + 1 modulo 4) when ``rotate`` is set, else the
scorer's choice (6.6). Then exactly one of the following holds for the window.

.. list-table:: Bank operations
   :header-rows: 1

   * - Condition
     - Operation
   * - target differs from the active antenna
     - swap: store the active taps as the active antenna's working set, load the target's set, the target becomes active
   * - else, the segment just ended trained well (4.7)
     - refresh: store the active taps as the active antenna's fallback set
   * - else
     - none: the sync symbols are equalized and trained

In a window with an operation the taps are frozen, the soft symbols of
``i`` = 0 to 3 are the ideal sync levels (+80, -80, -80, +80 on ``sym_data``),
``sym_valid`` follows section 4.6, and the decision history takes the sync
pattern. No symbol is computed with the taps or the feedforward history of two
antennas: the incoming taps and history are used from symbol 4 on.

A bank operation decided at index 831 runs even when alignment is lost before
the next index 0, and index 0 to 3 of the realigned segment are its window.

5.3 Swap
--------

A swap loads the incoming antenna's working set when its flag is set, else its
fallback set when that flag is set, else the default set (feedforward tap 0 at
16384, every other tap 0) from constants in no more cycles than a load. The
store clears the outgoing working set's flag when it starts and, when it
completes, sets it only if ``err_avg <= bad_thr``. A working
set that diverged is therefore not loaded again while a good fallback exists.
``err_acc`` is set to 16320 at every swap and the dwell count restarts.

A swap takes 22 cycles, counted from 0 at the start of the bank operation. At
count ``k`` (0 to 9) the store reads word ``k`` of every lane's tap file and
writes it to word ``k`` of the outgoing set in all four banks, and the store
completes at count 9. The load reads words 0 to 9 of the incoming set at
counts 10 to 19 and, after the two cycles of read latency, writes word ``k``
of every lane at count ``12 + k``, so the last word is written at count 21.
The default set is written at the same counts from constants. A refresh is the
store alone and ends at count 9.

5.4 Refresh
-----------

A refresh clears the active antenna's fallback flag when it starts and sets it
when it completes. It can only take place in the window right after the
field-sync segment that trained well. A swap due in that window cancels it,
and the next refresh needs a field-sync segment trained on the antenna that is
then active.

5.5 Interruption
----------------

An equalizer reset or a BIST start during a store ends the operation. The flag
of the set being written then stays clear, so a cut-short set is never loaded.
A reset from count 10 on falls in the load, after the store has completed, and
leaves the stored set and its flag as the store left them. After the reset the
active antenna is 0 and the tap file holds the default set, which the clear
writes into every word in its first cycle.

6 Scorer
========

6.1 Sequences
-------------

``p511(k)`` and ``p63(k)`` are +1 for a bit of 1 and -1 for a bit of 0 of the
two sequences of ATSC A/53 Part 2, section 5.3.2 (Data Field Sync), listed
below, each from ``k = 0``.

.. list-table:: PN sequences
   :header-rows: 1

   * - Sequence
     - Recurrence
     - Bits 0 onward
   * - PN511
     - ``b[k+9] = b[k+7] ^ b[k+6] ^ b[k+4] ^ b[k+3] ^ b[k+1] ^ b[k]``
     - 0 0 0 0 0 0 0 1 0
   * - PN63
     - ``b[k+6] = b[k+1] ^ b[k]``
     - 1 1 1 0 0 1

6.2 Segment-sync score
----------------------

At the bundle of ``i = 3`` each antenna forms
``c = x(0) - x(1) - x(2) + x(3)`` from its own samples of the segment and
updates ``segavg <- segavg + ((c - segavg) >>> 3)``, a 13-bit value reset to 0.

6.3 Field-sync detection, prediction and confirmation
-----------------------------------------------------

Field sync is tracked on the active antenna's samples with the correlations
below (samples of the current segment).

.. list-table:: Correlations
   :header-rows: 1

   * - Name
     - Sum
     - Use
   * - ``D``
     - ``p511(k) * x(4 + k)``, k = 0..510
     - detection, done at ``i`` = 514
   * - ``C``
     - ``p511(k) * x(4 + k)``, k = 0..63
     - confirmation, done at ``i`` = 67
   * - ``M``
     - ``p63(k) * x(578 + k)``, k = 0..62
     - PN63 sign, done at ``i`` = 640

While not acquired, a segment with ``D > det_thr`` is detected. ``acquired``
is set, the segment becomes the field reference, and the sign of ``M`` in it
(``+1`` when ``M >= 0``) is taken as that field's PN63 sign. While acquired,
the segment ``field_len`` segments after the reference is predicted to be the
next field-sync segment and becomes the new reference. It is confirmed when
``C > conf_thr`` and trained (4.3) from ``i = 68`` with ``g``, the previous
field's sign inverted. A predicted segment that is not confirmed drops
acquisition at ``i = 67``. In a confirmed segment a sign of ``M`` other than
``g`` drops acquisition at ``i = 640``. Segments are counted at their bundle of index 0, whether or
not their symbols were valid at the output, and a segment is predicted when the
count since the reference reaches ``field_len`` or more. ``pn63_sign`` takes
the measured sign at ``i = 640`` of every detected or confirmed segment, also
when the check fails. Detection starts again at the next
segment after a drop. ``field_len`` values below 5 act as 5.

6.4 Capture
-----------

Each capture SRAM (512 x 32, three samples to a word) records one antenna's
samples. The capture of a segment holds its symbols 0 to 831 and the 64
samples ahead of it. The 64 samples ahead are the last 64 samples taken before
index 0 (zero after a reset). A capture is kept when its segment is detected
or confirmed, and is then read by the correlator, which counts as busy from
the keep until its results are applied (6.5). A segment is recorded only when
the correlator is idle at its index 0, so a capture that falls due while it is
busy is skipped. A kept capture whose segment loses alignment before index 831
is discarded.

6.5 Channel estimate
--------------------

For every antenna ``a`` and lag ``L`` from -16 to +47 the correlator forms::

   h[a][L] = sum over k = 0..510 of p511(k) * x_a(4 + k + L)
   q[a]    = |h[a][0]| - ((sum over L != 0 of |h[a][L]|) >>> 3)

where ``x_a(i)`` for ``i < 0`` is the previous segment's sample
``832 + i``. The four captures are read in parallel, one sample a cycle from
each, so the correlator takes 64 x 511 cycles. The new ``q`` values are applied
at the fourth segment boundary after the end of the kept segment and take part
in the decision at that boundary. The correlator is idle from then on, so the
segment that starts there is recorded. Until then, and after reset, the old
values hold (0 after reset).

6.6 Selection
-------------

Each antenna's score is ``score = segavg + (q >>> 7)``. At every decision the
best antenna is the one with the highest score, the lowest index winning a
tie. The scorer's choice is the best antenna when its score exceeds the active
antenna's by more than ``hyst`` and the dwell count, before this decision adds
to it, is at least ``dwell``, and is the active antenna otherwise. The dwell
count adds one at every decision without a swap, saturates at 255 and restarts
at 0 with every swap.

7 Sample interface
==================

7.1 Transfers
-------------

The front ends share the bus. A transfer is launched by an edge of
``smp_clk`` and is captured on the next edge of opposite polarity. The
transfers of one symbol are antenna 0 on a rising edge, antenna 1 on the
following falling edge, antenna 2 on the next rising edge and antenna 3 on the
next falling edge. ``smp_sync`` is high with antenna 0's transfer of symbol 0
of each segment and low with every other transfer.

7.2 Alignment
-------------

After reset of the sample interface or of the core, every transfer is dropped
until ``smp_sync`` is seen on a rising-edge transfer. That transfer starts
symbol 0 and alignment holds while every later ``smp_sync`` comes exactly
3,328 transfers after the last. A missing ``smp_sync``, one that comes early,
or one on a falling-edge transfer is a loss of alignment. The transfer that
shows it and all transfers after it are dropped until the next ``smp_sync`` on
a rising-edge transfer. Only whole bundles enter the core, so a loss inside a
symbol drops the symbol's earlier transfers too. The first bundle after
alignment starts the hold-off of section 4.6.

The smp domain writes one entry per symbol (four samples, the segment-start
flag and the realignment flag) into one asynchronous FIFO of four entries with
Gray-coded pointers. A full FIFO cannot occur while the engine keeps its rate.
Should it occur, the symbol is dropped and alignment is lost.

8 Output
========

Each symbol taken by the engine, computed or in a bank window, leaves on
``sym_data`` as its soft symbol for one ``sym_clk`` cycle. ``sym_valid`` is
high for that cycle unless the symbol lies in the hold-off or the equalizer is
in reset. ``sym_seg`` is high with symbol 0 of every segment. ``sym_field`` is
high with symbol 0 of a segment predicted to be a field-sync segment (6.3).
The outputs change on the rising edge of ``sym_clk`` and are stable for the
following rising edge, at which the trellis decoder samples them. In the other
``sym_clk`` cycles ``sym_valid``, ``sym_seg`` and ``sym_field`` are low and
``sym_data`` holds its last value.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are listed below with their SDC names.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - func, mbist
     - shift, capture
   * - ``core_clk``
     - pad, south
     - 8.695 ns
     - 40.0 ns
   * - ``sym_clk``
     - ``core_clk`` / 2, forwarded on its port
     - 17.39 ns
     - replaced by ``core_clk`` (40.0 ns), also on its port
   * - ``smp_clk``
     - pad, west, asynchronous
     - 46.459 ns
     - replaced by ``core_clk``
   * - ``ring_clk``
     - pad, north, asynchronous
     - 100.0 ns
     - replaced by ``core_clk``

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock. In test
mode the ``smp_clk``, ``ring_clk`` and divided-clock domains, the divider
included, are clocked from ``core_clk`` through ``clock_mux``.

9.2 Crossings
-------------

Single bits cross through ``sync_bit`` (two flops). Bundles cross through the
Gray-pointer FIFO of section 7.2. Ring control and status cross as held
registers loaded by a synchronized toggle (the qualified scheme), so a held
value never changes while its reader samples it. Every crossing and
asynchronous input is bounded by a maximum delay of 8.695 ns. The ``status``
output is asynchronous and bounded the same way.

9.3 Resets
----------

The resets are ``rst_n`` (every domain but the ring), ``ring_rst_n`` (the ring
and its core side, which holds the core's copies of the control registers, the
core's side of both handshakes and the held status), and two soft resets in
the ring, ``smp_srst`` (the sample interface) and ``eq_srst`` (the equalizer
datapath, that is ``tap_engine``, the sequencer of ``bank_ctrl``, ``scorer``
and the output registers). ``rst_n`` asserts asynchronously and releases
through a ``reset_sync`` in each domain. The soft resets and the reset of the
ring's core side are asserted and released synchronously to the core clock, so
that no register of a running unit, and no SRAM input, changes except at a
clock edge. Because ``rst_n`` does not reach the ring's core side, a control
write made while it is low reaches the core's copies as usual, and the status
snapshots taken during it hold the units' reset values. In the core,
``eq_srst`` and a BIST run act through one synchronous signal, the datapath
clear, which is high while either lasts. In test mode the reset synchronizers
are bypassed, so that ``rst_n`` and ``ring_rst_n`` act directly. Section 3 of
the interface specification lists what each reset does at the ports.

9.4 Modes
---------

The modes are ``func``, ``mbist`` (functional clocks, BIST enable register at
1), ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) and ``capture``
(``test_mode`` = 1, ``scan_en`` free). Four balanced scan chains take their
inputs on ``smp_data[3:0]`` and give their outputs on ``sym_data[3:0]``. Every
register is scanned, the three registers of the adaptation hold included, and
every clock gate is an integrated gate whose test enable is ``scan_en``. The
negative-edge flops of the sample domain come first in their chain.

9.5 Clock gates
---------------

Registers that hold their data for most cycles are clocked through clock
gates, 220 in all. The datapath clear holds the symbol phase at 0, so the
engine's execute signal ``exec`` stays 1 while the clear lasts. The lanes
therefore work only in cycles with ``exec`` high and the clear low (``work``).
The core forms the first cycle of the clear once (``clear_first``), and every
gate that takes the clear opens in that cycle only. While BIST runs or
``eq_srst`` is held, the gated registers of the datapath are therefore cleared
once and their clocks then stop. The gated register groups are listed in the
following table, with the number of gates, the enable and the cycles in which
it opens.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 28 7 30 35

   * - Registers
     - Gates
     - Enable
     - Opens
   * - Lane tap words (4.8)
     - 130
     - ``word_enable[w]``
     - the word's LMS cycle when the symbol updates (``exec``, ``update_en`` and phase ``w``), its load cycle (``swap_load`` and ``swap_word`` = ``w``), the first cycle of the clear
   * - Lane products and deltas
     - 26
     - ``work``
     - the lane's working cycles, ``exec`` and not clear
   * - Lane sums
     - 13
     - ``acc_step``
     - the cycle after each working cycle
   * - Adder tree, first and second stage
     - 2
     - ``stage_q[1]``, ``stage_q[2]``
     - the second and third cycle after a take, when the lane sums and then the group sums are final
   * - Feedforward histories, decision history
     - 2
     - ``take | clear_first``
     - a bundle's take, the first cycle of the clear
   * - Bank operation of ``bank_ctrl``
     - 1
     - ``start``
     - the start of a bank operation
   * - Scorer bundle register
     - 1
     - ``bnd_take``
     - every bundle taken
   * - Capture word address, ring position, two packing registers
     - 4
     - ``take_q | slot_q``, ``ring_write_q``, ``record_q`` with packing phase 0 or 1
     - a take or a full word, a write to the ring of samples ahead, a recorded sample in its packing phase
   * - Correlator walk, lag sums, estimates, ``q``
     - 4
     - ``issue_q | start``, ``valid_q[1]``, ``sum_valid_q | start``, ``apply | clear_first``
     - a read or the start, a correlation term, a finished lag sum or the start, applied results or the first cycle of the clear
   * - Field-sync PN generator, correlation sum, segment count
     - 3
     - ``take_q`` in a seed or window, ``take_q`` in a window, ``boundary | at_detect``
     - a take that seeds or steps a PN sequence, a take inside a correlation window, a segment boundary or a detection
   * - Selection sync sums, four ``segavg``, score scan, decision
     - 7
     - ``sync_window``, the antenna's step or ``clear_first``, ``run_q & scan_q``, ``segment_end | clear_first``
     - a take of symbols 0 to 3, the antenna's update step or the first cycle of the clear, the scan at a decision, a segment end or the first cycle of the clear
   * - Held and presented output symbol
     - 2
     - ``out_strobe | clear_first``, ``divider_q``
     - a new symbol or the first cycle of the clear, every second core cycle, where ``sym_clk`` falls
   * - Ring control and status registers (``ring_clk``)
     - 2
     - ``write``, ``status_done``
     - a frame write, the acknowledge of a status snapshot
   * - Core copies of the control fields, held status
     - 2
     - ``control_update | ~cfg_rst_n``, ``status_update | ~cfg_rst_n``
     - a control update or its reset, a snapshot request or its reset
   * - Sample FIFO entries (``smp_clk``)
     - 4
     - ``wr_push`` and write pointer = ``k``
     - a push into entry ``k``
   * - BIST sequencer and collars
     - 1
     - ``busy_q | accept``
     - a BIST run and its start
   * - SRAM macro clocks
     - 8
     - ``men | bist_men``
     - a functional or BIST access
   * - SRAM read registers
     - 8
     - ``read_q``
     - the cycle after a functional or BIST read, when the macro's output changes

The other registers are clocked every cycle of their clock. They are small
groups, such as the symbol phase, the stage marks and registers loaded under
an enable.

10 Memories
===========

Eight kit SRAMs are used, each behind its wrapper. Every read is registered in
flops placed at the macro's pin edge, because the access time at the slow
corner is 5.2 ns (256 x 64) and 6.4 ns (512 x 32). The read registers are
clocked only in the cycle after a read, because the macro's output holds
between reads. ``A_DLY`` is tied to 1. ``A_CLK`` and ``A_BIST_CLK`` take the
macro's gated core clock.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - bank0 to bank3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - a quarter of every tap set
   * - cap0 to cap3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - one antenna's field-sync capture

10.1 Memory BIST
----------------

A BIST run writes and reads every word of all eight macros through their BIST
ports with March C-: write 0 ascending, then read 0 and write 1 ascending,
read 1 and write 0 ascending, read 0 and write 1 descending, read 1 and write
0 descending, read 0 ascending, each with solid all-zero and all-one words.
The sequencer steps through 512 addresses, and each collar skips the addresses
beyond its macro's depth, so a 256-word bank is never addressed twice. Each
collar drives ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the
cycle after every change of ``A_BIST_EN``. A collar that reads a word other
than the one expected sets its macro's fail bit. The run takes about 5,140
cycles, after which ``bist_done`` is set.

11 Floorplan
============

The die is square and core-limited. With the seal ring and bond pads (140 um),
the pads (180 um) and a 60 um power-ring gap on each side, a core of side
``S`` gives a die of ``S + 760`` um with 22 pad slots of 80 um a side at
``S`` = 1,640 um. Utilization is the standard-cell and macro area over the
core area less the kept corner, 52% at the start. The first synthesis sets
``S`` (README). This is the first outline, which releases 1.0 to 2.2
keep. Release 3.0 lays the same floorplan out at 70% in a die of 2,180 um
(section 16).

The floorplan follows the data from west to east. The south-west core corner,
a square one fifth of the core side, stays free of cells, straps and signal
routes and takes fill only. The sample pads are on the upper west side, so the
sample bus enters north of the kept corner. The capture SRAMs stand in a west
band, in pairs whose pins face each other. The four bank SRAMs surround the
tap engine with their pins facing it (bank2 west, bank3 east, bank0 north,
bank1 south), so that each quarter of the tap file sits at its own macro.
``sym_out`` lies north-east, beside bank3. The ring and test pads are on the
north side, and core clock, reset and status on the south.

12 Power
========

The core ring and grid are on TopMetal1 (vertical) and TopMetal2
(horizontal). VDD is the outer ring and VSS the inner one. The pad cells'
core rails lie in their inner 40 um on TopMetal1, VSS at the inner edge and
VDD behind it, and straps join them to the ring on every side, so that each
of the twelve core supply pads feeds the ring through a strap of its own net
on its own cell (release 2.2, section 15). From release 3.0 the grid
stage draws these straps with the rest of the grid (section 16.4). Metal1
rails follow the rows. Horizontal Metal5 straps over bank0 and bank1 reach
their vertical Metal4 supply pins. The six rotated SRAMs have
those pins running horizontally, so vertical TopMetal1 straps over them reach
the pins through stacked vias. The grid stops at the kept corner. Signals route
on Metal1 to Metal5.

Power is measured at the typical corner in two windows of the testbench, the
peak workload's (from its first to its last bank swap) and a BIST run's memory
test. The peak workload streams high-activity samples on all four antennas
with every tap adapting, a swap at every segment boundary (``rotate``) and a
field-sync capture. Release 2.0 must draw at most 56.4 mW in each of the two
windows, which is 15% below release 1.1's 66.3 mW in the peak workload's
window.

The static drop limit is 1.6% of 1.2 V (19 mV) at the peak workload's power,
which is 2% at 1.25 times that power. The drop is checked in both windows and
judged at the one that draws more. Decap fills at least 60% of the row area
left open after placement and is placed before detailed routing. Spare-cell
groups hold 1.5% of the instances on a grid of at most 280 um pitch, so that
no instance is more than 200 um from a group.

13 Release 1.1
==============

Release 1.1 adds the adaptation hold, frame bit 7 of the ring (interface
specification, section 2.3), to release 1.0 as a change of the metal and via
layers alone. Release 1.0's base layers (wells, diffusion, poly, implants,
contacts and their fill), its placement and its pins are kept, and the logic
is built from the spare cells that release 1.0 placed for such a change.

13.1 Registers
--------------

The hold adds three registers and their next-state logic, listed below. Each
is a spare ``sg13g2_dfrbpq_1``.

.. list-table:: Registers of the adaptation hold
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Next state
   * - ``flags_q[7]``
     - ``ring_clk``, gated by a write
     - ``ring_rst_n``, asynchronous through the ring's synchronizer
     - ``sr[7]``
   * - ``cfg_flags_q[7]``
     - core clock, gated by the control update
     - ``ring_rst_n``, synchronous through the copies' synchronizer, in the D logic
     - ``flags_q[7]``
   * - ``adapt_hold_q`` (engine)
     - core clock
     - ``rst_n``, asynchronous; cleared with the datapath
     - ``cfg_flags_q[7]`` at each take

The read-back of ``sr[7]`` at a load takes ``sr[7]`` at a write and
``flags_q[7]`` otherwise, as the other control bits do. The engine's sample
forces the lanes' inverted update enable high.

13.2 Spare cells
----------------

The change takes three spare groups, each the one nearest to the logic it
joins, and 13 of their 704 cells. The stage log of the ECO lists each spare
with its group, function and distance, and the spare-cell map marks them as
used. The free spares keep the rule of section 12: 691 cells, 1.69% of the
instances, no instance more than 149 um from a group with free spares.

.. list-table:: Spares used
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - 35 (ring)
     - ``dfrbpq_1``, ``mux2_1``, ``a21oi_2``, ``inv_2``
     - ``flags_q[7]`` and the read-back into ``sr[7]``
   * - 27 (ring copies)
     - ``dfrbpq_1``, ``nand2_2``, ``inv_2``
     - ``cfg_flags_q[7]`` and its synchronous reset
   * - 36 (engine)
     - ``dfrbpq_1``, two ``inv_2``, ``nand2_2``, ``o21ai_1``, ``nor2_2``
     - the per-symbol sample and its gate into the update enable

In release 2.0 the hold is ordinary synthesized logic and takes no spare
cells, and the spare-cell groups are placed anew under the rule of section 12
(section 14).

13.3 Test
---------

The three spare flops are on no scan chain, so the capture mode sees them as
registers that the chains neither load nor read. They drive little:
``flags_q[7]`` feeds the read-back mux of ``sr[7]`` and ``cfg_flags_q[7]``,
which feeds the engine's sample, and ``adapt_hold_q`` gates the update enable
of all 130 taps. In test mode ``rst_n`` and ``ring_rst_n`` reach the registers
directly, so patterns that apply both resets before capture start the three
at 0 and keep the update path of release 1.0 testable. The stuck-at faults of
the three flops, of the read-back mux and of the gate into the update enable
are not covered by scan patterns. The functional testbench covers them
(``+test=hold``).

In release 2.0 the three registers are scanned like every other register
(9.4), so the scan patterns cover the hold as well.

14 Release 2.0
==============

Release 2.0 is release 1.1 at lower power, built from changed RTL as a fresh
layout. Release 1.1's sign-off power report showed that most of the flops
were clocked while their data held. In the BIST window (71.2 mW) about 5,000
of the 6,643 flops were clocked in every cycle while the datapath waited. Each
lane's ten taps were a ring of 160 flops that rotated in every executing
cycle, the ring and history gates opened on the level of the datapath clear,
and the lane products had no gate. In the peak workload's window (66.3 mW)
the 2,080 flops of the lanes' rings alone drew 15.5 mW.

14.1 Changes
------------

The RTL changes are these:

* Each lane's taps are a tap file of ten words with a clock gate per word, so
  a tap is clocked only when it is updated, loaded or cleared (4.8).
* The store reads and the load writes the tap-file words in place, at release
  1.1's counts of 22 cycles a swap (5.3).
* A lane's product, delta and sum registers are clocked only in its working
  cycles, and the products have their own gate (9.5).
* The history gates open on a take and in the first cycle of the datapath
  clear, so the engine's gated clocks stop while BIST runs or ``eq_srst`` is
  held.
* The three registers of the adaptation hold are synthesized with the rest of
  the logic and are on the scan chains, and the spare-cell groups are placed
  anew (13.2, 13.3).

14.2 What is kept
-----------------

The function, ports, ring frame, package, die of 2,410 um, core of 1,650 um,
pad ring, pad map, memories, clocks and modes are those of release 1.1. The
schedule, the arithmetic, the pin-to-pin latency of 14 to 22 cycles and the
10 cycles per symbol are unchanged, and the bank words keep their layout.
Every result at the ports must equal release 1.1's, so release 1.1's
testbench applies to release 2.0 unchanged.

14.3 Masks and hand-off views
-----------------------------

Every mask of release 2.0 is new. The comparison of the frozen layers with
release 1.0 and the count of changed masks, by which release 1.1 was checked,
therefore do not apply. The hand-off LEF and the pad map are byte for byte
those of release 1.1.

15 Release 2.2
==============

Release 2.2 is release 2.1 with straps from the pad ring's core rails to the
core ring on the north and south sides, where eight of the twelve core supply
pads stand, and on the west and east VDD pads, which stand beyond the end of
the vertical rings. Release 2.1's grid joined the pad ring to the ring on the
west and east sides only, so the current of ten pads reached the ring along
the pad cells' rails and round the corner cells, and two pads carried a tenth
of their share or less.

15.1 Straps
-----------

The straps are added to release 2.1's routed and filled database in
TopMetal1, TopVia2 and TopMetal2 alone. A VDD strap leaves the outer ring on
TopMetal2, crosses the pad cell's VSS rail and lands on its VDD rail
(cell y 140 to 158 um) through a TopVia2 array, at least 3 um clear of the
IOVSS TopMetal2 rail (cell y 127.5 to 132.5 um). On a VDD pad it lands on the
pad's own TopMetal2 port only, without a via. A VSS strap leaves the inner
ring on TopMetal1 through a TopVia2 array, crosses under the outer ring and
ends 13 um inside the pad cell's VSS rail. It continues a VSS core stripe,
between the VDD stripes, which run to the outer edge of the outer ring, and
keeps 3 um from every VDD shape. Nothing enters the core or its kept corner.

The next table gives the straps of each side.

.. list-table:: Straps from the pad ring to the core ring
   :header-rows: 1

   * - Side
     - VDD (TopMetal2)
     - VSS (TopMetal1)
   * - North
     - one over each I/O cell of 50 um or more, 30 um wide, the widest that the
       kit's deck allows without slits
     - 24 um on each VSS core stripe, at 50.4 um pitch
   * - South
     - as the north side
     - as the north side, and on at the stripes' pitch below the kept corner
   * - West and east
     - release 2.1's straps, and one on the VDD pad's port, 30 um wide,
       5 um clear of release 2.1's VSS strap across that pad
     - release 2.1's straps

15.2 What is kept
-----------------

The RTL, netlist, function, ports, package, die, core, pad ring, pad map,
hand-off LEF, placement, spare cells, scan order, clock trees, signal routes
and every layer from the wells to TopVia1 are release 2.1's. The grid
script itself gets the straps when a fresh layout is next made.

15.3 Targets
------------

Every target of release 2.1 holds. At 1.25 times the power of each window,
all twelve core supply pads are strapped to their own net's ring on their
own cell, each pad carries at least half its net's mean current and no pad
more than release 2.1's largest in that window, the drop on each rail in
each window is no higher than release 2.1's, and every element of the grid,
the straps included, is within its current limit. Each net has only two pads
in one half of the die (VSS in the north, VDD in the south), which carry
about 1.5 times the mean at a uniform load, so no upper ratio is set.

16 Release 3.0
==============

Release 3.0 is release 2.2 laid out afresh in a smaller die, to lower its
cost, with release 2.2's RTL, function, ports and pad cells on the same
sides. It departs from the first outline (sections 11 and 12) in starting
utilization, die, pad places and masks alone. Release 2.2 (commit
0b40322) remains the chip in the first outline, built and signed off from
its own commit.

16.1 Outline
------------

The core is sized for 70% starting utilization instead of 52%. The
standard cells, with every flop counted at the size of its scan twin,
take 659,979 um2 and the SRAMs 691,602 um2. Over the core less the kept
corner (96% of the core area) this needs a side ``S`` of 1,418.2 um,
rounded up to 1,420 um (69.82%). The die is ``S`` + 760 = 2,180 um
square (4,752,400 um2), 18% less than the first outline's 2,410 um
(5.81 mm2) and below the locked limit of 5,000,000 um2. The row grid
snaps the core to (380.16, 381.78) to (1800.00, 1799.28) um. The kept
corner is 283.5 um square (x 380.16 to 663.66 um, y 381.78 to
665.28 um) and holds fill only.

The outline was judged at placement and global route before any detailed
routing (record r37). With an 80 um capture channel and a 40 um gap above
the kept corner, 12 global-route edges were over capacity, against 4 to 5
in release 2.2. A 100 um channel and a 50 um gap left one (Metal4, 18
tracks on 17), and none once the pads stood at their loads, so 70% held.

16.2 Floorplan
--------------

The floorplan of section 11 is kept, with every macro place computed from
the core. The capture SRAMs (R90 and R270) stand about 50 um above the
kept corner in two stacked pairs 40 um apart, the pins of each pair
facing across a 100 um channel whose mouth a soft blockage keeps for
wires. bank2 stands 30 um east of the capture band, bank3 on the core's
east edge, and bank0 and bank1 at the north and south edges, centred on
the engine. The engine region between bank2 and bank3 narrows from about
920 um to about 670 um, and global placement aims at a density of 0.74
(0.62 in the first outline) with one site of padding on each side.

16.3 Pad ring
-------------

The pad rows run between the corner cells, ``S`` + 120 = 1,540 um a side,
and hold release 2.2's 54 pad cells with the same count on each side.
Each IOVDD pad has a 1 um gap (``sg13g2_Filler200``) on both sides,
because the kit's IOVdd pad has contacts 0.085 um from its edge and
breaks rule Cnt.b (0.18 um) where it abuts another pad.

The core supply pads stand at their loads by the first layout's power
along each side (record r37): on the west at the median, on the east at
the quartiles, and on the north and south in two VDD and VSS pairs about
the middle half of the load. None is closer than 80 um to a corner cell.
The 12 sample pads and the west VDD and VSS pads form one run from
y 698 um, north of the kept corner, with ``smp_clk`` 8th of 14. On the
east side an IOVSS and IOVDD pair stands in the middle of each six
outputs.

Each side's order is given in the next table, from south to north or west
to east. A ``|`` is a 1 um gap and ``~`` one share of the free length
(``~3`` three shares), so every place follows from ``S``.

.. list-table:: Pad order
   :header-rows: 1

   * - Side
     - Pads in row order
     - Free length
   * - West
     - IOVSS | IOVDD | ~6 ``smp_sync`` ``smp_data[0:2]`` VDD ``smp_data[3:4]``
       ``smp_clk`` VSS ``smp_data[5:9]`` ~
     - 258 um, shares of 36 um
   * - East
     - ``sym_data[0:2]`` IOVSS | IOVDD | ``sym_data[3:4]`` ~ VSS ~ ``sym_clk``
       ``sym_data[5:6]`` ~ VDD ~ ``sym_data[7]`` IOVSS | IOVDD | ``sym_valid``
       ``sym_seg`` ``sym_field``
     - 96 um, shares of 24 um
   * - North
     - ~ ``ring_clk`` ``ring_rst_n`` ``ring_din`` ``ring_load`` ``ring_dout`` ~2
       VDD VSS ~2 VDD VSS ~ ``test_mode`` ``scan_en`` IOVSS | IOVDD | ~
     - 498 um, shares of 71 um
   * - South
     - ~5 VDD VSS ``rst_n`` ``core_clk`` ``status`` VDD VSS ~3
     - 980 um, shares of 122 um

16.4 Grid and straps
--------------------

The grid stage draws the grid of section 12 and release 2.2's straps
(section 15.1) on every core supply pad, and fails if a strap enters the
core or the kept corner, comes within 3 um of another net or of IOVSS,
or if a core supply pad has none. ``make straps`` lists the straps by pad
cell, and the next table gives them by side.

.. list-table:: Straps from the pad ring to the core ring
   :header-rows: 1

   * - Side
     - VDD (TopMetal2)
     - VSS
   * - North, south
     - 20 north and 26 south, as in release 2.2
     - 29 a side on TopMetal1, as in release 2.2
   * - West, east
     - one 30 um strap on the pad's own port, to the outer ring
     - one 30 um strap, through TopVia2 on the pad's rail, over the outer
       ring without a via to the inner ring

The router reports a few shorts between VSS straps and the TopMetal1
obstruction that the platform LEF gives every I/O filler, 80 um wide
whatever the filler's width. The GDS holds no such short, and the
sign-off's DRC and LVS decide.

16.5 Fill and clock trees
-------------------------

The cells bring about 8.7% poly in the smaller die (11.3% in the first
outline), and the first layout failed GFil.g (poly at least 15%), so a
larger pattern (5.8 x 12.2 um, 42% poly, 28% diffusion) is filled first.
The release candidate has 15.7% poly and 36.5% diffusion.

Release 2.1's clock targets are kept. The ``sym_clk`` divider is taken
no more than 1.15 ns ahead of the core registers' mean, because the
sign-off holds the port registers' clocks within 1.2 ns in the shift and
capture modes, and the first layout failed at 1.29 ns. After routing,
the ECO stage pads early core clock leaves and an SRAM that its planned
lead puts below them, which holds the core skew at 0.220 ns for about
1.2 mW of the clock network's 6.76 mW, and a strong buffer below the
``test_mode`` pad takes that net across the die, whose slew broke the
1.2 ns limit when the pad drove it alone (record r38).

16.6 Targets
------------

Every other target of sections 2 to 12 holds. Every mask is new, so the
sign-off has no frozen check, and the hand-off views are checked against
the release's own checksums.

The current-density targets are the release's own. At 1.25 times the
power of each window, all twelve core supply pads are strapped on their
own cell, and each pad carries at least half its net's mean and no more
than release 2.2's largest (12.373 mA in the workload window, 10.011 mA
in BIST). No rail drops more than in release 2.2 (workload VDD 0.265%,
VSS 0.170%, BIST VDD 0.285%, VSS 0.189%), and every grid element is
within its current limit. With one VDD and one VSS pad on the west and
east sides and two on the north and south an even share is not possible,
so no upper ratio is set.

17 Release 3.1
==============

Release 3.1 is release 3.0's outline, floorplan, pad ring and grid, laid
out afresh with the field-sync sequences of section 6.1 and the ring's
resets of section 9.3. Decap is sized to 62% of the row area that
placement leaves open, 2 points above the limit of section 12, and the
decap stage fails when the gaps cannot hold that share. Every target of
section 16.6 applies.
