# ============================================================================
# eco_capture_delay.tcl : capture clock delay for the last setup misses on
#                         the routed top (first session of ECO round 6)
# ============================================================================
# The timing rounds resize cells and swap pins on the wires before their
# reroute, and read their repair 0.11 to 0.28 ns better than the extraction
# after it (runs/rc9.rst, section 5). The last misses are multiplier paths of
# about 7.8 ns into u_combiner's product registers, whose own paths have
# about 7 ns of slack and whose hold about 0.9 ns at the fast corner. This
# session moves their capture edge instead: each clk_smp register whose D
# has less than capture_margin of setup slack on the extracted wires at the
# slow corner, and whose own paths keep capture_room after the delay, takes
# its clock through a sg13g2_dlygate4sd1_1 on its leaf net, one cell for the
# registers of one leaf net, placed at their centroid. No data net changes,
# so only the leaf nets and the new clock nets are rerouted. The round's
# hold sessions (eco_hold.tcl) then read every corner and mode.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl
source flow/dme_top/eco_common.tcl
source flow/dme_ant/clocks.tcl

if {$eco_round != 6} {
    error "eco capture delay: FLOW_ECO_ROUND is $eco_round, not 6"
}
set capture_margin 0.10
set capture_cell   sg13g2_dlygate4sd1_1
# the cell's delay into one to eight flop clock pins at the slow corner is
# about 0.30 ns; a register's own paths must keep this much beyond it
set capture_room   1.0

load_stage $eco_source
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_layers
source flow/dme_top/route_room.tcl

# Extraction in a session of its own, as in eco_timing.tcl; the hold
# sessions of this round read its corner copies.
file mkdir $eco_dir
set ::env(FLOW_EXTRACT_DB)   $build/$eco_source.odb
set ::env(FLOW_EXTRACT_SPEF) $eco_dir/route.spef
exec openroad -no_init -exit -threads $threads flow/dme_top/extract.tcl \
    >& $eco_dir/extract.log
read_corner_spefs $eco_dir/route.spef $corners
eco_read_constraints
set_propagated_clock [all_clocks]

proc path_slack {paths} {
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Registers to delay, by leaf clock net. A search frees the path ends of the
# one before, so the misses are read out first.
set groups [dict create]
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $capture_margin -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    lappend misses [list [get_full_name [get_property $path endpoint]] \
        [expr {$clock eq "" ? "" : [get_name $clock]}] [get_property $path slack]]
}
set delayed {}
foreach miss $misses {
    lassign $miss name clock slack
    if {$clock ne "clk_smp" || ![string match */D $name]} {
        puts [format "eco capture delay: %s %.3f ns left as it is (not a clk_smp register's D)" \
            $name $slack]
        continue
    }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set own  [path_slack [find_timing_paths -path_delay max -from $cell -group_path_count 1]]
    set hold [path_slack [find_timing_paths -path_delay min -to $pin -group_path_count 1]]
    puts [format "eco capture delay: %s setup %.3f ns, own paths %.3f ns, hold %.3f ns (slow)" \
        $name $slack $own $hold]
    if {$own < $capture_room} {
        puts "eco capture delay: [get_full_name $cell] left as it is: its own paths have\
            less than $capture_room ns"
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [$leaf getName] [$inst findITerm CLK]
    lappend delayed $name
}
if {[dict size $groups] == 0} {
    error "eco capture delay: no register to delay"
}

eco_write_before
set before [eco_read_before]
remove_fillers
global_route -start_incremental

set count 0
dict for {leaf_name clock_pins} $groups {
    set leaf [$block findNet $leaf_name]
    set net  [odb::dbNet_create $block ${leaf_name}_capture_delay]
    set inst [new_buffer $capture_cell capture_delay_$count $leaf $net [centroid $clock_pins]]
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }
    puts "eco capture delay: [$inst getName] on $leaf_name drives [llength $clock_pins]\
        clock pins: [lmap iterm $clock_pins {[$iterm getInst] getName}]"
    incr count
}
global_connect
eco_legalize $before

foreach name $delayed {
    set now [path_slack [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]]
    puts [format "eco capture delay: %s setup %.3f ns after the delay (new nets unextracted)" \
        $name $now]
}
# As in eco_timing.tcl, the changed nets get their guides in this session,
# and -allow_congestion keeps the route to them.
global_route -end_incremental -allow_congestion
save_stage eco${eco_round}_setup
