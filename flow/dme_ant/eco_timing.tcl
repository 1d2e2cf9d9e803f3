# ============================================================================
# eco_timing.tcl : dme_ant timing repair on the routed, extracted database
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl
source flow/common/spef.tcl

read_db $build/pre/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# As sign-off's functional mode, scan_en is held at 0. Free, it would be
# timed into every scan enable pin against the functional clocks.
set_case_analysis 0 [get_ports $scan_enable]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers 1
read_corner_spefs $build/pre/6_final.spef $corners

proc report_state {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_group asynchronous -path_delay max -format end -group_path_count 3
}
report_state "extracted"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A database that meets setup and recovery, and hold with 0.05 ns to spare,
# is kept as it is, because any change costs a detailed route. Shift mode
# read hold up to 0.03 ns worse than the functional mode (run A6), and the
# margins below cover it.
set hold_floor 0.05e-9
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= $hold_floor} {
    puts "eco: nothing to repair"
    save_stage timing_eco
    exit
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 0.1

# Only new and resized cells move in legalization. Moving the rest as well
# put every net near a new cell into the reroute, which did not converge
# behind the port stretch (run A6).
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
global_route -end_incremental
detailed_route -output_drc $build/reports/route/drc_timing_eco.rpt -verbose 1

# Rerouted long nets can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/route/antennas_eco.txt] && $antenna_rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/route/drc_timing_eco.rpt -verbose 1
    incr antenna_rounds
}

save_stage timing_eco
