# ============================================================================
# eco_route.tcl : dme_top reroute of what the timing ECO changed
# ============================================================================
# The wires of every signal and clock net on a new, moved or resized cell
# are rebuilt; the rest of the routed top stays as it is. The repairs ran in
# sessions of their own (eco_timing.tcl, eco_hold.tcl), and each ended its
# incremental global route, so that every net it made or changed carries its
# guides in the database: an incremental global route in a new session
# routes only what changes in that session (run R1, where this session tried
# to reroute the earlier sessions' nets, left 103 nets open).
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

# Nets on the markers that a detailed route leaves
proc eco_marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    foreach name [regexp -all -inline {net:\S+} [read $channel]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    close $channel
    return [lsort -unique $nets]
}

# Touched nets, and the nets on markers that the route before left
set previous [expr {$eco_round == 1 ? "drc.rpt" : "drc_timing_eco[expr {$eco_round - 1}].rpt"}]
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

# The detailed route, then at most two reroutes of the nets on markers left
# after 30 iterations: run E1b kept one Metal5 short at the east partitions'
# port stretch from its 27th iteration on.
proc eco_detailed_route {report} {
    for {set pass 0} {$pass < 3} {incr pass} {
        detailed_route -output_drc $report -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
        set nets [eco_marker_nets $report]
        if {![llength $nets] || $pass == 2} {
            break
        }
        puts "eco: [llength $nets] nets on markers rerouted: [lmap net [lrange $nets 0 9] {$net getName}]"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

eco_detailed_route $build/reports/route/drc_timing_eco${eco_round}.rpt
# The rerouted database before any antenna round, so that a stopped round
# can be taken up again
save_stage eco${eco_round}_route_dr

# Antennas: a diode beside each gate of a violating net, placed with every
# other cell locked, and only that net rerouted. repair_antennas, which
# legalizes its diodes among unlocked cells, took the reroute of run E1a
# from 0 markers back to 865 for 10 nets and 19 diodes.
proc eco_antenna_diodes {report round} {
    set block [ord::get_db_block]
    set channel [open $report]
    set pins {}
    set net_name ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {$net_name ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            dict lappend pins $net_name $pin
        }
    }
    close $channel
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    dict for {net_name names} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "antenna report names net $net_name, which the database lacks"
        }
        foreach name [lsort -unique $names] {
            set gate [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
            if {$gate eq "NULL"} {
                error "antenna report names pin $name, whose cell the database lacks"
            }
            set diode [odb::dbInst_create $block $master eco${round}_antenna_$count]
            $diode setLocation {*}[$gate getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco antennas: $count diodes on [dict size $pins] nets"
}

set antenna_rounds 0
while {[check_antennas -report_file $build/reports/route/antennas_eco${eco_round}.txt] && $antenna_rounds < 3} {
    # The fillers are taken out and put back outside the incremental global
    # route, so that it sees only the diodes' nets change.
    remove_fillers
    global_route -start_incremental
    eco_antenna_diodes $build/reports/route/antennas_eco${eco_round}.txt ${eco_round}_$antenna_rounds
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    eco_detailed_route $build/reports/route/drc_timing_eco${eco_round}.rpt
    incr antenna_rounds
}
check_placement -verbose

save_stage eco${eco_round}_route
