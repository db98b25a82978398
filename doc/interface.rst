..
   ------------------------------------------------------------------
   interface.rst  Ports, ring registers, resets and ordering rules
   ------------------------------------------------------------------

==============================
Korcula-DFE interface
==============================

This document gives what is seen at the ports and in the ring registers of
``korcula_chip``, fully enough to verify the chip from them. The function
behind it is in the specification. Releases 1.1 and 2.0 are the same at the
ports and in the ring, so everything below holds for both.

1 Ports
=======

The 34 signal pads are listed below. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Budgets are relative to the clock at its pin.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - west
     -
     - sample clock, 21.524 MHz, asynchronous to the core
   * - ``smp_data[9:0]``
     - in
     - west
     - ``smp_clk``, both edges
     - sample of one antenna per edge, two's complement; scan inputs on [3:0]
   * - ``smp_sync``
     - in
     - west
     - ``smp_clk``, both edges
     - high with antenna 0's transfer of symbol 0 of a segment
   * - ``sym_clk``
     - out
     - east
     -
     - forwarded ``core_clk`` / 2
   * - ``sym_data[7:0]``
     - out
     - east
     - ``sym_clk``
     - soft symbol, two's complement, 16 per level; scan outputs on [3:0]
   * - ``sym_valid``
     - out
     - east
     - ``sym_clk``
     - ``sym_data`` holds a valid soft symbol
   * - ``sym_seg``
     - out
     - east
     - ``sym_clk``
     - with symbol 0 of every segment
   * - ``sym_field``
     - out
     - east
     - ``sym_clk``
     - with symbol 0 of a predicted field-sync segment
   * - ``ring_clk``
     - in
     - north
     -
     - ring clock, 10 MHz, asynchronous
   * - ``ring_rst_n``
     - in
     - north
     - asynchronous
     - ring reset, active low
   * - ``ring_din``
     - in
     - north
     - ``ring_clk``
     - ring shift input
   * - ``ring_load``
     - in
     - north
     - ``ring_clk``
     - ring update strobe
   * - ``ring_dout``
     - out
     - north
     - ``ring_clk``
     - ring shift output
   * - ``test_mode``
     - in
     - north
     - static
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - north
     - static, ``core_clk`` in capture
     - scan shift enable
   * - ``core_clk``
     - in
     - south
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - chip reset, active low
   * - ``status``
     - out
     - south
     - asynchronous
     - high while field sync is acquired and the active antenna's error is below ``lock_thr``

The port timing is given below. In the shift and capture modes every port is
timed against ``core_clk`` with input and output delays of 0 to 10 ns into
10 pF.

.. list-table:: Port timing in the functional modes
   :header-rows: 1

   * - Ports
     - Timing
   * - ``smp_data``, ``smp_sync``
     - launched by each edge of ``smp_clk``, valid from 10.5 ns after it until the next edge, captured on the next edge
   * - ``sym_data``, ``sym_valid``, ``sym_seg``, ``sym_field``
     - change 0 to 10.39 ns after the rising edge of ``sym_clk`` at its pin and are stable from 7.0 ns before the next rising edge, into 10 pF
   * - ``ring_din``, ``ring_load``
     - valid 50 ns after the rising edge of ``ring_clk``, sampled on the next rising edge
   * - ``ring_dout``
     - changes 0 to 50 ns after the rising edge of ``ring_clk``

2 Register ring
===============

2.1 Protocol
------------

The ring is a 160-bit shift register ``sr`` on ``ring_clk``. At every rising
edge with ``ring_load`` low, ``sr`` shifts one place towards bit 159 and takes
``ring_din`` into bit 0. ``ring_dout`` is bit 159, so a frame is sent most
significant bit first and the previous contents come out as the new frame goes
in. At a rising edge with ``ring_load`` high the ring does not shift. It then
writes the control registers from ``sr[99:0]`` when ``sr[159]`` is 1, and in
every case loads ``sr`` with the read-back frame: bit 159 at 0, the status
fields, and the control registers as they stand after the write. A read is
therefore a load with bit 159 at 0 followed by 160 shifts.

Updates of the control registers reach the core within 4 ``ring_clk`` periods
after the load. Status fields in a read-back frame are at most 8 ``ring_clk``
periods old. Loads must be at least 8 ``ring_clk`` periods apart. The ring
ignores ``ring_din`` and ``ring_load`` at the first two rising edges after
``ring_rst_n`` rises and acts from the third. The status fields of a frame
loaded before the seventh rising edge after ``ring_rst_n`` rises read as their
reset values.

2.2 Frame
---------

The frame is laid out as follows. Reserved bits are ignored when written and
read as 0.

