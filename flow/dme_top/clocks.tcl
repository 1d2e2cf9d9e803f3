# ============================================================================
# clocks.tcl : dme_top feeds, trunks, padding and insertion
# ============================================================================
# Sourced after flow/dme_ant/clocks.tcl, whose placement helpers it uses.

set pad_tolerance 0.03

# The top's own trees are padded to land this much before the planned mean,
# because routing makes them later than the placement estimate by which they
# are padded, while a partition's tree lies inside its view. In run R1 the
# routed top trees read 0.12 ns (clk_s4) and 0.15 ns (clk_smp) later on the
# flat layout (clock-check) than at this stage, and the partitions 0.01 ns.
set top_route_allowance 0.13
set trunk_cell    sg13g2_buf_16
set repeater_gap  350.0
set far_reach     700.0

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
# Repeaters every repeater_gap along an L from start to end, first along
# the given axis. Returns the last net, which the caller loads.
proc build_chain {prefix input_net start end {first y}} {
    set block [ord::get_db_block]
    lassign $start start_x start_y
    lassign $end end_x end_y
    set along_x [expr {abs($end_x - $start_x)}]
    set along_y [expr {abs($end_y - $start_y)}]
    set length [expr {$along_x + $along_y}]
    set count [expr {max(1, int(ceil($length / $::repeater_gap)))}]
    set step_x [expr {$end_x > $start_x ? 1 : -1}]
    set step_y [expr {$end_y > $start_y ? 1 : -1}]
    set previous $input_net
    for {set step 0} {$step < $count} {incr step} {
        set distance [expr {$length * $step / $count}]
        if {$first eq "y"} {
            if {$distance <= $along_y} {
                set location [list $start_x [expr {$start_y + $step_y * $distance}]]
            } else {
                set location [list [expr {$start_x + $step_x * ($distance - $along_y)}] $end_y]
            }
        } else {
            if {$distance <= $along_x} {
                set location [list [expr {$start_x + $step_x * $distance}] $start_y]
            } else {
                set location [list $end_x [expr {$start_y + $step_y * ($distance - $along_x)}]]
            }
        }
        set net [odb::dbNet_create $block ${prefix}_net_$step]
        new_buffer $::trunk_cell ${prefix}_$step $previous $net $location
        set previous $net
    }
    return $previous
}

proc port_location {port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# A clock port on the north edge reaches the generator at the die centre
# through one chain, and every generator pin hangs from its last buffer.
proc feed_port {port} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $sinks {
        $iterm disconnect
    }
    lassign [port_location $port] x y
    set feed [build_chain feed_$port $net [list $x [expr {$y - 10.0}]] [centroid $sinks]]
    foreach iterm $sinks {
        $iterm connect $feed
    }
    return [llength $sinks]
}

# ----------------------------------------------------------------------------
# Divider outputs
# ----------------------------------------------------------------------------
# A divider flop's Q also feeds the clk_smp registers that read the phase,
# 125 fF in all, which cost 0.9 ns of clock-to-output and a slow edge into
# the root mux. Those loads move behind a buffer, so that Q drives the mux.
proc isolate_divider {flop mux} {
    set block [ord::get_db_block]
    set output [[sta::sta_to_db_inst [get_cells $flop]] findITerm Q]
    set net [$output getNet]
    set mux_pin [[sta::sta_to_db_inst [get_cells $mux]] findITerm A0]
    set side [odb::dbNet_create $block [$net getName]_phase]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $mux_pin} {
            $iterm disconnect
            $iterm connect $side
            incr moved
        }
    }
    new_buffer sg13g2_buf_2 [$net getName]_phase_buffer $net $side [location_of $output]
    return $moved
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# The far ends of the west and east channels lie 1.8 mm from the generator,
# and one tree over the whole die spread its arrivals over 1.4 ns. Each
# region gets a chain of its own to a tap at its centroid, and a tree below.
proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "root_driver: [$net getName] has no driver"
}

proc build_taps {root clock} {
    set block [ord::get_db_block]
    set start [location_of [root_driver $root]]
    set groups {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set x [lindex [location_of $iterm] 0]
        if {$x < [lindex $start 0] - $::far_reach} {
            dict lappend groups west $iterm
        } elseif {$x > [lindex $start 0] + $::far_reach} {
            dict lappend groups east $iterm
        } else {
            dict lappend groups centre $iterm
        }
    }
    set taps {}
    dict for {region sinks} $groups {
        foreach iterm $sinks {
            $iterm disconnect
        }
        set tap [build_chain tap_${clock}_$region $root $start [centroid $sinks] x]
        foreach iterm $sinks {
            $iterm connect $tap
        }
        lappend taps [list $region [$tap getName] [$block findInst tap_${clock}_${region}_0] \
            [lmap iterm $sinks {iterm_name $iterm}]]
    }
    return $taps
}

