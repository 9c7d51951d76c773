.. ----------------------------------------------------------------
.. plan.rst  Burgee-SRM design plan, floorplan and clocking
.. ----------------------------------------------------------------

=========================
Burgee-SRM design plan
=========================

1 Design
========

Burgee-SRM is an SDH-over-microwave mapper. It takes an STM-4 add bus
(8 bits at 77.76 MHz) that carries four STM-1s as twelve AU-3 containers,
interprets the AU-3 pointers, and maps the VC-3s into 125 us radio frames of
16-bit words for a modem at 50 MHz. In the other direction it demaps the
received radio frames and rebuilds an STM-4 drop bus with new AU-3 pointers.
At every frame boundary the modem gives a 3-bit profile, and the radio frame
then carries only the containers of highest priority that the profile
allows, without a hit to the others. The chip is built in IHP SG13G2 as one
flat level, ``srm_chip``, with a 120 MHz core clock, about 31,000 cell
instances and ten SRAMs. What is seen at the pins and registers is specified
in the Burgee-SRM interface specification.

The sizing parameter ``CONTAINERS`` (9 to 12, default 12) sets how many
AU-3s have engine state, store space and radio slots. The frame formats
always reserve twelve slot-map bits.

2 Data flow and units
=====================

The units are listed below in data-flow order. The engines marked
time-shared keep each container's state in flip-flops and update the state
of the container in hand in one core cycle, so that consecutive bytes of one
container, which occur at low profile, need no bypass.

.. table:: Units

   ===============  ======  ===================================================================
   Unit             Domain  Function
   ===============  ======  ===================================================================
   add_capture      tel     Add bus registers at the pads, add FIFO write end
   add_framer       core    Byte count from J0, byte class, AU-3 and pointer offset
   ptr_interp       core    Time-shared pointer interpreter, B3 and J1 monitoring
   elastic_store    core    One instance a direction: three 512x32 SRAMs, byte writes,
                            word prefetch, per-container pointers, J1 position, fill
   mapper           core    Time-shared radio frame builder, header CRC, slot overheads,
                            justification, byte interleave, idle fill
   mdm_tx           mdm     Transmit FIFO read end, next-word and output registers, profile
   mdm_rx           mdm     Modem receive and profile registers at the pads
   demapper         core    Time-shared frame sync, header check, slot decode, pointer
                            rules, restore and drop
   ptr_gen          core    Time-shared AU-3 pointer generator and drop frame
   drop_launch      tel     Drop FIFO read end, drop bus registers, forwarded clock
   trace_ram        core    One a direction: 64-byte J1 trace per container
   event_count      core    One a direction: event queue and counter RAM pipeline
   spi_regs         core    SPI mode 0 slave, register map, interrupt
   mbist            core    One March C- controller for all ten SRAMs
   reset_ctrl       all     Reset synchronizers for every domain and FIFO end
   async_fifo       two     Gray-pointer FIFO, used four times
   ===============  ======  ===================================================================

The SRAM wrappers (``sram_512x32``, ``sram_256x32``), the two-flop
synchronizer (``sync_2ff``), the reset synchronizer (``reset_sync``) and the
clock gate (``clock_gate``) are the only places where kit macros, kit cells
or synchronizing flip-flops are instantiated.

3 Clocking
==========

3.1 Clocks
----------

The chip has three mutually asynchronous domains and one forwarded clock.
The SDC names below are used by every constraint file and by the sign-off
limits.

.. table:: Clocks

   ==========  ===========  =========  ===========  ================================================
   SDC clock   Source       Frequency  Period (ns)  Logic
   ==========  ===========  =========  ===========  ================================================
   core_clk    core_clk     120 MHz    8.333        Engines, stores, SPI, counters, MBIST
   tel_clk     add_clk      77.76 MHz  12.86        Add bus capture, drop bus launch, FIFO ends
   drop_clk    drop_clk     77.76 MHz  12.86        Generated on the output pin, forwarded tel_clk
   mdm_clk     mdm_clk      50 MHz     20.0         Modem word registers, FIFO ends, profile
   ==========  ===========  =========  ===========  ================================================

3.2 Crossings
-------------

Every crossing uses one of the structures below. Multi-bit data crosses
only as FIFO words or as a held word qualified by a synchronized toggle.

