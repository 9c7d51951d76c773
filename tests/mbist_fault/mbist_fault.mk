# ----------------------------------------------------------------
# mbist_fault.mk  MBIST runs against SRAMs with a stuck-at cell
# ----------------------------------------------------------------

# Needs the file lists of tb/bench.mk and the run macro of tools/sim.mk,
# both included first.

MBIST_FAULT_BUILD  ?= build/mbist_fault
MBIST_FAULT_OUT    ?= $(MBIST_FAULT_BUILD)/stuck
MBIST_FAULT_INJECT ?= 1
MBIST_FAULT_LIST   := $(MBIST_FAULT_BUILD)/files.f

.PHONY: mbist-fault mbist-fault-test

# The kit's two macro wrappers give way to models that carry the fault.
# The kit's functional SRAM core stays in every macro.
MBIST_FAULT_SOURCES := \
  $(filter-out %/RM_IHPSG13_1P_512x32_c2_bm_bist.v %/RM_IHPSG13_1P_256x32_c2_bm_bist.v,$(KIT_MODELS)) \
  tests/mbist_fault/sram_stuck_models.sv \
  $(RTL_FILES) \
  tb/srm_tb_pkg.sv \
  tb/spi_master.sv \
  tests/mbist_fault/mbist_fault_tb.sv

# Each case is SRAM-address-bit-value of its stuck cell, and expects the
# FAIL bit of that SRAM alone
MBIST_FAULT_CASES := \
  u_rx_ram1-300-17-0 \
  u_rx_ram1-300-17-1 \
  u_add_count_ram-200-5-0 \
  u_add_count_ram-200-5-1

$(MBIST_FAULT_LIST): $(MBIST_FAULT_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $^ > $@

# ================================================================
# Check
# ================================================================
# MBIST_FAULT_INJECT=0 runs the same cases with every SRAM sound.

mbist-fault: $(MBIST_FAULT_LIST)
	@rm -rf $(MBIST_FAULT_OUT) && mkdir -p $(MBIST_FAULT_OUT)
	@failed=0; \
	for case in $(MBIST_FAULT_CASES); do \
	  IFS=- read sram address bit value <<< "$$case"; \
	  args="+expect_fail=$$sram"; \
	  if [ "$(MBIST_FAULT_INJECT)" = 1 ]; then \
	    args="$$args +stuck_sram=$$sram +stuck_address=$$address +stuck_bit=$$bit +stuck_value=$$value"; \
	  fi; \
	  log=$(MBIST_FAULT_OUT)/$$case.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_bench_run,$(MBIST_FAULT_LIST),mbist_fault_tb,$$log,$$args) \
	    || echo "MBIST FAULT NOT RUN (exit $$?)" >> $$log; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep '^MBIST FAULT' $$log | tail -1); \
	  bits=$$(grep -m 1 '^FAIL bits' $$log); \
	  printf '%-24s %5.1f s  %-32s %s\n' $$case $$seconds "$${bits:-no FAIL bits read}" "$${verdict:-no verdict}"; \
	  grep -m 1 '^ERROR' $$log; \
	  [ "$$verdict" = "MBIST FAULT PASS" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "mbist-fault: PASS, $(words $(MBIST_FAULT_CASES)) stuck cells, each sets the FAIL bit of its SRAM alone"; \
	else \
	  echo "mbist-fault: FAIL, $$failed of $(words $(MBIST_FAULT_CASES)) cases"; exit 1; \
	fi

# ================================================================
# Failing input
# ================================================================
# With no stuck cell every case must fail, and on its FAIL bits alone.

mbist-fault-test:
	@rm -rf $(MBIST_FAULT_BUILD)/no_fault && mkdir -p $(MBIST_FAULT_BUILD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mbist-fault MBIST_FAULT_INJECT=0 \
	    MBIST_FAULT_OUT=$(MBIST_FAULT_BUILD)/no_fault > $(MBIST_FAULT_BUILD)/no_fault.log 2>&1; then \
	  cat $(MBIST_FAULT_BUILD)/no_fault.log; \
	  echo "mbist-fault-test: FAIL, mbist-fault passed with every SRAM sound"; exit 1; \
	fi
	@cat $(MBIST_FAULT_BUILD)/no_fault.log
	@missed=0; \
	for case in $(MBIST_FAULT_CASES); do \
	  log=$(MBIST_FAULT_BUILD)/no_fault/$$case.log; \
	  grep -q "^ERROR .*: FAIL bits 000, expected [0-9a-f]* ($${case%%-*})$$" $$log 2>/dev/null \
	    && [ "$$(grep '^MBIST FAULT' $$log | tail -1)" = "MBIST FAULT FAIL (1 errors)" ] \
	    || { echo "$$case did not fail on its missing FAIL bit alone"; missed=$$((missed + 1)); }; \
	done; \
	if [ $$missed -eq 0 ]; then \
	  echo "mbist-fault-test: PASS, mbist-fault fails every case without its stuck cell, on the missing FAIL bit"; \
	else \
	  echo "mbist-fault-test: FAIL, $$missed cases"; exit 1; \
	fi
