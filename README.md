# Korcula-DFE

Korcula-DFE is a four-antenna switched-diversity equalizer for indoor and
portable ATSC 8-VSB receivers, built as one IHP SG13G2 chip of 54 pads. Four
front ends deliver 10-bit samples on a double-data-rate bus. A scorer rates
each antenna from its segment-sync correlation and a field-sync channel
estimate and switches antennas at segment boundaries. A decision-feedback
equalizer with a 30-tap feedforward filter and 100 feedback taps (10 lanes)
adapts every tap every symbol and sends 8-bit soft symbols to the trellis
decoder. The core runs at 115 MHz with eight SRAMs: four hold the antennas'
tap sets and four capture field-sync segments. A register ring on its own
clock configures the chip, starts memory BIST and, from release 1.1, can
hold adaptation. Release 2.0 draws at most 53.2 mW in the testbench's
peak workload, 20% less than release 1.1, release 2.1 built its clock
trees to written targets, and release 2.2 strapped every core supply pad
to the core ring. Release 3.0 is the same chip laid out afresh in a die
18% smaller, 2,180 um square at 70% starting utilization, with its core
supply pads spread along their sides at their loads. Release 3.1 keeps
that outline and acquires the field sync of ATSC A/53.

![Routed layout](doc/layout.png)

*Routed layout of release 3.1 (run r42): the 2,180 um die with its pads,
the eight SRAMs, the kept south-west corner of 284 um, the TopMetal grid
with a strap from every core supply pad, and the routing.*

![North straps](doc/straps.png)

*The north side of release 3.0 at the first pair of core supply pads,
whose pads and grid release 3.1 keeps (run r38, x 880 to 1,120 um, y 1,770 to 1,910 um): the VDD TopMetal2
straps (wide, pink) run from the outer ring into the pad cells, the VSS
TopMetal1 straps (blue) continue the VSS core stripes from the inner
ring to the pad cells' VSS rail. On the west and east sides each supply
pad has one 30 um TopMetal2 strap to its own ring
([doc/straps_west.png](doc/straps_west.png)).*

## Status

**Release 3.1** is commit 831472a. It is release 3.0's chip in release
3.0's die, core, pad ring and grid, with four faults of release 3.0
mended and laid out afresh, every mask new:

- The field-sync generators of the scorer, the channel estimate and the
  training reference start from the first bits that ATSC A/53 Part 2
  prints (Data Field Sync, section 5.3.2). Release 3.0 acquired no
  field sync of the standard, and the locked testbench, whose
  transmitter now builds the standard's sequences, failed its workload,
  fieldsync, fallback and hold runs on it.
- The core's side of the ring's control and status handshakes takes the
  ring's reset, as the control copies do, instead of `rst_n`. A control
  frame written during `rst_n` now reaches the core, and a status read
  loaded more than 8 `ring_clk` periods after `rst_n` fell shows the
  reset values (`make unit-ring_tb`, `make ring-reset-check-rtl`).
- The hand-off Liberty views are written with propagated clocks, so
  their arcs carry the clock insertion (`make check-handoff-timing`).
- Decap is measured and sized against the row area that placement left
  open, as the requirement defines it (`make check-decap`). Release
  3.0's layout holds 56.6% by that measure, a miss.

The release layout was built from empty at commit 46a9b04, whose layout
files are the release commit's (run r42,
[runs/r42_release_3_1.rst](runs/r42_release_3_1.rst)). Its sign-off run
passed 29 checks and failed only the record check, on the wire length
recorded for release 3.0, and every project check, the BIST window and
the current check passed. A fresh clone of the release commit itself,
built from an empty build folder with `make signoff SIGNOFF_ARGS=--record`
(run r43, 45 minutes), ended with SIGNOFF PASS (29 checks), its hand-off
views equal to the committed checksums, every project check, the BIST
window and every current target passing, and its DEF equal to r42's byte
for byte. `signoff run signoff/korcula.toml --release` on that build (run
r44, 21 minutes) ended with SIGNOFF PASS at the release bars, 30 checks
passed with the lock and the record check 21 of 21. CI passes from a
fresh clone of the release commit with an empty HOME (19 minutes). The
kit's whole DRC deck, its extra rules included, finished on the release
GDS and marks 75 places outside the kit's cells, all of the recommended
rule Pad.d1R, as on release 3.0 (below).

