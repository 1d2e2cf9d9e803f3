# ============================================================================
# clocks.tcl : dme_ant clock padding, SRAM branches and insertion
# ============================================================================

set pad_cells    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set branch_cell  sg13g2_buf_8
set leaf_cell    sg13g2_buf_4
set leaf_sinks   7
set repeater_gap 200.0

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc new_buffer {master name input output location} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
# SRAM read branches
# ----------------------------------------------------------------------------
# Clock pins of the SRAM and of the flops that take B_DOUT, through buffers
proc sram_branch_sinks {sram} {
    set sinks [list [$sram findITerm A_CLK] [$sram findITerm B_CLK]]
    set nets {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend nets [[$sram findITerm B_DOUT\[$bit\]] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
                lappend sinks $clock
            } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $sinks
}

# The sinks leave the clock net before the tree is built, so that the tree
# builder neither balances them nor spreads them over its leaves.
proc detach_sram_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set sinks [sram_branch_sinks $inst]
        set root [[[lindex $sinks 0] getNet] getName]
        foreach iterm $sinks {
            $iterm disconnect
        }
        lappend branches [list [$inst getName] $root $sinks]
    }
    return $branches
}

# Repeaters from the clock pin, west then north, to a root buffer at the
# sinks' centroid, and leaves of at most leaf_sinks each. No net takes the
# name of an instance, which SPEF readers would take for a pin.
proc build_sram_branch {index root_net sinks} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[lindex [[$block findBTerm $root_net] getBPins] 0] getBBox]
    set pin_x [expr {[$box xCenter] / double($dbu) - 20.0}]
    set pin_y [expr {[$box yCenter] / double($dbu)}]
    set center [centroid $sinks]
    lassign $center end_x end_y

    set horizontal [expr {abs($pin_x - $end_x)}]
    set length [expr {$horizontal + abs($pin_y - $end_y)}]
    set count [expr {max(1, int(ceil($length / $::repeater_gap)))}]
    set previous [$block findNet $root_net]
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= $horizontal} {
            set location [list [expr {$pin_x + ($end_x > $pin_x ? $along : -$along)}] $pin_y]
        } else {
            set rise [expr {$along - $horizontal}]
            set location [list $end_x [expr {$pin_y + ($end_y > $pin_y ? $rise : -$rise)}]]
        }
        set net [odb::dbNet_create $block sram_feed_${index}_$step]
        new_buffer $::branch_cell sram_trunk_${index}_$step $previous $net $location
        set previous $net
    }

    set branch_net [odb::dbNet_create $block sram_clock_$index]
    new_buffer $::branch_cell sram_branch_$index $previous $branch_net $center
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [location_of $a] 0] < [lindex [location_of $b] 0] ? -1 : 1}}}} $sinks]
    set groups [expr {int(ceil([llength $sorted] / double($::leaf_sinks)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set leaf_net [odb::dbNet_create $block sram_clock_${index}_$group]
        new_buffer $::leaf_cell sram_leaf_${index}_$group $branch_net $leaf_net [centroid $members]
        foreach iterm $members {
            $iterm connect $leaf_net
        }
    }
    return [list $pin_x $pin_y]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Nominal latency of every register and SRAM clock pin, midway between the
# early and late arrival as the port budgets count it, under odb names
proc clock_sinks {clock corner} {
    set sinks {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[dict exists $corners $corner]} {
            lappend sinks [list [iterm_name [sta::sta_to_db_pin $pin]] \
                [sta::time_sta_ui [dict get $corners $corner]]]
        }
    }
    return $sinks
}

proc insertion {clock corner {names {}}} {
    set times {}
    foreach sink [clock_sinks $clock $corner] {
        if {![llength $names] || [lindex $sink 0] in $names} {
            lappend times [lindex $sink 1]
        }
    }
    if {![llength $times]} {
        return {0 0.0 0.0 0.0}
    }
    set sum [tcl::mathop::+ {*}$times]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc report_insertion {channel corner} {
    report_line $channel [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks \
        "min (ns)" "mean (ns)" "max (ns)" "spread"]
    foreach clock $::clock_ports {
        lassign [insertion $clock $corner] count low mean high
        report_line $channel [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9.3f" \
            $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
}

proc report_sram_branches {channel corner} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst sram_branch_$index] ne "NULL"} {
        set names {}
        foreach iterm [[$block findNet sram_clock_$index] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] eq "sram_branch_$index"} {
                continue
            }
            foreach sink [[[$inst findITerm X] getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend names [iterm_name $sink]
                }
            }
        }
        set times {}
        set sram_times {}
        foreach sink [clock_sinks clk_smp $corner] {
            lassign $sink name time
            if {$name in $names} {
                lappend times $time
                if {[string match *u_sram/?_CLK $name]} {
                    lappend sram_times $time
                }
            }
        }
        report_line $channel [format "sram branch %d: %d sinks, %.3f to %.3f ns, SRAM clock pins %s" \
            $index [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [lmap time $sram_times {format %.3f $time}]]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The reset port reaches about 2,900 flops in all three clock domains. Stock
# fanout repair left seven levels of sg13g2_buf_1 on 100 to 170 fF, which
# missed recovery at the slow corner, so the tree is planned like a clock
# tree: eight branches a level by recursive bisection, each buffer at the
# centroid of what it drives.
set reset_fanout 8
set reset_cells  {leaf sg13g2_buf_4 branch sg13g2_buf_8 trunk sg13g2_buf_16}

proc reset_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

proc bisect {iterms ways} {
    if {$ways <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [location_of $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [location_of $iterm] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $iterms {
        list $iterm [lindex [location_of $iterm] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
    set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    return [concat [bisect $low [expr {$ways / 2}]] [bisect $high [expr {$ways / 2}]]]
}

proc grow_reset {net loads name} {
    set count [llength $loads]
    if {$count <= $::reset_fanout} {
        foreach iterm $loads {
            $iterm connect $net
        }
        return 0
    }
    set ways 2
    while {$ways < $::reset_fanout && $ways * $::reset_fanout < $count} {
        set ways [expr {$ways * 2}]
    }
    set block [ord::get_db_block]
    set added 0
    set index 0
    foreach group [bisect $loads $ways] {
        set kind [expr {[llength $group] <= $::reset_fanout ? "leaf" :
                        [llength $group] <= $::reset_fanout * $::reset_fanout ? "branch" : "trunk"}]
        set child [odb::dbNet_create $block reset_net_${name}_$index]
        new_buffer [dict get $::reset_cells $kind] reset_tree_${name}_$index $net $child \
            [centroid $group]
        incr added
        incr added [grow_reset $child $group ${name}_$index]
        incr index
    }
    return $added
}

proc build_reset_tree {port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [[$block findBTerm $port] getNet]
    lassign [reset_loads $net] loads buffers
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $loads {
        $iterm disconnect
    }

    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root_location [list [expr {[$box xCenter] / double($dbu) - 15.0}] \
                            [expr {[$box yCenter] / double($dbu)}]]
    set root_net [odb::dbNet_create $block reset_net_root]
    new_buffer [dict get $::reset_cells trunk] reset_tree_root $net $root_net $root_location
    set added [expr {1 + [grow_reset $root_net $loads r]}]
    return [list [llength $loads] [llength $buffers] $added]
}
