# ----------------------------------------------------------------
# srm_chip12_eco.toml  Sign-off configuration of the ECO trial
# ----------------------------------------------------------------
# The trial of release 2.1 is a functional ECO on release 2.0's routed
# layout: the patched RTL's changed logic, placed in free sites with no
# cell of 2.0 moved, and routed incrementally.

include = ["signoff/srm_chip12.limits.toml", "signoff/srm_chip_common.toml",
           "signoff/srm_chip12_eco_frozen.toml"]
name    = "srm_chip12-eco"
design  = "build/release_2_1/design.json"

# The patched RTL synthesized as release 2.0's was; equivalence compares
# the ECO's layout with it
[files]
synth = "build/release_2_1/synth/srm_chip.v"
def   = "build/flow12/results/ihp-sg13g2/srm_chip/eco21/6_final.def"
gds   = "build/flow12/results/ihp-sg13g2/srm_chip/eco21/6_final.gds"

[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
