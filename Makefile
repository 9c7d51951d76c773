# ----------------------------------------------------------------
# Makefile  Build, test and sign-off of Burgee-SRM
# ----------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tb/bench.mk
include tools/sim.mk
include tests/mbist_fault/mbist_fault.mk
include scripts/dft/dft.mk
include scripts/power/power.mk
include eco/eco.mk
include flow/eco.mk

SIGNOFF_CONFIG := signoff/srm_chip.toml
ECO_SIGNOFF_CONFIG := signoff/srm_chip_eco.toml
SIGNOFF_JOBS   ?= 7
CI_STEPS       := ci-function ci-eco-function ci-flow ci-early
CI_JOBS        ?= 12

.PHONY: help ci $(CI_STEPS)

help:
	@echo "make sim           all bench runs on the RTL"
	@echo "make cases         case files from the reference model"
	@echo "make synth         gate netlist of srm_chip"
	@echo "make place         layout through detailed placement"
	@echo "make scan-sim      scan shift through every chain of the routed netlist"
	@echo "make four-state    four-state reset simulation of the RTL"
	@echo "make mbist-fault   MBIST over SPI with a stuck-at cell in one SRAM"
	@echo "make power ir em trunks   power at the workload, IR drop, current density, clock trunks"
	@echo "make handoff       GDS, LEF, netlist, SPEF, Liberty, pinout and power views of the die"
	@echo "make eco           release 1.1: the patched RTL as an ECO on 1.0's routed layout, to its GDS"
	@echo "make signoff       releases 1.0 and 1.1 from scratch, the sign-off command and the own checks"
	@echo "make ci            the checks that every landing runs"

# ================================================================
# Continuous integration
# ================================================================

# Lock, design, bench and mutants, on the RTL alone
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out build/signoff/ci-function

# The same on release 1.1's patched copy
ci-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out build/signoff/ci-eco-function

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

# Each step runs even when an earlier one fails, and the count closes the log
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ================================================================
# Sign-off
# ================================================================
# make signoff builds and signs off release 1.0 from scratch, then
# release 1.1, the ECO on 1.0's routed layout, with its own
# configuration. For each, the command judges the final layout in every
# mode and corner, and the own checks cover what it does not measure,
# each followed by its test on a bad input; the worst path of each mode
# is taken from the command's timing reports. Every step runs even when
# an earlier one fails, and the summary of both releases closes the log.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD  ?=
SIGNOFF_SUMMARY := build/signoff/summary.rpt
OWN_CHECKS      := scan-sim four-state four-state-netlist mbist-fault ir em trunks clock-report utilization handoff pinout-check
OWN_TESTS       := dft-test mbist-fault-test power-test clock-report-test check-floorplan-test utilization-test handoff-test pinout-test

# $(call signoff_release,LABEL,CONFIG,MAKE_VARS): the command, the worst
# paths and the own checks of one release; build/signoff/LABEL-summary.rpt
# gets its section and build/signoff/LABEL.failed the count of failures
define signoff_release
	@mkdir -p build/signoff/$(1)-own && rm -f build/signoff/$(1)-summary.rpt
	@signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(1) 2>&1 \
	  | tee build/signoff/$(1).log; \
	verdict=$$(grep -E '^SIGNOFF ' build/signoff/$(1).log | tail -1); \
	{ echo; echo "release $(1): $(2)"; \
	  printf '%-24s %s\n' signoff "$${verdict:-SIGNOFF ERROR (no verdict)}"; } >> build/signoff/$(1)-summary.rpt; \
	failed=0; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	if python3 scripts/worst_paths.py build/signoff/$(1) --title "Worst paths, release $(1)" \
	     > build/signoff/$(1)-worst_paths.rst 2> build/signoff/$(1)-own/worst-paths.log; then \
	  printf '%-24s %s\n' worst-paths "PASS build/signoff/$(1)-worst_paths.rst" >> build/signoff/$(1)-summary.rpt; \
	else \
	  failed=$$((failed + 1)); \
	  printf '%-24s %s %s\n' worst-paths FAIL "$$(tail -1 build/signoff/$(1)-own/worst-paths.log)" >> build/signoff/$(1)-summary.rpt; \
	fi; \
	for check in $(OWN_CHECKS) $(OWN_TESTS); do \
	  echo "==== $(1) $$check"; \
	  if $(MAKE) --no-print-directory -j1 $(3) $$check > build/signoff/$(1)-own/$$check.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  tail -3 build/signoff/$(1)-own/$$check.log; \
	  printf '%-24s %s %s\n' $$check $$result "$$(grep -v '^make' build/signoff/$(1)-own/$$check.log | tail -1)" \
	    >> build/signoff/$(1)-summary.rpt; \
	done; \
	echo $$failed > build/signoff/$(1).failed
endef

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-summary

# Both layouts are built first, one after the other; the two sign-off
# runs then go side by side, each with SIGNOFF_JOBS jobs
signoff:
	@mkdir -p build/signoff
	@echo "srm_chip sign-off of commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_SUMMARY)
	@rm -f build/signoff/1.0.failed build/signoff/1.1.failed build/signoff/1.0-summary.rpt build/signoff/1.1-summary.rpt
	-@$(MAKE) --no-print-directory final picture-final
	-@$(MAKE) --no-print-directory eco eco-picture
	-@$(MAKE) --no-print-directory -j2 signoff-1.0 signoff-1.1
	@$(MAKE) --no-print-directory signoff-summary

signoff-1.0: final picture-final
	$(call signoff_release,1.0,$(SIGNOFF_CONFIG),)

signoff-1.1: eco eco-picture
	$(call signoff_release,1.1,$(ECO_SIGNOFF_CONFIG),$(ECO_OWN_VARS))

# Both releases must pass; a release that did not run counts as failed.
# The two runs write their sections apart, since they go side by side.
signoff-summary:
	@cat build/signoff/1.0-summary.rpt build/signoff/1.1-summary.rpt >> $(SIGNOFF_SUMMARY) 2>/dev/null; \
	echo; cat $(SIGNOFF_SUMMARY); failed=0; \
	for release in 1.0 1.1; do \
	  count=$$(cat build/signoff/$$release.failed 2>/dev/null || echo missing); \
	  echo "release $$release: $$count failed"; \
	  [ "$$count" = 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]
