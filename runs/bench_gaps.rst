.. ----------------------------------------------------------------
.. bench_gaps.rst  Bench gaps of the review, closed on the RTL
.. ----------------------------------------------------------------

==============================================
Bench gaps of the design review, closed
==============================================

The speed rework of the bench in commit 3dc923d left seven gaps, which the
design review lists. This record covers the bench commits 6268969 to
b5d7862, which close six of them, and the runs that measured the bench
afterwards. The RTL, the constraints and the layout are unchanged, so no
layout run was made. Every run passes on the RTL.

Changes
=======

The drop checker now counts the data bytes of each container from J1 to
J1, locked or not, until the container restarts. The old test of the
spacing sat behind the reset of its own count and could never fire, and
has gone.

After a stop in mid-frame the checker used to accept N = 1001 whenever the
radio still carried the container with a valid pointer. The modem model
now follows the chip's receive rules (sync, carried set, pointers taken at
once or after three agreeing frames, and restarts) and notes when each
restarted store holds 256 bytes and a J1. The checker places the pointer
generator's decision 180 byte positions ahead of the first H1 of row 3
plus 14 core cycles for each container before it, as its setup engine
works, and compares the refill with it. It requires N = 1001 at once when
the refill came more than 0.5 us ahead, AIS-P when it came later or not
at all, and accepts either inside those 0.5 us, which the drop FIFO and
the receive path take.

The refill decision was found by restarting container 2 in the pointer
run with J1 at several leads into its slot. The margin is the refill's
lead on the decision as the pins show it.

.. table:: Case B1 against the lead of J1 in the slot

   ======  =========  ========================
   Lead    Margin     Next pointer word
   ======  =========  ========================
   520     +2.62 us   N = 1001 at once
   530     +1.00 us   N = 1001 at once
   533     +0.54 us   N = 1001 at once
   534     +0.36 us   N = 1001 at once
   535     +0.22 us   AIS-P frame first
   536     +0.04 us   AIS-P frame first
   540     -0.62 us   AIS-P frame first
   ======  =========  ========================

The step lies between 534 and 535 bytes, so the receive path and the drop
FIFO put the decision 0.22 to 0.36 us nearer the refill than the pins
show. The pointer run now restarts container 2 at both leads as well as
at 720 and 0 bytes.

The interface's SPI timing table asked for 100 ns from ``rst_n`` high to
``spi_cs_n`` low. After ``rst_n`` rises the core reset synchronizer keeps
the SPI pin synchronizer cleared for at most two ``core_clk`` periods, so
the table now gives 16.7 ns. The resets run releases ``rst_n`` just after
a ``core_clk`` edge and begins its first frame exactly 16.7 ns later, with
``spi_cs_n`` 30 ns ahead of the first rising ``spi_sck``. After TEL_RESET
and MDM_RESET a status read follows the releasing write at the 100 ns
frame spacing.

The profile change with a bad header (S5) now comes with every container
settled, and its frame carries the first of three bad headers, so the
sync loss that follows costs no extra frames. MBIST runs at the end of the
workload run with the nine containers carried, and the mbist run is gone.

Checks on bad inputs
====================

