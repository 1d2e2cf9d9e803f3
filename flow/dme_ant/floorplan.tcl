# ============================================================================
# floorplan.tcl : dme_ant outline, SRAM strip, pins and rows
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/dme_ant/pins.tcl

load_netlist $build/synth/1_synth.v
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# One tie cell per load, before any buffer goes
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# ABC's buffers are dropped here, and repair_design buffers again once the
# cells are placed.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized for the cells as they will be after scan replacement, so
# that the starting utilization holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height  [expr {[[$db findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height $core_width $core_height]
puts [format "starting utilization: %.4f (cells %.0f um2, macros %.0f um2)" \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

# Tracks on the cells' own grid: 0.48 um across, 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_layers

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------
# The SRAMs lie side by side against the north edge of the core, the first by
# name at the west end and the last at the east end. Their pins are on their
# south edge, facing the logic.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set gap [expr {($core_width - [llength $srams] * [[[lindex $srams 0] getMaster] getWidth] / double($dbu)) \
               / max(1, [llength $srams] - 1)}]

set x $core_lx
foreach sram $srams {
    set width  [expr {[[$sram getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$sram getName] -orientation $sram_orient -exact \
        -location [list $x [expr {$core_uy - $height}]]
    $sram setPlacementStatus FIRM
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBox_create $sram $halo $halo $halo $halo
    set x [expr {$x + $width + $gap}]
}

set strip_bottom [expr {$core_uy - [[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# Rows clear of each SRAM by its halo, and none at all in the strip, where the
# gap between the SRAMs is too narrow to use.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > round(($strip_bottom - $sram_halo) * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# The SRAM mouths carry about 150 signal and tie pins each, so cells there are
# kept sparse to leave the router room.
foreach sram $srams {
    set box [$sram getBBox]
    set top [expr {$strip_bottom - $sram_halo}]
    create_blockage -max_density $mouth_density -region [list \
        [expr {[$box xMin] / double($dbu)}] [expr {$top - $mouth_depth}] \
        [expr {[$box xMax] / double($dbu)}] $top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All ports are on the south end of the east edge. The clock pins sit together
# at the middle of that stretch, so every copy is clocked from one point.
set pin_top [port_top]
set middle  [expr {round($pin_top / 2 / 0.42) * 0.42}]
set offset  [expr {-(([llength $clock_ports] - 1) / 2.0) * $clock_pitch}]
foreach port $clock_ports {
    place_pin -pin_name $port -layer $pin_layer -pin_size {1.0 0.2} \
        -location [list [expr {$die_width - 0.5}] [expr {$middle + $offset}]]
    set offset [expr {$offset + $clock_pitch}]
}
puts [format "port stretch: %.2f um of the east edge" $pin_top]

# About 400 nets fan out from the stretch and turn onto Metal2 and Metal4,
# one vertical track each, or about 96 um of both layers. The first
# escape_depth behind the stretch is kept free of cells for that, and cells
# further in are kept sparse.
set escape_x [expr {$die_width - $core_margin_x - $escape_depth}]
set zone_top [expr {$pin_top + $port_reach_y}]
if {$escape_depth > 0} {
    create_blockage -region [list $escape_x $core_margin_y [expr {$die_width - $core_margin_x}] $zone_top]
}
create_blockage -max_density $port_density -region [list \
    [expr {$die_width - $core_margin_x - $port_depth}] $core_margin_y $escape_x $zone_top]

place_ports

save_stage floorplan
