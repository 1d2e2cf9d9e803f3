# ============================================================================
# clock_insertion.tcl : flat clock insertion delay and skew
# ============================================================================

set corner     $::env(CLOCK_CORNER)
set mode       $::env(CLOCK_MODE)
set out_dir    [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock_check"}]
set levels     {top u_ant0 u_ant1 u_ant2 u_ant3}
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}
set domains    {clk_smp clk_s2 clk_s4}

# Limits (ns)
set insertion_limit 5.1
set skew_limit      0.7
set root_limit      0.1

file mkdir $out_dir
set report [open $out_dir/${corner}_$mode.rpt w]
set failures 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc verdict {passed text} {
    if {!$passed} {
        incr ::failures
    }
    note [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc give_up {text} {
    verdict 0 $text
    close $::report
    exit 1
}

proc input_path {name default} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file readable $path]} {
        give_up "$name missing: $path"
    }
    return $path
}

note "clock insertion and skew of dme_top: mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist [input_path TOP_NETLIST build/dme_top/final/6_final.v]
set top_spef    [input_path TOP_SPEF    build/dme_top/final/6_final.spef]
set ant_netlist [input_path ANT_NETLIST build/dme_ant/final/6_final.v]
set ant_spef    [input_path ANT_SPEF    build/dme_ant/final/6_final.spef]

# Extracted parasitics come with a copy for each RC corner beside them
# (flow/common/spef.tcl), which is read where it exists.
foreach variable {top_spef ant_spef} {
    set corner_path [file rootname [set $variable]]_$corner.spef
    if {[file exists $corner_path]} {
        set $variable $corner_path
    }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_suffix  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach sram $srams {
    lappend libraries $sram_dir/lib/${sram}_$sram_suffix.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        give_up "Liberty missing: $library"
    }
}

note "top netlist:       $top_netlist"
note "top parasitics:    $top_spef"
note "partition netlist: $ant_netlist"
note "partition parasitics: $ant_spef (u_ant0 to u_ant3)"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}
foreach library $libraries {
    read_liberty $library
}

read_verilog $ant_netlist
read_verilog $top_netlist
# One flat netlist with both levels' parasitics joined into one SPEF
# (scripts/flat_parasitics.tcl): with the hierarchy kept, the top's trunk
# nets into the partitions' clock pins were left without parasitics.
link_design dme_top
source $platform_dir/setRC.tcl
source scripts/flat_parasitics.tcl
if {[catch {flat_join_spef $top_spef $ant_spef $out_dir/dme_top_flat_${corner}_$mode.spef \
        $partitions} flat_spef]} {
    give_up $flat_spef
}
note "joined parasitics: $flat_spef (scripts/flat_spef.py)"
read_spef $flat_spef

read_sdc constraints/dme_top_$mode.sdc

set real_clocks [lmap clock [all_clocks] {expr {[llength [$clock sources]] ? $clock : [continue]}}]
set_propagated_clock $real_clocks

# The limits count the 5% late derate on every clock arrival, whatever the
# mode's SDC holds.
set_timing_derate -late -clock -cell_delay 1.05
set_timing_derate -late -clock -net_delay  1.05

report_parasitic_annotation > $out_dir/${corner}_${mode}_annotation.rpt
set annotation [exec cat $out_dir/${corner}_${mode}_annotation.rpt]
set unannotated 0
set partial     0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
note "drivers without parasitics: $unannotated, partly annotated: $partial"
set loaded [flat_unannotated_drivers]
verdict [expr {[llength $loaded] == 0}] \
    "drivers with loads and without parasitics: [llength $loaded][expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# Late arrival of the rising clock edge at every flop, latch and SRAM clock
