# ----------------------------------------------------------------
# eco.mk  Release 1.1 as a functional ECO on 1.0's routed layout
# ----------------------------------------------------------------
# make eco | eco-synth | eco-patch | eco-route | eco-check | eco-scan-sim
#      eco-equiv | eco-compare-test
# Included by the Makefile after flow.mk and eco/eco.mk. The patched
# RTL is synthesized as release 1.0's was, compared with 1.0's netlist
# and layout, and its changed logic is copied into 1.0's routed
# database: new cells in free sites, new flops on the scan chains, the
# touched nets routed again. The result is the layout variant eco, which
# the ORFS final report, the GDS rules and sign-off take as they take
# the base variant.

ECO_VARIANT  := eco
ECO_RESULTS  := $(BUILD)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS  := $(BUILD)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_PATCHES  := $(ECO_BUILD)/patch
ECO_LAYOUT   := $(ECO_BUILD)/layout
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_CHAINS   := $(ECO_REPORTS)/scan_chains.rpt
ECO_PROOF    := $(ECO_BUILD)/equiv/proved
BASE_REPORTS := $(BUILD)/reports/ihp-sg13g2/$(TOP)/base

.PHONY: eco eco-synth eco-patch eco-route eco-check eco-scan-sim eco-equiv eco-compare-test

# ================================================================
# Settings
# ================================================================
# Fill cells and the fan-out limit are those of the layout flow. The
# netlist chain trace allows chain lengths to differ by three cells.
ECO_FILL_CELLS   := $(shell awk -F' = ' '/^export FILL_CELLS/ { print $$2 }' $(FLOW_DIR)/config.mk)
ECO_MAX_FANOUT   := $(shell awk '/^set_max_fanout/ { print $$2 }' $(ROOT)/constraints/srm_chip_ports.sdc)
ECO_CHAIN_SPREAD := 3
ECO_HOLD_CELL    := sg13g2_dlygate4sd3_1
ECO_BUFFER_CELL  := sg13g2_buf_2

ECO_SCRIPTS := $(addprefix $(FLOW_DIR)/,eco_common.tcl)
ECO_ENV = ECO_PLATFORM=$(PLATFORM) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(HANDOFF_LIBS_fast)" \
          ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_EDITS=$(ECO_PATCHES)/edits.tcl

# Wall time of a step: $(call eco_start,STEP) ahead of it and
# $(call eco_stop,STEP) after it write ECO_LAYOUT/STEP.time
eco_start = date +%s >$(ECO_LAYOUT)/$(1).start
eco_stop  = echo $$(( $$(date +%s) - $$(cat $(ECO_LAYOUT)/$(1).start) )) >$(ECO_LAYOUT)/$(1).time

# ================================================================
# Synthesis
# ================================================================
# The same script and settings as release 1.0, on the patched copy
ECO_RTL_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
                'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DESIGN) $(wildcard $(ROOT)/constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH) $(ECO_LAYOUT)
	$(call eco_start,synth)
	$(call synth_run,$(ECO_SYNTH))
	$(call eco_stop,synth)

# ================================================================
# Functional patch
# ================================================================
# 1.0's synthesized and routed netlists against the new one
eco-patch: $(ECO_PATCHES)/edits.tcl

$(ECO_PATCHES)/edits.tcl: $(ECO_NETLIST) $(SYNTH_DIR)/$(TOP).v $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_patch.py \
                          $(ROOT)/eco/changed_registers.txt
	mkdir -p $(ECO_PATCHES) $(ECO_LAYOUT)
	$(call eco_start,patch)
	python3 $(FLOW_DIR)/eco_patch.py $(addprefix --liberty ,$(SLOW_LIBS)) \
	    --old $(SYNTH_DIR)/$(TOP).v --new $(ECO_NETLIST) --layout $(RESULTS)/6_final.v \
	    --max-fanout $(ECO_MAX_FANOUT) --buffer $(ECO_BUFFER_CELL) --changed $(ROOT)/eco/changed_registers.txt \
	    --edits $@ --report $(ECO_PATCHES)/patch.rpt
	$(call eco_stop,patch)

# ================================================================
# Layout steps
# ================================================================
# Each step reads the database of the step before it and writes its
# own, with a report of the same name
$(ECO_LAYOUT)/eco_1_edit.odb: $(ECO_PATCHES)/edits.tcl $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_edit.tcl $(ECO_SCRIPTS)
	$(call eco_start,edit)
	$(ECO_ENV) ECO_START=$(RESULTS)/6_final.odb ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	$(call pnr_script,$(FLOW_DIR)/eco_edit.tcl,$(@:.odb=.log))
	$(call eco_stop,edit)
	cat $(@:.odb=.rpt) | head -3

