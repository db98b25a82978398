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
peak workload, 20% less than release 1.1, and release 2.1 built its clock
trees to written targets. Release 2.2 is release 2.1 with every core
supply pad strapped to the core ring, changed in the top metals alone.

![Routed layout](doc/layout.png)

*Routed layout of release 2.2 (run r35): pads with their IOVDD gaps, the
eight SRAMs, the kept south-west corner, the TopMetal grid with the new
straps across the north and south ring gaps, and the routing.*

![North-west corner](doc/straps.png)

*The north-west corner of release 2.2 (run r35, x 250 to 570 um, y 1,980
to 2,150 um): the VDD TopMetal2 straps (wide, pink) run from the outer
ring into the pad cells, the VSS TopMetal1 straps (blue) from the inner
ring to the pad cells' VSS rail between the VDD core stripes, and the
west VDD pad's strap joins the ring corner from the left.*

## Status

**Release 2.2** is commit 0b40322, which adds run records r35 and r36. It is
release 2.1 (commit 5eac42b) with 123 straps from the pad ring's core
rails to the core ring, added to release 2.1's routed and filled
database in TopMetal1, TopVia2 and TopMetal2 alone: a TopMetal2 VDD
strap of up to 30 um over every I/O cell of the north and south sides, a
TopMetal1 VSS strap on every VSS core stripe there, and a strap on the
west and east VDD pads' own ports, which the grid's straps miss. The
checkout rebuilds release 2.1 from its commit and checks that its DEF
equals that of release 2.1's runs (`make base-unchanged`), and the
sign-off's frozen check holds the netlist, placement, clock tree and
every layer up to TopVia1 to it. All twelve core supply pads now feed
the ring on their own cell, the worst static drop fell from 5.60 to
3.19 mV, and the worst element of the grid from 0.312 to 0.212 of its
current limit. A fresh clone of commit 663df2a (the same design and
flow as the release commit) built from an empty build folder with
`make signoff SIGNOFF_ARGS=--record` (run r35) ended with SIGNOFF PASS,
30 checks passed with frozen 18 of 18, then passed the BIST window and
the current check, with the one open target below.
`signoff run signoff/korcula.toml --release` on that build (run r36)
ended with SIGNOFF PASS at the release bars, 31 checks passed with the
lock, frozen 18 of 18 and the record check 21 of 21, and nothing open.
The first
layout of release 2.2 (runs r32 and r33, straps up to 40 um) also passed
the sign-off and its release bars, but the kit's whole DRC deck marked
22 of its straps with its slit rule for TopMetal2 wider than 30 um,
which the sign-off's deck does not hold, so the straps were narrowed.
The kit's whole DRC deck with its extra rules and antenna tables found
7,448 markers on the released GDS, every one inside the kit's own cells
as in release 2.1, and none outside (147 minutes). CI passes from a fresh clone with an empty HOME (633d370,
20 minutes). The runs are recorded in
[runs/r32_release_2_2.rst](runs/r32_release_2_2.rst), and release 2.1's
pad table, the before figures, in
[runs/r31_release_2_1_pads.rst](runs/r31_release_2_1_pads.rst).

The table gives each target against the figures of release 2.2, with
release 2.1's beside them. The last rows are release 2.2's own design
targets, at 1.25 times each window's power.

