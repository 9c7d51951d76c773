.. ----------------------------------------------------------------
.. release_1_0.rst  Runs 12 and 13, release 1.0
.. ----------------------------------------------------------------

==================================
Runs 12 and 13: release 1.0
==================================

Both runs were made on clean checkouts of commit 5e6bedf, tagged
``v1.0``, with an empty HOME, side by side on one machine. Each built the
layout from scratch with 8 layout threads.

* Run 12: ``make signoff`` (8 sign-off jobs): the layout, the sign-off
  command whole with DRC's extra rules, then every own check and its test
  on a bad input. It took 95 minutes, 73 of them in DRC, which ran
  the extra rules as well.
* Run 13: ``make final picture-final`` and then ``signoff run
  signoff/srm_chip.toml --release`` (6 jobs), in 47 minutes. A release of
  over 10,000 cells leaves DRC's extra rules out; run 12 ran them.

Verdicts
========

.. code-block:: text

   run 12  SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   run 13  SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 12's summary (build/signoff/summary.rpt):

.. code-block:: text

   srm_chip sign-off of commit 5e6bedf

   signoff                  SIGNOFF PASS srm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan-sim                 PASS scan-sim: PASS, TRACE PASS 16 of 16 chains whole, lengths 471 to 474, 0 faults
   four-state               PASS four-state: PASS, FOUR-STATE PASS 1255 registers, outputs known from 100 ns
   four-state-netlist       PASS four-state: PASS, FOUR-STATE PASS 7565 registers, outputs known from 100 ns
   mbist-fault              PASS mbist-fault: PASS, 4 stuck cells, each sets the FAIL bit of its SRAM alone
   ir                       PASS PASS ir VSS 1.078 % (limit 2.00 %)
   em                       PASS PASS em 0 items over 50.0 % of the LEF limit
   trunks                   PASS PASS trunks 732 nets, 18221 items within 50.0 % of the LEF limit
   clock-report             PASS PASS clock_report
   utilization              PASS PASS check_floorplan
   handoff                  PASS PASS trunks 732 nets, 18221 items within 50.0 % of the LEF limit
   pinout-check             PASS PASS pinout 84 pads, 68 signals, numbered clockwise, as the plan orders them
   dft-test                 PASS four-state-netlist-test: PASS, four-state-netlist fails a flip-flop without reset
   mbist-fault-test         PASS mbist-fault-test: PASS, mbist-fault fails every case without its stuck cell, on the missing FAIL bit
   power-test               PASS activity_foreign: fails as it must
   clock-report-test        PASS clock_report fails the layout against a 1.0 ns insertion limit
   check-floorplan-test     PASS check_floorplan fails the bad placement on each target
   utilization-test         PASS check_floorplan fails the routed layout with a signal on TopMetal2
   handoff-test             PASS check_handoff fails a LEF, a SPEF and a Liberty model that lack spi_miso, and a SPEF without its net
   pinout-test              PASS check_pinout fails a table with add_data[7] and add_data[6] swapped

The record checks of both runs compared their figures with
runs/signoff.csv of the commit (run 11's layout figures, with the power
and bench figures of this bench) and found all 20 within 2%.

``make signoff`` itself ended with exit status 1 in run 12, although the
sign-off command gave SIGNOFF PASS and every own check and test passed.
The target took the verdict line to pass only if it read "SIGNOFF PASS"
and nothing more, while the command goes on with its count; no earlier
run had reached a pass, so the match was never met. The commit after
5e6bedf makes the target accept a verdict line that begins with "SIGNOFF
PASS " and nothing else; it was tried on the verdict lines of runs 11 and
12, on "SIGNOFF PASSED" and on an empty line, and only run 12's passed.
``make signoff`` was not run again on that commit. Both runs rebuilt run 10's layout,
with its figures and the same 1,590,967 shapes added by the fill and seal.

Figures
=======

.. table:: Main figures of runs 12 and 13 (equal in both)

   ========================================  ======================
   Figure                                    Value
   ========================================  ======================
   Setup slack, every mode, slow corner      +0.566 ns
   Hold slack, every mode, fast corner       +0.079 ns
   Synthesized cells                         38,413
   Cell area                                 837,333 um2
   Wire length                               2.780 m
   Power at the workload's steady state      93.51 mW with the pads
   Payload                                   440.64 Mb/s over 9 containers
   Mutants                                   26 of 30; 16 of 20 in control
   Bench runs, sign-off command's count      41 s in run 12, under 40 s in run 13
   ========================================  ======================

