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

*Routed layout of runs r07 and r09 (commits 55f4cef and ebaeba0): pads with
their IOVDD gaps, the eight SRAMs, the kept south-west corner, the TopMetal
grid and the routing.*

## Status

The chip is **signed off**. The whole sign-off run r07 (commit 55f4cef),
built from an empty build folder with `make signoff`, ended with SIGNOFF
PASS, 29 checks passed and none pending, and its figures are recorded in
runs/signoff.csv; that build also passed at the release bars (commit
7d30620). The kit's extra DRC rules, run on that GDS outside the sign-off
command, then found the metal fill bars narrower than the 1 um minimum
fill width. Run r09 (commit ebaeba0) widened them, rebuilt the GDS and
passed the whole sign-off again, 30 checks with the record check, whose
figures were unchanged. The table gives each target against the measured
figures of these runs.

| Target | Limit | Measured (r07, r09) | State |
|---|---|---|---|
| Engine cycles per symbol | at most 10 | 10 | met |
| Pin-to-pin latency | at most 24 core cycles | 22 | met |
| Setup at slow, every mode, 5% OCV | slack >= 0 | +0.856 ns | met |
| Hold at fast, every mode | slack >= 0 | +0.096 ns | met |
| Static IR drop per rail | 1.6% at the peak workload | 0.56% (62.5 mW) | met |
| Decap | 60% of the open row area | 66.1% (own check) | met |
| Spare cells | 1.5% of instances, 200 um | 1.73%, farthest 153 um (own check) | met |
| Antenna | 0 | 0 | met |
| DRC on the GDS with fill | 0 | 0 (r09); the extra rules, run apart on r07's GDS, marked only the fill bars, since widened, and the kit's own cells | met |
| LVS | 0 errors | pass | met |
| BIST and scan shift on the final netlist | pass | every bench run, BIST and the planted faults included, passes on the final netlist (gatesim check); scan shift through all four chains passes (own check) | met |
| Mutants | 26 of 30, 14 of 20 | 29, 20 | met |
| Coverage | 90% of lines and branches | 98.4%, 96.7% | met |
| Cells | about 32,000 (limit 64,000) | 30,262 logic cells, FB_LANES 10 | met |

Left open or unchecked: the kit's extra DRC rules, which the sign-off
command leaves out at this size, were not run again on r09's GDS (they take
over two hours); inside the kit's own cells they mark the SRAMs' Metal1
pins off the 5 nm grid and recommended rules of the bond pads. The SRAMs,
pads and bond pads are black boxes to DRC and LVS. The I/O pads' own
current is left out of the IR drop. The RTL check proves 21,338 of 21,459
compare points and holds the other 121 (delta registers of the feedforward
lanes) over 20,000 random cycles. One mutant, the lost reset of the bank
controller's count, survives because every use of that count waits for
the start of a transfer, which clears it. Run records are in
[runs/](runs/).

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
| `make layout-checks` | decap, spare cells, starting utilization, port-register clocks and scan shift on the final netlist |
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
