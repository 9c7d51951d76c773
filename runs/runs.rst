.. ----------------------------------------------------------------
.. runs.rst  Table of layout runs and their records
.. ----------------------------------------------------------------

=====================
Burgee-SRM run table
=====================

Each run that decided something has a record in this folder. The table
lists every run, newest last. Slacks are at the slow corner (1.08 V,
125 C) with 5% OCV and the specified uncertainty, hold at the fast corner;
before the clock tree the clocks are ideal. Cell counts are synthesized
standard cells, buffers and inverters included, pads and SRAMs excluded.

.. table:: Runs

   ===  ==========  ===================  ===========  =========  ===========  ==========  ========  =========  ===========================
   No.  Commit      Stage reached        WNS (ns)     TNS (ns)   Hold (ns)    Overflow    DRC       Cells      Record
   ===  ==========  ===================  ===========  =========  ===========  ==========  ========  =========  ===========================
   1    (sweep)     Synthesis            --           --         --           --          --        38,356 to  containers
                                                                                                    44,517
   2    06f7d47     Detailed placement   +0.685       0.000      -0.466       --          --        38,346     first_placement
   3    977ca2c     GDS, sealed          +0.623       0.000      +0.096       273 tracks  0         46,346     first_route
   4    dbf4440     Sign-off, stopped    +0.608       0.000      +0.079       220 tracks  fill      46,977     first_signoff
   5    11a846f     make signoff         +0.524 (S)   0.000      +0.043 (S)   95 tracks   0 (S)     46,545     first_full_pass
   6    9449b7a     make signoff         +0.454 (S)   0.000      +0.060 (S)   149 tracks  0 (S)     46,516     first_full_pass
   7    82ae7f5     make signoff         +0.454 (S)   0.000      +0.060 (S)   149 tracks  0 (S)     46,516     handoff_and_bench
   8    3dc923d     make signoff         +0.454 (S)   0.000      +0.060 (S)   149 tracks  0 (S)     46,516     handoff_and_bench
   9    (trial)     GDS, sealed          +0.563 (S)   0.000      +0.074 (S)   1 track     0         46,729     closure
   10   521fe92     GDS, sealed          +0.566 (S)   0.000      +0.079 (S)   0           0         47,180     closure
   11   b6704c0     make signoff         +0.566 (S)   0.000      +0.079 (S)   0           0 (S)     47,180     closure
   12   5e6bedf     make signoff         +0.566 (S)   0.000      +0.079 (S)   0           0 (S)     47,180     release_1_0
   13   5e6bedf     signoff --release    +0.566 (S)   0.000      +0.079 (S)   0           0 (S)     47,180     release_1_0
   14   a487b1a     ECO, GDS sealed      +0.630       0.000      +0.100       --          0         47,464     eco_release_1_1
   15   5653b1b     ECO, slack checks    +0.566 (S)   0.000      +0.079 (S)   --          0         47,464     eco_release_1_1
   16   e9091cf     ECO, slack checks    +0.566 (S)   0.000      +0.079 (S)   --          0         47,474     eco_release_1_1
   17   (trial)     ECO, GDS sealed      +0.630       0.000      +0.100       --          0         47,456     eco_release_1_1
   18   e379e0a     ECO, slack checks    +0.566 (S)   0.000      +0.082 (S)   --          0         47,796     eco_release_1_1
   19   1c1432b     make signoff, both   +0.566 (S)   0.000      +0.082 (S)   --          0 (S)     47,796     release_1_1
   20   e95dd88     make signoff, both   +0.566 (S)   0.000      +0.082 (S)   --          0 (S)     47,796     release_1_1
   21   (trial)     Synthesis, 12        --           --         --           --          --        44,846     release_2_0
   22   0976709     GDS, sealed, 12      +0.678       0.000      +0.104       0           0         47,095     release_2_0
   23   0976709     Sign-off, 12         +0.608 (S)   0.000      +0.098 (S)   0           3 (S)     47,095     release_2_0
   24   a1eccb6     Mutants, 12          --           --         --           --          --        --         release_2_0
   25   c74e4d4     DRC, 12              --           --         --           --          0 (S)     --         release_2_0
   26   2d38d79     make signoff, all    +0.608 (S)   0.000      +0.098 (S)   0           0 (S)     47,095     release_2_0
   27   cc712fa     Sign-off, record     +0.608 (S)   0.000      +0.098 (S)   0           0 (S)     47,095     release_2_0_closure
   28   c684148     Bench, 12            --           --         --           --          --        --         release_2_0_closure
   29   2d54c71     signoff --release    +0.608 (S)   0.000      +0.098 (S)   0           0 (S)     47,095     release_2_0_closure
   30   56c07e5     make signoff, all    +0.608 (S)   0.000      +0.098 (S)   0           0 (S)     47,095     release_2_0_closure
   31   (trial)     ECO, stopped, 2.1    -2.546       --         --           --          0         46,598     release_2_1
   32   ba37bc7     ECO, GDS sealed      +0.678       0.000      +0.104       --          0         47,284     release_2_1
   33   863ad65     GDS, sealed, 2.1     +0.523       0.000      +0.101       --          0         46,598     release_2_1
   34   (trial)     GDS, sealed, 2.1     +0.462       0.000      +0.096       --          0         46,598     release_2_1
   35   a003cda     GDS, sealed, 2.1     +0.312 (S)   0.000      +0.040 (S)   1 track     0         46,598     release_2_1
   36   9a6dc34     make signoff, 2.1    +0.312 (S)   0.000      +0.040 (S)   1 track     0 (S)     46,572     release_2_1
   37   9a6dc34     CI, 2.1              --           --         --           --          --        --         release_2_1
   38   2c9199c     make signoff, 2.1    +0.312 (S)   0.000      +0.040 (S)   1 track     0 (S)     46,572     release_2_1
   39   2c9199c     CI, 2.1              --           --         --           --          --        --         release_2_1
   40   7aa328f     CI, 2.1              --           --         --           --          --        --         release_2_1
   41   (trial)     GDS, sealed, 2.1     +0.578       0.000      +0.076       1 track     2 TM2.bR  46,572     release_2_1
   42   ab9da3e     GDS, sealed, 2.1     +0.578       0.000      +0.076       1 track     0 TM2.bR  46,572     release_2_1
   43   ab9da3e     CI, 2.1              --           --         --           --          --        --         release_2_1
   44   ab9da3e     make signoff, 2.1    +0.312 (S)   0.000      +0.040 (S)   1 track     0 (S)     46,572     release_2_1
   45   b950704     make signoff, 2.1    +0.312 (S)   0.000      +0.040 (S)   1 track     0 (S)     46,572     release_2_1
   46   b950704     CI, 2.1              --           --         --           --          --        --         release_2_1
   ===  ==========  ===================  ===========  =========  ===========  ==========  ========  =========  ===========================