.. table:: Clock domain crossings

   =====================  ==========================================  ================
   Crossing               Structure                                   Width
   =====================  ==========================================  ================
   tel to core            Add FIFO, Gray pointers, 16 entries         9 bits
   core to tel            Drop FIFO, Gray pointers, 16 entries        9 bits
   core to mdm            Transmit FIFO, Gray pointers, 16 entries    17 bits
   mdm to core            Receive FIFO, Gray pointers, 32 entries     16 bits
   mdm to core            Profile held word, toggle, two flops        3 bits
   SPI pins to core       Two-flop synchronizers                      3 bits
   rst_n to each domain   Reset synchronizers, asynchronous assert    1 bit each
   core soft resets       Reset synchronizers in each domain          1 bit each
   =====================  ==========================================  ================

3.3 Resets
----------

``reset_ctrl`` builds eight resets, each asserted asynchronously and
released through two flip-flops in its own domain. Each combines ``rst_n``
with the soft reset bits of the domains that share its logic, so that both
ends of every FIFO are cleared together (design review R9). The drop FIFO is
cleared only by ``rst_n`` and TEL_RESET, because it carries AIS-P during a
DP_RESET (R8). While ``test_mode`` is high each reset is the ``rst_n`` pin
itself, through a multiplexer in ``reset_sync``, and the soft bits are
masked (R7).

4 Throughput and sizing
=======================

4.1 Rates
---------

Each direction carries 9,720 bus bytes in a 125 us frame, which is 15,000
core cycles, so every core-side engine handles at most one byte a cycle
with a third of its cycles to spare. A VC-3 is 765 bytes a frame, or
48.96 Mb/s. With ``m`` slots, a radio frame holds
``8 + 769 m`` content bytes, which is 9,236 bytes or 4,618 words at twelve
slots, against the 6,250 words that a 50 MHz modem takes in 125 us. The
header is four words (sync, this frame's profile and map, the next frame's,
CRC), so that a single bad header after a profile change still leaves the
demapper with the frame length and slot map.

4.2 Stores
----------

A store holds 512 bytes of each container, 84 us of a VC-3, and runs centred
at 256 bytes. Content is spread evenly over the frame, so a carried
container's bytes leave at close to its own 6.12 M/s. The fill still swings
within a radio frame by the bytes that arrive while the header and slot
overheads go out, ``765 (4 + 2m) / C`` bytes (4.6 at twelve slots, 11.8 at
one), plus the modem's pacing bound of 8 words (at most one byte a slot at
the top profile) and the add bus's section overhead gaps (3 bytes). The
swing is thus at most 16 bytes peak to peak. The justification thresholds
lie 16 bytes either side of the centre, 32 bytes apart, so a fill sampled at
any phase of its swing can never call for adjustments in both directions
(design review R1, R4). A fill outside 32 to 480 bytes restarts the
container.

An SRAM serves four containers. Its write rate is at most a third of the
bus bytes (about 25 M/s against 120 M cycles) and its word reads about
6.5 M/s, so a read always finds a free cycle within a few cycles.

4.3 Event counters
------------------

Twelve pointer increments in one add frame arrive within 18.5 core cycles,
and each read-modify-write takes two SRAM cycles. A 16-entry queue in front
of the pipeline absorbs such a burst, and the SPI read-and-clear is an
operation of the same pipeline (design review R6).

5 Memories
==========

All ten SRAMs are kit macros behind the two wrappers, which register
``A_DOUT`` next to the macro, tie ``A_DLY`` high, connect the BIST port to
``mbist``, and hold the outputs at zero while ``test_mode`` is high. Read
data reaches the logic two cycles after the address.

.. table:: SRAM instances

   ===================  ================================  =================================
   Instance             Macro                             Use
   ===================  ================================  =================================
   u_tx_ram0 to 2       RM_IHPSG13_1P_512x32_c2_bm_bist   Add-direction store, containers
                                                          4k to 4k+3 in SRAM k
   u_rx_ram0 to 2       RM_IHPSG13_1P_512x32_c2_bm_bist   Drop-direction store, same mapping
   u_add_trace_ram      RM_IHPSG13_1P_256x32_c2_bm_bist   Add J1 traces, 12 x 16 words
   u_drop_trace_ram     RM_IHPSG13_1P_256x32_c2_bm_bist   Drop J1 traces
   u_add_count_ram      RM_IHPSG13_1P_256x32_c2_bm_bist   Add event counters
   u_drop_count_ram     RM_IHPSG13_1P_256x32_c2_bm_bist   Drop event counters
   ===================  ================================  =================================

