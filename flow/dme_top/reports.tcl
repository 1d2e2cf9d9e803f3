# ============================================================================
# reports.tcl : dme_top stage reports by clock pair
# ============================================================================

set report_clocks {clk_smp clk_s2 clk_s4 hclk clk_smp_neighbour}

# Worst and total negative slack of every launching and capturing clock pair
# that has paths, with the worst path of each pair.
proc report_clock_pairs {stage} {
    set summary [open $::build/reports/${stage}_clock_pairs.rpt w]
    set paths   $::build/reports/${stage}_worst_paths.rpt
    close [open $paths w]
    puts $summary [format "%-18s %-18s %7s %10s %10s %9s" from to paths wns_ns tns_ns period_ns]

    foreach from $::report_clocks {
        foreach to $::report_clocks {
            if {$to eq "clk_smp_neighbour"} {
                continue
            }
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set worst 1e9
            set total 0.0
            foreach end $ends {
                set slack [$end slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_end $end
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            set period [get_property [get_clocks $to] period]
            puts $summary [format "%-18s %-18s %7d %10.3f %10.3f %9.3f" $from $to [llength $ends] \
                [expr {$worst * 1e9}] [expr {$total * 1e9}] $period]
            report_checks -from [get_clocks $from] -to [$worst_end pin] -path_delay max \
                -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $paths
        }
    }
    close $summary
    puts [exec cat $::build/reports/${stage}_clock_pairs.rpt]
}

# Standard-cell area of the top's own logic over the rows left to it
proc report_utilization {stage} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set rows 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set file [open $::build/reports/${stage}_utilization.rpt w]
    puts $file [format "cells %d\ncell_area_um2 %.0f\nrow_area_um2 %.0f\nutilization %.4f" \
        $cells $area $rows [expr {$area / $rows}]]
    close $file
    puts [exec cat $::build/reports/${stage}_utilization.rpt]
}

# Global-route overflow summed over the centre column and the two channels,
# from the router's congestion report
proc report_congestion_regions {stage regions} {
    set file $::build/reports/${stage}_congestion.rpt
    set overflow [dict create]
    dict for {name box} $regions {
        dict set overflow $name 0
    }
    if {[file exists $file]} {
        set text [exec cat $file]
        set pattern {overflow:(\d+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
        foreach {match count x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            dict for {name box} $regions {
                lassign $box lx ly ux uy
                if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                    dict incr overflow $name $count
                }
            }
        }
    }
    set summary [open $::build/reports/${stage}_congestion_regions.rpt w]
    dict for {name count} $overflow {
        puts $summary [format "%-16s overflow %d" $name $count]
    }
    close $summary
    puts [exec cat $::build/reports/${stage}_congestion_regions.rpt]
}

# Global-route overflow in square tiles over the die, north row first
proc report_congestion_map {stage tile} {
    set file $::build/reports/${stage}_congestion.rpt
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set columns [expr {int(ceil([$die xMax] / double($dbu) / $tile))}]
    set rows    [expr {int(ceil([$die yMax] / double($dbu) / $tile))}]
    set overflow [dict create]
    if {[file exists $file]} {
        set text [exec cat $file]
        set pattern {overflow:(\d+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
        foreach {match count x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
            set key [list [expr {int(($x0 + $x1) / 2 / $tile)}] [expr {int(($y0 + $y1) / 2 / $tile)}]]
            dict incr overflow $key $count
        }
    }
    set map [open $::build/reports/${stage}_congestion_map.rpt w]
    puts -nonewline $map [format "%7s" y/x]
    for {set column 0} {$column < $columns} {incr column} {
        puts -nonewline $map [format " %5d" [expr {int($column * $tile)}]]
    }
    puts $map ""
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        puts -nonewline $map [format "%7d" [expr {int($row * $tile)}]]
        for {set column 0} {$column < $columns} {incr column} {
            set count 0
            if {[dict exists $overflow [list $column $row]]} {
                set count [dict get $overflow [list $column $row]]
            }
            puts -nonewline $map [format " %5d" $count]
        }
        puts $map ""
    }
    close $map
}