# pin, counted from the clk_smp port edge. The divider flops in u_clkgen sit
# inside the tree, ahead of the roots, so they are listed apart and are
# neither sinks nor crossing registers.
set arrival    [dict create]
set clock_of   [dict create]
set clock_pins [dict create]
set unclocked {}
set multiple  {}
set generator {}
foreach pin [all_registers -clock_pins] {
    set name   [get_full_name $pin]
    if {[string match u_clkgen/* $name]} {
        lappend generator [list $name [get_property $pin arrival_max_rise]]
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend multiple "$name ([join $clocks {, }])"
    }
    dict set arrival  $name [get_property $pin arrival_max_rise]
    dict set clock_of $name [lindex $clocks end]
    dict lappend clock_pins [string range $name 0 [string last / $name]-1] $name
}

proc level_of {name} {
    if {[regexp {^(u_ant[0-3])/} $name -> level]} {
        return $level
    }
    return top
}

proc stats {values} {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low  [lindex $values 0]
    set high [lindex $values end]
    return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

set sink_clocks [lsort -unique [dict values $clock_of]]
set by_clock [dict create]
set by_level [dict create]
dict for {name time} $arrival {
    set clock [dict get $clock_of $name]
    dict lappend by_clock $clock $time
    dict lappend by_level "$clock [level_of $name]" $time
}

# ----------------------------------------------------------------------------
# Sinks per level
# ----------------------------------------------------------------------------
note "\nsinks per clock and level"
note [format "  %-10s %8s %8s %8s %8s %8s" clock {*}$levels]
foreach clock $sink_clocks {
    set counts [lmap level $levels {
        expr {[dict exists $by_level "$clock $level"] ? [llength [dict get $by_level "$clock $level"]] : 0}
    }]
    note [format "  %-10s %8d %8d %8d %8d %8d" $clock {*}$counts]
}
note "  unclocked register clock pins: [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
    note "    $name"
}
note "  pins reached by more than one clock: [llength $multiple]"
foreach name [lrange $multiple 0 9] {
    note "    $name"
}

# ----------------------------------------------------------------------------
# Arrivals per clock
# ----------------------------------------------------------------------------
note "\narrivals per clock and level (ns, late, from the clk_smp port edge)"
note [format "  %-10s %-7s %7s %8s %8s %8s %8s" clock level sinks min mean max spread]
foreach clock $sink_clocks {
    foreach level [concat all $levels] {
        set key [expr {$level eq "all" ? $clock : "$clock $level"}]
        set source [expr {$level eq "all" ? $by_clock : $by_level}]
        if {![dict exists $source $key]} {
            continue
        }
        note [format "  %-10s %-7s %7d %8.3f %8.3f %8.3f %8.3f" $clock $level {*}[stats [dict get $source $key]]]
    }
}

note "\nlatest and earliest sinks per clock (ns)"
foreach clock $sink_clocks {
    set ranked {}
    dict for {name time} $arrival {
        if {[dict get $clock_of $name] eq $clock} {
            lappend ranked [list $time $name]
        }
    }
    set ranked [lsort -real -index 0 $ranked]
    note "  $clock"
    foreach entry [lreverse [lrange $ranked end-4 end]] {
        note [format "    late  %8.3f  %s" {*}$entry]
    }
    foreach entry [lrange $ranked 0 4] {
        note [format "    early %8.3f  %s" {*}$entry]
    }
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------
# Launch and capture clock pins of every setup check between clk_smp and a
# divided clock, both directions, one path per start and end pair. A path
# starts at a register output, so its launch pins are the clock pins of that
# register (both ports of a two-port SRAM).
proc crossing_pairs {from to} {
    set pairs {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                     -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set role [$end check_role]
        dict incr ::crossing_roles $role
        if {$role ne "setup"} {
            continue
        }
        set capture_path [$end target_clk_path]
        if {$capture_path eq "NULL"} {
            continue
        }
        set capture [get_full_name [$capture_path pin]]
        set start   [get_full_name [[[$end path] start_path] pin]]
        set launch_instance [string range $start 0 [string last / $start]-1]
        if {![dict exists $::clock_pins $launch_instance] || ![dict exists $::arrival $capture]} {
            continue
        }
        foreach launch [dict get $::clock_pins $launch_instance] {
            if {[dict get $::clock_of $launch] eq $from} {
                lappend pairs [list $launch $capture]
            }
        }
    }
    return [lsort -unique $pairs]
}

set crossing_results {}
set crossing_roles   [dict create]
if {$mode eq "func"} {
    note "\ncrossing registers (ns, late)"
    note [format "  %-8s %-8s %6s %6s %8s %8s %8s %8s %8s %10s" \
        clock other pairs pins smp_min smp_max div_min div_max spread worst_pair]
    foreach divided {clk_s2 clk_s4} {
        set pairs [concat [crossing_pairs clk_smp $divided] [crossing_pairs $divided clk_smp]]
        if {![llength $pairs]} {
            lappend crossing_results [list $divided 0 "no crossing paths between clk_smp and $divided"]
            continue
        }
        set pins [dict create]
        set worst_pair 0.0
        set worst_names {}
        foreach pair $pairs {
            lassign $pair launch capture
            dict set pins $launch 1
            dict set pins $capture 1
            set difference [expr {abs([dict get $arrival $capture] - [dict get $arrival $launch])}]
            if {$difference >= $worst_pair} {
                set worst_pair $difference
                set worst_names $pair
            }
        }
        set smp_times {}
        set divided_times {}
        foreach name [dict keys $pins] {
            if {[dict get $clock_of $name] eq "clk_smp"} {
                lappend smp_times [dict get $arrival $name]
            } else {
                lappend divided_times [dict get $arrival $name]
            }
        }
        lassign [stats [concat $smp_times $divided_times]] count low mean high spread
        lassign [stats $smp_times] - smp_low - smp_high
        lassign [stats $divided_times] - divided_low - divided_high
        note [format "  %-8s %-8s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %10.3f" clk_smp $divided \
            [llength $pairs] $count $smp_low $smp_high $divided_low $divided_high $spread $worst_pair]
        note "    worst pair: [join $worst_names { to }]"
        lappend crossing_results [list $divided [expr {$spread <= $skew_limit}] \
            [format "crossing registers clk_smp and %s spread %.3f ns (limit %.1f)" $divided $spread $skew_limit]]
    }
    note "  checks read: [join [lmap {role count} $crossing_roles {expr {"$role $count"}}] {, }] (setup checks counted)"
}

# ----------------------------------------------------------------------------
# Generator roots
# ----------------------------------------------------------------------------
# In func the hclk root carries hclk from its own port, so only the three
# roots derived from clk_smp are compared.
set root_names [dict create clk_smp u_mux_smp clk_s2 u_mux_s2 clk_s4 u_mux_s4 hclk u_mux_hclk]
set compared [expr {$mode eq "func" ? {clk_smp clk_s2 clk_s4} : {clk_smp clk_s2 clk_s4 hclk}}]
set root_times {}
set roots_found 1
note "\ngenerator roots (ns, late)"
dict for {root wrapper} $root_names {
    set pin [get_pins -quiet u_clkgen/$wrapper/u_cell/X]
    if {$pin eq ""} {
        note [format "  %-8s %-34s missing" $root u_clkgen/$wrapper/u_cell/X]
        set roots_found 0
        continue
    }
    set time [get_property $pin arrival_max_rise]
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] {, }]
    note [format "  %-8s %-34s %8.3f  %s" $root [get_full_name $pin] $time $clocks]
    if {$root in $compared} {
        lappend root_times $time
    }
}
foreach entry [lsort -index 0 $generator] {
    note [format "  divider  %-34s %8.3f" {*}$entry]
}
set root_spread [expr {$roots_found ? [lindex [stats $root_times] 4] : 1e9}]
note [format "  spread of %s: %.3f ns" [join $compared {, }] $root_spread]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
note ""
if {[llength $unclocked]} {
    verdict 0 "[llength $unclocked] register clock pins reached by no clock"
}
if {[llength $multiple]} {
    verdict 0 "[llength $multiple] register clock pins reached by more than one clock"
}

if {$mode eq "shift"} {
    # One clock reaches every register, and no limit is set for this mode.
    if {![dict exists $by_clock clk_smp]} {
        verdict 0 "no sinks on the shift clock"
    }
    foreach partition $partitions {
        if {![dict exists $by_level "clk_smp $partition"]} {
            verdict 0 "no shift clock sinks in $partition"
        }
    }
    if {[dict exists $by_clock clk_smp]} {
        lassign [stats [dict get $by_clock clk_smp]] count low mean high spread
        note [format "INFO  shift clock insertion %.3f ns and spread %.3f ns over %d sinks (no limit)" $high $spread $count]
    }
    note [format "INFO  generator root spread %.3f ns (no limit)" $root_spread]
} else {
    set latest 0.0
    foreach clock $domains {
        if {![dict exists $by_clock $clock]} {
            verdict 0 "no sinks on $clock"
            continue
        }
        foreach level $levels {
            if {$level ne "top" && ![dict exists $by_level "$clock $level"]} {
                verdict 0 "no $clock sinks in $level"
            }
        }
        set latest [expr {max($latest, [lindex [stats [dict get $by_clock $clock]] 3])}]
    }
    verdict [expr {$latest <= $insertion_limit}] \
        [format "insertion delay %.3f ns (limit %.1f)" $latest $insertion_limit]

    foreach clock $domains {
        if {![dict exists $by_clock $clock]} {
            continue
        }
        set spread [lindex [stats [dict get $by_clock $clock]] 4]
        verdict [expr {$spread <= $skew_limit}] \
            [format "%s spread %.3f ns over every level (limit %.1f)" $clock $spread $skew_limit]
        foreach level $levels {
            if {![dict exists $by_level "$clock $level"]} {
                continue
            }
            set spread [lindex [stats [dict get $by_level "$clock $level"]] 4]
            verdict [expr {$spread <= $skew_limit}] \
                [format "%s spread %.3f ns within %s (limit %.1f)" $clock $spread $level $skew_limit]
        }
    }

    foreach result $crossing_results {
        lassign $result divided passed text
        verdict $passed $text
    }

    verdict [expr {$root_spread <= $root_limit}] \
        [format "generator root spread %.3f ns (limit %.1f)" $root_spread $root_limit]
}

set scope [expr {$mode eq "shift" ? ", sinks only" : ""}]
note "\n[expr {$failures ? "FAIL $failures" : "PASS"}] clock insertion, mode $mode, corner $corner$scope"
close $report
exit [expr {$failures ? 1 : 0}]
