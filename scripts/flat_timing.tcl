# ============================================================================
# flat_timing.tcl : dme_top timing across the hierarchy, one mode and corner
# ============================================================================
# Environment: FLAT_MODE (func or shift), FLAT_CORNER (slow, typ or fast),
# TOP_NETLIST and ANT_NETLIST, optional TOP_SPEF and ANT_SPEF, FLAT_OUT,
# FLAT_PROPAGATED=1 once the clock trees exist, and FLAT_SDC in place of
# constraints/dme_top_MODE.sdc.

set timing_mode   $::env(FLAT_MODE)
set timing_corner $::env(FLAT_CORNER)
set out_dir       $::env(FLAT_OUT)
set propagated    [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
set sdc_file      constraints/dme_top_$timing_mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc_file $::env(FLAT_SDC)
}
set partitions      {u_ant0 u_ant1 u_ant2 u_ant3}
set crossing_clocks {clk_smp clk_s2 clk_s4}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_suffix  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $timing_corner]
set sram_suffix  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $timing_corner]

source scripts/flat_exceptions.tcl

file mkdir $out_dir
set report_file $out_dir/${timing_mode}_$timing_corner.rpt
set report [open $report_file w]
set failures {}

proc note {text} {
    puts $::report $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
}

# Elapsed time of each step, in the log only
set started [clock seconds]
proc progress {text} {
    puts [format "\[%5d s\] %s" [expr {[clock seconds] - $::started}] $text]
}

# ----------------------------------------------------------------------------
# Crossing groups
# ----------------------------------------------------------------------------
# Each group: launch and capture clock, a pattern of the launch registers'
# clock pins, a pattern of the capture registers' data pins, and the number
# of endpoints that the RTL gives (96 reload bits, 49 accumulator bits, 51
# pair bits, 145 dump bits and 59 correction bits per partition). Every
# other path between two different clocks of the three forms the group
# "other".
set crossing_groups {
    reload       clk_s4  clk_smp
        {^u_ant[0-3]/u_model/phase_(rate|offset)\[\d+\]\S*/CLK$}
        {^u_ant[0-3]/u_rotator/(rate|phase_low|phase_high)\[\d+\]\S*/D$}
        384
    accumulator  clk_smp clk_smp
        {^u_ant[0-3]/u_rotator/\S+/CLK$}
        {^u_ant[0-3]/u_rotator/phase_(low\[\d+\]|high\[\d+\]|carry)\S*/D$}
        196
    pairs        clk_smp clk_s2
        {^u_ant[0-3]/u_corr/pair_(v|ref|valid|first|last)\S*/CLK$}
        {^u_ant[0-3]/u_corr/cap_(v|ref|valid|first|last)\S*/D$}
        204
    dumps        clk_s2  clk_s4
        {^u_ant[0-3]/u_corr/dump_(data|toggle)\S*/CLK$}
        {^u_loop/(dump_value|toggle_sampled)\S*/D$}
        580
    corrections  clk_s4  clk_s4
        {^u_loop/corr_(valid|ant|delay|phase)\S*/CLK$}
        {^u_ant[0-3]/u_model/corr_(valid|ant|delay|phase)_q\S*/D$}
        236
}

# ----------------------------------------------------------------------------
# Parasitics per RC corner
# ----------------------------------------------------------------------------
# Extracted parasitics come with a copy for each RC corner beside them
# (flow/common/spef.tcl). A level without one gets a copy here with the
# flow's capacitance scale, because sign-off scales every SPEF alike.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

set scaled_spefs {}

proc corner_spef {path level} {
    set corner_path [file rootname $path]_$::timing_corner.spef
    if {[file exists $corner_path]} {
        return $corner_path
    }
    set scale [dict get $::rc_scale $::timing_corner]
    if {$scale == 1.0} {
        return $path
    }

    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "no '*C_UNIT 1 PF' in $path"
    }

    # Sessions of both modes may write the same copy, so it is renamed into
    # place whole.
    set scaled $::out_dir/${level}_$::timing_corner.spef
    set partial $scaled.[pid]
    set channel [open $partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $partial $scaled
    dict set ::scaled_spefs $scaled "$path, capacitance x $scale"
    return $scaled
}

