.. ----------------------------------------------------------------
.. release_2_1.rst  Runs 31 to 46, release 2.1
.. ----------------------------------------------------------------

=====================================
Runs 31 to 46: release 2.1
=====================================

A reading of release 2.0's RTL against the interface specification, after
its sign-off, found ten faults (design review, findings R38 to R47, with
R33 and R35 for the two that had been listed). Release 2.1 mends them in
``release_2_0/srm_2_1.patch``, with one bench case for each that fails on
release 2.0. These runs took the mends into a layout and signed it off.
Layout runs used 8 threads. The machine of these runs simulates the bench
at 220 to 400 us a second, against about 210 us on the machine of runs 27
to 30.

The faults and their cases
==========================

Each case below was run on release 2.0's RTL, where it failed with the
line quoted, and on release 2.1's, where it passed. The cases of items 4
and 5 existed behind plus-arguments and now run by default.

.. table:: Cases of the ten faults on release 2.0

   ====  =========  ====================================================================
   No.   Run        First error on release 2.0
   ====  =========  ====================================================================
   1     generator  2179290.4 ns: container 0 decremented to 39 in drop frame 17:
                    DROP_STATUS_0 reads 34281331 (pointer 40)
   2     slot       1002882.7 ns: radio frame 6 container 2: J1 at data byte 500,
                    pointer 112 (VC-3 6)
   3     slot       1907882.7 ns: radio frame 13 container 9: store fill 443 to 446 at
                    the slot overhead of its return with pointer 329, not 256
   4     pointer    1793272.5 ns: container 2 taken after three frames at pointer 0 with
                    two J1 bytes: no N = 1001 at the next drop pointer row
   5     regress    4139892.5 ns: TEL_RESET and DP_RESET: container 11 receive store
                    slips: counter 2bb is 316, expected 317
   6     rules      2286702.8 ns: pointer 765: running container 8 restarted, with 1 new
                    data flags, 1 AIS-P entries and 1 stops in mid-frame on the drop bus
   7     rules      4293411.1 ns: stale fill: container 8 sent AIS-P in the first frame
                    after its new data flag, where pointer 558 must run on
   8     generator  917611.7 ns: container 8 restarted 296 ns ahead of its pointer row:
                    779 bytes other than 0xFF in the pointer frame of drop frame 6
   9     rules      530332.2 ns: MBIST read with its command ending 42.695 us after the
                    START write: 00000000, neither START nor DONE
   10    generator  2423594.9 ns: DP_RESET at the pointer row: container 1 sends pointer
                    word 68ff at pointer 99
   ====  =========  ====================================================================

Three mends touched how a fault acted in more places than the case
showed. The DP_RESET mend of items 5 and 10 also covers the H1 event flag
and an H1 still in the update stage, so an H1 with its I, D or new-data
bits is always counted and completed. The slot restart of item 2 also
covers a slot that waits with a full store when the move comes and a J1
that moves earlier, and the store now drops a J1 that is overdue in both
directions. The restart of item 3 goes through the decision of a running
slot, so a waiting slot is held to the J1 range, the fill limits and the
overrun mark as well.

The mends changed one outcome that an old case relied on. A slot that
restarts after a pause now comes back at fill 256 and a pointer far from
0, where release 2.0 brought one back at pointer 1, so the txpause run no
longer reached its frame with two J1 bytes. The run now measures the
slots' pointers and steers one to pointer 3 with an overrun pause before
that case, and reaches the frame at 7.36 ms:

.. code-block:: text

   NOTE    6302443.7 ns: two J1 case: steering pause of 2814 words, container 1 from pointer 348 down 345 bytes to 3
   NOTE    7363743.7 ns: two J1 case: container 1 sent pointer 0 with 766 data bytes in radio frame 40

Runs 31 and 32: the ECO trial
=============================

The mends were first taken as an ECO on release 2.0's routed layout, by
release 1.1's method (plan, section 11) in ``flow/eco12.mk``. The ECO
patch needed two changes: the layout's spare cells, which no synthesized
netlist holds, are named to it, and a register that the new netlist
lacks stays in place unused. Run 31 took the whole patch of that time:

