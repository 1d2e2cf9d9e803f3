# ============================================================================
# setup.tcl : libraries, corners and stage databases
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {![info exists corners]} {
    set corners {slow fast}
}
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set stdcell_corner {slow slow_1p08V_125C  fast fast_1p32V_m40C  typ typ_1p20V_25C}
set macro_corner   {slow slow_1p08V_125C  fast fast_1p32V_m55C  typ typ_1p20V_25C}

# The 2P SRAMs are only in the kit's own library folder, the 1P ones also in
# the platform folder.
proc macro_view {name kind suffix} {
    foreach dir [list $::platform_dir $::sram_dir] {
        set path $dir/$kind/$name$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view $name$suffix in the platform or the kit"
}

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner \
        $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner \
            [macro_view $macro lib _[dict get $macro_corner $corner].lib]
    }
    if {[info exists extra_libs]} {
        foreach lib [dict get $extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view $macro lef .lef]
}
if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::design
}

proc load_stage {stage} {
    read_db $::build/$stage.odb
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

# The flow leaves the scan enable free, so that repair also sees the shift
# paths. Sign-off holds it in each mode by case analysis. Recovery and removal
# are timed as sign-off times them, or hold repair may slow the reset tree.
proc read_constraints {} {
    read_sdc $::flow_sdc
    unset_case_analysis [get_ports $::scan_enable]
    sta::set_recovery_removal_checks_enabled 1
    read_rc
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
# Sign-off scales extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. The platform's estimates are scaled alike for each
# corner, so that repair before extraction sees the same wires.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_rc {} {
    set channel [open $::platform_dir/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach corner $::corners {
        set scale [dict get $::rc_scale $corner]
        foreach line $lines {
            if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command arguments]} {
                continue
            }
            if {[regexp -- {-capacitance (\S+)} $arguments -> value]} {
                regsub -- {-capacitance \S+} $arguments "-capacitance [expr {$value * $scale}]" arguments
            }
            $command -corner $corner {*}$arguments
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The adjustments leave Metal2 and Metal3 room for pin access. They are set
# only for the router, because the placer inflates cells from them.
proc set_layers {{adjust 0}} {
    set_routing_layers -signal $::min_route_layer-$::max_route_layer
    if {$adjust} {
        set adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
        if {[info exists ::route_adjustments]} {
            set adjustments $::route_adjustments
        }
        dict for {layer value} $adjustments {
            set_global_routing_layer_adjustment $layer $value
        }
    }
}
