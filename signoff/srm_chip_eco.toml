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
# and their wires. The gates that drove the fill registers' old inputs
# are swept, and the new flops join core_clk leaf nets of their
# neighbours; make eco's figures list both.
[frozen]
start  = "build/flow/results/ihp-sg13g2/srm_chip/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_tx_store.g_cont*.g_used.g_over.over*", "u_core.u_tx_store.g_info_over.out_over*",
          "_51887_", "_60583_", "_60584_", "_60585_", "_60586_", "_60587_",
          "_60588_", "_60589_", "_60590_", "_60591_", "_60592_", "_60593_",
          "_60594_", "_60595_", "_60596_", "_60597_", "_60598_", "_60599_",
          "_60600_", "_60601_", "_60602_"]
reason = "the overrun flops of release 1.1 are new sinks of the core_clk tree, and the gates that fed the mapper's fill register before the patch drive nothing after it"

# ECO size, estimated before the first layout run from the patch's
# netlist compare: 10 registers and 296 copied gates, some delay cells
# for hold, about 20 gates of the old fill register inputs swept, and
# the new nets with the 298 existing nets that gain a load, the clock,
# reset, scan enable and chain nets of the new flops. Filler cells are
# left out of the counts.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 330

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "nets_rerouted"
max    = 700