6 Timing budgets
================

The budgets below are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specified uncertainty.

.. table:: Timing budgets

   ===================================  =====================================================
   Path                                 Budget
   ===================================  =====================================================
   mdm_clk pad to transmit register,    20 - 13 - 0.6 = 6.4 ns for clock path, clock to Q
   clock to Q, 30 mA pad into 10 pF     (0.55 ns) and pad (4.11 ns): about 1.2 ns is left
                                        for the clock path with OCV, so the transmit
                                        registers get their own short branch of the
                                        mdm_clk tree (design review R12)
   mdm_tx_en pad to 17 register         20 - 13 - 0.6 = 6.4 ns plus the clock latency at
   enables and the FIFO read            the registers
   mdm_rx pads to capture registers     20 - 13 - 0.6 = 6.4 ns plus latency; hold against
                                        the 2 ns minimum input delay
   add bus pads to capture registers    12.86 - 5.1 - 0.386 = 7.37 ns plus latency; hold
                                        against a 0 ns minimum needs delay on the data
   drop bus registers to pads           12.86 - 5.8 - 0.386 = 6.67 ns plus the forwarded
                                        clock's own pad path
   512x32 clock to A_DOUT (6.4 ns)      8.333 ns, no logic before the wrapper's flop
   Per-container state update           One core cycle
   Crossings and SPI inputs             8.0 ns maximum delay, no clock latency counted
   core_clk insertion from its pad      At most 3.5 ns, skew at most 0.6 ns
   ===================================  =====================================================

7 Floorplan
===========

7.1 Outline
-----------

The die is square with 84 pads, 21 a side. A side of the ring is 21 pads of
80 um between two 180 um corner cells, inside 70 um of bond pad and 70 um of
seal-ring offset, which gives about 2,320 um. The core inside the pad cells
is then about 1,600 um a side. At 52% utilization the estimated 0.66 mm2 of
cells and 0.676 mm2 of SRAM need about 2.58 mm2, so the two limits are
close, and the first synthesis decides which sets the outline. The flow
computes the outline from the synthesized area and records both figures.

7.2 Pads
--------

The pad order is listed below, with the east edge holding signals only. The
order within a side is a first plan, to be settled by the IR and EM
analysis.

.. table:: Pad ring

   ============================  ==========================================================  ==========================
   Side                          Signal pads, in order                                       Supply pads
   ============================  ==========================================================  ==========================
   North (west to east)          add_clk, add_j0, add_data[7:0], core_clk, spi_sck,          2 VDD, 2 VSS, 1 IOVDD
                                 spi_cs_n, spi_mosi, spi_miso, irq
   West (north to south)         drop_clk, drop_j0, drop_data[7:0], rst_n, test_mode,        2 VDD, 2 VSS, 2 IOVDD,
                                 scan_en                                                     2 IOVSS
   South (east to west)          mdm_tx_en, mdm_tx_sof, mdm_tx_data[15:0]                    1 VDD, 1 VSS, 1 IOVSS
   East (south to north)         mdm_clk, mdm_rx_en, mdm_rx_data[15:0], mdm_profile[2:0]     none
   ============================  ==========================================================  ==========================

7.3 Macros and regions
----------------------

The SRAMs stand in rows, in orientation R0 or MX only, with their pins
facing a 150 um standard-cell channel that holds their interface registers.
The add-direction stores form a row along the north edge, flush east, with
the two add-direction 256x32s in a second row below their channel. The
drop-direction stores form a row above a 100 um strip along the south edge,
flush west, with the two drop-direction 256x32s above their channel. Each
row of 256x32s leaves a 50 um channel between its two SRAMs and 40 um to
the core's edge at its outer end, for the nets that cross the row between
the stores' channel and the centre band; with 10 um between them and none
at the edge, global routing overflowed on Metal2 in those gaps. The
telecom logic sits in the north-west corner, between the add pads and the
drop pads. The modem logic sits in the south-east corner and in the south
and east strips, with each transmit register beside its pad. The engines
fill the centre band.

