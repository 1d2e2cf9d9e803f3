# ============================================================================
# flat_parasitics.tcl : both levels' parasitics on the flat netlist
# ============================================================================
# Shared by the flat timing (flat_timing.tcl) and the clock check
# (clock_insertion.tcl). Both link dme_top and its four partition copies as
# one flat netlist (link_design without -hier), in which a net that crosses a
# partition's edge is one net under the top's name. With the hierarchy kept
# and each level's SPEF read on its own, the timer joined no parasitics at
# the partitions' pins and left every top net that ends at one without wires
# (coef_data[36] read 0 fF of wire, and the hold of the scan link on it
# 0.9 ns short of sign-off's).

# Joins the top's and the partition's SPEF into one SPEF of the flat netlist
# (scripts/flat_spef.py) and returns its path; an error names the cause.
proc flat_join_spef {top_spef ant_spef out_spef partitions} {
    set partial $out_spef.[pid]
    if {[catch {exec python3 scripts/flat_spef.py $top_spef $ant_spef $partial {*}$partitions} joined]} {
        file delete -force $partial
        error "the levels' parasitics could not be joined: $joined"
    }
    # sessions of several modes may write the same file, so it is renamed
    # into place whole
    file rename -force $partial $out_spef
    puts $joined
    return $out_spef
}

# Drivers whose net has a load and no parasitics, or only part of them, each
# as "name (reason)"
proc flat_unannotated_drivers {} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated {}
    set section ""
    # an output pin on no net (the tree's dummy loads) makes the net lookup
    # warn once per pin (STA-0101)
    suppress_message STA 101
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
            set section [expr {$partial ne "" ? "partial" : "none"}]
            continue
        }
        set name [string trim $line]
        if {$section eq "" || $name eq ""} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            lappend unannotated "$name (not found)"
            continue
        }
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$section eq "partial"} {
            lappend unannotated "$name (partly annotated)"
        } elseif {[llength $loads]} {
            lappend unannotated "$name ([llength $loads] loads)"
        }
    }
    unsuppress_message STA 101
    return $unannotated
}
