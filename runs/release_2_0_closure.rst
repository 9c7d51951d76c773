.. ----------------------------------------------------------------
.. release_2_0_closure.rst  Runs 27 to 30, release 2.0's closure
.. ----------------------------------------------------------------

=====================================================
Runs 27 to 30: release 2.0, closure and release
=====================================================

These runs closed release 2.0 on its frozen RTL: the layout was built
again from scratch under the frozen outline, the sign-off command recorded
its figures, the bench gained the cases of review findings R33 to R36,
and a clean checkout signed off all three releases. Layout runs used 8
threads. The machine of these runs simulates the bench at about 210 us a
second, against about 500 us on the machine of runs 21 to 26, so every
run that simulates took longer than before.

Run 27: layout and sign-off record
==================================

Release 2.0's layout was built from an empty build folder on commit
cc712fa, which fixes the die at 2,399 um. The outline script reported the
rule's die beside the frozen one, and both are 2,399 um.

.. code-block:: text

   standard cells                      47027
   standard cell area                 788763 um2
   SRAM area                          676273 um2
   core side at 52%                   1678.5 um
   outline set by                 frozen die
   die side by the rule              2399.00 um
   die side                          2399.00 um
   core                         360.00 362.88 2039.04 2041.20
   starting utilization                 52.0 %

The netlist of 47,121 cells and 9,119 registers, the placed and routed
slack and the routed picture came out as in run 22, to the last digit:
placed setup +0.221 ns, final setup +0.678 ns and hold +0.104 ns at the
flow's own report. ``make r20-outline-test`` then gave the frozen outline
the same netlist with one 512x32 SRAM more, and the script stopped:

.. code-block:: text

   outline: the frozen 2399.00 um die leaves a core of 2817966 um2, below
   the 2970686 um2 that 52% utilization needs (a 2444.00 um die)

``signoff run signoff/srm_chip12.toml -j 7 --record`` on that layout ran
every check in 104 minutes, with the hand-off and the layouts of releases
1.0 and 1.1 built beside it. Every check passed but record, which failed
only because signoff/pending still held its row. The command wrote the 18
figures to runs/signoff.csv, and the row was dropped.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20)
   PASS  coverage     3 of 3 items passed (99.114 % lines, 97.74 % branches)
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        4 of 4 items passed (die 5,755,201 um2, at most 5,755,201)
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row srm_chip12:record: remove the row
         note: 18 figures were written to runs/signoff.csv, not compared

The figures were those of run 23: setup +0.608 ns and hold +0.098 ns in
every mode, 47,095 cells by the command's count, 102.25 mW with the pads.
The bench of this run was the one before the cases below.

The worst path of each mode (runs/worst_paths_2_0.rst) is listed below
with what would be tried next on it. None needs work for this release.

.. table:: Worst paths of run 27 and the next step on each

   =====  =====  ========  =========================================  ==================================================
   Mode   Check  Slack ns  Path                                       Next step
   =====  =====  ========  =========================================  ==================================================
   func   setup  +0.608    ``mdm_tx_data[6]`` register to its pad     A stronger pad driver cell ahead of the pad, or the
                                                                      register placed against the south pads
   func   hold   +0.098    MBIST data register to the drop trace      A delay cell on the MBIST data bus at that SRAM,
                           SRAM's BIST data input                     whose 0.27 ns hold time sets the path
   shift  setup  +0.815    ``drop_data[4]`` launch register to its    The same as func setup: the 8 ns path delay through
                           pad                                        the output pad
   shift  hold   +0.098    As func hold                               As func hold
   mbist  setup  +0.608    As func setup                              As func setup
   mbist  hold   +0.098    As func hold                               As func hold
   =====  =====  ========  =========================================  ==================================================

Run 28: the bench alone
=======================

After the cases of R33 to R36 joined the bench (commit c684148),
``signoff run signoff/srm_chip12.toml --only bench -j 7`` ran with no
other run on the machine:

.. code-block:: text

   PASS  bench        10 of 10 items passed, 122 s
         note: the runs took 134 s in all; over 40 s makes gatesim and mutants slow

.. table:: Bench runs of run 28

   ==========  =========  ======  ============================================
   Run         Simulated  Time    Cases added since run 27
   ==========  =========  ======  ============================================
   workload    7.93 ms    37.2 s  Profile lowering at twelve (R34)
   pointer     2.56 ms    11.9 s  Two J1 bytes, receive direction (R35)
   radio       6.90 ms    32.5 s  None
   regress     4.15 ms    20.3 s  Slips over MDM_RESET, TEL_RESET and DP_RESET
                                  (R33)
   txpause     6.81 ms    32.4 s  Two J1 bytes, transmit direction (R35)
   ==========  =========  ======  ============================================

