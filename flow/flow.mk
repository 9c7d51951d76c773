# ----------------------------------------------------------------
# flow.mk  Synthesis, layout and GDS of srm_chip
# ----------------------------------------------------------------
# make -f flow/flow.mk synth | outline | floorplan | place | ci-flow
#                      cts | grt | route | final | clock-report | picture-final
# ci-flow takes a clean checkout through placement (global, repair and
# legalization), then runs the constraint, macro and supply checks, the
# floorplan and scan check with its failing case, and the equivalence of
# the placed netlist with the RTL. cts, grt, route and final go on from
# the placed layout, each from the database of the stage before it;
# final writes 6_final.odb, .def, .v and the sealed and filled
# 6_final.gds. Results go to build/flow/; THREADS pins the thread
# count (8). RELEASE=2.0 builds the twelve-container release into
# build/flow12/ with flow/config12.mk, and clock-report-stages then
# reports its clock at each tree stage. RTL_DESIGN names the file that
# lists the RTL (design.json).

FLOW_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT      := $(abspath $(dir $(FLOW_MK))/..)

# ================================================================
# Release
# ================================================================
RELEASE    ?=
RTL_DESIGN ?= $(ROOT)/design.json

# Release 2.0's settings include release 1.0's and override them. Its
# placement hooks are scripts of its own. With release 1.0's fill its
# larger die falls short of the kit's GatPoly density, and of Metal2 and
# Metal3 density beside the SRAM rows, so its fill takes the denser
# patterns that chip_fill.drc offers as options.
ifeq ($(RELEASE),)
BUILD         := $(ROOT)/build/flow
FLOW_CONFIGS  := $(ROOT)/flow/config.mk
FILL_OPTIONS  :=
else ifeq ($(RELEASE),2.0)
BUILD         := $(ROOT)/build/flow12
FLOW_CONFIGS  := $(ROOT)/flow/config.mk $(ROOT)/flow/config12.mk
RELEASE_place := spare_cells.tcl clock_trunk.tcl
FILL_OPTIONS  := -rd front_gap=0.8 -rd gatpoly_height=3.8 \
                 -rd metal_layers=2,3 -rd metal_keep=0.43 -rd metal_space=0.43 -rd metal_blocks=2x2,1x2
else
$(error RELEASE is 2.0 or unset, not $(RELEASE))
endif
DESIGN_CONFIG_FILE := $(lastword $(FLOW_CONFIGS))

SYNTH_DIR := $(BUILD)/synth
ORFS_DIRS := $(foreach d,results logs objects reports,$(BUILD)/$(d)/ihp-sg13g2/srm_chip)
RESULTS   := $(BUILD)/results/ihp-sg13g2/srm_chip/base
REPORTS   := $(BUILD)/checks
SETTINGS  := $(BUILD)/settings
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

include $(ROOT)/tools/tools.mk

TOP         := srm_chip
FLOW_SDC    := $(ROOT)/constraints/srm_chip_flow.sdc
CLOCK_PORTS := add_clk core_clk mdm_clk
EQUIV_HOLD  := scan_en=0

.PHONY: synth outline outline-test floorplan place cts grt route final clock-report picture picture-final \
        clock-report-test utilization utilization-test check-floorplan check-floorplan-test ci-checks equiv ci-flow clean-flow
.DELETE_ON_ERROR:

# ================================================================
# Libraries
# ================================================================
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Standard cells first, for the units; SRAMs last
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LEFS      := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# Pads, the kit's clock gates and the scan flops are placed by hand or
# by the scan script, never chosen by synthesis
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_sdfbbp_1

# ================================================================
# RTL
# ================================================================
# The files that design.json lists for sign-off. The chip needs its top,
# its core and the SRAM wrappers; a missing unit stops synthesis with the
# module that asked for it.
RTL_FILES    := $(addprefix $(ROOT)/,$(shell python3 -c \
                'import json; print(" ".join(json.load(open("$(RTL_DESIGN)"))["files"]))'))
RTL_REQUIRED := srm_chip srm_core sram_512x32 sram_256x32

# ================================================================
# Synthesis
# ================================================================
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(wildcard $(ROOT)/constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	@for module in $(RTL_REQUIRED); do \
	    grep -lqsE "^\s*module\s+$$module\b" $(RTL_FILES) /dev/null \
	    || { echo "synthesis: no RTL defines module $$module (rtl/$$module.v)"; exit 1; }; \
	done
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR))

# ================================================================
# Outline
# ================================================================
outline: $(BUILD)/outline.mk

