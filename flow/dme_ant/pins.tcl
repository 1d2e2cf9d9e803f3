# ============================================================================
# pins.tcl : dme_ant port placement on the east edge
# ============================================================================

# Top of the port stretch, counted from the die's south edge
proc port_top {} {
    set block [ord::get_db_block]
    set die_h [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
    return [expr {$die_h - $::coef_length - $::coef_clearance}]
}

# Signal ports take the south end of the east edge, on Metal3 and Metal5 at
# one track apart. The clock pins are placed once, in the floorplan, and stay
# where they are. place_pins filled every Metal3 track first and then every
# Metal5 track of the stretch's upper half, and 565 of the 703 markers after
# four detailed-route iterations lay where both layers had a pin on every
# track (run A18). Every pin_gap_every-th track is therefore left free on
# both layers, so that a wire beside it can drop a via.
proc place_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pin_top [port_top]
    set gaps {}
    for {set track $::pin_gap_every} {$track * $::pin_pitch < $pin_top} {incr track $::pin_gap_every} {
        set y [expr {$track * $::pin_pitch}]
        lappend gaps -exclude right:[format %.3f [expr {$y - 0.1}]]-[format %.3f [expr {$y + 0.1}]]
    }
    place_pins -hor_layers $::pin_layers -ver_layers Metal2 \
        -min_distance 1 -min_distance_in_tracks \
        -exclude top:* -exclude bottom:* -exclude left:* {*}$gaps \
        -exclude right:[format %.2f $pin_top]-[format %.2f [expr {[$die yMax] / double($dbu)}]]
    return $pin_top
}

# buffer_ports puts each port's buffer on its pin, so that the 401 buffers
# filled the 24 um next to the stretch to 84% of its area after legalizing,
# where every port wire has to leave the edge (A15 placement trial). Each
# buffer is moved from its pin towards the cells on its other side, by half
# the distance and at most reach um, so that the buffers spread over the port
# zone, at 40, 60, 80 and 100% of reach in turn. Returns the number of
# buffers moved.
proc spread_port_buffers {reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set buffer [[lindex $iterms 0] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            continue
        }
        # Centre of the cells on the buffer's other net
        set xs {}
        set ys {}
        foreach iterm [$buffer getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
                continue
            }
            foreach far [$other getITerms] {
                if {[$far getInst] eq $buffer} {
                    continue
                }
                set box [[$far getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        set dx [expr {$cx - $px}]
        set dy [expr {$cy - $py}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < 1.0} {
            continue
        }
        # Four depths in turn, so that the buffers do not line up at one
        # distance from the edge.
        set depth [expr {$reach * (0.4 + 0.2 * ($moved % 4))}]
        set step [expr {min($distance / 2.0, $depth * $dbu)}]
        set x [expr {round($px + $dx / $distance * $step)}]
        set y [expr {round($py + $dy / $distance * $step)}]
        set master [$buffer getMaster]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