foreach {variable level} {TOP_SPEF dme_top ANT_SPEF dme_ant} {
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
        set ::env($variable) [corner_spef $::env($variable) $level]
    }
}

proc spef_kind {variable} {
    set path $::env($variable)
    set kind [expr {[string match *_estimated* $path] ? "estimated from placement" : "extracted"}]
    if {[dict exists $::scaled_spefs $path]} {
        append kind ", copy of [dict get $::scaled_spefs $path]"
    }
    return $kind
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}

read_verilog $::env(ANT_NETLIST)
read_verilog $::env(TOP_NETLIST)
# One flat netlist, and both levels' parasitics joined into one SPEF of it
# (scripts/flat_parasitics.tcl). The SDC places its port delays at the mean
# clock arrival once the trees exist, so the parasitics are read ahead of it.
link_design dme_top
source $platform_dir/setRC.tcl
source scripts/flat_parasitics.tcl

set flat_spef ""
if {[info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)] &&
    [info exists ::env(ANT_SPEF)] && [file exists $::env(ANT_SPEF)]} {
    if {[catch {flat_join_spef $::env(TOP_SPEF) $::env(ANT_SPEF) \
            $out_dir/dme_top_flat_$timing_corner.spef $partitions} flat_spef]} {
        fail $flat_spef
        set flat_spef ""
    }
}
if {$propagated} {
    set ::clock_tree_built 1
}
if {$flat_spef ne ""} {
    read_spef $flat_spef
}
progress "design linked"
read_sdc $sdc_file

# Before the trees exist every register is taken at the clock plan's mean
# arrival, against which the neighbours' 5.1 ns is also counted.
set planned_latency 4.5
set tree_clocks [get_clocks -quiet {clk_smp clk_s2 clk_s4}]
if {$propagated} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency $planned_latency $tree_clocks
}

note "flat timing of dme_top: mode $timing_mode, corner $timing_corner"
note "top netlist:       $::env(TOP_NETLIST)"
note "partition netlist: $::env(ANT_NETLIST) (u_ant0 to u_ant3)"
note "constraints:       $sdc_file"
note "clocks:            [expr {$propagated ? {propagated} : "ideal at the planned $planned_latency ns, no tree yet"}]"

# A first timing update fixes the generated clocks' periods.
set worst_setup [sta::worst_slack_cmd max]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The joined SPEF was read above. A level without SPEF keeps the wires
# unannotated, and the report says so. Every driver whose net has a load must
# carry parasitics once both levels have them.
foreach {variable level} {TOP_SPEF top ANT_SPEF partition} {
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
        note [format "%-21s %s (%s)" "$level parasitics:" $::env($variable) [spef_kind $variable]]
    } else {
        note [format "%-21s none, wires not annotated" "$level parasitics:"]
        if {$propagated} {
            fail "no $level SPEF with built clock trees"
        }
    }
}
if {$flat_spef ne ""} {
    note "joined parasitics:    $flat_spef (scripts/flat_spef.py)"
    set unannotated [flat_unannotated_drivers]
    note "drivers with loads and without parasitics: [llength $unannotated]"
    foreach entry [lrange $unannotated 0 9] {
        note "  $entry"
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] drivers with loads carry no parasitics, first: [lindex $unannotated 0]"
    }
}
progress "parasitics read"

# ----------------------------------------------------------------------------
# Generated clocks
# ----------------------------------------------------------------------------
# In the functional mode clk_s2 and clk_s4 must be generated from clk_smp on
# the clock generator's mux outputs.
if {$timing_mode eq "func"} {
    note "\ngenerated clocks"
    foreach {name pin} {clk_s2 u_clkgen/u_mux_s2/u_cell/X clk_s4 u_clkgen/u_mux_s4/u_cell/X} {
        set clock [get_clocks -quiet $name]
        if {$clock eq "" || ![$clock is_generated]} {
            fail "$name is not a generated clock"
            note "  $name: missing or not generated"
            continue
        }
        set sources [lmap source [$clock sources] {get_full_name $source}]
        note [format "  %-7s period %.3f ns, source %s" $name [expr {[$clock period] * 1e9}] $sources]
        if {[string map {\\ {}} $sources] ne $pin} {
            fail "$name is generated on $sources, not on $pin"
        }
    }
}

