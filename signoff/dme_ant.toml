# ============================================================================
# dme_ant.toml : sign-off configuration of the antenna partition
# ============================================================================

include = "signoff/dme_ant.limits.toml"
design  = "designs/dme_ant.json"
patience = 4

[files]
synth = "build/dme_ant/synth/1_synth.v"
odb   = "build/dme_ant/final/6_final.odb"
gds   = "build/dme_ant/final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dme_ant_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dme_ant_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"
