# ----------------------------------------------------------------
# srm_chip12.toml  Sign-off configuration of release 2.0
# ----------------------------------------------------------------
# Release 2.0 is the srm_chip level built with twelve containers and
# laid out afresh (the plan, section 12).

include = ["signoff/srm_chip12.limits.toml", "signoff/srm_chip_common.toml"]
design  = "build/release_2_1/design.json"

[files]
synth = "build/flow12/results/ihp-sg13g2/srm_chip/base/1_2_yosys.v"
def   = "build/flow12/results/ihp-sg13g2/srm_chip/base/6_final.def"
gds   = "build/flow12/results/ihp-sg13g2/srm_chip/base/6_final.gds"

# Power over the workload run's steady state, twelve containers at the
# top profile
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
