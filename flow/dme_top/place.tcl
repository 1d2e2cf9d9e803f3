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
# the planned mean arrival, and each partition clock pin earlier by the mean
# insertion that the partition's view records, which is where the tree will
# put them.
source $ant_views/dme_ant_slow_insertion.tcl
set_clock_latency $planned_latency [get_clocks {clk_smp clk_s2 clk_s4}]
foreach clock {clk_smp clk_s2 clk_s4} {
    set_clock_latency [expr {$planned_latency - [dict get $ant_tree_insertion slow $clock]}] \
        [get_pins u_ant*/$clock]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# buffer_ports skips inputs under case analysis.
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode -buffer_name test_mode_buffer \
    -net_name test_mode_buffered

# A reset bypass mux (mux2_2 at most) cannot drive the first level of its
# reset tree, so each gets a buf_16 at its output. The sample reset release
# to the far partitions needs it. The timing-driven placer removes buffers
# that it did not insert itself, so these are kept by dont_touch.
set reset_buffers {}
foreach inst [$block getInsts] {
    if {![string match {u_rstgen/*} [string map {\\ {}} [$inst getName]]] || ![is_register $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [is_register $cell]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reset_buffers [insert_buffer -buffer_cell sg13g2_buf_16 \
                        -net [[$output getNet] getName] -buffer_name reset_buffer -net_name reset_buffered]
                }
            }
        }
    }
}

# The buffers come after the grid, so their supply pins are tied here, ahead
# of dont_touch, which global_connect respects.
global_connect
foreach buffer $reset_buffers {
    set_dont_touch $buffer
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven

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
set coef_west    $column_east
set coef_east    $column_west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $coef_sram} {
        set box [$inst getBBox]
        set coef_west [expr {min($coef_west, [$box xMin] / double($dbu) - $sram_halo)}]
        set coef_east [expr {max($coef_east, [$box xMax] / double($dbu) + $sram_halo)}]
    }
}

proc port_cells {ports {levels 4}} {
    set found {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        for {set depth 0} {$depth < $levels && [llength $front]} {incr depth} {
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

set group_cells {}
proc move_into {name insts x0 y0 x1 y1} {
    lappend ::group_cells {*}$insts
    set lx [expr {round($x0 * $::dbu)}]
    set ly [expr {round($y0 * $::dbu)}]
    set ux [expr {round($x1 * $::dbu)}]
    set uy [expr {round($y1 * $::dbu)}]

    # Cells from outside are spread along the box's long side in their own
    # order, so that they do not pile up on its near edge.
    set outside {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} {
            lappend outside [list $inst $x $y]
        }
    }
    set across [expr {($ux - $lx) >= ($uy - $ly)}]
    set outside [lsort -integer -index [expr {$across ? 1 : 2}] $outside]
    set count [llength $outside]
    set index 0
    foreach entry $outside {
        lassign $entry inst x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {$across} {
            set x [expr {$lx + round(($index + 0.5) * ($ux - $lx) / $count)}]
        } else {
            set y [expr {$ly + round(($index + 0.5) * ($uy - $ly) / $count)}]
        }
        set nx [expr {min(max($x, $lx), $ux - $width)}]
        set ny [expr {min(max($y, $ly), $uy - $height)}]
        $inst setLocation $nx $ny
        incr index
    }
    puts [format "%s: %d cells, %d moved into %.1f %.1f %.1f %.1f" $name [llength $insts] $count $x0 $y0 $x1 $y1]
}

# The top's registers on one partition's own ports, with the gates between.
# Registers that drive every partition (configuration, coefficients and
# corrections) are left to the placer, which keeps them central.
proc partition_cells {name} {
    set found {}
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm isSpecial] || [regexp {^(clk_|rst_n|scan_|ant_id)} $pin]} {
            continue
        }
        set output [$iterm isOutputSignal]
        if {!$output && [llength [lsearch -all -inline \
                [lmap other [$net getITerms] {[[$other getInst] getMaster] isBlock}] 1]] > 1} {
            continue
        }
        set front [list $net]
        for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[[$cell getMaster] isBlock] || [$other isSpecial] || \
                        ($output && ![$other isInputSignal]) || (!$output && ![$other isOutputSignal])} {
                        continue
                    }
                    lappend found $cell
                    if {[is_register $cell]} {
                        continue
                    }
                    foreach far [$cell getITerms] {
                        if {[$far getNet] ne "NULL" && ![$far isSpecial] && \
                            (($output && [$far isOutputSignal]) || (!$output && [$far isInputSignal]))} {
                            lappend next [$far getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [lsort -unique $found]
}

# AHB cells go next to their own pins, inside the box, so that no register
# ends more than the port reach from its pin along the wide north boxes.
proc move_to_pins {name ports levels x0 y0 x1 y1} {
    set lx [expr {round($x0 * $::dbu)}]
    set ly [expr {round($y0 * $::dbu)}]
    set ux [expr {round($x1 * $::dbu)}]
    set uy [expr {round($y1 * $::dbu)}]
    set seen {}
    set moved 0
    foreach port $ports {
        set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
        set index 0
        foreach inst [port_cells [list $port] $levels] {
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            lappend ::group_cells $inst
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {min(max([$box xMin], $lx), $ux - $width)}]
            set y [expr {min(max([$box yMin] - 4000 * $index, $ly), $uy - $height)}]
            $inst setLocation $x $y
            incr index
            incr moved
        }
    }
    puts [format "%s: %d cells moved next to their pins in %.1f %.1f %.1f %.1f" $name $moved $x0 $y0 $x1 $y1]
}

set names [lmap port [$block getBTerms] {$port getName}]
move_into sample_inputs [port_cells [lsearch -all -inline $names in*] 6] \
    0 $channel_low $port_reach $channel_high

# The whole out_ready cone down to the 66 output and skid registers goes to
# the east pins with the output registers. Split from its registers, the
# enable gates drove 0.8 ns of wire back into the column.
set output_cells [lsort -unique [concat [port_cells out_ready 8] \
    [port_cells [lsearch -all -inline $names out_*]]]]
move_into combined_output $output_cells \
    [expr {$die_w - $port_reach}] $channel_low $die_w $channel_high
# The AHB registers stand on both sides of the coefficient SRAMs, each side
# with the ports along its stretch of the north edge.
set ahb_west {}
set ahb_east {}
foreach name [lsearch -all -inline $names ahb_*] {
    set box [lindex [[$block findBTerm $name] getBPins] 0]
    if {[[$box getBBox] xMin] / double($dbu) < $coef_west} {
        lappend ahb_west $name
    } else {
        lappend ahb_east $name
    }
}
move_to_pins ahb_west $ahb_west 3 $column_west [expr {$die_h - $ahb_depth}] $coef_west $die_h
move_to_pins ahb_east $ahb_east 3 $coef_east [expr {$die_h - $ahb_depth}] $column_east $die_h

# Registers that an AHB port reaches only through more than three gates,
# buffers and hold cells included, were left to the placer, which put some
# of the west ports' registers in the east box, up to 433 um from their pins
# (run T10a). Every first register of an AHB port that is not in a box yet
# goes to the middle of its ports' pins, on the side of that middle, just
# below the north edge.
proc first_registers {port} {
    set found {}
    set seen {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_register $inst]} {
                lappend found $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}
set reached [dict create]
foreach port [concat $ahb_west $ahb_east] {
    if {[[$block findBTerm $port] getIoType] ne "INPUT"} {
        continue
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    foreach inst [first_registers $port] {
        dict lappend reached $inst [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set in_box [dict create]
foreach inst $group_cells {
    dict set in_box $inst 1
}
set stacked [dict create]
set far_moved 0
dict for {inst xs} $reached {
    if {[dict exists $in_box $inst]} {
        continue
    }
    set xs [lsort -integer $xs]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {$x / double($dbu) < ($coef_west + $coef_east) / 2} {
        set x [expr {min(max($x, round($column_west * $dbu)), round($coef_west * $dbu) - $width)}]
    } else {
        set x [expr {min(max($x, round($coef_east * $dbu)), round($column_east * $dbu) - $width)}]
    }
    set slot [expr {$x / 20000}]
    set level [expr {[dict exists $stacked $slot] ? [dict get $stacked $slot] : 0}]
    dict set stacked $slot [expr {$level + 1}]
    set y [expr {round(($die_h - $ahb_depth / 4) * $dbu) - 4000 * $level}]
    $inst setLocation $x [expr {max($y, round(($die_h - $ahb_depth) * $dbu))}]
    lappend group_cells $inst
    incr far_moved
}
puts "AHB registers moved to the middle of their ports' pins: $far_moved"

# Each partition's own port registers stand in front of its port stretch.
foreach name {u_ant0 u_ant1 u_ant2 u_ant3} {
    set inst [$block findInst $name]
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
            lappend ports [$iterm getBBox]
        }
    }
    set low  [expr {[tcl::mathfunc::min {*}[lmap box $ports {$box yMin}]] / double($dbu)}]
    set high [expr {[tcl::mathfunc::max {*}[lmap box $ports {$box yMax}]] / double($dbu)}]
    if {[[$inst getBBox] xMax] / double($dbu) <= $column_west} {
        move_into $name [partition_cells $name] $column_west $low [expr {$column_west + $group_depth}] $high
    } else {
        move_into $name [partition_cells $name] [expr {$column_east - $group_depth}] $low $column_east $high
    }
}

set centre_x [expr {($column_west + $column_east) / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
set half     [expr {$clkgen_box / 2}]
set clkgen [lmap inst [$block getInsts] {
    expr {[string match {u_clkgen/*} [string map {\\ {}} [$inst getName]]] || \
          [string match {u_rstgen/*} [string map {\\ {}} [$inst getName]]] || \
          [string match {reset_buffer*} [$inst getName]] ? $inst : [continue]}}]

# The reset bypass muxes are plain gates behind the synchronizers. Left to
# the placer they follow rst_n to the north edge, 600 um from the partitions
# that they reset.
foreach inst $clkgen {
    if {![string match {u_rstgen/*} [string map {\\ {}} [$inst getName]]] || ![is_register $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && ![is_register $cell]} {
                lappend clkgen $cell
            }
        }
    }
}
set clkgen [lsort -unique $clkgen]
move_into clock_generator $clkgen [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]

# The moved cells are held while the rest is placed again around them, so
# that the logic behind each group follows it.
foreach inst $group_cells {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -density $place_density -timing_driven
foreach inst $group_cells {
    $inst setPlacementStatus PLACED
}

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
# Port buffers of the top's chains
# ----------------------------------------------------------------------------
# The chains are stitched after buffer_ports, so their ports meet the first
# and last flops directly until they get a buffer here.
proc buffer_port {port} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $port]
    set outer  [$bterm getNet]
    set inner  [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_buffered"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
        "[string map {[ _ ] {}} $port]_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 10000}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
foreach chain $top_chains {
    buffer_port "$scan_in_port\[$chain\]"
    buffer_port "$scan_out_port\[$chain\]"
}
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The channel middles and the column's north halves are opened for
# repeaters now that the logic is placed.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# The tie cells of the SRAMs' unused test inputs (about 170 a coefficient
# SRAM) had been kept out of the column's north halves with the logic, and
# stood in the east channel, so that their wires ran round the SRAMs to pins
# up to 1 mm away (run T7). Each goes next to its pin, outside the SRAM's halo.
set tie_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set out [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$out eq ""} {
        continue
    }
    set loads [lmap iterm [[$out getNet] getITerms] {
        expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    if {![llength $loads] || [lsearch -exact [lmap l $loads {[[$l getInst] getMaster] isBlock}] 0] >= 0} {
        continue
    }
    set load  [lindex $loads 0]
    set macro [[$load getInst] getBBox]
    lassign [$load getAvgXY] found x y
    set gap [expr {round(($sram_halo + 1.0) * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set side [lindex [lsort -real -index 0 [list \
        [list [expr {$x - [$macro xMin]}] west] [list [expr {[$macro xMax] - $x}] east] \
        [list [expr {$y - [$macro yMin]}] south] [list [expr {[$macro yMax] - $y}] north]]] 0 1]
    switch $side {
        west  { set x [expr {[$macro xMin] - $gap - $width}] }
        east  { set x [expr {[$macro xMax] + $gap}] }
        south { set y [expr {[$macro yMin] - $gap - $height}] }
        north { set y [expr {[$macro yMax] + $gap}] }
    }
    $inst setLocation $x $y
    incr tie_moved
}
puts "SRAM tie cells moved next to their pins: $tie_moved"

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
report_congestion_map place 200.0