Release 1.1 gives bit 7, reserved in release 1.0, to ``adapt_hold``. Release
1.0 ignored a write to it, so a host written for release 1.0 may write it as 1
and would then stop adaptation without any error: hosts written for release
1.0 must write bit 7 as 0.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0
     - ``force_en``
     - rw
     - 0
     - select ``force_ant`` at every decision
   * - 2:1
     - ``force_ant``
     - rw
     - 0
     - forced antenna
   * - 3
     - ``rotate``
     - rw
     - 0
     - swap to the next antenna at every decision (when ``force_en`` is 0)
   * - 4
     - ``smp_srst``
     - rw
     - 0
     - holds the sample interface in reset
   * - 5
     - ``eq_srst``
     - rw
     - 0
     - holds the equalizer datapath in reset
   * - 6
     - ``bist_start``
     - rw
     - 0
     - 0 to 1 starts a BIST run; the equalizer stays in reset until it is written 0. Writing it 0 during a run ends the run, and ``bist_done`` then stays 0
   * - 7
     - ``adapt_hold``
     - rw
     - 0
     - holds adaptation: no LMS update changes a tap of the active set (section 2.3)
   * - 19:8
     - ``hyst``
     - rw
     - 64
     - score margin for a switch
   * - 27:20
     - ``dwell``
     - rw
     - 16
     - decisions without a swap before the scorer may switch again
   * - 36:28
     - ``field_len``
     - rw
     - 313
     - segments per field, values below 5 act as 5
   * - 40:37
     - ``mu_ff``
     - rw
     - 12
     - feedforward step shift, values below 8 act as 8
   * - 44:41
     - ``mu_fb``
     - rw
     - 12
     - feedback step shift, values below 8 act as 8
   * - 52:45
     - ``lock_thr``
     - rw
     - 48
     - ``err_avg`` below which ``status`` is high
   * - 60:53
     - ``bad_thr``
     - rw
     - 96
     - ``err_avg`` above which a stored working set is marked invalid
   * - 68:61
     - ``fb_thr``
     - rw
     - 32
     - field-sync training error below which the fallback is refreshed
   * - 84:69
     - ``det_thr``
     - rw
     - 40000
     - field-sync detection threshold on ``D``
   * - 99:85
     - ``conf_thr``
     - rw
     - 5000
     - field-sync confirmation threshold on ``C``
   * - 111:100
     - reserved
     -
     -
     -
   * - 113:112
     - ``active_ant``
     - ro
     - 0
     - active antenna
   * - 114
     - ``acquired``
     - ro
     - 0
     - field sync acquired
   * - 115
     - ``lock``
     - ro
     - 0
     - the value driven on ``status``
   * - 116
     - ``pn63_sign``
     - ro
     - 0
     - PN63 sign of the last field-sync segment, 1 for +1
   * - 124:117
     - ``err_avg``
     - ro
     - 255
     - average error magnitude on the active antenna
   * - 132:125
     - ``swap_count``
     - ro
     - 0
     - swaps since reset, modulo 256, each counted when its bank operation starts, also one that a reset then cuts short
   * - 140:133
     - ``align_loss``
     - ro
     - 0
     - losses of alignment (specification, section 7.2) while aligned, saturating at 255. Resets, ``smp_srst`` and a sync while not aligned are not counted
   * - 141
     - ``bist_done``
     - ro
     - 0
     - the last BIST run has finished
   * - 149:142
     - ``bist_fail``
     - ro
     - 0
     - fail bits, bank0 to bank3 on bits 0 to 3 and cap0 to cap3 on bits 4 to 7
   * - 157:150
     - ``set_valid``
     - ro
     - 0
     - valid flags, bit ``2a`` working and bit ``2a + 1`` fallback set of antenna ``a``
   * - 158
     - ``bist_busy``
     - ro
     - 0
     - a BIST run is in progress
   * - 159
     - write flag
     - wo
     - 0
     - 1 writes bits 99:0 at the load

The read-only fields show the core state, which ``rst_n`` resets, and a read
loaded while ``rst_n`` is low, more than 8 ``ring_clk`` periods after it fell,
returns their reset values. The control fields are
reset by ``ring_rst_n`` alone, and a write while ``rst_n`` is low reaches the
core as usual.

2.3 Adaptation hold
-------------------

``adapt_hold`` reaches the core with the frame's other control fields, on the
same update. While the core's copy is 1, no LMS update changes a tap of the
active set, in either filter, whether decision-directed or trained on the
field sync. Everything else goes on as with the hold at 0: symbols, decisions,
soft symbols, scoring, antenna decisions, swaps, the fallback refresh,
captures and BIST runs.

The engine samples the hold at each take, and the sample decides whether the
next symbol updates its taps, so each symbol updates all of its taps or none.
A hold that reaches the core while a symbol is in progress acts from the next
symbol.

