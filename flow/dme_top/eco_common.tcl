# ============================================================================
# eco_common.tcl : dme_top timing ECO, what changed since the routed database
# ============================================================================
# The ECO runs in rounds (FLOW_ECO_ROUND, 1 to 3): each starts from the
# routed database of the round before (round 1 from route.odb), extracts it,
# repairs and reroutes, and writes ecoN_route.odb; its files go to
# build/dme_top/ecoN. The first session of a round (eco_timing.tcl) writes
# every cell of the routed database, with its location, master and the net
# on each pin, to ecoN/before.txt. The later sessions compare with it: only new,
# moved, resized and reconnected cells are legalized, and only their nets
# and those of removed cells are rerouted.

set eco_round  [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set eco_dir    $build/eco$eco_round
set eco_source [expr {$eco_round == 1 ? "route" : "eco[expr {$eco_round - 1}]_route"}]

# A cell is kept with its location, its master and the net on each pin
# The ECO times the scan links into and out of the hclk flops as sign-off's
# functional SDC does (a 10 ns maximum delay, no hold check), where the
# earlier stages cut them (read_flow_constraints in constraints.tcl, written
# before the SDC bounded them). On E1h sign-off failed one such link,
# scan_in[8] into u_rstgen/u_sync_ahb/stage1 SCD at -0.117 ns after two
# rounds, which the ECO's timer, with the links cut, never reported.
proc eco_read_constraints {} {
    read_constraints
    set_case_analysis 0 [get_ports $::scan_enable]
}

proc eco_cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

proc eco_write_before {} {
    set channel [open $::eco_dir/before.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] {*}[eco_cell_state $inst]]
    }
    close $channel
}

proc eco_read_before {} {
    set before [dict create]
    set channel [open $::eco_dir/before.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name location master pins
        dict set before $name [list $location $master $pins]
    }
    close $channel
    return $before
}

proc eco_unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [eco_cell_state $inst]}]
}

# Legalizes new, moved and resized cells; the rest are locked meanwhile.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lrange [dict get $before $name] 0 1] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Signal and clock nets on new, moved or resized cells, the nets on the pins
# that were reconnected, and the nets that a removed cell was on
proc eco_touched_nets {before} {
    set block [ord::get_db_block]
    set touched {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {[eco_unchanged $before $inst]} {
            continue
        }
        set state [eco_cell_state $inst]
        if {[dict exists $before $name] &&
            [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]} {
            # same place and master: only the pins whose net changed
            set old_pins [lindex [dict get $before $name] 2]
            set new_pins [lindex $state 2]
            foreach {pin net_name} [concat $old_pins $new_pins] {
                if {[dict exists $old_pins $pin] && [dict exists $new_pins $pin] &&
                    [dict get $old_pins $pin] eq [dict get $new_pins $pin]} {
                    continue
                }
                set net [$block findNet $net_name]
                if {$net ne "NULL"} {
                    lappend touched $net
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched $net
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $present $name]} {
            continue
        }
        foreach {pin net_name} [lindex $state 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                lappend touched $net
            }
        }
    }
    return [lsort -unique $touched]
}

# ----------------------------------------------------------------------------
# Electrical repair on the extracted wires
# ----------------------------------------------------------------------------
# repair_design leaves some nets over their limits on the extracted wires of
# the routed top (run R1: a sg13g2_buf_8 driving 0.40 pF across the
# coefficient SRAM to u_coef_ram0 A_ADDR[1], 1.16 ns of slew against the
# SRAM's 0.595 ns; a sg13g2_a21oi_2 driving 0.42 pF into the AHB write-data
# register, 2.7 ns; "makeBufferedNet failed" in its log). This pass reads
# the timer's violators and buffers each net by hand: a driver over its
# capacitance or slew limit gets a buffer beside it that takes every load;
# a load still over its slew limit gets a buffer beside it, outside the
# macro when the load is a macro pin.

