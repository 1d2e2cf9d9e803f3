# ============================================================================
# dme_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dme_top.limits.toml"
design  = "design.json"
patience = 6

[files]
synth = "build/dme_top/synth.v"
odb   = "build/dme_top/final/6_final.odb"
gds   = "build/dme_top/final/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dme_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dme_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name   = "dme_ant"
lef    = "build/dme_ant/abstract/dme_ant.lef"
gds    = "build/dme_ant/final/6_final.gds"
lib    = { slow = "build/dme_ant/abstract/dme_ant_slow.lib", typical = "build/dme_ant/abstract/dme_ant_typ.lib", fast = "build/dme_ant/abstract/dme_ant_fast.lib" }
report = "build/signoff/dme_ant/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the top's own scan outputs are tied low in the RTL"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The scan ports are static in func; they still get a bound there so that no
# path through them is left unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_2"
load_ff   = 10