# A release with a frozen die (SRM_FROZEN_DIE in its floorplan settings)
# keeps it, and its netlist must fit the core at 52% utilization
OUTLINE_FROZEN = $$(awk '$$2 == "SRM_FROZEN_DIE" { print $$4 }' $(SETTINGS)/floorplan.mk)

$(BUILD)/outline.mk: $(SYNTH_DIR)/$(TOP).v $(ROOT)/flow/outline.tcl $(SETTINGS)/floorplan.mk
	OUTLINE_LEFS="$(LEFS)" OUTLINE_LIBS="$(SLOW_LIBS)" OUTLINE_NETLIST=$< \
	OUTLINE_TOP=$(TOP) OUTLINE_DIR=$(BUILD) OUTLINE_FROZEN_DIE=$(OUTLINE_FROZEN) \
	$(call pnr_script,$(ROOT)/flow/outline.tcl,$(BUILD)/outline.log)
	cat $(BUILD)/outline.rpt

# A frozen outline must stop a netlist that needs a larger core: the
# netlist with one 512x32 SRAM more
OUTLINE_TEST_DIR := $(REPORTS)/outline_test

outline-test: $(SYNTH_DIR)/$(TOP).v $(ROOT)/flow/outline.tcl $(SETTINGS)/floorplan.mk
	test -n "$(OUTLINE_FROZEN)" || { echo "outline-test: this release has no frozen die"; exit 1; }
	rm -rf $(OUTLINE_TEST_DIR) && mkdir -p $(OUTLINE_TEST_DIR)
	awk 'NR == FNR { if ($$1 == "endmodule") last = FNR; next } \
	     FNR == last { print "  RM_IHPSG13_1P_512x32_c2_bm_bist outline_test_sram ();" } 1' $< $< \
	    >$(OUTLINE_TEST_DIR)/$(TOP)_larger.v
	grep -c outline_test_sram $(OUTLINE_TEST_DIR)/$(TOP)_larger.v
	if ( OUTLINE_LEFS="$(LEFS)" OUTLINE_LIBS="$(SLOW_LIBS)" OUTLINE_NETLIST=$(OUTLINE_TEST_DIR)/$(TOP)_larger.v \
	     OUTLINE_TOP=$(TOP) OUTLINE_DIR=$(OUTLINE_TEST_DIR) OUTLINE_FROZEN_DIE=$(OUTLINE_FROZEN) \
	     $(call pnr_script,$(ROOT)/flow/outline.tcl,$(OUTLINE_TEST_DIR)/outline.log) ) >/dev/null; then \
	    echo "outline-test: a netlist with one SRAM more passed the frozen outline"; exit 1; \
	fi
	grep '^outline: the frozen' $(OUTLINE_TEST_DIR)/outline.log
	@echo "outline.tcl stops a netlist with one 512x32 SRAM more under the frozen die"

# ================================================================
# Layout stages
# ================================================================
# The ORFS stages take the netlist and constraints as their synthesis
# results; -o keeps make from synthesizing them again. A new netlist
# starts the layout afresh.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DESIGN_CONFIG_FILE) WORK_HOME=$(BUILD) SRM_BUILD=$(BUILD) \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) $(PNR_ORFS_ARGS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v $(BUILD)/outline.mk
	rm -rf $(ORFS_DIRS)
	mkdir -p $(RESULTS)
	cp $< $@
	echo "source $(FLOW_SDC)" >$(RESULTS)/1_2_yosys.sdc

# A stage is built again when the stage before it, its own scripts or
# its own section of config.mk (and of config12.mk for release 2.0)
# change. Each section is copied to settings/, and the copy is written
# only when its text differs.
FLOW_DIR := $(ROOT)/flow

SECTION_floorplan := ^(Inputs|Floorplan)?$$
SECTION_place     := ^Placement$$
SECTION_cts       := ^Clock tree and repair$$
SECTION_grt       := ^Global routing$$
SECTION_route     := ^Detailed routing$$
SECTION_final     := ^Finishing$$

$(SETTINGS)/%.mk: $(FLOW_CONFIGS)
	@mkdir -p $(@D)
	@awk -v section='$(SECTION_$*)' \
	    'FNR == 1 { title = ""; before = ""; last = "" } \
	     /^# =+$$/ && before ~ /^# =+$$/ { title = substr(last, 3) } \
	     { before = last; last = $$0 } title ~ section' $^ >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOORPLAN_FILES := $(SETTINGS)/floorplan.mk $(addprefix $(FLOW_DIR)/,pad_ring.tcl tracks.tcl \
                   routing_layers.tcl macro_place.tcl rows.tcl pdn.tcl scan_swap.tcl)
