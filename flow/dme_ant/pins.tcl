# ============================================================================
# pins.tcl : dme_ant port placement on the east edge
# ============================================================================

# Signal ports take the east edge below the SRAM strip and its mouths. The
# clock pins are placed once, in the floorplan, and stay where they are.
proc place_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set strip_bottom [[$inst getBBox] yMin]
        }
    }
    set pin_top [expr {$strip_bottom / double($dbu) - $::sram_halo - $::mouth_depth}]
    place_pins -hor_layers $::pin_layer -ver_layers Metal2 \
        -min_distance 3 -min_distance_in_tracks \
        -exclude top:* -exclude bottom:* -exclude left:* \
        -exclude right:[format %.2f $pin_top]-[format %.2f [expr {[$die yMax] / double($dbu)}]]
    return $pin_top
}
