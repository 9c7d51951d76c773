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
commit 3dc923d (run 8, runs/handoff_and_bench.rst) built the sealed and
filled GDS and ran the sign-off command whole, in the `func`, `shift` and
`mbist` modes at the slow, typical and fast corners with extracted
parasitics. Its verdict was SIGNOFF OPEN: 27 checks passed, including
DRC (extra rules too), LVS, slack, crossings, gate-level simulation and
IR drop, and two stand open in signoff/pending. Every own check, the
hand-off views among them, and its test on a bad input passed. The
figures below come from run 8 unless the table names another run. The
layout is that of run 6 (9449b7a), which runs 7 and 8 rebuilt exactly.
Commit 3494095 adds directed restart cases to the bench's pointer run;
a CI dry run of it gave the same coverage and mutant figures.

The RTL is frozen from commit 11a846f (doc/plan.rst, section 10). A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.454 ns (sign-off command, extracted, 5% OCV) | 8 |
| Hold at the fast corner, every mode | slack >= 0 | +0.060 ns (sign-off command) | 8 |
| core_clk insertion from its pad | <= 3.5 ns | 2.988 ns | 8, clock script |
| core_clk skew | <= 0.6 ns | 0.427 ns (run 5: 0.726 ns, missed) | 8, clock script |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.861 to 0.973 ns | 8, clock script |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules), 21 LVS items pass | 8 |
| Router markers, antenna violations | 0 | 0, 0 | 8 |
| Slew, capacitance, fanout | within limits | **spi_miso pad at 10.35 pF of its 10 pF tables**; rest met | 8, pending |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 8 |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (440.64 over 9) | 8, bench `+test=workload` |
| Containers carried | 9 to 12 | 9 (built with 9) | runs/containers.rst |
| Instances | about 31,000 | 38,380 synthesized cells with buffers, 46,516 placed after the tree and repair | 8 |
| Utilization | at most the placement density, 62% | 55.8% | 8 |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.350%, VSS 1.329% at 1.25 x 43.92 mW; sign-off 0.52% at 1.0 x (limit 1.6%) | 8 |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | 20.2% worst (Metal1 rail) | 8 |
| Clock trunk mean current | <= 50% of LEF DC limit | 10.5% worst (core_clk) | 8 |
| Scan | 16 chains, balanced, flushed | 16 chains of 471 to 474 flops shift 0011 whole | 8, scan shift simulation |
| No unknown control output after reset | none | 1,255 RTL registers and 7,565 netlist flops known from 100 ns | 8, four-state |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%); 16 of 20 in control | bench of 5a6e640 |
| Line and branch coverage | >= 90% | 98.6% lines, 96.9% branches | bench of 5a6e640 |
| Bench runs together | under 40 s | 15.65 ms simulated in four runs; the sign-off command counted 29.7 s on a quiet machine and **42 s on a loaded one** | runs/bench_gaps.rst |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty per corner | 7 of 7 agree with the die's 68 signal ports and size | 8, handoff |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants, electrical) | 8 |

Run 8 left two items open in signoff/pending. The `spi_miso` load row
was dropped after it, when the port constraints gave `spi_miso` its 8 pF
board load (design review, R14), and the modem pause in the workload run
brings the mutants to 26 of 30, so the pending list is now empty. Four of the 30 mutants survive: one changes a container
that the 9-container build leaves unused, two change nothing at the
pins, and one, a receive-store prefetch stall, is absorbed by the
pointer generator. The power figures rest on the workload's
activity, simulated without cell delays, so glitch power is left out.
The bench's four runs take 30 s together by the sign-off command's
count on a quiet machine and 42 s with the machine loaded, since the
command runs them side by side. The
design review lists one gap in the bench that is still open: a mapper
branch that no run within the specified clock tolerances reaches.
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
| `make handoff` | The die's hand-off views in build/handoff (GDS, LEF abstract, netlist, SPEF at the maximum, nominal and minimum RC corners, Liberty at each corner, pad table, IR, current density and clock trunk reports), each checked against the routed die's ports, the pad table also against the plan's pad order |

`build/` is made afresh by every command and never committed.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking, sizes, budgets
  and change control.
- doc/interface.rst: the specification of every pin, frame format, rule
  and register.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/runs.rst: the table of layout runs, with a record of each;
  runs/signoff.csv holds run 8's main sign-off figures.
- signoff/pending: what is not met yet, with its figure.