.. code-block:: text

   unused registers    18
   changed endpoints   911
   copied gates        3892
   eco_place: 3892 cells placed, 4146 fillers removed, none of the start moved
   eco_route: 7579 nets routed, 0 hold cells, 0 router markers, 0 antenna violations
   FAIL setup slack -2.546 ns below 0.678 ns

The worst path ran from the pointer interpreter's container register
through 20 copied gates into a transmit store's J1 flag. The copied cones
sit in free sites with their synthesized sizes, and two of their gates
drove 0.06 and 0.09 pF with 0.8 and 1.4 ns of delay; 22 slew, capacitance
and fan-out limits also failed on touched nets. The ECO steps repair hold
and not setup, and the netlist of the whole patch was found to fit the
frozen outline (below), so the trial stopped there.

Run 32 is the trial as committed (ba37bc7), with a patch of the two
smallest mends (items 6 and 9). Its random patterns missed two registers
whose change needs five or more inputs to agree, and the equivalence
proof named them in turn; with both listed in
``eco/changed_registers_2_1.txt`` it gave 65 gates, 35 swept, 190 nets
routed again, the final netlist proved equal to the patched RTL, and the
frozen table of ``eco_frozen.py`` matching. Its final report gave setup
+0.678 ns and hold +0.104 ns, as release 2.0. The sign-off command's
frozen and placement checks passed on an earlier build of it.

Runs 33 to 35: the layout
=========================

Release 2.1's netlist has 46,598 cells and 9,101 registers, 18 fewer than
release 2.0's: the mapper's primed flags and centre command and the pointer
generator's issue register are gone. The outline script on it:

.. code-block:: text

   standard cell area                 783347 um2
   outline set by                 frozen die
   die side by the rule              2396.00 um
   die side                          2399.00 um
   starting utilization                 51.8 %

The layout was therefore built afresh in the frozen outline with release
2.0's scripts and settings. Each of the first two layouts left one net
over a limit after detailed routing, which the flow's own report showed
too, and the sign-off command failed it:

.. code-block:: text

   run 33  fail slew/func/slow_1p08V_125C: 2 pins over; worst _052177_/A2 2.782 ns (at most 2.507)
   run 34  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_drop_trace_ram.u_macro/A_DOUT[19] 84.87 fF (at most 64)

In run 33 an a22oi_1 drove 290 um of wire; in run 34 a repair buffer of
an SRAM output stood on the far side of the SRAM, 230 um away over
TopMetal1. Both nets were within their limits by the estimate of the
repair at global route. Every repair of the twelve-container flow now
aims 20% under the slew limit (run 34) and the capacitance limit (run 35)
(``SLEW_MARGIN``, ``CAP_MARGIN``).

.. table:: Layouts of release 2.1, flow's final report and sign-off command

   ===  ============  ==========  ==========  ==========  =========  ==================
   Run  Margins       Setup (ns)  Hold (ns)   Cells       Util.      Sign-off
   ===  ============  ==========  ==========  ==========  =========  ==================
   33   none          +0.523      +0.101      57,950      60.2%      slew fails
   34   slew 20%      +0.462      +0.096      58,110      60.4%      capacitance fails
   35   slew and cap  +0.578      +0.076      55,922      59.7%      electrical, slack
                                                                     pass: +0.312, +0.040
   ===  ============  ==========  ==========  ==========  =========  ==================

Run 36: make signoff
====================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean
checkout of commit 9a6dc34 with an empty HOME, in 72 minutes, with the CI
run 37 beside it for its first 15. It built the layout from scratch, and
the layout came out as in run 35 to the last digit. The command passed
every check, and wrote release 2.1's figures to runs/signoff.csv in place
of release 2.0's:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  bench        13 of 13 items passed
         note: the runs took 95 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed (98.996 % lines, 97.836 % branches)
   PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS srm_chip12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 2.1: 0 failed

