# ----------------------------------------------------------------
# srm_chip.toml  Sign-off configuration of the srm_chip level
# ----------------------------------------------------------------

include = ["signoff/srm_chip.limits.toml", "signoff/srm_chip_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/srm_chip/base/1_2_yosys.v"
def   = "build/flow/results/ihp-sg13g2/srm_chip/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/srm_chip/base/6_final.gds"

# Power over the workload run's steady state at the top profile, the
# window that its FIGURE lines give; the run goes on with a modem pause,
# resets and MBIST after it
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
