# ============================================================================
# dme_ant.toml : sign-off configuration of the antenna partition
# ============================================================================

include = "signoff/dme_ant.limits.toml"
design  = "designs/dme_ant.json"
patience = 4

# The three clock pins carry clk_smp and its two divided clocks from the top's
# generator, with aligned rising edges.
related_clocks = [["clk_smp", "clk_s2", "clk_s4"]]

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

# The partition is tested where it stands in the top's bench, which also
# holds the coefficient store's macros.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered at both ends, so the channel wire gets a
# whole cycle less the far register's clock-to-output and the near one's setup.
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.25, 2.1]
output_ns = [-0.3, 2.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [-0.625, 30.0]
output_pct = [-0.75, 30.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["corr_phase[24]", "corr_phase[25]", "corr_phase[26]", "corr_phase[27]",
          "corr_phase[28]", "corr_phase[29]", "corr_phase[30]", "corr_phase[31]"]
reason = "pcorr enters the 48-bit phase offset shifted left by 24, so its top 8 bits fall outside it"