# ----------------------------------------------------------------------------
# SRAM read branches
# ----------------------------------------------------------------------------
# Clock pins of the SRAM and of the flops that take its read data
proc top_sram_sinks {sram} {
    set sinks {}
    set nets {}
    foreach iterm [$sram getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend sinks $iterm
        } elseif {[string match ?_DOUT* $name] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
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
    return [lsort -unique $sinks]
}

# Each SRAM and its read flops leave the generator's net before the tree is
# built, so that the tree builder neither balances them nor spreads them.
proc detach_top_srams {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "dme_ant"} {
            continue
        }
        set sinks [top_sram_sinks $inst]
        set root [[lindex $sinks 0] getNet]
        foreach iterm $sinks {
            $iterm disconnect
        }
        lappend branches [list [$inst getName] $root $sinks]
    }
    return $branches
}

# Items split in two across the longer side of their points' box, again and
# again, until no group has more than size members. Grouped by x alone, as
# before, one SRAM leaf spanned 346 x 733 um (1.7 mm of wire) on a trial
# route of the top.
proc bisect {items points size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lsort -real -index 0 [lmap item $items point $points {
        list [lindex $point $axis] $item $point}]]
    set half [expr {([llength $keyed] + 1) / 2}]
    set low  [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    return [concat \
        [bisect [lmap entry $low {lindex $entry 1}] [lmap entry $low {lindex $entry 2}] $size] \
        [bisect [lmap entry $high {lindex $entry 1}] [lmap entry $high {lindex $entry 2}] $size]]
}

proc cluster_sinks {sinks size} {
    return [bisect $sinks [lmap iterm $sinks {location_of $iterm}] $size]
}

