# ============================================================================
# route.tcl : dme_top global route, repair, antennas and fill
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl

load_stage cts
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers
file mkdir $build/reports/route

source flow/dme_top/route_room.tcl

# ----------------------------------------------------------------------------
# Partition edge diodes
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the rule in the GDS while check_antennas passes. Every
# partition input and every gate that a partition drives gets a diode.
#
# A diode on the partition's pin itself added a pin on an M1 cell to every
# net in the routing cells at the stretch, where the partition's pins already
# take most tracks: global routing of run T8's tree left 425 overflows with
# the 1,589 diodes there and none without them. The diode of a partition
# input therefore stands 10 to 40 um in from the pin, in turn, towards the
# net's other cells.
set diode_reach 40.0
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {iterm {spread 0}} {
    set net [$iterm getNet]
    set name edge_diode_$::diode_count
    set inst [odb::dbInst_create $::block $::diode $name]
    lassign [$iterm getAvgXY] found x y
    if {$spread} {
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "dme_ant"} {
                continue
            }
            lassign [$other getAvgXY] found_other ox oy
            lappend xs $ox
            lappend ys $oy
        }
        if {[llength $xs]} {
            set dx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) - $x}]
            set dy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) - $y}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= 1.0} {
                set depth [expr {$::diode_reach * 0.25 * (1 + $::diode_count % 4) * $::dbu}]
                set step  [expr {min($distance / 2.0, $depth)}]
                set x [expr {round($x + $dx / $distance * $step)}]
                set y [expr {round($y + $dy / $distance * $step)}]
            }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diode_count
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dme_ant"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $iterm 1
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "dme_ant"} {
                    add_diode $load
                }
            }
        }
    }
}
puts "partition edge diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The report is written with the overflow that the rounds leave, and the
# reroute after repair stops on it (GRT-0232), since the detailed router
# refuses congested guides (DRT-0352). Run T7c left 6 overflows after 50
# rounds, at the partitions' stretches, hence 100.
global_route -congestion_iterations 100 -verbose -allow_congestion \
    -congestion_report_file $build/reports/route/congestion.rpt
# The global_route command sets the rounds (50 unless given) and
# -allow_congestion (off unless given) anew at every call, -start_incremental
# and -end_incremental included. The reroutes after repair therefore get 50
# rounds and stop with GRT-0232 on overflow that those leave, since the
# detailed router refuses congested guides anyway (DRT-0352, run A16 with
# two rounds and congestion allowed).
# The platform's Metal5 capacitance is a third of what extraction gives on
# this top's dense Metal5, so repair on the routed estimate left the long
# partition nets at half their extracted load for the timing ECO to buffer
# after routing (runs/top_rc_correlation.rst). The fitted values are used.
source flow/dme_top/route_rc.tcl
foreach corner $corners {
    dict for {layer cap} $route_layer_cap {
        set_layer_rc -corner $corner -layer $layer -capacitance [expr {$cap * [dict get $rc_scale $corner]}]
    }
}
estimate_parasitics -global_routing
report_clock_pairs groute

# Repair only what the routed estimate still misses, and keep the guides.
# Wires that global routing takes round the SRAMs read far longer than on the
# placement estimate (a FIFO SRAM address net of 1.09 pF on the -13.1 ns path
# of run T7c), so repair_design works on the routed estimate. With 905
# overflows each new buffer started a maze route and the pass stalled (run
# T6); with almost none it is a plain incremental route. Timing repair then works on the placement
# estimate, and the new nets are routed in one pass at the end.
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15 -skip_last_gasp -sequence "sizeup,swap,buffer"
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $build/reports/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_clock_pairs groute_repaired

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 2 -ratio_margin 20
check_placement -verbose

# Plain fill only: the decap cells break M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database with fill and guides ends this stage. The detailed route
# (route_detail.tcl) and its antenna rounds (route_antenna.tcl) are stages of
# their own, so that either can be taken up again from the database before it.
write_guides $build/route_guides.guide
save_stage route_guides