| Target | Limit | Release 2.1 (r28 to r31) | Release 2.2 (r35, r36) | State |
|---|---|---|---|---|
| Power, peak workload window | at most 56.4 mW | 51.8 mW | 51.8 mW | met |
| Power, BIST window | the same | 41.4 mW | 41.4 mW (`make power-bist`) | met |
| Engine cycles per symbol | at most 10 | 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +1.191 ns | +1.191 ns | met |
| Hold at fast, every mode | slack >= +0.05 ns | +0.060 ns | +0.060 ns | met |
| Clock gate enables at slow | slack >= 0 | +1.538 ns, +1.821 ns | the same (own check) | met |
| Static drop per rail | under 2% at 1.25 times the peak power, checked as 1.6% (19.2 mV) | VDD 0.467%, VSS 0.282% (workload); BIST 0.448%, 0.261% | VDD 0.265% (3.19 mV), VSS 0.170% (2.04 mV) (workload); BIST 0.285%, 0.189% | met |
| Decap | 60% of the open row area | 66.1% | 66.1% (own check) | met |
| Spare cells | 1.5% of instances, 200 um | 1.71%, farthest 153.3 um | the same (own check) | met |
| Starting utilization in the same core | | 51.78% | 51.78% (own check) | |
| Hand-off LEF and pad map | release 1.1's, byte for byte | equal | equal (`make handoff-unchanged`) | met |
| Antenna | 0 | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0; the kit's whole deck: 0 markers outside the kit's own cells | 0 (sign-off); the kit's whole deck: 0 markers outside the kit's own cells (`make kit-drc`; the first layout's 22 Slt.c.TM2 markers fixed) | met |
| LVS | 0 errors | pass | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,426 of 2,426 | 2,426 of 2,426 (own check); the sign-off's rtl check leaves 119 of 21,495 to random cycles | open in part |
| Bench, BIST and scan shift on the final netlist | pass | pass | every bench run on the RTL and the final netlist; scan shift through all four chains, 33,053 checks (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | met |
| Coverage | 90% of lines and branches | 98.7%, 97.1% | 98.7%, 97.1% | met |
| Cells | about 32,000 (limit 64,000) | 30,691 logic cells | 30,691 logic cells | met |
| Clock trees against their targets | release 2.1's | core 0.228 ns, sym 0.031, ring 0.104, sym offset -0.144, samples 83 ps, test domains 0.228 | the same (`make check-clock-tree`) | met |
| Hold buffers and port delay cells | at most 600 | 532 | 532, the same cells (`make hold-buffers` on the rebuilt release 2.1) | met |
| Clock network power, workload window | at most 7.1 mW | 5.87 mW | 5.87 mW (sign-off goal) | met |
| Frozen layout | netlist, placement, clock tree, every layer up to TopVia1 | | 18 of 18, 0 cells added, removed, resized or moved; VDD and VSS rerouted | met |
| Changed layers | at most three | | TopMetal1, TopVia2, TopMetal2 | met |
| Core supply pads strapped on their own cell | 12 of 12 | 2 of 12 | 12 of 12 (`make check-current-density`) | met |
| Each pad's current against its net's mean | at least 0.5 in each window | lowest 0.024 (workload), 0.021 (BIST) | lowest 0.456, `u_pad_vdd_west`, workload window; every other pad and window 0.535 or more | open |
| Largest pad current | at most release 2.1's in that window | 13.555 mA, 13.075 mA | 12.373 mA, 10.011 mA | met |
| Drop on each rail in each window | at most release 2.1's | as above | as above, lower on every rail | met |
| Current density of every VDD and VSS segment and via, straps included | ratio at most 1.0 at 1.25 times either window | 0.312 (Metal1 rail) | 0.212 (Metal1 rail); new straps at most 0.013 | met |

The drop fell by 43% on VDD and 40% on VSS in the workload window,
because the pads of the north and south sides, eight of twelve, now
feed the ring directly: release 2.1's `u_pad_vdd_north_1` carried 0.7 mA
and `u_pad_vss_south_1` 0.2 mA, and they now carry 9.6 and 7.8 mA. The
corner cells' rails, which carried up to 5.4 mA of core current between
the sides, now carry at most 1.3 mA. Timing is release 2.1's to the
picosecond after the sign-off extracted the final layout again.

### Releases 1.0 to 2.1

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
b9926e4) followed by `make signoff` in an empty build folder. Release
2.2's and release 1.1's checkouts rebuild release 2.1 and release 1.0
from their commits on the way.

Left open or unchecked:

- `u_pad_vdd_west` carries 0.456 of the VDD mean in the workload window,
  against the target of 0.5 (0.572 in the BIST window). Three attempts,
  each at a different cause, moved it by at most 0.005 (record r32,
  section 4): the pad stands beside the capture SRAMs, which draw little
  in that window, and shares the north-west corner with
  `u_pad_vdd_north_0`. The current check lists this one share open and
  fails if it is met or if another pad misses.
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
- Release 2.1's margins stay thin in two places: the core clock skew is
  0.228 ns against 0.25 ns, and hold at the fast corner +0.060 ns against
  +0.05 ns. The hold-buffer count is a reconstruction from the saved
  stage results (record r27, section 4).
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
  its rails, and leaves the I/O pads' own current out. IOVDD and IOVSS
  are counted per pad pair from the outputs' loads (record r26): twelve
  outputs on the east side switch on one edge of `sym_clk`, about 197 mA
  at the peak at the fast corner. The peak current slope and the ground
  bounce need a package model and are not analysed. The field-sync
  captures of the workload run are counted in the bench's model, since
  the bench may not probe the chip.
- The grid script itself does not draw the straps. They are the strap
  stage's until a fresh layout is next made.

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
| `make base` | release 2.1 rebuilt from its commit in `build/base`, which release 2.2 starts from |
| `make base-unchanged` | release 2.1's rebuilt DEF against that of its release runs |
| `make straps` | the strap stage on release 2.1's routed database, with its report |
| `make gds` | the whole layout, with the straps, merged and filled, with seal ring |
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks, clock trees against their targets, clock gate enables, and scan shift, reset and equivalence on the final netlist |
| `make hold-buffers` | hold buffers and port delay cells per stage, cause, mode and clock pair |
| `make check-current-density` | every VDD and VSS segment and via against the kit's current limits in both power windows, each pad's current and straps, and release 2.2's targets, after `make power-bist` |
| `make kit-drc` | the kit's whole DRC deck on the final GDS (over two hours), with its markers counted by kit cell |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the pad and spare-cell maps |
| `make handoff-unchanged` | the LEF and pad map against release 1.1's, byte for byte |
| `make power-bist` | power, drop and goals in the BIST window, beside the sign-off's workload window |
| `make power-breakdown` | both windows' power by class and register group |
| `make build/flow/korcula/8_groute.congestion.png` | the global-route congestion map |
| `make unit`, `make equiv`, `make reset-check`, `make scan-shift` | the project's own checks |
| `make signoff` | the whole chain from the RTL, the project's own checks, the whole sign-off, the BIST window and the current check |
| `signoff run signoff/korcula.toml` | the whole sign-off on what is built |

## Documents

- [doc/specification.rst](doc/specification.rst): function, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, the ring's registers, resets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the plan review and its cover
- [doc/integration.rst](doc/integration.rst): notes for integration and mask assembly
- [runs/](runs/): the table of runs and a record of each run that decided something