Each new check was run once on a bad input, from a copy of the bench in
the build folder with the fault planted behind a plusarg. None of these
faults is in the repository. The copy was built as the bench is, and each
run was started as ``Vsrm_tb +test=RUN PLUSARG +period_ns=8.333``.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 25 30 45

   * - Run and plusarg
     - Fault
     - First report
   * - workload ``+plant_j1_drop=3``
     - J1 mark of drop container 3 dropped once
     - ``drop container 3: more than 765 data bytes without a J1``
   * - workload ``+plant_j1_extra=3``
     - J1 mark added at byte 98 of drop container 3
     - ``drop container 3: J1 98 data bytes after the last``
   * - pointer ``+plant_flip=1``
     - prediction after a stop inverted
     - ``container 3 stopped in mid-frame, then pointer word ffff, where its store refilled 1000.000 us ahead of the decision`` (14 errors)
   * - pointer ``+b1_lead=534 +b1_lead2=535``
     - B1 expectations swapped
     - ``container 2 restarted with J1 534 bytes into its slot: N = 1001 at once, expected an AIS-P frame first``, and 535 likewise
   * - resets ``+plant_spi_early=1``
     - first frame with ``spi_cs_n`` falling together with ``rst_n``
     - ``SPI: spi_miso is 1 in bit 0 of the command phase``
   * - resets ``+plant_soft_early=1``
     - the post-reset reads made before TEL_RESET and MDM_RESET
     - ``register 030 reads 00180d00, expected 00000002``, and ``register 006 reads 01ff0071, expected 00000000``
   * - radio ``+plant_s5=1``
     - the header that announces the change bad as well
     - ``drop container 3: byte 00, expected 76``, and on every kept container (454 errors)
   * - workload ``+plant_ais_early=1``
     - AIS-P expected before DP_RESET is written
     - ``container 0 not sent as AIS-P``, and every carried container after it

The last row fails only because the workload run carries traffic when
DP_RESET is written. The old mbist run, with nothing carried, would have
passed it.

Bench time
==========

The simulated time of each run is below, with the mbist run's scenario
now at the end of the workload run. The simulated time is exact, while the
wall time swings by a third with the load of the machine.

.. table:: Simulated time of each run

   ========  ============  ============
   Run       Before (ms)   After (ms)
   ========  ============  ============
   workload  2.110         2.333
   pointer   2.643         2.643
   radio     3.652         3.902
   resets    3.543         3.544
   store     2.422         2.422
   spi       1.524         1.524
   mbist     0.298         --
   Total     16.19         16.37
   ========  ============  ============

The sign-off command counted 42 s and 43 s for the old bench on a quiet
machine, and 37.9 s for the new one with the B1 and S5 cases in place,
before commit b5d7862 gave the radio run back 0.12 ms.
With the machine loaded, the old and the new bench each took 46 s by its
count, one run after the other. In sequence on that loaded machine the
old bench took 33.4 s and the new one 37.9 s, with single runs varying by
1.5 s from one start to the next. The aim of about 35 s is not met. The
bench spends its time in the design at every clock edge, traffic or not,
and five of its six runs begin with the chip's own lock-in of about 0.67
ms (three NORM pointer frames, the store refills and a radio frame), which
no bench setting shortens. A further cut needs fewer runs that each lock
in, or shorter scenarios.

Coverage and mutants
====================

Coverage with ``signoff run signoff/srm_chip.toml --only
design,bench,coverage -j 8`` is unchanged at 98.516% of lines (1,859 of
1,887) and 96.774% of branches (840 of 868), with the same uncovered list.

The one mutant run, on commit a437153, caught 24 of 30 (bar 26) and 15 of
20 in control logic (bar 14). The survivors are the five of the pending
list and one more: the mapper's seen profile toggle stuck at 1 (mutant
30). Moving the restoring profile change of the radio run one frame
sooner had shifted the changes against the parity of the profile toggle.
Commit b5d7862 puts the change back after the AIS-P check, and the radio
run of that commit, built with the same fault in a copy of
``rtl/mapper.v``, fails with ``radio frame 13: next profile 4, the modem
gave 7 one frame before``. The mutant run was not repeated, so 25 of 30
rests on that check.

Four runs
=========

The sign-off command counted 42 s for the six runs above, with the
machine at a load average of about 9, and the modem pause run added
1.357 ms to them. Five of those seven runs began with the chip's own
lock-in, so the scenarios that share the workload's configuration now
follow its steady state in one timeline. After the steady window and its
counter checks the workload run makes the modem pause, then TEL_RESET,
MDM_RESET and DP_RESET as the resets run made them, then test mode and
``rst_n``. The spi run's reset values, the increments of every AU-3 in
one frame and its register writes follow ``rst_n`` while the chip locks
again, and MBIST ends the run. The steady window and the payload figure
are unchanged. The read-and-clear sweep needs running transmit stores,
because its add frame slips also drive the mapper's negative
justifications, so it ends the store run. The pointer run reads the
container count while MBIST clears the counters, which starts its add
bus one drop frame sooner. The resets, spi and pause runs are gone, and
the workload run's watchdog is 9 ms.

