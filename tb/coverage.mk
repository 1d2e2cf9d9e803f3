# =============================================================================
# coverage.mk : line and branch coverage of the RTL under the testbench
# =============================================================================

# The build, the run list and the kit models come from sim.mk
ifndef SIM_RUNS
include tb/sim.mk
endif

COV_DIR      ?= build/coverage
COV_BIN      := $(COV_DIR)/obj/Vdme_top_tb
COV_LINE     ?= 90
COV_BRANCH   ?= 90
COV_TIMEOUT  ?= 600
PYTHON       ?= python3

COV_FLAGS    := --binary --timing -j 3 --threads 1 --coverage-line \
                --top-module dme_top_tb --timescale 1ns/1ps \
                +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

.PHONY: coverage coverage-build coverage-clean

coverage-build: $(COV_BIN)

$(COV_BIN): $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(COV_DIR)
	verilator $(COV_FLAGS) -Mdir $(COV_DIR)/obj \
	    $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) > $(COV_DIR)/build.log 2>&1 \
	    || (tail -40 $(COV_DIR)/build.log; exit 1)

# Every run of sim.mk writes its own data file. A run that ends without
# BENCH PASS leaves its data file out, so the report fails on it.
coverage: $(COV_BIN)
	@rm -f $(COV_DIR)/runs/*.dat $(COV_DIR)/runs/*.log $(COV_DIR)/merged.dat $(COV_DIR)/summary.txt
	@mkdir -p $(COV_DIR)/runs
	@for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/+/ +/g'); \
	    name=$$(echo $$run | tr '+=' '_-'); \
	    timeout $(COV_TIMEOUT) $(COV_BIN) $$args +period_ns=$(SIM_PERIOD) \
	        +verilator+coverage+file+$(COV_DIR)/runs/$$name.part > $(COV_DIR)/runs/$$name.log 2>&1; \
	    if grep -v '^- ' $(COV_DIR)/runs/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	        && ! grep -q 'BENCH FAIL' $(COV_DIR)/runs/$$name.log; then \
	        mv $(COV_DIR)/runs/$$name.part $(COV_DIR)/runs/$$name.dat; \
	        echo "$$run: BENCH PASS"; \
	    else \
	        rm -f $(COV_DIR)/runs/$$name.part; \
	        echo "$$run: no BENCH PASS, see $(COV_DIR)/runs/$$name.log"; \
	    fi; \
	done
	@dats=$$(ls $(COV_DIR)/runs/*.dat 2>/dev/null); \
	if [ -n "$$dats" ]; then \
	    verilator_coverage --write $(COV_DIR)/merged.dat $$dats > $(COV_DIR)/merge.log 2>&1 \
	        || { cat $(COV_DIR)/merge.log; exit 1; }; \
	    rm -rf $(COV_DIR)/annotated; \
	    verilator_coverage --annotate $(COV_DIR)/annotated --annotate-min 1 $(COV_DIR)/merged.dat \
	        >> $(COV_DIR)/merge.log 2>&1 || { cat $(COV_DIR)/merge.log; exit 1; }; \
	fi
	$(PYTHON) scripts/coverage_report.py --merged $(COV_DIR)/merged.dat \
	    --runs $(COV_DIR)/runs $(foreach run,$(SIM_RUNS),--run $(run)) \
	    --line $(COV_LINE) --branch $(COV_BRANCH) --out $(COV_DIR)/summary.txt

coverage-clean:
	rm -rf $(COV_DIR)
