# ----------------------------------------------------------------
# eco12.mk  Trial of release 2.1 as an ECO on release 2.0's layout
# ----------------------------------------------------------------
# make r21-eco | r21-synth | r21-patch | r21-route | r21-equiv
#      r21-frozen | r21-picture | r21-TARGET
# Included by the Makefile after flow/flow.mk and release_2_0/release.mk.
# The trial is release 2.0 with eco/srm_2_1_trial.patch, applied to a
# copy of release 2.0's sources in build/release_2_1/src. Its changed
# logic is copied into release 2.0's routed database as release 1.1's
# was into 1.0's: new cells in free sites, new flops on the scan chains,
# the touched nets routed again. The layout steps run with RELEASE=2.0,
# and their result is the layout variant eco21 under build/flow12.

R21_PATCH   := $(ROOT)/eco/srm_2_1_trial.patch
R21_CHANGED := $(ROOT)/eco/changed_registers_2_1.txt
R21_BUILD   := $(ROOT)/build/release_2_1
R21_SRC     := $(R21_BUILD)/src
R21_DESIGN  := $(R21_BUILD)/design.json

.PHONY: r21-src

r21-src: $(R21_DESIGN)

$(R21_DESIGN): $(R20_DESIGN) $(R21_PATCH) $(ROOT)/eco/design_json.py
	rm -rf $(R21_BUILD)/new && mkdir -p $(R21_BUILD)/new $(R21_SRC)
	cd $(R20_SRC) && cp -r --parents rtl tb design.json $(R21_BUILD)/new/
	patch -d $(R21_BUILD)/new -p1 --no-backup-if-mismatch -s <$(R21_PATCH)
	rsync -rc --delete $(R21_BUILD)/new/ $(R21_SRC)/
	rm -rf $(R21_BUILD)/new
	python3 $(ROOT)/eco/design_json.py $(R21_SRC)/design.json build/release_2_1/src >$@

R21_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
            'import json, sys; d = json.load(open("$(R21_DESIGN)")); print(" ".join(d[sys.argv[1]] if sys.argv[1] == "files" else d["bench"]["files"]))' $(1)))

# ================================================================
# Layout steps, with RELEASE=2.0
# ================================================================
ifeq ($(RELEASE),2.0)

R21_RESULTS  := $(BUILD)/results/ihp-sg13g2/$(TOP)/eco21
R21_REPORTS  := $(BUILD)/reports/ihp-sg13g2/$(TOP)/eco21
R21_SYNTH    := $(R21_BUILD)/synth
R21_PATCHES  := $(R21_BUILD)/patch
R21_LAYOUT   := $(R21_BUILD)/layout
R21_NETLIST  := $(R21_SYNTH)/$(TOP).v
R21_CHAINS   := $(R21_REPORTS)/scan_chains.rpt
R21_PROOF    := $(R21_BUILD)/equiv/proved
R20_REPORTS  := $(BUILD)/reports/ihp-sg13g2/$(TOP)/base

.PHONY: eco21 eco21-synth eco21-patch eco21-route eco21-equiv eco21-picture eco21-frozen

# Fill cells, fan-out limit, chain spread and cells as for release 1.1
R21_FILL_CELLS   := $(shell awk -F' = ' '/^export FILL_CELLS/ { print $$2 }' $(FLOW_DIR)/config.mk)
R21_MAX_FANOUT   := $(shell awk '/^set_max_fanout/ { print $$2 }' $(ROOT)/constraints/srm_chip_ports.sdc)
R21_CHAIN_SPREAD := 3
R21_HOLD_CELL    := sg13g2_dlygate4sd3_1
R21_BUFFER_CELL  := sg13g2_buf_2

R21_SCRIPTS := $(FLOW_DIR)/eco_common.tcl
R21_ENV = ECO_PLATFORM=$(PLATFORM) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(HANDOFF_LIBS_fast)" \
          ECO_FILL_CELLS="$(R21_FILL_CELLS)" ECO_EDITS=$(R21_PATCHES)/edits.tcl

# Wall time of a step in R21_LAYOUT/STEP.time
r21_start = date +%s >$(R21_LAYOUT)/$(1).start
r21_stop  = echo $$(( $$(date +%s) - $$(cat $(R21_LAYOUT)/$(1).start) )) >$(R21_LAYOUT)/$(1).time

