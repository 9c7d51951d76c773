# ----------------------------------------------------------------
# sim.mk  Testbench runs in Poppy, four-state
# ----------------------------------------------------------------

# Needs the file lists of tb/bench.mk, included first.

POPPY_BUILD ?= $(BENCH_BUILD)/poppy
POPPY_SEED  ?= 1
POPPY_LIST  := $(POPPY_BUILD)/bench.f

.PHONY: sim-poppy sim-poppy-one

$(POPPY_LIST): $(BENCH_FILES) $(RTL_FILES)
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

sim-poppy-one: $(POPPY_LIST)
	@test -n "$(TEST)" || (echo "give TEST=name"; exit 1)
	poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	  +test=$(TEST) $(BENCH_ARGS_$(TEST)) $(ARGS) +period_ns=$(BENCH_PERIOD) \
	  > $(POPPY_BUILD)/$(TEST).log 2>&1; \
	grep -E '^(ERROR|FIGURE|BENCH)' $(POPPY_BUILD)/$(TEST).log | head -40; \
	[ "$$(grep -v -E '^(- |poppy: warning: )' $(POPPY_BUILD)/$(TEST).log | tail -1)" = "BENCH PASS" ]

sim-poppy: $(POPPY_LIST)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-poppy-one TEST=$$run > /dev/null 2>&1 \
	    || failed=$$((failed + 1)); \
	  printf '%-10s %s\n' $$run "$$(grep -v -E '^(- |poppy: warning: )' $(POPPY_BUILD)/$$run.log | tail -1)"; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ================================================================
# Workload activity
# ================================================================
# Used by scripts/power/power.mk. A run's tick is the testbench's
# precision of 1 ps.

# $(call sim_workload,DIR,THREADS): the workload run in full, DIR/workload.log
define sim_workload
	mkdir -p $(1) && \
	printf '%s\n' +define+FUNCTIONAL $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(1)/bench.f && \
	{ poppy sim -f $(1)/bench.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads $(2) --build-threads $(2) \
	    +test=workload +period_ns=$(BENCH_PERIOD) > $(1)/workload.log 2>&1 || true; }
endef

# $(call sim_activity,DIR,THREADS,SCOPE,FROM_NS,TO_NS): the same run stopped
# at TO_NS, with the SAIF of SCOPE from FROM_NS on in DIR/rtl.saif and its
# log in DIR/window.log. Memories go into the SAIF too (+vcd_arrays), since
# synthesis builds the FIFOs' storage from flops. The run must end at its
# time limit.
define sim_activity
	poppy sim -f $(1)/bench.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads $(2) --build-threads $(2) \
	  +test=workload +period_ns=$(BENCH_PERIOD) +vcd_arrays \
	  --activity $(1)/rtl.saif --activity-scope $(3) \
	  --activity-from $$(( $(4) * 1000 )) -timeout $$(( $(5) * 1000 )) \
	  --status $(1)/window.status --status-ended > $(1)/window.log 2>&1; \
	[ "$$(sed -n 2p $(1)/window.status | cut -d' ' -f1)" = timeout ] \
	  || { tail -5 $(1)/window.log; echo "FAIL activity: the simulator stopped before $(5) ns"; exit 1; }
endef

# ================================================================
# Other benches
# ================================================================
# $(call sim_bench_run,FILE_LIST,TOP,LOG,PLUSARGS): one run, compiled and
# run at once and cut off after SIM_RUN_SECONDS. Its exit status is
# nonzero when the bench did not compile, stopped on an error or ran out
# of time. The bench's verdict is in its log.
SIM_RUN_SECONDS ?= 300

define sim_bench_run
timeout $(SIM_RUN_SECONDS) poppy sim -f $(1) --top $(2) --seed $(POPPY_SEED) $(4) > $(3) 2>&1
endef