The table gives each target against release 3.1's figures (runs r42 to r44),
with release 3.0's beside them. The rows after the clock network are
the supply targets, at 1.25 times each window's power, and the starting
utilization and die area are release 3.0's own outline targets.

| Target | Limit | Release 3.0 (r38, r40, r41) | Release 3.1 (r42, r43, r44) | State |
|---|---|---|---|---|
| Field sync of ATSC A/53 acquired; the locked testbench | every run passes | 4 of 21 runs fail (no acquisition) | 21 of 21 runs on the RTL and the final netlist | met |
| Control writes and status reads across `rst_n` | interface sections 2.1, 2.2 and 3 | the ring's unit bench fails 11 checks, the chip bench 18 | `ring_tb` 227,207 checks, `ring_reset_tb` 17,391 checks | met |
| Hand-off Liberty clock-to-output of `sym_data` against the timer | within 30 ps at each corner (own check) | 2,213 ps short at slow (ideal clocks) | worst 13 ps at slow, 9 ps typical, 3 ps fast | met |
| Power, peak workload window | at most 56.4 mW | 52.9 mW | 53.0 mW | met |
| Power, BIST window | the same | 41.4 mW | 41.3 mW (`make power-bist`) | met |
| Engine cycles per symbol | at most 10 | 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +0.980 ns | +0.883 ns | met |
| Hold at fast, every mode | slack >= +0.05 ns | +0.060 ns | +0.075 ns | met |
| Static drop per rail | under 2% at 1.25 times the peak power, checked as 1.6% (19.2 mV) | VDD 0.249% (2.98 mV), VSS 0.156% (workload); BIST 0.227%, 0.158% | VDD 0.235% (2.82 mV), VSS 0.148% (workload); BIST 0.259%, 0.169% | met |
| Decap | 60% of the row area that placement left open | 56.6% (68.3% of the area left after the ECO) | 62.0% (own check) | met |
| Spare cells | 1.5% of instances, none beyond 200 um, grid of at most 280 um | 1.63%, 169.8 um | 1.63%, 172.4 um (own check) | met |
| Antenna | 0 | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0 (sign-off); the kit's whole deck, extra rules unfinished: 75 markers of the recommended rule Pad.d1R outside the kit's cells | 0 (sign-off); the kit's whole deck, finished: 75 markers of the recommended rule Pad.d1R outside the kit's cells | open |
| LVS | 0 errors | pass | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,426 of 2,426 (own check); the sign-off's rtl check leaves 119 of 21,495 to random cycles | 2,426 of 2,426 (own check); the sign-off's rtl check leaves 116 of 21,495 to random cycles | open in part |
| Bench, BIST and scan shift on the final netlist | pass | pass | every bench run on the RTL and the final netlist; scan shift through four chains, 33,053 checks (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | met |
| Coverage | 90% of lines and branches | 98.7%, 97.1% | 98.7%, 97.1% | met |
| Cells | about 32,000 (limit 64,000) | 30,691 logic cells | 30,863 logic cells | met |
| Clock trees against their targets | core skew 0.25 ns, `sym_clk` offset 0.30 ns, samples 100 ps, test domains 0.30 ns | core 0.220 ns, offset +0.114 ns, samples 83 ps, test domains 0.126 ns | core 0.241 ns, offset +0.205 ns, samples 72 ps, test domains 0.221 ns (`make check-clock-tree`) | met |
| Hold buffers and port delay cells | at most 600 (ports 100, skew 300, padding 200) | 542 (55, 274, 213) | 618 (56, 288, 274) (`make hold-buffers`) | missed |
| Clock network power, workload window | at most 7.1 mW | 6.76 mW | 6.60 mW (sign-off goal) | met |
| Core supply pads strapped on their own cell | 12 of 12 | 12 of 12 | 12 of 12, by the grid stage (`make check-current-density`) | met |
| Each pad's current against its net's mean | at least 0.5 in each window | lowest 0.795 | lowest 0.793 (`u_pad_vdd_east`, BIST) | met |
| Largest pad current | at most release 2.2's in that window (12.373 mA, 10.011 mA) | 8.558 mA, 9.717 mA | 8.698 mA, 9.788 mA | met |
| Drop on each rail in each window | at most release 2.2's | as above | as above | met |
| Current density of every VDD and VSS segment and via, straps included | ratio at most 1.0 | 0.227 (Metal1 rail) | 0.239 (Metal1 rail); straps at most 0.092 (TopMetal1) | met |
| Starting utilization | 70% within one point (own target) | 69.95% | 69.97% (own check) | met |
| Die area | at most 5,000,000 um2 (locked) | 4,752,400 um2 | 4,752,400 um2 | met |

The hand-off views of the release build are checked against the
committed checksums of `doc/maps/released_views.sha256` (`make
handoff-unchanged`: LEF, netlists, pad map and spare-cell map).

**Release 3.0** is commit 005e554 (runs r37 to r41,
[runs/r38_release_3_0.rst](runs/r38_release_3_0.rst)). It is release
2.2's chip laid out afresh in the 2,180 um die with every mask new. Its
faults are those that release 3.1 mends: it acquires no field sync of
ATSC A/53, a control frame written during `rst_n` can be lost and a
status read during `rst_n` can show the snapshot from before it, its
hand-off Liberty views were written with ideal clocks, so every output
arc is about 2 ns short at the slow corner, and its decap holds 56.6% of
the row area that placement left open.

### Releases 1.0 to 2.2

**Release 2.2** is commit 0b40322 (runs r31 to r36,
[runs/r32_release_2_2.rst](runs/r32_release_2_2.rst)). It is release
2.1 with 123 straps from the pad ring's core rails to the core ring,
added to release 2.1's routed database in TopMetal1, TopVia2 and
TopMetal2 alone, so that all twelve core supply pads feed the ring on
their own cell. Its worst static drop fell from 5.60 to 3.19 mV. It
stays the chip in the first outline, and record r38 sets its figures
beside release 3.0's. One of its targets was left open: the
west VDD pad, which stood near the north-west corner, carried 0.456 of
the VDD mean in the workload window, against 0.5.

**Release 2.1** is commit 5eac42b (runs r28 to r30,
[runs/r28_release_2_1.rst](runs/r28_release_2_1.rst)). It is release
2.0's chip with its clock trees built to the targets in
[flow/korcula_clock_targets.tcl](flow/korcula_clock_targets.tcl), laid
out anew from the clock tree stage on with every mask new: core clock
skew 0.228 ns, the `sym_clk` registers 0.144 ns ahead of the core
registers, 532 hold buffers and port delay cells in place of 1,963, and
the supply grid checked for current density. Release 2.0's clock
network, current density and hold repair are in records
[r25](runs/r25_release_2_0_clocks.rst),
[r26](runs/r26_current_density.rst) and
[r27](runs/r27_release_2_0_hold.rst).

**Release 2.0** is commit 48cbc57 (runs r20 to r24,
[runs/r20_release_2_0.rst](runs/r20_release_2_0.rst)). It is release
1.1 at lower power, from changed RTL and a fresh layout: each lane's taps
are a register file with a clock gate per word, and the larger register
groups that clocked while their data held clock only in their working
cycles. Release 1.1's power by class and register group, and release
2.0's beside it, are in
[runs/r19_power_breakdown.rst](runs/r19_power_breakdown.rst).

**Release 1.1** is commit 772fdac (runs r16 to r18). It adds the
adaptation hold, frame bit 7 of the ring (Korcula-DFE interface, section
2.3), to release 1.0 as a metal-only change of five masks, Metal1 to
Metal3 with Via1 and Via2, on release 1.0's spare cells
([runs/r16_release_1_1_masks.rst](runs/r16_release_1_1_masks.rst)).
**Release 1.0** is commit b9926e4 (runs r10 to r12,
[runs/r10_release.rst](runs/r10_release.rst)). Each is built and signed
off from its own commit: `git checkout 005e554` (or 5eac42b, 48cbc57,
772fdac, b9926e4) followed by `make signoff` in an empty build folder,
and release 2.2 the same from 0b40322. Release 2.2's and release 1.1's
checkouts rebuild release 2.1 and release 1.0 from their commits on the
way.

Left open or unchecked in release 3.1:

- Hold buffers and port delay cells number 618 against 600, and margin
  padding 274 against its share of 200 (ports 56, skew 288). The tree
  stage padded 163 ends (release 3.0: 108), among them 32 scan inputs in
  the capture mode whose chain neighbours the new placement put under
  the 0.07 ns margin, and the ECO 83 (51). The count is a miss of the
  design target, and the layout was not changed to lower it.
- The kit's whole DRC deck, which finished on the release GDS with its
  extra rules, marks 75 places outside the kit's cells with the
  recommended rule Pad.d1R (bond pad to Activ at least 11.2 um), as on
  release 3.0 (release 2.2: none). Each pairs a bond pad's passivation
  opening with the Activ of the pad cell below it, 8.14 um apart, whose
  edge runs on into the I/O filler beside the pad cell. The front-end
  fill also holds Activ within 11.2 um of the openings. The cause was not
  settled, and the sign-off's DRC passes (record r42, section 7).
- The hand-off Liberty views give the forwarded `sym_clk` output no arc,
  so an integrator times `sym_data` against `core_clk` (the timer puts
  the forwarded clock about 6.4 ns after `core_clk` at slow). The
  hand-off arc check compares only the late arcs of `sym_data`. The
  early arcs, the other outputs and the input windows are not compared,
  and the views carry no derates.
- The chip bench of the ring across `rst_n` reads the core's control
  copies in the hierarchy, so it runs on the RTL alone, and its sweeps of
  the reset's phase are fixed steps (they hit release 3.0's fault in 4
  of 32 and 7 of 24 resets). Only `field_len` is also seen at the pins.
