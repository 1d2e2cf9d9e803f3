# ============================================================================
# eco_route.tcl : dme_top reroute of what the timing ECO changed
# ============================================================================
# The wires of every signal and clock net on a new, moved or resized cell
# are rebuilt; the rest of the routed top stays as it is. The repairs ran in
# sessions of their own (eco_timing.tcl, eco_hold.tcl), and each ended its
# incremental global route, so that every net it made or changed carries its
# guides in the database: an incremental global route in a new session
# routes only what changes in that session (run R1, where this session tried
# to reroute the earlier sessions' nets, left 103 nets open). FLOW_TO names
# the database written.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/dme_top/eco_common.tcl

load_stage $::env(FLOW_FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
eco_read_constraints
set_propagated_clock [all_clocks]
set_layers
source flow/dme_top/route_room.tcl
set before [eco_read_before]

# Touched nets, and the nets on markers that the route before left
set previous [expr {$eco_round == 1 ? "drc_route.rpt" : "drc_timing_eco[expr {$eco_round - 1}].rpt"}]
set touched [lsort -unique [concat [eco_touched_nets $before] \
    [eco_marker_nets $build/reports/route/$previous]]]
set guideless {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
        lappend guideless [$net getName]
    }
}
if {[llength $guideless] > 0} {
    error "eco: [llength $guideless] touched nets have no guides: [lrange $guideless 0 9]"
}
puts "eco: [llength $touched] nets rerouted"


set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

eco_detailed_route $build/reports/route/drc_timing_eco${eco_round}.rpt

# Antennas are repaired in sessions of their own (eco_antenna.tcl), so that
# a long antenna round can be taken up from this database
# (runs/top_eco_e1.rst, section 5).
check_placement -verbose
save_stage $::env(FLOW_TO)
