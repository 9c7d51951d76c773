.. ----------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------

==================================
Burgee-SRM integration notes
==================================

1 Deliverable
=============

``srm_chip`` is a complete die with its pad ring, seal ring and fill.
Release 2.1 is the chip, as built from commit ab9da3e: twelve containers
on a 2,399 um die, with the views below made by ``make r20-handoff`` in
build/release_2_1/handoff.
Releases 1.0 and 1.1 (nine containers on a 2,364 um die) and 2.0 (release
2.1's die and pads) were handed off from commit 56c07e5, and carry the
faults that release 2.1 mends.

The views, listed below, are built from the routed layout.
The hand-off check holds every view to the routed DEF: each names the die
and every one of its 68 signal ports with their directions, a view that
has a size gives the die's, every bond pad of the pad table and every
point of the IR report lies on the die, and each power report names the
routed DEF that it was made from. None of the views is committed, except
the copies of the pad table in section 2 and of the spare cell table in
section 9.

.. table:: Hand-off views

   ===============  =============================================  ===============================================
   View             File                                           Made by
   ===============  =============================================  ===============================================
   GDS              srm_chip.gds                                   Layout flow, then the kit's seal ring and fill
   LEF              srm_chip.lef                                   Abstract of the routed die
   Netlist          srm_chip.v                                     Routed layout
   SPEF, maximum    srm_chip_max.spef                              Nominal extraction, capacitance times 1.12
   SPEF, nominal    srm_chip_nom.spef                              Extraction with the kit's rules
   SPEF, minimum    srm_chip_min.spef                              Nominal extraction, capacitance times 0.88
   Liberty          srm_chip_slow.lib, _typ.lib, _fast.lib         Functional mode, one corner a session
   SDC              constraints/srm_chip_func.sdc, _shift, _mbist  Committed, one file a mode
   Pad table        srm_chip_pinout.rst                            flow/pinout.tcl on the routed layout
   IR drop          srm_chip_ir.rpt                                scripts/power/ir.tcl
   Current density  srm_chip_em.rpt                                scripts/power/em.tcl
   Clock trunks     srm_chip_trunks.rpt                            scripts/power/trunks.tcl
   Spare cells      srm_chip_spare_cells.rst                       scripts/dft/spare_table.py on the routed layout
   ===============  =============================================  ===============================================

The kit gives one set of extraction rules (the flow's IHP_rcx_patterns.rules),
which is nominal. The maximum and minimum SPEFs are therefore the nominal
extraction with every ground and coupling capacitance scaled by 1.12 and
0.88, the factors of the sign-off RC corners, and with nominal resistance.
Each file says so in its header. No wire joins a port to its pad, because
the pad and its bond pad abut, so each SPEF carries those 68 nets with their
pins joined directly.

Each timing model is written in a session that holds only its own corner's
libraries and SPEF, with the clocks propagated through the built trees:
slow cells with the maximum SPEF, typical with the nominal and fast with the
minimum, as sign-off pairs them. The models are tables over the load, so
they hold whatever board load is applied.

2 Pinout
========

The die is square with 84 pads, 21 a side. Pads are numbered clockwise in
the top view, from pad 1 at the west end of the north side. Coordinates
are bond pad centres, with the origin at the lower left corner of the die.
The pads and their order are those of every earlier release, and their
coordinates those of release 2.0. ``make r20-pinout`` writes the table
from the routed layout and ``make r20-pinout-doc`` copies it here. ``make
r20-pinout-check`` holds it to the pad ring in section 7.2 of the design
plan and to the pin plan of the floorplan check, and fails when the
committed copy differs from the layout's table.

.. include:: srm_chip_2_1_pinout.rst

3 Board
=======

Every signal pad drives or sees a 10 pF board load, except ``spi_miso``,
which drives the SPI host's own line of 8 pF. With its own pin of 0.35 pF,
``spi_miso`` stays within the delay tables of the kit's 30 mA tri-state pad,
which end at 10 pF. The input timing assumes the drive of the kit's
``sg13g2_buf_4`` at every input.

The modem is system-synchronous on ``mdm_clk`` with 13.0 ns of input and
output delay each way (2 ns minimum input delay). The telecom add bus has
5.1 ns of input delay against ``add_clk`` and the drop bus 5.8 ns of output
delay against ``drop_clk``. SPI runs at 10 MHz at most and is sampled
inside, so it needs no timing relation to any clock. ``test_mode`` and
``scan_en`` are tied low on the board.

4 Clocks
========

The chip has three clock inputs from unrelated sources and one forwarded
clock. No phase or frequency relation between the inputs is assumed, and
every path between two of them is bound to 8 ns and crosses through a
Gray-pointer FIFO, a held word with a synchronized toggle, or a two-flop
synchronizer. The clocks are listed below.

.. table:: Clocks

   ========  =========  =========  =================================================
   Pin       SDC clock  Frequency  Relation
   ========  =========  =========  =================================================
   core_clk  core_clk   120 MHz    Asynchronous to the others
   add_clk   tel_clk    77.76 MHz  Asynchronous to the others
   drop_clk  drop_clk   77.76 MHz  ``add_clk`` forwarded without inversion
   mdm_clk   mdm_clk    50 MHz     Asynchronous to the others, shared with the modem
   ========  =========  =========  =================================================

The clock trees are listed below, from the clock report on the routed
layout at the slow corner, rising edges at the clock pins. ``core_clk``
runs from its pad by a trunk to a root buffer at the core's centre, with
three branches below it. The transmit branch is the ``mdm_clk`` tree of
the registers that launch the modem's transmit outputs.

.. table:: Clock insertion and skew (ns), run 44

   ===================================  ==============
   Figure                               Release 2.1
   ===================================  ==============
   ``core_clk`` insertion from the pad  2.643
   ``core_clk`` skew                    0.476
   ``core_clk`` clock pins              8,344
   Transmit branch of ``mdm_clk``       0.835 to 0.934
   ``add_clk`` (``tel_clk``) tree       1.387 to 1.456
   ===================================  ==============

The drop bus changes after each rising edge of ``drop_clk``. The SDC sets
a setup uncertainty of 3% of each period and a hold uncertainty of 50 ps.
In the ``shift`` mode every clock pin is driven at 20 MHz from one tester
source in phase, and in the ``mbist`` mode the functional clocks run.

5 Reset and start-up
====================

``rst_n`` is asserted asynchronously and released in each domain through
two flip-flops of that domain's clock, so every clock must run before
``rst_n`` rises. The first SPI frame may start 16.7 ns (two ``core_clk``
periods) after ``rst_n`` rises, as the SPI timing table of the interface
specification gives. After ``rst_n`` the datapath runs with every container enabled and
every profile at F = 6,250 words and the full container count. Software
then:

1. Sets DP_RESET, runs MBIST and reads DONE and FAIL (this also clears the
   counter and trace RAMs), and clears DP_RESET.
2. Writes the PROFILE table and the CONTAINER enables and priorities. The
   far end must hold the same PROFILE table.
3. Enables the interrupts it needs in IRQ_ENABLE.

The counters saturate at 0xFFFFFFFF and are read with read-and-clear.
TEL_RESET, MDM_RESET and DP_RESET each hold one domain in reset while set,
with the effects at the pins that the interface specification lists.

6 Memory test
=============

MBIST marks each SRAM that read a wrong value with its FAIL bit in the
MBIST register, in the SRAM order given in section 11 of the interface
specification. ``make mbist-fault`` shows that a faulty SRAM sets its own
bit and no other. It runs the RTL of ``srm_chip`` with the kit's two SRAM
macro models replaced by models that keep the kit's functional SRAM core
and can carry one stuck-at cell, selected by name for one SRAM of the ten.
The stuck cell takes its stuck value on every write. Each run works
through the SPI pins alone: it sets DP_RESET, writes START, polls the
MBIST register until START reads 0, and then requires DONE, no REFUSED and
exactly the expected FAIL bit. ``make mbist-fault-test`` runs the same
cases with every SRAM sound and passes only if each of them fails on the
missing FAIL bit.

The cases and the FAIL field (register bits 25 to 16) that they read are
listed below. Each run simulates 63 us, in about one second.

.. table:: Stuck-at cases

   ===============  ======  ========  =======  ========  ========  ==========  =============
   SRAM             Size    FAIL bit  Address  Data bit  Stuck at  FAIL field  Without fault
   ===============  ======  ========  =======  ========  ========  ==========  =============
   u_rx_ram1        512x32  4         300      17        0         0x010       0x000
   u_rx_ram1        512x32  4         300      17        1         0x010       0x000
   u_add_count_ram  256x32  8         200      5         0         0x100       0x000
   u_add_count_ram  256x32  8         200      5         1         0x100       0x000
   ===============  ======  ========  =======  ========  ========  ==========  =============

Only single stuck-at cells in the RTL are covered. Coupling, transition
and address decoder faults, and faults in the gate netlist, are not
simulated.

7 Power
=======

The power at the peak is listed below per rail. The peak is the
testbench's sustained workload run on the routed layout at the slow corner
(1.08 V, 125 C): all twelve containers carried at the top profile,
justifications staggered so that one falls in every frame, and scrambled
payload. The pads draw from IOVDD and are left out of the core grid. The
grid reports take the core rails, VDD and VSS at 1.08 V, at 1.25 times the
core's peak.

.. table:: Power and supply figures, run 44

   =============================================  =====================
   Figure                                         Release 2.1
   =============================================  =====================
   Core (VDD and VSS), peak (mW)                  52.55
   Pads (IOVDD and IOVSS), at the same run (mW)   60.09
   Chip, core and pads (mW)                       112.63
   Core, 1.25 times peak, analysed (mW)           65.69
   Core current at 1.25 times peak (mA)           60.8
   Static IR drop, VDD and VSS, limit 2% (%)      1.234, 0.981
   Worst supply item, share of the LEF limit (%)  15.9 (Metal1)
   Clock trunks within 50% of the LEF limit       556 nets, worst 17.8%
   =============================================  =====================

The figures come from the project's own power, IR, current density and
trunk scripts on the routed layout, with the workload's activity over its
steady window. The sign-off command's own power check, with its own pad
model, gave 101.65 mW with the pads. The current-density limit of 50%
would be reached at 3.14 times the analysed load.

``srm_chip_ir.rpt`` gives the static drop of each rail at the cell pins
against 2% of the supply, with the instances of highest drop.
``srm_chip_em.rpt`` gives the current of every supply segment and via as a
share of the technology LEF's DCCURRENTDENSITY, against 50%, with the worst
segments and vias of each layer and, on lines of their own, each supply
pad's connection to the core ring, the pad ring's rails, and the TopMetal
ring sides, straps and vias. ``srm_chip_trunks.rpt`` gives each clock trunk
net's mean absolute current at 1.32 V and its width, also at 1.25 times and
against the same limit. Glitch power is left out, because the activity
comes from a simulation without delays. The IR and EM reports each state
the load at which their limit would be reached, which is the margin left
for glitches.

8 Not checked
=============

The items below were not checked.

- The I/O supply (IOVDD, IOVSS) and the pads' own current, including
  simultaneous switching of the 29 driven outputs, were not analysed.
- No dynamic IR drop was computed.
- The maximum and minimum SPEFs scale nominal capacitance and keep nominal
  resistance. No corner rule set of the kit was extracted.
- Timing models exist for the functional mode only. The ``shift`` and
  ``mbist`` modes are timed on the netlist and SPEF with their own SDC.
- The LEF abstract carries no antenna figures.
- Glitch power is not in the IR, EM or trunk figures (section 7).
- The pad figures of section 7 come from the pads' Liberty power at the
  board loads of section 3 and the workload's toggle rates. They were not
  set against a model of the board.
- No metal-only change has yet been made with the spare cells, so their
  reach and the routing room around them are untried.

9 Spare cells
=============

Release 2.1 is the base of later metal-only changes, so its layout holds
63 groups of spare cells, 567 cells and 1.0% of the cell area, placed by
release 2.0's script. Each group
stands on one row beside the registers of a unit. It holds a scan flop
with reset, a 2-input multiplexer, NAND, NOR, XOR, an inverter, a buffer,
and the tie cells that hold their inputs, low or high. The gate outputs
are left open. Each spare flop is clocked from its local ``core_clk``
leaf, reset by the core reset and stitched into its nearest scan chain
with its data input tied low, so a change that uses a flop must leave its
scan path in place or re-stitch the chain.

The table below lists every spare cell with its location and, for each
flop, its scan chain and position counted from the scan input at 0. The
scan ports of chain ``k`` are ``mdm_rx_data[k]`` and ``mdm_tx_data[k]``.
``make r20-spare-cells`` writes the table from the routed DEF, the
placement's spare cell report and the chains traced through the routed
netlist, and fails when a placed spare cell is missing, moved or resized
on the die, when a flop is on no chain, or when this copy differs from the
layout's table. ``make r20-spare-cells-doc`` renews the copy.

.. include:: srm_chip_2_1_spare_cells.rst
