# ============================================================================
# Makefile : Dornie-DME build, test, flow and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

.PHONY: all test model-test cases order3 lock-bench early ci-flow fourstate tm2-check

all: test

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The cubic interpolator, which the build does not use, against its own cases
order3:
	scripts/order3_runs.sh

# Four-state reset simulation (Icarus)
fourstate:
	scripts/fourstate.sh

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
lock-bench:
	signoff lock
	signoff run signoff/dme_ant.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/dme_ant
	signoff run signoff/dme_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/dme_top

# ----------------------------------------------------------------------------
# Flow through placement of the partition, with its floorplan check
# ----------------------------------------------------------------------------
# ant-place stops on an unconstrained endpoint, a constraint that names
# nothing, an illegal placement or a supply net that is not connected.
ci-flow:
	$(MAKE) --no-print-directory ant-place ant-check FLOW_THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Constraints and taps of every level before routing
# ----------------------------------------------------------------------------
early: ci-flow
	$(MAKE) --no-print-directory top-synth FLOW_THREADS=$(THREADS)
	signoff run signoff/dme_ant.toml -j $(THREADS) --early build/dme_ant/place.odb --out build/signoff/dme_ant.early
	signoff run signoff/dme_top.toml -j $(THREADS) --early build/dme_top/synth.v --out build/signoff/dme_top.early

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing (TM2.bR) of the top grid
# ----------------------------------------------------------------------------
tm2-check:
	openroad -python -exit scripts/check_tm2_spacing.py build/dme_top/grid.odb

# ----------------------------------------------------------------------------
# CI: the test command named in the README
# ----------------------------------------------------------------------------
test: model-test fourstate lock-bench ci-flow early

include tb/sim.mk
include flow/flow.mk
