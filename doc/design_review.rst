.. ----------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------

=============================
Burgee-SRM design review
=============================

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through the requirements and the plan. A second
set of cases (S1 to S5) came from a later reading of the plan, and case B1
from a bench run at another traffic phase. Each finding
below gives the failing case, its severity, the fix now in the plan, the
specification or the RTL, and the test or run that covers it. Severity is
high where data or test access is lost, or where data under a valid
pointer or a pointer word is wrong, and medium where a figure, a count or
a status is wrong. Bench runs are named by their ``+test=`` argument.
Findings R17 to R23 belong to release 1.1, and the runs that cover them
are those of its bench (the patch in eco/), unless a row says otherwise.
Findings R24 to R31 came from a review of release 1.1's records and of
the plan for the twelve-container release 2.0, and R32 to R37 from a
review of release 2.0's first pass. Their runs are those of the
twelve-container bench (the patches in release_2_0/). Findings R38 to R47
came from a reading of release 2.0's RTL against the interface
specification after its sign-off. Release 2.1 mends them, and each is
covered by a case of release 2.1's bench (release_2_0/srm_2_1.patch) that
fails on release 2.0.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - With all idle words at the end of the frame, one carried container drains its store in 7.7 us: the fill swings 718 bytes against a 512-byte store.
     - Content words are spread evenly over the frame by a rule both ends compute; the modem paces within 8 words of even; the thresholds follow the remaining swing.
     - store (one and three slots, 5,000-word frames with 7-word jitter, fill and slips checked); workload (top profile, full pace)
   * - R2
     - High
     - A profile change at the modem's frame boundary lands one or two frames late by FIFO fill, and every container is hit.
     - mdm_tx samples the profile when the modem takes a frame's first word, and the timing from that edge is fixed (specification, section 6.3).
     - radio (change one cycle before, at and after the first-word edge)
   * - R3
     - Medium
     - The profile crosses as a toggle of changes; after two changes and a DP_RESET the toggle history matches and the mapper keeps its reset profile.
     - The held profile is re-sent with a toggle at every transmit first word.
     - workload (DP_RESET after two profile changes)
   * - R4
     - Medium
     - The generator samples fill once per SDH frame while it has a sawtooth within each radio frame: needless adjustments.
     - The demapper latches every fill at each radio sync word; thresholds 32 bytes apart lie beyond the swing.
     - store +ppm=20 (adjustments counted on both buses and bounded)
   * - R5
     - High
     - An upstream NDF moves J1 by more than one byte; the drop side sends the new pointer without NDF, and bit errors move pointers.
     - The slot overhead carries a new data code; a new J1 is taken on it or after three agreeing frames; NDF with every move.
     - radio (NDF on the add bus, bit errors on slot pointers, three agreeing wrong pointers)
   * - R6
     - High
     - Twelve increments in one frame need 24 RAM cycles within 18.5; a clear-on-read meeting an increment loses or doubles it.
     - 16-entry event queue; read-and-clear is an operation of the same pipeline.
     - workload (all AU-3s justified in one frame after rst_n); store (read-and-clear swept around add frame slips)
   * - R7
     - High
     - In shift, a scanned reset synchronizer or soft-reset bit asserts a reset mid-shift.
     - With test_mode high every reset comes from the rst_n pin and the soft bits are masked.
     - Scan shift simulation of the routed netlist (make scan-sim) in runs 5 and 6: all 16 chains of 471 to 474 flops shift 0011 with rst_n high, no reset net moving, and the chain trace finds no fault
   * - R8
     - High
     - During DP_RESET the drop bus loses frame instead of showing AIS-P.
     - The drop frame counter and the AIS-P substitution are reset only by rst_n.
     - workload (DP_RESET and TEL_RESET alone, framing and AIS-P on the drop bus, then MBIST under DP_RESET with every carried container sent as AIS-P)
   * - R9
     - High
     - A TEL_RESET returns one FIFO end to 0 while the other stays: stale reads, lost bytes.
     - Each reset clears both ends of every FIFO with an end in its domain.
     - workload (each soft reset and rst_n alone in traffic after the steady state, then relock and check the data)
   * - R10
     - Medium
     - The locked cell count of 62,000 lets 93,000 logic cells pass the size check.
     - Not changed: a ceiling at twice the estimate; the size is held by CONTAINERS and the outline.
     - Run 1 (container count from synthesis)
   * - R11
     - Medium
     - The throughput figure did not say whether it is one container or the sum.
     - payload_mbps is the sum in the lower direction over at least eight frames.
     - workload (FIGURE payload_mbps)
   * - R12
     - Medium
     - The modem output budget left out clock to Q; a balanced tree exceeds the 1.2 ns left.
     - The transmit registers get their own short mdm_clk branch.
     - Clock script on run 11: transmit registers at 0.823 to 0.910 ns against 1.735 to 1.826 ns for the other mdm_clk sinks; sign-off slack met in every mode (+0.566 ns worst); their core and scan loads sit behind a buffer so that hold repair stays off the pad path
   * - R13
     - Low
     - IR drop and current density could not be judged without a power figure.
     - The grid is first sized for 150 mW and resized from the workload's power: 44.7 mW measured, straps moved from a 90 um to a 180 um pitch.
     - IR, EM and trunk-current scripts on run 11 with the workload's steady activity (44.28 mW in the core): drop 1.683% and 1.078% at 1.25 times, current density and trunk current within 50% of the LEF limit everywhere; sign-off IR 0.60% at the workload
   * - R14
     - Medium
     - The 10 pF board load was applied to every pad, but the specification gives it for the modem pins. Every tri-state pad of the kit has delay tables that end at 10 pF, so ``spi_miso`` saw 10.35 pF and its timing was extrapolated in every mode and corner.
     - ``spi_miso`` drives the SPI host's own line at an 8 pF board load; the other pins keep 10 pF (interface specification, section 1). The tri-state pad stays.
     - The sign-off command's electrical and sdc checks, with ``set_load 8.0`` on ``spi_miso`` in the port constraints
   * - R15
     - Medium
     - Two mutants survived because no run made the modem break the 8-word pace rule, so the stores' slip paths were reached by no test, and the specification did not say what a carried container shows when the modem pauses too long.
     - Interface specification section 7.3 states the behaviour for pauses up to a fill of 1,023 bytes (125.5 us from the centre): transmit stores past 480 restart their slot with one slip and pointer 1023, receive stores count one slip for each missing byte and restart below a fill of 32, with no radio word lost. The reference model carries it.
     - workload (the modem holds ``mdm_tx_en`` and ``mdm_rx_en`` low for 2,135 words, 42.7 us: each paused frame's bytes against the store ring, one transmit slip and one pointer-1023 entry per container, receive slips within bound, AIS-P and N = 1001 on the drop bus, relock); the transmit-store lane mask mutant is caught, the receive-store prefetch mutant is not (below)
   * - R16
     - Medium
     - The drop checker's check of more than 765 bytes between J1 bytes could never fire, and the mbist run's AIS-P check carried no container, so both passed without the function they check.
     - Each check was made able to fail and was seen to fail once on a planted fault (list below; runs/bench_gaps.rst gives the commands and the failing lines).
     - workload and every drop-side run (J1 spacing); workload (MBIST under DP_RESET with every carried container as AIS-P)
   * - S1
     - High
     - The header position depended on the profile and slot map that it carries, so a profile change hit every kept container.
     - The header is frame words 0 to 3; the other content words are spread over words 4 to F - 1.
     - radio (profile changes: kept slots lose no byte)
   * - S2
     - High
     - AIS or LOP on a carried add container had no code: the far end sent a valid pointer over meaningless payload.
     - Pointer 1023 marks a slot with no valid VC-3, and the far end sends AIS-P; recovery restarts the slot with NDF.
     - pointer (AIS and LOP on carried containers: pointer 1023, then AIS-P on the drop bus)
   * - S3
     - High
     - A justification can leave a frame with no J1 or with two, and each justification moved the offset.
     - The pointer counts data bytes to the next J1, past the frame end if need be; the prediction allows for justification.
     - workload (a justification every frame), store +ppm=20 (no new data code outside restarts)
   * - S4
     - High
     - DP_RESET cleared the drop FIFO that must carry AIS-P during that reset.
     - The drop FIFO is cleared only by rst_n and TEL_RESET.
     - workload (DP_RESET alone: J0 and AIS-P on the drop bus)
   * - S5
     - High
     - One bad header after a profile change lost every container for about 1 ms.
     - Each header carries the next frame's profile and map under its CRC, and a change applies one frame later.
     - radio (a change made with every container settled, whose frame has the first of three bad headers: no kept container hit, two CRC errors counted and sync kept until the third)
   * - B1
     - Medium
     - A J1 move early in a drop pointer frame refills the store before the next pointer row. The specification asked both for AIS-P in that frame and for the new pointer as soon as the store holds 256 bytes and a J1.
     - Section 9.3 settled: the refilled restart sends its pointer with N = 1001 at once, and AIS-P comes first only while the restart is incomplete.
     - pointer (container 2 restarted 35 us into a drop pointer frame with J1 720, 534 and 535 bytes into its slot; at 534 and 535 the store refills just before and just after the setup engine reads it)
   * - R17
     - High
     - A transmit pause that adds 768 bytes or more to a store wraps its 10-bit fill. Pauses of about 131 to 204 us lose 1,024 bytes of a slot with no slip counted, and longer ones alias the fill into the justification range, so a slot carries bytes from the wrong place under a valid pointer with no alarm at either end.
     - Release 1.1: a store written onto a place still unread since its last centring is marked overrun, and the mark restarts its running slot at the next slot overhead with one slip and pointer 1023 until refilled, for any pause length (interface specification, section 7.3). Made as an ECO on release 1.0's routed layout.
     - txpause (release 1.1): pauses of 6,750, 10,000 and 50,200 words after word 300 and 10,000 words after word 6,240, each with pointer 1023 in the model's frame, one new data code at the return and ADD_COUNT ``16n + 10`` exactly 1. On release 1.0 each case fails first on its pointer check (pointer 280 and a new data code where 1023 is due, at 1,039 us for the first case) and then on a slip count of 0
   * - R18
     - Low
     - No run record gave a worst path, so the binding paths of each mode could not be read without a rerun.
     - Every sign-off run writes the worst setup and hold path of each mode at its corner from the command's timing reports.
     - ``make signoff`` (worst-paths step of each release); the worst paths of release 1.0 and of the ECO in the run records
   * - R19
     - Medium
     - The mutant catch stood at exactly the bar, one catch rested on a single store event, and one equivalent mutant's proof was undecided in one run of eight.
     - A transmit pause of 10,501 words, the 42.7 us pause's store geometry two laps on, catches the lane mask mutant a second time. No better test was found for another survivor (list below). The design is unchanged.
     - txpause (the 10,501-word case fails with the lane mask ignored and passes on both releases); workload
   * - R20
     - High
     - An overrun mark taken against the old read count would be set by every refill: a container entering the carried set, or one held through MDM_RESET, is written while nothing reads it, so it would restart again with a slip.
     - The mark counts only writes since the slot's last centring, clears at centring and DP_RESET, and restarts only a running slot. Another restart cause takes precedence and counts nothing.
     - regress (both releases): a container entering the carried set at a profile change and MDM_RESET held until every carried container is AIS-P on the drop bus, each with ADD_COUNT ``16n + 10`` exactly 0
   * - R21
     - High
     - A receive store cannot wrap under a modem pause, because its reads stop at empty, so receive pause cases cannot fail on release 1.0. A receive store wraps when its reads stop while the demapper writes: TEL_RESET held, or ``add_clk`` stopped, for longer than 125 us.
     - The receive stores carry the same overrun mark. An overrun receive store restarts its container at the next pointer frame with one slip, also in the frame after a new data flag.
     - regress (both releases): a receive pause and a loop-back pause, each with DROP_COUNT ``16n + 11`` exactly one more than the 0x00 bytes that the drop monitor counts, and the loop-back pause with ADD_COUNT ``16n + 10`` exactly 1. rxstop (release 1.1): TEL_RESET held and ``add_clk`` stopped for 140 to 160 us, each with AIS-P at the next pointer frame, one slip and one new data flag. On release 1.0 both rxstop cases fail (no AIS-P at 1,068 us and at 2,218 us)
   * - R22
     - Medium
     - The mapper decides a frame's slot overheads ahead of the pins, so the frame after a pause that starts near a frame's end can carry a valid pointer over bytes read after the overrun.
     - Section 7.3 exempts the frames whose overheads were formed before the pause and gives the lead, measured at 17 and 15 words for the two slots of a two-slot frame. The model carries it.
     - txpause (release 1.1): a 10,000-word pause after word 6,240 of 6,250 restarts both slots two frames after the paused one
   * - R23
     - Medium
     - The ECO takes filler out of filled rows, and new flops off the scan chains would break the scan plan.
     - Every new flop goes on a chain. The frozen table lists the 20 new flops and the 205 swept gates. Removed fillers are not listed, because the frozen check leaves filler cells out of placement and fails an exception that matches no change.
     - Sign-off command's frozen and placement checks and the scan shift simulation of the ECO (16 chains of 472 to 475 flops)
   * - R24
     - Medium
     - The lapped-frame check failed the design on a 10,460-word transmit pause, at a byte put on the add bus 868 ns before its take. Its margin was raised to 1 us and the case replaced without a measure of the design's latency, so neither a margin below that latency nor a stale byte under a valid pointer was shown.
     - The time from the add bus to the store write was derived from the RTL (half an add_clk cycle to capture, one to the add FIFO, up to one core cycle to the synchronizer plus three to the framer, three through the interpreter, one to the SRAM): 77.6 to 86.0 ns, 94.3 ns with a late synchronizer. The bench saw 77.62 to 85.95 ns over 344,000 bytes. The check dates a byte against the modem's take, so its margin is 95 ns plus 19 + 3 ceil((F - 4) / (C - 4)) words for the read-to-take time, 1,015 ns at two slots and 595 ns at twelve. The fixed 1 us was below the read-to-take time at one slot (up to 1,318 ns measured). The byte of the 10,460-word case was not stale.
     - txpause: the 10,460-word case passes with the derived margin and fails with 800 ns ("data byte 339 from 849 ns before the take"), as on release 1.1
   * - R25
     - Medium
     - One equivalent mutant's proof stayed undecided in one run of eight, so CI could fail on an unchanged commit while the catch stood at the bar.
     - Every tool of the sign-off command gets three times its default time-out (``patience = 3``). The bar is unchanged.
     - Mutant runs of release 2.0 (run 23 and the three of run 24) and of release 1.0's bench, all with the new setting, and run 26 of all three releases: mutant 14 proved equivalent in each of the eight
   * - R26
     - Low
     - A fresh clone has no tags, so release names that point at tags lead a new user nowhere.
     - The README names each release by its commit. No target reads a tag.
     - A fresh clone of the project in each CI dry run and ``make signoff`` run
   * - R27
     - High
     - At twelve containers a long receive pause gives 73.4 M receive store slips a second against the counter pipeline's 60 M, so the 16-entry queue fills within about a microsecond and slip counts are lost at every deep fade.
     - Release 2.0 gathers receive store slips in a pending count for each container, which one read-modify-write adds in one go, and grows the queue to 32 events. Every event is counted in exactly one read, and the pending counts are reset by ``rst_n`` alone (interface specification, section 10.3).
     - regress: a 208 us receive pause with every container carried at the top profile, each DROP_COUNT ``16n + 11`` compared exactly with the container's 0x00 bytes on the drop bus plus the restart, and IRQ_STATUS bit 6 clear. Release 1.1 built with twelve containers fails it first at 2,300.6 us (container 0 reads 828, 1,007 expected), loses 179 to 207 slips in every container and sets bit 6 at 2,369.0 us. Release 1.1 at nine counts every slip
   * - R28
     - Medium
     - The bench at twelve containers would run over the command's 40 s.
     - The seven runs became five by sharing lock-ins (the drop-side stop cases run inside regress, the store cases inside radio), and the workload's counter reads moved into its pause and steady window. Not met: see the weaknesses below.
     - The bench's time by the sign-off command's count
   * - R29
     - Medium
     - ``core_clk`` insertion stood at 3.27 ns of 3.5 at nine and moved by 0.3 ns between layouts, while twelve containers add about 1,200 sinks.
     - A trunk to a root buffer at the core's centre and three branch buffers beside it (add stores, drop stores, centre band), each balanced by the tree builder. Insertion 2.43 ns at the first tree against the budget of 3.1 ns.
     - Clock script at the tree, global route, detailed route and final stages of release 2.0
   * - R30
     - Medium
     - Spare flops off the scan chains would fail the floorplan check and break full scan.
     - Each spare flop is clocked from its local ``core_clk`` leaf, reset by the core reset and stitched into its nearest chain with its data input tied.
     - Floorplan check and scan shift simulation of release 2.0 (16 chains of 573 to 575 flops)
   * - R31
     - Medium
     - A change to the shared RTL made for twelve containers could rename release 1.0's cells and fail release 1.1's frozen check.
     - Release 2.0's changes stand in a patch of their own on release 1.1's copy. Shared layout scripts take new behaviour only from release 2.0's settings. ``make signoff`` signs off all three releases.
     - ``make signoff`` on a clean checkout, all three releases
   * - R32
     - Medium
     - Release 2.0's outline is computed again from every synthesis after its RTL freeze, so a change in synthesis moves the die and core under a frozen floorplan, pad table and spare-cell map, which a later metal-only change needs to stay put.
     - Release 2.0's layout settings fix the die at 2,399 um and with it the core. The outline script still reports the 52% rule's die for each netlist, and stops the build when the frozen core is the smaller (plan, section 12.2).
     - outline-test, in CI and among release 2.0's own tests in ``make signoff``: the frozen netlist with one 512x32 SRAM more stops the outline script (a 2,444 um die by the rule)
   * - R33
     - Medium
     - The receive slip gathering was tested only in its ordinary case, so a wrong pending limit, a lost-count flag that never sets and a soft reset that clears the pending counts passed the bench.
     - The regress run puts MDM_RESET, TEL_RESET and DP_RESET between receive slips and their read, at twelve containers with pending counts in use, and compares every count exactly. The limit of 15 is out of reach: one container gains at most one slip every 12 core cycles, since the pointer generator's byte places cycle through the twelve, while the counter's scan returns to it within 48 cycles even with the queue never empty and a register read at every visit, so at most 5 slips gather. The model's counter gives a worst pending count of 2 for a 200 us pause at twelve and 5 with the queue loaded beyond its specified load. With DP_RESET among the last slip bytes of a row, the case found an RTL fault (R42). The pointer generator's event register was reset by DP_RESET while its skid buffer and the drop FIFO ran on, so a slip pushed on the reset's first edge went out uncounted. Release 2.1 resets that register and the update stage's H1 event flag with the drop frame (``frame_rst_n``), as interface specification sections 7.3 and 10.3 require.
     - regress: two more receive pauses after the R27 case, the first cut by MDM_RESET (506 slips, 38 to 45 a container), the second by TEL_RESET and then a DP_RESET that begins among the last slip bytes of row 0 (3,751 slips, 309 to 317 a container), each DROP_COUNT ``16n + 11`` exact and IRQ_STATUS bit 6 clear. That DP_RESET position now runs by default, and release 2.0 fails it (container 11 reads 316, 317 expected, at 4,139.9 us). Six mutants, pending counts or the whole drop counter cleared by each soft reset, each failed the case when its DP_RESET still came 4 bytes later, past the last slip. The limit at 14 and bit 6 never set by a pending count survive, and are listed with the weaknesses below
   * - R34
     - Medium
     - Dropping containers at twelve with no hit to the kept ones was shown by a directed case outside the bench, and the committed pause cases only add slots, so the chip's headline function at twelve was not in the regression that sign-off and the mutants run.
     - The directed profile-lowering case became a case of the workload run, after its steady window, so that it shares the run's lock-in and leaves the power and payload window unchanged.
     - workload: ``mdm_profile`` steps 12, 9, 12, 6, 12, 2, 9, 2, 12 at consecutive first-word edges (12 to 9, 6 and 2 slots, and 9 to 2), with ties in priority at the cuts. Every header from one frame before the change to nine after it is compared with section 6.3. Kept containers must stay locked with no byte lost or repeated, no new data code and no restart. DROP_COUNT ``16n + 5`` must equal each container's drops exactly, ``16n + 4`` and ``16n + 6`` its restores, and the slip counters 0. Five mutants of the carried-set tie-break, the profile timing, the restart on a map change and the drop and pointer-1023 counts each fail the case, and the last of them passed every other run
   * - R35
     - Low
     - The bench's pointer prediction lacked the ``P + 1530 - D`` case of interface specification section 6.4 (a frame holding two J1 bytes), and no committed run reached it, so a wrong new data code in that frame passed.
     - The bench predicts all three cases, the radio checker expects J1 at the first and the last data byte of such a frame, and the model's prediction has the case too. The pointer run's case found an RTL fault (R41). A taken pointer's restart passed three registers of the pointer generator, reached the receive store after the J1 in OH3 and cleared it, so the store counted its refill from the second J1. Release 2.1 sends the demapper's restart to the receive store in the cycle that it arrives, for every take and restore, without the register that used to issue it (interface specification, section 9.3).
     - pointer: two bit errors hide the far end's new data code, so container 2's pointer is taken after three agreeing frames, the third with a negative justification and pointer 0 with two J1 bytes. The next drop pointer row must carry the new pointer with N = 1001, the next slot must match the predicted 764, and the mismatch count must be exactly 2. The case now runs by default in place of the restart with J1 first, and release 2.0 fails it (no N = 1001 at 1,793.3 us). txpause reached the frame in the transmit direction on release 2.0 only (below). Three mutants of the mapper's and the demapper's two-J1 handling each failed release 2.0's bench
   * - R36
     - Low
     - The mapper's lead was measured for every slot count at the top profile's frame length only, so the restart frame of a pause at a lower profile rested on an estimate.
     - Interface specification section 7.3 gives the lead as a rule over the frame length and the slot count, 18 words less the frame word that carries content word ``2k + 1``, bounded by the top profile's frame and the shortest frame for each slot count, and the model computes it from the rule. The measurement corrected two cells of the F = 6,250 table (slot 5 of nine and slot 6 of eleven lead by 0 words, not -1).
     - The rule against 100-word pauses at every word from 24 before a frame's end to 16 after its start, at 66 frame lengths and slot counts (the bench's profiles and F = C for 1 to 12 slots), 2,706 pauses, every lead equal to the rule; tests/cases/mapper_leads.txt holds the measurement and 22 model self-tests compare it with the rule, seen to fail on a lead one word off

   * - R37
     - Low
     - The twelve-container bench stayed over the command's 40 s after three attempts, but each figure was taken with other runs beside it, so the size of the miss was not known.
     - The new cases of R33 to R35 joined existing runs and share their lock-ins, adding 2.9 ms of simulated time, and the bench was measured by the sign-off command's count with no other run on the machine. Not met: 134.3 s, against 40 s.
     - run 28, ``signoff run signoff/srm_chip12.toml --only bench`` alone on the machine: the five runs took 37.2 s (workload, 7.9 ms simulated), 11.9 s (pointer, 2.6 ms), 32.5 s (radio, 6.9 ms), 20.3 s (regress, 4.1 ms) and 32.4 s (txpause, 6.8 ms), at 205 to 215 us of simulated time a second
   * - R38
     - Medium
     - Negative justifications from the far end make the generator decrement container 1 every four frames. The drop bus steps 537, 536, 535, 534, but DROP_STATUS_1 read 80 us after the row that carries the inverted D bits for 534 gives 535, and keeps it until the next frame's setup.
     - The outgoing pointer steps as each container's H2 leaves the select stage with inverted bits, and the setup engine writes it only for a new data pointer (interface specification, sections 9.2 and 10.2).
     - generator (``add_clk`` held low 6 us so that every container decrements, then DROP_STATUS_n [25:16] of each read against the pointer on the drop bus; fails on release 2.0 in every container)
   * - R39
     - High
     - An NDF moves container 2's A from 150 to 747. Until the moved J1 is stored, the slot still sends pointer 91 with code 0110, which names the store byte 765 after the old J1, a byte of the new alignment. On container 5 (A from 116 to 611) more than 1,024 bytes follow the old J1, the 10-bit J1 distance wraps, and the slot sends pointer 34 with code 1001, which the far end takes at once.
     - The pointer interpreter reports every move of A by NDF or three NEW, and the mapper restarts the slot at its next overhead. The store also restarts a container whose byte due as the next J1 is not marked J1, so the J1 distance never comes from a J1 more than 765 bytes back (interface specification, sections 5 and 6.4).
     - slot (NDF moves of container 2 from 350 to 747, of container 5 from 40 to 747 past 1,024 bytes, and of container 8 from 500 to 100, each frame checked byte by byte against the add bus; fails on release 2.0 with pointers 112 and 67 that name no J1)
   * - R40
     - High
     - Ten containers return to the carried set after four frames of a two-slot profile, and in the frame where their restarts complete the modem holds ``mdm_tx_en`` low after the header and before their slot overheads. After 30 us container 10's new pointer frame leaves the fill at 437 to 445, after 45 us the store overruns under the new pointer, and after 450 us the new pointer is 867.
     - A waiting slot's store is centred in every cycle up to the one that reads its fill and J1 distance for its own slot overhead, and the slot starts through the same decision as a running one (J1 distance 0 to 764, fill limits, overrun mark). The primed path is removed (interface specification, sections 6.6 and 7.3).
     - slot (containers 2 to 11 out for one frame of a two-slot profile and back, three times, with pauses of 30, 45 and 450 us after word 2 of the frame of their return, and the fill at each overhead checked from the add bus; fails on release 2.0 with fills of 443 to 446, bytes from 512 places on and pointers 883 and 944). Every run now also requires pointers of 0 to 764, and code 0110 with pointer 1023
   * - R41
     - High
     - Two bit errors hide the far end's new data code, and the demapper takes container 2's pointer after three agreeing frames, the third with pointer 0 and two J1 bytes. The store holds 256 bytes and a J1 some 46 us before the next drop pointer row, yet that row sends one more AIS-P frame, and the new pointer comes a frame later.
     - See R35.
     - pointer (see R35; fails on release 2.0)
   * - R42
     - Medium
     - A receive pause empties the stores, and DP_RESET is written while slip bytes go out. A DP_RESET that begins on the edge that pushes a slip byte sends the 0x00 byte and loses its count: container 11 sends 317 slip bytes and DROP_COUNT 0x2BB reads 316.
     - See R33.
     - regress (see R33; fails on release 2.0)
   * - R43
     - High
     - A received slot overhead with OH0 0x92 and OH1 0xFD (code 1001 with pointer 765, a bit error, since 765 is never sent) stops a running drop container in mid-frame and restarts it. After pointer 1023 it brings a new pointer a frame before three agreeing frames allow it.
     - The demapper's range check is pointer 764 or less, and it gates both the take on a new data code and the count of agreeing frames (interface specification, section 8.2).
     - rules (container 8 at pointer 300 receives pointer 765 with code 1001 while running and after pointer 1023; fails on release 2.0 with a restart, and with a new data flag at pointer 243 before the third agreeing frame)
   * - R44
     - High
     - Drop container 8 is restored while its reads stand still, and its 10-bit fill reads 1,023 at the sync word before the centring of its restart. In the first frame after its new data flag the setup engine reads the latched fill in the cycle that the next latch (265) is taken, gets the old 1,023 and takes it for an overrun, so the container turns AIS-P and counts a receive store slip.
     - The receive store's overrun mark goes to the pointer generator as a bit of its own, read at the decision, and the latched fill is no longer ORed with it (interface specification, sections 7.3 and 9.3).
     - rules (container 8 brought from the pins to a latched fill of exactly 1,023 before its centring, then a 250-word modem pause so that the next decision reads the old latch; fails on release 2.0 with AIS-P and one slip on seeds 1 to 5)
   * - R45
     - High
     - A new data code restarts container 7, and its slot overhead reaches ``mdm_rx_data`` 0.29 us before the container's drop pointer row. The pointer frame runs on under the old pointer with more than 90 bytes of the restarted store, a misframed VC-3 under a valid pointer, and the next pointer can name a byte off the J1.
     - The H1 write-back no longer revives a container that a restart or stop cleared after its H1 was selected (the run flag also takes the plan flag), and H2 still completes the word that H1 began (interface specification, section 9.3).
     - generator (restarts of containers 6, 7 and 8 swept in 5 ns steps across H1 of the drop pointer row in four frames; the rest of each pointer frame must be 0xFF, then AIS-P or N = 1001 and a lock on the right VC-3; fails on release 2.0 with some 780 bytes other than 0xFF)
   * - R46
     - Medium
     - With DP_RESET set and START written, an MBIST read whose command ends 42.695 us after the START write's last bit returns 0x00000000, neither START nor DONE.
     - The controller's running flag is held through the done pulse, so START reads 1 until DONE is set (interface specification, sections 10.2 and 11).
     - rules (17 reads in steps of half a core cycle across the end of a test, each with START or DONE and both seen; fails on release 2.0 at 42.695 and 42.699 us)
   * - R47
     - High
     - A CONTROL write that sets DP_RESET with its 56th rising ``spi_sck`` edge 0.24 us before container 0's drop pointer row makes the container send H1 0x69 and then H2 0xFF, a word that a downstream interpreter takes as one NEW or INVALID pointer.
     - The registers that form H2 (the sent flag, the outgoing pointer and justification, and the H1 write-back enable) are reset with the drop frame, not with DP_RESET, while the run and plan flags stay with the datapath, so H2 completes the word and AIS-P follows from the next row (interface specification, sections 2.2 and 9.3).
     - generator (DP_RESET landing between H1 and H2 of every container, every pointer word all ones or complete and AIS-P after it; fails on release 2.0 with 11 or 12 broken words on seeds 1 to 5)