7.4 Power grid
--------------

The grid is a TopMetal1 and TopMetal2 core ring tied to the ten core supply
pads, TopMetal2 horizontal and TopMetal1 vertical straps, Metal5 straps
across each SRAM's Metal4 supply pins, and Metal1 rails. Each rail joins
the TopMetal1 straps by a via stack four cuts wide, which leaves Metal2 to
Metal4 tracks free under the rest of the strap. The ring's rails are
10 um wide and stand 5 um apart, the space that the kit's rule TM2.bR
asks beside a TopMetal2 line wider than 5 um over a run of more than
50 um. Signals route up to TopMetal1, and TopMetal2 carries supply only. The grid is first sized for
150 mW at 1.2 V (125 mA a rail) and resized from the workload's measured
power once the first placed run reports it. At 1.25 times the workload's
peak, static drop stays within 2% per rail (1.6% at the workload itself) and
current density within 50% of the LEF's DC limit in every segment and via.
Because the east edge has no supply pad and the SRAMs block Metal1 to
Metal4, the straps and pad connections are sized by this analysis. Clock
trunks are routed at double width and spacing.

8 Test
======

Scan is full scan of every flip-flop in 16 chains balanced by length. Chain
``k`` enters on ``mdm_rx_data[k]``, whose capture register is its first
cell, and leaves on ``mdm_tx_data[k]``, whose output register is its last
cell, so no test multiplexer sits in the modem pad paths. Chains are
ordered by domain and stitched by placement, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain changes clock. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
``scan_en``. The modes are ``func``, ``shift`` (every clock pin at 20 MHz,
``test_mode`` and ``scan_en`` high) and ``mbist`` (functional clocks, SRAM
BIST ports selected), each with its own constraints.

9 Sign-off names
================

The level is ``srm_chip`` (core module ``srm_core``), configured in the
project's sign-off configuration over the locked limits. The bench's
workload run is ``+test=workload`` and prints ``FIGURE payload_mbps``, the
VC-3 payload rate summed over the carried containers in the lower of the
two directions, measured end to end over at least eight whole frames in
steady state, and ``FIGURE containers``, the number carried.

10 Change control
=================

The RTL is frozen from commit 11a846f on, after the first whole sign-off
pass of the layout. The last RTL change before the freeze made the output
select of each reset synchronizer a kit multiplexer cell, because the
sign-off crossing check found the pad reset folded into every domain's
reset by synthesis. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that
reason. Testbench, constraint and layout changes are not bound by the
freeze, but each is judged again by the sign-off run.

11 Release 1.1
==============

Release 1.1 adds the transmit store's overrun mark (interface specification,
section 7.3) to release 1.0, which stays the signed-off base and stays
buildable from its own files. The change and its bench cases are one patch,
``eco/srm_1_1.patch``, which the build applies to a copy of the RTL and the
bench. Release 1.1 is a functional ECO on release 1.0's routed layout:

1. The patched RTL is synthesized with release 1.0's script and settings.
2. The new and changed registers' fan-in cones are taken from that netlist
   into the routed database. Gates that then drive nothing are removed.
3. The new cells go into free sites, where filler cells are taken out. No
   cell of release 1.0 moves. Each new flop is a scan flop on a chain next
   to a neighbour of its clock, and joins its neighbour's clock and reset
   nets.
4. The touched nets are routed incrementally. Fill, seal ring and metal
   fill follow as for release 1.0.

Release 1.1 has its own sign-off configuration over the same locked limits.
Its frozen table keeps the ports, pins, pin order, outline, placement and
clock tree of release 1.0's layout, less the fillers taken out and the new
clock sinks. Equivalence compares the ECO's netlist with the resynthesized
patched RTL. The bench, coverage and mutants run on the patched copy.

If the ECO cannot close with no cell of release 1.0 moved, each attempt is
recorded. After three, release 1.1 is made by a full layout run of the
patched RTL instead.

12 Release 2.0
==============

12.1 Scope
----------

