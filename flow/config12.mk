# ----------------------------------------------------------------
# config12.mk  Layout settings of release 2.0, twelve containers
# ----------------------------------------------------------------
# Read by the ORFS Makefile through DESIGN_CONFIG when flow.mk runs with
# RELEASE=2.0. Release 1.0's settings hold unless a section below
# overrides them.

include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

# ================================================================
# Floorplan
# ================================================================
# Core power at twelve containers is about 30% above nine's, so 1.25
# times the peak (about 72 mW) passes the 66 mW at which the 180 um
# strap pitch reaches the 2% drop limit. The straps stand at 120 um,
# which shortens the Metal1 rails between their via stacks by a third:
# on the routed layout, with activity rates set by hand, the worst rail
# then reaches 2% at 130 mW of load, against 83 mW at 180 um.
export SRM_STRAP_PITCH = 120.0

# The outline is frozen with the RTL, so that the floorplan, pad table and
# spare cells keep their places. The outline script reports what the 52%
# rule gives for each netlist and stops when this die is the smaller.
# Core 360.00 362.88 2039.04 2041.20.
export SRM_FROZEN_DIE  = 2399.00

# ================================================================
# Placement
# ================================================================
# Spare cell groups join the first placement, ahead of the scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRM_FLOW)/spare_cells.tcl
# core_clk trunk and branches, ahead of the placed views
export POST_DETAIL_PLACE_TCL         = $(SRM_FLOW)/clock_trunk.tcl

# Every repair of the design aims 20% under the slew and capacitance
# limits. A detailed route can run longer than the estimate that the
# last repair saw: in release 2.1's first layouts one 290 um net reached
# 2.78 ns against the limit of 2.51 ns, and one SRAM output net 85 fF
# against 64 fF.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ================================================================
# Clock tree and repair
# ================================================================
# Each stage from the tree on writes its DEF, and before detailed
# routing its parasitic estimate, for the clock script
export SRM_STAGE_VIEWS = 1
