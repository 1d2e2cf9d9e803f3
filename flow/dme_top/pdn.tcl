# ============================================================================
# pdn.tcl : dme_top power grid
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal2 straps run the full width of the die and are the block's supply
# pins. Each strap is wider than 5 um, so neighbours keep 15 um apart (TM2.bR
# asks for 5 um where they run side by side for over 50 um). TopMetal1 straps
# feed the rails of the top's own rows.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer Metal1    -width  0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width  4.00 -pitch 60.00 -spacing 26.00 -offset 15.00
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 50.00 -spacing 15.00 -offset 20.00 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's supply pins are its own TopMetal1 straps. The top reaches
# them from TopMetal2 by vias alone and draws no shape of its own over them.
define_pdn_grid -macro -name partition -cells dme_ant -voltage_domains CORE \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]

add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. On the FIFO
# SRAMs these run north to south, and Metal5 straps cross them.
define_pdn_grid -macro -name fifo_sram -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] \
    -grid_over_boundary

add_pdn_stripe -grid fifo_sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00

add_pdn_connect -grid fifo_sram -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_sram -layers {Metal5 TopMetal1}

# The turned coefficient SRAMs have their Metal4 supply bars running west to
# east, 2.81 um wide at 5.62 um. A pair of TopMetal1 straps at each end joins
# them through stacked vias. Via arrays as wide as the bars put a Metal5 pad
# of 2.81 x 4 um on every bar, which closed three fifths of the Metal5 tracks
# across both SRAMs: global routing of the T6 placement left 127 overflows
# (105 over the SRAMs) with them and 35 (21) without. One cut a layer leaves
# a pad of about 0.6 um, and about 140 stacks a net and SRAM still feed it.
define_pdn_grid -macro -name coef_sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] \
    -grid_over_boundary

add_pdn_stripe -grid coef_sram -layer TopMetal1 -width 4.00 -spacing 2.00 -pitch 106.00 -offset 1.00

add_pdn_connect -grid coef_sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
add_pdn_connect -grid coef_sram -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# No straps in front of the partitions' port stretches
# ----------------------------------------------------------------------------
# Each TopMetal1 strap puts a via stack at every rail of its net, and the
# pads block about one Metal3 and one Metal5 track in nine. The partition
# keeps its own straps out from behind its stretch (run A16), and the top
# keeps its straps out of the same rows in front of it, supply_gap_depth into
# the column; the rails there are fed along Metal1 from the straps beyond.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dme_ant"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set box   [$inst getBBox]
    set reach [expr {round($supply_gap_reach * $dbu)}]
    set depth [expr {round($supply_gap_depth * $dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    if {[tcl::mathfunc::min {*}$xs] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$xs]} {
        set x0 [expr {[$box xMin] - $depth}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $depth}]
    }
    lappend gaps [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        $x0 $y0 $x1 $y1]
    puts [format "supply gap in front of %s: %.2f %.2f %.2f %.2f um" [$inst getName] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

pdngen

foreach gap $gaps {
    odb::dbObstruction_destroy $gap
}

save_stage grid