# ================================================================
# Synthesis and functional patch
# ================================================================
eco21-synth: $(R21_NETLIST)

$(R21_NETLIST): RTL_FILES = $(call R21_FILES,files)
$(R21_NETLIST): $(R21_DESIGN) $(wildcard $(ROOT)/constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	rm -rf $(R21_SYNTH) && mkdir -p $(R21_SYNTH) $(R21_LAYOUT)
	$(call r21_start,synth)
	$(call synth_run,$(R21_SYNTH))
	$(call r21_stop,synth)

# Release 2.0's synthesized and routed netlists against the new one
eco21-patch: $(R21_PATCHES)/edits.tcl

$(R21_PATCHES)/edits.tcl: $(R21_NETLIST) $(SYNTH_DIR)/$(TOP).v $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_patch.py $(R21_CHANGED)
	mkdir -p $(R21_PATCHES) $(R21_LAYOUT)
	$(call r21_start,patch)
	python3 $(FLOW_DIR)/eco_patch.py $(addprefix --liberty ,$(SLOW_LIBS)) \
	    --old $(SYNTH_DIR)/$(TOP).v --new $(R21_NETLIST) --layout $(RESULTS)/6_final.v \
	    --max-fanout $(R21_MAX_FANOUT) --buffer $(R21_BUFFER_CELL) --changed $(R21_CHANGED) --words 2048 \
	    --spare 'spare_*' \
	    --edits $@ --report $(R21_PATCHES)/patch.rpt
	$(call r21_stop,patch)

# ================================================================
# Layout steps
# ================================================================
$(R21_LAYOUT)/eco_1_edit.odb: $(R21_PATCHES)/edits.tcl $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_edit.tcl $(R21_SCRIPTS)
	$(call r21_start,edit)
	$(R21_ENV) ECO_START=$(RESULTS)/6_final.odb ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	$(call pnr_script,$(FLOW_DIR)/eco_edit.tcl,$(@:.odb=.log))
	$(call r21_stop,edit)
	cat $(@:.odb=.rpt) | head -3

$(R20_REPORTS)/scan_chains.rpt: | $(RESULTS)/3_place.odb ;

$(R21_LAYOUT)/eco_2_place.odb: $(R21_LAYOUT)/eco_1_edit.odb $(R20_REPORTS)/scan_chains.rpt \
                               $(FLOW_DIR)/eco_place.tcl $(R21_SCRIPTS)
	mkdir -p $(R21_REPORTS)
	$(call r21_start,place)
	$(R21_ENV) ECO_START=$< ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	ECO_MAX_FANOUT=$(R21_MAX_FANOUT) ECO_CHAIN_SPREAD=$(R21_CHAIN_SPREAD) \
	ECO_CHAINS_IN=$(R20_REPORTS)/scan_chains.rpt ECO_CHAINS_OUT=$(R21_CHAINS) \
	$(call pnr_script,$(FLOW_DIR)/eco_place.tcl,$(@:.odb=.log))
	$(call r21_stop,place)
	tail -1 $(@:.odb=.log)

# Release 2.0's own worst slacks, which the ECO's paths must keep
R21_TIMING_ENV = ECO_SDC=$(RESULTS)/6_final.sdc ECO_PORTS_SPEF=$(RESULTS)/6_final.ports.spef

$(R21_LAYOUT)/base_timing.rpt: $(RESULTS)/6_final.odb $(FLOW_DIR)/eco_timing.tcl $(R21_SCRIPTS)
	mkdir -p $(R21_LAYOUT)
	$(R21_ENV) $(R21_TIMING_ENV) ECO_START=$< ECO_REPORT=$@ ECO_TOUCHED= \
	$(call pnr_script,$(FLOW_DIR)/eco_timing.tcl,$(@:.rpt=.log))

r21_floor = $$(awk '$$1 == "$(1)" { print $$2 }' $(R21_LAYOUT)/base_timing.rpt)

eco21-route: $(R21_LAYOUT)/eco_3_route.odb

$(R21_LAYOUT)/eco_3_route.odb: $(R21_LAYOUT)/eco_2_place.odb $(R21_LAYOUT)/base_timing.rpt \
                               $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/routing_layers.tcl $(R21_SCRIPTS)
	$(call r21_start,route)
	$(R21_ENV) $(R21_TIMING_ENV) ECO_START=$< ECO_OUT=$@ ECO_REPORT=$(@:.odb=.rpt) \
	ECO_ROUTING_LAYERS=$(FLOW_DIR)/routing_layers.tcl ECO_DRC_REPORT=$(R21_REPORTS)/eco_route_drc.rpt \
	ECO_TOUCHED=$(R21_LAYOUT)/touched_nets.txt ECO_HOLD_FLOOR=$(call r21_floor,hold_fast) \
	ECO_HOLD_CELL=$(R21_HOLD_CELL) \
	$(call pnr_script,$(FLOW_DIR)/eco_route.tcl,$(@:.odb=.log))
	$(call r21_stop,route)
	tail -1 $(@:.odb=.log)

# The paths through touched nets, on extracted wires, against release
# 2.0's worst setup and hold
$(R21_LAYOUT)/eco_timing.rpt: $(R21_LAYOUT)/eco_3_route.odb $(R21_LAYOUT)/base_timing.rpt \
                              $(FLOW_DIR)/eco_timing.tcl $(R21_SCRIPTS)
	$(R21_ENV) $(R21_TIMING_ENV) ECO_START=$< ECO_REPORT=$@.new ECO_TOUCHED=$(R21_LAYOUT)/touched_nets.txt \
	ECO_SETUP_FLOOR=$(call r21_floor,setup_slow) ECO_HOLD_FLOOR=$(call r21_floor,hold_fast) \
	$(call pnr_script,$(FLOW_DIR)/eco_timing.tcl,$(@:.rpt=.log))
	mv $@.new $@
	sed -n '/^summary/,$$p' $@

# ================================================================
# Variant
# ================================================================
# The routed ECO becomes the fill stage of the eco21 variant, whose final
# report writes 6_final.odb, .def, .v and .spef as for the base. The
# constraints are release 2.0's final ones.
$(R21_RESULTS)/6_1_fill.odb: $(R21_LAYOUT)/eco_3_route.odb $(R21_LAYOUT)/eco_timing.rpt
	rm -f $(R21_RESULTS)/6_*
	mkdir -p $(R21_RESULTS)
	cp $(RESULTS)/6_final.sdc $(R21_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(R21_RESULTS)/6_final.sdc
	cp $< $@

$(R21_RESULTS)/6_final.odb: $(R21_RESULTS)/6_1_fill.odb $(FINAL_FILES)
	$(call r21_start,final)
	$(ORFS) FLOW_VARIANT=eco21 do-6_report
	$(call r21_stop,final)
	sed -n '/^summary/,$$p' $(R21_RESULTS)/6_final.timing.rpt

$(eval $(call variant_gds,eco21,$(R21_RESULTS),$(BUILD)/objects/ihp-sg13g2/$(TOP)/eco21/fill))

# ================================================================
# Figures
# ================================================================
# Cells added, removed and moved, and nets routed again, from the DEFs
# of the two releases; the comparison fails where a cell of 2.0 moved or
# went without being swept. make r21-eco ends here, after the proof.
R21_SUMMARY := $(R21_BUILD)/eco.rpt

# The sign-off configuration's frozen table lists the new flops and the
# swept gates of this ECO. make r21-frozen writes it, and make r21-eco
# fails while the committed table is another.
R21_FROZEN      := $(ROOT)/signoff/srm_chip12_eco_frozen.toml
R21_FROZEN_ARGS  = --start build/flow12/results/ihp-sg13g2/$(TOP)/base/6_final.def \
                   --patch $(R21_PATCHES)/patch.rpt --edit $(R21_LAYOUT)/eco_1_edit.rpt \
                   --reason "the ECO's new flops are new sinks of the core_clk tree, and the gates that fed the changed registers before the patch drive nothing after it and are swept"

eco21-frozen: $(R21_LAYOUT)/eco_1_edit.odb $(FLOW_DIR)/eco_frozen.py
	python3 $(FLOW_DIR)/eco_frozen.py $(R21_FROZEN_ARGS) >$(R21_FROZEN).new
	mv $(R21_FROZEN).new $(R21_FROZEN)

eco21: $(R21_SUMMARY)

$(R21_SUMMARY): $(R21_RESULTS)/6_final.gds $(R21_PROOF) $(FLOW_DIR)/eco_compare.py $(FLOW_DIR)/eco_frozen.py $(R21_FROZEN)
	python3 $(FLOW_DIR)/eco_frozen.py $(R21_FROZEN_ARGS) --check $(R21_FROZEN)
	python3 $(FLOW_DIR)/eco_compare.py --start $(RESULTS)/6_final.def --swept $(R21_LAYOUT)/eco_1_edit.rpt \
	    --final $(R21_RESULTS)/6_final.def --chains $(R21_CHAINS) \
	    --timing-start $(RESULTS)/6_final.timing.rpt --timing-final $(R21_RESULTS)/6_final.timing.rpt \
	    --reports $(R21_PATCHES)/patch.rpt $(R21_LAYOUT)/eco_2_place.rpt $(R21_LAYOUT)/eco_3_route.rpt \
	    --times $(R21_LAYOUT) >$@.new
	mv $@.new $@
	cat $@

# The final netlist against release 2.1's RTL. The patch takes an
# endpoint as unchanged where no pattern shows a change, so only this
# proof rules out a change that it missed.
eco21-equiv: $(R21_PROOF)

$(R21_PROOF): RTL_FILES = $(call R21_FILES,files)
$(R21_PROOF): SYNTH_DIR = $(R21_SYNTH)
$(R21_PROOF): $(R21_RESULTS)/6_final.odb
	$(call r21_start,proof)
	$(call equiv_run,$(R21_RESULTS)/6_final.v,$(R21_BUILD)/equiv)
	$(call r21_stop,proof)
	touch $@

eco21-picture: $(R21_RESULTS)/6_final.odb
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(R21_RESULTS)/6_final.def IMAGE_FILE=$(ROOT)/doc/images/srm_chip_2_1_routed.png \
	IMAGE_ROUTES=1 $(call view_script,$(ROOT)/flow/layout_image.tcl,$(R21_BUILD)/picture.log)

endif

# ================================================================
# Entry points and own checks
# ================================================================
# make r21-eco builds release 2.0's layout if needed and the ECO on it.
# make r21-TARGET runs an own check or test on the ECO's final layout,
# netlist and chains, with release 2.1's RTL and bench and build folders
# of its own under build/release_2_1.
R21_FLOW12   := $(ROOT)/build/flow12
R21_ECO_DIR  := $(R21_FLOW12)/results/ihp-sg13g2/$(TOP)/eco21

R21_OWN_VARS = RELEASE=2.0 RTL_DESIGN=$(R21_DESIGN) \
               RESULTS=$(R21_ECO_DIR) -o $(R21_ECO_DIR)/6_final.odb -o $(R21_ECO_DIR)/6_final.gds \
               PLACED_DEF=$(R21_FLOW12)/results/ihp-sg13g2/$(TOP)/base/3_5_place_dp.def \
               RTL_FILES="$(call R21_FILES,files)" DFT_RTL_FILES="$(call R21_FILES,files)" \
               BENCH_FILES="$(call R21_FILES,bench)" BENCH_BUILD=$(R21_BUILD)/tb \
               DFT_BUILD=$(R21_BUILD)/dft DFT_FLOW=$(R21_FLOW12) \
               DFT_NETLIST=$(R21_ECO_DIR)/6_final.v \
               DFT_LAYOUT_CHAINS=$(R21_FLOW12)/reports/ihp-sg13g2/$(TOP)/eco21/scan_chains.rpt \
               MBIST_FAULT_BUILD=$(R21_BUILD)/mbist_fault POWER_DIR=$(R21_BUILD)/power \
               REPORTS=$(R21_BUILD)/checks HANDOFF_DIR=$(R21_BUILD)/handoff \
               PINOUT_COPY=$(ROOT)/doc/srm_chip_2_0_pinout.rst \
               SPARE_COPY=$(ROOT)/doc/srm_chip_2_0_spare_cells.rst

.PHONY: r21-eco r21-synth r21-patch r21-route r21-equiv r21-picture r21-frozen

r21-eco: r21-src r20-src
	$(MAKE) --no-print-directory $(R20_VARS) final
	$(MAKE) --no-print-directory $(R20_VARS) eco21

r21-synth r21-patch r21-route r21-equiv r21-picture r21-frozen: r21-%: r21-src r20-src
	$(MAKE) --no-print-directory $(R20_VARS) eco21-$*

r21-%: r21-src
	$(MAKE) --no-print-directory $(R21_OWN_VARS) $*