The bench itself was reworked for speed in commit 3dc923d, and the rework
brought the following gaps to light. All but the last are closed.

* The drop checker's error for more than 765 data bytes between two J1
  bytes could never fire, because its count restarted at the J1 before it
  was tested. The checker now counts the data bytes of every drop
  container from J1 to J1, locked or not, until the container restarts. A
  J1 after any other count than 765, or a 766th byte without one, is an
  error in every run.
* The mbist run carried no container, so its check of AIS-P during
  DP_RESET would have passed without it. MBIST now runs in the workload
  run with every container carried, so that DP_RESET replaces each of
  them with AIS-P, and the separate run is gone.
* After a sync loss, a modem reset or a one-frame pointer error, the drop
  checker accepted N = 1001 after a stop where the chip sends AIS-P. The
  modem model now follows the receive rules of the chip (sync, carried
  set, pointers taken and restarts) and notes when each restarted store
  holds 256 bytes and a J1. After a stop the checker requires N = 1001 at
  once when that refill came more than 0.5 us ahead of the pointer
  generator's decision as the pins show it, AIS-P when it came after it
  or not at all, and accepts either within the 0.5 us by which the drop
  FIFO and the receive path shift the decision (every run).
* The first SPI access after ``rst_n`` started 50 ns after its rising
  edge, against 100 ns in the interface's timing table. The table now
  gives the 16.7 ns that the reset synchronizers need, and the workload run
  releases ``rst_n`` just after a ``core_clk`` edge and starts its first
  frame exactly 16.7 ns later with a 30 ns ``spi_cs_n`` lead. After
  TEL_RESET, MDM_RESET and DP_RESET a register read follows the releasing
  write at the 100 ns frame spacing.