The simulated time of each run is below. The pause run is the one that
the modem pause work added, measured on this branch before the fold.

.. table:: Simulated time of each run

   ========  ============  ============
   Run       Before (ms)   After (ms)
   ========  ============  ============
   workload  2.333         6.173
   pointer   2.643         2.518
   radio     3.902         3.902
   resets    3.544         --
   store     2.422         3.052
   spi       1.524         --
   pause     1.357         --
   Total     17.73         15.65
   ========  ============  ============

Two other placements were tried and undone. With the sweep just after
MBIST, where the transmit stores had not restarted, and with three
full-pace frames in the store run instead of four, branch coverage fell to
96.313% (836 of 868). The mapper's negative justification went
unreached::

   rtl/mapper.v:141  mapper  cond_then  used = (just == JUST_NEG) ? 12'd766 : ...
   rtl/mapper.v:416  mapper  cond_then  just = fill_over ? JUST_NEG : ...
   rtl/mapper.v:814  mapper  cond_then  ... ((just == JUST_NEG) ? EV_NEG : EV_POS)

Each count below is the sum of the runs' wall times as the sign-off
command measures them, from
``signoff run signoff/srm_chip.toml --only design,bench,coverage -j 8``
(loaded) or ``--only design,bench -j 8`` (quiet), one bench after the
other. Under load, other jobs kept the machine at a load average of 8 to
11. The quiet counts came later, at a load average of 2 to 4. Where the
command printed no note, its count was under 40 s and the figure is the
sum of the wall times in the run logs.

.. table:: Sign-off counts of the bench

   ===============================  ==========  ==========  ==========
   Bench                            Simulated   Loaded      Quiet
   ===============================  ==========  ==========  ==========
   b6704c0, six runs                16.37 ms    42 s        33.8 s
   057774f, five runs with pause    16.25 ms    43 s        36.4 s
   bb1b485, four runs, no pause     15.15 ms    39.4 s      --
   5a6e640, four runs with pause    15.65 ms    42 s        29.7 s
   ===============================  ==========  ==========  ==========

