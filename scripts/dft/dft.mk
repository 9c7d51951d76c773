# ----------------------------------------------------------------
# dft.mk  Scan shift and four-state reset simulations
# ----------------------------------------------------------------
# make -f scripts/dft/dft.mk scan-sim | four-state | four-state-netlist | dft-test
# DFT_NETLIST names the gate netlist (the routed one by default).

DFT_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
DFT_ROOT  := $(abspath $(dir $(DFT_MK))/../..)
DFT_DIR   := $(DFT_ROOT)/scripts/dft
DFT_CASES := $(DFT_ROOT)/tests/cases
DFT_BUILD ?= $(DFT_ROOT)/build/dft
PDK_ROOT  ?= /opt/pdk

include $(DFT_ROOT)/tools/dft_sim.mk

DFT_FLOW          ?= $(DFT_ROOT)/build/flow
DFT_NETLIST       ?= $(DFT_FLOW)/results/ihp-sg13g2/srm_chip/base/6_final.v
DFT_LAYOUT_CHAINS ?= $(DFT_FLOW)/reports/ihp-sg13g2/srm_chip/base/scan_chains.rpt

.PHONY: scan-sim four-state four-state-netlist scan-sim-test four-state-test four-state-netlist-test \
        dft-test
.DELETE_ON_ERROR:

# ================================================================
# Models
# ================================================================
DFT_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_CELL_LIB  := $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DFT_MACROS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
DFT_PAD_MODEL := $(DFT_KIT)/sg13g2_io/verilog/sg13g2_io.v
DFT_SRAM_MODELS := $(foreach m,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/verilog/$(m).v) \
                   $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DFT_KIT_CELLS := $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