PLACE_FILES     := $(SETTINGS)/place.mk $(addprefix $(FLOW_DIR)/,scan_stitch.tcl place_views.tcl $(RELEASE_place))
CTS_FILES       := $(SETTINGS)/cts.mk $(addprefix $(FLOW_DIR)/,cts_repair.tcl stage_report.tcl) \
                   $(TOOLS_DIR)/pnr_repair.tcl $(TOOLS_DIR)/tools.mk
GRT_FILES       := $(SETTINGS)/grt.mk $(addprefix $(FLOW_DIR)/,routing_layers.tcl \
                   global_route_repair.tcl stage_report.tcl)
ROUTE_FILES     := $(SETTINGS)/route.mk $(addprefix $(FLOW_DIR)/,detail_route_views.tcl stage_report.tcl)
FINAL_FILES     := $(SETTINGS)/final.mk $(addprefix $(FLOW_DIR)/,final_ports.tcl final_views.tcl stage_report.tcl)

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_FILES)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(RESULTS)/3_*
	$(ORFS) $@
	@mkdir -p $(REPORTS)
	cp $(RESULTS)/3_5_place_dp.timing.rpt $(REPORTS)/place_timing.rpt
	sed -n '/^summary/,$$p' $(REPORTS)/place_timing.rpt

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_FILES)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-3_place.sdc do-cts
	@mkdir -p $(REPORTS)
	cp $(RESULTS)/4_1_cts.timing.rpt $(REPORTS)/cts_timing.rpt
	sed -n '/^summary/,$$p' $(REPORTS)/cts_timing.rpt

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

# Global routing is judged before detailed routing: its congestion
# table, antennas and timing on the global routes
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_FILES)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	@mkdir -p $(REPORTS)
	cp $(RESULTS)/5_1_grt.timing.rpt $(REPORTS)/grt_timing.rpt
	sed -n '/^summary/,$$p' $(REPORTS)/grt_timing.rpt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(ROUTE_FILES)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(REPORTS)
	cp $(RESULTS)/5_2_route.timing.rpt $(REPORTS)/route_timing.rpt
	sed -n '/^summary/,$$p' $(REPORTS)/route_timing.rpt

final: $(RESULTS)/6_final.gds

# The final report writes the database, DEF and netlist, extracts the
# routed wires and times them
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(FINAL_FILES)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	@mkdir -p $(REPORTS)
	cp $(RESULTS)/6_final.timing.rpt $(REPORTS)/final_timing.rpt
	sed -n '/^summary/,$$p' $(REPORTS)/final_timing.rpt

# ================================================================
# GDS
# ================================================================
# The cells' layouts are merged with the routed DEF, the kit's seal ring
# joins the top cell, and the fill is worked out around both. Every
# layout variant (FLOW_VARIANT) takes the same rules, from its own
# results folder into its own fill folder.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_GDS    := $(BUILD)/seal/srm_chip_seal.gds
FILL_PARTS  := front metal1 metal2 metal3 metal4 metal5 topmetal

