# ============================================================================
# place.tcl : dme_ant placement, scan stitching and repair
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/dme_ant/pins.tcl

load_stage grid
read_constraints
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Placement is not timing driven, which fails with scan flops on this kit.
global_placement -skip_io -density $place_density
place_ports
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
foreach chain [scan_stitch $scan_chains $scan_in_port $scan_out_port $clock_ports \
                   $lockup_cell $tie_high_cell] {
    lassign $chain index length lockups last
    puts "scan chain $index: $length flops, $lockups lockup latches, ends at $last"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
puts "port buffers moved into the port zone: [spread_port_buffers $buffer_reach]"
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# The detailed placer treats every placement blockage as full, whatever its
# density: it moved the cells that global placement had spread at 40% over
# the port zone out to the zone's rim, which came to 90 to 100% utilization
# there and held the detailed router at 3,400 markers (run A12). The partial
# blockages have done their work once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose]} {
    error "check_setup: the constraints leave objects unclocked or unconstrained"
}

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
report_congestion place
