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
peak workload, 20% less than release 1.1. Release 2.1 is the same chip
with its clock trees built to written targets and its supply grid
checked for current density.

![Routed layout](doc/layout.png)

*Routed layout of release 2.1 (run r28): pads with their IOVDD gaps, the
eight SRAMs, the kept south-west corner, the TopMetal grid and the
routing.*

## Status

**Release 2.1** is commit 5eac42b. It is release
2.0's RTL, function, ports, package, die, core, pad ring and pad map,
laid out anew from the clock tree stage on, with every mask new. Its
clock trees are built to the targets in
[flow/korcula_clock_targets.tcl](flow/korcula_clock_targets.tcl) and
meet every one of them: the core clock reaches its registers within
0.228 ns at the slow corner, the `sym_clk` registers lie 0.144 ns ahead
of the core registers instead of 1.1 ns after them, and the sample
registers of both edges lie within 83 ps. Each SRAM's clock is planned
0.45 ns ahead of the core registers, so that the SRAMs' own hold time is
met by the clock rather than by delay cells, and the hold repair keeps
one margin from the tree stage on: 532 hold buffers and port delay cells
in place of 1,963. The supply grid stays within the kit's current
limits at 1.25 times both power windows (worst ratio 0.312, a Metal1
rail). A fresh clone of commit c6a90ca (the same design and flow as the
release commit) built from an empty build folder with `make signoff
SIGNOFF_ARGS=--record` (run r28) passed the project's checks and ended
with SIGNOFF PASS, 29 checks passed and none pending;
`signoff run signoff/korcula.toml --release` on that build (run r29)
ended with SIGNOFF PASS at the release bars, 30 checks passed with the
record check 21 of 21 and nothing open. A fresh clone of the release
commit itself, 5eac42b, built from empty with `make signoff` (run r30),
ended with SIGNOFF PASS, 30 checks passed with the record check 21 of 21,
and its layout equals r28's. The kit's whole DRC deck with
its extra rules and antenna tables, which the release bars leave out at
this size, found 7,448 markers on release 2.1's GDS, every one inside
the kit's own cells and none outside (157 minutes), as on release 2.0. CI passes from a fresh clone with an empty
HOME. Runs r28 to r30 are recorded in
[runs/r28_release_2_1.rst](runs/r28_release_2_1.rst), and release 2.0's
clock network, current density and hold repair, the before tables, in
records [r25](runs/r25_release_2_0_clocks.rst),
[r26](runs/r26_current_density.rst) and
[r27](runs/r27_release_2_0_hold.rst).

The table gives each target against the figures of release 2.1, with
release 2.0's beside them. The rows from the core clock skew down are
release 2.1's own design targets.

