.. ----------------------------------------------------------------
.. handoff_and_bench.rst  Runs 7 and 8, hand-off views and a faster bench
.. ----------------------------------------------------------------

====================================================
Runs 7 and 8: hand-off views and a faster bench
====================================================

Neither run changes the RTL, the constraints or the layout scripts, so
both rebuilt exactly the layout of run 6. Run 7 (commit 82ae7f5) is the
first ``make signoff`` with ``make handoff`` among its own checks. Run 8
(commit 3dc923d) is the first with the reworked bench. Both were made on
clean checkouts with an empty HOME, 8 layout threads and 12 sign-off
jobs; run 8 wrote runs/signoff.csv.

Hand-off views
==============

``make handoff`` reads the final DEF in OpenROAD. One session writes the
LEF abstract, the netlist and the SPEF with the kit's extraction rules.
Then one session per corner loads only that corner's Liberty and writes a
timing model of the functional mode with the clocks propagated, because
with several corners loaded the fast model would take slow delays. The
models differ as they should; the ``mdm_tx_sof`` rise at the smallest
load is 4.48 ns slow, 2.75 ns typical and 1.93 ns fast.
``scripts/check_handoff.py`` then holds the seven views to the routed
die:

.. code-block:: text

   PASS build/handoff/srm_chip.lef: 68 signal ports, die 2364 x 2364 um
   PASS build/handoff/srm_chip_slow.lib: 68 signal ports, die 2364 x 2364 um
   PASS build/handoff/srm_chip.gds: top cell, die 2364 x 2364 um
   7 of 7 views agree with the die of 68 signal ports

Its test removes ``spi_miso`` from a copy of the LEF and renames it in a
copy of the typical model, and the check fails both.

Bench
=====

The seven runs took 51 s in sequence on a quiet machine, and the sign-off
command counted 57 s in run 7 and 70 s in run 6, with them side by side.
The simulator spends most of its time in the design itself, so the bench
was made to simulate less:
lock and settling phases now end on the condition that they wait for,
bench processes wait by delay rather than on clock events where they can
compute the edge, and the monitors no longer build strings at every byte.
The scenarios and comparisons of every run are kept.

.. table:: Simulated time and wall time of each run, quiet machine

   ========  ============  ============  ========  ========
   Run       Before (ms)   After (ms)    Before    After
   ========  ============  ============  ========  ========
   workload  2.744         2.110         6.2 s     4.1 s
   pointer   3.143         2.578         7.5 s     4.4 s
   radio     4.774         3.652         13.6 s    8.1 s
   resets    4.339         3.543         9.4 s     7.0 s
   store     3.423         2.422         7.6 s     5.2 s
   spi       2.022         1.524         4.2 s     3.7 s
   mbist     0.737         0.298         2.2 s     0.7 s
   Total     21.18         16.13         51 s      33 s
   ========  ============  ============  ========  ========

The wall times swing by up to a factor of two with other jobs on the
machine. With the runs side by side the sign-off command counted 45 s in
run 8 and 40.5 s in a CI dry run of 3494095, so the 40 s aim is met only
on a quiet machine. Line coverage went from 98.6% to 98.5% and branch
coverage from 96.9% to 96.8%; the mutant verdicts are the same. A case
that the rework met at another traffic phase became review case B1 and
settled section 9.3 of the specification, and commit 3494095 adds the
directed restart cases for it to the pointer run (65 us more simulated
time). The gaps in the bench that the rework brought to light are listed
in the review table.

Results
=======

Both runs gave SIGNOFF OPEN with the same two items pending (the
``spi_miso`` pad load and the mutant bar), 28 checks passed in run 7 and
27 in run 8, whose ``--record`` turns the record check into writing
runs/signoff.csv. Every own check and its test on a bad input passed in
both. The layout figures are those of run 6; the figures that follow the
workload's activity moved a little with the new steady-state window.

.. table:: Run 8 against run 6

   ===============================  ==============  ==============
   Figure                           Run 6           Run 8
   ===============================  ==============  ==============
   Setup slack, sign-off            +0.454 ns       +0.454 ns
   Hold slack, sign-off             +0.060 ns       +0.060 ns
   Power with the pads, sign-off    90.9 mW         90.4 mW
   IR drop, sign-off                0.52%           0.52%
   IR at 1.25 x peak, VDD and VSS   1.351%, 1.311%  1.350%, 1.329%
   Current density, worst           20.2%           20.2%
   Trunk current, worst             10.5%           10.5%
   core_clk insertion, skew         2.988, 0.427    2.988, 0.427
   Mutants (bench of the commit)    25 of 30        25 of 30
   Coverage, lines and branches     98.6%, 96.9%    98.5%, 96.8%
   Bench runs, sign-off count       70 s            45 s
   Hand-off views                   --              7 of 7 agree
   DRC markers, LVS                 0, pass         0, pass
   ===============================  ==============  ==============

The summary that ``make signoff`` wrote in run 8, with its long lines cut:

.. code-block:: text

   srm_chip sign-off of commit 3dc923d

   signoff                  SIGNOFF OPEN srm_chip (not signed off): 27 passed; open: mutants, electrica
   scan-sim                 PASS scan-sim: PASS, TRACE PASS 16 of 16 chains whole, lengths 471 to 474,
   four-state               PASS four-state: PASS, FOUR-STATE PASS 1255 registers, outputs known from 1
   four-state-netlist       PASS four-state: PASS, FOUR-STATE PASS 7565 registers, outputs known from 1
   ir                       PASS PASS ir VSS 1.329 % (limit 2.00 %)
   em                       PASS PASS em 0 items over 50.0 % of the LEF limit
   trunks                   PASS PASS trunks 602 nets, 17399 items within 50.0 % of the LEF limit
   clock-report             PASS PASS clock_report
   utilization              PASS PASS check_floorplan
   handoff                  PASS 7 of 7 views agree with the die of 68 signal ports
   dft-test                 PASS four-state-netlist-test: PASS, four-state-netlist fails a flip-flop wi
   power-test               PASS activity_foreign: fails as it must
   clock-report-test        PASS clock_report fails the layout against a 1.0 ns insertion limit
   check-floorplan-test     PASS check_floorplan fails the bad placement on each target
   utilization-test         PASS check_floorplan fails the routed layout with a signal on TopMetal2
   handoff-test             PASS check_handoff fails a LEF and a Liberty model that lack spi_miso

Nothing in these runs was skipped. The 40 s aim for the bench is missed
by the sign-off command's count, which runs the seven side by side: 45 s
in run 8, and 40.5 s and 49 s in CI dry runs of 3494095 and 714c2b2.
