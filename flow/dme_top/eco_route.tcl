# ============================================================================
# eco_route.tcl : dme_top reroute of what the timing ECO changed
# ============================================================================
# The wires of every signal and clock net on a new, moved or resized cell
# are rebuilt; the rest of the routed top stays as it is. The repairs ran in
# sessions of their own (eco_timing.tcl, eco_hold.tcl), so the incremental
# global route here learns the nets from their connections: each touched net
# has its wire destroyed and one pin taken off and put back, which marks it
# for the incremental route.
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

global_route -start_incremental
set touched [eco_touched_nets $before]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "eco: [llength $touched] nets rerouted"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_iterations 100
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
