# Trailhead-GCR build, test and sign-off entry points
SHELL := /bin/bash
CONFIG ?= signoff/gcr.toml
VARIANT ?= base
PYTHON ?= python3

.PHONY: ci lock lock-bench mutants test-model cases model early check-floorplan signoff clean

# CI
ci: lock test-model

lock:
	signoff run $(CONFIG) --only lock --out build/signoff/ci-lock

lock-bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/ci-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/ci-mutants

test-model:
	$(PYTHON) -m pytest -q tests

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/cases.py

model:
	$(MAKE) -C model/murphi all

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

-include mk/flow.mk

clean:
	rm -rf build/gcr build/signoff
