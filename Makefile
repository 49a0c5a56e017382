SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci test model-test vectors pkg bench signoff-early signoff clean

all: ci

# generated sources
pkg:
	$(PYTHON) tools/gen_pkg.py rtl/ultx_pkg.sv

vectors:
	$(PYTHON) -m model.vectors tests/cases

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/ultx.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk

ci: model-test
	signoff run signoff/ultx.toml --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) flow-ci
	signoff run signoff/ultx.toml --early build/flow/global_place.odb
	$(MAKE) check-floorplan

signoff:
	signoff run signoff/ultx.toml -j $(THREADS)

clean:
	rm -rf build/*
