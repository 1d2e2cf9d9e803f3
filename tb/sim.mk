# =============================================================================
# sim.mk : build and run the top-level testbench
# =============================================================================

SIM_DIR      ?= build/sim
SIM_BIN      := $(SIM_DIR)/obj/Vdme_top_tb
SIM_PERIOD   ?= 8.695
TEST         ?= workload
SEED         ?=

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SIM_RTL      := $(wildcard rtl/*.v)

# The coefficient SRAM pin check and the store reset check are bound into
# the design from files of their own. They reach inside it, so design.json's
# bench, which sign-off also runs on netlists, does not list them.
SIM_BENCH    := tb/dme_top_tb.sv tb/dme_coef_ram_check.sv tb/dme_store_reset_check.sv
SIM_MODELS   := $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Cell libraries are read as libraries, so only the cells in use are built
SIM_CELLS    := -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v

# One entry per run, as sign-off runs them. design.json names twelve of them,
# the limit of the sign-off bench.
SIM_RUNS     := test=workload \
                test=delay_ends \
                test=segments \
                test=loop \
                test=valid_gaps \
                test=upper_clamp \
                test=antiphase \
                test=epoch_phase \
                test=fifo \
                test=rst_smp+seed=1 \
                test=rst_ahb+seed=2 \
                test=rst_both+seed=3 \
                test=ahb \
                test=test_mode \
                test=arm_epoch \
                test=arm_clear \
                test=rst_coef

SIM_FLAGS := --binary --timing -j 2 --threads 1 \
                   --top-module dme_top_tb --timescale 1ns/1ps \
                   +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

.PHONY: sim sim-all sim-build sim-clean

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj \
	    $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) > $(SIM_DIR)/build.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/build.log; exit 1)

# make -f tb/sim.mk sim TEST=fifo SEED=4
sim: $(SIM_BIN)
	$(SIM_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD) \
	    | tee $(SIM_DIR)/$(TEST).log
	@grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

# Every run, with its time; fails when any run does not end in BENCH PASS
sim-all: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/+/ +/g'); \
	    log=$(SIM_DIR)/$$(echo $$run | tr '+=' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    [ -n "$$verdict" ] || verdict="no verdict"; \
	    printf '%-24s %6.2f s  %s\n' "$$run" $$(echo "$$end - $$start" | bc) "$$verdict"; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done; \
	exit $$failed

sim-clean:
	rm -rf $(SIM_DIR)/obj $(SIM_DIR)/*.log