Release 2.0 carries all twelve containers of the STM-4. It is the same
level, ``srm_chip``, with release 1.1's function built with
``CONTAINERS = 12`` and laid out afresh with its own outline, floorplan,
power grid, clock tree and spare cells. Its changes stand in
``release_2_0/srm_2_0.patch``, which the build applies to release 1.1's
patched copy, so no file that releases 1.0 and 1.1 are built from changes
and their netlists, layouts and figures stay as they were. Its layout is
the flow's ``RELEASE=2.0`` variant (``flow/config12.mk`` over release 1.0's
settings), and its sign-off configuration is ``signoff/srm_chip12.toml``
over the locked twelve-container limits. Release 2.1 (section 13) took
its place.

12.2 Size and outline
---------------------

The first synthesis at twelve containers, of release 1.1's RTL unchanged
but for the container count, gave the count below. It is recorded as
release 2.0's size. The locked cell ceiling of 62,000 stays twice the
specification's estimate.

.. table:: Synthesis at twelve containers

   ==============================  =================  =================
   Figure                          Release 1.1's RTL  Release 2.0's RTL
   ==============================  =================  =================
   Synthesized cells               44,846             47,121
   Registers                       8,780              9,119
   Standard cells (outline count)  44,752             47,027
   Standard-cell area              754,027 um2        788,763 um2
   SRAM area                       676,273 um2        676,273 um2
   Core side at 52%                1,658.5 um         1,678.5 um
   Die side                        2,379 um           2,399 um
   ==============================  =================  =================

The outline follows the rule of section 7.1: the larger of the 21-pad ring
(a core of 1,644 um) and a core at 52% starting utilization. At twelve the
core utilization sets it. Release 2.0's RTL gives a core of 1,678.5 um and
a square die of 2,399 um, against release 1.0's 2,364 um. The pads keep
their sides and order and spread along each side. The event counters of
section 12.4 add 2,275 cells, 339 of them registers.

From the RTL freeze of section 12.6 the outline is frozen too, because the
floorplan, the pad table and the spare cells of section 12.5 stand on it
and later metal-only changes need the base layout to stay put. Release
2.0's layout settings fix the die at 2,399 um, which gives the core
(360.00, 362.88) to (2,039.04, 2,041.20) um. The outline script still
reports what the 52% rule gives for each netlist, and stops the build when
the frozen core is smaller than the rule's. The frozen netlist starts at
52.0%, 306 um2 of cells under the rule's limit, so any growth of the
logic needs a new outline, and with it a new floorplan and pad table.

12.3 Floorplan, grid and clock
------------------------------

The SRAM rows, their channels and the telecom and modem corners are those
of section 7.3, placed by the same scripts against the larger core. The
placement density stays at 62%, which is the utilization target at twelve.

The grid is that of section 7.4 with the TopMetal1 and TopMetal2 straps at
a 120 um pitch in place of 180 um. Core power at twelve containers is
about 30% above nine's 44 mW, so 1.25 times the peak (about 72 mW) would
pass the 66 mW at which the 180 um pitch reaches 2% drop. The closer pitch
shortens the Metal1 rails between their via stacks by a third.

The ``core_clk`` tree is budgeted to about 3.1 ns of insertion at the
first clock tree, against the limit of 3.5 ns. The pad drives a trunk
buffer below the add stores and a root buffer at the core's centre, both
kept from the tree builder and routed at double width and spacing. Three
branch buffers beside the root feed the add-store cluster, the drop-store
cluster and the centre band, and the tree builder balances a tree under
each. The clock script reports insertion and skew at every tree stage.

12.4 Event counting
-------------------

At twelve containers a receive pause gives 73.4 M receive store slips a
second, above the 60 M updates a second of a counter pipeline (section
4.3). Receive store slips are therefore gathered in a pending count for
each container, which one update adds in one go, and the queue holds 32
events. The interface specification, section 10.3, gives the rule. The
pending counts are reset by ``rst_n`` alone, like the queue.

12.5 Spare cells
----------------

Release 2.0 is the first base that can take a metal-only change. 63 groups
of spare cells stand across the standard-cell area, beside each engine and
store and in the modem and telecom corners. Each holds a scan flop with
reset, a 2-input multiplexer, NAND, NOR, XOR, an inverter and a buffer, with
a tie-low and a tie-high cell for their inputs: 567 cells and 9,030 um2 in
all, 1.0% of the cell area. The gates' outputs are open. Each spare flop is
clocked from its local ``core_clk`` leaf, reset by the core reset and
stitched into its nearest scan chain with its data input tied, so an ECO
can reuse a flop that already has its clock and test. Spare cells are
named ``spare_UNIT_N_CELL``.