DFT_LIBS      := $(DFT_CELL_LIB) $(DFT_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(foreach m,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# The gate-level runs use cells made from Liberty, whose flip-flops
# update at the end of the time step, so that the order in which a
# simulator walks a zero-delay clock tree cannot shift a bit twice. The
# kit's own models change Q within the time step of the clock edge.
DFT_CELLS       := $(DFT_BUILD)/cells/sg13g2_stdcell.v
DFT_GATE_MODELS := $(DFT_CELLS) $(DFT_DIR)/extra_cells.v $(DFT_PAD_MODEL) $(DFT_SRAM_MODELS)

$(DFT_CELLS): $(DFT_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.body" > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	{ echo "// Generated from $(notdir $<) by scripts/dft/dft.mk"; cat $@.body; } > $@
	rm -f $@.body

# SRAM output registers hold the unwritten memory after reset, and the
# store lanes hold words that they prefetch from it; a lane byte is read
# only after it has been written.
DFT_X_ALLOWED := *.dout_q* u_core.u_tx_store.*.lane* u_core.u_rx_store.*.lane*

# ================================================================
# Scan shift
# ================================================================
# DFT_CHAIN_TABLE, when given, replaces the traced chain table, so that
# a bad netlist can be shifted against the good netlist's chains.
DFT_SCAN        ?= $(DFT_BUILD)/scan
DFT_CHAIN_TABLE ?=

scan-sim: $(DFT_CELLS)
	@test -f $(DFT_NETLIST) || { echo "scan-sim: FAIL, no netlist $(DFT_NETLIST)"; exit 1; }
	@rm -rf $(DFT_SCAN) && mkdir -p $(DFT_SCAN)
	@echo "scan-sim: tracing $(DFT_NETLIST)"
	@start=$$(date +%s); \
	tclsh $(DFT_DIR)/scan_chains.tcl -netlist $(DFT_NETLIST) -models "$(DFT_GATE_MODELS)" \
	  -layout $(DFT_LAYOUT_CHAINS) -report $(DFT_SCAN)/scan_trace.rpt \
	  -bench $(DFT_SCAN)/scan_chains.svh > $(DFT_SCAN)/trace.log 2>&1; \
	echo $$? > $(DFT_SCAN)/trace.status; \
	echo "$$(( $$(date +%s) - start )) s" > $(DFT_SCAN)/trace.time; \
	cat $(DFT_SCAN)/trace.log
	@[ "$$(cat $(DFT_SCAN)/trace.status)" -le 1 ] || { echo "scan-sim: FAIL, the chains could not be traced"; exit 1; }
	@if [ -n "$(DFT_CHAIN_TABLE)" ]; then cp $(DFT_CHAIN_TABLE) $(DFT_SCAN)/scan_chains.svh; fi
	@printf '%s\n' +define+FUNCTIONAL $(DFT_GATE_MODELS) $(DFT_NETLIST) $(DFT_DIR)/scan_shift_tb.sv \
	  > $(DFT_SCAN)/files.f
	@start=$$(date +%s); \
	$(call dft_sim,$(DFT_SCAN)/files.f,scan_shift_tb,$(DFT_SCAN),$(DFT_SCAN)/shift.log); \
	echo "$$(( $$(date +%s) - start )) s" > $(DFT_SCAN)/shift.time
	@grep -E '^(PASS|FAIL|SCAN)' $(DFT_SCAN)/shift.log | head -60
	@echo "scan-sim: trace $$(cat $(DFT_SCAN)/trace.time), shift $$(cat $(DFT_SCAN)/shift.time)"
	@trace=$$(tail -1 $(DFT_SCAN)/scan_trace.rpt); \
	chains=$$(grep -c '^PASS chain' $(DFT_SCAN)/shift.log); \
	if [ "$$(cat $(DFT_SCAN)/trace.status)" -eq 0 ] && [ "$$chains" -eq 16 ] \
	   && grep -q '^SCAN PASS' $(DFT_SCAN)/shift.log; then \
	  echo "scan-sim: PASS, $$trace"; \
	else \
	  echo "scan-sim: FAIL, $$trace; $$chains of 16 chains shifted"; exit 1; \
	fi

# ================================================================
# Four-state reset
# ================================================================
DFT_FOUR      ?= $(DFT_BUILD)/four_state
DFT_RTL_FILES ?= $(addprefix $(DFT_ROOT)/,$(shell python3 -c \
                 'import json; print(" ".join(json.load(open("$(DFT_ROOT)/design.json"))["files"]))'))

# $(call dft_four_state_verdict,DIR): the bench's last word, with the run time
define dft_four_state_verdict
	@grep -E '^(FAIL|FOUR-STATE|registers)' $(1)/four_state.log | head -80
	@echo "four-state: run $$(cat $(1)/four_state.time)"
	@if grep -q '^FOUR-STATE PASS' $(1)/four_state.log; then \
	  echo "four-state: PASS, $$(grep '^FOUR-STATE' $(1)/four_state.log)"; \
	else \
	  echo "four-state: FAIL, $$(grep '^FOUR-STATE' $(1)/four_state.log || echo no verdict)"; exit 1; \
	fi
endef

four-state:
	@rm -rf $(DFT_FOUR) && mkdir -p $(DFT_FOUR)
	@for file in $(DFT_RTL_FILES); do test -f $$file || { echo "four-state: FAIL, no $$file"; exit 1; }; done
	@DFT_RTL="$(DFT_RTL_FILES)" DFT_LIBS="$(DFT_LIBS)" DFT_TOP=srm_chip \
	  DFT_OUT=$(DFT_FOUR)/register_checks.svh DFT_X_ALLOWED="$(DFT_X_ALLOWED)" \
	  yosys -q -c $(DFT_DIR)/rtl_registers.tcl > $(DFT_FOUR)/registers.log 2>&1 \
	  || { cat $(DFT_FOUR)/registers.log; echo "four-state: FAIL, no register list"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(DFT_PAD_MODEL) $(DFT_KIT_CELLS) $(DFT_SRAM_MODELS) \
	  $(DFT_RTL_FILES) $(DFT_DIR)/four_state_tb.sv > $(DFT_FOUR)/files.f
	@start=$$(date +%s); \
	$(call dft_sim,$(DFT_FOUR)/files.f,four_state_tb,$(DFT_FOUR),$(DFT_FOUR)/four_state.log); \
	echo "$$(( $$(date +%s) - start )) s" > $(DFT_FOUR)/four_state.time
	$(call dft_four_state_verdict,$(DFT_FOUR))

# The same bench on the gate netlist, with every flip-flop checked
DFT_FOUR_NETLIST ?= $(DFT_BUILD)/four_state_netlist

four-state-netlist: $(DFT_CELLS)
	@test -f $(DFT_NETLIST) || { echo "four-state: FAIL, no netlist $(DFT_NETLIST)"; exit 1; }
	@rm -rf $(DFT_FOUR_NETLIST) && mkdir -p $(DFT_FOUR_NETLIST)
	@tclsh $(DFT_DIR)/scan_chains.tcl -netlist $(DFT_NETLIST) -models "$(DFT_GATE_MODELS)" \
	  -report $(DFT_FOUR_NETLIST)/scan_trace.rpt -bench $(DFT_FOUR_NETLIST)/scan_chains.svh \
	  -registers $(DFT_FOUR_NETLIST)/register_checks.svh -x-allowed "$(DFT_X_ALLOWED)" \
	  > $(DFT_FOUR_NETLIST)/trace.log 2>&1; \
	[ $$? -le 1 ] || { cat $(DFT_FOUR_NETLIST)/trace.log; echo "four-state: FAIL, netlist unreadable"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(DFT_GATE_MODELS) $(DFT_NETLIST) $(DFT_DIR)/four_state_tb.sv \
	  > $(DFT_FOUR_NETLIST)/files.f
	@start=$$(date +%s); \
	$(call dft_sim,$(DFT_FOUR_NETLIST)/files.f,four_state_tb,$(DFT_FOUR_NETLIST),$(DFT_FOUR_NETLIST)/four_state.log); \
	echo "$$(( $$(date +%s) - start )) s" > $(DFT_FOUR_NETLIST)/four_state.time
	$(call dft_four_state_verdict,$(DFT_FOUR_NETLIST))

# ================================================================
# Failing inputs
# ================================================================
# Each check must fail on a bad input and name the fault. A test passes
# only when the check fails with the expected lines.
DFT_BAD := $(DFT_BUILD)/cases

scan-sim-test: $(DFT_CELLS)
	@test -f $(DFT_NETLIST) || { echo "scan-sim-test: FAIL, no netlist $(DFT_NETLIST)"; exit 1; }
	@rm -rf $(DFT_BAD)/scan && mkdir -p $(DFT_BAD)/scan
	$(MAKE) --no-print-directory -f $(DFT_MK) scan-sim DFT_SCAN=$(DFT_BAD)/scan/good \
	  > $(DFT_BAD)/scan/good.log 2>&1 || true
	@test -f $(DFT_BAD)/scan/good/scan_chains.svh || { tail $(DFT_BAD)/scan/good.log; exit 1; }
	tclsh $(DFT_CASES)/scan_bad_netlists.tcl $(DFT_NETLIST) $(DFT_BAD)/scan/good/scan_trace.rpt $(DFT_BAD)/scan
	@if $(MAKE) --no-print-directory -f $(DFT_MK) scan-sim DFT_NETLIST=$(DFT_BAD)/scan/cut_link.v \
	    DFT_SCAN=$(DFT_BAD)/scan/cut_link DFT_CHAIN_TABLE=$(DFT_BAD)/scan/good/scan_chains.svh \
	    > $(DFT_BAD)/scan/cut_link.log 2>&1; then \
	  echo "scan-sim-test: FAIL, a netlist with a cut chain passed"; exit 1; \
	fi
	@grep -F "$$(cat $(DFT_BAD)/scan/cut_link.expect)" $(DFT_BAD)/scan/cut_link/scan_trace.rpt \
	  || { echo "scan-sim-test: FAIL, the trace missed the cut"; exit 1; }
	@grep "^FAIL chain $$(cat $(DFT_BAD)/scan/cut_link.chain) " $(DFT_BAD)/scan/cut_link/shift.log \
	  || { echo "scan-sim-test: FAIL, the shift missed the cut"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(DFT_MK) scan-sim DFT_NETLIST=$(DFT_BAD)/scan/reset_in_shift.v \
	    DFT_SCAN=$(DFT_BAD)/scan/reset_in_shift > $(DFT_BAD)/scan/reset_in_shift.log 2>&1; then \
	  echo "scan-sim-test: FAIL, a netlist that resets a flop in shift passed"; exit 1; \
	fi
	@grep -m 3 -F "$$(cat $(DFT_BAD)/scan/reset_in_shift.expect)" $(DFT_BAD)/scan/reset_in_shift/shift.log \
	  || { echo "scan-sim-test: FAIL, the shift missed the reset"; exit 1; }
	@echo "scan-sim-test: PASS, scan-sim fails a cut chain and a reset in shift"

four-state-test:
	@rm -rf $(DFT_BAD)/rtl && mkdir -p $(DFT_BAD)/rtl
	tclsh $(DFT_CASES)/rtl_without_reset.tcl $(DFT_ROOT)/rtl/mdm_tx.v $(DFT_BAD)/rtl/mdm_tx.v
	@if $(MAKE) --no-print-directory -f $(DFT_MK) four-state DFT_FOUR=$(DFT_BAD)/four_state \
	    DFT_RTL_FILES="$(filter-out %/rtl/mdm_tx.v,$(DFT_RTL_FILES)) $(DFT_BAD)/rtl/mdm_tx.v" \
	    > $(DFT_BAD)/four_state.log 2>&1; then \
	  echo "four-state-test: FAIL, RTL with a register out of reset passed"; exit 1; \
	fi
	@grep -m 1 "^FAIL register u_core.u_mdm_tx.tx_sof is unknown" $(DFT_BAD)/four_state/four_state.log \
	  || { echo "four-state-test: FAIL, the register check missed tx_sof"; exit 1; }
	@grep -m 1 "^FAIL output mdm_tx_sof is " $(DFT_BAD)/four_state/four_state.log \
	  || { echo "four-state-test: FAIL, the output check missed mdm_tx_sof"; exit 1; }
	@echo "four-state-test: PASS, four-state fails a register without reset and its output"

four-state-netlist-test: $(DFT_CELLS)
	@test -f $(DFT_NETLIST) || { echo "four-state-netlist-test: FAIL, no netlist $(DFT_NETLIST)"; exit 1; }
	@rm -rf $(DFT_BAD)/netlist && mkdir -p $(DFT_BAD)/netlist
	tclsh $(DFT_CASES)/netlist_without_reset.tcl $(DFT_NETLIST) $(DFT_BAD)/netlist/without_reset.v
	@if $(MAKE) --no-print-directory -f $(DFT_MK) four-state-netlist DFT_NETLIST=$(DFT_BAD)/netlist/without_reset.v \
	    DFT_FOUR_NETLIST=$(DFT_BAD)/netlist/four_state > $(DFT_BAD)/netlist/four_state.log 2>&1; then \
	  echo "four-state-netlist-test: FAIL, a netlist with a flip-flop out of reset passed"; exit 1; \
	fi
	@grep -m 1 "^FAIL register u_core.u_mdm_tx.tx_sof is unknown" $(DFT_BAD)/netlist/four_state/four_state.log \
	  || { echo "four-state-netlist-test: FAIL, the register check missed tx_sof"; exit 1; }
	@grep -m 1 "^FAIL output mdm_tx_sof is " $(DFT_BAD)/netlist/four_state/four_state.log \
	  || { echo "four-state-netlist-test: FAIL, the output check missed mdm_tx_sof"; exit 1; }
	@echo "four-state-netlist-test: PASS, four-state-netlist fails a flip-flop without reset"

dft-test: scan-sim-test four-state-test four-state-netlist-test

# ================================================================
# Spare cells
# ================================================================
# The table of the spare cells for metal-only changes, from the routed
# DEF, the placement's spare cell report and the chains traced through
# the routed netlist. SPARE_COPY names the committed copy that the
# integration notes include, which must equal the table.
DFT_SPARE        ?= $(DFT_BUILD)/spare
DFT_DEF          ?= $(DFT_FLOW)/results/ihp-sg13g2/srm_chip/base/6_final.def
DFT_SPARE_PLACED ?= $(DFT_FLOW)/reports/ihp-sg13g2/srm_chip/base/spare_cells.rpt
SPARE_TABLE      ?= $(DFT_SPARE)/srm_chip_spare_cells.rst
SPARE_COPY       ?=
SPARE_RELEASE    ?= 2.1

SPARE_CHECK = python3 $(DFT_DIR)/spare_table.py --release $(SPARE_RELEASE)

.PHONY: spare-cells spare-cells-doc spare-cells-test

# A release with spare cells hands their table off with its views
handoff: $(if $(SPARE_COPY),spare-cells)

$(DFT_SPARE)/scan_trace.rpt: $(DFT_CELLS) $(DFT_NETLIST) $(DFT_DIR)/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh $(DFT_DIR)/scan_chains.tcl -netlist $(DFT_NETLIST) -models "$(DFT_GATE_MODELS)" \
	  -report $@.new -bench $(DFT_SPARE)/scan_chains.svh > $(DFT_SPARE)/trace.log 2>&1 \
	  || { cat $(DFT_SPARE)/trace.log; echo "spare-cells: the chains of $(DFT_NETLIST) are not whole"; exit 1; }
	mv $@.new $@

spare-cells: $(DFT_SPARE)/scan_trace.rpt
	@test -n "$(SPARE_COPY)" || { echo "spare-cells: FAIL, no committed copy (SPARE_COPY)"; exit 1; }
	$(SPARE_CHECK) --def $(DFT_DEF) --placed $(DFT_SPARE_PLACED) --chains $< \
	  --output $(SPARE_TABLE) --copy $(SPARE_COPY)
	@if [ -n "$(HANDOFF_DIR)" ]; then mkdir -p $(HANDOFF_DIR) && cp $(SPARE_TABLE) $(HANDOFF_DIR)/; fi

spare-cells-doc: $(DFT_SPARE)/scan_trace.rpt
	$(SPARE_CHECK) --def $(DFT_DEF) --placed $(DFT_SPARE_PLACED) --chains $< --output $(SPARE_TABLE)
	cp $(SPARE_TABLE) $(SPARE_COPY)

# A chain trace without one spare flop, and a DEF without one spare
# cell, must each fail
spare-cells-test: $(DFT_SPARE)/scan_trace.rpt
	@mkdir -p $(DFT_BAD)/spare
	flop=$$(grep -m 1 -E '^  spare_\w+_flop$$' $<); test -n "$$flop"; \
	grep -v -x -F "$$flop" $< > $(DFT_BAD)/spare/scan_trace.rpt; \
	if $(SPARE_CHECK) --def $(DFT_DEF) --placed $(DFT_SPARE_PLACED) --chains $(DFT_BAD)/spare/scan_trace.rpt \
	     --output $(DFT_BAD)/spare/chain.rst > $(DFT_BAD)/spare/chain.log; then \
	  echo "spare-cells-test: FAIL, a spare flop on no chain passed"; exit 1; \
	fi; \
	grep "^FAIL $$(echo $$flop) is on no scan chain" $(DFT_BAD)/spare/chain.log
	cell=$$(grep -m 1 -o -E '^ *- spare_\w+_xor ' $(DFT_DEF)); test -n "$$cell"; \
	awk -v cell="$$cell" 'index($$0, cell) == 1 { skip = 1 } !skip { print } skip && /;[[:space:]]*$$/ { skip = 0 }' \
	  $(DFT_DEF) > $(DFT_BAD)/spare/without_xor.def; \
	if $(SPARE_CHECK) --def $(DFT_BAD)/spare/without_xor.def --placed $(DFT_SPARE_PLACED) --chains $< \
	     --output $(DFT_BAD)/spare/def.rst > $(DFT_BAD)/spare/def.log; then \
	  echo "spare-cells-test: FAIL, a DEF without a spare cell passed"; exit 1; \
	fi; \
	grep "was placed and is not on the die" $(DFT_BAD)/spare/def.log
	@echo "spare-cells-test: PASS, the table fails a spare flop on no chain and a missing spare cell"