- The sample clock's spread is met at 72 ps but is sensitive to small
  changes of the placement (record r37), and the core skew of 0.241 ns
  is 9 ps inside its target.
- The ECO pads 862 core clock leaves and 5 SRAM clocks to hold the core
  skew, which costs part of the clock network's 6.60 mW.
- The router reports 6 shorts between VSS straps and the TopMetal1
  obstruction that the platform's LEF gives every I/O filler (80 um
  wide on fillers of 1 to 50 um). The GDS holds no such short: the
  sign-off's routing, DRC and LVS checks pass.
- The sign-off's rtl check leaves 116 compare points (the feedforward
  lanes' delta, rounding and product registers and the engine's first
  adder group) to 20,000 random cycles, since its SAT sweep cannot
  decide radix-4 products against its own mapping. The project's
  equivalence check proves every point on the final netlist.
- Three mutants survive the testbench, listed in `tb/pending`: the bank
  controller's count without its reset, bank 2's set address with one
  bit inverted, and feedback lane 0's tap words keeping their update in a
  clear. The unit benches `bank_ctrl_tb` and `tap_file_tb` kill the last
  two.
- The 64 spare flops stay on leaf nets of the core clock, so that a metal
  change can use them, and draw power without ever changing.
- The testbench cannot see a hold taken late on a write within the
  control-field rule's window, which the specification allows. A host
  that still writes bit 7 as 1 is noticed only by the runs that count
  moving taps. A write that sets the hold and changes the step size at
  once is not tested.