| Target | Limit | Release 2.0 (r20 to r22) | Release 2.1 (r28, r29) | State |
|---|---|---|---|---|
| Power, peak workload window | at most 56.4 mW, and at most 0.5 mW above release 2.0 | 53.2 mW | 51.8 mW | met |
| Power, BIST window | the same | 42.2 mW | 41.4 mW (`make power-bist`) | met |
| Engine cycles per symbol | at most 10 | 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +0.930 ns | +1.191 ns | met |
| Hold at fast, every mode | slack >= +0.05 ns from release 2.1 | +0.083 ns | +0.060 ns | met |
| Clock gate enables at slow | slack >= 0 | +1.438 ns (130 tap-word gates), +1.498 ns (90 others) | +1.538 ns, +1.821 ns (own check) | met |
| Static drop per rail | under 2% at 1.25 times the peak power, checked as 1.6% (19.2 mV) at that power | VDD 0.47%, VSS 0.29% (workload); BIST 0.48%, 0.27% | VDD 0.47% (5.60 mV), VSS 0.28% (3.38 mV) (workload); BIST VDD 0.45%, VSS 0.26% | met |
| Decap | 60% of the open row area | 66.2% | 66.1% (own check) | met |
| Spare cells | 1.5% of instances, 200 um | 1.62% (704 in 64 groups), farthest 148.5 um | 1.71% (704 in 64 groups), farthest 153.3 um (own check) | met |
| Starting utilization in the same core | | 51.78% | 51.78% (own check) | |
| Hand-off LEF and pad map | release 1.1's, byte for byte | equal | equal (`make handoff-unchanged`) | met |
| Antenna | 0 | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0; the kit's whole deck: 0 markers outside the kit's own cells | 0 (sign-off); the kit's whole deck with its extra rules and antenna tables: 0 markers outside the kit's own cells (`make kit-drc`) | met |
| LVS | 0 errors | pass | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,426 of 2,426 | 2,426 of 2,426 (own equivalence check); the sign-off's rtl check leaves 119 of 21,495 to random cycles | open in part |
| Bench, BIST and scan shift on the final netlist | pass | pass | every bench run, BIST included, on the RTL and the final netlist (bench and gatesim checks); scan shift through all four chains, 33,053 checks (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | met |
| Coverage | 90% of lines and branches | 98.7%, 97.1% | 98.7%, 97.1% | met |
| Cells | about 32,000 (limit 64,000) | 30,691 logic cells | 30,691 logic cells | met |
| Core clock skew, slow, routed, no derates | at most 0.25 ns | 0.300 ns | 0.228 ns, SRAM pins at their planned 0.45 ns (own check) | met |
| `sym_clk` and `ring_clk` skew | at most 0.25 ns each | 0.053, 0.138 ns | 0.031, 0.104 ns (own check) | met |
| `sym_clk` registers against the core registers' mean | within 0.30 ns | +1.107 ns | -0.144 ns (own check) | met |
| Sample registers, both edges | at most 100 ps at slow (limit 150 ps) | 138 ps | 83 ps at slow, 52 ps at fast (own check) | met |
| Test-mode domains' mean insertion | within 0.30 ns | 0.221 ns | 0.228 ns, capture and shift (own check) | met |
| Hold buffers and port delay cells | at most 600: ports 100, skew 300, padding 200 | 1,963: 150, 1,160, 653 | 532: 65, 280, 187 (`make hold-buffers`) | met |
| Clock network power, workload window | at most 7.1 mW | 7.09 mW (3,245 buffers and inverters) | 5.87 mW (2,886) | met |
| Current density of every VDD and VSS segment and via | ratio at most 1.0 at 1.25 times either window | 0.332 (Metal1 rail) | 0.312 (Metal1 rail), every layer (`make check-current-density`) | met |

The power fell by 1.4 mW in the workload's window and 0.9 mW in the BIST
window, most of it in the clock network, whose free-running trunks lost
373 of their 821 buffers. Setup gained 0.26 ns with the shorter insertion.
Hold at the fast corner is +0.060 ns, at an SRAM data input in the
capture mode, where release 2.0 padded every end to about +0.08 ns.

![Global-route congestion](doc/congestion.png)

*Global-route congestion of release 2.1's placed stage (run r28), routed
again by the open tool's router with the flow's adjustments; green is
little use and red is near capacity, macros show as blocked. The lanes at
the centre use the most, over the same area as in release 1.1, and no
routing cell is over capacity.*

### Releases 1.0 to 2.0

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
off from its own commit: `git checkout 772fdac` (or b9926e4) followed by
`make signoff` in an empty build folder, and release 2.0 the same way
from 48cbc57. Release 1.1's checkout rebuilds release 1.0 from its
commit on the way.

Left open or unchecked:

- The sign-off's rtl check leaves 119 compare points (the feedforward
  lanes' delta, rounding and product registers and the engine's first
  adder group) to 64 random runs of 20,000 cycles, since its SAT sweep
  cannot decide radix-4 products against its own mapping. The project's
  equivalence check proves all of them on the final netlist.
