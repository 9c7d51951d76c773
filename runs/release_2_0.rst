.. ----------------------------------------------------------------
.. release_2_0.rst  Runs 21 to 26, release 2.0's first pass
.. ----------------------------------------------------------------

=====================================================
Runs 21 to 26: release 2.0, twelve containers
=====================================================

Release 2.0 is release 1.1's function built with twelve containers and
laid out afresh (the plan, section 12). These runs took it from its trial
netlist through its first full pass and sign-off run to its RTL freeze.
Layout runs used 8 threads.

Run 21: trial synthesis at twelve
=================================

Release 1.1's RTL, with nothing changed but ``CONTAINERS = 12`` in
``srm_chip``, was synthesized with release 1.0's script and settings, and
the outline script applied the plan's rule to it.

.. code-block:: text

   Note: [FLOW-040] 44846 cells, 8780 of them registers, area 2639555.0; the clock of
         8.33 ns is met with 0.05 ns to spare, by an estimate of the layout (wires, clock tree)
   standard cells                      44752
   standard cell area                 754027 um2
   SRAM area                          676273 um2
   core side at 52%                   1658.5 um
   core side from pad ring            1644.0 um
   outline set by               core utilization
   die side                          2379.00 um

The plan records 44,846 cells as release 2.0's size. The bench at twelve
on this RTL passed every run but one: the regression run's loop-back pause
counted 91 receive store slips for container 4 where 105 were due
(1,425.6 us), the loss of review finding R27. A 208 us receive pause with
all twelve containers carried then failed first at 2,300.6 us (container
0's DROP_COUNT ``0x20B`` read 828, 1,007 expected), lost 179 to 207 slips
in every container and set IRQ_STATUS bit 6 at 2,369.0 us. The same case
at nine containers counted every slip (1,006 to 1,014 zero bytes, each
with its restart slip) and left bit 6 clear.

The counter change of the plan's section 12.4 added 2,275 cells, 339 of
them registers (47,121 cells, 0.03 ns to spare by the estimate), and moved
the die to 2,399 um.

Run 22: first layout
====================

Release 2.0's RTL with the counter change, through placement, the clock
tree, routing and the sealed, filled GDS, with spare cells, the clock
trunk and the 120 um strap pitch. Slack is at the slow corner, hold at the
fast corner, both from the flow's own reports.

.. table:: Stages of run 22

   =========  ==========  =========  ==========  ===========  =============  ========
   Stage      Setup (ns)  TNS (ns)   Hold (ns)   Overflow     Cells          Insertion
   =========  ==========  =========  ==========  ===========  =============  ========
   Placement  +0.221      0.000      (ideal)     --           --             --
   Tree       +0.619      0.000      +0.125      --           56,841         2.427 ns
   Global     +0.596      0.000      +0.131      0            58,392         2.719 ns
   Detailed   +0.525      0.000      +0.130      --           58,397         2.597 ns
   Final      +0.678      0.000      +0.104      --           58,397         2.597 ns
   =========  ==========  =========  ==========  ===========  =============  ========

At placement the worst path was a spare flop's reset recovery from
``rst_n``, and the worst ``core_clk`` path had +0.832 ns, so placed timing
was well within 5% of the period and called for no RTL change. Global
routing converged from 953 tracks of overflow in its first pass to 0.
Detailed routing ended with 0 markers and 0 antenna violations.
Utilization was 52.0% at the start, 58.8% placed and 60.3% routed, within
the placement density of 62%.

The clock script ran at every tree stage. Skew was 0.310 ns at the tree,
0.460 ns at global route and 0.437 ns routed, and the modem transmit
registers' branch stayed at 0.82 to 0.93 ns. A first trial with the branch
buffers out at their clusters gave 3.388 ns of insertion at the tree, and
the stock tree on the same placement 3.001 ns, so the branch buffers stand
beside the root.

The first run of the sign-off command on this layout stopped at once in
every check that reads the Verilog netlist: each spare group's tie nets
had the names of their tie cells. The nets were renamed
(``spare_UNIT_N_tie_low``) and the layout built again from placement.

Run 23: first sign-off run
==========================

``signoff run signoff/srm_chip12.toml`` on run 22's layout, every mode
and corner, with 7 jobs, in 46 minutes. Every own check of ``make
signoff`` and its test on a bad input also ran on this layout, and all
passed once the pad table for the 2,399 um die (doc/srm_chip_2_0_pinout.rst)
was written.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2126 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 27 (all): rtl/demapper.v:738: u_core.u_demapper.g_cont[10].g_bank.code_just inverted
   FAIL  drc          3 of 6 items passed, 2730 s
         fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
         fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... [%]: 25.00'
         fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio ... [%]: 25.00'
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for srm_chip12: run once with --record, and commit it
   SIGNOFF FAIL srm_chip12 (not signed off): 27 passed; failed: mutants, drc, record;
         not applicable: frozen, rebuilt, levels, faults

Every other check passed: setup +0.608 ns and hold +0.098 ns in every
mode, LVS, gate-level runs, crossings, equivalence, antennas, the grid and
static IR drop (0.60% at the workload, limit 1.6%). Coverage was 99.1% of
lines and 97.7% of branches. runs/worst_paths_2_0.rst gives the worst
setup and hold path of each mode.

.. table:: Worst path of each mode, run 23

   =====  =====  ========  ======================================  ===============================
   Mode   Check  Slack ns  Start point                             End point
   =====  =====  ========  ======================================  ===============================
   func   setup  +0.6081   u_core.u_mdm_tx.tx_data[6]              mdm_tx_data[6]
   func   hold   +0.0976   u_core.u_mbist.din_q                    u_core.u_drop_trace_ram.u_macro
   shift  setup  +0.8151   u_core.u_drop_launch.data[4]            drop_data[4]
   shift  hold   +0.0976   u_core.u_mbist.din_q                    u_core.u_drop_trace_ram.u_macro
   mbist  setup  +0.6081   u_core.u_mdm_tx.tx_data[6]              mdm_tx_data[6]
   mbist  hold   +0.0976   u_core.u_mbist.din_q                    u_core.u_drop_trace_ram.u_macro
   =====  =====  ========  ======================================  ===============================

**Mutants.** Survivor 27 swaps container 10's counts of received
positive and negative justifications. At nine containers container 10 was
unused, and only container 7's received justifications were checked. The
radio run now plays the far end's justification sequence on containers 6
to 10 at once, each compared exactly, with no longer run. On a copy with
the mutation the radio run fails ("container 10 positive justifications
received: counter 2a2 is 2, expected 1"); the design is unchanged. The
same check also catches survivor 3, container 10's J1 trace index.

**DRC.** Each density figure was just under its minimum: global GatPoly
14.876% (15%), Metal2 24.210% and 24.964% and Metal3 24.265% (25%) in the
800 um windows across the centre band, which hold both 256x32 rows. The
sign-off command counts no metal inside an SRAM. Release 2.0's fill takes
a taller GatPoly bar in the Activ and GatPoly rows, 0.8 um from the Activ
bar (the GatPoly fill spacing), and on Metal2 and Metal3 a 0.43 um spacing
with a second pass of 1 by 2 um blocks. Larger first squares were tried
and gave less, since the free space between routes is narrow there. The
kit's density deck on the new fill gives:

.. table:: Density before and after, release 2.0

   =========================  ==========  ==========  =========
   Rule                       Run 23      New fill    Limit
   =========================  ==========  ==========  =========
   GFil.g global GatPoly      14.876%     15.79%      >= 15%
   M2Fil.h (1200,800) window  24.210%     25.75%      >= 25%
   M2Fil.h (400,800) window   24.964%     26.37%      >= 25%
   M3Fil.h (1200,800) window  24.265%     26.03%      >= 25%
   Metal2, Metal3 global      44.5, 51.5  46.4, 52.8  35 to 60%
   =========================  ==========  ==========  =========

The kit's filler rule tables found no marker on the new fill, and release
1.0's fill is unchanged shape for shape, since the options are passed for
release 2.0 alone.

**Record.** runs/signoff.csv holds no figures for release 2.0 yet. The
row stays in signoff/pending until its closure run records them.

Run 24: repeated mutant runs
============================

``signoff run signoff/srm_chip12.toml --only bench,mutants`` three times
in a scratch checkout with ``patience = 3``, twice at commit 54cbba9 and
once at a1eccb6, to show that the equivalent mutant's proof is decided
each time (review finding R25).

.. table:: Mutant runs of release 2.0

   ======  =======  ==============  ==============  ============================
   Run     Commit   All             Control         Mutant 14 (lost reset)
   ======  =======  ==============  ==============  ============================
   23      0976709  25 of 30        18 of 20        proved equivalent
   24, 1   54cbba9  25 of 30        18 of 20        proved equivalent
   24, 2   54cbba9  25 of 30        18 of 20        proved equivalent
   24, 3   a1eccb6  27 of 30        18 of 20        proved equivalent
   ======  =======  ==============  ==============  ============================

Release 1.0's bench with the same setting also proved it (26 of 30, 16 of
20). The survivors at a1eccb6 are the lost reset of the add counter's read
flag, a 512x32 read enable during writes and a receive store state
compare in all, and a 256x32 read enable and a pointer generator skid
case in control, each of which release 1.x also left.

Run 25: DRC with the new fill
=============================

``signoff run signoff/srm_chip12.toml --only drc`` on run 22's routed
layout with the fill of commit c74e4d4, in 45 minutes, with other runs
beside it. The kit's 863 rules with the density deck and the extra rules
found no marker.

From the run's report.json:

.. code-block:: text

   drc: pass, 2719.2 s; drc_violations 0
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 863 KLayout rules, density
   note       not counted: 1046 markers inside black boxes, where a bond pad meets its I/O cell

Run 26: make signoff of all three releases
==========================================

``make signoff THREADS=8`` on a clean checkout of commit 2d38d79 with an
empty HOME, in 84 minutes. It built release 1.0's layout, the ECO of
release 1.1 on it and release 2.0's layout, and ran the sign-off command
on the three side by side (3, 3 and 7 jobs), each followed by its own
checks and their tests on bad inputs.

.. code-block:: text

   release 1.0: SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.1: SIGNOFF PASS srm_chip-eco: 31 passed; not applicable: rebuilt, levels, faults
   release 2.0: SIGNOFF OPEN srm_chip12 (not signed off): 29 passed; open: record;
                not applicable: frozen, rebuilt, levels, faults
   release 1.0: 0 failed
   release 1.1: 0 failed
   release 2.0: 1 failed

Every own check and every test on a bad input passed for all three
releases; the one count against release 2.0 is its verdict, which is
OPEN and not PASS, so ``make signoff`` exited with status 2, as it must
while a release is not signed off. Releases 1.0 and 1.1 gave the figures
of runs 12 and 20 (setup +0.566 ns, hold +0.079 and +0.082 ns, mutants 26
of 30). Release 2.0 gave setup +0.608 ns and hold +0.098 ns with the same
worst paths as run 23, 0 DRC markers with the new fill, mutants 27 of 30
and 18 of 20, coverage 99.1% of lines and 97.7% of branches, and 16 scan
chains of 573 to 575 flops. The bench took 55.8 s by the command's count,
with the other two sign-off runs beside it. Mutant 14 was proved
equivalent in each of the three releases' runs.

A first attempt of this run, on commit a210ecd, built releases 1.0 and
1.1 but stopped in release 2.0's floorplan stage ("No rule to make target
2_1_floorplan.sdc"), because the flow's stages ran with the jobs of the
side-by-side sign-off runs. It was stopped, and commit 2d38d79 builds
release 2.0's layout with one job.