- The SRAMs, pads, corner cells and bond pads are black boxes to the
  sign-off's DRC and LVS, so the straps' landing on the pad cells' rails
  is checked against the cells' LEF abstracts and by LVS connectivity.
  Inside the kit's own cells the kit's whole deck marks the SRAMs'
  Metal1 pins off the 5 nm grid and recommended pad rules of the pad
  cells and bond pads.
- The drop analysis treats each pad cell as a short from its bond pad to
  its rails, and leaves the I/O pads' own current out. The peak current
  slope and the ground bounce of the outputs need a package model and
  are not analysed. The field-sync captures of the workload run are
  counted in the bench's model, since the bench may not probe the chip.

Run records are in [runs/](runs/).

## RTL freeze

The RTL was frozen as of commit 55f4cef. The freeze was lifted for the
adaptation hold of release 1.1 (commit 47b6171) and for release 2.0's
power recovery (commits 675caf2 and 1a5a439), whose reason is release
1.1's sign-off power report, and for release 3.1's field-sync
generators and ring handshakes (commits fbae326 and 692f202), whose
reasons are failing tests: the locked testbench's runs with the field
sync of ATSC A/53, and the ring's unit and chip benches across `rst_n`.
It holds again from there. Later RTL changes need a reason from a
report, a review or a failing test. Release 3.0's floorplan holds 31,338
standard cells of 659,979 um2 (flops counted as their scan twins) and
691,602 um2 of SRAMs: 51.78% of the first outline's core of 1,650 um
less its kept corner (releases 1.0 to 2.2, die 2,410 um), and 69.95%
of the core of 1,420 um (die 2,180 um, within the locked limit of
5,000,000 um2). Release 3.1's holds 31,502 cells of 660,423 um2, 69.97%
of the same core.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the function checks, the unit benches, the flow through
placement with its checks, equivalence, the reset check, the chip
bench of the ring across `rst_n`, the scan shift check and the early
sign-off, from an empty build folder on 4 threads.

