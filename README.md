# Burgee-SRM

Burgee-SRM is a 4xSTM-1 adaptive radio mapper for SDH-over-microwave
backhaul. It takes an STM-4 telecom add bus (8 bits at 77.76 MHz) carrying
twelve AU-3 containers, interprets their pointers, and maps the VC-3s into
125 us radio frames of 16-bit words for a modem at 50 MHz. At every frame
boundary the modem's 3-bit profile sets how many containers the radio
carries, and the lowest-priority ones are dropped without a hit to the
rest. The receive direction demaps the radio frames and rebuilds an STM-4
drop bus with new AU-3 pointers. The chip is one flat level, `srm_chip`,
in IHP SG13G2 at a 120 MHz core clock, with 84 pads and ten SRAMs. Release 2.0
carries all twelve containers; releases 1.0 and 1.1 are built with
`CONTAINERS = 9` (runs/containers.rst gives the reason).

![Routed srm_chip, release 2.0: twelve containers on a 2,399 um die, pad ring, SRAM rows north and south](doc/images/srm_chip_2_0_routed.png)

## Status

**Release 2.0, commit 56c07e5, is the signed-off twelve-container chip.**
It is release 1.1's function built with `CONTAINERS = 12`, with event
counters that lose no count at twelve, laid out afresh on a 2,399 um die
whose outline is frozen, and with 63 groups of spare cells for later
metal-only changes (section Release 2.0 below). On a clean checkout of
commit 56c07e5, `make signoff` (run 30) built and signed off all three
releases: SIGNOFF PASS for release 1.0 (30 checks), release 1.1 (31
checks, frozen included) and release 2.0 (30 checks), with every own
check and its test on a bad input passing. Its first pass took 181
minutes, and the kernel killed release 1.1's sign-off run when the
machine ran out of memory. `make signoff-1.1` then ran again in the same
checkout (137 minutes), and the summary of all three, written again by
`make signoff-summary`, ended with exit status 0 (runs/release_2_0_closure.rst).
`signoff run signoff/srm_chip12.toml --release` gave SIGNOFF PASS as
well (run 29).

Release 1.1, commit e95dd88, and release 1.0, commit 5e6bedf, stay signed
off and are built by the same checkout: 1.0 by `make final` from its own
RTL, bench and scripts, and 1.1 as an ECO on 1.0's routed layout.
Releases are named here by their commits, since a fresh clone carries no
tags. Commits after 56c07e5 change only documents and run records.

The figures in this README come from run 12 (commit 5e6bedf) for release
1.0, from run 20 (commit e95dd88) for release 1.1, and for release 2.0
from run 27 (the sign-off record of its closure layout, commit cc712fa)
for the layout and from run 30 (commit 56c07e5) for the bench, unless a row
names another run. Run 30 gave the figures of runs 12, 20 and 27 again
for the layouts, which are built unchanged.

The RTL of release 1.0 is frozen from commit 11a846f (the plan, section
10), and release 2.0's from commit be97d52 (the plan, section 12.6).
Releases 1.1 and 2.0 change it only through their patches in eco/ and
release_2_0/.

The targets of the specification are listed below against the measured
results.