- Three mutants survive the testbench, listed in `tb/pending`: the bank
  controller's count without its reset, bank 2's set address with one
  bit inverted, and feedback lane 0's tap words keeping their update in a
  clear. The unit benches `bank_ctrl_tb` and `tap_file_tb` kill the last
  two. The testbench is release 1.1's and was not changed.
- The 64 spare flops stay on leaf nets of the core clock, so that a metal
  change can use them, and draw 0.84 mW without ever changing.
- Eight of the twelve core supply pads, on the north and south sides,
  have no strap to the core ring, and their current reaches the ring
  along the pad ring's rails. It stays within every current limit
  (record r26), so the grid was not changed.
- Release 2.1's margins are thin in two places: the core clock skew is
  0.228 ns against 0.25 ns, and hold at the fast corner +0.060 ns against
  +0.05 ns. The hold-buffer count is a reconstruction from the saved
  stage results (record r27, section 4), and the current check is run
  apart from `make signoff`, after `make power-bist`.
- The testbench cannot see a hold taken late on a write within the
  control-field rule's window, which the specification allows. A host
  that still writes bit 7 as 1 is noticed only by the runs that count
  moving taps. A write that sets the hold and changes the step size at
  once is not tested.
- The SRAMs, pads and bond pads are black boxes to the sign-off's DRC
  and LVS. Inside the kit's own cells the kit's whole deck marks the
  SRAMs' Metal1 pins off the 5 nm grid and recommended pad rules of the
  pad cells and bond pads.
- The I/O pads' own current is left out of the static drop. IOVDD and
  IOVSS are counted per pad pair from the outputs' loads (record r26):
  twelve outputs on the east side switch on one edge of `sym_clk`, about
  197 mA at the peak at the fast corner. The peak current slope and the
  ground bounce need a package model and are not analysed. The
  field-sync captures of the workload run are counted in the bench's
  model, since the bench may not probe the chip.

Run records are in [runs/](runs/).

## RTL freeze

The RTL was frozen as of commit 55f4cef. The freeze was lifted for the
adaptation hold of release 1.1 (commit 47b6171) and for release 2.0's
power recovery (commits 675caf2 and 1a5a439), whose reason is release
1.1's sign-off power report, and holds again from there. Later RTL
changes need a reason from a report, a review or a failing test. Release
2.0's floorplan holds 31,338 standard cells of 659,979 um2 (flops counted
as their scan twins) and 691,602 um2 of SRAMs, 51.78% of release 1.1's
core of 1,650 um less its kept corner, in the die of 2,410 um that the
locked limits bound.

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
| `make gds` | the whole layout, finished, merged and filled, with seal ring |
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks, clock trees against their targets, clock gate enables, and scan shift, reset and equivalence on the final netlist |
| `make hold-buffers` | hold buffers and port delay cells per stage, cause, mode and clock pair |
| `make check-current-density` | every VDD and VSS segment and via against the kit's current limits in both power windows, after `make power-bist` |
| `make kit-drc` | the kit's whole DRC deck on the final GDS (over two hours), with its markers counted by kit cell |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the pad and spare-cell maps |
| `make handoff-unchanged` | the LEF and pad map against release 1.1's, byte for byte |
| `make power-bist` | power, drop and goals in the BIST window, beside the sign-off's workload window |
| `make power-breakdown` | both windows' power by class and register group |
| `make build/flow/korcula/8_groute.congestion.png` | the global-route congestion map |
| `make unit`, `make equiv`, `make reset-check`, `make scan-shift` | the project's own checks |
| `make signoff` | the whole chain from the RTL, the project's own checks and the whole sign-off |
| `signoff run signoff/korcula.toml` | the whole sign-off on what is built |

## Documents

- [doc/specification.rst](doc/specification.rst): function, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, the ring's registers, resets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the plan review and its cover
- [doc/integration.rst](doc/integration.rst): notes for integration and mask assembly
- [runs/](runs/): the table of runs and a record of each run that decided something
