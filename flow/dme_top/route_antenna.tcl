# ============================================================================
# route_antenna.tcl : dme_top antenna rounds after the detailed route
# ============================================================================
# Reads route_detail.odb and writes route.odb. Each round places a diode
# beside each gate of the nets over the antenna ratio, with every other cell
# locked, and routes only those nets again, on their own guides and guides
# drawn to the diodes (eco_antenna_diodes in eco_common.tcl, as the timing
# ECO's antenna rounds). repair_antennas with an incremental global route was
# used here before: in run RC8 its first round (73 diodes on 43 nets) rerouted
# the nets of the congested cells around them, began at 3,429 markers and
# still stood at 83 after 14 iterations and 3 hours, with single iterations
# of 24 and 37 minutes at the east partitions' port stretch.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/dme_top/eco_common.tcl

load_stage route_detail
set_layers
source flow/dme_top/route_room.tcl

# The markers that the route stage leaves, read by the timing ECO's first
# reroute: the detailed route's, or the last antenna round's.
set last_report $build/reports/route/drc.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_round 1
while {1} {
    set report $build/reports/route/antennas_route$antenna_round.txt
    if {![check_antennas -report_file $report]} {
        puts "route antennas: none over the ratio before round $antenna_round"
        break
    }
    if {$antenna_round > 3} {
        # The timing ECO's antenna rounds take what is left.
        puts "route antennas: nets still over the ratio after 3 rounds"
        break
    }
    remove_fillers
    eco_antenna_diodes $report $antenna_round route
    filler_placement $fill_cells
    global_connect
    set last_report $build/reports/route/drc_antenna$antenna_round.rpt
    eco_detailed_route $last_report
    check_placement -verbose
    incr antenna_round
}
file copy -force $last_report $build/reports/route/drc_route.rpt
save_stage route
