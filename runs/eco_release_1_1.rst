.. ----------------------------------------------------------------
.. eco_release_1_1.rst  Runs 14 to 17, release 1.1 as an ECO
.. ----------------------------------------------------------------

===================================================
Runs 14 to 17: release 1.1 as an ECO on release 1.0
===================================================

``make eco`` synthesizes the patched RTL with release 1.0's script and
settings, compares the new netlist with 1.0's synthesized and routed
netlists, and copies the changed logic into 1.0's routed database. The
patch adds nine overrun flops, one output flop and the new input logic
of the mapper's ten fill registers. Every run started from the routed
database of release 1.0 (commit 5e6bedf) on 8 threads.

Run 14, a wrong match
=====================

The patch stopped a copied cone at any layout net that agreed with the
new net on 8,192 random patterns. One such net, a partial compare of
container 2's write and read pointers, differs from the new one only in
rare cases. Scan, chain and floorplan checks passed, and the
equivalence check of the final netlist against the patched RTL gave no
proof after 12 minutes and named the faulty gate:

.. code-block:: text

   diagnosis: suspect: eco_62433 (sg13g2_nor2_1) net eco_net_103, should be the golden's _1355_; a change here can mend all
   Verdict: INCONCLUSIVE (exit 2)

A match now also has to agree on every value of the inputs of both
cones, up to 22 inputs. The next candidate net passed that test, and the
check proved run 15's netlist in 18 seconds. ``make eco`` runs the proof
before it writes its figures.

Run 15, limits of the tapped nets
=================================

Sign-off's slack check passed with release 1.0's figures, but its
electrical check failed on nets that the patch had tapped:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 8 pins over; worst rebuffer3532/Y 13 (at most 8), u_core.u_tx_store.g_cont[2].g_used.rptr[1]$_DFFE_PN0P_/Q 11 (at most 8)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tx_ram2.u_macro/A_WEN 0.729 ns (at most 0.5952)

The patch now counts the loads that it adds to a layout net and keeps
every tap under the fan-out limit of 8. It prefers nets that feed no SRAM
or pad pin, copies the gate of a full net, and gives a full register
output a new buffer that takes over its scan load. The timing step now
also fails on a slew, load or fan-out violation at any pin of a touched
net; on run 15's layout it listed the same nine pins as sign-off.

Run 16, result
==============

Sign-off passed the frozen, slack, electrical, placement, structure,
equiv, antenna and routing checks of run 16; its goals check keeps
nets_rerouted open, as below. The routed layout of release 1.0 and that
of run 16 compare as follows.

.. table:: Release 1.0 and release 1.1

   ==========================================  ============  ============
   Figure                                      Release 1.0   Release 1.1
   ==========================================  ============  ============
   Standard cells (final report)               47,180        47,474
   Setup slack, sign-off (ns)                  +0.566        +0.566
   Hold slack, sign-off (ns)                   +0.079        +0.079
   Setup and hold of the ECO's paths (ns)      --            +1.192, +0.118
   Router markers, antenna violations          0, 0          0, 0
   Scan chain lengths                          471 to 474    471 to 474
   ==========================================  ============  ============

The ECO's own figures are listed below, with the estimate that was
written into the sign-off goals before run 14.

.. table:: ECO figures of run 16

   ================================  ========  ========
   Figure                            Run 16    Estimate
   ================================  ========  ========
   Cells added (sign-off)            315       330
   Cells removed, swept gates        21        30
   Cells moved or resized            0         0
   Nets routed again (sign-off)      810       700
   Filler cells removed, added       463, 344  --
   Hold delay cells                  0         --
   ================================  ========  ========

Cells added are 10 flops, 302 copied gates and 3 fan-out buffers. The
ten new flops joined core_clk leaf nets of neighbouring store flops,
each leaf at eight sinks or fewer. The router also moved wires of 135
nets that the ECO did not touch, so nets_rerouted stays open at 810
against its estimate of 700. ``make eco`` took 5.5 minutes, about 4.5 of
them in the GDS merge, seal ring and fill.

Run 17, a changed patch
=======================

A scratch checkout took a patch with two more conditions (no overrun
mark in a restart cycle, no overrun report while a container is fresh)
through ``make eco`` unchanged: 297 cells added, the same 21 gates
swept, no router marker and the netlist proved equal to its RTL.

Not run
=======

Sign-off's DRC, LVS, grid, power, IR, clocks, crossings, corners and
bench checks were not run on the ECO, nor the own checks of ``make
signoff`` other than the scan shift and the floorplan and chain check
(``make eco-scan-sim eco-check``), which passed. An endpoint
whose change shows on none of the patch's random patterns would be left
unchanged by the patch; only the equivalence check rules that out.
