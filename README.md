# Burgee-SRM

Burgee-SRM is a 4xSTM-1 adaptive radio mapper for SDH-over-microwave
backhaul. It takes an STM-4 telecom add bus (8 bits at 77.76 MHz) carrying
twelve AU-3 containers, interprets their pointers, and maps the VC-3s into
125 us radio frames of 16-bit words for a modem at 50 MHz. At every frame
boundary the modem's 3-bit profile sets how many containers the radio
carries, and the lowest-priority ones are dropped without a hit to the
rest. The receive direction demaps the radio frames and rebuilds an STM-4
drop bus with new AU-3 pointers. The chip is one flat level, `srm_chip`,
in IHP SG13G2 at a 120 MHz core clock, with 84 pads and ten SRAMs. Release
2.1 carries all twelve containers.

![Routed srm_chip, release 2.1: twelve containers on a 2,399 um die, pad ring, SRAM rows north and south](doc/images/srm_chip_2_1_routed.png)

## Status

**Release 2.1, commit ab9da3e, is the signed-off chip.** It is release
2.0 with ten faults of its RTL mended against the interface specification,
each with a bench case that fails on release 2.0, laid out afresh in
release 2.0's frozen 2,399 um outline (the plan, section 13), with the
rails of its supply ring 5 um apart as the kit's rule TM2.bR asks. On a
clean checkout of commit ab9da3e with an empty HOME,
`make signoff SIGNOFF_RECORD=--record` (run 44) built the layout from
scratch and gave SIGNOFF PASS (29 checks, the figures written to
runs/signoff.csv rather than compared), with every own check and its test
on a bad input passing. Run 45, `make signoff` on a clean checkout of
commit b950704, which adds only documents and run records to it, built
the same layout and gave SIGNOFF PASS (30 checks, record included), with
every own check and its test passing. Commits after ab9da3e change only
documents and run records. The figures below come from run 44, whose
layout run 45 built again to the last digit, unless a row names another
run.

The layout that commit 2c9199c builds for release 2.1 is no longer called
signed off: the TopMetal2 rails of its supply ring stand 4 um apart along
the south and north sides and break rule TM2.bR, which the sign-off
command's DRC does not report. Its cells and signal wires are those of
commit ab9da3e's layout; only the supply nets differ.

Releases 1.0 (commit 5e6bedf), 1.1 (e95dd88) and 2.0 (56c07e5) are no
longer called signed off. Run 30 signed them off at commit 56c07e5, and
they carry the faults that release 2.1 mends (release 1.0 all but one),
and their supply rings the 4 um spacing that breaks rule TM2.bR; the mends
are not carried back to them. This checkout still builds release
1.0 (`make final`, and `make signoff RELEASES=1.0`), with the 5 um ring
spacing, which no run has signed off for release 1.0, and applies release
2.0's patch on the way to release 2.1. Two ECOs stay in the tree outside
the build and CI: release 1.1's ECO on release 1.0's layout (flow/eco.mk,
eco/changed_registers.txt, signoff/srm_chip_eco.toml) runs at commit 56c07e5, and
the ECO trial of release 2.1 on release 2.0's layout (flow/eco12.mk,
eco/srm_2_1_trial.patch, signoff/srm_chip12_eco.toml) at commit ba37bc7.

