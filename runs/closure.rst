.. ----------------------------------------------------------------
.. closure.rst  Runs 9 to 11, global route without overflow and release
.. ----------------------------------------------------------------

==============================================================
Runs 9 to 11: global route without overflow, and release 1.0
==============================================================

Runs 9 and 10 were layout trials from the same synthesis, judged at
global route and then taken to GDS; run 11 is ``make signoff`` on a clean
checkout. Each used 8 layout threads.

Where the overflow lay
======================

Run 6 (rebuilt exactly by runs 7 and 8) ended its first global route with
108 Metal2 gcell edges over their adjusted capacity by 149 tracks, and
reached detailed routing with 64 edges over by 81 tracks after the
repairs. The congestion report of run 8 places every one of those 64
edges in vertical columns between y = 799 and 928 um, the height of the
row of drop-direction 256x32s:

.. table:: Overflowing edges before detailed routing, run 8

   ====================  =======  ==========================================
   x (um)                Tracks   What lies there
   ====================  =======  ==========================================
   331 to 360            43       between the core ring and the drop counter
                                  SRAM, which stood flush with the core's
                                  west edge (360 um)
   777 to 785            34       the 10 um gap between the drop counter and
                                  drop trace SRAMs
   1,202 to 1,217        4        the row's east end
   ====================  =======  ==========================================

The nets there (the receive store's read data, its write pointers and the
drop counter's read data) join the drop stores' channel below the row to
the centre band above it. The SRAMs block Metal1 to Metal4, and the 40 um
halo keeps cells, not wires, out of the gaps, so those nets squeeze through
10 um gaps or run round the row through the ring's space.

Fixes
=====

Run 9 (``flow/macro_place.tcl``): each row of 256x32s leaves 50 um between
its two SRAMs and 40 um to the core's edge at its outer end. Overflow fell
from 81 to 1 track, on one edge at (972, 734) um, whose adjusted capacity
was 2 tracks: it lies under a 6 um TopMetal1 strap, whose via stacks to
each Metal1 rail spanned the strap's whole width and left two Metal2
tracks free. A second edge at x = 432 um, under the same kind of strap,
overflowed in another draw. A lower Metal2 adjustment (0.60) left that
capacity at 2 and the overflow in place, so it was not kept.

Run 10 (``flow/pdn.tcl``): the rail stacks are four cuts wide, which
leaves the Metal2 to Metal4 tracks under the rest of the strap free.
Global routing ends with no overflow after its first routes and after each
repair. The narrower stacks raise the own IR figure for VDD by 0.18 points
(see below), within the 2% limit. The sign-off command then read hold into
SRAM data inputs at +0.052 ns, 0.03 ns below the flow's own figure, so the
hold margin of the flow's repair rose from 0.10 to 0.13 ns (``flow/config.mk``).

.. table:: Layout figures before and after

   =========================================  ============  ==========  ==============
   Figure                                     Run 6         Run 9       Run 10
   =========================================  ============  ==========  ==============
   Global-route overflow before routing       81 tracks     1 track     0
   Router violations after detailed routing   0             0           0
   Setup slack, sign-off command              +0.454 ns     +0.563 ns   +0.566 ns
   Hold slack, sign-off command               +0.060 ns     +0.074 ns   +0.079 ns
   Standard cells after routing               46,516        46,729      47,180
   Own IR at 1.25 x peak, VDD / VSS           1.350/1.329%  1.514/1.063%  1.698/1.077%
   Sign-off IR at the workload                0.52%         --          0.60%
   core_clk insertion / skew                  2.988/0.427   --          3.271/0.380 ns
   Modem transmit branch                      0.861-0.973   --          0.823-0.910 ns
   =========================================  ============  ==========  ==============

Run 9's slacks come from ``signoff run --only slack,electrical``; run 10's
from ``--only slack,electrical,ir,routing,clocks`` and the own ``ir``,
``em``, ``trunks`` and ``clock-report`` targets on its GDS.

The message of commit 521fe92 gives 156 tracks on 122 edges for run 6.
Those figures came from a build folder left by an earlier trial, not from
run 6; the figures above are run 8's, read from its own reports.

Run 11
======

Run 11 is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of
commit b6704c0, the layout of run 10 with the bench before the modem pause
run, with an empty HOME, 8 layout threads and 8 sign-off jobs. It rebuilt
run 10's layout, with the same slacks, cell count and 1,590,967 shapes of
fill and seal, and gave SIGNOFF OPEN: 28 checks passed,
DRC with the extra rules and LVS among them, and the mutants stood open at
25 of 30, as the pending list of that commit said. Every own check and
every test on a bad input passed.

Later commits fold the resets, SPI and modem pause scenarios into the
workload run, which then runs 6.17 ms, so the sign-off command's power,
taken over the whole run, fell from 89.18 to 84.45 mW. The configuration
now gives the workload's steady window (its ``steady_from_ns`` and
``steady_to_ns`` figures) as the power window, which reads 93.51 mW with
the pads. runs/signoff.csv holds run 11's figures, with the power and
bench figures of ``signoff run --only power,bench --record`` on the bench
of commit 5a6e640 and run 11's layout.
