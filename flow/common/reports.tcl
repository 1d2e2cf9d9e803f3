# ============================================================================
# reports.tcl : stage reports for both levels
# ============================================================================

proc report_line {channel text} {
    puts $text
    puts $channel $text
}

# ----------------------------------------------------------------------------
# Area and cell counts
# ----------------------------------------------------------------------------
proc report_cells {channel} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set counts [dict create cells 0 registers 0 latches 0 buffers 0 macros 0]
    set cell_area  0.0
    set macro_area 0.0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[$master findMTerm CLK] ne "NULL"} {
            dict incr counts registers
        } elseif {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
            dict incr counts latches
        } elseif {[regexp {_(buf|inv|dlygate)} $name]} {
            dict incr counts buffers
        }
    }
    report_line $channel [format "%-22s %10s" cells     [dict get $counts cells]]
    report_line $channel [format "%-22s %10s" registers [dict get $counts registers]]
    report_line $channel [format "%-22s %10s" latches   [dict get $counts latches]]
    report_line $channel [format "%-22s %10s" buffers   [dict get $counts buffers]]
    report_line $channel [format "%-22s %10s" macros    [dict get $counts macros]]
    report_line $channel [format "%-22s %10.0f" "cell area (um2)"  $cell_area]
    report_line $channel [format "%-22s %10.0f" "macro area (um2)" $macro_area]
    report_line $channel [format "%-22s %10.0f" "core area (um2)"  $core_area]
    report_line $channel [format "%-22s %10.2f" "utilization (%)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Timing by clock pair
# ----------------------------------------------------------------------------
# Logic depth, and the cell and net delay shares of one path
proc path_summary {path_end} {
    set points [get_property $path_end points]
    set depth  0
    set cell   0.0
    set net    0.0
    set worst_cell ""
    set worst_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [expr {$cell + $delay}]
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {$delay > $worst_delay} {
                    set worst_delay $delay
                    set worst_cell $master
                }
                incr depth
            } else {
                set net [expr {$net + $delay}]
            }
        }
        set previous $arrival
    }
    return [format "depth %2d  cells %6.3f  nets %6.3f  slowest %s %.3f" \
        $depth $cell $net $worst_cell $worst_delay]
}

proc report_clock_pairs {channel corner} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    report_line $channel [format "%-10s %-10s %9s %10s %8s" from to "WNS (ns)" "TNS (ns)" failing]
    foreach from $clocks {
        foreach to $clocks {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay max -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {![llength $ends]} {
                continue
            }
            set wns 1e9
            set tns 0.0
            set failing 0
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                set wns [expr {min($wns, $slack)}]
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            report_line $channel [format "%-10s %-10s %9.3f %10.3f %8d" $from $to $wns $tns $failing]
        }
    }
}

proc report_worst_paths {channel corner count} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach from $clocks {
        foreach to $clocks {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1]
            set ends [lsort -command {apply {{a b} {
                expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
            foreach path_end [lrange $ends 0 $count-1] {
                report_line $channel [format "%s -> %s  slack %7.3f  %s" $from $to \
                    [get_property $path_end slack] [path_summary $path_end]]
                report_line $channel "    from [get_full_name [get_property $path_end startpoint]]"
                report_line $channel "    to   [get_full_name [get_property $path_end endpoint]]"
            }
        }
    }
}

proc report_hold {channel corner} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    report_line $channel [format "hold at %s: worst %.3f ns, total %.3f ns, %d endpoints" \
        $corner $worst $total [llength $ends]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc report_stage {stage} {
    set directory $::build/reports/$stage
    file mkdir $directory
    set channel [open $directory/summary.txt w]

    report_line $channel "== cells"
    report_cells $channel

    report_line $channel "== setup at the slow corner"
    report_clock_pairs $channel slow
    report_line $channel "== worst paths at the slow corner"
    report_worst_paths $channel slow 3
    report_line $channel "== hold estimate"
    report_hold $channel fast
    report_hold $channel slow
    close $channel

    sta::redirect_file_begin $directory/paths.txt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
    sta::redirect_file_end

    sta::redirect_file_begin $directory/checks.txt
    check_setup -verbose
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route of the placed cells, kept out of the saved database
proc report_congestion {stage} {
    set directory $::build/reports/$stage
    set_layers 1
    tee -file $directory/global_route.txt -quiet {
        global_route -allow_congestion -verbose -congestion_report_file $directory/congestion.rpt
    }
    set channel [open $directory/global_route.txt]
    set lines [split [read $channel] \n]
    close $channel
    set summary [open $directory/summary.txt a]
    report_line $summary "== global route"
    foreach line $lines {
        if {[regexp {^(Metal\d|Total)\s} $line]} {
            report_line $summary $line
        }
    }
    close $summary
}
