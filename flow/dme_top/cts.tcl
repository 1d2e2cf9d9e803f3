# ============================================================================
# cts.tcl : dme_top clock trees, partition trunks and setup repair
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_ant/clocks.tcl
source flow/dme_top/clocks.tcl
source flow/dme_top/constraints.tcl
source $ant_views/dme_ant_slow_insertion.tcl

load_stage place
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_layers

read_flow_constraints

# ----------------------------------------------------------------------------
# Generator feeds
# ----------------------------------------------------------------------------
# clk_smp and hclk enter on the north edge, about 1 mm from the generator.
foreach port {clk_smp hclk} {
    puts "$port: [feed_port $port] generator pins fed"
}

# ----------------------------------------------------------------------------
# Divider outputs
# ----------------------------------------------------------------------------
set generator u_clkgen
foreach {flop mux} {div2$_DFF_P_ u_mux_s2 div4$_DFF_P_ u_mux_s4} {
    puts "$flop: [isolate_divider $generator/$flop $generator/$mux/u_cell] phase loads moved"
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
set trunks   [detach_partition_pins]
set branches [detach_top_srams]
# hclk gets a tap too and is padded to the same mean, because in the shift
# mode its flops take the one shift clock with the others.
set taps {}
set tap_nets {}
foreach clock {clk_smp clk_s4 hclk} {
    foreach tap [build_taps [$block findNet ${clock}_root] $clock] {
        lappend taps [list $clock {*}$tap]
        lappend tap_nets [lindex $tap 1]
    }
}

# The channels have rows only at their far ends, so the legalizer takes a
# tap chain's middle buffers to the column's edge or to the far end.
detailed_placement

# Liberty limits every clock net to a fanout of 8, the leaves included.
clock_tree_synthesis -clk_nets $tap_nets -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -apply_ndr none

# The tree builder leaves leaf nets of 0.5 to 1 mm in the column, which a
# sg13g2_buf_16 drives with about 0.2 ns of slew at the slow corner, and the
# resizer's own wire limit (1,388 um) lets them stand. Sign-off allows 150 ps.
repair_clock_nets -max_wire_length 250
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM read branches and partition trunks
# ----------------------------------------------------------------------------
set index 0
foreach branch $branches {
    lassign $branch sram root sinks
    build_top_sram_branch $index $root $sinks
    lappend sram_clocks [string map {_root {}} [$root getName]]
    incr index
}
foreach trunk $trunks {
    build_trunk {*}$trunk
}

# A root mux may drive eight loads. Where taps, SRAM branches and trunks come
# to more, the partition trunks move behind a buffer of their own.
foreach clock {clk_smp clk_s2 clk_s4} {
    set root [$block findNet ${clock}_root]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set split [odb::dbNet_create $block ${clock}_trunks]
    foreach iterm $loads {
        if {[string match trunk_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $split
        }
    }
    new_buffer $trunk_cell ${clock}_trunk_split $root $split [location_of [root_driver $root]]
    puts "$clock: partition trunks behind ${clock}_trunk_split"
}

# The root mux (sg13g2_mux2_2, the largest there is) drove its taps, SRAM
# branches and trunks with up to 0.224 ns of slew at the slow corner on the
# placement estimate, over the sign-off limit once routed and scaled to the
# typical corner. Each mux gets a sg13g2_buf_16 beside it that drives them
# all; the roots are still aligned at the mux outputs below.
foreach clock {clk_smp clk_s2 clk_s4} {
    set root [$block findNet ${clock}_root]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drive [odb::dbNet_create $block ${clock}_root_drive]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive
    }
    new_buffer $trunk_cell ${clock}_root_buffer $root $drive [location_of [root_driver $root]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The target leaves 50 ps for routing: one u_coef leaf of run T5 read 228 ps
# once routed.
lassign [repair_clock_slew 0.10] resized left
puts "clock slew: $resized drivers resized, [llength $left] nets over 0.10 ns: $left"

# ----------------------------------------------------------------------------
# Generator roots
# ----------------------------------------------------------------------------
# The delay cell ahead of the clk_smp root mux does not match the divider
# flops' clock-to-output time, and the two dividers differ by their loads.
# Each root mux input is padded until the three mux outputs leave together.
# What lies behind them, such as the split buffers, is evened out by the
# trunks' own pads.
set root_probes {}
foreach {clock mux} {clk_smp u_mux_smp clk_s2 u_mux_s2 clk_s4 u_mux_s4} {
    dict set root_probes $clock [pin_arrival $generator/$mux/u_cell/X $clock slow]
}
puts "generator roots before padding: $root_probes"
set latest [tcl::mathfunc::max {*}[dict values $root_probes]]
set jobs {}
foreach {clock mux} {clk_smp u_mux_smp clk_s2 u_mux_s2 clk_s4 u_mux_s4} {
    lappend jobs [list pad_root_$clock $generator/$mux/u_cell/X $clock $latest \
        $generator/$mux/u_cell/A0]
}
pad_all $jobs

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Every register tree, SRAM branch and partition trunk is padded at its first
# buffer so that its registers' mean lands on the planned mean (the top's own
# trees top_route_allowance before it, for routing). A partition's
# registers lie its own mean tree insertion, from its timing view, behind its
# clock pin. The deficits are read once and the pads judged at the first
# buffer's input.
set table [latency_table slow]
set jobs {}
foreach tap $taps {
    lassign $tap clock region net first names
    puts "$clock $region tree: [format_spread [spread $table $clock $names]]"
    set probe [$first getName]/A
    set mean [lindex [spread $table $clock $names] 2]
    lappend jobs [list pad_${clock}_$region $probe $clock \
        [expr {[pin_arrival $probe $clock slow] + $planned_latency - $top_route_allowance - $mean}]]
}
set index 0
foreach clock $sram_clocks {
    set pins [get_pins -of_objects [get_nets sram_clock_${index}_*] -filter "direction == input"]
    set probe sram_trunk_${index}_0/A
    set mean [mean_arrival $pins $clock slow]
    puts [format "sram branch %d: mean %.3f ns" $index $mean]
    lappend jobs [list sram_pad_$index $probe $clock \
        [expr {[pin_arrival $probe $clock slow] + $planned_latency - $top_route_allowance - $mean}]]
    incr index
}
# A trunk's pads are judged at the partition's clock pin itself: judged at
# the trunk's first buffer, the slower edge out of the pads made the trunk
# behind it 0.03 to 0.08 ns longer than it had been (run R1's placement).
foreach trunk $trunks {
    lassign $trunk partition clock
    set first [$block findInst trunk_${partition}_${clock}_0]
    lappend jobs [list pad_${partition}_$clock $partition/$clock $clock \
        [expr {$planned_latency - [dict get $ant_tree_insertion slow $clock]}] [$first getName]/A]
}
pad_all $jobs

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from each clock's mean arrival, so the SDC is read
# again now that the arrivals are known.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en is held at 0 for timing, which also hides its fanout of about
# 2,900 from repair_design, so it is freed for that step.
unset_case_analysis [get_ports $scan_enable]
repair_design -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer"

# As in placement, chains of rebuffer cells are taken out and the repair runs
# again without new buffers. An empty list would strip every buffer.
set strings [get_cells -quiet rebuffer*]
puts "rebuffer cells removed: [llength $strings]"
if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering
}
detailed_placement

# Once the repairs had run, two SRAM leaves (sg13g2_buf_8, 700 to 870 um of
# sinks) read 0.22 and 0.25 ns where the pass above had left every leaf
# under 0.10 ns, so the clock nets are sized once more.
estimate_parasitics -placement
lassign [repair_clock_slew 0.10] resized left
puts "clock slew after repair: $resized drivers resized, [llength $left] nets over 0.10 ns: $left"
check_placement -verbose

save_stage cts_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_pairs cts
set channel [open $build/reports/cts_insertion.txt w]
set table [latency_table slow]
foreach tap $taps {
    lassign $tap clock region net first names
    puts $channel [format "%-8s %-7s %s" $clock $region [format_spread [spread $table $clock $names]]]
}
foreach clock {clk_smp clk_s4 hclk} {
    puts $channel [format "%-8s all     %s" $clock [format_spread [spread $table $clock]]]
}
set index 0
foreach clock $sram_clocks {
    set pins [get_pins -of_objects [get_nets sram_clock_${index}_*] -filter "direction == input"]
    set times [lmap pin $pins {vertex_arrival $pin $clock slow}]
    puts $channel [format "%-8s sram %d  %d sinks, %.3f / %.3f ns" $clock $index [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr index
}
foreach trunk $trunks {
    lassign $trunk partition clock
    puts $channel [format "%-8s %s pin %.3f ns, partition mean %.3f ns" $clock $partition \
        [pin_arrival $partition/$clock $clock slow] \
        [expr {[pin_arrival $partition/$clock $clock slow] + [dict get $ant_tree_insertion slow $clock]}]]
}
close $channel
