# ============================================================================
# pdn.tcl : dme_ant power grid
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl
source flow/dme_ant/pins.tcl

load_stage scan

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
# The supply pins are the TopMetal1 straps, which the top reaches from
# TopMetal2 by vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

# The logic is fed from TopMetal1 through via stacks at every rail. Metal5
# straps here would cut off the rails beside them, since the stacks keep their
# Metal5 spacing to a strap, so Metal5 is used over the SRAMs only.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 30.00 -offset  7.50

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which Metal5
# straps cross and join to TopMetal1.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo 0] -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Every strap puts a via stack at each rail of its net, whose pads block
# about one Metal3 and one Metal5 track in nine. Behind the port stretch,
# where the port wires fill those tracks, the wires on blocked tracks had to
# jog within the first 10 um, and of the 1,107 markers left after six
# detailed-route iterations 650 lay between the strap at 10 um from the edge
# and the pins, and 166 at the next VDD strap (run A16). A TopMetal1
# obstruction keeps pdngen's straps out of that band during pdngen; the rails
# there are fed along Metal1 from the straps beyond it, 80 to 100 um away.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set gap [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $supply_layer] \
    [expr {[$die xMax] - round($supply_gap_depth * $dbu)}] [$die yMin] \
    [$die xMax] [expr {round(([port_top] + $supply_gap_reach) * $dbu)}]]

pdngen

odb::dbObstruction_destroy $gap

save_stage grid
