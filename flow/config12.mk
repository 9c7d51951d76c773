# ----------------------------------------------------------------
# config12.mk  Layout settings of release 2.0, twelve containers
# ----------------------------------------------------------------
# Read by the ORFS Makefile through DESIGN_CONFIG when flow.mk runs with
# RELEASE=2.0. Release 1.0's settings hold unless a section below
# overrides them.

include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

# ================================================================
# Placement
# ================================================================
# Spare cell groups join the first placement, ahead of the scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRM_FLOW)/spare_cells.tcl
