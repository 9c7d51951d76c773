# ----------------------------------------------------------------
# bench.mk  Testbench case files and simulation runs
# ----------------------------------------------------------------

BENCH_BUILD  ?= build/tb
BENCH_TOP    := srm_tb
BENCH_JOBS   ?= 8
BENCH_PERIOD ?= 8.333

BENCH_FILES := \
  tb/srm_tb_pkg.sv \
  tb/add_bus_gen.sv \
  tb/drop_bus_mon.sv \
  tb/modem_model.sv \
  tb/spi_master.sv \
  tb/srm_tb.sv

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
  $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RTL_FILES ?= $(wildcard rtl/*.v)

CASE_FILES := \
  tests/cases/ptr_events.hex \
  tests/cases/ptr_counts.hex \
  tests/cases/radio_headers.hex

# runs, one a line of plusargs; the simulator adds +period_ns last
BENCH_RUNS := \
  workload \
  pointer \
  radio \
  store
BENCH_ARGS_store := +ppm=20

BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

.PHONY: cases sim sim-one

# ================================================================
# Case files from the model
# ================================================================

cases:
	python3 model/gen_cases.py
	python3 model/selftest.py

# ================================================================
# Simulation
# ================================================================

$(BENCH_BINARY): $(BENCH_FILES) $(RTL_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -j $(BENCH_JOBS) \
	  $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# every run passes when its last line is BENCH PASS
sim: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-one TEST=$$run > /dev/null 2>&1; \
	  last=$$(grep -v "^- " $(BENCH_BUILD)/$$run.log | tail -1); \
	  seconds=$$(cat $(BENCH_BUILD)/$$run.time); \
	  printf '%-10s %6s s  %s\n' $$run $$seconds "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || (echo "give TEST=name"; exit 1)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$(TEST) $(BENCH_ARGS_$(TEST)) $(ARGS) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BUILD)/$(TEST).log 2>&1; \
	end=$$(date +%s.%N); \
	echo "$$end - $$start" | bc | xargs printf '%.1f\n' > $(BENCH_BUILD)/$(TEST).time; \
	grep -E '^(ERROR|FIGURE|BENCH)' $(BENCH_BUILD)/$(TEST).log | head -40; \
	[ "$$(grep -v "^- " $(BENCH_BUILD)/$(TEST).log | tail -1)" = "BENCH PASS" ]