# A chain from the generator to the sinks' centroid, then branch buffers and
# leaves of at most leaf_sinks each. With more than branch_leaves leaves, the
# leaves are split in two dimensions among several branch buffers, each
# halfway between the chain's end and its leaves' centroid: one
# sg13g2_buf_16 branch spanning 1,060 um read 0.236 ns of slew at the slow
# corner on the placement estimate.
set branch_leaves 4
proc build_top_sram_branch {index root sinks} {
    set block [ord::get_db_block]
    set start [location_of [lindex [lmap iterm [$root getITerms] \
        {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]
    set center [centroid $sinks]
    set feed [build_chain sram_trunk_$index $root $start $center x]

    set leaves [cluster_sinks $sinks $::leaf_sinks]
    set centres [lmap members $leaves {centroid $members}]
    set indices {}
    for {set leaf 0} {$leaf < [llength $leaves]} {incr leaf} {
        lappend indices $leaf
    }
    set groups [bisect $indices $centres $::branch_leaves]
    set group 0
    set branch 0
    foreach leaf_indices $groups {
        if {[llength $groups] == 1} {
            set branch_net [odb::dbNet_create $block sram_clock_$index]
            set branch_name sram_branch_$index
        } else {
            set branch_net [odb::dbNet_create $block sram_branch_${index}_net_$branch]
            set branch_name sram_branch_${index}_$branch
        }
        set points [lmap leaf $leaf_indices {lindex $centres $leaf}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        if {[llength $groups] > 1} {
            # halfway from the chain's end, which splits the feed's wire
            set x [expr {([lindex $center 0] + $x) / 2.0}]
            set y [expr {([lindex $center 1] + $y) / 2.0}]
        }
        new_buffer $::branch_cell $branch_name $feed $branch_net [list $x $y]
        foreach leaf $leaf_indices {
            set members [lindex $leaves $leaf]
            set leaf_net [odb::dbNet_create $block sram_clock_${index}_$group]
            new_buffer $::leaf_cell sram_leaf_${index}_$group $branch_net $leaf_net [lindex $centres $leaf]
            foreach iterm $members {
                $iterm connect $leaf_net
            }
            incr group
        }
        incr branch
    }
    return [$block findInst sram_trunk_${index}_0]
}

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------
# The partition clock pins leave the generator's nets before the tree.
proc detach_partition_pins {} {
    set trunks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "dme_ant"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name ni {clk_smp clk_s2 clk_s4}} {
                continue
            }
            set root [$iterm getNet]
            $iterm disconnect
            lappend trunks [list [$inst getName] $name $root $iterm]
        }
    }
    return $trunks
}

# The trunk leaves the generator westward or eastward first, then turns
# along the partition's edge to its pin.
proc build_trunk {partition clock root iterm} {
    set start [location_of [lindex [lmap driver [$root getITerms] \
        {expr {[$driver isOutputSignal] ? $driver : [continue]}}] 0]]
    set end [location_of $iterm]
    set side [expr {[lindex $end 0] < [lindex $start 0] ? 5.0 : -5.0}]
    set end [list [expr {[lindex $end 0] + $side}] [lindex $end 1]]
    set feed [build_chain trunk_${partition}_$clock $root $start $end x]
    $iterm connect $feed
    return [[ord::get_db_block] findInst trunk_${partition}_${clock}_0]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Nominal arrival (midway between early and late) of one clock at one pin,
# and the mean over several pins
proc vertex_arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        error "pin_arrival: $clock does not reach [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    return [vertex_arrival [sta::find_pin $pin_name] $clock $corner]
}

proc mean_arrival {pins clock corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [vertex_arrival $pin $clock $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Arrival at each of the top's own registers, the macros left out, as
# {clock {pin time}}. It is slow to read at this size, so it is read once a
# step and the means are taken from it.
proc latency_table {corner} {
    set table {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                dict set table $clock [iterm_name [sta::sta_to_db_pin $pin]] \
                    [sta::time_sta_ui [dict get $corners $corner]]
            }
        }
    }
    return $table
}

# {count min mean max} of one clock over the named pins, or over all
proc spread {table clock {names {}}} {
    set times {}
    if {[dict exists $table $clock]} {
        dict for {name time} [dict get $table $clock] {
            if {![llength $names] || $name in $names} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        return {0 0.0 0.0 0.0}
    }
    set sum [tcl::mathop::+ {*}$times]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc format_spread {values} {
    lassign $values count low mean high
    return [format "%d sinks, %.3f / %.3f / %.3f ns" $count $low $mean $high]
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Delay cells go in ahead of the given first buffer, the largest that does
# not pass the target each time. Legalization follows once for all pads.
proc take_out {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A pad job is {name probe clock target ?loads?}: delay cells go in ahead of
# the probe pin (the first buffer's input), or of the given load pin, until
# the clock's arrival there is within tolerance of the target. All jobs take
# one cell a round, the largest that does not pass the target, and share one
# timing update, because each update takes long at this size.
# Each round's cells are legalized before they are judged. A pad goes in at
# its load's place, among the generator's cells, and the legalizer moves it
# to free rows up to the column's edge: judged before legalization, every
# tree of run R1 landed 0.05 to 0.33 ns after its target once the pads were
# legalized (clk_smp centre: 4.549 ns at the probe's target, 4.877 after;
# partition clk_smp means 4.52 to 4.58, then 4.67 to 4.70).
# A pad cell by odb, ahead of the given input pins
proc insert_pad {loads cell name location} {
    set block [ord::get_db_block]
    set input [[lindex $loads 0] getNet]
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
    }
    set net [odb::dbNet_create $block ${name}_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [new_buffer $cell ${name}_$index $input $net $location]
}

proc pad_all {jobs} {
    set block [ord::get_db_block]
    set state {}
    foreach job $jobs {
        lassign $job name probe clock target loads
        if {$loads eq ""} {
            set loads $probe
        }
        dict set state $name [dict create loads [list [sta::sta_to_db_pin [get_pins $loads]]] \
            cell 0 count 0 trial {} gap 1e9]
    }
    for {set round 0} {$round < 60} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set active 0
        foreach job $jobs {
            lassign $job name probe clock target
            set job_state [dict get $state $name]
            set trial [dict get $job_state trial]
            set gap [expr {$target - [vertex_arrival [sta::find_pin $probe] $clock slow]}]

            # The last trial cell stays, or goes out for the next smaller one.
            if {$trial ne "" && $gap < -$::pad_tolerance} {
                take_out $trial
                dict incr job_state cell
                set gap [dict get $job_state gap]
            } elseif {$trial ne ""} {
                dict set job_state loads [list [$trial findITerm A]]
                dict incr job_state count
            }
            dict set job_state trial {}
            dict set job_state gap $gap

            if {$gap > $::pad_tolerance && [dict get $job_state cell] < [llength $::pad_cells]} {
                set loads [dict get $job_state loads]
                dict set job_state trial [insert_pad $loads \
                    [lindex $::pad_cells [dict get $job_state cell]] $name \
                    [location_of [lindex $loads 0]]]
                set active 1
            }
            dict set state $name $job_state
        }
        if {!$active} {
            break
        }
        detailed_placement
    }
    foreach job $jobs {
        lassign $job name probe clock target
        puts [format "%s: %d pad cells, %.3f ns against %.3f" $name \
            [dict get $state $name count] [expr {$target - [dict get $state $name gap]}] $target]
    }
}

# Input pins on a net, as the timer names them
proc net_loads {net} {
    return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off limits the slew at every clock pin to 150 ps, while Liberty allows
# far more. Each clock net whose estimated slew passes the target gets a
# larger driver, with room left for detours in routing.
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# The nets of every clock network, as the timer traces them (database nets). The nets that
# the flow builds itself carry no CLOCK signal type, so the type alone
# would leave out the SRAM branches, trunks and pads.
proc clock_nets {} {
    return [sta::find_all_clk_nets]
}

proc repair_clock_slew {target} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set resized 0
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach net [clock_nets] {
            if {[net_slew $net] <= $target} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set index [lsearch $::clock_sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $::clock_sizes] - 1} {
                continue
            }
            $inst swapMaster [$db findMaster [lindex $::clock_sizes [expr {$index + 1}]]]
            incr changed
        }
        if {!$changed} {
            break
        }
        incr resized $changed
        detailed_placement
        estimate_parasitics -placement
    }
    set left {}
    foreach net [clock_nets] {
        if {[set slew [net_slew $net]] > $target} {
            lappend left [format "%s %.3f" [$net getName] $slew]
        }
    }
    return [list $resized $left]
}
