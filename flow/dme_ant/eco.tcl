# ============================================================================
# eco.tcl : dme_ant reroute around the last routing markers
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl

load_stage route
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_layers 1

# ----------------------------------------------------------------------------
# Markers of the last detailed route
# ----------------------------------------------------------------------------
set report $build/reports/route/drc.rpt
if {![file exists $report]} {
    error "eco: no routing report $report"
}
set channel [open $report]
set markers {}
set nets {}
while {[gets $channel line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list $x0 $y0 $x1 $y1]
    }
}
close $channel
set nets [lsort -unique $nets]
puts "eco: [llength $markers] markers on [llength $nets] nets"

if {[llength $markers]} {
    # Cells within reach of a marker get a site of room on each side and are
    # legalized again, so that the router finds tracks where it had none.
    set reach 6.0
    set crowded {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $markers {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] >= ($x0 - $reach) * $dbu && [$box xMin] <= ($x1 + $reach) * $dbu &&
                [$box yMax] >= ($y0 - $reach) * $dbu && [$box yMin] <= ($y1 + $reach) * $dbu} {
                lappend crowded $inst
                break
            }
        }
    }
    puts "eco: [llength $crowded] cells near the markers"

    global_route -start_incremental
    remove_fillers
    set names [lmap inst $crowded {$inst getName}]
    set_placement_padding -instances $names -left 1 -right 1
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set_placement_padding -instances $names -left 0 -right 0

    # Wires of the marker nets and of every net on a moved cell are rebuilt.
    set touched [lmap name $nets {$block findNet $name}]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] &&
            [dict get $before [$inst getName]] ne [$inst getLocation]} {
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
    detailed_route -output_drc $build/reports/route/drc_eco.rpt -verbose 1
}

save_stage route_eco
