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
include release_2_0/release.mk

SIGNOFF_CONFIG     := signoff/srm_chip.toml
R20_SIGNOFF_CONFIG := signoff/srm_chip12.toml
CI_FUNCTION    := ci-r20-function
CI_LAYOUT      := ci-r20-flow ci-r20-early
CI_STEPS       := $(CI_FUNCTION) $(CI_LAYOUT)
CI_JOBS        ?= 8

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
	@echo "make r20-TARGET    TARGET on release 2.1, twelve containers (r20-place, r20-final, r20-sim)"
	@echo "make signoff       release 2.1 from scratch, the sign-off command and the own checks"
	@echo "make ci            the checks that every landing runs"

# ================================================================
# Continuous integration
# ================================================================

# Lock, design, bench, coverage and mutants of the twelve-container chip
ci-r20-function: r20-src
	signoff run $(R20_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out build/signoff/ci-r20-function

# The twelve-container flow through placement, its checks, the proof of
# the placed netlist and the frozen outline's test
ci-r20-flow: r20-src
	$(MAKE) --no-print-directory $(R20_VARS) ci-flow outline-test

# Constraints and taps on the placed layout
ci-r20-early: r20-src
	$(MAKE) --no-print-directory $(R20_VARS) place
	signoff run $(R20_SIGNOFF_CONFIG) --early build/flow12/results/ihp-sg13g2/srm_chip/base/3_5_place_dp.def \
	  --out build/signoff/ci-r20-early

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

# Each step runs even when an earlier one fails, and the count closes the
# log. Release 2.0's layout steps go side by side with the function
# steps, each half on about half of the cores, and their log follows.
ci:
	@mkdir -p build/ci; $(MAKE) --no-print-directory r20-src; \
	run_step() { \
	  echo "==== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then echo "ci: $$1 passed"; \
	  else echo "ci: $$1 failed"; echo $$1 >> build/ci/failed; fi; \
	}; \
	rm -f build/ci/failed; \
	( for step in $(CI_LAYOUT); do run_step $$step; done ) > build/ci/layout.log 2>&1 & layout=$$!; \
	for step in $(CI_FUNCTION); do run_step $$step; done; \
	wait $$layout; cat build/ci/layout.log; \
	failed=$$(cat build/ci/failed 2>/dev/null | wc -l); \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ================================================================
# Sign-off
# ================================================================
# make signoff builds release 2.1's layout from scratch and signs it off
# with the twelve-container configuration.
# The command judges the final layout in every mode and corner, and the
# own checks cover what it does not measure, each followed by its test
# on a bad input; the worst path of each mode is taken from the
# command's timing reports. Every step runs even when an earlier one
# fails, and the summary closes the log. RELEASES="1.0" signs off
# release 1.0's layout, which the checkout still builds.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
RELEASES        ?= 2.1
SIGNOFF_RECORD  ?=
SIGNOFF_SUMMARY := build/signoff/summary.rpt
OWN_CHECKS      := scan-sim four-state four-state-netlist mbist-fault ir em trunks clock-report utilization handoff pinout-check drc-tm2
OWN_TESTS       := dft-test mbist-fault-test power-test clock-report-test check-floorplan-test utilization-test handoff-test pinout-test drc-tm2-test

# Release 2.1's clock is also reported at every tree stage, its spare
# cells are tabled for the hand-off, and its frozen outline must stop a
# netlist that needs a larger core
OWN_CHECKS_2.1  := $(OWN_CHECKS) clock-report-stages spare-cells
OWN_TESTS_2.1   := $(OWN_TESTS) outline-test spare-cells-test

SIGNOFF_JOBS_1.0 ?= 8
SIGNOFF_JOBS_2.1 ?= 8

# $(call signoff_release,LABEL,CONFIG,MAKE_VARS): the command, the worst
# paths and the own checks of one release; build/signoff/LABEL-summary.rpt
# gets its section and build/signoff/LABEL.failed the count of failures
define signoff_release
	@mkdir -p build/signoff/$(1)-own && rm -f build/signoff/$(1)-summary.rpt
	@signoff run $(2) -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_RECORD) --out build/signoff/$(1) 2>&1 \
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
	for check in $(or $(OWN_CHECKS_$(1)),$(OWN_CHECKS)) $(or $(OWN_TESTS_$(1)),$(OWN_TESTS)); do \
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

.PHONY: signoff signoff-1.0 signoff-2.1 signoff-summary

# The releases picked are signed off one after the other
signoff:
	@mkdir -p build/signoff
	@echo "srm_chip sign-off of commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_SUMMARY)
	@for release in $(RELEASES); do rm -f build/signoff/$$release.failed build/signoff/$$release-summary.rpt; done
	-@for release in $(RELEASES); do $(MAKE) --no-print-directory signoff-$$release; done
	@$(MAKE) --no-print-directory signoff-summary

signoff-1.0: final picture-final
	$(call signoff_release,1.0,$(SIGNOFF_CONFIG),)

# The layout stages of the flow do not run side by side, so the layout
# is built with one job
signoff-2.1: r20-src
	-@$(MAKE) -j1 --no-print-directory $(R20_VARS) final picture-final
	$(call signoff_release,2.1,$(R20_SIGNOFF_CONFIG),$(R20_OWN_VARS))

# Every release picked must pass; one that did not run counts as failed.
# The runs write their sections apart, since they go side by side.
signoff-summary:
	@for release in $(RELEASES); do cat build/signoff/$$release-summary.rpt >> $(SIGNOFF_SUMMARY) 2>/dev/null; done; \
	echo; cat $(SIGNOFF_SUMMARY); failed=0; \
	for release in $(RELEASES); do \
	  count=$$(cat build/signoff/$$release.failed 2>/dev/null || echo missing); \
	  echo "release $$release: $$count failed"; \
	  [ "$$count" = 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]