$(SEAL_GDS): $(BUILD)/outline.mk
	mkdir -p $(@D)
	side=$$(awk '/DIE_AREA/ { print $$6 }' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$@ >$(@D)/seal.log 2>&1 \
	|| { tail $(@D)/seal.log; exit 1; }

# $(call variant_gds,VARIANT,RESULTS_DIR,FILL_DIR): the GDS rules of one
# variant. The fill runs in parts side by side, one thread each.
define variant_gds
$(2)/6_1_merged.gds: $(2)/6_final.odb
	$$(ORFS) FLOW_VARIANT=$(1) do-klayout_tech do-klayout do-gds-merged

$(2)/6_2_sealed.gds: $(2)/6_1_merged.gds $$(SEAL_GDS) $$(FLOW_DIR)/chip_finish.py
	klayout -b -r $$(FLOW_DIR)/chip_finish.py -rd input=$$< -rd add=$$(SEAL_GDS) \
	    -rd topcell=$$(TOP) -rd output=$$@

$(foreach part,$(FILL_PARTS),$(3)/$(part).gds) &: $(2)/6_2_sealed.gds $$(FLOW_DIR)/chip_fill.drc
	rm -rf $(3) && mkdir -p $(3)
	runs=""; \
	for part in $$(FILL_PARTS); do \
	    klayout -b -r $$(FLOW_DIR)/chip_fill.drc -rd input=$$< -rd topcell=$$(TOP) -rd part=$$$$part \
	        $$(FILL_OPTIONS) -rd output=$(3)/$$$$part.gds >$(3)/$$$$part.log 2>&1 & \
	    runs="$$$$runs $$$$!:$$$$part"; \
	done; \
	failed=""; \
	for run in $$$$runs; do wait $$$${run%%:*} || failed="$$$$failed $$$${run#*:}"; done; \
	for part in $$$$failed; do tail -5 $(3)/$$$$part.log; echo "fill failed: $(3)/$$$$part.log"; done; \
	[ -z "$$$$failed" ]

$(2)/6_final.gds: $(2)/6_2_sealed.gds $(foreach part,$(FILL_PARTS),$(3)/$(part).gds) $$(FLOW_DIR)/chip_finish.py
	klayout -b -r $$(FLOW_DIR)/chip_finish.py -rd input=$$< \
	    -rd add="$(foreach part,$(FILL_PARTS),$(3)/$(part).gds)" \
	    -rd topcell=$$(TOP) -rd grid=5 -rd output=$$@
endef

$(eval $(call variant_gds,base,$(RESULTS),$(BUILD)/fill))

# ================================================================
# Hand-off views
# ================================================================
# The die's GDS, LEF abstract, netlist, a SPEF for each RC corner, a
# Liberty timing model of the functional mode at each corner, each corner
# in a session of its own, and the pad table. The kit gives one set of
# extraction rules, at nominal, so the maximum and minimum SPEFs scale
# its capacitance by the factors of sign-off's RC corners.
HANDOFF_DIR   := $(ROOT)/build/handoff
HANDOFF_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
HANDOFF_SPEFS := $(foreach c,max nom min,$(HANDOFF_DIR)/$(TOP)_$(c).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v) $(HANDOFF_SPEFS)

HANDOFF_RC_CORNERS := max 1.12 Maximum nom 1.0 Nominal min 0.88 Minimum

HANDOFF_LIBS_slow := $(SLOW_LIBS)
HANDOFF_LIBS_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                     $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
HANDOFF_MODELS    := $(foreach c,slow typ fast,$(HANDOFF_DIR)/$(TOP)_$(c).lib)
PINOUT_TABLE      := $(HANDOFF_DIR)/$(TOP)_pinout.rst

# Slow cells with maximum wires, fast with minimum, as sign-off pairs them
HANDOFF_RC_slow := max
HANDOFF_RC_typ  := nom
HANDOFF_RC_fast := min

HANDOFF_INPUTS = HANDOFF_LEFS="$(LEFS)" HANDOFF_DEF=$(RESULTS)/6_final.def HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff-check handoff-test pinout pinout-doc pinout-check pinout-test

handoff: handoff-check pinout-check

$(HANDOFF_DIR)/$(TOP).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS) &: $(RESULTS)/6_final.odb $(FLOW_DIR)/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_INPUTS) HANDOFF_STEP=extract HANDOFF_RULES=$(HANDOFF_RULES) \
	HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)" HANDOFF_PORTS_SPEF=$(RESULTS)/6_final.ports.spef \
	$(call view_script,$(FLOW_DIR)/handoff.tcl,$(HANDOFF_DIR)/extract.log)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_VIEWS) $(FLOW_DIR)/handoff.tcl
	$(HANDOFF_INPUTS) HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$*).spef HANDOFF_SDC=$(ROOT)/constraints/srm_chip_func.sdc \
	$(call view_script,$(FLOW_DIR)/handoff.tcl,$(HANDOFF_DIR)/model_$*.log)

# Every view names the die and each of its ports
HANDOFF_CHECK = python3 $(ROOT)/scripts/check_handoff.py --top $(TOP) --def $(RESULTS)/6_final.def

# The pad table and the power reports are held to the die's ports and
# outline as well
HANDOFF_REPORTS := $(PINOUT_TABLE) $(foreach r,ir em trunks,$(HANDOFF_DIR)/$(TOP)_$(r).rpt)

handoff-check: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(PINOUT_TABLE) handoff-power
	$(HANDOFF_CHECK) --gds $(HANDOFF_DIR)/$(TOP).gds $(addprefix --view ,$(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_REPORTS)) \
	    >$(HANDOFF_DIR)/check.rpt; status=$$?; cat $(HANDOFF_DIR)/check.rpt; exit $$status