# Release 1.0's chain report comes with its placement
$(BASE_REPORTS)/scan_chains.rpt: | $(RESULTS)/3_place.odb ;

$(ECO_LAYOUT)/eco_2_place.odb: $(ECO_LAYOUT)/eco_1_edit.odb $(BASE_REPORTS)/scan_chains.rpt \
                               $(FLOW_DIR)/eco_place.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_REPORTS)
	$(call eco_start,place)
	$(ECO_ENV) ECO_START=$< ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_CHAIN_SPREAD=$(ECO_CHAIN_SPREAD) \
	ECO_CHAINS_IN=$(BASE_REPORTS)/scan_chains.rpt ECO_CHAINS_OUT=$(ECO_CHAINS) \
	$(call pnr_script,$(FLOW_DIR)/eco_place.tcl,$(@:.odb=.log))
	$(call eco_stop,place)
	tail -1 $(@:.odb=.log)

# Release 1.0's own worst slacks, which the ECO's paths must keep
ECO_TIMING_ENV = ECO_SDC=$(RESULTS)/6_final.sdc ECO_PORTS_SPEF=$(RESULTS)/6_final.ports.spef

$(ECO_LAYOUT)/base_timing.rpt: $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_timing.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_LAYOUT)
	$(ECO_ENV) $(ECO_TIMING_ENV) ECO_START=$< ECO_REPORT=$@ ECO_TOUCHED= \
	$(call pnr_script,$(FLOW_DIR)/eco_timing.tcl,$(@:.rpt=.log))

eco_floor = $$(awk '$$1 == "$(1)" { print $$2 }' $(ECO_LAYOUT)/base_timing.rpt)

eco-route: $(ECO_LAYOUT)/eco_3_route.odb

$(ECO_LAYOUT)/eco_3_route.odb: $(ECO_LAYOUT)/eco_2_place.odb $(ECO_LAYOUT)/base_timing.rpt \
                               $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/routing_layers.tcl $(ECO_SCRIPTS)
	$(call eco_start,route)
	$(ECO_ENV) $(ECO_TIMING_ENV) ECO_START=$< ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	ECO_ROUTING_LAYERS=$(FLOW_DIR)/routing_layers.tcl ECO_DRC_REPORT=$(ECO_REPORTS)/eco_route_drc.rpt \
	ECO_TOUCHED=$(ECO_LAYOUT)/touched_nets.txt ECO_HOLD_FLOOR=$(call eco_floor,hold_fast) \
	ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	$(call pnr_script,$(FLOW_DIR)/eco_route.tcl,$(@:.odb=.log))
	$(call eco_stop,route)
	tail -1 $(@:.odb=.log)

# The paths through touched nets, on extracted wires, against 1.0's
# worst setup and hold
$(ECO_LAYOUT)/eco_timing.rpt: $(ECO_LAYOUT)/eco_3_route.odb $(ECO_LAYOUT)/base_timing.rpt \
                              $(FLOW_DIR)/eco_timing.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) $(ECO_TIMING_ENV) ECO_START=$< ECO_REPORT=$@.new ECO_TOUCHED=$(ECO_LAYOUT)/touched_nets.txt \
	ECO_SETUP_FLOOR=$(call eco_floor,setup_slow) ECO_HOLD_FLOOR=$(call eco_floor,hold_fast) \
	$(call pnr_script,$(FLOW_DIR)/eco_timing.tcl,$(@:.rpt=.log))
	mv $@.new $@
	sed -n '/^summary/,$$p' $@

# ================================================================
# Variant
# ================================================================
# The routed ECO becomes the fill stage of the eco variant, whose final
# report writes 6_final.odb, .def, .v and .spef as for the base. The
# constraints are release 1.0's final ones.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT)/eco_3_route.odb $(ECO_LAYOUT)/eco_timing.rpt
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $< $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_FILES)
	$(call eco_start,final)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call eco_stop,final)
	sed -n '/^summary/,$$p' $(ECO_RESULTS)/6_final.timing.rpt

$(eval $(call variant_gds,$(ECO_VARIANT),$(ECO_RESULTS),$(BUILD)/objects/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)/fill))

# ================================================================
# Figures
# ================================================================
# Cells added, removed and moved, and nets routed again, from the DEFs
# of the two releases; the comparison fails where a cell of 1.0 moved
# or went without being swept. make eco ends here, after the proof.
ECO_SUMMARY := $(ECO_BUILD)/eco.rpt
ECO_COMPARE  = python3 $(FLOW_DIR)/eco_compare.py --start $(RESULTS)/6_final.def \
               --swept $(ECO_LAYOUT)/eco_1_edit.rpt

eco: $(ECO_SUMMARY)

