SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci test model-test unit vectors pkg bench signoff-early signoff clean

all: ci

# generated sources
pkg:
	$(PYTHON) tools/gen_pkg.py rtl/ultx_pkg.sv

vectors:
	$(PYTHON) -m model.vectors tests/cases

model-test:
	$(PYTHON) -m pytest -q tests

UNIT_TESTS := run_wrappers run_registers run_out run_front run_engine
unit:
	set -e; for test in $(UNIT_TESTS); do echo "unit: $$test"; bash tests/unit/$$test.sh; done

bench:
	signoff run signoff/ultx.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

ci: model-test unit
	signoff run signoff/ultx.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) flow-ci
	signoff run signoff/ultx.toml --early build/flow/global_place.odb
	$(MAKE) check-floorplan

signoff:
	signoff run signoff/ultx.toml -j $(THREADS)

clean:
	rm -rf build/*