Power reports
=============

``make handoff`` writes three reports into build/handoff at 1.25 times the
peak: the workload's sustained run with all nine built containers at the
top profile, a justification in every frame and scrambled payload, over
its eight steady frames (44.28 mW in the core, analysed at 55.35 mW). The
specification names twelve containers; the chip is built with nine, so
this is the nine-container peak. Excerpts of run 12's reports follow.

Static IR drop (``srm_chip_ir.rpt``):

.. code-block:: text

   srm_chip static IR drop at 1.25 times the workload's peak

   load                 55.35 mW (peak 44.28 mW), pads left out

   Drop at the cell pins, against the limit of 2.0 % of the supply:

     net      pins  worst_mv  worst_%  mean_mv result
     VDD    124429     18.18    1.683     7.83   PASS
     VSS    124419     11.65    1.078     5.78   PASS

   Instances with the highest drop on VDD, at their worst pin:

      drop_mv  drop_%      x_um      y_um  instance/pin
        18.18   1.683    1018.1    1682.6  clkbuf_leaf_216__00555_/VDD
        18.16   1.682    1014.9    1682.4  _37993_/VDD
        18.01   1.668    1000.9    1681.6  u_core.u_add_count.g_entry\[0\].entry\[4\]$_DFFE_PN0P_/VDD

   Instances with the highest drop on VSS, at their worst pin:

      drop_mv  drop_%      x_um      y_um  instance/pin
        11.65   1.078    1761.3     816.2  _52476_/VSS
        11.63   1.076    1758.8     816.2  _52478_/VSS

Current density (``srm_chip_em.rpt``), the worst item of each layer, and
the pad connections and TopMetal lines:

.. code-block:: text

   Worst item of each layer, both rails. Wires give width (um), vias cuts and current per cut.

     layer      kind     items class      size current_ma   limit_ma of_lef_%   over
     Metal1     wire    240495 grid      0.440     0.0845     0.2200     19.2      0
     Via1       via       3031 grid          4     0.0326     0.2000      8.1      0
     Metal2     wire        10 bond     70.000     0.2159    70.0000      0.2      0
     Via2       via       3031 grid          4     0.0326     0.2000      8.1      0
     Metal3     wire       346 io       18.000     0.7631    18.0000      2.1      0
     Via3       via       3031 grid          4     0.0326     0.2000      8.1      0
     Metal4     wire      5962 macro     2.810     0.6938     2.8100     12.3      0
     Via4       via       8863 grid          4     0.0326     0.2000      8.1      0
     Metal5     wire     10329 grid      4.000     0.5983     4.0000      7.5      0
     TopVia1    via       3401 grid         24     0.0680     0.7000      4.9      0
     TopMetal1  wire      4381 grid     18.000    11.7000   135.0000      4.3      0
     TopVia2    via        390 grid          9     0.5520     5.0000      5.5      0
     TopMetal2  wire      4088 grid      6.000     6.4940    48.0000      6.8      0

   Pad connections: the worst item between each core supply pad and the core ring,
   its pad and bond pad pins included, and the worst of the pad ring's own rails.

     net  pad            side  of_lef_%  layer      kind  class      size current_ma  location_um
     VDD  u_pad_vdd_n0   north      2.3  Metal4     wire  io       15.800     0.7145  (485.0000, 2076.1000) to (526.0000, 2076.1000)
     VDD  u_pad_vdd_n1   north      3.1  Metal4     wire  io       15.800     0.9850  (1510.0000, 2076.1000) to (1551.0000, 2076.1000)
     VDD  u_pad_vdd_s0   south      2.7  Metal4     wire  io       15.800     0.8567  (1428.0000, 287.9000) to (1469.0000, 287.9000)
     VDD  u_pad_vdd_w0   west       3.6  Metal4     wire  io       15.800     1.1510  (287.9000, 690.0000) to (287.9000, 731.0000)
     VDD  u_pad_vdd_w1   west       3.0  Metal4     wire  io       15.800     0.9632  (287.9000, 1510.0000) to (287.9000, 1551.0000)
     VSS  u_pad_vss_n0   north      1.4  Metal4     wire  io       15.800     0.4478  (813.0000, 2053.9000) to (854.0000, 2053.9000)
     VSS  u_pad_vss_n1   north      3.7  Metal4     wire  io       15.800     1.1650  (1756.0000, 2053.9000) to (1797.0000, 2053.9000)
     VSS  u_pad_vss_s0   south      1.4  Metal4     wire  io       15.800     0.4562  (854.0000, 310.1000) to (895.0000, 310.1000)
     VSS  u_pad_vss_w0   west       2.0  Metal4     wire  io       15.800     0.6456  (310.1000, 485.0000) to (310.1000, 526.0000)
     VSS  u_pad_vss_w1   west       4.3  TopMetal1  wire  grid     18.000    11.7000  (309.0000, 1264.0000) to (309.0000, 1269.6750)
     VDD  pad ring                  5.2  Metal4     wire  io       15.800     1.6330  (287.9000, 608.0000) to (287.9000, 649.0000)
     VSS  pad ring                  4.5  Metal4     wire  io       15.800     1.4340  (310.1000, 1305.0000) to (310.1000, 1346.0000)

   TopMetal ring sides, straps and vias inside the ring: the worst item of each.

     group            of_lef_%  net  layer      kind  class      size current_ma  location_um
     TopMetal1 ring        3.5  VDD  TopMetal1  wire  grid     10.000     5.2440  (335.0000, 339.8400) to (335.0000, 348.8150)
     TopMetal1 ring        3.6  VSS  TopMetal1  wire  grid     10.000     5.3650  (349.0000, 353.8400) to (349.0000, 367.1850)
     TopMetal1 straps      3.5  VDD  TopMetal1  wire  grid      6.000     3.1070  (525.0000, 1607.8800) to (525.0000, 1787.8800)
     TopMetal1 straps      2.2  VSS  TopMetal1  wire  grid      6.000     1.9790  (435.0000, 353.8400) to (435.0000, 437.8800)
     TopMetal2 ring        3.3  VDD  TopMetal2  wire  grid     10.000     5.2440  (336.9600, 337.8800) to (345.0000, 337.8800)
     TopMetal2 ring        3.4  VSS  TopMetal2  wire  grid     10.000     5.3650  (350.9600, 351.8800) to (359.0000, 351.8800)
     TopMetal2 straps      6.8  VDD  TopMetal2  wire  grid      6.000     6.4940  (336.9600, 887.8800) to (345.0000, 887.8800)
     TopMetal2 straps      4.9  VSS  TopMetal2  wire  grid      6.000     4.7480  (350.9600, 1337.8800) to (359.0000, 1337.8800)
     TopVia1 vias          4.9  VDD  TopVia1    via   grid         24     0.0680  (885.000, 538.940)

Clock trunks (``srm_chip_trunks.rpt``):

.. code-block:: text

   Worst item on each clock:

     clock      period_ns    items current_ma  of_lef_%
     core_clk      8.333    15856     0.0714      17.5
     mdm_clk      20.000     1507     0.0312       6.3
     tel_clk      12.860      858     0.0302       5.9


   Highest items, as a share of the LEF limit (size is width in um or cuts):

     of_lef_%  clock      kind  layer         size current_ma  net                  location_um
         17.5  core_clk   via   Via4             1     0.0701  clknet_2_0__f__00633_ (836.160, 1554.840)
         11.8  core_clk   wire  Metal3       0.200     0.0473  clknet_2_0__f__00622_ (520.320, 1713.180) to (521.160, 1713.180), taper
         11.1  core_clk   wire  Metal3       0.200     0.0443  clknet_2_0__f__00585_ (862.680, 1119.720) to (863.890, 1119.720), taper
         11.1  core_clk   via   Via3             1     0.0442  clknet_2_0__f__00585_ (862.560, 1119.720)

Glitch power is left out, because the activity comes from a simulation
without delays. The IR report gives the tighter margin: the worst rail
would reach the 2% limit at 1.19 times the analysed load, which leaves
about 10 mW for glitches that spread as the rest of the load does. The
current-density limit would be reached at 2.60 times the analysed load.

Not run
=======

Nothing that ``make signoff`` or the release bars hold was skipped. The
hand-off notes (doc/integration.rst, section 8) list what no run checks:
the I/O supply and simultaneous switching, dynamic IR drop, corner rule
sets of extraction, timing models of the ``shift`` and ``mbist`` modes,
and glitch power.