# A LEF abstract, a SPEF and a timing model that each lack one port must
# fail, and so must a SPEF without that port's net
handoff-test: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP)_typ.lib $(PINOUT_TABLE) handoff-power
	mkdir -p $(REPORTS)
	sed '/^  PIN spi_miso$$/,/^  END spi_miso$$/d' $(HANDOFF_DIR)/$(TOP).lef >$(REPORTS)/handoff_bad.lef
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad.lef >$(REPORTS)/handoff_bad_lef.rpt
	grep -q '^FAIL .*spi_miso' $(REPORTS)/handoff_bad_lef.rpt
	awk '/^\*PORTS/ { ports = 1 } /^\*D_NET/ { ports = 0 } ports && $$1 == "spi_miso" { next } 1' \
	    $(HANDOFF_DIR)/$(TOP)_max.spef >$(REPORTS)/handoff_bad.spef
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad.spef >$(REPORTS)/handoff_bad_spef.rpt
	grep -q '^FAIL .*spi_miso' $(REPORTS)/handoff_bad_spef.rpt
	awk '/^\*D_NET spi_miso / { skip = 1 } !skip; skip && /^\*END/ { skip = 0 }' \
	    $(HANDOFF_DIR)/$(TOP)_min.spef >$(REPORTS)/handoff_unannotated.spef
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_unannotated.spef >$(REPORTS)/handoff_unannotated.rpt
	grep -q '^FAIL .*spi_miso has no \*D_NET' $(REPORTS)/handoff_unannotated.rpt
	sed 's/pin *( *"\?spi_miso"\? *)/pin (spi_mosi_copy)/' $(HANDOFF_DIR)/$(TOP)_typ.lib >$(REPORTS)/handoff_bad.lib
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad.lib >$(REPORTS)/handoff_bad_lib.rpt
	grep -q '^FAIL .*spi_miso' $(REPORTS)/handoff_bad_lib.rpt
	awk '$$2 == "spi_miso" { $$6 = "9999.0" } 1' $(PINOUT_TABLE) >$(REPORTS)/handoff_bad_pinout.rst
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad_pinout.rst >$(REPORTS)/handoff_bad_pinout.rpt
	grep -q '^FAIL .*spi_miso.* lies off the' $(REPORTS)/handoff_bad_pinout.rpt
	awk 'column && !moved { $$column = "-5.0"; moved = 1 } \
	     !moved { column = 0; for (i = 1; i <= NF; i++) if ($$i == "x_um") column = i } 1' \
	    $(HANDOFF_DIR)/$(TOP)_ir.rpt >$(REPORTS)/handoff_bad_ir.rpt
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad_ir.rpt >$(REPORTS)/handoff_bad_ir.check
	grep -q '^FAIL .* lies off the' $(REPORTS)/handoff_bad_ir.check
	sed 's/^layout .*/layout               5_route.def (routed)/' $(HANDOFF_DIR)/$(TOP)_em.rpt >$(REPORTS)/handoff_bad_em.rpt
	! $(HANDOFF_CHECK) --view $(REPORTS)/handoff_bad_em.rpt >$(REPORTS)/handoff_bad_em.check
	grep -q '^FAIL .*made from layout 5_route.def' $(REPORTS)/handoff_bad_em.check
	@echo "check_handoff fails a LEF, a SPEF and a Liberty model that lack spi_miso, a SPEF without its net,"
	@echo "a pad table with spi_miso off the die, an IR report with a pad off it and an EM report of another layout"

# Pad table, numbered clockwise from the west end of the north side. The
# committed copy in doc/ is the one that the integration notes include.
PINOUT_COPY  := $(ROOT)/doc/$(TOP)_pinout.rst
PINOUT_CHECK  = python3 $(ROOT)/scripts/check_pinout.py --plan $(ROOT)/doc/plan.rst \
                --floorplan $(ROOT)/scripts/check_floorplan.tcl

pinout: $(PINOUT_TABLE)

$(PINOUT_TABLE): $(RESULTS)/6_final.odb $(FLOW_DIR)/pinout.tcl
	mkdir -p $(@D)
	PINOUT_LEFS="$(LEFS)" PINOUT_DEF=$(RESULTS)/6_final.def PINOUT_FILE=$@ \
	PINOUT_COMMIT=$$(git -C $(ROOT) rev-parse --short HEAD) \
	$(call view_script,$(FLOW_DIR)/pinout.tcl,$(HANDOFF_DIR)/pinout.log)

pinout-doc: $(PINOUT_TABLE)
	cp $< $(PINOUT_COPY)