* Case B1 was run only 28 us and 48 us away from the next pointer row.
  The pointer run now also restarts container 2 with J1 534 and 535 bytes
  into its slot, where the store refills 0.36 us and 0.22 us ahead of the
  decision as the pins show it. The first gives N = 1001 at once and the
  second an AIS-P frame first, which places the setup engine's read of the
  refill between them.
* S5 fell while the containers were still restoring. It now falls when
  every container is settled (table above).
* One branch that the earlier bench reached only by its timing is still
  not reached: the mapper's prediction for slot pointer 764 after a
  positive justification. A positive justification needs a transmit store
  17 bytes below its centre. Within the add bus's rules that takes at
  least 17 add-side increments four frames apart (8.5 ms), and with the
  modem clock within its tolerance far longer, so no run reaches it. Line
  and branch coverage stand at 98.6% and 96.9%.

The bench's four runs simulate 15.65 ms. The sign-off command counted
29.7 s for them on a quiet machine, under 40 s in release run 13 and 41 s
in release run 12, with other runs on the machine, so the 40 s aim holds
only while the machine is not loaded. The time left is one lock-in for each
configuration that a run needs, the eight-frame payload window and the
relocks after each reset and the pause; a further cut would drop checks.

The modem pause of R15 leaves these weaknesses, found while writing its
check and not closed:

* The transmit-store lane mask mutant is caught by the 42.7 us pause of
  the workload run and by the 10,501-word case of the txpause run, and by
  none of the four txpause cases that fail on release 1.0. The mutated
  enable acts only when a byte is written into a store word whose read is
  pending, which after a pause happens only when the fill lies within a
  few bytes of a multiple of 512. At such fills release 1.0 restarts the
  slot with a slip too, so no pause that fails on release 1.0 can catch
  it. A probe counted no act of the mutated enable in those four cases.
* The receive-store prefetch mutant survives. It drops the prefetch of the
  next word, so the store fetches that word again after each drain, within
  3 to about 10 cycles; the pointer generator reads a container at most
  once in 12 byte positions, so the refetch always ends in time and no
  byte at the pins changes (the mutant's drop bus in the pause case equals
  the design's in all 104,644 bytes).
* A pause that overfills a transmit store by 768 bytes or more wraps
  release 1.0's 10-bit fill (R17). Release 1.1 closes it.
* With twelve containers, a long receive pause lost slip counts on
  release 1.1's RTL (R27). Release 2.0 closes it. On releases 1.0 and 1.1
  at nine containers the 208 us case counts every slip, but the counting
  has no room for other events during such a pause.
* The lapped-frame check's margin is now derived (R24). The latency
  probe that measured it binds into RTL internals and is not part of the
  bench, so the figures can only be measured again by hand.
* The mapper's lead is measured for every slot count at the top
  profile's frame length of 6,250 words only, not at the shorter frames
  of the lower profiles or with the modem's jitter.

Release 2.0's bench leaves these weaknesses, found while writing it:

* The bench takes 134.3 s by the sign-off command's count with no other
  run on the machine (run 28), over its 40 s (R28, R37). Its five runs
  simulate 28.4 ms at 205 to 215 us a second on the machine of run 28,
  and about 95% of the time is the chip's own logic, mostly its gated
  clocks. Before those cases the bench counted 50 to 56 s on the machine
  of runs 23 to 26, which ran the simulator at about 500 us a second. Folding the runs
  saved 1.1 ms and moving counter reads 0.26 ms. The cases of R33 to R35
  added 2.9 ms. Nothing further was found that keeps every check. Release
  2.1 adds the rules, slot and generator runs (the slot run alone
  simulates 4.65 ms), so its bench runs longer still.
* Changing from twelve slots to two within one transmit pause run gave
  radio checker errors in containers 2 to 11 and a slot-map error 385 us
  after the profile change. The cause is the bench: the next pause case
  started before the new slot map reached the pins, and the modem
  model's settling guard counts 300 us, which a pause stretches. A
  directed case showed the mapper changing the map in the frame that
  section 6.3 gives, for 12 to 9, 6 and 2 slots and 9 to 2, on releases
  1.1 and 2.0, with no hit to the kept containers and one drop counted
  for each dropped one. Release 2.0's transmit pause run now waits for
  the new map and counts the guard in frames; a mapper that takes the
  new map a frame late fails the guard. The directed case is now part of
  the workload run (R34). Its later lowerings check less than its first:
  in 12 to 6 and 12 to 2 the twelve-slot frame before the change carries
  containers restored one frame earlier, and in 9 to 2 the dropped
  containers are already sending AIS-P, so the switch from live traffic
  to AIS-P is seen only once for each container. Every change falls on
  the first-word edge itself; the cases one cycle either side stay with
  the radio run.
* No input within the specification drives a pending count to its limit
  of 15 (R33), so a wrong limit (full at 14, 16 or 31) and a pending
  count that never sets IRQ_STATUS bit 6 pass the bench. The limit
  mutants at 14 and at bit 6 were run and survive; 16 and 31 were not
  run. The 32-entry queue's margin rests on an analysis of the event
  bursts and on the model (24 entries at most).
* A 0x00 byte that matches the VC-3 history is taken as data by the
  soft-reset cases' slip count, so a store that empties where the
  history holds 0x00 would make the expected count one low, about once in
  256 for each container. The committed seed passes.
* The frame of interface specification section 6.4 that holds two J1
  bytes (pointer 0 with 766 data bytes) is reached in the receive
  direction by the pointer run, as the third frame of the pointer taken
  after three agreeing frames (R35). In the transmit direction the
  txpause run's last case needs a slot at pointer 8 or less after the
  run's last pause, and then walks it down with negative justifications.
  On release 2.0 the pause of 10,363 words brought container 8 back at
  pointer 1. Release 2.1 centres a returning slot at its own overhead
  (R40), so the slots come back with a fill of 256 and a smallest
  pointer of 57, and the txpause run fails without reaching the frame.
  The failure is a listed miss, and no case of release 2.1 is sure to
  reach the frame in the transmit direction.
* The R27 case uses one pause length and start phase. The loop-back
  pause still counts container 4 only.
* The radio cases run only at 20 ppm since the store cases joined them.
* With a fault planted in the MDM_RESET case, the later receive pause of
  the regress run reported a container stopped in mid-frame. It never
  appears in a run without the fault, and its cause was not found.

The cases of release 2.1 leave these weaknesses:

* The DROP_STATUS case of the generator run (R38) reads the pointer
  after decrements only. Increments and both wraps go through the same
  step in the RTL, but no case reads the register after them.
* The slot run moves pointers by NDF only (R39). A move by three NEW
  takes the same restart in the RTL, and no case makes one. Slot
  overheads formed before a move keep their pointer, which can name a
  byte written after the move, as section 5 allows, so the exact check
  does not judge J1 in those frames for bytes put on the add bus after
  the move. Frames whose decision and last data byte span a modem pause
  are left out of the exact check too (R40).
* The DP_RESET of the regress run (R33, R42) lands on the edge that
  pushes a slip, and so catches the fault, on about 65% of the edges
  where it can fall. On release 2.0 the case fails with seeds 1, 3 and
  5, the committed seed among them, and passes with seeds 2 and 4.
* The stale-fill case of the rules run (R44) rests on constants measured
  on this bench: the modem starts at drop byte 2807, so that each radio
  sync word comes some 4 us ahead of the generator's decision for
  container 8, one frame of pointer 1023 leaves a latched fill of 258,
  and a 250-word pause moves the next sync word past the next decision.
  A change of the demapper's or the generator's timing needs them
  measured again. The case checks its own setup (DROP_STATUS_8 must show
  AIS-P and a latched fill of 1,023 before the decision, and the
  decision's lead over the sync word must lie within the pause), so it
  then fails rather than passing without the fault.
* The restart sweep of the generator run (R45) is aimed at a window
  measured on this RTL's latencies, 305 to 288 ns ahead of the drop
  pointer row and two core cycles wide. On seeds 1 to 5 between two and
  eight of its twelve restarts fell inside it. Its DP_RESET case (R47) is
  likewise aimed 100 ns ahead of row 3, with some 150 ns to spare on
  either side of the gap between H1 and H2. A change of latency on the
  receive or drop path needs both aimed again. The sweep fails when it
  sees no word begun or no AIS-P word. The reset case fails when the
  reset comes ahead of every H1 or after the payload has begun, but
  would pass without the fault if it fell among the H3 bytes.
* A mutant of the pointer generator's H2 flag (its hold path inverted
  for container 4, survivor of the sign-off run on commit 9a6dc34) shows
  only when an odd number of core cycles pass between a container's H1
  write-back and its H2, which no run made. The generator run now holds
  ``add_clk`` so that the drop side waits 31 to 34 core cycles there, one
  stall in a frame of decrements, and the drop bus monitor judges every
  H1 and H2 as one pointer word. A hand-made copy of the mutant fails
  that run at the first stall. The stall's place was measured on this
  RTL: six bytes later it no longer falls between H1 and H2, and the case
  would pass without testing the wait. Container 0 is never stalled
  there, and the DROP_STATUS check after the stalls has not been seen to
  fail on its own.

The mutant check itself varies from run to run in one place. The lost
reset of MBIST's ``check_value`` pipeline (mutant 14) changes nothing, as
its stages refill before ``check_valid`` lets them count, and the sign-off
command proved it so in seven of eight runs of this bench. In the eighth,
a CI dry run of commit 0b4c641, the proof stayed undecided, the mutant
counted as a survivor, and the check failed at 25 of 30. A CI run can so
fail on the same commit that passed before.
With every tool's time-out at three times its default (R25), the proof
was decided in each of the eight runs since, five of them on release 2.0.

Checked and holding: die of 2,364 um a side as built from the ring (the
plan's estimate was 2,320 um) and a core of about 1,600 um at 52%; SRAM
rows of 1,250 um; 21 pads a side with none for supply on the east; the
512x32 read path at about 7.3 ns of 8.333; the ``mdm_tx_en`` path; the
locked periods, uncertainties, port budgets, loads, IR limit and layers.

Checked and holding at twelve containers (release 2.0): die of 2,399 um a
side, set by a core of 1,678.5 um at 52% (the plan's estimate was about
2,390 um); core power of 53.2 mW at the workload, 20% above nine's
44.3 mW, with the 120 um strap pitch giving 1.26% drop at 1.25 times it;
``core_clk`` insertion of 2.43 ns at the first tree and 2.60 ns routed,
within the budget of 3.1 ns.
