# ============================================================================
# eco_hold.tcl : dme_top hold repair on the routed database, one corner and
#                mode a session (timing ECO)
# ============================================================================
# As the tree stage's hold.tcl, but on the wires of the routed top: the
# SPEF that eco_timing.tcl extracted gives every net that the ECO has not
# touched; the nets on cells that it added or resized read that SPEF only in
# part (OpenSTA reports their pins as not connected, STA-1651) and the
# global-route estimate of the incremental route elsewhere. The margin of
# 0.05 ns covers that.
source flow/dme_top/settings.tcl
set corners [list $::env(FLOW_CORNER)]
set mode    $::env(FLOW_MODE)
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl
source flow/dme_top/eco_common.tcl

load_stage $::env(FLOW_FROM)
set ::clock_tree_built 1
# The SDC is read after the extracted wires (eco_timing.tcl says why).
read_corner_spefs $eco_dir/route.spef $corners
if {$mode eq "func"} {
    eco_read_constraints
} else {
    read_sdc constraints/dme_top_shift.sdc
    sta::set_recovery_removal_checks_enabled 1
    read_rc
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers
source flow/dme_top/route_room.tcl
set before [eco_read_before]

puts "eco round $eco_round hold pass: $mode mode, [lindex $corners 0] corner"
report_worst_slack -min
report_tns -min
report_worst_slack -max
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
eco_legalize $before
# Only the nets that the repair changed are routed (eco_timing.tcl).
global_route -end_incremental -allow_congestion
report_worst_slack -min
report_tns -min
report_worst_slack -max

save_stage $::env(FLOW_TO)
