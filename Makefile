# ============================================================================
# Makefile : Dornie-DME build, test, flow and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

.PHONY: all test model-test cases lock-bench early ci-flow signoff views clean

all: test

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
lock-bench:
	signoff lock
	signoff run signoff/dme_ant.toml --only lock,design,bench,mutants --out build/signoff/dme_ant
	signoff run signoff/dme_top.toml --only lock,design,bench,mutants --out build/signoff/dme_top

# ----------------------------------------------------------------------------
# CI: the test command named in the README
# ----------------------------------------------------------------------------
test: model-test lock-bench ci-flow early

include tb/sim.mk
include flow/flow.mk