A swap while the hold is 1 stores the outgoing set under the usual rule (its
working flag is set only if ``err_avg`` is at most ``bad_thr``) and loads the
incoming set, which is then held. A host that must keep the held set through a
disturbance, which would otherwise raise ``err_avg`` and swap the antenna
away, sets ``force_en`` with ``force_ant`` equal to the active antenna for as
long as it holds; with the hold alone, the set that a later swap brings back
is the stored one that the valid flags select, possibly the fallback or the
default set.

The field is a control field: ``rst_n``, ``eq_srst`` and BIST runs keep it,
and ``ring_rst_n`` alone clears it. After ``rst_n`` or a BIST run the taps are
the default set, and stay so while the hold is 1. After ``eq_srst`` the taps
are the default set until a swap loads a stored set, which is then held.
After ``ring_rst_n`` adaptation resumes at the first symbol after the core's
copy returns to 0.

3 Resets
========

Each reset alone has the effects listed below. A reset that is asserted
during traffic takes effect within 3 cycles of the clock of each domain it
reaches.

.. list-table:: Effects of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every domain but the ring. Outputs ``sym_valid``, ``sym_seg``, ``sym_field`` and ``sym_data`` go to 0 and ``status`` to 0. The sample port drops transfers. Taps return to the default set, the active antenna to 0, all eight valid flags are cleared, acquisition, scores, counts and BIST results are cleared. Control fields keep their values, ``adapt_hold`` too: while it is 1 the taps stay the default set.
   * - ``ring_rst_n``
     - The ring and the core's copies of the control fields, which return to their defaults on both sides. ``ring_dout`` is 0 during it. Since ``smp_srst``, ``eq_srst`` and ``bist_start`` return to 0, a soft reset or a BIST run in progress ends, and since ``adapt_hold`` returns to 0, adaptation resumes at the first symbol after the core's copy is reset. Nothing else changes.
   * - ``smp_srst``
     - The sample interface alone. Transfers are dropped and no bundles reach the core. After release the stream aligns at the next ``smp_sync`` and the hold-off follows. Taps, valid flags and scores keep their values.
   * - ``eq_srst``
     - The equalizer datapath. ``sym_data``, ``sym_valid``, ``sym_seg`` and ``sym_field`` are 0, ``status`` is 0, the taps return to the default set, the active antenna to 0, acquisition, the PN63 sign, scores and the dwell count are cleared, and incoming bundles are discarded. ``swap_count`` and ``align_loss`` keep their values. Valid flags keep their values, except the flag of a set whose store was cut short, which stays clear. After release the datapath starts at the next bundle of index 0 with the hold-off. ``adapt_hold`` keeps its value: while it is 1 the taps stay the default set until a swap loads a stored set, which is then held.
   * - BIST run
     - As ``eq_srst``, and all eight valid flags are cleared. ``adapt_hold`` keeps its value: while it is 1 the taps stay the default set.

No port accepts a transfer while the logic behind it is in reset. Sample
transfers launched in the first two ``smp_clk`` periods after ``rst_n`` rises
are dropped, and those from the sixth period on are accepted. Whether one
launched in between is accepted is free, so a segment that starts there may or
may not align. After ``smp_srst`` is written 0 the stream aligns at the first
``smp_sync`` that arrives more than 8 ``ring_clk`` periods after the load.

4 Ordering rules
================

Requests that meet on one register or resource have the outcomes below.

.. list-table:: Shared resources
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - tap file
     - LMS write and swap port
     - never together: the swap port works only in a bank window, when updates are stopped, and the engine does not start symbol 4 until the bank operation is done
   * - bank SRAMs
     - swap, refresh, BIST
     - one operation per bank window; BIST holds the equalizer in reset, so no functional access meets it
   * - capture SRAMs
     - recording, correlator, BIST
     - recording only while the correlator is idle, a capture due while it is busy is skipped; BIST as above
   * - valid flags
     - store start, store end, ``rst_n``, BIST
     - reset and BIST clear every flag and end any store
   * - control fields
     - ring write and core use
     - a frame's fields reach the core together; a value changed in the cycle of a decision is taken either before or after it, which is free
   * - tap file
     - LMS update and ``adapt_hold`` write
     - a symbol updates all of its taps or none: a hold that reaches the core during a symbol acts from the next symbol; which symbol first sees the change is free within the control-field rule above
   * - tap file
     - LMS update and ``mu_ff`` or ``mu_fb`` write
     - a new step size applies from the next tap word whose step is formed, and which symbol and word first take it is free within the control-field rule above
   * - active antenna
     - decision and ``force_ant`` write
     - the forced antenna is taken at the first decision after the core sees the write
