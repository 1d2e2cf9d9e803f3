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
# where they are.
proc place_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pin_top [port_top]
    place_pins -hor_layers $::pin_layers -ver_layers Metal2 \
        -min_distance 1 -min_distance_in_tracks \
        -exclude top:* -exclude bottom:* -exclude left:* \
        -exclude right:[format %.2f $pin_top]-[format %.2f [expr {[$die yMax] / double($dbu)}]]
    return $pin_top
}