The RTL of release 1.0 is frozen from commit 11a846f (the plan, section
10). Releases 1.1, 2.0 and 2.1 change it only through their patches,
eco/srm_1_1.patch, release_2_0/srm_2_0.patch and release_2_0/srm_2_1.patch.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Release 2.1 | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.312 ns (sign-off command, extracted, 5% OCV) | 44 |
| Hold at the fast corner, every mode | slack >= 0 | +0.040 ns (sign-off command) | 44 |
| core_clk insertion from its pad | <= 3.5 ns | 2.643 ns | 44, clock script |
| core_clk skew | <= 0.6 ns | 0.476 ns | 44, clock script |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.835 to 0.934 ns | 44, clock script |
| Die | 2,399 um square at most (5,755,201 um2) | 2,399 um, frozen; the 52% rule gives 2,396 um for release 2.1's netlist | 44 |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules, density); 0 markers of rule TM2.bR by the own check `drc-tm2`, which stands in for the kit's deck on that rule; 24 LVS items pass | 44 |
| Global-route overflow, router markers, antenna violations | 0 | 1 track on 1 gcell edge, over the adjusted capacity with free tracks left; 0 router markers; 0 antenna violations | 44 |
| Slew, capacitance, fanout | within limits | met, with the repairs aiming 20% under the slew and capacitance limits; `spi_miso` at its 8 pF board load | 44 |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 44 |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (587.52 over 12) | 44, bench `+test=workload` |
| Containers carried | 9 to 12 | 12 (built with 12) | 44 |
| Instances | about 31,000 | 46,572 synthesized cells by the command's count, 55,922 placed after the tree and repair | 44 |
| Utilization | at most the placement density, 62% | 59.7% | 44 |
| Power at the workload's steady state | reported | 101.65 mW with the pads (sign-off command, slow corner, `func`); own script: core 52.55 mW, pads 60.09 mW | 44 |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.234%, VSS 0.981% at 1.25 x 52.55 mW; sign-off 0.60% at 1.0 x (limit 1.6%) | 44 |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | worst 15.9% (Metal1); 50% at 3.14 x the analysed load | 44 |
| Clock trunk mean current | <= 50% of LEF DC limit | within 50% on all 556 trunk nets, worst 17.8% | 44 |
| Scan | 16 chains, balanced, flushed | 16 chains of 571 to 574 flops, spare flops included, shift 0011 whole | 44, scan shift simulation |
| No unknown control output after reset | none | 1,527 RTL registers and 9,164 netlist flops known from 100 ns | 44, four-state |
| MBIST finds a failing SRAM | its FAIL bit alone | a stuck cell in a 512x32 and in a 256x32 sets that SRAM's bit alone | 44, mbist-fault |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%); 19 of 20 in control (95%) | 44 |
| Line and branch coverage | >= 90% | 99.0% lines, 97.8% branches | 44 |
| Bench runs together | under 40 s | **73 s** by the command's count, beside the CI run 43; not met (R28, R37) | 44 |
| Hand-off views | GDS, LEF, netlist, SPEF per RC corner, Liberty per corner, pinout, power reports | 13 of 13 views agree with the die's 68 signal ports and outline; spare cell table of 63 groups | 44, handoff |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks with the record compared, every own check and its test passing (`make signoff`, run 45); run 44 gave 29 with `--record` | 44, 45 |

The power figures rest on the workload's activity, simulated without cell
delays, so glitch power is left out; the IR and EM reports give the load
at which their limits would be reached. SRAM figures rest on the kit's
Liberty views. The design review lists the gaps in the bench that are
still open.

## Release 2.1

Release 2.1 mends the faults below, each against the rule of the
interface specification named, and changes no other RTL. The plan,
section 13, and the design review give each fault's case and mend.

| No. | Fault of release 2.0 | Rule | Bench case that fails on release 2.0 |
|---|---|---|---|
| 1 | DROP_STATUS gave the outgoing pointer a frame late | 9.2, 10.2 | `generator`: DROP_STATUS read after a decrement |
| 2 | After an upstream pointer move the slot pointer named no J1 | 5, 6.4 | `slot`: NDF moves before the new J1 and past 1,024 bytes |
| 3 | A pause before a restarting slot's overhead moved its fill | 6.6, 7.3 | `slot`: 30, 45 and 450 us pauses after the return |
| 4 | An AIS-P frame after a take on a frame with two J1 bytes | 9.3 | `pointer`: take after three frames, the third with two J1 |
| 5 | A DP_RESET on a slip push edge lost the slip's count | 7.3, 10.3 | `regress`: DP_RESET among the last slip bytes |
| 6 | A new data code with pointer 765 was taken | 8.2 | `rules`: OH0 0x92, OH1 0xFD on a running container and after 1023 |
| 7 | A stale latched fill of 1,023 read as an overrun | 7.3, 9.3 | `rules`: fill of 1,023 latched before the centring |
| 8 | A restart 0.3 us before the drop pointer row was lost | 9.3 | `generator`: restarts swept across H1 in 5 ns steps |
| 9 | The MBIST register read neither START nor DONE for a cycle | 10.2 | `rules`: reads swept across the end of a test |
| 10 | A DP_RESET between H1 and H2 broke the pointer word | 2.2, 9.3 | `generator`: DP_RESET landing between H1 and H2 |

