.. ----------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------

==================================
Burgee-SRM integration notes
==================================

1 Deliverable
=============

``srm_chip`` is a complete die with its pad ring, seal ring and fill.
``make handoff`` builds the views listed below from the routed layout and
checks that each names the die and every one of its 68 signal ports, with
the die's size where the view has one. None of them is committed.

.. table:: Hand-off views

   ============  =================================================  =====================================
   View          File                                               Made by
   ============  =================================================  =====================================
   GDS           build/handoff/srm_chip.gds                         Layout flow, fill, seal ring
   LEF           build/handoff/srm_chip.lef                         Abstract of the routed die
   Netlist       build/handoff/srm_chip.v                           Routed layout
   SPEF          build/handoff/srm_chip.spef                        Extraction with the kit's rules
   Liberty       build/handoff/srm_chip_{slow,typ,fast}.lib         Functional mode, one corner a session
   SDC           constraints/srm_chip_func.sdc, shift and mbist     Committed
   ============  =================================================  =====================================

The kit gives one set of extraction rules, so there is one SPEF, at
nominal wire parasitics. Each timing model is written in a session that
holds only its own corner's libraries, with the clocks propagated through
the built trees. In the models the nets from a port to its pad carry no
wire, because the pad and its bond pad abut and the board load covers the
pins' own metal.

2 Board
=======

Every signal pad drives or sees a 10 pF board load. The modem is
system-synchronous on ``mdm_clk`` with 13.0 ns of input and output delay
each way (2 ns minimum input delay). The telecom add bus has 5.1 ns of input
delay against ``add_clk`` and the drop bus 5.8 ns of output delay against
``drop_clk``. The three clocks may come from unrelated sources. SPI runs at
10 MHz at most and is sampled inside, so it needs no timing relation.

``spi_miso`` uses the kit's 30 mA tri-state pad, whose delay tables end at
10 pF. Its own pin adds 0.35 pF, so with the full 10 pF board load its
delay is extrapolated beyond the characterized range. A board that keeps
the ``spi_miso`` load under 9.6 pF stays within the tables.

3 Software start-up
===================

After ``rst_n`` the datapath runs with every container enabled and every
profile at F = 6,250 words and the full container count. Software then:

1. Sets DP_RESET, runs MBIST and reads DONE and FAIL (this also clears the
   counter and trace RAMs), and clears DP_RESET.
2. Writes the PROFILE table and the CONTAINER enables and priorities. The
   far end must hold the same PROFILE table.
3. Enables the interrupts it needs in IRQ_ENABLE.

The counters saturate at 0xFFFFFFFF and are read with read-and-clear.

4 Memory test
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

   ================  ======  ========  =======  ========  ========  ==========  =============
   SRAM              Size    FAIL bit  Address  Data bit  Stuck at  FAIL field  Without fault
   ================  ======  ========  =======  ========  ========  ==========  =============
   u_rx_ram1         512x32  4         300      17        0         0x010       0x000
   u_rx_ram1         512x32  4         300      17        1         0x010       0x000
   u_add_count_ram   256x32  8         200      5         0         0x100       0x000
   u_add_count_ram   256x32  8         200      5         1         0x100       0x000
   ================  ======  ========  =======  ========  ========  ==========  =============

Only single stuck-at cells in the RTL are covered. Coupling, transition
and address decoder faults, and faults in the gate netlist, are not
simulated.
