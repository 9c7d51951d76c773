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

Release 1.0 is made from the commit that carries this text, once `make
signoff` and `signoff run signoff/srm_chip.toml --release` on a clean
checkout of it both pass; runs/runs.rst and the release section below
name the result. Until then the figures below come from run 11, `make
signoff` on a clean checkout of commit b6704c0 (runs/closure.rst). Run
11 built the layout of this commit: no layout input changed after it. It
ran the sign-off command whole, in the `func`, `shift` and `mbist` modes
at the slow, typical and fast corners with extracted parasitics, and gave
SIGNOFF OPEN: 28 checks passed, DRC with the extra rules and LVS among
them, and only the mutants stood open, as they do for the bench of that
commit. The bench of this commit, with the modem pause run of review
finding R15, catches 26 of 30 mutants, and signoff/pending is empty.
Every own check and its test on a bad input passed in run 11.

The RTL is frozen from commit 11a846f (doc/plan.rst, section 10). A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit; none was made since.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.566 ns (sign-off command, extracted, 5% OCV) | 11 |
| Hold at the fast corner, every mode | slack >= 0 | +0.079 ns (sign-off command) | 11 |
| core_clk insertion from its pad | <= 3.5 ns | 3.271 ns | 11, clock script |
| core_clk skew | <= 0.6 ns | 0.380 ns | 11, clock script |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.823 to 0.910 ns | 11, clock script |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules), 21 LVS items pass | 11 |
| Global-route overflow, router markers, antenna violations | 0 | 0, 0, 0 (run 8: 81 tracks of overflow) | 11 |
| Slew, capacitance, fanout | within limits | met; `spi_miso` at its 8 pF board load | 11 |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 11 |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (440.64 over 9) | 11, bench `+test=workload` |
| Containers carried | 9 to 12 | 9 (built with 9) | runs/containers.rst |
| Instances | about 31,000 | 38,413 synthesized cells with buffers, 47,180 placed after the tree and repair | 11 |
| Utilization | at most the placement density, 62% | 56.0% | 11 |
| Power at the workload's steady state | reported | 93.5 mW with the pads (slow corner, `func`), over the eight steady frames of `+test=workload` | sign-off command, `--only power,bench` on this commit's bench and run 11's layout |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.683%, VSS 1.078% at 1.25 x 44.28 mW (core, steady workload); sign-off 0.60% at 1.0 x (limit 1.6%) | 11 |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | within 50% everywhere; 50% would be reached at 2.60 x the analysed load | 11 |
| Clock trunk mean current | <= 50% of LEF DC limit | within 50% on all 732 trunk nets | 11 |
| Scan | 16 chains, balanced, flushed | 16 chains of 471 to 474 flops shift 0011 whole | 11, scan shift simulation |
| No unknown control output after reset | none | 1,255 RTL registers and 7,565 netlist flops known from 100 ns | 11, four-state |
| MBIST finds a failing SRAM | its FAIL bit alone | a stuck cell in a 512x32 and in a 256x32 sets that SRAM's bit alone | 11, mbist-fault |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%); 16 of 20 in control | bench of 5a6e640 |
| Line and branch coverage | >= 90% | 98.6% lines, 96.9% branches | bench of 5a6e640 |
| Bench runs together | under 40 s | 15.65 ms simulated in four runs; the sign-off command counted 29.7 s on a quiet machine and **41 to 44 s on a loaded one** | runs/bench_gaps.rst |
| Hand-off views | GDS, LEF, netlist, SPEF per RC corner, Liberty per corner, pinout | 9 of 9 views agree with the die's 68 signal ports and size; the pad table with the plan's pad order | 11, handoff |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN in run 11 (mutants, with the bench before the pause run) | 11 |

The power figures rest on the workload's activity, simulated without cell
delays, so glitch power is left out; the IR and EM reports give the load
at which their limits would be reached. The bench's four runs take 30 s
together by the sign-off command's count on a quiet machine and over 40 s
with the machine loaded, since the command runs them side by side. The
design review lists one gap in the bench that is still open, a mapper
branch that no run within the specified clock tolerances reaches, and the
weaknesses of the modem pause check. SRAM figures rest on the kit's
Liberty views.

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
| `make mbist-fault`, `make mbist-fault-test` | MBIST over the SPI pins with a stuck cell in one 512x32 and one 256x32 SRAM, each of which must set that SRAM's FAIL bit alone; the test runs the same cases with sound SRAMs and must see each fail |
| `make pinout`, `make pinout-check`, `make pinout-doc` | The pad table of the routed die, its check against the plan's pad order, and its copy in doc/srm_chip_pinout.rst |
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
  runs/signoff.csv holds the main sign-off figures of run 11, with the
  power and bench figures of the bench of this commit (``--record`` with
  ``--only power,bench``).
- signoff/pending: what is not met yet, with its figure.