The mends remove 18 registers and add none, and the netlist holds
783,347 um2 of standard cells against release 2.0's 788,763 um2, so the
52% rule gives a 2,396 um die within the frozen 2,399 um. An ECO on
release 2.0's layout was tried first and missed setup by 2.546 ns on its
copied logic, which the ECO steps do not repair (runs/release_2_1.rst).
The layout keeps release 2.0's floorplan, pads, supply straps, clock
structure and spare cells, and its repairs aim 20% under the slew and
capacitance limits. The rails of its supply ring, 10 um wide on TopMetal1
and TopMetal2, stand 5 um apart, the space that rule TM2.bR asks beside a
TopMetal2 line wider than 5 um over a run of more than 50 um.

| Item | |
|---|---|
| Version | 2.1 |
| Commit | ab9da3e |
| Signed off | the sealed, filled GDS of `srm_chip` built from commit ab9da3e: SIGNOFF PASS with signoff/srm_chip12.toml in `make signoff`, every own check and its test passing, in run 44 (29 checks, its figures recorded) and in run 45 (30 checks, record included, on commit b950704) |
| Hand-off | `make r20-handoff`: GDS, LEF abstract, netlist, SPEF at the maximum, nominal and minimum RC corners, Liberty at the slow, typical and fast corners, the pad table (doc/srm_chip_2_1_pinout.rst), the IR, current-density and clock-trunk reports at 1.25 times peak and the spare cell table (doc/srm_chip_2_1_spare_cells.rst) in build/release_2_1/handoff, each held to the routed die's ports and outline; the SDC of each mode in constraints/; doc/integration.rst describes them |
| Open | none in signoff/pending |

Left outside the sign-off, and written down where named:

- The bench's runs take 73 s by the sign-off command's count (run 44), against
  40 s (design review, findings R28 and R37). Its eight runs include the
  three that release 2.1 added (`rules`, `slot`, `generator`).
- Mutant survivors: three of the 30 drawn over all modules and one of the
  20 in control logic, each as on release 2.0 (a counter stage's lost
  reset and two SRAM write enables stuck at their idle value, whose
  effect no run reads, and a store state bit). The design review lists
  the pending limit of 15, which no input within the specification
  reaches (R33).
- The DP_RESET case of fault 5 lands on a slip push edge on about 65% of
  edges, so with another seed it can pass on release 2.0; fault 2's case
  makes NDF moves only, not moves by three NEW; faults 7 and 8's cases and
  the DP_RESET aim of fault 10 rest on latencies measured on this RTL and
  check their own setup (design review, weaknesses of release 2.1's
  cases).
- The generator run's stall between H1 and H2, which catches a mutant of
  the H2 flag that survived run 36, falls in that gap by a place measured
  on this RTL (design review, weaknesses of release 2.1's cases).
- A frame whose slot overhead was decided before an upstream pointer move
  can name a byte written after the move, which the interface
  specification, section 5, allows; the bench does not judge those frames.
- The transmit frame with two J1 bytes is reached through a steering pause
  that the txpause run measures, and the mapper's prediction for slot
  pointer 764 after a positive justification is still reached by no run.
- The kit's deck checks its rules of space beside wide lines (M1.e, M1.f,
  Mn.e, Mn.f and TM2.bR) as shielded separations, which pass two wide
  lines too close to each other. The own check `drc-tm2` holds TM2.bR on
  every layout that `make signoff` builds. The other four were probed once
  on release 2.1's layout (run 42), unshielded, and no two wide lines stood
  closer than their spaces; no check holds them on later layouts.