.. table:: Release 2.0 (run 27) against release 2.1 (run 36)

   ================================  ==============  ==============
   Figure                            Release 2.0     Release 2.1
   ================================  ==============  ==============
   Setup, every mode (ns)            +0.608          +0.312
   Hold, every mode (ns)             +0.098          +0.040
   Synthesized cells (command)       47,095          46,572
   Placed cells                      58,397          55,922
   Power with the pads (mW)          102.25          101.65
   core_clk insertion, skew (ns)     2.597, 0.437    2.643, 0.476
   IR drop at 1.25 x, VDD, VSS (%)   1.258, 0.952    1.233, 0.981
   Worst supply item (% of LEF)      18.4            15.9
   ================================  ==============  ==============

Setup and hold came out smaller than release 2.0's, both with margin. The
worst setup path runs from the pointer generator's update stage
(``upd_hot``) to its skid buffer, where release 2.0's ran from a modem
transmit register to its pad; the worst
hold path is that of release 2.0, the MBIST address into a counter SRAM's
BIST port (runs/worst_paths_2_1.rst). Three mutants of the draw survived
as on release 2.0, and a new one of the control draw:

.. code-block:: text

   survivor 108 (control): ptr_gen.v:692: u_core.u_ptr_gen.g_cont[4].g_live.sent_q inverted in 'sent_q <= upd_run_new;'

The mutant inverts the hold path of container 4's flag that tells H2
whether H1 began a pointer word, so the flag flips in every core cycle
between writes. H2 then goes wrong only after an odd number of core
cycles between the H1 write-back and H2, and in every run the drop side
had waited 16. The drop bus monitor now judges H1 and H2 as one pointer
word at every row, and the generator run holds ``add_clk`` so that the
drop side waits 31 to 34 core cycles between them, once in a frame where
every container decrements. With a hand-made copy of the mutant the run
fails at the first stall:

.. code-block:: text

   ERROR   1923486.6 ns: drop frame 15 byte 3257: container 4 H1 H2 68 ff are neither AIS-P nor a pointer word: pointer 255, where the container runs at 280

Both changes are in commit 2c9199c, which run 38 signed off again.

Run 38: make signoff of the release commit
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit 2c9199c
with an empty HOME, with run 39 beside it for its first 15 minutes. The
layout came out as in runs 35 and 36 to the last digit, and the command
passed every check, the record against run 36's figures included, and every own check and
its test on a bad input passed, in 72 minutes:

.. code-block:: text

   PASS  bench        13 of 13 items passed
         note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed (27 of 30, 19 of 20)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS srm_chip12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 2.1: 0 failed

The H2 flag's mutant was caught. Three survivors of the whole draw and one
of the control draw are those of release 2.0's bench: a counter stage's
lost reset, two SRAM write enables stuck at their idle value, whose
effect no run reads, and a store state bit. The bench's 82 s stand against
the command's 40 s, and stay a listed miss (R28, R37).

Runs 37 and 39: CI
==================

``.ci/run`` ran on clean clones with an empty HOME, of commit 9a6dc34 (run
37, beside run 36) and of commit 2c9199c (run 39, beside run 38). Its
function step now runs coverage and mutants on release 2.1 again, and
each run passed its three steps in 14.5 minutes, within the 20-minute aim:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed (98.996 % lines, 97.836 % branches)
   PASS  mutants      2 of 2 items passed, 870 s (run 39: 27 of 30, 19 of 20)
   ci: ci-r20-function passed
   ci: ci-r20-flow passed
   ci: ci-r20-early passed
   3 passed, 0 failed

Run 37's mutant check left the H2 flag's mutant as a survivor (18 of 20
in control), as run 36 did; run 39 caught it.

Runs 41 to 46: the supply ring and rule TM2.bR
==============================================

Rule TM2.bR of the kit asks 5.0 um beside a TopMetal2 line wider than
5.0 um over a parallel run of more than 50.0 um. The supply ring's rails
are 10 um wide, and their TopMetal2 sides run 1,711 um side by side along
the south and north edges of the core; at 4 um apart they broke the rule.
The kit's deck, which the sign-off command's DRC runs, checks the rule as
a separation between TopMetal2 and its wide part, shielded by default, so
that a wide line shields the wide neighbour that it faces. Its topmetal2
table passed two 10 um lines 4 um apart over 100 um, and so does the own
check with its unshielded option taken out. ``make drc-tm2`` runs
scripts/drc_tm2_wide.drc on the sealed and filled GDS: the same
separation, unshielded, with the rule's values read from the kit's rule
table. ``make drc-tm2-test`` draws five cases with
tests/cases/tm2_wide_lines.py, of which two must fail and three pass:

.. code-block:: text

   fail:4.0:10:10:100: FAIL TM2.bR 1 markers in tm2_case
   fail:4.0:10:3:100: FAIL TM2.bR 1 markers in tm2_case
   pass:5.0:10:10:100: PASS TM2.bR 0 markers in tm2_case
   pass:4.0:5:5:100: PASS TM2.bR 0 markers in tm2_case
   pass:4.0:10:10:50: PASS TM2.bR 0 markers in tm2_case

Run 41 built release 2.1's layout with the 4 um ring, in a worktree of
commit de01588 that held the check, and the check found the rule's two
breaks:

.. code-block:: text

   shapes  2305 TopMetal2 polygons
   wide    217 wide TopMetal2 polygons
   marker  TM2.bR at (1199.52, 344.88), box (344.00, 342.88) to (2055.04, 346.88)
   marker  TM2.bR at (1199.52, 2059.20), box (344.00, 2057.20) to (2055.04, 2061.20)
   FAIL TM2.bR 2 markers in srm_chip

Commit ab9da3e sets both layers of the ring 5 um apart, which moves the
outer rail 1 um outward within the 40 um between the pads and the core.
Run 42 built that layout in the working checkout: ``make drc-tm2`` gave
``PASS TM2.bR 0 markers`` on the same 2,305 polygons. Its final DEF
differs from run 41's only in the supply nets (the ring, and the straps and
rails that reach the outer rail 1 um further); components and signal
wires are the same, and the flow's own report gave setup +0.578 ns and
hold +0.076 ns in both.

The kit's deck checks its other rules of space beside wide lines, M1.e,
M1.f, Mn.e and Mn.f, the same way. A probe on run 42's GDS, a KLayout
script outside the repository, measured the space between wide parts of
Metal1 to Metal5 under each of those rules' spaces and runs, and found no
pair on any of the ten rules; the same probe found the pairs of a drawn
case on Metal1, Metal2 and Metal5. No check of the project holds those
four rules.

Run 44, ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit ab9da3e with an empty HOME, took 62 minutes, with CI dry run 43
beside it for its first 11. The command passed every check, and every own
check and its test on a bad input passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2576 s
         note: not counted: 1046 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  bench        13 of 13 items passed, 516 s
         note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srm_chip12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   drc-tm2                  PASS PASS TM2.bR 0 markers in srm_chip
   drc-tm2-test             PASS drc_tm2_wide.drc fails wide TopMetal2 lines 4.0 um from a neighbour over 100 um, and passes those that meet TM2.bR
   release 2.1: 0 failed

Of the 18 recorded figures only the setup slack moved, from 0.312484 to
0.312483 ns. The own IR script gave VDD 1.234% and VSS 0.981% at 1.25
times peak (run 36: 1.233% and 0.981%); current density, clock trunks,
clock insertion and skew, power and the hand-off views gave run 36's
figures. The worst paths are in runs/worst_paths_2_1.rst. CI dry run 43,
on a clean clone of commit ab9da3e with an empty HOME, passed its three
steps in 10.9 minutes (bench 69 s, mutants 27 of 30 and 19 of 20).

Run 45, ``make signoff`` on a clean checkout of commit b950704 with an
empty HOME, which adds only documents and run records to commit ab9da3e,
took 68 minutes, with CI dry run 46 beside it for its first 10. The
layout and the worst paths came out as in run 44 to the last digit, and
the command passed every check, the record against run 44's figures
included; every own check and its test passed:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 172 s
         note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srm_chip12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   drc-tm2                  PASS PASS TM2.bR 0 markers in srm_chip
   release 2.1: 0 failed

The mutant survivors are those of runs 38 and 44 (9, 13, 26 and 97; 27 of
30 and 19 of 20). CI dry run 46, on a clean clone of commit b950704 with
an empty HOME, passed its three steps in 10.2 minutes (bench 69 s).