# ----------------------------------------------------------------------------
# Exceptions and their reasons
# ----------------------------------------------------------------------------
# Every exception of the SDC carries the comment above it as its reason.
note "\nexceptions in $sdc_file"
set written_exceptions [sdc_exceptions $sdc_file]
foreach exception $written_exceptions {
    set command [dict get $exception command]
    set reason [dict get $exception reason]
    note "  line [dict get $exception line]: $command"
    note "    reason: [expr {$reason eq "" ? "NONE" : $reason}]"
    if {$reason eq ""} {
        fail "exception without a reason at $sdc_file line [dict get $exception line]: $command"
    }
    if {[names_only $command $crossing_clocks]} {
        fail "exception among [join $crossing_clocks {, }] at $sdc_file line [dict get $exception line]: $command"
    }
}
if {![llength $written_exceptions]} {
    note "  none"
}

# ----------------------------------------------------------------------------
# Exceptions as the timer holds them
# ----------------------------------------------------------------------------
# The written SDC names every object that an exception resolved to. Each is
# looked up among the registers of every clock, and an exception whose launch
# and capture sides both reach clk_smp, clk_s2 or clk_s4 fails. A side that
# is left open, or names logic that is no register, counts as reaching every
# clock.
set register_clock {}
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        dict lappend register_clock [get_full_name $cell] [get_name $clock]
    }
}
progress "register clocks mapped"

proc object_clocks {value} {
    set objects [regexp -all -inline {\[get_(\w+)\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $value]
    if {[llength $objects] / 4 != [regexp -all {\[get_} $value]} {
        error "objects not understood in $value"
    }
    set clocks {}
    foreach {match kind braced bare} $objects {
        foreach name [string map {\\ {}} [expr {$braced ne "" ? $braced : $bare}]] {
            switch $kind {
                clocks {
                    lappend clocks $name
                }
                ports {
                }
                pins - cells {
                    set cell [expr {$kind eq "pins" ? [join [lrange [split $name /] 0 end-1] /] : $name}]
                    if {![dict exists $::register_clock $cell]} {
                        return *
                    }
                    lappend clocks {*}[dict get $::register_clock $cell]
                }
                default {
                    return *
                }
            }
        }
    }
    return [lsort -unique $clocks]
}

proc reaches_crossing {clocks} {
    if {$clocks eq "*"} {
        return 1
    }
    foreach clock $clocks {
        if {$clock in $::crossing_clocks} {
            return 1
        }
    }
    return 0
}

proc held_among_crossings {command} {
    if {[string match set_clock_groups* $command]} {
        set reached 0
        foreach value [option_values $command -group] {
            incr reached [reaches_crossing [object_clocks $value]]
        }
        return [expr {$reached > 1}]
    }
    foreach side {from to} {
        set values [concat [option_values $command -$side] \
            [option_values $command -rise_$side] [option_values $command -fall_$side]]
        set clocks [expr {[llength $values] ? {} : "*"}]
        foreach value $values {
            set found [object_clocks $value]
            if {$found eq "*"} {
                set clocks *
                break
            }
            lappend clocks {*}$found
        }
        if {![reaches_crossing $clocks]} {
            return 0
        }
    }
    return 1
}

set written $out_dir/${timing_mode}_$timing_corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set held 0
foreach line [split [regsub -all { {2,}} $text " "] \n] {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\M} $line]} {
        continue
    }
    incr held
    if {[catch {held_among_crossings $line} among]} {
        fail "exception not understood: [string range $line 0 200] ($among)"
        continue
    }
    if {$among} {
        fail "exception among [join $crossing_clocks {, }]: [string range $line 0 200]"
    }
}
note "\nexceptions held by the timer: $held, none may lie among [join $crossing_clocks {, }]"
progress "exceptions checked"

