# ============================================================================
# handoff.mk : hand-off views of both levels and the pin table
# ============================================================================

HANDOFF_OUT      := build/handoff
HANDOFF_SELFTEST := build/handoff_selftest
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK    := scripts/handoff_check.py

.PHONY: handoff handoff-collect handoff-check handoff-selftest pin-table

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are copied from the last flow runs, never rebuilt here: run
# ant-views and top-views first. Both steps always run, so that a missing
# view and an unreadable one are reported together.
handoff:
	@status=0; \
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK) collect $(HANDOFF_OUT) || status=1; \
	HANDOFF_THREADS=$(FLOW_THREADS) $(HANDOFF_PYTHON) $(HANDOFF_CHECK) check $(HANDOFF_OUT) || status=1; \
	exit $$status

handoff-collect:
	$(HANDOFF_PYTHON) $(HANDOFF_CHECK) collect $(HANDOFF_OUT)

handoff-check:
	HANDOFF_THREADS=$(FLOW_THREADS) $(HANDOFF_PYTHON) $(HANDOFF_CHECK) check $(HANDOFF_OUT)

# The views in build/handoff must pass. Then a flow tree without one view,
# and damaged copies of them (a truncated LEF or GDS, a missing SPEF, an SDC
# that names a missing port), must each fail.
handoff-selftest:
	HANDOFF_THREADS=$(FLOW_THREADS) $(HANDOFF_PYTHON) $(HANDOFF_CHECK) selftest $(HANDOFF_OUT) $(HANDOFF_SELFTEST)

# ----------------------------------------------------------------------------
# Pin table of the top
# ----------------------------------------------------------------------------
# PIN_RUN names the run of the database in the generated file.
PIN_DB  ?= build/dme_top/final/6_final.odb
PIN_RUN ?=

pin-table:
	openroad -python -exit scripts/pin_table.py $(PIN_DB) $(if $(PIN_RUN),--run $(PIN_RUN)) \
	    --out doc/pin_table.rst
