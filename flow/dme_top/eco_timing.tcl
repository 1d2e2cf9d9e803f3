# ============================================================================
# eco_timing.tcl : dme_top setup and electrical repair on the routed database
# ============================================================================
# The routing stage repairs on the global-route and placement estimates. Run
# T9 routed with setup at -0.970 ns (clk_smp, u_combiner, where the capture
# leaf came 0.5 ns before the launch leaf) and -2.032 ns (hclk, an AHB net of
# 0.45 pF whose slew the reroute after repair left at 5.8 ns) on the routed
# estimate. This stage extracts the routed top at the slow corner, repairs
# slew, capacitance and setup there, and reroutes only the nets it touched,
# as the partition's timing ECO does. Hold is left to the per-corner passes
# of the tree stage: with the top's divided clocks, a session with several
# corners reads hold wrong (the slow corner's latency up to the divider).
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl

load_stage route
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers
source flow/dme_top/route_room.tcl

# The routed database is extracted in a session of its own (extract.tcl),
# since extraction rewrites the wires that the reroute below reads.
file mkdir $build/eco
set ::env(FLOW_EXTRACT_DB)   $build/route.odb
set ::env(FLOW_EXTRACT_SPEF) $build/eco/route.spef
exec openroad -no_init -exit -threads $threads flow/dme_top/extract.tcl \
    >& $build/eco/extract.log
read_corner_spefs $build/eco/route.spef $corners

proc report_state {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_state "extracted"
report_clock_pairs eco_extracted

if {[sta::worst_slack_cmd max] >= 0} {
    puts "eco: nothing to repair"
    save_stage route_eco
    exit
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -skip_last_gasp
report_state "repaired on the extracted wires"

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, moved or resized cell are rebuilt.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