# ----------------------------------------------------------------------------
# Paths as the timer reports them
# ----------------------------------------------------------------------------
# Each endpoint's worst path between two sets of objects, from the timer
# itself (count, slack, set_max_delay) and from its full report (edges,
# clock arrivals, uncertainty, pessimism removal and library time).
proc path_records {text} {
    set records {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        set record [dict create latch [regexp {^[^\n]*\n[^\n]*latch} $block] \
            uncertainty 0.0 crpr 0.0 library 0.0]
        regexp {^\s*(\S+)} $block -> start
        dict set record start $start
        set split [string first "data arrival time" $block]
        set launch [string range $block 0 $split]
        set capture [string range $block $split end]

        set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $block]
        set networks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $block]
        set pins [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $launch]
        if {[llength $edges] != 8 || [llength $networks] != 4 || ![llength $pins]
                || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $capture -> slack]} {
            fail "path report not understood from [dict get $record start]"
            continue
        }

        dict set record end [lindex $pins end]
        dict set record launch_clock [lindex $edges 2]
        dict set record capture_clock [lindex $edges 6]
        dict set record launch_edge [lindex $edges 1]
        dict set record capture_edge [lindex $edges 5]
        dict set record relation [expr {[lindex $edges 5] - [lindex $edges 1]}]
        dict set record launch_arrival [lindex $networks 1]
        dict set record capture_arrival [lindex $networks 3]
        dict set record slack $slack
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $capture -> value]} {
            dict set record uncertainty $value
        }
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $capture -> value]} {
            dict set record crpr $value
        }
        if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library \S+ time} $capture -> value]} {
            dict set record library $value
        }
        lappend records $record
    }
    return $records
}

# Returns a dict of count, worst slack (ns), records and the number of ends
# under set_max_delay or set_min_delay. Endpoint pins in skip are left out.
proc timed_paths {from to side {skip {}}} {
    set skip [dict merge $::scan_skip $skip]
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set options [list -from $from -to $to -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]

    set count 0
    set worst {}
    set worst_pin {}
    set bounded 0
    foreach end [find_timing_paths {*}$options] {
        if {[dict exists $skip [get_full_name [$end pin]]]} {
            continue
        }
        incr count
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [$end pin]
        }
        if {[$end is_path_delay]} {
            incr bounded
        }
    }

    set scratch $::out_dir/${::timing_mode}_${::timing_corner}_paths.tmp
    report_checks {*}$options -format full -digits 3 > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    file delete $scratch
    set records [lmap record [path_records $text] {
        expr {[dict exists $skip [dict get $record end]] ? [continue] : $record}
    }]
    if {[llength $records] != $count} {
        fail "$side: the timer gives $count endpoints, its report [llength $records]"
    }
    return [dict create count $count worst $worst worst_pin $worst_pin records $records bounded $bounded]
}

# Single-cycle edge relations of a launch and capture clock, for flops and
# for scan lockup latches, which open on the launch clock's low phase.
proc single_cycle {from to side latch} {
    set launch [expr {[[get_clocks $from] period] * 1e9}]
    set capture [expr {[[get_clocks $to] period] * 1e9}]
    set relation [expr {$side eq "setup" ? min($launch, $capture) : 0.0}]
    return [expr {$latch ? $relation - $launch / 2.0 : $relation}]
}

# Relations as {ns endpoints ...}, latch launches marked
proc relations {records} {
    set result {}
    foreach record [lsort -real -index 0 [lmap record $records {list [dict get $record relation] [dict get $record latch]}]] {
        lassign $record relation latch
        dict incr result [expr {$latch ? "latch:" : ""}][format %.3f $relation]
    }
    return $result
}

proc check_relations {name side records} {
    foreach record $records {
        set expected [single_cycle [dict get $record launch_clock] [dict get $record capture_clock] \
            $side [dict get $record latch]]
        if {abs([dict get $record relation] - $expected) > 0.002} {
            fail [format "%s %s: %s to %s timed over %.3f ns, single cycle is %.3f ns" $name $side \
                [dict get $record start] [dict get $record end] [dict get $record relation] $expected]
            return
        }
    }
}

