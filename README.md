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
supply pads spread along their sides at their loads.

![Routed layout](doc/layout.png)

*Routed layout of release 3.0 (run r38): the 2,180 um die with the pads
at their new places, the eight SRAMs, the kept south-west corner of
284 um, the TopMetal grid with a strap from every core supply pad, and
the routing.*

![North straps](doc/straps.png)

*The north side of release 3.0 at the first pair of core supply pads
(run r38, x 880 to 1,120 um, y 1,770 to 1,910 um): the VDD TopMetal2
straps (wide, pink) run from the outer ring into the pad cells, the VSS
TopMetal1 straps (blue) continue the VSS core stripes from the inner
ring to the pad cells' VSS rail. On the west and east sides each supply
pad has one 30 um TopMetal2 strap to its own ring
([doc/straps_west.png](doc/straps_west.png)).*

## Status

**Release 3.0** is commit 005e554. It is release 2.2's chip, the same
RTL, function, ports, pad cells and pad sides, laid out afresh with every
mask new in a square die of 2,180 um (4.75 mm2, 18% less than 5.81 mm2)
at a starting utilization of 70% (69.95% by the project's check) instead
of 52%. It departs from the requirements' physical description in its
starting utilization and die, and so in its pad places and masks, and
nowhere else: every target of the specification holds for it, and
release 2.2 stays the chip in the first outline. The outline was decided
at placement and global route before any detailed routing (record
[r37](runs/r37_release_3_0_outline.rst)): with release 2.2's channel
widths 12 global-route edges were over capacity, and with the capture
channel widened from 80 to 100 um and the gap above the kept corner from
40 to 50 um, one, so the core side stayed at 1,420 um. Each IOVDD pad
stands 1 um from its neighbours (the narrowest I/O filler clears the
kit's contact rule Cnt.b, shown on a test layout through the kit's whole
deck), so the east row of 18 pads fits in 1,540 um. The core supply pads
stand along their sides at the load that they feed, by the first
layout's power map (`make load-map`), and the grid stage itself straps
every one of them to the core ring on all four sides. The release layout
(run r38, [runs/r38_release_3_0.rst](runs/r38_release_3_0.rst)) ended
with SIGNOFF PASS, 29 checks passed; its current check then failed on
its own constant of the first outline's die, fixed in the release
commit, after which every current target of the release passed.
A fresh clone of the release commit itself, built from an empty build
folder with `make signoff SIGNOFF_ARGS=--record` (run r40, 58 minutes),
ended with SIGNOFF PASS (29 checks), its hand-off views equal to the
committed checksums, every project check, the BIST window and every
current target passing, and its DEF equal to r38's byte for byte.
`signoff run signoff/korcula.toml --release` on that build (run r41, 27
minutes) ended with SIGNOFF PASS at the release bars, 30 checks passed
with the lock and the record check 21 of 21. CI passes from a fresh clone of the release commit with an empty
HOME (22 minutes on a busy machine). The kit's whole DRC deck on the
release GDS had not finished its extra rule set when this release was
landed; its other tables found 7,445 markers inside the kit's cells and
75 outside them, all of the recommended rule Pad.d1R (pad to Activ at
least 11.2 um), beside the bond pads (below), and no Cnt.b marker at
any IOVDD pad.

The table gives each target against release 3.0's figures (run r38 and
the release runs), with release 2.2's beside them. The rows after the
clock network are the supply targets, at 1.25 times each window's power,
and the last two are release 3.0's own outline targets.

