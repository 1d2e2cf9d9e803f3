# ============================================================================
# eco_route.tcl : dme_top reroute of what the timing ECO changed
# ============================================================================
# The wires of every signal and clock net on a new, moved, resized or
# reconnected cell, and of every net that a removed cell was on, are
# destroyed; the rest of the routed top keeps its wires. The repairs ran in
# sessions of their own (eco_timing.tcl, eco_hold.tcl), and an incremental
# global route started in this session routed none of the nets that those
# sessions created: in run R1 it printed "Routed nets: 0", 103 of the 341
# touched nets had no guide, and the detailed route, clean of markers, left
# them in pieces (sign-off: 103 open nets). The whole top is therefore
# routed globally again, which gives every net a guide (0 of 341 without
# one in a trial on R1's database, 113 s); the detailed route keeps the
# wires that stand and routes the rest.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/dme_top/eco_common.tcl

load_stage $::env(FLOW_FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layers
source flow/dme_top/route_room.tcl
set before [eco_read_before]

set touched [eco_touched_nets $before]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets rerouted"
global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $build/reports/route/congestion_eco.rpt
set unguided [lmap net $touched {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
if {[llength $unguided]} {
    error "eco: [llength $unguided] rerouted nets have no global route: [lrange $unguided 0 9]"
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/route/drc_timing_eco.rpt -verbose 1

set antenna_rounds 0
while {[check_antennas -report_file $build/reports/route/antennas_eco.txt] && $antenna_rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/route/drc_timing_eco.rpt -verbose 1
    incr antenna_rounds
}

save_stage route_eco