| Target | Limit | Release 1.0 | Run | Release 1.1 (run 20) | Release 2.0 (runs 27 and 30) |
|---|---|---|---|---|---|
| Setup at the slow corner, every mode | slack >= 0 | +0.566 ns (sign-off command, extracted, 5% OCV) | 12 | +0.566 ns | +0.608 ns |
| Hold at the fast corner, every mode | slack >= 0 | +0.079 ns (sign-off command) | 12 | +0.082 ns | +0.098 ns |
| core_clk insertion from its pad | <= 3.5 ns | 3.271 ns | 12, clock script | 3.273 ns | 2.597 ns (2.427 ns at the first tree) |
| core_clk skew | <= 0.6 ns | 0.380 ns | 12, clock script | 0.381 ns | 0.437 ns |
| Modem transmit registers' clock branch | <= 1.2 ns | 0.823 to 0.910 ns | 12, clock script | 0.823 to 0.910 ns | 0.837 to 0.929 ns |
| Die | 2,399 um square at most for release 2.0 (5,755,201 um2) | 2,364 um | 12 | 2,364 um | 2,399 um, frozen; the 52% rule gives 2,399 um for the frozen netlist |
| DRC, LVS | no marker, every pin matched | 0 markers (main and extra rules), 21 LVS items pass | 12 | 0 markers (main and extra rules), 21 LVS items pass | 0 markers (main and extra rules, density), 24 LVS items pass |
| Global-route overflow, router markers, antenna violations | 0 | 0, 0, 0 (run 8: 81 tracks of overflow) | 12 | no global route of its own (ECO); 0 router markers, 0 antenna violations | 0, 0, 0 |
| Slew, capacitance, fanout | within limits | met; `spi_miso` at its 8 pF board load | 12 | met | met |
| Clock-domain crossings | every crossing listed and structured | 11 of 11 items | 12 | 11 of 11 items | 11 of 11 items |
| Payload per carried container | >= 48.93 Mb/s | 48.96 Mb/s (440.64 over 9) | 12, bench `+test=workload` | 48.96 Mb/s (440.64 over 9) | 48.96 Mb/s (587.52 over 12) |
| Containers carried | 9 to 12 | 9 (built with 9) | runs/containers.rst | 9 | 12 (built with 12) |
| Instances | about 31,000 | 38,413 synthesized cells with buffers, 47,180 placed after the tree and repair | 12 | 38,626 synthesized cells, 47,796 placed | 47,095 synthesized cells, 58,397 placed |
| Utilization | at most the placement density, 62% | 56.0% | 12 | 56.2% | 60.3% |
| Power at the workload's steady state | reported | 93.5 mW with the pads (slow corner, `func`), over the eight steady frames of `+test=workload` | 12 | 93.7 mW | 102.3 mW with the pads; own script: core 53.23 mW, pads 60.07 mW |
| Static IR drop at 1.25 x peak | <= 2% per rail | VDD 1.683%, VSS 1.078% at 1.25 x 44.28 mW (core, steady workload); sign-off 0.62% at 1.0 x (limit 1.6%) | 12 | VDD 1.685%, VSS 1.080% at 1.25 x peak; sign-off 0.62% | VDD 1.258%, VSS 0.952% at 1.25 x 53.23 mW; sign-off 0.60% |
| Supply current density at 1.25 x peak | <= 50% of LEF DC limit | within 50% everywhere; 50% would be reached at 2.60 x the analysed load | 12 | within 50% everywhere | worst 18.4% (Metal1); 50% at 2.72 x the analysed load |
| Clock trunk mean current | <= 50% of LEF DC limit | within 50% on all 732 trunk nets | 12 | within 50% on all 732 trunk nets | within 50% on all 607 trunk nets, worst 17.9% |
| Scan | 16 chains, balanced, flushed | 16 chains of 471 to 474 flops shift 0011 whole | 12, scan shift simulation | 16 chains of 472 to 475 flops shift 0011 whole | 16 chains of 573 to 575 flops, spare flops included |
| No unknown control output after reset | none | 1,255 RTL registers and 7,565 netlist flops known from 100 ns | 12, four-state | 1,275 RTL registers and 7,585 netlist flops known from 100 ns | 1,542 RTL registers and 9,182 netlist flops known from 100 ns |
| MBIST finds a failing SRAM | its FAIL bit alone | a stuck cell in a 512x32 and in a 256x32 sets that SRAM's bit alone | 12, mbist-fault | as release 1.0 | as release 1.0 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%); 16 of 20 in control | 12 | 26 of 30 (87%); 17 of 20 in control | 27 of 30 (90%); 18 of 20 in control (run 30) |
| Line and branch coverage | >= 90% | 98.6% lines, 96.9% branches | 12 | 98.8% lines, 97.3% branches | 99.2% lines, 97.9% branches (run 30) |
| Bench runs together | under 40 s | 15.65 ms simulated in four runs; the sign-off command counted under 40 s in run 13 and 29.7 s on a quiet machine, and **41 s in run 12**, with the machine loaded | 12, 13, runs/bench_gaps.rst | seven runs: 35.8 s and 36.9 s by the command's count with no other run, **47 s in run 20**, with release 1.0's sign-off beside it | **134.3 s** by the command's count with no other run on the machine (run 28), 28.4 ms simulated at about 210 us a second; not met (R28, R37) |
| Hand-off views | GDS, LEF, netlist, SPEF per RC corner, Liberty per corner, pinout, power reports | 9 of 9 views agree with the die's 68 signal ports and size; the pad table with the plan's pad order | 12, handoff | 9 of 9 views agree | 13 of 13 views agree with the die's ports and outline (pad table and power reports included); spare cell table of 63 groups |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`make signoff` and `--release`) | 12, 13 | SIGNOFF PASS, 31 checks with the frozen check | **SIGNOFF PASS**, 30 checks (`make signoff`, run 30, and `--release`, run 29); run 27 recorded its figures |

