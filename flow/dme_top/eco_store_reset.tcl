# ============================================================================
# eco_store_reset.tcl : the coefficient store reset's netlist change on a
#                       routed top (first session of ECO round 5)
# ============================================================================
# For a top routed from the RTL in which dme_rstgen's store reset read the
# sample synchronizer's first stage (store_stage1 <= u_sync_smp/stage1,
# store_stage2 <= store_stage1). This session makes the netlist of
# rtl/dme_rstgen.v as it is now: store_stage1 takes u_sync_smp/stage2, and
# store_stage2 takes store_stage1 | u_sync_smp/stage2 through a new
# sg13g2_or2_1 beside it. The scan connections stay as they are. The session
# writes the cells as they were to eco5/before.txt, legalizes the new cell
# with every other cell locked, and ends an incremental global route, so that
# eco_route.tcl reroutes only the nets on the changed pins. It stops on a
# database whose store reset is not in that earlier form. A top laid out from
# the present RTL has the change from synthesis and needs none of this
# (make top-store-eco, flow/dme_top/top.mk).
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/dme_top/eco_common.tcl

if {$eco_round != 5} {
    error "eco store reset: FLOW_ECO_ROUND is $eco_round, not 5"
}
load_stage $eco_source
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_layers
source flow/dme_top/route_room.tcl

# An instance by its name as the netlist writes it (u_rstgen/store_stage1...);
# the database keeps the hierarchy's slashes escaped.
proc eco_store_inst {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco store reset: [llength $found] instances named $name"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco store reset: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

set sync1  [eco_store_inst {u_rstgen/u_sync_smp/stage1$_DFF_PN0_}]
set sync2  [eco_store_inst {u_rstgen/u_sync_smp/stage2$_DFF_PN0_}]
set store1 [eco_store_inst {u_rstgen/store_stage1$_DFF_P_}]
set store2 [eco_store_inst {u_rstgen/store_stage2$_DFF_P_}]

set first_net  [eco_pin_net $sync1 Q]
set sync_net   [eco_pin_net $sync2 Q]
set store1_net [eco_pin_net $store1 Q]
if {[eco_pin_net $store1 D] ne $first_net || [eco_pin_net $store2 D] ne $store1_net} {
    error "eco store reset: store_stage1/D is on [[eco_pin_net $store1 D] getName] and\
        store_stage2/D on [[eco_pin_net $store2 D] getName], not on\
        [$first_net getName] and [$store1_net getName] as before the change"
}

file mkdir $eco_dir
eco_write_before
set before [eco_read_before]

remove_fillers
global_route -start_incremental

# store_stage1 samples the synchronizer's output
set d1 [$store1 findITerm D]
$d1 disconnect
$d1 connect $sync_net

# store_stage2 takes store_stage1 | stage2, from a gate beside it
set next_net [odb::dbNet_create $block "u_rstgen\\/store_stage2_d"]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_or2_1] \
    "u_rstgen\\/store_stage2_or"]
lassign [$store2 getLocation] x y
$gate setLocation [expr {$x - round(4.0 * $dbu)}] $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $store1_net
[$gate findITerm B] connect $sync_net
[$gate findITerm X] connect $next_net
set d2 [$store2 findITerm D]
$d2 disconnect
$d2 connect $next_net
global_connect

foreach {label inst} [list store_stage1 $store1 store_stage2 $store2 gate $gate] {
    puts "eco store reset: $label [$inst getName] ([[$inst getMaster] getName]):\
        D/A [[eco_pin_net $inst [expr {$inst eq $gate ? "A" : "D"}]] getName]"
}

eco_legalize $before
lassign [$gate getLocation] gx gy
puts [format "eco store reset: %s placed at %.2f %.2f um" [$gate getName] \
    [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
# As in eco_timing.tcl, the changed nets get their guides in this session,
# and -allow_congestion keeps the route to them.
global_route -end_incremental -allow_congestion
save_stage eco${eco_round}_setup
