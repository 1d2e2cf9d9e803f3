# ============================================================================
# eco_timing.tcl : dme_top setup, electrical and clock slew repair on the
#                  routed database (first session of the timing ECO)
# ============================================================================
# The routing stage repairs on the global-route and placement estimates. Run
# T9 routed with setup at -0.970 ns (clk_smp, u_combiner, where the capture
# leaf came 0.5 ns before the launch leaf) and -2.032 ns (hclk, an AHB net of
# 0.45 pF whose slew the reroute after repair left at 5.8 ns) on the routed
# estimate. This session extracts the routed top at the slow corner and
# repairs slew, capacitance, setup and clock slew there. Hold is then
# repaired one corner and mode a session (eco_hold.tcl), since with the top's
# divided clocks a session with several corners reads hold wrong (the slow
# corner's latency up to the divider), and eco_route.tcl reroutes only the
# nets on new, moved or resized cells, as the partition's timing ECO does.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl
source flow/dme_top/eco_common.tcl
source flow/dme_ant/clocks.tcl
source flow/dme_top/clocks.tcl

load_stage $eco_source
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers
source flow/dme_top/route_room.tcl

# The routed database is extracted in a session of its own (extract.tcl),
# since extraction rewrites the wires that eco_route.tcl later reroutes among.
file mkdir $eco_dir
set ::env(FLOW_EXTRACT_DB)   $build/$eco_source.odb
set ::env(FLOW_EXTRACT_SPEF) $eco_dir/route.spef
exec openroad -no_init -exit -threads $threads flow/dme_top/extract.tcl \
    >& $eco_dir/extract.log
# This session reads the wires with 3% more capacitance than the flow's
# extraction gives, as a margin for the difference from sign-off's: in run
# E1h's third round sign-off read place9888/X at 300.5 fF (limit 300) where
# the flow's extraction read it under 300 fF, so that the electrical pass,
# which acts on this session's violators, left it. Setup is repaired on the
# same wires, with the same margin. The hold sessions read the plain copies.
set eco_wire_margin 1.03
foreach corner $corners {
    set channel [open [corner_spef $eco_dir/route.spef $corner]]
    set text [read $channel]
    close $channel
    set scale [expr {[dict get $rc_scale $corner] * $eco_wire_margin}]
    if {![regsub {\*C_UNIT \S+ PF} $text "*C_UNIT $scale PF" text]} {
        error "eco: no '*C_UNIT' line in the $corner copy of $eco_dir/route.spef"
    }
    set margin_spef $eco_dir/route_margin_$corner.spef
    set channel [open $margin_spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $margin_spef
}
# The SDC is read once the extracted wires are in: it places the port delays
# at the register whose clock arrives at the domain's mean, as the timer sees
# it then. Read before the SPEF, it took a register 0.15 ns early on E1h
# (u_ofifo/read_data0[0] at 5.066 ns where sign-off took u_ofifo/count[4] at
# 5.213), so that every port budget read 0.15 ns looser than at sign-off.
eco_read_constraints
set_propagated_clock [all_clocks]

proc report_state {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_state "extracted"
report_clock_pairs eco${eco_round}_extracted

eco_write_before
set before [eco_read_before]

remove_fillers
global_route -start_incremental
# Electrical repair on the wires as extracted. repair_design is not run
# here: it judged the nets on its own placement estimate, added 44 buffers
# on 128 nets after this pass in run E1c (111 capacitance misses that the
# extracted wires did not show), and left R1's real misses in place.
puts "eco electrical: [eco_repair_electrical $eco_round] drivers resized or buffers added"
report_state "electrical repair on the extracted wires"
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -skip_last_gasp
report_state "repaired on the extracted wires"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# On a trial route of the flow of run T16, whose SRAM branch leaves grouped
# their sinks by x alone, one sg13g2_buf_4 leaf drove 1.7 mm of wire with
# 0.83 ns of slew at the slow corner (0.35 ns at the typical corner, where
# sign-off allows 0.15 ns); the clock stage now splits the sinks in two
# dimensions and sizes every clock net on the placement estimate. Here,
# each clock buffer whose loads see more than clock_slew_limit at the slow
# corner on the extracted wires is taken one size up, up to sg13g2_buf_16;
# slow-corner slew on these nets ran 1.7 times the typical corner's.
set clock_slew_limit 0.20
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
for {set round 0} {$round < 3} {incr round} {
    set sized 0
    # The timer's clock nets: the nets that the flow builds carry no CLOCK type
    foreach net [sta::find_all_clk_nets] {
        set driver [lindex [lmap iterm [$net getITerms] \
            {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            continue
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set size   [lsearch $buffer_sizes $master]
        set slew   [clock_net_slew $net]
        if {$slew <= $clock_slew_limit} {
            continue
        }
        if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
            puts [format "clock slew: %s %.3f ns, driver %s (%s) left as it is" \
                [$net getName] $slew [$inst getName] $master]
            continue
        }
        set larger [lindex $buffer_sizes [expr {$size + 1}]]
        replace_cell [get_cells [$inst getName]] $larger
        puts [format "clock slew: %s %.3f ns, %s %s -> %s" \
            [$net getName] $slew [$inst getName] $master $larger]
        incr sized
    }
    if {$sized == 0} {
        break
    }
}
report_state "clock buffers sized"

# A clock net still over the limit behind a sg13g2_buf_16 is split: a second
# sg13g2_buf_16 on the same input drives the half of the loads that lies
# farther from the first, so that both halves keep the same depth. The second
# buffer is placed beside the first. Placed at its loads, it hung a long wire
# on the input net, whose driver can be a delay pad (RC7: 288 fF on a
# sg13g2_dlygate4sd3_1, 1.8 ns late on the output FIFO's SRAM clocks).
set cloned 0
foreach net [sta::find_all_clk_nets] {
    set slew [clock_net_slew $net]
    if {$slew <= $clock_slew_limit} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] \
        {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$driver eq "" || [llength $loads] < 2 ||
        [[[$driver getInst] getMaster] getName] ne [lindex $buffer_sizes end]} {
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lassign [cluster_sinks $loads [expr {([llength $loads] + 1) / 2}]] first second
    lassign [location_of $driver] x y
    set distance {apply {{group x y} {
        lassign [centroid $group] cx cy
        expr {abs($cx - $x) + abs($cy - $y)}}}}
    if {[{*}$distance $first $x $y] > [{*}$distance $second $x $y]} {
        set far $first
    } else {
        set far $second
    }
    set far_net [odb::dbNet_create $block [$net getName]_split$eco_round]
    new_buffer [lindex $buffer_sizes end] [$inst getName]_split$eco_round $input $far_net [list $x $y]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    puts [format "clock slew: %s %.3f ns, %d of %d loads moved to %s_split%s" \
        [$net getName] $slew [llength $far] [llength $loads] [$inst getName] $eco_round]
    incr cloned
}
report_state "clock nets split ($cloned)"

eco_legalize $before
report_state "legalized"
# The nets that this session made or changed get their guides here: an
# incremental global route in a later session routes none of them (run R1
# left 103 such nets open). -allow_congestion keeps it to those nets: without
# it the route also rerouted every net in its congested cells and removed
# their wires, 61 nets for 6 changed ones on E1h's database, most of them
# configuration and coefficient nets into the partitions' port stretches,
# which the reroute then had to route again (runs/top_eco_e1.rst, section 5).
global_route -end_incremental -allow_congestion
save_stage eco${eco_round}_setup