| Target | Limit | Release 2.2 (r35, r36) | Release 3.0 (r38, r40, r41) | State |
|---|---|---|---|---|
| Power, peak workload window | at most 56.4 mW | 51.8 mW | 52.9 mW | met |
| Power, BIST window | the same | 41.4 mW | 41.4 mW (`make power-bist`) | met |
| Engine cycles per symbol | at most 10 | 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +1.191 ns | +0.980 ns | met |
| Hold at fast, every mode | slack >= +0.05 ns | +0.060 ns | +0.060 ns | met |
| Static drop per rail | under 2% at 1.25 times the peak power, checked as 1.6% (19.2 mV) | VDD 0.265%, VSS 0.170% (workload); BIST 0.285%, 0.189% | VDD 0.249% (2.98 mV), VSS 0.156% (workload); BIST 0.227%, 0.158% | met |
| Decap | 60% of the open row area | 66.1% | 68.3% (own check) | met |
| Spare cells | 1.5% of instances, none beyond 200 um, grid of at most 280 um | 1.71%, 153.3 um | 1.63%, 169.8 um, 203 x 202 um grid (own check) | met |
| Antenna | 0 | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0; the kit's whole deck: 0 outside the kit's cells | 0 (sign-off); the kit's whole deck, extra rules unfinished: 75 markers of the recommended rule Pad.d1R outside the kit's cells | open |
| LVS | 0 errors | pass | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,426 of 2,426 | 2,426 of 2,426 (own check); the sign-off's rtl check leaves 119 of 21,495 to random cycles | open in part |
| Bench, BIST and scan shift on the final netlist | pass | pass | every bench run on the RTL and the final netlist; scan shift through four chains of 1,647 and 1,648 flops, 33,053 checks (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | met |
| Coverage | 90% of lines and branches | 98.7%, 97.1% | 98.7%, 97.1% | met |
| Cells | about 32,000 (limit 64,000) | 30,691 logic cells | 30,691 logic cells | met |
| Clock trees against their targets | core skew 0.25 ns, `sym_clk` offset 0.30 ns, samples 100 ps, test domains 0.30 ns | core 0.228 ns, offset -0.144 ns, samples 83 ps, test domains 0.228 ns | core 0.220 ns, offset +0.114 ns, samples 83 ps, test domains 0.126 ns (`make check-clock-tree`) | met |
| Hold buffers and port delay cells | at most 600 (ports 100, skew 300, padding 200) | 532 (65, 280, 187) | 542 (55, 274, 213) (`make hold-buffers`) | met in total; padding open |
| Clock network power, workload window | at most 7.1 mW | 5.87 mW | 6.76 mW (sign-off goal) | met |
| Core supply pads strapped on their own cell | 12 of 12 | 12 of 12 | 12 of 12, by the grid stage (`make check-current-density`) | met |
| Each pad's current against its net's mean | at least 0.5 in each window | lowest 0.456 (open) | lowest 0.795 (`u_pad_vdd_east`, BIST) | met |
| Largest pad current | at most release 2.2's in that window | 12.373 mA, 10.011 mA | 8.558 mA, 9.717 mA | met |
| Drop on each rail in each window | at most release 2.2's | as above | as above, lower on every rail and window | met |
| Current density of every VDD and VSS segment and via, straps included | ratio at most 1.0 | 0.212 (Metal1 rail) | 0.227 (Metal1 rail); straps at most 0.092 (TopMetal1) | met |
| Starting utilization | 70% within one point (own target) | 51.78% | 69.95% (own check) | met |
| Die area | at most 5,000,000 um2 (locked) | 5,808,100 um2 | 4,752,400 um2 | met |

The hand-off views of the release build are checked against the
committed checksums of `doc/maps/released_views.sha256` (`make
handoff-unchanged`: LEF, netlists, pad map and spare-cell map). The
frozen check of release 2.2 has no place in a layout with every mask
new, and the sign-off configuration has none.

### Releases 1.0 to 2.2

**Release 2.2** is commit 0b40322 (runs r31 to r36,
[runs/r32_release_2_2.rst](runs/r32_release_2_2.rst)). It is release
2.1 with 123 straps from the pad ring's core rails to the core ring,
added to release 2.1's routed database in TopMetal1, TopVia2 and
TopMetal2 alone, so that all twelve core supply pads feed the ring on
their own cell. Its worst static drop fell from 5.60 to 3.19 mV. It
stays the chip in the first outline, and its figures stand beside
release 3.0's in the table above. One of its targets was left open: the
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
off from its own commit: `git checkout 5eac42b` (or 48cbc57, 772fdac,
b9926e4) followed by `make signoff` in an empty build folder, and
release 2.2 the same from 0b40322. Release 2.2's and release 1.1's
checkouts rebuild release 2.1 and release 1.0 from their commits on the
way.

Left open or unchecked:

- The kit's whole DRC deck marks 75 places outside the kit's cells with
  the recommended rule Pad.d1R (bond pad to Activ at least 11.2 um,
  release 2.2: none outside), at the west, south and east bond pads and
  in the band between the bond pads and the seal ring (first at x 2,034,
  y 1,779 um). Activ near them comes from the 1 um I/O fillers beside
  the IOVDD pads, the pad cells beside them and the diffusion fill in
  that band, whose larger pattern is new in this release. The cause was
  not settled before landing, and the deck's extra rule set had not
  finished (`make kit-drc`, started on the release GDS). The sign-off's
  DRC passes.
- Hold padding takes 213 buffers against its share of 200 in the split
  of the hold-buffer budget (ports 100, skew 300, padding 200); the total
  of 542 is within 600. The smaller die's routes brought more endpoints
  within the repair margin (108 at the tree stage, 54 at global route,
  51 in the ECO).
- The sample clock's spread is met at 83 ps but is sensitive to small
  changes of the placement: a trial with one buffer more at placement
  measured 117 to 136 ps, because the tree stage's sample leaf buffers,
  sized on the placement's estimate, came up to 80 ps late after
  routing (record r37). The release layout keeps the ECO's buffer on
  `test_mode` out of the placement for that reason.
- The ECO pads 591 core clock leaves, which cost about 1.2 mW of the
  clock network's 6.76 mW, to hold the core skew at 0.220 ns.
- The router reports 6 shorts between VSS straps and the TopMetal1
  obstruction that the platform's LEF gives every I/O filler (80 um
  wide on fillers of 1 to 50 um). The GDS holds no such short: the
  sign-off's routing, DRC and LVS checks pass.
