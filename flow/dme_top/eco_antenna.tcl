# ============================================================================
# eco_antenna.tcl : dme_top antenna round after the timing ECO's reroute
# ============================================================================
# One round a session: the nets over the antenna ratio get a diode beside
# each gate, placed with every other cell locked, and only those nets are
# routed again, on their own guides and guides drawn to the diodes, with no
# global route (eco_diode_guides). A routed database without violations is
# written unchanged.
# FLOW_FROM and FLOW_TO name the databases read and written.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/dme_top/eco_common.tcl

load_stage $::env(FLOW_FROM)
set_layers
source flow/dme_top/route_room.tcl

set report $build/reports/route/antennas_$::env(FLOW_TO).txt
if {[check_antennas -report_file $report]} {
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    remove_fillers
    eco_antenna_diodes $report [string map {eco {}} $::env(FLOW_TO)]
    filler_placement $fill_cells
    global_connect
    eco_detailed_route $build/reports/route/drc_$::env(FLOW_TO).rpt
    check_placement -verbose
} else {
    puts "eco antennas: none over the ratio"
}
save_stage $::env(FLOW_TO)