# Violating pins of one kind ("max slew" or "max capacitance"), by name
proc eco_violators {kind} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set section ""
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line in {"max slew" "max capacitance" "max fanout"}} {
            set section $line
            continue
        }
        if {$section eq $kind && [string match "*(VIOLATED)" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

# The database pin of a timer pin name; NULL for a port
proc eco_iterm {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return NULL
    }
    return [sta::sta_to_db_pin $pin]
}

# A point beside the load pin: outside the macro's edge nearest the pin
proc eco_beside {iterm} {
    lassign [location_of $iterm] x y
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [list $x $y]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set gaps [dict create \
        west  [expr {$x - [$box xMin] / double($dbu)}] \
        east  [expr {[$box xMax] / double($dbu) - $x}] \
        south [expr {$y - [$box yMin] / double($dbu)}] \
        north [expr {[$box yMax] / double($dbu) - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    switch $side {
        west  { return [list [expr {[$box xMin] / double($dbu) - 6.0}] $y] }
        east  { return [list [expr {[$box xMax] / double($dbu) + 2.0}] $y] }
        south { return [list $x [expr {[$box yMin] / double($dbu) - 6.0}]] }
        north { return [list $x [expr {[$box yMax] / double($dbu) + 2.0}]] }
    }
}

# The next drive strength of a buffer or inverter (sg13g2_buf_1 to
# sg13g2_buf_2 and so on). Other cells are not resized: a resized cell has
# every net on it rerouted, and a register's clock leaf, reset and scan nets
# with it (run E1b, where 39 resized registers slowed the reroute).
proc eco_larger_master {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
            return ${family}_$next
        }
    }
    return ""
}

proc eco_repair_electrical {round} {
    set block [ord::get_db_block]
    set clock_nets [lmap net [sta::find_all_clk_nets] {$net getName}]
    set drivers {}
    set loads {}
    foreach name [concat [eco_violators "max capacitance"] [eco_violators "max slew"]] {
        set iterm [eco_iterm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "eco electrical: $name is no cell pin, left as it is"
            continue
        }
        set net [$iterm getNet]
        if {[$net getName] in $clock_nets} {
            puts "eco electrical: $name is on a clock net, left to the clock passes"
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict set drivers [$net getName] [list $iterm $name]
        } else {
            dict lappend loads [$net getName] $iterm
        }
    }
    set count 0
    # a driver over its fanout limit: the half of its loads farther from it
    # goes to a sg13g2_buf_8 at their centroid
    foreach name [eco_violators "max fanout"] {
        set driver [eco_iterm $name]
        if {$driver eq "NULL" || [$driver getNet] eq "NULL" || ![$driver isOutputSignal] ||
            [[$driver getNet] getName] in $clock_nets} {
            puts "eco electrical: fanout of $name left as it is"
            continue
        }
        set net [$driver getNet]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [cluster_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] first second
        lassign [location_of $driver] x y
        lassign [centroid $first] x1 y1
        lassign [centroid $second] x2 y2
        set far [expr {abs($x1 - $x) + abs($y1 - $y) > abs($x2 - $x) + abs($y2 - $y) ? $first : $second}]
        set bname eco${round}_fanout_$count
        set output [odb::dbNet_create $block ${bname}_net]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        new_buffer sg13g2_buf_8 $bname $net $output [centroid $far]
        puts "eco electrical: $name fanout [llength $sinks], [llength $far] loads moved to $bname"
        incr count
        dict unset drivers [$net getName]
        dict unset loads [$net getName]
    }
    # a driver over its limit: the next size of a buffer or inverter, else
    # a sg13g2_buf_8 beside it that takes every load
    dict for {net_name entry} $drivers {
        lassign $entry driver pin_name
        set net [$block findNet $net_name]
        set inst [$driver getInst]
        set larger [eco_larger_master [[$inst getMaster] getName]]
        if {$larger ne ""} {
            puts "eco electrical: $pin_name [[$inst getMaster] getName] -> $larger"
            replace_cell [get_cells -of_objects [get_pins $pin_name]] $larger
            incr count
            dict unset loads $net_name
            continue
        }
        set moved [lmap iterm [$net getITerms] \
            {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set name eco${round}_drive_$count
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        new_buffer sg13g2_buf_8 $name $net $output [location_of $driver]
        puts "eco electrical: [iterm_name $driver] drives [llength $moved] loads through $name"
        incr count
        dict unset loads $net_name
    }
    # a load over its slew limit: a sg13g2_buf_4 beside it
    dict for {net_name iterms} $loads {
        set net [$block findNet $net_name]
        foreach iterm [lsort -unique $iterms] {
            set name eco${round}_load_$count
            set output [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $output
            new_buffer sg13g2_buf_4 $name $net $output [eco_beside $iterm]
            # The long wire now ends on a small gate instead of the macro
            # pin: a diode beside the buffer keeps its antenna ratio (run E1a
            # took an antenna round of the reroute for such nets).
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${name}_diode]
            $diode setLocation {*}[[$block findInst $name] getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            puts "eco electrical: [iterm_name $iterm] on $net_name through $name"
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Detailed route of the reroute and antenna sessions
# ----------------------------------------------------------------------------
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

# The detailed route, to the router's last iteration, then once more on the
# same wires if markers are left. Nets on markers are not ripped up: in run
# B1's first round the detailed route stood at 6 markers after 30 iterations
# (still falling), the reroute of the 10 nets on them began at 487 markers
# and ended at 8, and the next one, of 14 nets, began at 639 and stood at
# 151 (runs/top_eco_e1.rst, section 8). The markers lay in one 7 um spot at
# the end of the east partitions' port stretch, where the long nets that
# were ripped up all pass.
proc eco_detailed_route {report} {
    for {set pass 0} {$pass < 2} {incr pass} {
        detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
        set markers [eco_marker_count $report]
        if {$markers == 0} {
            break
        }
        puts "eco: $markers markers left, detailed route again on the same wires"
    }
}

# Markers in a detailed route's report
proc eco_marker_count {report} {
    if {![file exists $report]} {
        error "eco: no detailed route report $report"
    }
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# The global-routing cell that holds a point, as {xmin ymin xmax ymax}
proc eco_gcell_box {x y} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set die   [$block getDieArea]
    set box {}
    foreach {lines coordinate high} [list [$grid getGridX] $x [$die xMax] [$grid getGridY] $y [$die yMax]] {
        set low [lindex $lines 0]
        set top $high
        foreach line $lines {
            if {$line <= $coordinate} {
                set low $line
            } else {
                set top $line
                break
            }
        }
        lappend box $low $top
    }
    lassign $box x_low x_high y_low y_high
    return [list $x_low $y_low $x_high $y_high]
}

proc eco_guide {net layer via_layer box {term 0}} {
    set tech [[ord::get_db] getTech]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect {*}$box] 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

# Guides that take a net from its gate to a diode placed beside it: Metal1
# and Metal2 in the diode's global-routing cell and Metal3 across to the
# gate's cell, unless a Metal1 guide of the net already holds the diode's pin.
# The antenna round gives its diodes guides in this way rather than by an
# incremental global route: on E1h's database that route, ended after 16
# diodes on 6 nets, also rerouted every net in its congested cells (the
# configuration and coefficient nets at the partitions' port stretches) and
# removed the wires of 61 more nets, so that the detailed route began at
# 2,863 markers, against 155 for the same six nets rerouted on their old
# guides (runs/top_eco_e1.rst, section 6).
proc eco_diode_guides {net diode gate} {
    lassign [[$diode findITerm A] getAvgXY] found x y
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    set diode_box [eco_gcell_box $x $y]
    lassign [$gate getAvgXY] found gate_x gate_y
    set gate_box [eco_gcell_box $gate_x $gate_y]
    eco_guide $net Metal1 Metal2 $diode_box 1
    eco_guide $net Metal2 Metal3 $diode_box
    eco_guide $net Metal2 Metal3 $gate_box
    eco_guide $net Metal3 Metal3 [list \
        [expr {min([lindex $diode_box 0], [lindex $gate_box 0])}] \
        [expr {min([lindex $diode_box 1], [lindex $gate_box 1])}] \
        [expr {max([lindex $diode_box 2], [lindex $gate_box 2])}] \
        [expr {max([lindex $diode_box 3], [lindex $gate_box 3])}]]
    return 1
}

# Antennas: a diode beside each gate of a violating net, placed with every
# other cell locked, and only that net rerouted. repair_antennas, which
# legalizes its diodes among unlocked cells, took the reroute of run E1a
# from 0 markers back to 865 for 10 nets and 19 diodes. The diodes' names
# begin with the prefix and the round.
proc eco_antenna_diodes {report round {prefix eco}} {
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
    set placed {}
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
            set diode [odb::dbInst_create $block $master ${prefix}${round}_antenna_$count]
            $diode setLocation {*}[$gate getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            set gate_iterm [$gate findITerm [string range $name [expr {[string last / $name] + 1}] end]]
            if {$gate_iterm eq "NULL"} {
                error "antenna report names pin $name, which its cell lacks"
            }
            lappend placed [list $net $diode $gate_iterm]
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
    set guided 0
    foreach item $placed {
        incr guided [eco_diode_guides {*}$item]
    }
    puts "eco antennas: $count diodes on [dict size $pins] nets, $guided given guides of their own"
}

