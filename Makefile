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
SIGNOFF_JOBS   ?= 12
CI_STEPS       := ci-function ci-flow ci-early

.PHONY: help ci signoff $(CI_STEPS)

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
	@echo "make signoff       the layout from scratch, the sign-off command and the own checks"
	@echo "make ci            the checks that every landing runs"

# ================================================================
# Continuous integration
# ================================================================

# Lock, design, bench and mutants, on the RTL alone
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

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
# The command judges the final layout in every mode and corner. The own
# checks cover what it does not measure, and each is followed by its
# test on a bad input. Every step runs even when an earlier one fails,
# and the table in the summary closes the log. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT     := build/signoff/srm_chip
SIGNOFF_RECORD  ?=
SIGNOFF_SUMMARY := build/signoff/summary.rpt
OWN_CHECKS      := scan-sim four-state four-state-netlist mbist-fault ir em trunks clock-report utilization handoff pinout-check
OWN_TESTS       := dft-test mbist-fault-test power-test clock-report-test check-floorplan-test utilization-test handoff-test pinout-test

signoff: final picture-final
	@mkdir -p build/signoff/own
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee build/signoff/srm_chip.log; \
	verdict=$$(grep -E '^SIGNOFF ' build/signoff/srm_chip.log | tail -1); \
	{ echo "srm_chip sign-off of commit $$(git rev-parse --short HEAD)"; echo; \
	  printf '%-24s %s\n' signoff "$${verdict:-SIGNOFF ERROR (no verdict)}"; } > $(SIGNOFF_SUMMARY); \
	failed=0; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	for check in $(OWN_CHECKS) $(OWN_TESTS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check > build/signoff/own/$$check.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  tail -3 build/signoff/own/$$check.log; \
	  printf '%-24s %s %s\n' $$check $$result "$$(grep -v '^make' build/signoff/own/$$check.log | tail -1)" \
	    >> $(SIGNOFF_SUMMARY); \
	done; \
	echo; cat $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]
