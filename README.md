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
peak workload, 20% less than release 1.1.

![Routed layout](doc/layout.png)

*Routed layout of release 2.0 (run r20): pads with their IOVDD gaps, the
eight SRAMs, the kept south-west corner, the TopMetal grid and the
routing.*

## Status

**Release 2.0** is commit 48cbc57. It is release 1.1 at lower power:
the same function, ports, package, die, pad ring and pad map, from
changed RTL and a fresh layout with every mask new. Each lane's taps are
a register file with a clock gate per word, clocked only in the word's
update, load or clear cycle, and the larger register groups that clocked
while their data held now clock only in their working cycles. A fresh
clone of the release commit, built from an empty build folder with
`make signoff` (run r21), passed the project's checks and ended with
SIGNOFF PASS, 30 checks passed with the record and lock checks and none
pending; `signoff run signoff/korcula.toml --release` on that build (run
r22) ended with SIGNOFF PASS at the release bars and nothing open. CI
passes from a fresh clone with an empty HOME. Run r20, a build of commit
05c6af4 from an empty folder with `--record`, set the figures in
runs/signoff.csv, and r21's layout equals r20's. The kit's whole DRC deck found nothing outside the kit's own cells on
release 2.0's GDS. On another machine, with sign-off version 1.6d, a
fresh clone of the release's files built from empty (run r23) and its
`--release` run (r24) again ended with SIGNOFF PASS and r20's figures. The
changes, their power and the release runs are recorded in
[runs/r20_release_2_0.rst](runs/r20_release_2_0.rst). Release 1.1's
power by class and register group, and release 2.0's beside it, are in
[runs/r19_power_breakdown.rst](runs/r19_power_breakdown.rst).

The table gives each target against the figures of release 2.0, with
release 1.1's beside them where they moved.

| Target | Limit | Release 1.1 (r16 to r18) | Release 2.0 (r20 to r22) | State |
|---|---|---|---|---|
| Power, peak workload window | at most 56.4 mW | 66.3 mW | 53.2 mW | met |
| Power, BIST window | at most 56.4 mW | 71.2 mW | 42.2 mW (`make power-bist`) | met |
| Engine cycles per symbol | at most 10 | 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +0.969 ns | +0.930 ns | met |
| Hold at fast, every mode | slack >= 0 | +0.072 ns | +0.083 ns | met |
| Clock gate enables at slow | slack >= 0 | | +1.438 ns (130 tap-word gates), +1.498 ns (90 others) (own check) | met |
| Static drop per rail | under 2% at 1.25 times the peak power, checked as 1.6% (19.2 mV) at that power | VDD 0.70%, VSS 0.41% at 71.2 mW (BIST) | VDD 0.47% (5.62 mV), VSS 0.29% (3.53 mV) at 53.2 mW (workload, the higher window); BIST VDD 0.48%, VSS 0.27% | met |
| Sample register clock spread | at most 150 ps at slow | 89 ps | 145 ps at slow, 92 ps at fast (own check) | met |
| Decap | 60% of the open row area | 66.0% | 66.2% (own check) | met |
| Spare cells | 1.5% of instances, 200 um | 1.69% free | 1.62% (704 in 64 groups), farthest 148.5 um (own check) | met |
| Starting utilization in the same core | | 51.62% | 51.78% (own check) | |
| Hand-off LEF and pad map | release 1.1's, byte for byte | | equal (`make handoff-unchanged`) | met |
| Antenna | 0 | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0 | 0 (sign-off); the kit's whole deck with its extra rules and antenna tables: 0 markers outside the kit's own cells | met |
| LVS | 0 errors | pass | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,006 of 2,006 | 2,426 of 2,426 (own equivalence check); the sign-off's rtl check leaves 121 of 21,495 to random cycles | open in part |
| Bench, BIST and scan shift on the final netlist | pass | pass | every bench run, BIST included, on the RTL and the final netlist (bench and gatesim checks); scan shift through all four chains, 33,053 checks (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 29, 20 | 28, 19 | met |
| Coverage | 90% of lines and branches | 98.4%, 96.7% | 98.7%, 97.1% | met |
| Cells | about 32,000 (limit 64,000) | 30,253 logic cells | 30,691 logic cells | met |

The power fell by 13.1 mW in the workload's window and 29.0 mW in the
BIST window. The lanes' taps drew 19.5 mW in the workload as rotating
rings and draw 7.1 mW as words written once per symbol, and in BIST the
datapath's clocks stop after one clear. The pads (11.1 mW, mostly the
forwarded `sym_clk`), the SRAMs and the free-running clock trunks are
unchanged.

![Global-route congestion](doc/congestion.png)

*Global-route congestion of release 2.0's placed stage (run r20), routed
again by the open tool's router with the flow's adjustments; green is
little use and red is near capacity, macros show as blocked. The lanes at
the centre use the most, over the same area as in release 1.1, and no
routing cell is over capacity.*

### Releases 1.0 and 1.1

**Release 1.1** is commit 772fdac (runs r16 to r18). It adds the
adaptation hold, frame bit 7 of the ring (Korcula-DFE interface, section
2.3), to release 1.0 as a metal-only change of five masks, Metal1 to
Metal3 with Via1 and Via2, on release 1.0's spare cells
([runs/r16_release_1_1_masks.rst](runs/r16_release_1_1_masks.rst)).
**Release 1.0** is commit b9926e4 (runs r10 to r12,
[runs/r10_release.rst](runs/r10_release.rst)). Each is built and signed
off from its own commit: `git checkout 772fdac` (or b9926e4) followed by
`make signoff` in an empty build folder. Release 1.1's checkout rebuilds
release 1.0 from its commit on the way.

Left open or unchecked:

- The sign-off's rtl check leaves 121 compare points (the feedforward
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
  change can use them, and draw 1.03 mW without ever changing.
- The sample clocks' spread at slow is 145 ps, 5 ps inside its limit.
- The testbench cannot see a hold taken late on a write within the
  control-field rule's window, which the specification allows. A host
  that still writes bit 7 as 1 is noticed only by the runs that count
  moving taps. A write that sets the hold and changes the step size at
  once is not tested.
- The SRAMs, pads and bond pads are black boxes to the sign-off's DRC
  and LVS. Inside the kit's own cells the kit's whole deck marks the
  SRAMs' Metal1 pins off the 5 nm grid and recommended pad rules of the
  pad cells and bond pads.
- The I/O pads' own current is left out of the static drop, and IOVDD
  and IOVSS are not analysed. The field-sync captures of the workload
  run are counted in the bench's model, since the bench may not probe
  the chip.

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
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks, clock gate enables, and scan shift, reset and equivalence on the final netlist |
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