The 134.3 s stands against the 40 s of the command and stays a listed
miss (R28, R37). About 95% of the time is the chip's own logic, most of it
its gated clocks, and the simulator ran at 205 to 215 us a second.

Run 29: release 2.0 with --release
==================================

``signoff run signoff/srm_chip12.toml --release`` ran on the working
checkout of commit 2d54c71, whose files differ from the release commit
56c07e5 only in documents, on the layout of run 27 and the bench of the
release. A first start, beside run 30, was stopped 53 minutes in with 17
checks passed, because the machine had run out of memory and the kernel
had killed release 1.1's sign-off run of run 30. The second start, with
6 jobs once release 1.0 and 2.0 of run 30 had ended, passed:

.. code-block:: text

   SIGNOFF PASS srm_chip12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures were those of run 27 (setup +0.608 ns, hold +0.098 ns,
47,095 cells, 102.25 mW).

Run 30: make signoff of the release commit
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit 56c07e5 with
an empty HOME. It built release 1.0's layout, the ECO of release 1.1 on it
and release 2.0's layout, which came out as in run 27 to the last digit,
and ran the sign-off command on the three side by side (3, 3 and 7 jobs),
each followed by its own checks and their tests on bad inputs.

Release 1.1's sign-off run did not end. 25 minutes in, with the three
sign-off runs, run 29 and their DRC and LVS decks sharing the machine's
47 GB, the kernel ran out of memory and killed it (its process held 7.6
GB), so its section of the summary read ``SIGNOFF ERROR (no verdict)``,
and its worst-path report was missing. Its own checks and their tests,
which run after the command, all passed. Run 29 was stopped to free
memory, and ``make signoff-1.1`` was run again in the same checkout once
the memory allowed, beside the other two releases; the summary was then
written again from the three releases' sections with ``make
signoff-summary``.

The first pass of the target ended after 181 minutes (10,873 s) with
exit status 2, because release 1.1 had no verdict. Its summary for the
other two releases read:

.. code-block:: text

   srm_chip sign-off of commit 56c07e5
   release 1.0: signoff/srm_chip.toml
   signoff                  SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 2.0: signoff/srm_chip12.toml
   signoff                  SIGNOFF PASS srm_chip12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.0: 0 failed
   release 2.0: 0 failed

Release 1.0 passed every own check and its test (19 lines), and release
2.0 every one of its 23, among them ``clock-report-stages``,
``spare-cells``, ``outline-test`` and ``spare-cells-test``. Release 2.0's
figures matched run 27's record within 2% in every one of the 18, and
its layout, picture and pad table were those of run 27. On the bench of
the release it gave mutants 27 of 30 and 18 of 20 (the survivors of run
27: 9, 13 and 26 over all modules, 97 and 106 in control, with mutant 14
proved equivalent), coverage 99.17% of lines and 97.85% of branches, and
a bench count of 171.5 s with the other runs beside it. Every gate-level
run of the new bench passed.

The second run of ``make signoff-1.1`` took 137 minutes (8,204 s) and
ended with exit status 0. ``make signoff-summary RELEASES="1.0 1.1 2.0"``
then wrote the summary from the three releases' sections, and exited with
status 0:

.. code-block:: text

   release 1.0: signoff/srm_chip.toml
   signoff                  SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.1: signoff/srm_chip_eco.toml
   signoff                  SIGNOFF PASS srm_chip-eco: 31 passed; not applicable: rebuilt, levels, faults
   release 2.0: signoff/srm_chip12.toml
   signoff                  SIGNOFF PASS srm_chip12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.0: 0 failed
   release 1.1: 0 failed
   release 2.0: 0 failed

Release 1.1 passed its 19 own checks and tests again, with the figures
of run 20. Releases 1.0 and 1.1 gave the slack of runs 12 and 20 (setup
+0.566 ns, hold +0.079 and +0.082 ns). The machine's memory is now a
known limit of ``make signoff``: three sign-off runs side by side with
their DRC and LVS decks reach about 40 GB, and a fourth run beside them
does not fit in 47 GB.

A dry run of CI on a clean clone of commit 2d54c71 with an empty HOME
passed 5 of 5 steps in 290 s, after the sign-off runs had ended.
