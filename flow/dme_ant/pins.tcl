# ============================================================================
# pins.tcl : dme_ant port placement on the east edge
# ============================================================================

# Signal ports take the south end of the east edge, port_span high. The
# clock pins are placed once, in the floorplan, and stay where they are.
proc place_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pin_top [expr {$::core_margin_y + $::port_span}]
    place_pins -hor_layers $::pin_layers -ver_layers Metal2 \
        -min_distance 2 -min_distance_in_tracks \
        -exclude top:* -exclude bottom:* -exclude left:* \
        -exclude right:[format %.2f $pin_top]-[format %.2f [expr {[$die yMax] / double($dbu)}]]
    return $pin_top
}