The sign-off command `signoff` is the project's sign-off and is needed to
run it; only SIGNOFF PASS signs the chip off. The tools that the flow uses,
their versions and which one runs each step are in [tools/README.rst](tools/README.rst).

| Target | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place` | floorplan, scan flops, power grid and placement |
| `make flow-ci` | the flow through placement with its checks |
| `make early` | the early sign-off run on the placed layout |
| `make straps` | the grid stage's report of every strap from a core supply pad to the core ring |
| `make gds` | the whole layout, merged and filled, with seal ring |
| `make layout-checks` | decap against the row area that placement left open, spare cells, starting utilization, port-register clocks, clock trees against their targets, clock gate enables, the hand-off Liberty arcs against the timer, and scan shift, reset and equivalence on the final netlist |
| `make hold-buffers` | hold buffers and port delay cells per stage, cause, mode and clock pair |
| `make check-current-density` | every VDD and VSS segment and via against the kit's current limits in both power windows, each pad's current and straps, and release 3.0's targets, after `make power-bist` |
| `make load-map` | the workload window's power by nearest core side, which places the core supply pads |
| `make kit-drc` | the kit's whole DRC deck on the final GDS (over two hours), with its markers counted by kit cell |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the pad and spare-cell maps |
| `make released-views` | the hand-off views' checksums into `doc/maps/released_views.sha256` |
| `make handoff-unchanged` | the LEF, netlists, pad map and spare-cell map against the released checksums |
| `make power-bist` | power, drop and goals in the BIST window, beside the sign-off's workload window |
| `make power-breakdown` | both windows' power by class and register group |
| `make pictures` | floorplan, placement, congestion map at global route, routed layout and a detail |
| `make unit`, `make equiv`, `make reset-check`, `make ring-reset-check-rtl`, `make scan-shift` | the project's own checks |
| `make signoff` | the whole chain from the RTL, the project's own checks, the whole sign-off, the BIST window and the current check |
| `signoff run signoff/korcula.toml` | the whole sign-off on what is built |

## Documents

- [doc/specification.rst](doc/specification.rst): function, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, the ring's registers, resets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the plan review and its cover
- [doc/floorplan.png](doc/floorplan.png) and [doc/congestion.png](doc/congestion.png): release 3.0's floorplan and its congestion map at global route
- [doc/integration.rst](doc/integration.rst): notes for integration and mask assembly
- [runs/](runs/): the table of runs and a record of each run that decided something