On a quiet machine the bench now takes about 30 s with the pause
included, against about 37 s for the six runs and the pause run apart.
Under load it still counts 42 s, over the 40 s that the command allows,
and a single start can move by about 3 s. The simulated time is 15.65 ms,
where about 12.5 ms would keep the loaded count under 40 s. What remains is one lock-in for each
configuration that the bench needs (the top profile, the radio run's
priorities and profiles, the store run's three containers at +20 ppm and
the pointer case's own bus), the eight whole frames that the
specification asks of the payload figure, a relock after each reset and
after the pause, and the SPI time of the counter checks. A further cut
needs fewer checks or a shorter pointer case, which this work did not
make.

Coverage and mutants of the four runs
-------------------------------------

Coverage with ``signoff run signoff/srm_chip.toml --only
design,bench,coverage -j 8`` on commit 5a6e640 is 98.622% of lines (1,861
of 1,887) and 96.889% of branches (841 of 868). The fold added the pause,
which reaches two more lines and one more branch than before.

The mutant check, ``signoff run signoff/srm_chip.toml --only mutants -j
8`` on the same commit, caught 26 of 30 (bar 26) and 16 of 20 in control
logic (bar 14), so the mutants row of the pending list is gone. The four
survivors of the draw over all modules are the drop trace index of
container 10, which the 9-container build leaves unused, the event
pipeline's read flag without reset, a 512x32 read enable held low during
writes, whose output no capture uses, and the receive store's
``next_state`` test in its prefetch, whose stall the pointer generator
absorbs. The transmit store's lane mask of the old list is now caught by
the pause.

Gate-level simulation of the four runs was not made, since this branch
has no synthesized netlist. The workload run is now 6.2 ms long, against
a watchdog of 9 ms.

Survivors of release 1.1
========================

On the release 1.1 copy the mutant check caught 26 of 30 (bar 26) and 16
of 20 in control logic. Each of the four survivors of the draw over all
modules was planted by hand in a copy of the patched RTL, behind a
plusarg, and the four runs were repeated with the sign-off command's build
options and start values (``+verilator+rand+reset+1``). A signature of
every output pin, taken at every ``core_clk`` and ``add_clk`` edge, was
compared with the design's. Every run passed, and the table gives the
comparison.

.. table:: Survivors planted in a copy of release 1.1

   ======  ==============================================  ================================
   Mutant  Change                                          Pins against the design
   ======  ==============================================  ================================
   3       Drop trace index of container 10 never moves    Equal in all four runs
   9       ``s0_read`` of the add counters without reset   Equal in all four runs
   13      ``u_rx_ram1`` also reads on every write         Equal in all four runs
   25      Receive store container 7 without prefetch      Four drop bytes differ in
                                                           workload, in test mode
   ======  ==============================================  ================================

Mutant 9 changes no output in any cycle. The flag moves on only as
``s1_read`` and ``s2_read``, and ``s2_read`` acts only together with
``s2_valid`` (the write register, ``rd_ack``, ``rd_data`` and the
write-back all need both). The counters are reset by ``rst_n`` alone,
through the core synchronizer, which holds the reset for at least two
``core_clk`` edges. At each of them ``s0_read`` takes ``issue_read``, which
is 0 while ``read_pending`` is in reset, so from the first edge in reset
the mutant's flag equals the design's. A pulse of ``rst_n`` in test mode,
where the pin drives the reset directly, can end before an edge. The old
flag then reaches ``s1_read`` at the first edge, while ``s1_valid`` takes
the cleared ``s0_valid``, and ``s2_read`` at the second, while ``s2_valid``
is 0. A read or clear after any reset, in its first cycle or later,
returns the same count.

Mutant 13 changes only the macro's output register after a write, which no
capture uses. A store read is issued in cycle c, the macro takes it at the
end of c, ``dout_q`` at the end of c + 1, and the slot captures ``dout_q``
at the end of c + 2 only when ``c_valid`` marks that read. A write in
cycle w reaches ``dout_q`` for cycle w + 2, and a capture there needs a
read issued in cycle w, whose place the write took. MBIST compares
``dout`` two cycles after its own reads, on the BIST port, which ignores
``A_REN``. The planted runs made 13,629 to 82,354 such writes each.

Mutant 3 never acts. The demapper loads its output stage with a container
number only together with a byte to store. A container at or above the
built count has no pointer state and strobes no decision, so no byte of
container 10 is stored and none reaches the trace RAM in the 9-container
build. The index of container 10 stays 0 in the design and the mutant,
and the planted runs counted no trace write of container 10.

Mutant 25 drops the prefetch of container 7's next word, so the store
fetches that word as the head after each drain. The pointer generator
reads a container at most once in 12 byte positions of at least one
``core_clk`` cycle each. In the planted runs the head of container 7
waited at most 8 cycles (5 in the design), and the pointer generator never
stalled. A slot always holds what the SRAM holds, because writes merge
into a slot that is waiting for its word, so outside test mode no byte
changes. While ``test_mode`` is high the SRAM outputs read zero (interface
specification, section 12). The workload run raises it in mid-traffic,
and the design then still sends the word of container 7 that it fetched
before, where the mutant sends zeros. Those are bytes 5,154 to 5,190 of
the frame, 12 apart, between 0.41 and 0.87 us after ``test_mode`` rose.
The specification does not define the drop payload in test mode, which is
static and low in operation, and a check of those bytes would hold the
store to its prefetch depth, which the store with one prefetch word a
container that Run 1 left untried would change. No check was added, and
the bench is unchanged.

Not done
========

The mapper's prediction for slot pointer 764 after a positive
justification is still not reached. A positive justification needs the
transmit store 17 bytes below its centre, which the add bus within its
rules brings only with 17 increments four frames apart (8.5 ms), and the
modem clock within its tolerance far more slowly. The branch stays in the
review's list.
