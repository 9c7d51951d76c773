# ----------------------------------------------------------------
# power.mk  Power, IR drop, current density and clock trunk checks
# ----------------------------------------------------------------
# Included by the top Makefile, or run alone with make -f. Each check
# takes the routed layout where there is one, else the placed one, and
# fails when its limit is missed or a figure cannot be computed.

POWER_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
POWER_ROOT := $(abspath $(dir $(POWER_MK))/../..)

ifndef FLOW_MK
include $(POWER_ROOT)/flow/flow.mk
endif
ifndef BENCH_TOP
include $(POWER_ROOT)/tb/bench.mk
include $(POWER_ROOT)/tools/sim.mk
endif

.PHONY: power ir em trunks handoff-power power-activity power-test ir-test em-test trunks-test power-activity-test
.DELETE_ON_ERROR:

# ================================================================
# Inputs
# ================================================================
POWER_DIR      := $(POWER_ROOT)/build/power
POWER_SCRIPTS  := $(POWER_ROOT)/scripts/power
POWER_CASES    := $(POWER_ROOT)/tests/cases
POWER_THREADS  ?= 4
POWER_OPENROAD ?= openroad

ROUTED_DEF   := $(RESULTS)/6_final.def
PLACED_DEF   ?= $(RESULTS)/3_5_place_dp.def
POWER_LAYOUT ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACED_DEF))
POWER_SPEF   ?= $(if $(filter $(ROUTED_DEF),$(POWER_LAYOUT)),$(wildcard $(RESULTS)/6_final.spef))

# Activity from the workload run, or POWER_ACTIVITY=estimate for the
# rates set by hand in activity.tcl
POWER_ACTIVITY ?= workload
POWER_SAIF     ?= $(POWER_DIR)/workload.saif

POWER_ENV = POWER_LEFS="$(LEFS)" POWER_LIBS="$(SLOW_LIBS)" POWER_DEF=$(POWER_LAYOUT) \
            POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(POWER_ROOT)/constraints/srm_chip_func.sdc \
            POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SAIF=$(POWER_SAIF) \
            POWER_RC=$(PLATFORM)/setRC.tcl POWER_RCX=$(PLATFORM)/rcx_patterns.rules \
            POWER_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef \
            POWER_PDN_TCL="$(POWER_PDN_TCL)" POWER_PDN_POST_TCL="$(POWER_PDN_POST_TCL)"

# A candidate grid script, tried in place of the layout's grid
POWER_PDN_TCL      ?=
POWER_PDN_POST_TCL ?=