- No metal-only change has yet been made with the spare cells.
- The power figures leave out glitch power, and the I/O supply,
  simultaneous switching and dynamic IR drop were not analysed
  (doc/integration.rst, section 8).

## Using it

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, KLayout, Verilator, the IHP SG13G2 kit and the
synthesis, layout, simulation and equivalence tools named in tools/
(tools/README.rst lists their versions and which one runs each step).
The twelve-container chip, release 2.1, is built by the `r20-` targets in
build/flow12 and build/release_2_1.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on release 2.1, and beside it the layout flow through placement with its checks, the equivalence proof and the frozen outline's test, and `signoff run --early` on the placed layout (3 of 3 steps passed in 10.9 and 10.2 minutes in dry runs 43 and 46, of commits ab9da3e and b950704, on clean clones with an empty HOME, each beside a `make signoff`) |
| `make signoff` | Release 2.1's whole layout, the sign-off command in every mode and corner, then the own checks below and their tests on bad inputs; summary in build/signoff/summary.rpt. `RELEASES=1.0` signs off release 1.0's layout instead |
| `make r20-TARGET` | Any target below on release 2.1 (`make r20-final`, `make r20-sim`, `make r20-scan-sim`, `make r20-handoff`); also `make r20-spare-cells` (the spare cell table and its check) and `make r20-outline-test` |
| `make sim` | Every bench run on release 1.0's RTL (`make r20-sim` on release 2.1's) |
| `make cases` | Case files in tests/cases from the reference model in model/ |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, and through the sealed GDS |
| `make clock-report` | core_clk insertion and skew, and the modem transmit branch |
| `make power`, `make ir`, `make em`, `make trunks` | Power at the workload's activity, static IR drop, current density and clock trunk current at 1.25 times peak |
| `make scan-sim`, `make four-state`, `make four-state-netlist` | Scan shift through every chain, four-state reset simulation of the RTL and the netlist |
| `make mbist-fault`, `make mbist-fault-test` | MBIST over the SPI pins with a stuck cell in one 512x32 and one 256x32 SRAM, each of which must set that SRAM's FAIL bit alone; the test runs the same cases with sound SRAMs and must see each fail |
| `make pinout`, `make pinout-check`, `make pinout-doc` | The pad table of the routed die, its check against the plan's pad order, and its copy in doc/ |
| `make utilization` | Floorplan, scan and layer targets on the final layout |
| `make drc-tm2`, `make drc-tm2-test` | Rule TM2.bR on the sealed and filled GDS (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um), measured unshielded; the test draws five cases, two of which must fail |
| `make picture-final` | The layout picture above, from the routed layout |
| `make handoff` | The die's hand-off views (GDS, LEF abstract, netlist, SPEF at the maximum, nominal and minimum RC corners, Liberty at each corner, pad table, IR, current density and clock trunk reports), each checked against the routed die's ports, the pad table also against the plan's pad order |

`build/` is made afresh by every command and never committed.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking, sizes, budgets
  and change control; section 13 is release 2.1.
- doc/interface.rst: the specification of every pin, frame format, rule
  and register.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/runs.rst: the table of layout runs, with a record of each.
- runs/release_2_1.rst: release 2.1's ECO trial, layouts, sign-off and
  CI runs, and the supply ring's spacing for rule TM2.bR; runs/worst_paths_2_1.rst, the worst path of each mode;
  runs/signoff.csv holds release 2.1's figures (`srm_chip12`) from run 36,
  beside those of the earlier releases' configurations.
- signoff/pending: what is not met yet, with its figure.
