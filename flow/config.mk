# ----------------------------------------------------------------
# config.mk  Layout settings of srm_chip for the ORFS flow
# ----------------------------------------------------------------
# Read by the ORFS Makefile through DESIGN_CONFIG; flow.mk sets
# SRM_BUILD and hands in the synthesized netlist.

SRM_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
SRM_ROOT := $(abspath $(SRM_FLOW)/..)
SRM_BUILD ?= $(SRM_ROOT)/build/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = srm_chip
export DESIGN_NICKNAME = srm_chip
export PLATFORM        = ihp-sg13g2

# ================================================================
# Inputs
# ================================================================
export VERILOG_FILES = $(SRM_BUILD)/synth/srm_chip.v
export SDC_FILE      = $(SRM_ROOT)/constraints/srm_chip_flow.sdc
export SRM_SDC_FILE  = $(SDC_FILE)

SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Repair works on both corners; the SRAM views load in each
export CORNERS = slow fast

# Pads are never logic, and ABC would take input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Each stage writes its own timing report from a hook
export SKIP_REPORT_METRICS = 1

# ================================================================
# Floorplan
# ================================================================
# Die and core come from the synthesized area (outline.tcl)
-include $(SRM_BUILD)/outline.mk

export FOOTPRINT_TCL       = $(SRM_FLOW)/pad_ring.tcl
export MAKE_TRACKS         = $(SRM_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(SRM_FLOW)/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(SRM_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(SRM_FLOW)/rows.tcl
export PDN_TCL             = $(SRM_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(SRM_FLOW)/scan_swap.tcl

# Keep-out around every SRAM, in um
export MACRO_PLACE_HALO = 40 40

# Ports end on pad cells, which need no buffers
export DONT_BUFFER_PORTS  = 1
export REMOVE_ABC_BUFFERS = 1

# Signals up to TopMetal1; TopMetal2 carries supply only. Every stage
# from the floorplan on reads the range.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ================================================================
# Placement
# ================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRM_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(SRM_FLOW)/place_views.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ================================================================
# Clock tree and repair
# ================================================================
# Liberty's fan-out limit of 8 binds the tree too
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100

# Port budgets follow the built tree, so timing repair waits for the
# constraints to be read again after it, for the modem transmit
# registers to take their own branch and for the trunks to take their
# double-width rule (cts_repair.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SRM_FLOW)/cts_repair.tcl

# Hold into the SRAMs needs the margin at the fast corner: the sign-off
# extraction reads SRAM data-input hold about 0.03 ns below the flow's
export HOLD_SLACK_MARGIN  = 0.13
export SETUP_SLACK_MARGIN = 0.0

# ================================================================
# Global routing
# ================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(SRM_FLOW)/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(SRM_FLOW)/global_route_repair.tcl

# Antennas are repaired in the hook, with a margin on the ratios
export SKIP_ANTENNA_REPAIR = 1

# ================================================================
# Detailed routing
# ================================================================
# The router cures the antennas that remain at the end of its own run,
# so the stage's second repair and reroute are left out
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(SRM_FLOW)/detail_route_views.tcl

# Decap cells break the kit's rule M1.b, so the rows take plain fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ================================================================
# Finishing
# ================================================================
# The seal ring and the density fill join the GDS after the merge
# (flow.mk), so the stage writes the merged layout alone
export PRE_FINAL_REPORT_TCL  = $(SRM_FLOW)/final_ports.tcl
export POST_FINAL_REPORT_TCL = $(SRM_FLOW)/final_views.tcl