POWER_DEPS := $(POWER_LAYOUT) $(POWER_PDN_TCL) $(POWER_PDN_POST_TCL) $(POWER_SPEF) $(wildcard $(POWER_SCRIPTS)/*.tcl) \
              $(wildcard $(POWER_ROOT)/constraints/*.sdc) $(if $(filter workload,$(POWER_ACTIVITY)),$(POWER_SAIF))

# $(call power_run,SCRIPT,LOG): one openroad script, its log kept. The
# reports state the peak from the workload run's own figures.
define power_run
	POWER_WORKLOAD_LOG=$(ACTIVITY_DIR)/workload.log \
	QT_QPA_PLATFORM=offscreen $(POWER_OPENROAD) -no_init -no_splash -threads $(POWER_THREADS) \
	  -exit $(1) >$(2) 2>&1
endef

# $(call power_judge,SCRIPT,LOG,REPORT,ENV,HANDOFF): a check whose report
# is shown whether it passes or not, and copied to HANDOFF either way
define power_judge
	@mkdir -p $(POWER_DIR) $(dir $(5))
	@rm -f $(3) $(5)
	@status=0; $(4) $(call power_run,$(1),$(2)) || status=$$?; \
	if [ -s $(3) ]; then cat $(3); cp $(3) $(5); else tail -20 $(2); fi; \
	exit $$status
endef

# ================================================================
# Activity of the workload run
# ================================================================
# The workload run is simulated in full for its steady-state window,
# then again with the same seed up to the window's end, recording the
# chip's switching activity over the window. The second run must repeat
# the notes of the first, or the window would not be the same.
ACTIVITY_DIR    := $(POWER_DIR)/activity
ACTIVITY_SCOPE  := $(BENCH_TOP).dut
ACTIVITY_FRAMES := 3

power-activity: $(POWER_SAIF)

$(ACTIVITY_DIR)/window: $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES)
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: workload run, log in $(ACTIVITY_DIR)/workload.log"
	@$(call sim_workload,$(ACTIVITY_DIR),$(POWER_THREADS))
	@log=$(ACTIVITY_DIR)/workload.log; \
	[ "$$(grep -v -E '^(- |[[:alnum:]_]+: warning: )' $$log | tail -1)" = "BENCH PASS" ] \
	  || { grep -E '^(ERROR|BENCH)' $$log | head -10; echo "FAIL activity: the workload run did not pass"; exit 1; }; \
	from=$$(awk '$$1 == "FIGURE" && $$2 == "steady_from_ns" {print $$3}' $$log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "steady_to_ns" {print $$3}' $$log); \
	[ -n "$$from" ] && [ -n "$$to" ] && [ $$((to - from)) -ge $$(($(ACTIVITY_FRAMES) * 125000)) ] \
	  || { echo "FAIL activity: steady state '$$from' to '$$to' ns, not $(ACTIVITY_FRAMES) frames"; exit 1; }; \
	echo "$$from $$to" > $@

$(ACTIVITY_DIR)/rtl.saif: $(ACTIVITY_DIR)/window
	@read from to < $<; \
	echo "activity: SAIF over $$from to $$to ns, log in $(ACTIVITY_DIR)/window.log"; \
	$(call sim_activity,$(ACTIVITY_DIR),$(POWER_THREADS),$(ACTIVITY_SCOPE),$$from,$$to)
	@grep '^NOTE' $(ACTIVITY_DIR)/window.log > $(ACTIVITY_DIR)/window.notes; \
	grep '^NOTE' $(ACTIVITY_DIR)/workload.log | head -n $$(wc -l < $(ACTIVITY_DIR)/window.notes) \
	  | cmp -s - $(ACTIVITY_DIR)/window.notes \
	  || { echo "FAIL activity: the second run left the course of the first"; rm -f $@; exit 1; }

$(POWER_SAIF): $(ACTIVITY_DIR)/rtl.saif $(POWER_LAYOUT) $(POWER_SCRIPTS)/map_activity.py
	@python3 $(POWER_SCRIPTS)/map_activity.py --saif $< --scope $(subst .,/,$(ACTIVITY_SCOPE)) \
	  --def $(POWER_LAYOUT) --rtl $(RTL_FILES) --out $@ > $(ACTIVITY_DIR)/map.log \
	  || { cat $(ACTIVITY_DIR)/map.log; exit 1; }
	@head -1 $(ACTIVITY_DIR)/map.log

# ================================================================
# Power at the workload
# ================================================================
power: $(POWER_DIR)/power.rpt
	@cat $<

$(POWER_DIR)/power.rpt: $(POWER_DEPS)
	@mkdir -p $(POWER_DIR)
	@echo "power: $(notdir $(POWER_LAYOUT)), $(POWER_ACTIVITY) activity, log in $(POWER_DIR)/power.log"
	@$(POWER_ENV) POWER_REPORT=$@ $(call power_run,$(POWER_SCRIPTS)/power.tcl,$(POWER_DIR)/power.log) \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }

# ================================================================
# Grid at 1.25 times the peak
# ================================================================
GRID_DIR := $(POWER_DIR)/grid

$(GRID_DIR)/grid.figures: $(POWER_DEPS) $(POWER_DIR)/power.rpt
	@rm -rf $(GRID_DIR) && mkdir -p $(GRID_DIR)
	@echo "grid: $(notdir $(POWER_LAYOUT)) at 1.25 times the peak, log in $(POWER_DIR)/grid.log"
	@$(POWER_ENV) POWER_GRID_DIR=$(GRID_DIR) \
	  $(call power_run,$(POWER_SCRIPTS)/grid.tcl,$(POWER_DIR)/grid.log) \
	  || { tail -20 $(POWER_DIR)/grid.log; exit 1; }

# The reports of ir, em and trunks are also hand-off views
POWER_HANDOFF := $(HANDOFF_DIR)/$(TOP)

ir: $(GRID_DIR)/grid.figures
	$(call power_judge,$(POWER_SCRIPTS)/ir.tcl,$(POWER_DIR)/ir.log,$(POWER_DIR)/ir.rpt,\
	  POWER_GRID_DIR=$(GRID_DIR) POWER_IR_REPORT=$(POWER_DIR)/ir.rpt POWER_CASE=,$(POWER_HANDOFF)_ir.rpt)

em: $(GRID_DIR)/grid.figures
	$(call power_judge,$(POWER_SCRIPTS)/em.tcl,$(POWER_DIR)/em.log,$(POWER_DIR)/em.rpt,\
	  POWER_GRID_DIR=$(GRID_DIR) POWER_EM_REPORT=$(POWER_DIR)/em.rpt POWER_CASE=,$(POWER_HANDOFF)_em.rpt)

# ================================================================
# Clock trunks
# ================================================================
trunks:
	$(call power_judge,$(POWER_SCRIPTS)/trunks.tcl,$(POWER_DIR)/trunks.log,$(POWER_DIR)/trunks.rpt,\
	  $(POWER_ENV) POWER_TRUNK_REPORT=$(POWER_DIR)/trunks.rpt POWER_CASE=,$(POWER_HANDOFF)_trunks.rpt)

# ================================================================
# Hand-off
# ================================================================
# make handoff writes the power reports beside the other views
handoff-power: ir em trunks

handoff: handoff-power

# ================================================================
# Failing cases
# ================================================================
# Each check must fail on its case in tests/cases, and name the miss
power-test: ir-test em-test trunks-test power-activity-test

# $(call power_case,NAME,SCRIPT,CASE,REPORT_VAR,PATTERN,EXTRA_ENV)
define power_case
	@mkdir -p $(POWER_DIR)/cases
	@rm -f $(POWER_DIR)/cases/$(1).rpt
	@if $(6) $(4)=$(POWER_DIR)/cases/$(1).rpt POWER_CASE=$(POWER_CASES)/$(3) \
	   $(call power_run,$(POWER_SCRIPTS)/$(2),$(POWER_DIR)/cases/$(1).log); then \
	    echo "$(1): the check passed its failing case $(3)"; exit 1; \
	fi
	@grep -q '$(5)' $(POWER_DIR)/cases/$(1).rpt \
	  || { echo "$(1): no '$(5)' in the report"; tail -20 $(POWER_DIR)/cases/$(1).log; exit 1; }
	@grep '$(5)' $(POWER_DIR)/cases/$(1).rpt
	@echo "$(1): fails on $(3) as it must"
endef

ir-test: $(GRID_DIR)/grid.figures
	$(call power_case,ir,ir.tcl,power_ir_limit.tcl,POWER_IR_REPORT,^FAIL ir ,POWER_GRID_DIR=$(GRID_DIR))

em-test: $(GRID_DIR)/grid.figures
	$(call power_case,em,em.tcl,power_em_current.tcl,POWER_EM_REPORT,^FAIL em ,POWER_GRID_DIR=$(GRID_DIR))

trunks-test:
	$(call power_case,trunks,trunks.tcl,power_trunk_clock.tcl,POWER_TRUNK_REPORT,^FAIL trunks ,$(POWER_ENV))

# The power script must stop on a missing activity file, on an empty one
# and on one whose names are not the layout's
ACTIVITY_CASES := $(POWER_DIR)/cases/missing.saif $(POWER_DIR)/cases/empty.saif \
                  $(POWER_CASES)/power_activity_foreign.saif

power-activity-test:
	@mkdir -p $(POWER_DIR)/cases
	@rm -f $(POWER_DIR)/cases/missing.saif
	@: > $(POWER_DIR)/cases/empty.saif
	@for saif in $(ACTIVITY_CASES); do \
	  name=activity_$$(basename $$saif .saif | sed 's/^power_activity_//'); log=$(POWER_DIR)/cases/$$name.log; \
	  if $(POWER_ENV) POWER_ACTIVITY=workload POWER_SAIF=$$saif POWER_REPORT=$(POWER_DIR)/cases/$$name.rpt \
	     $(call power_run,$(POWER_SCRIPTS)/power.tcl,$$log); then \
	    echo "$$name: the power script passed $$saif"; exit 1; \
	  fi; \
	  grep '^FAIL activity' $$log || { echo "$$name: no 'FAIL activity' in $$log"; tail -5 $$log; exit 1; }; \
	  echo "$$name: fails as it must"; \
	done
