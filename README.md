# Burgee-SRM

Burgee-SRM is a 4xSTM-1 adaptive radio mapper for SDH-over-microwave
backhaul. It takes an STM-4 telecom add bus (8 bits at 77.76 MHz) carrying
twelve AU-3 containers, interprets their pointers, and maps the VC-3s into
125 us radio frames of 16-bit words for a modem at 50 MHz. At every frame
boundary the modem's 3-bit profile sets how many containers the radio
carries, and the lowest-priority ones are dropped without a hit to the
rest. The receive direction demaps the radio frames and rebuilds an STM-4
drop bus with new AU-3 pointers. The chip is one flat level, `srm_chip`,
in IHP SG13G2 at a 120 MHz core clock, with 84 pads and ten SRAMs. It is
built with `CONTAINERS = 9` (runs/containers.rst gives the reason).

![Routed srm_chip: pad ring, SRAM rows north and south, routed core between them](doc/images/srm_chip_routed.png)

## Status

The chip is **not signed off**. `make signoff` on a clean checkout of
commit 9449b7a (run 6, runs/first_full_pass.rst) built the sealed and
filled GDS and ran the sign-off command whole, in the `func`, `shift` and
`mbist` modes at the slow, typical and fast corners with extracted
parasitics. Its verdict was SIGNOFF OPEN: 27 checks passed, including
DRC (extra rules too), LVS, slack, crossings, gate-level simulation and
IR drop, and two stand open in signoff/pending. Every own check and its
test on a bad input passed. The figures below come from run 6 unless the
table names another run. Run 5, at 11a846f, gave the same verdict but
missed the `core_clk` skew, which the clock-stage change of run 6 mended.

The RTL is frozen from commit 11a846f (doc/plan.rst, section 10). A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.454 ns (sign-off command, extracted, 5% OCV) | 6 |
| Hold at the fast corner, every mode | slack >= 0 | +0.060 ns (sign-off command) | 6 |
| core_clk insertion from its pad | <= 3.5 ns | 2.988 ns | 6, clock script |
| core_clk skew | <= 0.6 ns | 0.427 ns (run 5: 0.726 ns, missed) | 6, clock script |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.861 to 0.973 ns | 6, clock script |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules), 21 LVS items pass | 6 |
| Router markers, antenna violations | 0 | 0, 0 | 6 |
| Slew, capacitance, fanout | within limits | **spi_miso pad at 10.35 pF of its 10 pF tables**; rest met | 6, pending |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 6 |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (440.64 over 9) | 6, bench `+test=workload` |
| Containers carried | 9 to 12 | 9 (built with 9) | runs/containers.rst |
| Instances | about 31,000 | 38,380 synthesized cells with buffers, 46,516 placed after the tree and repair | 6 |
| Utilization | at most the placement density, 62% | 55.8% | 6 |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.351%, VSS 1.311% at 1.25 x 43.94 mW; sign-off 0.52% at 1.0 x (limit 1.6%) | 6 |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | 20.2% worst (Metal1 rail) | 6 |
| Clock trunk mean current | <= 50% of LEF DC limit | 10.5% worst (core_clk) | 6 |
| Scan | 16 chains, balanced, flushed | 16 chains of 471 to 474 flops shift 0011 whole | 6, scan shift simulation |
| No unknown control output after reset | none | 1,255 RTL registers and 7,565 netlist flops known from 100 ns | 6, four-state |
| Mutants caught | 85% of 30, 70% of 20 in control | **25 of 30 (83%), missed**; 15 of 20 in control | 6, pending |
| Line and branch coverage | >= 90% | 98.6% lines, 96.9% branches | 6 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants, electrical) | 6 |

Two items stay open in signoff/pending. Every tri-state pad of the kit
has delay tables that end at 10 pF, and `spi_miso` sees the 10 pF board
load plus the pad's own 0.35 pF. Five of the 30 mutants survive: one
changes a container that the 9-container build leaves unused, two change
nothing at the pins, and two are reached only with modem pauses far
beyond the specified pace. The power figures rest on the workload's
activity, simulated without cell delays, so glitch power is left out.
SRAM figures rest on the kit's Liberty views.

## Using it

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, KLayout, Verilator, the IHP SG13G2 kit and the
synthesis, layout, simulation and equivalence tools named in tools/
(tools/README.rst lists their versions and which one runs each step).

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the layout flow through placement with its checks and the equivalence proof, and `signoff run --early` on the placed layout |
| `make signoff` | The whole layout, the sign-off command in every mode and corner, then the own checks below and their tests on bad inputs; summary in build/signoff/summary.rpt (about two hours) |
| `make sim` | Every bench run on the RTL |
| `make cases` | Case files in tests/cases from the reference model in model/ |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, and through the sealed GDS, in build/flow |
| `make clock-report` | core_clk insertion and skew, and the modem transmit branch |
| `make power`, `make ir`, `make em`, `make trunks` | Power at the workload's activity, static IR drop, current density and clock trunk current at 1.25 times peak |
| `make scan-sim`, `make four-state`, `make four-state-netlist` | Scan shift through every chain, four-state reset simulation of the RTL and the netlist |
| `make utilization` | Floorplan, scan and layer targets on the final layout |
| `make picture-final` | The layout picture above, from the routed layout |
| `make handoff` | The die's hand-off views in build/handoff (GDS, LEF abstract, netlist, SPEF, Liberty at each corner), each checked against the routed die's ports |

`build/` is made afresh by every command and never committed.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking, sizes, budgets
  and change control.
- doc/interface.rst: the specification of every pin, frame format, rule
  and register.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/runs.rst: the table of layout runs, with a record of each;
  runs/signoff.csv holds run 6's main sign-off figures.
- signoff/pending: what is not met yet, with its figure.
