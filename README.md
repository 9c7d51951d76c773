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

**Release 1.0 is signed off**: tag `v1.0`, commit 5e6bedf. On clean
checkouts of that commit, `make signoff` (run 12) and `signoff run
signoff/srm_chip.toml --release` (run 13) each built the sealed and filled
GDS from scratch and gave SIGNOFF PASS, 30 checks passed, in the `func`,
`shift` and `mbist` modes at the slow, typical and fast corners with
extracted parasitics; run 12 ran DRC with the kit's extra rules too, and
every own check and its test on a bad input passed there.
signoff/pending is empty. The figures below come from run 12, and run 13
gave the same; runs/release_1_0.rst records both. One fault of the
project's own was found in run 12: `make signoff` exited with status 1
although its verdict and every own check passed, because the target took
only a bare "SIGNOFF PASS" as a pass. The commit after 5e6bedf mends the
match; `make signoff` was not run again on it.

**Release 1.1 is in progress** and not signed off. It makes a modem
pause of any length recover every container: a store written onto a byte
still unread since its last centring is marked overrun and restarts its
container with one slip counted (doc/plan.rst, section 11). It is an ECO
on release 1.0's routed layout, built by `make eco` from the patch in
eco/ and judged by signoff/srm_chip_eco.toml. Run 18 (commit e379e0a,
runs/eco_release_1_1.rst) added 821 cells with no cell of 1.0 moved,
proved the final netlist equal to the patched RTL, and passed the
sign-off command's frozen, slack, electrical, placement, structure,
equiv and antenna checks, with setup +0.566 ns and hold +0.082 ns. Still
open for 1.1: section 7.3 of the interface specification and the
reference model are not yet rewritten for the new rule; the transmit
pause cases of about 130 us, 200 us and 1 ms are not written; DRC, LVS,
power, IR, the record and the own checks have not run on the ECO; and
`make signoff` has not run on both releases. The release 1.0 figures
below are unchanged.

The RTL is frozen from commit 11a846f (doc/plan.rst, section 10). A later
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit; none was made since.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.566 ns (sign-off command, extracted, 5% OCV) | 12 |
| Hold at the fast corner, every mode | slack >= 0 | +0.079 ns (sign-off command) | 12 |
| core_clk insertion from its pad | <= 3.5 ns | 3.271 ns | 12, clock script |
| core_clk skew | <= 0.6 ns | 0.380 ns | 12, clock script |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.823 to 0.910 ns | 12, clock script |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules), 21 LVS items pass | 12 |
| Global-route overflow, router markers, antenna violations | 0 | 0, 0, 0 (run 8: 81 tracks of overflow) | 12 |
| Slew, capacitance, fanout | within limits | met; `spi_miso` at its 8 pF board load | 12 |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 12 |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (440.64 over 9) | 12, bench `+test=workload` |
| Containers carried | 9 to 12 | 9 (built with 9) | runs/containers.rst |
| Instances | about 31,000 | 38,413 synthesized cells with buffers, 47,180 placed after the tree and repair | 12 |
| Utilization | at most the placement density, 62% | 56.0% | 12 |
| Power at the workload's steady state | reported | 93.5 mW with the pads (slow corner, `func`), over the eight steady frames of `+test=workload` | 12 |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.683%, VSS 1.078% at 1.25 x 44.28 mW (core, steady workload); sign-off 0.62% at 1.0 x (limit 1.6%) | 12 |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | within 50% everywhere; 50% would be reached at 2.60 x the analysed load | 12 |
| Clock trunk mean current | <= 50% of LEF DC limit | within 50% on all 732 trunk nets | 12 |
| Scan | 16 chains, balanced, flushed | 16 chains of 471 to 474 flops shift 0011 whole | 12, scan shift simulation |
| No unknown control output after reset | none | 1,255 RTL registers and 7,565 netlist flops known from 100 ns | 12, four-state |
| MBIST finds a failing SRAM | its FAIL bit alone | a stuck cell in a 512x32 and in a 256x32 sets that SRAM's bit alone | 12, mbist-fault |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%); 16 of 20 in control | 12 |
| Line and branch coverage | >= 90% | 98.6% lines, 96.9% branches | 12 |
| Bench runs together | under 40 s | 15.65 ms simulated in four runs; the sign-off command counted under 40 s in run 13 and 29.7 s on a quiet machine, and **41 s in run 12**, with the machine loaded | 12, 13, runs/bench_gaps.rst |
| Hand-off views | GDS, LEF, netlist, SPEF per RC corner, Liberty per corner, pinout | 9 of 9 views agree with the die's 68 signal ports and size; the pad table with the plan's pad order | 12, handoff |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`make signoff` and `--release`) | 12, 13 |

The power figures rest on the workload's activity, simulated without cell
delays, so glitch power is left out; the IR and EM reports give the load
at which their limits would be reached. The bench's four runs take 30 s
together by the sign-off command's count on a quiet machine and over 40 s
with the machine loaded, since the command runs them side by side. The
design review lists one gap in the bench that is still open, a mapper
branch that no run within the specified clock tolerances reaches, and the
weaknesses of the modem pause check. SRAM figures rest on the kit's
Liberty views.

## Release 1.0

| Item | |
|---|---|
| Version | 1.0, tag `v1.0` |
| Commit | 5e6bedf |
| Signed off | the sealed, filled GDS of `srm_chip` built from that commit with `CONTAINERS = 9`: SIGNOFF PASS in `make signoff` (run 12, DRC with the extra rules) and in `signoff run signoff/srm_chip.toml --release` (run 13), every own check and its test passing |
| Hand-off | `make handoff`: GDS, LEF abstract, netlist, SPEF at the maximum, nominal and minimum RC corners, Liberty at the slow, typical and fast corners, the pad table, and the IR, current-density and clock-trunk reports at 1.25 times peak; the SDC of each mode in constraints/; doc/integration.rst describes them |
| Open | none in signoff/pending |

Left outside the sign-off, and written down where named:

- `make signoff` on 5e6bedf exits with status 1 after a passing run; the
  next commit mends the verdict match (runs/release_1_0.rst).
- The bench's runs take over 40 s by the sign-off command's count on a
  loaded machine (41 s in run 12).
- The mapper's prediction for slot pointer 764 after a positive
  justification is reached by no run, and the modem pause check has the
  weaknesses that the design review lists.
- Glitch power is left out of the power, IR and EM figures; the IR
  report leaves 10 mW of margin for it at 1.25 times peak.
- The chip carries nine containers of the specification's twelve
  (runs/containers.rst); the peak power is the nine-container figure.
- The I/O supply, simultaneous switching, dynamic IR drop and timing
  models of the `shift` and `mbist` modes were not analysed
  (doc/integration.rst, section 8).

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
  power and bench figures of release 1.0's bench (`--record` with
  `--only power,bench`); runs 12 and 13 matched them.
- signoff/pending: what is not met yet, with its figure.