The power figures rest on the workload's activity, simulated without cell
delays, so glitch power is left out; the IR and EM reports give the load
at which their limits would be reached. The bench counts rest on a
simulator that ran at about 210 us of simulated time a second on the
machine of runs 27 to 30, against about 500 us on the machine of runs 21
to 26. The design review lists the gaps in the bench that are still open,
among them a mapper branch that no run within the specified clock
tolerances reaches, and two faults of release 2.0's frozen RTL whose
failing cases are kept outside the sign-off runs. SRAM figures rest on
the kit's Liberty views.

## Release 1.0

![Routed srm_chip, release 1.0: pad ring, SRAM rows north and south, routed core between them](doc/images/srm_chip_routed.png)

| Item | |
|---|---|
| Version | 1.0 |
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

## Release 1.1

Release 1.1 makes a modem pause of any length recover every container.
In release 1.0 a transmit pause that added 768 bytes or more to a store
wrapped its 10-bit fill: pauses of about 131 to 204 us lost 1,024 bytes
of a slot with no slip counted, and longer ones could carry bytes from the
wrong place under a valid pointer (design review, finding R17). In
release 1.1 a store written onto a place still unread since its last
centring is marked overrun. The mark restarts the running slot at its next
slot overhead with one transmit store slip, and pointer 1023 is sent until
the store is refilled, whatever the pause's length. The receive stores
carry the same mark, for a TEL_RESET held or an `add_clk` stopped longer
than 125 us while the modem sends. The interface specification, section
7.3, and the reference model give the rule, the precedence of other
restarts and the mapper's lead.

