# ============================================================================
# place.tcl : dme_top placement, scan chains and placement reports
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/dme_top/reports.tcl

load_stage grid
read_constraints
set block [ord::get_db_block]

# Placement repairs setup in the functional mode alone. With scan_en free,
# the chains and the enable would be timed at the functional clocks, across
# hclk too, where sign-off times them in the shift mode at 40 ns. Their hold
# repair comes after the tree.
set_case_analysis 0 [get_ports $scan_enable]

# The functional sign-off times no scan link, but this timer still checks
# SCD, and the top's chains pass into and out of the hclk flops. Those links
# are cut here, in the flow alone.
set scan_data [get_pins */SCD]
set sample_clocks [get_clocks {clk_smp clk_s2 clk_s4}]
set_false_path -from $sample_clocks -through $scan_data -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $scan_data -to $sample_clocks

# ----------------------------------------------------------------------------
# Planned clock arrivals
# ----------------------------------------------------------------------------
# Clocks stay ideal until the tree is built. Every top register is taken at
# the planned mean arrival, and each partition clock pin earlier by the
# partition's own insertion, which is where the tree will put them.
set_clock_latency $planned_latency [get_clocks {clk_smp clk_s2 clk_s4}]
set_clock_latency [expr {$planned_latency - $ant_insertion}] \
    [get_pins {u_ant*/clk_smp u_ant*/clk_s2 u_ant*/clk_s4}]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# buffer_ports skips inputs under case analysis.
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode -buffer_name test_mode_buffer \
    -net_name test_mode_buffered

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The stitcher numbers its chains from 0, and the top's own chains are 8 and
# 9, so their ports are renamed for the call and back after it. The hclk
# flops come first, so that no chain ends in the hclk domain and scan_out
# keeps to clk_smp in the functional mode.
set index 0
foreach chain $top_chains {
    [$block findBTerm "$scan_in_port\[$chain\]"] rename "top_$scan_in_port\[$index\]"
    [$block findBTerm "$scan_out_port\[$chain\]"] rename "top_$scan_out_port\[$index\]"
    incr index
}
set chains [scan_stitch [llength $top_chains] top_$scan_in_port top_$scan_out_port \
    {hclk clk_smp} $lockup_cell $tie_high_cell]
set index 0
foreach chain $top_chains {
    [$block findBTerm "top_$scan_in_port\[$index\]"] rename "$scan_in_port\[$chain\]"
    [$block findBTerm "top_$scan_out_port\[$index\]"] rename "$scan_out_port\[$chain\]"
    incr index
}
foreach chain $chains {
    lassign $chain number length lockups last
    puts "scan chain [lindex $top_chains $number]: $length flops, $lockups lockup latches, ends on $last"
}

# ----------------------------------------------------------------------------
# Port registers and the clock generator
# ----------------------------------------------------------------------------
# The registers at most two gates behind a port, with the port's buffer, are
# moved into a box that ends at the port reach from their pins, and the clock
# generator into a box at the die centre. The global placer's regions do not
# serve here: the channel boxes are narrower than its bins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w        [expr {[$die xMax] / double($dbu)}]
set die_h        [expr {[$die yMax] / double($dbu)}]
set column_west  [expr {[[[$block findInst u_ant0] getBBox] xMax] / double($dbu)}]
set column_east  [expr {[[[$block findInst u_ant3] getBBox] xMin] / double($dbu)}]
set channel_low  [expr {[[[$block findInst u_ant3] getBBox] yMax] / double($dbu)}]
set channel_high [expr {[[[$block findInst u_ant2] getBBox] yMin] / double($dbu)}]
set coef_east    $column_west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $coef_sram} {
        set coef_east [expr {max($coef_east, [[$inst getBBox] xMax] / double($dbu) + $sram_halo)}]
    }
}

proc port_cells {ports} {
    set found {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || [$iterm isSpecial]} {
                        continue
                    }
                    if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
                        continue
                    }
                    lappend found $inst
                    if {[is_register $inst]} {
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set far [$other getNet]
                        if {$far ne "NULL" && ![$other isSpecial] && \
                            (($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]))} {
                            lappend next $far
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [lsort -unique $found]
}

proc move_into {name insts x0 y0 x1 y1} {
    set moved 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set nx [expr {min(max($x, round($x0 * $::dbu)), round($x1 * $::dbu) - $width)}]
        set ny [expr {min(max($y, round($y0 * $::dbu)), round($y1 * $::dbu) - $height)}]
        if {$nx != $x || $ny != $y} {
            $inst setLocation $nx $ny
            incr moved
        }
    }
    puts [format "%s: %d cells, %d moved into %.1f %.1f %.1f %.1f" $name [llength $insts] $moved $x0 $y0 $x1 $y1]
}

set names [lmap port [$block getBTerms] {$port getName}]
move_into sample_inputs [port_cells [lsearch -all -inline $names in*]] \
    0 $channel_low $port_reach $channel_high
move_into combined_output [port_cells [lsearch -all -inline $names out_*]] \
    [expr {$die_w - $port_reach}] $channel_low $die_w $channel_high
move_into ahb_port [port_cells [lsearch -all -inline $names ahb_*]] \
    $coef_east [expr {$die_h - $port_reach}] $column_east $die_h

set centre_x [expr {($column_west + $column_east) / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
set half     [expr {$clkgen_box / 2}]
set clkgen [lmap inst [$block getInsts] {
    expr {[string match u_clkgen/* [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}}]
move_into clock_generator $clkgen [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# repair_timing can string dozens of rebuffer cells on a side path and then
# fail on it. Those strings are taken out and the repair runs again without
# new buffers. An empty list would strip every buffer, hence the check.
set strings [get_cells -quiet rebuffer*]
puts "rebuffer cells removed: [llength $strings]"
if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -skip_buffering
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_utilization place
report_clock_pairs place
check_setup -verbose > $build/reports/place_check_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 20 -format end \
    > $build/reports/place_unconstrained.rpt

save_stage place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A short global route on the saved placement, for congestion only
set_layers 1
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $build/reports/place_congestion.rpt
report_congestion_regions place [dict create \
    centre_column   [list $column_west 0 $column_east $die_h] \
    west_channel    [list 0 $channel_low $column_west $channel_high] \
    east_channel    [list $column_east $channel_low $die_w $channel_high]]