proc dict_get_default {dictionary args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return {}
}

proc worst_record {records} {
    set worst {}
    foreach record $records {
        if {$worst eq "" || [dict get $record slack] < [dict get $worst slack]} {
            set worst $record
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Scan data inputs in the functional mode
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0 by case analysis, so no register
# takes its scan data input (SCD), but the timer still applies the library's
# SCD checks: in run R1 a top chain link (u_coef/coef_data[36] into
# u_inport/smp_data2[15]/SCD, clk_s4 to clk_smp) and the partitions' lockup
# latch links were timed as functional crossings. Those endpoints are shift
# paths; the shift mode times them with scan_en at 1. In the functional mode
# they are counted and left out of every figure below.
set scan_skip {}
if {$timing_mode eq "func"} {
    set channel [open $sdc_file]
    set sdc_text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_case_analysis 0 \[get_ports scan_en\]} $sdc_text]} {
        fail "$sdc_file does not hold scan_en at 0, so scan data inputs stay in the crossings"
    } else {
        foreach pin [get_pins -hierarchical */SCD] {
            dict set scan_skip [get_full_name $pin] 1
        }
    }
    note "\nscan data inputs (SCD) left out: [dict size $scan_skip], with scan_en held at 0 by $sdc_file"
}

# ----------------------------------------------------------------------------
# Crossings by clock pair
# ----------------------------------------------------------------------------
set clocks [lmap clock $crossing_clocks {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
note "\ncrossings ([join $clocks {, }])"
note [format "  %-8s %-8s %-5s %9s %9s  %s" from to check endpoints wns_ns "capture minus launch edge (ns endpoints)"]
if {[llength $clocks] < 2} {
    note "  one clock in this mode, no crossing"
}
set pair_paths {}
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        foreach side {setup hold} {
            progress "pair $from to $to, $side"
            set paths [timed_paths [get_clocks $from] [get_clocks $to] $side]
            dict set pair_paths $from $to $side $paths
            if {![dict get $paths count]} {
                note [format "  %-8s %-8s %-5s %9d %9s" $from $to $side 0 -]
                continue
            }
            note [format "  %-8s %-8s %-5s %9d %9.3f  %s" $from $to $side [dict get $paths count] \
                [dict get $paths worst] [relations [dict get $paths records]]]
            check_relations "$from to $to" $side [dict get $paths records]
            if {[dict get $paths bounded]} {
                fail "$from to $to $side: [dict get $paths bounded] endpoints timed by a path delay"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Crossing groups
# ----------------------------------------------------------------------------
set groups_file $out_dir/${timing_mode}_${timing_corner}_groups.txt
set paths_file $out_dir/${timing_mode}_${timing_corner}_crossing_paths.rpt
close [open $paths_file w]
if {$timing_mode eq "func"} {
    # Register pins of each clock, by name
    foreach clock $clocks {
        set launch_pins($clock) {}
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            dict set launch_pins($clock) [get_full_name $pin] $pin
        }
        set capture_pins($clock) {}
        foreach pin [all_registers -data_pins -clock [get_clocks $clock]] {
            dict set capture_pins($clock) [get_full_name $pin] $pin
        }
    }

    set group_paths {}
    set captured {}
    set launched {}
    foreach {name from to launch_pattern capture_pattern expected} $crossing_groups {
        set launch [dict filter $launch_pins($from) script {pin object} {regexp $launch_pattern $pin}]
        set capture [dict filter $capture_pins($to) script {pin object} {regexp $capture_pattern $pin}]
        if {![dict size $launch] || ![dict size $capture]} {
            if {![dict size $launch]} {
                fail "group $name: launch pattern matches no $from register clock pin"
            }
            if {![dict size $capture]} {
                fail "group $name: capture pattern matches no $to register data pin"
            }
            foreach side {setup hold} {
                dict set group_paths $name $side [dict create count 0 worst {} worst_pin {} records {} bounded 0]
            }
            continue
        }
        if {$from ne $to} {
            dict set captured $from $to [dict merge [dict_get_default $captured $from $to] $capture]
            dict set launched $from $to [dict merge [dict_get_default $launched $from $to] $launch]
        }
        foreach side {setup hold} {
            progress "group $name, $side"
            set paths [timed_paths [dict values $launch] [dict values $capture] $side]
            dict set group_paths $name $side $paths
            if {[dict get $paths count] != $expected} {
                fail "group $name $side: [dict get $paths count] endpoints timed, the RTL gives $expected"
            }
        }
    }

    # Every other crossing: pair paths into pins outside the groups' capture
    # sets, and paths from outside a group's launch set into its capture set.
    foreach side {setup hold} {
        set other [dict create count 0 worst {} worst_pin {} records {} bounded 0]
        foreach from $clocks {
            foreach to $clocks {
                if {$from eq $to} {
                    continue
                }
                progress "other, $from to $to, $side"
                set capture [dict_get_default $captured $from $to]
                set parts [list [dict get $pair_paths $from $to $side]]
                if {[dict size $capture]} {
                    set parts [list [timed_paths [get_clocks $from] [get_clocks $to] $side $capture]]
                    set launch [dict_get_default $launched $from $to]
                    set rest [dict values [dict filter $launch_pins($from) script {pin object} {
                        expr {![dict exists $launch $pin]}
                    }]]
                    if {[llength $rest]} {
                        lappend parts [timed_paths $rest [dict values $capture] $side]
                    }
                }
                foreach part $parts {
                    dict incr other count [dict get $part count]
                    dict incr other bounded [dict get $part bounded]
                    dict set other records [concat [dict get $other records] [dict get $part records]]
                    set worst [dict get $part worst]
                    if {$worst ne "" && ([dict get $other worst] eq "" || $worst < [dict get $other worst])} {
                        dict set other worst $worst
                        dict set other worst_pin [dict get $part worst_pin]
                        dict set other worst_from $from
                    }
                }
            }
        }
        dict set group_paths other $side $other
        if {![dict get $other count]} {
            fail "group other $side: no endpoint"
        }
    }

    # Group table and the figures for the summary of all corners
    note "\ncrossing groups (relation: capture minus launch edge; skew: capture minus launch clock arrival)"
    note [format "  %-12s %-8s %-8s %-5s %9s %8s %8s %8s %8s %7s  %s" group launch capture check \
        endpoints slack_ns relation launch_ns capture_ns skew_ns "worst pair"]
    set groups_channel [open $groups_file w]
    set group_clocks [dict create other {any any}]
    foreach {name from to launch_pattern capture_pattern expected} $crossing_groups {
        dict set group_clocks $name [list $from $to]
    }
    dict for {name sides} $group_paths {
        lassign [dict get $group_clocks $name] from to
        if {[dict get $sides setup count] != [dict get $sides hold count]} {
            fail "group $name: [dict get $sides setup count] endpoints timed for setup, [dict get $sides hold count] for hold"
        }
        foreach side {setup hold} {
            set paths [dict get $sides $side]
            set records [dict get $paths records]
            set worst [worst_record $records]
            set entry [dict create group $name side $side launch_clock $from capture_clock $to \
                count [dict get $paths count] slack [dict get $paths worst] \
                relations [relations $records]]
            if {![llength $records]} {
                note [format "  %-12s %-8s %-8s %-5s %9d %8s" $name $from $to $side 0 -]
                puts $groups_channel $entry
                continue
            }
            foreach key {start end relation launch_arrival capture_arrival uncertainty crpr library} {
                dict set entry $key [dict get $worst $key]
            }
            dict set entry skew [format %.3f [expr {[dict get $worst capture_arrival] - [dict get $worst launch_arrival]}]]
            puts $groups_channel $entry
            note [format "  %-12s %-8s %-8s %-5s %9d %8.3f %8.3f %9.3f %10.3f %7.3f  %s -> %s" $name \
                $from $to $side [dict get $paths count] [dict get $paths worst] [dict get $worst relation] \
                [dict get $worst launch_arrival] [dict get $worst capture_arrival] [dict get $entry skew] \
                [dict get $worst start] [dict get $worst end]]

            check_relations "group $name" $side $records
            if {[dict get $paths bounded]} {
                fail "group $name $side: [dict get $paths bounded] endpoints timed by a path delay"
            }
            if {[dict get $paths worst] < 0} {
                fail [format "group %s %s slack %.3f ns" $name $side [dict get $paths worst]]
            }

            set launch_clock [expr {$name eq "other" ? [dict get $paths worst_from] : $from}]
            report_checks -from [get_clocks $launch_clock] -to [dict get $paths worst_pin] \
                -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
                -format full_clock_expanded -digits 3 >> $paths_file
        }
    }
    close $groups_channel
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
progress "crossings reported"
check_setup -verbose > $out_dir/${timing_mode}_${timing_corner}_check_setup.rpt
set channel [open $out_dir/${timing_mode}_${timing_corner}_check_setup.rpt]
set unconstrained 0
set unconstrained_pins {}
set listing {}
foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
        note "check_setup: $count $what"
        set listing $what
        if {$what eq "unconstrained endpoints"} {
            set unconstrained $count
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$listing eq "unconstrained endpoints"} {
            lappend unconstrained_pins $name
        }
    } elseif {![regexp {^(\s*|\[WARNING STA-\d+\].*)$} $line]} {
        fail "check_setup line not understood: $line"
    }
}
close $channel
note "\nunconstrained endpoints: $unconstrained"
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints"
}
report_checks -unconstrained -path_delay max -group_path_count 50 -format end \
    > $out_dir/${timing_mode}_${timing_corner}_unconstrained.rpt

# Each unconstrained endpoint is traced to its worst launch register, so that
# the crossing clocks that reach it are named. Only the first 500 are traced.
set reached {}
set untraced [expr {max(0, [llength $unconstrained_pins] - 500)}]
foreach name [lrange $unconstrained_pins 0 499] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        incr untraced
        continue
    }
    foreach end [find_timing_paths -unconstrained -through $pin -path_delay max \
            -group_path_count 1 -endpoint_path_count 1] {
        set start [get_full_name [[[$end path] start_path] pin]]
        set cell [join [lrange [split $start /] 0 end-1] /]
        foreach clock [dict_get_default $register_clock $cell] {
            if {$clock in $crossing_clocks} {
                dict incr reached $clock
            }
        }
    }
}
if {$untraced} {
    note "unconstrained endpoints not traced: $untraced"
}
foreach clock $clocks {
    set count [dict_get_default $reached $clock]
    note "unconstrained endpoints reached from $clock: [expr {$count eq "" ? 0 : $count}]"
    if {$count ne ""} {
        fail "$count unconstrained endpoints reached from $clock"
    }
}