# The table against the plan's pad ring and the floorplan check's pin
# plan, and the committed copy against the table
pinout-check: $(PINOUT_TABLE)
	$(PINOUT_CHECK) --table $< --copy $(PINOUT_COPY) >$(HANDOFF_DIR)/pinout_check.rpt; \
	status=$$?; cat $(HANDOFF_DIR)/pinout_check.rpt; exit $$status

# The check must fail a table with two neighbouring pads swapped
pinout-test: $(PINOUT_TABLE)
	mkdir -p $(REPORTS)
	awk '$$2 == "add_data[7]" { sub(/add_data\[7\]/, "add_data[6]"); print; next } \
	     $$2 == "add_data[6]" { sub(/add_data\[6\]/, "add_data[7]") } 1' $< >$(REPORTS)/pinout_swapped.rst
	! cmp -s $< $(REPORTS)/pinout_swapped.rst
	! $(PINOUT_CHECK) --table $(REPORTS)/pinout_swapped.rst >$(REPORTS)/pinout_swapped.rpt
	grep '^FAIL north order' $(REPORTS)/pinout_swapped.rpt
	@echo "check_pinout fails a table with add_data[7] and add_data[6] swapped"

# ================================================================
# Checks
# ================================================================
PLACED_DEF := $(RESULTS)/3_5_place_dp.def

ci-checks:
	@mkdir -p $(REPORTS)
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FLOW_SDC) CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(SLOW_LIBS)" \
	CHECK_REPORT=$(REPORTS)/ci_checks.rpt \
	$(call pnr_script,$(ROOT)/flow/ci_checks.tcl,$(BUILD)/ci_checks.log)
	cat $(REPORTS)/ci_checks.rpt
	! grep -q '^FAIL' $(REPORTS)/ci_checks.rpt

