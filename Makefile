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
include release_2_0/release.mk
include flow/eco12.mk

SIGNOFF_CONFIG := signoff/srm_chip.toml
ECO_SIGNOFF_CONFIG := signoff/srm_chip_eco.toml
R20_SIGNOFF_CONFIG := signoff/srm_chip12.toml
CI_FUNCTION    := ci-function ci-eco-function ci-r20-function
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
	@echo "make eco           release 1.1: the patched RTL as an ECO on 1.0's routed layout, to its GDS"
	@echo "make r20-TARGET    TARGET on release 2.0, twelve containers (r20-place, r20-final, r20-sim)"
	@echo "make r21-eco       trial of release 2.1: its patch as an ECO on 2.0's routed layout, to its GDS"
	@echo "make signoff       releases 1.0, 1.1 and 2.0 from scratch, the sign-off command and the own checks"
	@echo "                   (RELEASES=\"2.0\" picks some of them)"
	@echo "make ci            the checks that every landing runs"

# ================================================================
# Continuous integration
# ================================================================

# Lock, design and bench of each release, and coverage and mutants of
# release 2.0, whose RTL and bench still change
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench \
	  -j $(CI_JOBS) --out build/signoff/ci-function

ci-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench \
	  -j $(CI_JOBS) --out build/signoff/ci-eco-function

ci-r20-function: r20-src
	signoff run $(R20_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out build/signoff/ci-r20-function

# Release 2.0's flow through placement, its checks, the proof of the
# placed netlist and the frozen outline's test. Releases 1.0 and 1.1 are
# frozen: make signoff lays them out again from scratch.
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
# make signoff builds and signs off release 1.0 from scratch, release
# 1.1, the ECO on 1.0's routed layout, and release 2.0, the twelve-
# container chip laid out afresh, each with its own configuration. For
# each, the command judges the final layout in every mode and corner,
# and the own checks cover what it does not measure, each followed by
# its test on a bad input; the worst path of each mode is taken from the
# command's timing reports. Every step runs even when an earlier one
# fails, and the summary of every release closes the log. RELEASES
# picks some of them while working.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
RELEASES        ?= 1.0 1.1 2.0
SIGNOFF_RECORD  ?=
SIGNOFF_SUMMARY := build/signoff/summary.rpt
OWN_CHECKS      := scan-sim four-state four-state-netlist mbist-fault ir em trunks clock-report utilization handoff pinout-check
OWN_TESTS       := dft-test mbist-fault-test power-test clock-report-test check-floorplan-test utilization-test handoff-test pinout-test

# Release 2.0's clock is also reported at every tree stage, its spare
# cells are tabled for the hand-off, and its frozen outline must stop a
# netlist that needs a larger core
OWN_CHECKS_2.0  := $(OWN_CHECKS) clock-report-stages spare-cells
OWN_TESTS_2.0   := $(OWN_TESTS) outline-test spare-cells-test

# Releases 1.0 and 1.1 are signed off while release 2.0 is laid out, and
# release 2.0 after that, so that the machine's cores are shared out
SIGNOFF_JOBS_1.0 ?= 3
SIGNOFF_JOBS_1.1 ?= 3
SIGNOFF_JOBS_2.0 ?= 7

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

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-summary

# Release 1.0's layout and the ECO on it are built first, one after the
# other; the sign-off runs then go side by side
signoff:
	@mkdir -p build/signoff
	@echo "srm_chip sign-off of commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_SUMMARY)
	@for release in $(RELEASES); do rm -f build/signoff/$$release.failed build/signoff/$$release-summary.rpt; done
	-@$(if $(filter 1.0 1.1,$(RELEASES)),$(MAKE) --no-print-directory final picture-final)
	-@$(if $(filter 1.1,$(RELEASES)),$(MAKE) --no-print-directory eco eco-picture)
	-@$(MAKE) --no-print-directory -j3 $(addprefix signoff-,$(RELEASES))
	@$(MAKE) --no-print-directory signoff-summary

signoff-1.0: final picture-final
	$(call signoff_release,1.0,$(SIGNOFF_CONFIG),)

signoff-1.1: eco eco-picture
	$(call signoff_release,1.1,$(ECO_SIGNOFF_CONFIG),$(ECO_OWN_VARS))

# The layout stages of the flow do not run side by side, so release
# 2.0's layout is built with one job while the other releases are signed
# off
signoff-2.0: r20-src
	-@$(MAKE) -j1 --no-print-directory $(R20_VARS) final picture-final
	$(call signoff_release,2.0,$(R20_SIGNOFF_CONFIG),$(R20_OWN_VARS))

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
