.. ----------------------------------------------------------------
.. eco_release_1_1.rst  Runs 14 to 18, release 1.1 as an ECO
.. ----------------------------------------------------------------

===================================================
Runs 14 to 18: release 1.1 as an ECO on release 1.0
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

Run 18, the full patch
======================

The patch of run 18 adds the overrun mark to the receive stores as well
and the pointer generator's overrun term (20 new flops). Its first
attempt stopped in the netlist edit: a gate swept behind one changed
register had taken out a net that a later sweep still held, and the edit
crashed on it. The sweep now follows nets by name. ``make eco`` on
commit 370cace then ran through to the sealed GDS in 144 s, and the
equivalence check proved the final netlist equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``). The size goals in the ECO's sign-off
configuration were estimated from the patch's netlist compare before
this run.

.. table:: ECO figures of run 18

   ================================  ============  ========
   Figure                            Run 18        Estimate
   ================================  ============  ========
   Cells added (sign-off)            821           900
   Cells removed, swept gates        205           300
   Cells moved or resized            0             0
   Nets routed again (sign-off)      2,205         2,500
   Filler cells removed, added       1,097, 1,012  --
   Hold delay cells                  0             --
   ================================  ============  ========

Cells added are 20 flops, 795 copied gates and 6 fan-out buffers. The
20 new flops joined core_clk leaf nets of neighbouring store flops, each
leaf at eight sinks or fewer, and the 16 scan chains hold 472 to 475
flops. Sign-off's frozen, slack, electrical, placement, structure,
equiv and antenna checks, run with ``--only`` on this layout (commit
e379e0a), passed once the frozen table's exceptions named the 205 swept
gates; a first try that also named the filler cells failed, because the
check leaves fillers out of placement and fails an exception that
matches no change. Its goals check passed the four ECO goals and could
not measure the bench figures under ``--only``.

.. table:: Release 1.0 and release 1.1, sign-off command

   ==========================================  ============  ============
   Figure                                      Release 1.0   Release 1.1
   ==========================================  ============  ============
   Setup slack, slow corner, every mode (ns)   +0.566        +0.566
   Hold slack, fast corner, every mode (ns)    +0.079        +0.082
   Standard cells placed                       47,180        47,796
   Utilization (%)                             56.0          56.2
   ==========================================  ============  ============

The worst path of each mode is unchanged in its start and end points
(runs/worst_paths_1_0.rst and runs/worst_paths_1_1.rst). The binding
hold path still runs from container 2's receive read pointer into
``u_rx_ram0``, now at +0.082 ns.

.. code-block:: text

   func   setup  slow_1p08V_125C  +0.5656   u_core.u_mdm_tx.tx_data[11]$_DFFE_PN0P_  mdm_tx_data[11]
   func   hold   fast_1p32V_m40C  +0.0824   u_core.u_rx_store.g_cont[2].g_used.rptr[5]$_DFFE_PN0P_  u_core.u_rx_ram0.u_macro
   shift  setup  slow_1p08V_125C  +0.8620   u_core.u_drop_launch.data[1]$_DFF_PN1_  drop_data[1]

A CI dry run of e379e0a on a clean clone passed its four steps in 11
minutes. On the patched copy the bench passed its five runs (33 s by the
sign-off command's count), and the mutants check caught 26 of 30 and 17
of 20 in control, with the survivors 3, 9, 13 and 25 of release 1.0.

Later runs
==========

Sign-off's DRC, LVS, grid, power, IR, clocks, crossings, corners,
routing and record checks, and every own check of ``make signoff``, were
first run on the ECO's layout in runs 19 and 20, which built it again
from scratch with no change to run 18's figures (runs/release_1_1.rst).
An endpoint whose change shows on none of the patch's random patterns
would be left unchanged by the patch; the equivalence check, which
passed in runs 18, 19 and 20, rules that out.
