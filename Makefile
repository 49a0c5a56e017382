SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci ci-bench ci-flow test model-test unit vectors pkg bench signoff-early signoff own-checks clean

all: ci

# generated sources
pkg:
	$(PYTHON) tools/gen_pkg.py rtl/ultx_pkg.sv

vectors:
	$(PYTHON) -m model.vectors tests/cases

model-test:
	$(PYTHON) -m pytest -q tests

UNIT_TESTS := run_wrappers run_reset run_registers run_bridge run_out run_front run_engine
unit:
	set -e; for test in $(UNIT_TESTS); do echo "unit: $$test"; bash tests/unit/$$test.sh; done

bench:
	signoff run signoff/ultx.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

# the simulations and the flow through global placement run side by side
ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-flow

ci-bench: model-test unit
	signoff run signoff/ultx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

ci-flow:
	$(MAKE) flow-ci
	signoff run signoff/ultx.toml --early build/flow/global_place.odb
	$(MAKE) check-floorplan

# the whole sign-off from a clean checkout, then the checks that the command does not make
signoff: flow
	signoff run signoff/ultx.toml -j $(THREADS); status=$$?; $(MAKE) own-checks && exit $$status

PYTHON_EXE ?= /opt/eda/bin/python
OPENROAD_PYTHON := openroad -python -no_init -no_splash
own-checks:
	@status=0; \
	$(PYTHON_EXE) tools/check_stack.py build/flow/final.gds || status=1; \
	$(OPENROAD_PYTHON) tools/check_straps.py build/flow/final.odb --limit M6=0.20 --limit M7=0.30 || status=1; \
	$(OPENROAD_PYTHON) tools/check_vt.py build/flow/final.odb --limit 0.25 || status=1; \
	$(OPENROAD_PYTHON) tools/check_outline.py build/flow/floorplan.odb || status=1; \
	openroad -no_init -no_splash -exit flow/scripts/clock_report.tcl > build/flow/reports/final_clock.txt || status=1; \
	$(PYTHON) tools/check_clock.py build/flow/reports/final_clock.txt --insertion core_clk=420 || status=1; \
	$(PYTHON) tools/check_macro_clocks.py build/flow/final.v || status=1; \
	$(PYTHON) tools/scan_sim.py build/flow/final.v --chains build/flow/scan_chains.txt --work build/checks/scan || status=1; \
	$(PYTHON) tools/xprop_sim.py --work build/checks/xprop || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=build/flow/final.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: at least one check failed"; fi; \
	exit $$status

clean:
	rm -rf build/*
