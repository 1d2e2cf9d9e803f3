# ============================================================================
# hold.tcl : dme_top hold repair, one corner and mode a session
# ============================================================================
# With the slow corner also loaded, the divided clocks get the slow latency
# up to their divider at the fast corner too (0.37 ns at the clk_s4 pins of
# the partitions), and repair would mend hold misses that sign-off, one
# corner at a time, does not see. So every pass loads one corner and one
# mode, as sign-off does. The SRAMs' input hold is largest at the slow
# corner, and the shift mode times the scan links at its own clock.
source flow/dme_top/settings.tcl
set corners [list $::env(FLOW_CORNER)]
set mode    $::env(FLOW_MODE)
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl

load_stage $::env(FLOW_FROM)
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_flow_constraints
} else {
    read_sdc constraints/dme_top_shift.sdc
    sta::set_recovery_removal_checks_enabled 1
    read_rc
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers
estimate_parasitics -placement

puts "hold pass: $mode mode, [lindex $corners 0] corner"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 0.08 -setup_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max

save_stage $::env(FLOW_TO)
