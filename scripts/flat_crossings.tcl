# ============================================================================
# flat_crossings.tcl : crossing groups of every corner in one table
# ============================================================================

set out_dir  $::env(FLAT_OUT)
set corners  $::env(FLAT_CORNERS)
set sdcs     $::env(FLAT_SDCS)
set crossing_clocks {clk_smp clk_s2 clk_s4}
set group_keys {group side launch_clock capture_clock count slack relations}
set pair_keys  {start end relation launch_arrival capture_arrival uncertainty crpr library skew}

source scripts/flat_exceptions.tcl

set failures {}
set lines {}

proc fail {text} {
    lappend ::failures $text
}

proc line {{text ""}} {
    lappend ::lines $text
}

proc dict_or_empty {dictionary args} {
    return [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : ""}]
}

proc figure {entry key} {
    if {$entry eq "" || ![dict exists $entry $key] || [dict get $entry $key] eq ""} {
        return -
    }
    return [format %.3f [dict get $entry $key]]
}

# Relations as "8.695 (384)", latch launches marked
proc relation_text {relations} {
    set parts {}
    dict for {relation count} $relations {
        if {[regexp {^latch:(.*)$} $relation -> value]} {
            lappend parts "latch $value ($count)"
        } else {
            lappend parts "$relation ($count)"
        }
    }
    return [join $parts ", "]
}

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------
# Each func session leaves its report and one line of figures per group and
# check. A missing file, a line that is no such record, or a group that one
# corner lacks fails the summary.
set groups {}
set figures {}
set sources {}
foreach corner $corners {
    set report_path $out_dir/func_$corner.rpt
    set groups_path $out_dir/func_${corner}_groups.txt
    if {![file exists $report_path] || ![file exists $groups_path]} {
        fail "func $corner: no report or group figures in $out_dir"
        continue
    }

    set channel [open $report_path]
    set report [read $channel]
    close $channel
    foreach key {{top netlist} {partition netlist} {top parasitics} {partition parasitics}} {
        if {[regexp -line "^${key}:\\s+(.*)$" $report -> value]} {
            dict set sources $corner $key $value
        } else {
            fail "func $corner: no line '$key' in $report_path"
        }
    }
    if {![regexp -line {^(PASS|FAIL)$} $report -> verdict]} {
        fail "func $corner: no verdict in $report_path"
    } elseif {$verdict eq "FAIL"} {
        set reasons ""
        regexp {\nFAIL\n(.*)$} $report -> reasons
        foreach reason [split [string trim $reasons] \n] {
            fail "func $corner: [string trim $reason]"
        }
    }

    set channel [open $groups_path]
    set records [split [string trim [read $channel]] \n]
    close $channel
    foreach record $records {
        if {[catch {dict size $record}] || [llength [lmap key $group_keys {
                expr {[dict exists $record $key] ? [continue] : $key}}]]} {
            fail "func $corner: figures not understood: $record"
            continue
        }
        set name [dict get $record group]
        if {$name ni $groups} {
            lappend groups $name
        }
        dict set figures $name [dict get $record side] $corner $record
    }
}

