# ============================================================================
# dme_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/dme_top.limits.toml"
design  = "design.json"
patience = 6
related_clocks = [["clk_smp", "clk_s2", "clk_s4"]]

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
# Neighbour clock
# ----------------------------------------------------------------------------
# The virtual clock of the neighbours' clk_smp trees (constraints/dme_top_func.sdc)
# is clk_smp seen from the far side of a port, so it takes clk_smp's limits.
[[timing.clock]]
name = "clk_smp_neighbour"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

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

# ----------------------------------------------------------------------------
# Structures that are meant
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
          "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes word transfers only and ignores the byte address, burst and protection; NONSEQ and SEQ are alike (interface section 4.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The register port crosses between hclk and clk_s4 by a toggle handshake
# (specification section 7). Everything else among clk_smp, clk_s2 and
# clk_s4 is synchronous (related_clocks).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_ahb.ack_toggle"]
reason = "request and acknowledge toggles of the register-port handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ahb_alive", "u_ahb.sample_ready_flag"]
reason = "each side's reset state, synchronized into the other side, where it clears the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_wdata", "u_ahb.hold_word", "u_ahb.hold_write"]
reason = "request held on the hclk side until the clk_s4 side has taken the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.rdata_hold", "u_ahb.error_hold"]
reason = "answer held on the clk_s4 side until the hclk side has taken the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rstgen.u_sync_smp.stage1", "u_rstgen.u_sync_smp.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer on clk_smp"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_rstgen.u_sync_ahb.stage1", "u_rstgen.u_sync_ahb.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer on hclk"

