# ============================================================================
# handoff_check.tcl : one OpenROAD read-back of hand-off views
# ============================================================================
# Started by scripts/handoff_check.py, which reads the HANDOFF lines of the log.

set step   $::env(HANDOFF_STEP)
set level  $::env(HANDOFF_LEVEL)
set dir    $::env(HANDOFF_DIR)
set ant    $::env(HANDOFF_ANT)
set name   $::env(HANDOFF_NAME)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_suffix  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffix  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc fail {view text} {
    puts "HANDOFF FAIL $view $text"
}

proc result {kind key value} {
    puts "HANDOFF RESULT $kind $key $value"
}

# One line a pin, because the log breaks lines of over 4 kB.
proc result_pins {key pins} {
    foreach pin [lsort $pins] {
        result pin $key $pin
    }
}

proc need {path} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_physical {} {
    read_lef [need $::platform_dir/lef/sg13g2_tech.lef]
    read_lef [need $::platform_dir/lef/sg13g2_stdcell.lef]
    foreach sram $::srams {
        read_lef [need $::sram_dir/lef/$sram.lef]
    }
    if {$::level eq "dme_top"} {
        read_lef [need $::ant/dme_ant.lef]
    }
}

proc read_timing {corner} {
    read_liberty [need $::platform_dir/lib/sg13g2_stdcell_[dict get $::cell_suffix $corner].lib]
    foreach sram $::srams {
        read_liberty [need $::sram_dir/lib/${sram}_[dict get $::sram_suffix $corner].lib]
    }
    if {$::level eq "dme_top"} {
        read_liberty [need $::ant/dme_ant_$corner.lib]
    }
}

proc read_netlist {corner} {
    read_physical
    read_timing $corner
    read_verilog [need $::dir/$::level.v]
    link_design $::level

    set ports [lmap port [get_ports *] {
        format %s:%s [get_full_name $port] [get_property $port direction]
    }]
    result_pins netlist $ports

    # Every instance needs a timing view as well as its LEF master.
    set block [ord::get_db_block]
    set missing {}
    foreach inst [$block getInsts] {
        if {[sta::find_liberty_cell [[$inst getMaster] getName]] eq ""} {
            lappend missing "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $missing]} {
        fail $::level.v "[llength $missing] instances without a Liberty cell, first [lrange $missing 0 2]"
    }
    result instances $corner [llength [$block getInsts]]
}

# ----------------------------------------------------------------------------
# Abstract views: LEF and Liberty pins
# ----------------------------------------------------------------------------
proc check_views {} {
    set lef $::dir/$::level.lef
    read_physical
    read_lef [need $lef]
    set master [[ord::get_db] findMaster $::level]
    set supplies {}
    if {$master eq "NULL" || $master eq ""} {
        fail $::level.lef "no MACRO $::level"
    } else {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                lappend pins [$mterm getName]:[string tolower [$mterm getIoType]]
            }
        }
        result_pins lef $pins
        result supplies lef [join [lsort $supplies]]
        result size lef "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    }

    foreach corner {slow typ fast} {
        set view $::level\_$corner.lib
        read_liberty [need $::dir/$view]
        set cell [get_lib_cells -quiet $::level\_$corner/$::level]
        if {$cell eq ""} {
            fail $view "no cell $::level in library $::level\_$corner"
            continue
        }
        # write_timing_model gives the supplies as plain input pins, which
        # are left out here and listed with the abstract's limits.
        set pins {}
        foreach pin [get_lib_pins -quiet -of_objects $cell] {
            if {[$pin is_bus] || [get_name $pin] in $supplies} continue
            lappend pins [get_name $pin]:[get_property $pin direction]
        }
        result_pins $corner $pins
    }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics of one corner
# ----------------------------------------------------------------------------
proc check_parasitics {corner} {
    read_netlist $corner
    read_spef [need $::dir/$::level\_$corner.spef]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail $::level\_$corner.spef "annotation report not parsed"
        return
    }

    # A driver without parasitics is accepted only on a net with no load
    # (dummy clock loads, unused SRAM outputs, unread inputs).
    set loaded {}
    foreach line [split $text \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        if {[get_pins -quiet $driver] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        } elseif {[get_ports -quiet $driver] ne ""} {
            set net [get_nets -quiet $driver]
        } else {
            fail $::level\_$corner.spef "annotation report line not parsed: $driver"
            continue
        }
        if {$net eq "" || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            lappend loaded $driver
        }
    }
    if {[llength $loaded]} {
        fail $::level\_$corner.spef "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 2]"
    }
    result annotation $corner "unannotated $unannotated (loaded [llength $loaded]) partial $partial"
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
set reset_ports {rst_n hresetn}

proc reset_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    foreach start $starts {
        if {[get_ports -quiet [get_full_name $start]] eq ""
            || [get_full_name $start] ni $::reset_ports} {
            return 0
        }
    }
    return [expr {[llength $starts] > 0}]
}

proc check_constraints {mode} {
    set view $::level\_$mode.sdc
    read_netlist slow
    read_spef [need $::dir/$::level\_slow.spef]

    # As in the flow, the SDC counts its port delays from the mean arrival of
    # the built tree, so the parasitics are read ahead of it.
    set ::clock_tree_built 1
    sta::set_recovery_removal_checks_enabled 1
    read_sdc [need $::dir/$view]
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    result clocks $mode $clocks
    if {![llength $clocks]} {
        fail $view "defines no clock"
    }

    sta::redirect_string_begin
    check_setup -verbose
    set text [sta::redirect_string_end]
    puts $text

    # rst_n and hresetn are asynchronous and bounded by set_max_delay in both
    # modes, so they have no input delay, and an endpoint that only they reach
    # is accepted. Every other finding of check_setup fails.
    set section ""
    set accepted 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
            set section input_delay
        } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
            set section unconstrained
        } elseif {[regexp {^\s+(\S+)$} $line -> object] && $section eq "input_delay"
                  && $object in $::reset_ports} {
            incr accepted
        } elseif {[regexp {^\s+(\S+)$} $line -> object] && $section eq "unconstrained"
                  && [reset_endpoint $object]} {
            incr accepted
        } else {
            fail $view "check_setup: [string trim $line]"
        }
    }
    result accepted $mode "$accepted reset ports and reset-only endpoints"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
if {[catch {
    switch $step {
        views       { check_views }
        parasitics  { check_parasitics $::env(HANDOFF_CORNER) }
        constraints { check_constraints $::env(HANDOFF_MODE) }
        default     { error "unknown step $step" }
    }
} message]} {
    fail $name "stopped: $message"
    exit 1
}
puts "HANDOFF END $name"