![Routed srm_chip, release 1.1: the ECO on release 1.0's layout](doc/images/srm_chip_1_1_routed.png)

Release 1.1 is an ECO on release 1.0's routed layout. `make eco` applies
the patch in eco/ to a copy of the RTL and bench, synthesizes the changed
logic, places its cells in free sites with no cell of 1.0 moved, puts
every new flop on a scan chain, routes the touched nets and then fills,
seals and writes the GDS as for 1.0. signoff/srm_chip_eco.toml judges it
with the same locked limits and a frozen table from 1.0's routed layout.

| Item | |
|---|---|
| Version | 1.1 |
| Commit | e95dd88 |
| Signed off | the sealed, filled GDS of the ECO, built on release 1.0's routed layout from that commit: SIGNOFF PASS with signoff/srm_chip_eco.toml in `make signoff` (run 20), every own check and its test passing |
| ECO | 821 cells added (20 flops, 795 gates, 6 buffers), 205 removed, 0 moved or resized, 2,205 nets routed again; final netlist proved equal to the patched RTL |
| New flops | on core_clk leaf nets of neighbouring store flops, and on the scan chains, now 472 to 475 flops each |
| Timing | setup +0.566 ns (slow), hold +0.082 ns (fast), every mode; same worst paths as 1.0 |
| Tests that fail on 1.0 | txpause (transmit pauses of 135 us, 200 us and 1 ms, and one inside the mapper's lead) and rxstop (TEL_RESET held, `add_clk` stopped) |
| Open | none in signoff/pending |

Left outside the sign-off, and written down where named:

- The mutant catch stays at the bar, 26 of 30, with release 1.0's four
  survivors. No better test was found for any of them, so one undecided
  proof (mutant 14, one run in eight before) can still fail CI on an
  unchanged commit (design review, finding R19).
- The transmit-store lane mask mutant is caught by the workload's 42.7 us
  pause and by the 10,501-word txpause case, and not by the four txpause
  cases that fail on release 1.0. At their fills the mutated enable never
  acts, and at the fills where it acts release 1.0 restarts with a slip
  as well (design review, weaknesses of the modem pause).
- The bench's seven runs took 47 s by the sign-off command's count in
  run 20, with release 1.0's sign-off beside it, and 35.8 s and 36.9 s
  with no other run.
- The mapper's lead was measured in frames of two and three slots, and
  the transmit pause cases carry two containers. The lapped-frame check
  takes 1 us as the longest time from the add bus to the mapper's read,
  which was not measured.
- The frozen table lists the 20 new flops and the 205 swept gates but not
  the filler cells taken out, because the frozen check leaves fillers out
  of placement and fails an exception that matches no change.
- The nine-container pause of the workload run still only bounds its
  receive slips; the regress run compares them exactly for one container.

## Release 2.0

Release 2.0 carries all twelve containers of the STM-4, where release 1.x
carries nine. It is release 1.1's function built with `CONTAINERS = 12`,
with its changes in release_2_0/srm_2_0.patch on release 1.1's copy, so
releases 1.0 and 1.1 build as before. At twelve a long receive pause sends
73.4 M receive store slips a second, more than the counter pipeline's
60 M, and release 1.1 lost counts (design review, finding R27). Release
2.0 gathers each container's slips in a pending count that one update
adds in one go (interface specification, section 10.3). The layout is new:
a 2,399 um die set by a core at 52% and then frozen, supply straps at a
120 um pitch for the 53.2 mW core, a `core_clk` trunk to a root at the
core's centre with a branch for each store cluster, and 63 groups of spare
cells for later metal-only changes (the plan, section 12).

| Item | |
|---|---|
| Version | 2.0 |
| Commit | 56c07e5 |
| Signed off | the sealed, filled GDS of `srm_chip` built from that commit with `CONTAINERS = 12`: SIGNOFF PASS with signoff/srm_chip12.toml in `make signoff` (run 30) and with `--release` (run 29), every own check and its test passing; its figures recorded by run 27 |
| RTL | frozen from commit be97d52 (the plan, section 12.6) |
| Outline | die fixed at 2,399 um by the layout settings; the outline script reports the 52% rule's die for each netlist and stops the build when the frozen core is the smaller (review, finding R32) |
| Bench cases since the first pass | profile lowering at twelve, 12 to 9, 6 and 2 slots and 9 to 2 (R34); receive slips over each soft reset (R33); the frame with two J1 bytes in both directions (R35); the mapper's lead as a rule measured at 66 frame lengths and slot counts (R36) |
| Hand-off | `make r20-handoff`: the views of release 1.0's list into build/release_2_0/handoff, each held to the routed die's ports and outline, and the spare cell table (doc/srm_chip_2_0_spare_cells.rst); doc/integration.rst gives release 2.0's figures beside release 1.1's |
| Open | none in signoff/pending |

Left outside the sign-off, and written down where named:

- Two faults of the frozen RTL, found by the new cases, are not mended
  (the plan, section 12.6). After a pointer taken on three agreeing
  frames of which the third holds two J1 bytes, the drop bus sends one
  AIS-P frame of that container (R35), and a DP_RESET that begins on the
  edge that pushes a receive slip byte loses that slip's count (R33). Both
  are held for the first metal-only change on the spare cells. Their
  cases stay in the bench outside the sign-off runs, and `make
  r20-misses` runs them and fails if one of them passes.
- The bench takes 134.3 s by the sign-off command's count with no other
  run on the machine (run 28), against 40 s. Its five runs simulate
  28.4 ms, and the chip's own logic takes about 95% of the time. Folding
  seven runs into five and moving counter reads saved 1.4 ms (design
  review, findings R28 and R37).
- No input within the specification drives a receive pending count to
  its limit of 15, so a wrong limit and a lost-count flag that a pending
  count never sets pass the bench (R33). The queue's margin rests on an
  analysis and the model.
- The frame with two J1 bytes is reached in the transmit direction only
  through the phase that the last pause of the txpause run sets.
- The mapper's prediction for slot pointer 764 after a positive
  justification is still reached by no run, as for release 1.0.
- No metal-only change has yet been made with the spare cells.
- The power figures leave out glitch power, as for release 1.0.

## Using it

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, KLayout, Verilator, the IHP SG13G2 kit and the
synthesis, layout, simulation and equivalence tools named in tools/
(tools/README.rst lists their versions and which one runs each step).

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench` on each of the three releases, with coverage and mutants on release 2.0, and beside them release 2.0's layout flow through placement with its checks, the equivalence proof and the frozen outline's test, and `signoff run --early` on its placed layout |
| `make signoff` | Release 1.0's whole layout, release 1.1's ECO on it and release 2.0's layout, the sign-off command in every mode and corner for each with its own configuration, then the own checks below and their tests on bad inputs for each; summary of all three in build/signoff/summary.rpt. `RELEASES="2.0"` picks some of them |
| `make r20-TARGET` | Any target below on release 2.0 (`make r20-final`, `make r20-scan-sim`, `make r20-handoff`), in build/flow12 and build/release_2_0; also `make r20-spare-cells` (the spare cell table and its check), `make r20-outline-test` and `make r20-misses` (the two cases that release 2.0's RTL fails) |
| `make eco` | Release 1.1: the patch in eco/ on a copy of the RTL and bench, the changed logic as an ECO on release 1.0's routed layout, to its sealed, filled GDS in build/flow/results/ihp-sg13g2/srm_chip/eco |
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
  `--only power,bench`), and those of release 1.1's configuration
  (`srm_chip-eco`) from run 18 and its bench; runs 12, 13 and 20 matched
  them.
- runs/release_2_0.rst: release 2.0's first synthesis, layout and
  sign-off runs, with the worst path of each mode.
- runs/release_2_0_closure.rst: release 2.0's closure, its sign-off
  record, the bench's count and the release run; runs/signoff.csv holds
  release 2.0's figures (`srm_chip12`) from run 27.
- signoff/pending: what is not met yet, with its figure.