Figures marked (S) are the sign-off command's, with its own extraction,
in every mode; the others are the flow's final report. The overflow column
gives the global route's first routes up to run 8 and the count before
detailed routing from run 9 on (81 tracks for run 8). Run 9 is commit
521fe92 without its narrower rail stacks and hold margin, run in a scratch
checkout. The DRC column of
run 4 names the fault that the kit's deck found (fill off the drawing
grid). runs/signoff.csv holds the main figures of run 11, written by the
sign-off command's ``--record`` option (``make signoff
SIGNOFF_RECORD=--record``), with its power and bench figures renewed by
``signoff run --only power,bench --record`` on the bench of release 1.0;
runs 12 and 13 matched all 20 within 2%. Runs 14 to 18 are ECOs of
release 1.1 on run 12's routed layout, with no global route of their own;
their DRC column counts the router's markers, and run 17 took a changed
patch in a scratch checkout. Runs 19 and 20 built release 1.0 and its ECO from
scratch and signed off both; the row gives release 1.1's figures, and
release 1.0's were those of run 12 in both.
Runs 21 to 24 are release 2.0, twelve containers, laid out afresh on a
2,399 um die. Run 21 synthesized release 1.1's RTL with twelve containers
in a scratch checkout, and its count is release 2.0's size in the plan;
the later rows count release 2.0's RTL, with its event counters. Run 23's
DRC column counts the kit's density rules that failed, with no other
marker. Run 24 is three runs of the sign-off command's bench and mutant
checks, repeated to show the equivalent mutant's proof decided each time.
Run 25 is the command's DRC check alone on run 22's layout with release
2.0's new fill. Run 26 built and signed off all three releases from a
clean checkout; its row gives release 2.0's figures, and releases 1.0 and
1.1 gave those of runs 12 and 20. Runs 27 to 30 closed release 2.0: run 27
built its layout again from scratch under the frozen outline and recorded
its figures with ``--record``, run 28 is the bench alone on a quiet
machine, run 29 is ``signoff run --release`` on release 2.0's layout and
bench as committed, and run 30 built and signed off all three releases
from a clean checkout of the release commit. Runs 31 to 36 are release
2.1: run 31 took the whole patch of the time as an ECO on release 2.0's
layout and stopped on its setup check, run 32 is that ECO trial as
committed with two mends, runs 33 to 35 laid release 2.1 out afresh in
the frozen outline (run 34 in the working checkout between two commits),
and run 36 built and signed it off from a clean checkout, recording its
figures. Runs 37, 39 and 40 are CI dry runs, and run 38 signed off the
release commit from a clean checkout. Run 40 checks a change to the
interface specification alone (3 of 3 steps passed in 12.2 min); it ran on
a clone of the same tree before its commit message was reworded. Runs 41
to 44 give release 2.1's supply ring 5 um between its rails for rule
TM2.bR: run 41 built release 2.1's layout with the 4 um ring of commit
2c9199c and run 42 with the 5 um ring, each in a working checkout and
judged by the own check ``drc-tm2`` alone (its markers in the DRC column;
slacks by the flow's own report); run 43 is a CI dry run and run 44 built
and signed off the ring commit from a clean checkout, recording its
figures; run 45 signed off the next commit of documents and records from
a clean checkout, with run 46, a CI dry run, beside it. Run 31's WNS is
that of the ECO's worst new path. Runs 31 to 35 count the cells of their
own synthesized netlist, and the overflow of runs 33 and 34 was not read.