- The sign-off's rtl check leaves 119 compare points (the feedforward
  lanes' delta, rounding and product registers and the engine's first
  adder group) to 20,000 random cycles, since its SAT sweep cannot
  decide radix-4 products against its own mapping. The project's
  equivalence check proves all of them on the final netlist.
- Three mutants survive the testbench, listed in `tb/pending`: the bank
  controller's count without its reset, bank 2's set address with one
  bit inverted, and feedback lane 0's tap words keeping their update in a
  clear. The unit benches `bank_ctrl_tb` and `tap_file_tb` kill the last
  two. The testbench is release 1.1's and was not changed.
- The 64 spare flops stay on leaf nets of the core clock, so that a metal
  change can use them, and draw power without ever changing.
- Hold at the fast corner is +0.060 ns against +0.05 ns, as in release
  2.2.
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
1.1's sign-off power report, and holds again from there. Later RTL
changes need a reason from a report, a review or a failing test. The
floorplan holds 31,338 standard cells of 659,979 um2 (flops counted as
their scan twins) and 691,602 um2 of SRAMs: 51.78% of the first
outline's core of 1,650 um less its kept corner (releases 1.0 to 2.2,
die 2,410 um), and 69.95% of release 3.0's core of 1,420 um (die
2,180 um, within the locked limit of 5,000,000 um2).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the function checks, the unit benches, the flow through
placement with its checks, equivalence, the reset and scan shift checks
and the early sign-off, from an empty build folder on 4 threads. It took
23 minutes for release 2.0 on a machine shared with two other runs.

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
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks, clock trees against their targets, clock gate enables, and scan shift, reset and equivalence on the final netlist |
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
| `make unit`, `make equiv`, `make reset-check`, `make scan-shift` | the project's own checks |
| `make signoff` | the whole chain from the RTL, the project's own checks, the whole sign-off, the BIST window and the current check |
| `signoff run signoff/korcula.toml` | the whole sign-off on what is built |

## Documents

- [doc/specification.rst](doc/specification.rst): function, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, the ring's registers, resets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the plan review and its cover
- [doc/floorplan.png](doc/floorplan.png) and [doc/congestion.png](doc/congestion.png): release 3.0's floorplan and its congestion map at global route
- [doc/integration.rst](doc/integration.rst): notes for integration and mask assembly
- [runs/](runs/): the table of runs and a record of each run that decided something
