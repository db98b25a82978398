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
clock configures the chip and starts memory BIST.

![Routed layout](doc/layout.png)

*Routed layout of run r10 (commit 215b4f8): pads with their IOVDD gaps,
the eight SRAMs, the kept south-west corner, the TopMetal grid and the
routing.*

## Status

**Release 1.0** is commit b9926e4. A fresh clone of it, built from an
empty build folder with `make signoff` (run r11), passed the project's
checks and ended with SIGNOFF PASS, 30 checks passed with the record
check and none pending; `signoff run signoff/korcula.toml --release` on
that build (run r12) ended with SIGNOFF PASS, 30 checks passed. Run r10
(commit 215b4f8), a clean build of the same layout with `--record`, set
the figures in runs/signoff.csv, and r11's layout equals r10's. The
release, its items and the attempts behind them are recorded in
[runs/r10_release.rst](runs/r10_release.rst). The table gives each
target against the figures of these runs, which are the same in r10,
r11 and r12.

| Target | Limit | Measured (r10 to r12) | State |
|---|---|---|---|
| Engine cycles per symbol | at most 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +0.969 ns | met |
| Hold at fast, every mode | slack >= 0 | +0.088 ns | met |
| Static drop per rail | under 2% at 1.25 times the peak workload's power, checked as 1.6% (19.2 mV) at that power | VDD 0.55% (6.62 mV), VSS 0.35% (4.17 mV) at 62.5 mW, bench run test=workload (all four antennas, a swap at each of 11 boundaries, 3 field-sync captures, 130 of 130 taps adapting) | met |
| Sample register clock spread | at most 150 ps at slow | 89 ps at slow, 40 ps at fast (own check) | met |
| Decap | 60% of the open row area | 66.0% (own check) | met |
| Spare cells | 1.5% of instances, 200 um | 1.73%, farthest 149 um (own check) | met |
| Antenna | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0 (sign-off); the kit's whole deck with its extra rules and antenna tables: 0 markers outside the kit's own cells on the released GDS | met |
| LVS | 0 errors | pass | met |
| Equivalence of the final netlist to the RTL | every compare point proved | 2,006 of 2,006 (own equivalence check); the sign-off's rtl check proves 21,340 of 21,459 and leaves 119 to random cycles | open in part |
| BIST and scan shift on the final netlist | pass | every bench run, BIST and the planted faults included, passes on the final netlist (gatesim check); scan shift through all four chains passes (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 29, 20 | met |
| Coverage | 90% of lines and branches | 98.4%, 96.7% | met |
| Cells | about 32,000 (limit 64,000) | 30,262 logic cells, FB_LANES 10 | met |

The hand-off holds each corner's SPEF at the RC corner that sign-off
times it at (309.8, 276.6 and 243.4 pF at slow, typical and fast) and
each corner's Liberty written from its own SPEF; doc/integration.rst
lists every view with its corner, RC corner and mode.

Left open or unchecked:

- The sign-off's rtl check leaves 119 of 21,459 compare points (the
  feedforward lanes' delta, rounding and product registers and the
  engine's first adder group) to 64 random runs of 20,000 cycles, since
  its SAT sweep cannot decide radix-4 products against its own mapping.
  Synthesis settings and RTL forms tried on test miters did not change
  that. The project's equivalence check proves all of them on the final
  netlist.
- Inside the kit's own cells the whole deck marks the SRAMs' Metal1 pins
  off the 5 nm grid (6,144) and recommended pad rules of the pad cells
  and bond pads (Pad.fR 724, Pad.kR 576, Pad.d1R 4).
- The SRAMs, pads and bond pads are black boxes to the sign-off's DRC
  and LVS.
- The I/O pads' own current is left out of the static drop, and IOVDD
  and IOVSS are not analysed. The workload's power is the average over
  the whole run, power-on included, and its field-sync captures are
  counted in the bench's model, since the bench may not probe the chip.
- One mutant, the lost reset of the bank controller's count, survives
  because every use of that count waits for the start of a transfer,
  which clears it.

Run records are in [runs/](runs/).

## RTL freeze

The RTL is frozen as of commit 55f4cef; it last changed in commit ac3d41e.
Later RTL changes need a reason from a report, a review or a failing test.
At freeze the floorplan holds 31,276 standard cells of 655,719 um2 (flops
counted as their scan twins) and 691,602 um2 of SRAMs. At 52% starting
utilization over the core less its kept corner, this gives a core of
1,643 um and a die of 2,403 um. The core is built at 1,650 um, rounded up
to 10 um (51.6% at the start), so the die is 2,410 um square, and the
locked limits bound the die area at that size.

## Using the repository

The test command, which CI runs, is

    make ci

It takes about 9 minutes on 4 threads from an empty build folder.

The sign-off command `signoff` is the project's sign-off and is needed to
run it; only SIGNOFF PASS signs the chip off. The tools that the flow uses,
their versions and which one runs each step are in [tools/README.rst](tools/README.rst).

| Target | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place` | floorplan, scan flops, power grid and placement |
| `make flow-ci` | the flow through placement with its checks |
| `make early` | the early sign-off run on the placed layout |
| `make gds` | the routed, filled GDS with seal ring |
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks, and scan shift and equivalence on the final netlist |
| `make kit-drc` | the kit's whole DRC deck on the final GDS (over two hours), with its markers counted by kit cell |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the pad and spare-cell maps |
| `make unit`, `make equiv`, `make reset-check`, `make scan-shift` | the project's own checks |
| `make signoff` | the whole chain from the RTL, the project's own checks and the whole sign-off |
| `signoff run signoff/korcula.toml` | the whole sign-off on what is built |

## Documents

- [doc/specification.rst](doc/specification.rst): function, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, the ring's registers, resets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): the plan review and its cover
- [doc/integration.rst](doc/integration.rst): notes for integration and mask assembly
- [runs/](runs/): the table of runs and a record of each run that decided something
