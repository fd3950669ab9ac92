# Masirah-ERE build and checks. `make ci` is what CI runs; `make signoff` rebuilds everything to GDS.
SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/masirah_ere.toml
THREADS ?= 8

include flow/flow.mk
include scripts/checks.mk

.PHONY: ci check-function test-model clean

# FUNCTION
check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-function

test-model:
	python3 -m pytest -q tests

# CI
ci: test-model check-function flow-ci

clean:
	rm -rf build/*