foreach name $groups {
    foreach side {setup hold} {
        set counts {}
        foreach corner $corners {
            if {![dict exists $figures $name $side $corner]} {
                fail "group $name $side: no figures at the $corner corner"
                continue
            }
            set entry [dict get $figures $name $side $corner]
            lappend counts [dict get $entry count]
            if {![dict get $entry count]} {
                fail "group $name $side: no endpoint at the $corner corner"
            } elseif {[dict get $entry slack] < 0} {
                fail [format "group %s %s slack %.3f ns at the %s corner" $name $side [dict get $entry slack] $corner]
            }
        }
        if {[llength [lsort -unique $counts]] > 1} {
            fail "group $name $side: endpoints differ between corners ($counts)"
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
line "Crossings among clk_smp, clk_s2 and clk_s4, mode func"
line
foreach corner $corners {
    if {![dict exists $sources $corner]} {
        continue
    }
    line "$corner corner"
    dict for {key value} [dict get $sources $corner] {
        line [format "  %-21s %s" $key: $value]
    }
}
line
line "Slack is the least of the group at each corner. Relation is the capture"
line "edge minus the launch edge of the worst setup path, as the timer used it."
line "Skew is the capture minus the launch clock arrival of the worst pair,"
line "for setup at the slow corner and for hold at the fast corner."
line

set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
set hold_corner [expr {"fast" in $corners ? "fast" : [lindex $corners end]}]
set slack_width [expr {8 * [llength $corners]}]
set header [format "%-12s %-8s %-8s %9s %8s  %-${slack_width}s  %-${slack_width}s  %s" \
    Group Launch Capture Endpoints Relation "Setup slack (ns)" "Hold slack (ns)" "Skew (ns)"]
set units [format "%-12s %-8s %-8s %9s %8s " "" "" "" "" (ns)]
foreach side {setup hold} {
    append units " "
    foreach corner $corners {
        append units [format " %7s" $corner]
    }
}
append units [format "  %6s %6s" setup hold]
line $header
line $units
line [string repeat - [string length $units]]
foreach name $groups {
    set setup [dict_or_empty $figures $name setup $setup_corner]
    set hold [dict_or_empty $figures $name hold $hold_corner]
    if {$setup eq "" || $hold eq ""} {
        continue
    }
    set row [format "%-12s %-8s %-8s %9d %8s " $name [dict get $setup launch_clock] \
        [dict get $setup capture_clock] [dict get $setup count] [figure $setup relation]]
    foreach side {setup hold} {
        append row " "
        foreach corner $corners {
            append row [format " %7s" [figure [dict_or_empty $figures $name $side $corner] slack]]
        }
    }
    append row [format "  %6s %6s" [figure $setup skew] [figure $hold skew]]
    line $row
}

# ----------------------------------------------------------------------------
# Worst pairs and relations
# ----------------------------------------------------------------------------
line
line "Worst pair of each group, check and corner (ns). Arrivals are the clock"
line "network delays of the launch and capture registers, derated."
line
line [format "%-12s %-6s %-5s %7s %8s %6s %7s %7s %7s %7s %7s  %s" Group Corner Check Slack Relation \
    Launch Capture Skew Uncert CRPR Library "Launch register -> capture pin"]
foreach name $groups {
    foreach side {setup hold} {
        foreach corner $corners {
            set entry [dict_or_empty $figures $name $side $corner]
            if {$entry eq "" || ![dict exists $entry start]} {
                continue
            }
            if {[llength [lmap key $pair_keys {expr {[dict exists $entry $key] ? [continue] : $key}}]]} {
                fail "group $name $side $corner: worst pair not complete"
                continue
            }
            line [format "%-12s %-6s %-5s %7s %8.3f %6.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" $name \
                $corner $side [figure $entry slack] [dict get $entry relation] \
                [dict get $entry launch_arrival] [dict get $entry capture_arrival] [dict get $entry skew] \
                [dict get $entry uncertainty] [dict get $entry crpr] [dict get $entry library] \
                [dict get $entry start] [dict get $entry end]]
        }
    }
}

line
line "Relations of every endpoint, in ns with the number of endpoints (latch: launched by a"
line "scan lockup latch, which opens on the low phase)"
line
foreach name $groups {
    foreach side {setup hold} {
        set seen {}
        foreach corner $corners {
            set entry [dict_or_empty $figures $name $side $corner]
            if {$entry ne ""} {
                lappend seen [relation_text [dict get $entry relations]]
            }
        }
        set seen [lsort -unique $seen]
        line [format "%-12s %-5s %s" $name $side [join $seen " / "]]
        if {[llength $seen] > 1} {
            fail "group $name $side: relations differ between corners"
        }
    }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# Every exception of the SDCs with the comment above it as its reason. None
# may lie among clk_smp, clk_s2 and clk_s4. The corner sessions check the
# same for the exceptions as the timer resolved them.
line
line "Exceptions and their reasons"
foreach sdc $sdcs {
    if {![file exists $sdc]} {
        fail "no SDC $sdc"
        continue
    }
    set exceptions [sdc_exceptions $sdc]
    line
    line "$sdc: [llength $exceptions] exceptions"
    foreach exception $exceptions {
        set command [dict get $exception command]
        set reason [dict get $exception reason]
        line "  line [dict get $exception line]: $command"
        line "    reason: [expr {$reason eq "" ? "NONE" : $reason}]"
        if {$reason eq ""} {
            fail "exception without a reason at $sdc line [dict get $exception line]: $command"
        }
        if {[names_only $command $crossing_clocks]} {
            fail "exception among [join $crossing_clocks {, }] at $sdc line [dict get $exception line]: $command"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {![llength $groups]} {
    fail "no crossing group figures"
}
line
if {[llength $failures]} {
    line FAIL
    foreach failure $failures {
        line "  $failure"
    }
} else {
    line PASS
}

set channel [open $out_dir/crossings.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