check-floorplan:
	@mkdir -p $(REPORTS)
	CHECK_DEF=$(PLACED_DEF) CHECK_LEFS="$(LEFS)" CHECK_CONFIG="$(FLOW_CONFIGS)" \
	CHECK_REPORT=$(REPORTS)/check_floorplan.rpt \
	$(call view_script,$(ROOT)/scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	cat $(REPORTS)/check_floorplan.rpt

# The same targets on the routed layout, whose utilization leaves out
# the fill cells
utilization: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG="$(FLOW_CONFIGS)" \
	CHECK_REPORT=$(REPORTS)/utilization.rpt \
	$(call view_run,$(ROOT)/scripts/check_floorplan.tcl,$(BUILD)/utilization.log) \
	|| { cat $(REPORTS)/utilization.rpt 2>/dev/null || tail -20 $(BUILD)/utilization.log; exit 1; }
	cat $(REPORTS)/utilization.rpt

# The routed check must fail a signal wire on TopMetal2
utilization-test: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	awk '/^NETS / { nets = 1 } nets && !done && /(ROUTED|NEW) TopMetal1 / { sub(/TopMetal1/, "TopMetal2"); done = 1 } 1' \
	    $(RESULTS)/6_final.def >$(REPORTS)/layers_bad.def
	if CHECK_DEF=$(REPORTS)/layers_bad.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG="$(FLOW_CONFIGS)" \
	   CHECK_REPORT=$(REPORTS)/layers_bad.rpt \
	   $(call view_run,$(ROOT)/scripts/check_floorplan.tcl,$(BUILD)/layers_bad.log); then \
	    echo "check_floorplan passed a signal on TopMetal2"; exit 1; \
	fi
	grep '^FAIL layers .*on TopMetal2' $(REPORTS)/layers_bad.rpt
	@echo "check_floorplan fails the routed layout with a signal on TopMetal2"

# The check must fail a placement that misses its targets
check-floorplan-test:
	@mkdir -p $(REPORTS)
	CHECK_LEFS="$(LEFS)" GOOD_DEF=$(PLACED_DEF) BAD_DEF=$(REPORTS)/floorplan_bad.def \
	$(call view_script,$(ROOT)/tests/cases/check_floorplan_bad.tcl,$(BUILD)/floorplan_bad.log)
	if CHECK_DEF=$(REPORTS)/floorplan_bad.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG="$(FLOW_CONFIGS)" \
	   CHECK_REPORT=$(REPORTS)/check_floorplan_bad.rpt \
	   $(call view_run,$(ROOT)/scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_bad.log); then \
	    echo "check_floorplan passed a bad placement"; exit 1; \
	fi
	cat $(REPORTS)/check_floorplan_bad.rpt
	for target in srams pads keep-outs chains; do \
	    grep -q "^FAIL $$target " $(REPORTS)/check_floorplan_bad.rpt \
	    || { echo "check_floorplan missed the bad $$target"; exit 1; }; \
	done
	@echo "check_floorplan fails the bad placement on each target"

# Rule TM2.bR of the kit on the sealed and filled GDS: 5.0 um beside a
# TopMetal2 line wider than 5.0 um over a run of more than 50.0 um. The
# kit's deck, which the sign-off command's DRC runs, checks the rule as
# a shielded separation and passes two wide lines too close, so
# scripts/drc_tm2_wide.drc measures it unshielded.
TM2_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json
TM2_CHECK  = klayout -b -r $(ROOT)/scripts/drc_tm2_wide.drc -rd rules=$(TM2_RULES)

.PHONY: drc-tm2 drc-tm2-test

drc-tm2: $(RESULTS)/6_final.gds
	@mkdir -p $(REPORTS)
	$(TM2_CHECK) -rd input=$< -rd topcell=$(TOP) -rd report=$(REPORTS)/drc_tm2.rpt >$(BUILD)/drc_tm2.log 2>&1; \
	status=$$?; cat $(REPORTS)/drc_tm2.rpt 2>/dev/null || tail -20 $(BUILD)/drc_tm2.log; \
	[ $$status -eq 0 ] && tail -1 $(REPORTS)/drc_tm2.rpt | grep -q '^PASS TM2.bR 0 markers'

# The check must fail lines of 10 um 4.0 um apart over 100 um and a 3 um
# line 4.0 um from a 10 um one, and pass lines of 10 um 5.0 um apart,
# lines of 5.0 um 4.0 um apart, and a run of 50 um; each case is
# want:gap:width:width:length, drawn by tests/cases/tm2_wide_lines.py
TM2_CASES := fail:4.0:10:10:100 fail:4.0:10:3:100 pass:5.0:10:10:100 pass:4.0:5:5:100 pass:4.0:10:10:50

drc-tm2-test:
	@mkdir -p $(REPORTS)/tm2_cases
	@for case in $(TM2_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  want=$$1; stem=$(REPORTS)/tm2_cases/$$2-$$3-$$4-$$5; \
	  klayout -b -r $(ROOT)/tests/cases/tm2_wide_lines.py -rd gap=$$2 -rd width_a=$$3 -rd width_b=$$4 \
	      -rd length=$$5 -rd output=$$stem.gds >$$stem.log 2>&1 || { tail $$stem.log; exit 1; }; \
	  if $(TM2_CHECK) -rd input=$$stem.gds -rd topcell=tm2_case -rd report=$$stem.rpt >>$$stem.log 2>&1; \
	  then got=pass; else got=fail; fi; \
	  verdict=$$(tail -1 $$stem.rpt 2>/dev/null); \
	  echo "$$case: $$verdict"; \
	  [ $$got = $$want ] || { echo "drc_tm2_wide.drc gave $$got where $$want was due"; exit 1; }; \
	  case "$$want $$verdict" in \
	    "pass PASS TM2.bR 0 markers"*|"fail FAIL TM2.bR 1 markers"*) ;; \
	    *) echo "drc_tm2_wide.drc ended without its verdict line"; exit 1 ;; \
	  esac; \
	done
	@echo "drc_tm2_wide.drc fails wide TopMetal2 lines 4.0 um from a neighbour over 100 um, and passes those that meet TM2.bR"

# Clock targets of the specification on the routed layout, slow corner.
# CLOCK_SPEF may name another extraction, such as sign-off's; without
# it the script extracts the routed wires itself.
CLOCK_SPEF   ?=
CLOCK_INPUTS  = CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_LEFS="$(LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
                CLOCK_SDC=$(ROOT)/constraints/srm_chip_func.sdc CLOCK_SPEF=$(CLOCK_SPEF) \
                CLOCK_RULES=$(PLATFORM)/rcx_patterns.rules
CLOCK_LIMITS  = CLOCK_MAX_INSERTION=3.5 CLOCK_MAX_SKEW=0.6 CLOCK_MAX_TX_LATENCY=1.2

clock-report: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	$(CLOCK_INPUTS) $(CLOCK_LIMITS) CLOCK_REPORT=$(REPORTS)/clock_report.rpt \
	$(call view_run,$(ROOT)/scripts/clock_report.tcl,$(BUILD)/clock_report.log) \
	|| { cat $(REPORTS)/clock_report.rpt 2>/dev/null || tail -20 $(BUILD)/clock_report.log; exit 1; }
	cat $(REPORTS)/clock_report.rpt

