# ============================================================================
# config.mk : ORFS synthesis settings of dme_top
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = dme_top
export DESIGN_NICKNAME = dme_top
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/dme_top_func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition is hardened on its own and placed four times, so synthesis
# keeps it as a black box with the ports of its RTL.
export SYNTH_BLACKBOXES = dme_ant

COEF_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
FIFO_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Both SRAMs come from the kit's own library folder: the platform's copy of
# the 1P Liberty carries a max_capacitance of 6.4e-14 pF on A_DOUT.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(COEF_SRAM).lef \
                         $(SRAM_DIR)/lef/$(FIFO_SRAM).lef

export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(COEF_SRAM)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(FIFO_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(COEF_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(COEF_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(FIFO_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Mapping reads the slow corner, where the top has to close. Mapped at the
# typical corner, the combiner's multipliers came out 0.19 ns slow at the
# slow corner after every repair (run T5).
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock ABC script maps for area here and leaves slow logic on this kit.
export ABC_AREA = 1

# Flattened names keep the RTL hierarchy with '/', the divider that the SDC,
# sign-off and the placement scripts use.
export SYNTH_HIER_SEPARATOR = /