$(ECO_SUMMARY): $(ECO_RESULTS)/6_final.gds $(ECO_PROOF) $(FLOW_DIR)/eco_compare.py
	$(ECO_COMPARE) --final $(ECO_RESULTS)/6_final.def --chains $(ECO_CHAINS) \
	    --timing-start $(RESULTS)/6_final.timing.rpt --timing-final $(ECO_RESULTS)/6_final.timing.rpt \
	    --reports $(ECO_PATCHES)/patch.rpt $(ECO_LAYOUT)/eco_2_place.rpt $(ECO_LAYOUT)/eco_3_route.rpt \
	    --times $(ECO_LAYOUT) >$@.new
	mv $@.new $@
	cat $@

# The comparison must fail a final layout with one cell of 1.0 moved
eco-compare-test: $(RESULTS)/6_final.def
	mkdir -p $(ECO_LAYOUT)
	awk '/^COMPONENTS/ { parts = 1 } parts && !done && / sg13g2_nand2_1 \+ PLACED / \
	     { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	       sub(/\( [0-9]+ /, "( " x + 480 " "); done = 1 } 1' $< >$(ECO_LAYOUT)/moved.def
	! cmp -s $< $(ECO_LAYOUT)/moved.def
	if $(ECO_COMPARE) --final $(ECO_LAYOUT)/moved.def >$(ECO_LAYOUT)/moved.rpt; then \
	    echo "eco_compare passed a moved cell"; exit 1; \
	fi
	grep '^FAIL .* moved' $(ECO_LAYOUT)/moved.rpt
	@echo "eco_compare fails the layout with one cell moved"

# ================================================================
# Checks of the ECO's layout and netlist
# ================================================================
# The floorplan, scan chain and routing layer targets of the final
# layout, as utilization checks release 1.0's
eco-check: $(ECO_RESULTS)/6_final.odb
	CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(FLOW_DIR)/config.mk \
	CHECK_REPORT=$(ECO_BUILD)/check_floorplan.rpt \
	$(call view_run,$(ROOT)/scripts/check_floorplan.tcl,$(ECO_BUILD)/check_floorplan.log) \
	|| { cat $(ECO_BUILD)/check_floorplan.rpt 2>/dev/null || tail -20 $(ECO_BUILD)/check_floorplan.log; exit 1; }
	cat $(ECO_BUILD)/check_floorplan.rpt

# The scan shift through every chain of the final netlist, against the
# ECO's chain report
eco-scan-sim: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f $(DFT_MK) scan-sim DFT_NETLIST=$(ECO_RESULTS)/6_final.v \
	    DFT_LAYOUT_CHAINS=$(ECO_CHAINS) DFT_SCAN=$(ROOT)/build/dft/eco_scan

# The final netlist against the patched RTL. The patch takes an endpoint
# as unchanged where no pattern shows a change, so only this proof
# rules out a change that it missed.
eco-equiv: $(ECO_PROOF)

$(ECO_PROOF): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_PROOF): SYNTH_DIR = $(ECO_SYNTH)
$(ECO_PROOF): $(ECO_RESULTS)/6_final.odb
	$(call eco_start,proof)
	$(call equiv_run,$(ECO_RESULTS)/6_final.v,$(ECO_BUILD)/equiv)
	$(call eco_stop,proof)
	touch $@

# ================================================================
# Own checks of release 1.1
# ================================================================
# make signoff runs release 1.0's own checks and tests again with these
# settings: the ECO's final layout, netlist and chains, the patched RTL
# and bench, and build folders of their own under build/eco. The ECO's
# final database is taken as built, and the floorplan check's bad case
# starts from release 1.0's placement, since the ECO has none.
ECO_BENCH_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
                  'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))'))

ECO_OWN_VARS = RESULTS=$(ECO_RESULTS) -o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.gds \
               PLACED_DEF=$(RESULTS)/3_5_place_dp.def \
               RTL_FILES="$(ECO_RTL_FILES)" DFT_RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
               BENCH_BUILD=$(ECO_BUILD)/tb DFT_BUILD=$(ECO_BUILD)/dft \
               DFT_NETLIST=$(ECO_RESULTS)/6_final.v DFT_LAYOUT_CHAINS=$(ECO_CHAINS) \
               MBIST_FAULT_BUILD=$(ECO_BUILD)/mbist_fault POWER_DIR=$(ECO_BUILD)/power \
               REPORTS=$(ECO_BUILD)/checks HANDOFF_DIR=$(ECO_BUILD)/handoff

# The routed ECO, wires included
ECO_IMAGE ?= $(ROOT)/doc/images/srm_chip_1_1_routed.png

.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.odb
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(ECO_IMAGE) IMAGE_ROUTES=1 \
	$(call view_script,$(ROOT)/flow/layout_image.tcl,$(ECO_BUILD)/picture.log)