12.6 RTL freeze
---------------

Release 2.0's RTL is frozen from commit be97d52 on, the first commit whose
patch carries the counter change of section 12.4. Its first full pass
called for no further RTL change: placed setup slack was +0.221 ns at the
slow corner, within 5% of the period, and the sign-off command's setup
and hold slack, crossings, equivalence and gate-level runs passed in every
mode. The three checks that failed were met by the bench and the fill:
a received-justification case on container 10, which twelve containers
now carry, and denser fill on the larger die. The frozen outline is a
square die of 2,399 um with a core of 1,678.5 um, set by the 52% rule, and
the utilization target at twelve is the placement density of 62% (60.3%
routed). After the freeze an RTL change follows section 10.

Two findings came after the freeze, from the bench case for a frame that
holds two J1 bytes (review finding R35) and from the soft-reset cases of
finding R33. Both are mended in release 2.1 (section 13), with eight more
faults found by a reading of the RTL against the interface specification.

13 Release 2.1
==============

13.1 Scope
----------

Release 2.1 is release 2.0 with ten faults of its RTL mended, each against
a rule of the interface specification, and nothing else changed. The
mends and their bench cases stand in ``release_2_0/srm_2_1.patch``, which
the build applies after ``srm_2_0.patch`` to release 1.1's patched copy,
into ``build/release_2_1/src``. The twelve-container targets (``make
r20-final`` and the rest), ``build/flow12`` and
``signoff/srm_chip12.toml`` build and judge release 2.1.

.. table:: Faults of release 2.0 mended in release 2.1

   ====  ==========================================================  ==========  =========
   No.   Fault                                                       Rule        Review
   ====  ==========================================================  ==========  =========
   1     DROP_STATUS gave the outgoing pointer a frame late          9.2, 10.2   R38
   2     After an upstream move the slot pointer named no J1         5, 6.4      R39
   3     A pause before a restarting slot's overhead moved its fill  6.6, 7.3    R40
   4     An extra AIS-P frame after a take on a frame with two J1    9.3         R35, R41
   5     A DP_RESET on a slip push edge lost the slip's count        7.3, 10.3   R33, R42
   6     A new data code with pointer 765 was taken                  8.2         R43
   7     A stale latched fill of 1,023 read as an overrun            7.3, 9.3    R44
   8     A restart just before the drop pointer row was lost         9.3         R45
   9     The MBIST register read neither START nor DONE              10.2        R46
   10    A DP_RESET between H1 and H2 broke the pointer word         2.2, 9.3    R47
   ====  ==========================================================  ==========  =========

Releases 1.0, 1.1 and 2.0 carry these faults, release 1.0 all but the
seventh, whose cause came with release 1.1's overrun mark. They were
signed off at commit 56c07e5 (run 30), and the mends are not carried back
to them: this checkout calls release 2.1 alone signed off.

13.2 Layout
-----------

An ECO on release 2.0's routed layout was tried first, by the method of
section 11 (``flow/eco12.mk``). With the whole patch it copied 3,892
gates for 911 changed register inputs and routed 7,579 nets again. The
copied cones are placed in free sites without repair, and the worst new
path missed setup by 2.546 ns at the slow corner. The ECO steps repair
hold only, so the trial went no further.

The mends remove more logic than they add: 13 registers of the mapper and
5 of the pointer generator go, and the netlist holds 783,347 um2 of
standard cells against release 2.0's 788,763 um2. The 52% rule then gives
a 2,396 um die, within the frozen 2,399 um of section 12.2, so release 2.1
is laid out afresh in the frozen outline by release 2.0's scripts and
settings, with its own clock tree, repair and spare cells. Its first two
layouts each left one net over a limit after detailed routing (2.78 ns of
slew against 2.51 ns, then an SRAM output at 85 fF against 64 fF), so
every repair of the twelve-container flow now aims 20% under the slew and
capacitance limits. The ECO trial's scripts and patch stay in the tree
outside the build, and run at commit ba37bc7 with a patch of two of the
mends.