# The clock script at each tree stage (release 2.0, whose hooks write
# each stage's DEF): the tree and global routing on the stage's own
# parasitic estimate, the routed stages extracted by the script
CLOCK_STAGES     := cts grt route final
CLOCK_DB_cts     := 4_cts.odb
CLOCK_DB_grt     := 5_1_grt.odb
CLOCK_DB_route   := 5_route.odb
CLOCK_DB_final   := 6_final.odb
CLOCK_VIEW_cts   := 4_1_cts
CLOCK_VIEW_grt   := 5_1_grt
CLOCK_VIEW_route := 5_2_route
CLOCK_VIEW_final := 6_final
CLOCK_SPEF_cts   := $(RESULTS)/4_1_cts_slow.spef
CLOCK_SPEF_grt   := $(RESULTS)/5_1_grt_slow.spef

.PHONY: clock-report-stages $(addprefix clock-report-,$(CLOCK_STAGES))

define clock_stage
clock-report-$(1): $(RESULTS)/$(CLOCK_DB_$(1))
	@mkdir -p $$(REPORTS)
	$$(CLOCK_INPUTS) $$(CLOCK_LIMITS) CLOCK_DEF=$$(RESULTS)/$(CLOCK_VIEW_$(1)).def CLOCK_SPEF=$(CLOCK_SPEF_$(1)) \
	CLOCK_REPORT=$$(REPORTS)/clock_report_$(1).rpt \
	$$(call view_run,$$(ROOT)/scripts/clock_report.tcl,$$(BUILD)/clock_report_$(1).log) \
	|| { cat $$(REPORTS)/clock_report_$(1).rpt 2>/dev/null || tail -20 $$(BUILD)/clock_report_$(1).log; exit 1; }
	cat $$(REPORTS)/clock_report_$(1).rpt
endef
$(foreach stage,$(CLOCK_STAGES),$(eval $(call clock_stage,$(stage))))

# Every stage is reported, and the target fails if one missed
clock-report-stages:
	@failed=""; \
	for stage in $(CLOCK_STAGES); do \
	    echo "== $$stage"; \
	    $(MAKE) --no-print-directory -f $(FLOW_MK) clock-report-$$stage >$(BUILD)/clock_report_$$stage.out 2>&1 \
	    || failed="$$failed $$stage"; \
	    grep -E '^(PASS|FAIL) ' $(REPORTS)/clock_report_$$stage.rpt 2>/dev/null || tail -5 $(BUILD)/clock_report_$$stage.out; \
	done; \
	[ -z "$$failed" ] || { echo "clock targets missed at:$$failed"; exit 1; }

# The report must fail the same layout against a core insertion limit
# that it misses
clock-report-test: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	if $(CLOCK_INPUTS) $(CLOCK_LIMITS) CLOCK_MAX_INSERTION=1.0 CLOCK_REPORT=$(REPORTS)/clock_report_bad.rpt \
	   $(call view_run,$(ROOT)/scripts/clock_report.tcl,$(BUILD)/clock_report_bad.log); then \
	    echo "clock_report passed a 1.0 ns insertion limit"; exit 1; \
	fi
	cat $(REPORTS)/clock_report_bad.rpt
	grep -q '^FAIL core insertion ' $(REPORTS)/clock_report_bad.rpt
	@echo "clock_report fails the layout against a 1.0 ns insertion limit"

equiv:
	$(call equiv_run,$(RESULTS)/3_5_place_dp.v,$(BUILD)/equiv)

ci-flow: place
	$(MAKE) -f $(FLOW_MK) ci-checks check-floorplan check-floorplan-test equiv

clean-flow:
	rm -rf $(BUILD)

# ================================================================
# Picture
# ================================================================
# The committed picture comes from the last placed layout
IMAGE_FILE ?= $(ROOT)/doc/images/srm_chip_placed.png

picture:
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(IMAGE_FILE) \
	$(call view_script,$(ROOT)/flow/layout_image.tcl,$(BUILD)/picture.log)

# The routed layout, wires included
ROUTED_IMAGE ?= $(ROOT)/doc/images/srm_chip_routed.png

picture-final: $(RESULTS)/6_final.odb
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$(ROUTED_IMAGE) IMAGE_ROUTES=1 \
	$(call view_script,$(ROOT)/flow/layout_image.tcl,$(BUILD)/picture_final.log)
