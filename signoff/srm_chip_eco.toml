# ----------------------------------------------------------------
# srm_chip_eco.toml  Sign-off configuration of release 1.1
# ----------------------------------------------------------------
# Release 1.1 is a functional ECO on release 1.0's routed layout: the
# patched RTL's changed logic, placed in free sites with no cell of 1.0
# moved, and routed incrementally (doc/plan.rst, section 11).

include = ["signoff/srm_chip.limits.toml", "signoff/srm_chip_common.toml"]
name    = "srm_chip-eco"
design  = "build/eco/design.json"

# The patched RTL synthesized as release 1.0's was; equivalence compares
# the ECO's layout with it
[files]
synth = "build/eco/synth/srm_chip.v"
def   = "build/flow/results/ihp-sg13g2/srm_chip/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/srm_chip/eco/6_final.gds"

[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# Release 1.0's routed layout stays as it was, but for the new cells
# and their wires. The gates that drove the changed registers' old
# inputs are swept (the 205 cells that make eco's edit report lists),
# and the new flops join core_clk leaf nets of their neighbours. The
# fillers taken out for the new cells are not listed: the check leaves
# filler cells out of placement, and fails an exception that matches no
# change.
[frozen]
start  = "build/flow/results/ihp-sg13g2/srm_chip/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_tx_store.g_cont*.g_used.g_over.over*",
          "u_core.u_tx_store.g_info_over.out_over*",
          "u_core.u_rx_store.g_cont*.g_used.g_over.over*",
          "u_core.u_rx_store.g_info_over.out_over*", "_51887_", "_54188_",
          "_54191_", "_54193_", "_54194_", "_54196_", "_54198_", "_54199_", "_54200_",
          "_54203_", "_54204_", "_54206_", "_54207_", "_54208_", "_54209_", "_54210_",
          "_54211_", "_54215_", "_54216_", "_54217_", "_54219_", "_54220_", "_54224_",
          "_54225_", "_54227_", "_54228_", "_54229_", "_54232_", "_54233_", "_54234_",
          "_54235_", "_54238_", "_54239_", "_54240_", "_54241_", "_54242_", "_54243_",
          "_54244_", "_54245_", "_54250_", "_54251_", "_54252_", "_54253_", "_54257_",
          "_54258_", "_54259_", "_54260_", "_54264_", "_54265_", "_54266_", "_54267_",
          "_54273_", "_54274_", "_54275_", "_54276_", "_54336_", "_54337_", "_54338_",
          "_54339_", "_54340_", "_54342_", "_54345_", "_54346_", "_54347_", "_54348_",
          "_54351_", "_54352_", "_54353_", "_54354_", "_54355_", "_54356_", "_54359_",
          "_54360_", "_54364_", "_54365_", "_54368_", "_54369_", "_54372_", "_54373_",
          "_54376_", "_54377_", "_54378_", "_54379_", "_54382_", "_54383_", "_54384_",
          "_54385_", "_54388_", "_54389_", "_54392_", "_54393_", "_54394_", "_54395_",
          "_54396_", "_54397_", "_54402_", "_54403_", "_59541_", "_60583_", "_60584_",
          "_60585_", "_60586_", "_60587_", "_60588_", "_60589_", "_60590_", "_60591_",
          "_60592_", "_60593_", "_60594_", "_60595_", "_60596_", "_60597_", "_60598_",
          "_60599_", "_60600_", "_60601_", "_60602_", "_61060_", "_61061_", "_61062_",
          "_61063_", "_61066_", "_61067_", "_61068_", "_61069_", "_61070_", "_61071_",
          "_61072_", "_61073_", "_61074_", "_61075_", "_61076_", "_61077_", "_61078_",
          "_61079_", "_61080_", "_61081_", "_61339_", "_61340_", "_61341_", "_61342_",
          "_61343_", "_61344_", "_61345_", "_61346_", "_61347_", "_61348_", "_61349_",
          "_61350_", "_61351_", "_61352_", "_61353_", "_61354_", "_61355_", "_61356_",
          "_61357_", "_61358_", "_61368_", "_61369_", "_61370_", "_61371_", "_61372_",
          "_61373_", "_61374_", "_61375_", "_61376_", "_61377_", "_61380_", "_61381_",
          "_61382_", "_61383_", "_61384_", "_61385_", "_61387_", "_61390_", "_61758_",
          "_61759_", "_61760_", "_61761_", "_61762_", "_61764_", "_61765_", "_61766_",
          "_61767_", "_61768_", "_61771_", "_61772_", "_61774_", "_61775_", "_61776_",
          "_61779_", "_61780_", "_61782_", "_61792_", "_61793_", "_61795_", "_61797_",
          "_61798_", "_61799_", "_61801_", "_61803_", "_61805_", "_61806_", "rebuffer9657"]
reason = "the overrun flops of release 1.1 are new sinks of the core_clk tree, the gates that fed the changed registers before the patch drive nothing after it and are swept"

# ECO size. The first estimate (330 cells added, 30 removed, 700 nets
# rerouted) was made before the first layout run, of a patch with the
# transmit stores' mark alone; that run gave 315, 21 and 810. The
# patch with the receive stores' mark and the pointer generator's
# overrun term was estimated from its netlist compare before its own
# layout run: 20 registers, 801 copied gates and 6 fan-out buffers, the
# old inputs of the 92 changed endpoints swept, and about 2.6 rerouted
# nets a new cell, as the first run gave. Filler cells are left out of
# the counts.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 2500
