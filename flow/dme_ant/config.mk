# ============================================================================
# config.mk : ORFS synthesis settings of dme_ant
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        := RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME     = dme_ant
export DESIGN_NICKNAME = dme_ant
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/dme_ant*.v)) \
                        $(PROJECT_DIR)/rtl/dme_ram_2p512x32.v
export SDC_FILE       = $(PROJECT_DIR)/constraints/dme_ant_func.sdc

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Mapping reads the slow corner, where the partition has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC_AREA selects the script that maps for delay, which gave faster logic on
# this kit than the default one.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL     = 0
export SYNTH_HIER_SEPARATOR   = /