# ----------------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------------
# Besides the crossing groups, every endpoint of the mode is judged: in the
# shift mode there is one clock and no crossing, so a chain link between two
# trees of the top (run R1: u_coef/coef_data[36] into
# u_inport/smp_data2[15]/SCD, hold -0.187 ns at the slow corner) was printed
# and judged by nothing. The functional mode leaves out the scan data inputs
# as above. The negative endpoints are listed, up to 20 a check.
proc judged_worst {delay} {
    set worst ""
    set listed 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
        set pin [get_full_name [$end pin]]
        if {[dict exists $::scan_skip $pin]} {
            continue
        }
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {[incr listed] <= 20} {
            note [format "  %-5s %8.3f ns  %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack $pin]
        }
    }
    return [list $worst $listed]
}
note "\nendpoints with negative slack[expr {$timing_mode eq "func" ? ", scan data inputs left out" : ""}]"
foreach {delay check} {max setup min hold} {
    lassign [judged_worst $delay] worst count
    if {$count} {
        fail [format "worst %s %.3f ns on %d endpoints" $check $worst $count]
    } else {
        note "  $check: none"
    }
}

note "\nworst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns (every endpoint)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    note "\nFAIL"
    foreach failure $failures {
        note "  $failure"
    }
    close $report
    exit 1
}
note "\nPASS"
close $report
