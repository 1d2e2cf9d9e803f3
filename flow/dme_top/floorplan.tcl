# ============================================================================
# floorplan.tcl : dme_top outline, partitions, SRAMs and pins
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

load_netlist $build/synth.v
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc insts_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# One tie cell per load, before any buffer goes
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}

# The clock generator's delay cell is a buffer to the netlist, so it is kept
# out of the buffer removal. ABC's buffers go, and repair_design buffers again
# once the cells are placed.
set_dont_touch [get_cells u_clkgen/*]
remove_buffers
unset_dont_touch [get_cells u_clkgen/*]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two partitions a side with a channel between them, and the centre column
# between the sides. Every edge is snapped to the placement grid.
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_w   [um [$site getWidth]]
set row_h    [um [$site getHeight]]
set ant      [$db findMaster dme_ant]
set ant_w    [um [$ant getWidth]]
set ant_h    [um [$ant getHeight]]

set column_west  [expr {ceil($ant_w / $site_w - 1e-6) * $site_w}]
# The east partitions start on an edge of the global router's cells, as the
# west ones end on one. In run T7 the east copies started 3.84 um into a
# cell, and global routing overflowed by 310 at their port stretches, none
# at the west ones.
set column_east  [expr {ceil(($column_west + $column_width) / $gcell - 1e-6) * $gcell}]
set edge_x       [expr {$column_west - $ant_w}]
set die_w        [expr {$column_east + $ant_w + $edge_x}]
set channel_low  [expr {ceil($ant_h / $row_h - 1e-6) * $row_h}]
set channel_high [expr {$channel_low + $channel_rows * $row_h}]
set edge_y       [expr {$channel_low - $ant_h}]

set die_h        [expr {$channel_high + $ant_h + $edge_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]

puts [format "outline: die %.2f x %.2f um, centre column %.2f to %.2f um, channels %.2f to %.2f um" \
    $die_w $die_h $column_west $column_east $channel_low $channel_high]

# Tracks on the cells' own grid: 0.48 um across, 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each copy is mirrored so that its port edge faces the centre column and its
# SRAM strip lies on the die's outer edge.
set found [lmap inst [insts_of dme_ant] {$inst getName}]
if {[lsort $found] ne [lsort [dict keys $partitions]]} {
    error "partitions in the netlist ($found) differ from the plan"
}
dict for {name place} $partitions {
    lassign $place orient side end
    set x [expr {$side eq "west" ? $edge_x : $column_east}]
    set y [expr {$end eq "south" ? $edge_y : $channel_high}]
    place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($partition_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Coefficient SRAMs
# ----------------------------------------------------------------------------
# Turned by 90 degrees and back to back in the middle of the column, hanging
# from the north edge with their pins facing the column's sides. Their lower
# ends must stand clear of the north partitions' port stretches, which end
# this far above the channel (R0 copy, south end of the east edge).
set port_top 0.0
foreach mterm [$ant getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        set port_top [expr {max($port_top, [um [[$mterm getBBox] yMax]])}]
    }
}
set coef_master [$db findMaster $coef_sram]
set coef_height [um [$coef_master getWidth]]
set coef_width  [um [$coef_master getHeight]]
set coef_srams  [insts_of $coef_sram]
set centre_x    [expr {round(($column_west + $column_east) / 2 / $site_w) * $site_w}]
set coef_gap    [expr {ceil($coef_spacing / 2 / $site_w) * $site_w}]
set coef_west   [expr {$centre_x - $coef_gap - $coef_width}]
set coef_east   [expr {$centre_x + $coef_gap + $coef_width}]
set coef_bottom [expr {$die_h - $macro_edge - $coef_height}]
foreach sram $coef_srams orient $coef_orient x [list $coef_west [expr {$centre_x + $coef_gap}]] {
    place_macro -macro_name [$sram getName] -orientation $orient -exact \
        -location [list $x $coef_bottom]
    $sram setPlacementStatus FIRM
}
set coef_clear [expr {$coef_bottom - $channel_high - $port_top}]
puts [format "coefficient SRAMs: %.2f to %.2f um across, %.2f um above the north port stretches" \
    $coef_west $coef_east $coef_clear]
if {$coef_clear < $coef_clearance} {
    error "coefficient SRAMs stand [format %.2f $coef_clear] um above the north ports, under $coef_clearance um"
}

# ----------------------------------------------------------------------------
# Output FIFO SRAMs
# ----------------------------------------------------------------------------
# Unturned and stacked at the column's south end, pins facing north. The
# channel between them holds the lower SRAM's pins and output flops.
set fifo_srams [insts_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set fifo_w [um [[[lindex $fifo_srams 0] getMaster] getWidth]]
set fifo_x [expr {$column_west + round(($column_width - $fifo_w) / 2 / $site_w) * $site_w}]
set y $macro_edge
foreach sram $fifo_srams {
    set height [um [[$sram getMaster] getHeight]]
    place_macro -macro_name [$sram getName] -orientation $fifo_orient -exact \
        -location [list $fifo_x $y]
    $sram setPlacementStatus FIRM
    set y [expr {$y + $height + $fifo_channel}]
}
set fifo_top [expr {$y - $fifo_channel}]

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
foreach sram [concat $coef_srams $fifo_srams] {
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBox_create $sram $halo $halo $halo $halo
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Past the port registers, the channels carry wires and their repeaters. The
# rows stay for the repeaters, and a blockage keeps logic out of them during
# global placement. Placement takes it away before repair.
set middle [list [list $port_reach $column_west] [list $column_east [expr {$die_w - $port_reach}]]]
foreach span $middle {
    lassign $span x0 x1
    create_blockage -region [list $x0 $channel_low $x1 $channel_high]
}

# The coefficient SRAMs close the column's north end to every wire across it,
# while the global placer reckons wire length straight through them. Below
# the AHB boxes, the column's north halves are therefore kept free of logic
# during global placement, so that no net has to go round the SRAMs. Placement
# takes these blockages away before repair, for repeaters.
foreach span [list [list $column_west [expr {$coef_west - $sram_halo}]] \
                   [list [expr {$coef_east + $sram_halo}] $column_east]] {
    lassign $span x0 x1
    create_blockage -region [list $x0 $coef_bottom $x1 [expr {$die_h - $ahb_depth}]]
}

# Rows along the north and south edges would put their supply rails on the
# die edge, under the pins there, and the grid's via stacks from TopMetal1
# down to those rails shorted ten pins. Those rows are left out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= 0 || [$box yMax] >= round($die_h * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# The SRAM mouths carry about 200 signal and tie pins each, so cells there
# are kept sparse to leave the router room.
set mouth_depth 20.0
create_blockage -max_density 50 -region [list [expr {$coef_west - $sram_halo - $mouth_depth}] $coef_bottom \
    [expr {$coef_west - $sram_halo}] $die_h]
create_blockage -max_density 50 -region [list [expr {$coef_east + $sram_halo}] $coef_bottom \
    [expr {$coef_east + $sram_halo + $mouth_depth}] $die_h]
set box [[lindex $fifo_srams end] getBBox]
create_blockage -max_density 50 -region [list [um [$box xMin]] [um [$box yMax]] \
    [um [$box xMax]] [expr {[um [$box yMax]] + $mouth_depth}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples enter at the west channel, the combined output leaves at the east
# channel, AHB, clocks and resets use the north edge between the coefficient
# SRAMs, and the test ports the south edge beside the FIFO SRAMs.
proc port_names {patterns} {
    return [lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]]
}

set west_ports  [port_names {in*}]
set east_ports  [port_names {out_*}]
set ahb_west    [port_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                             ahb_hprot* ahb_hready ahb_hwdata*}]
set ahb_east    [port_names {ahb_hrdata* ahb_hreadyout ahb_hresp rst_n hresetn}]
set south_ports [port_names {test_mode scan_en scan_in* scan_out*}]

# AHB ports stand on both sides of the coefficient SRAMs, each side clear of
# the column edge by the partitions' corner and of the SRAM by its mouth.
set north_reach [expr {$sram_halo + 10.0}]
set south_end   [expr {$fifo_x - $sram_halo}]
set_io_pin_constraint -pin_names $west_ports \
    -region left:[format %.2f $channel_low]-[format %.2f $channel_high]
set_io_pin_constraint -pin_names $east_ports \
    -region right:[format %.2f $channel_low]-[format %.2f $channel_high]
set_io_pin_constraint -pin_names $ahb_west \
    -region top:[format %.2f [expr {$column_west + $north_reach}]]-[format %.2f [expr {$coef_west - $north_reach}]]
set_io_pin_constraint -pin_names $ahb_east \
    -region top:[format %.2f [expr {$coef_east + $north_reach}]]-[format %.2f [expr {$column_east - $north_reach}]]
set_io_pin_constraint -pin_names $south_ports \
    -region bottom:[format %.2f $column_west]-[format %.2f $south_end]

# The clock ports enter just east of the coefficient SRAMs, and their wires
# pass beside them to the clock generator at the column's centre.
set clock_x [expr {ceil(($coef_east + $sram_halo + 2.0) / 0.48) * 0.48}]
place_pin -pin_name clk_smp -layer Metal4 -pin_size {0.30 1.00} -force_to_die_boundary \
    -location [list $clock_x $die_h]
place_pin -pin_name hclk    -layer Metal4 -pin_size {0.30 1.00} -force_to_die_boundary \
    -location [list [expr {$clock_x + 4.80}] $die_h]

place_pins -hor_layers $pin_layers_x -ver_layers $pin_layers_y \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap comes before the grid, since the kit's cells cannot be replaced
# once it exists. The top's own chains are stitched after global placement.
set swapped [scan_swap $scan_enable]
puts "scan: $swapped flops replaced by scan flops"

report_design_area
save_stage floorplan
