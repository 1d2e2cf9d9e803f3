# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# OpenROAD's scan_replace crashes on this kit once the grid exists, and
# swapMaster wants equal pin lists, so every flop is rebuilt under its own
# name with its nets. The scan inputs stay open until stitching.
proc scan_swap {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0

    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} {
            continue
        }
        set master [$db findMaster [dict get $::scan_twins $plain]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chain helpers
# ----------------------------------------------------------------------------
# Name of the port that clocks a register, through buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set net "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# A flop whose D comes straight from a register of another clock is the first
# stage of a synchronizer, and no chain may end there.
proc is_first_sync_stage {flop root} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
        return 0
    }
    return [expr {[clock_root [[$driver getInst] findITerm CLK]] ne $root}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Rows of flops in bands, alternately west to east and east to west
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chains run through the clock domains in the order given, each domain by
# location, and are cut into equal lengths. A lockup latch, open while the
# launching clock is low, is put wherever a chain changes clock tree.
proc scan_stitch {chains in_port out_port domain_order lockup_cell tie_cell} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set band  [expr {20 * [$block getDbUnitsPerMicron]}]
    set lockup_master [$db findMaster $lockup_cell]
    set tie_master    [$db findMaster $tie_cell]

    # Flops by clock domain
    set by_root [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        dict lappend by_root [clock_root [$inst findITerm CLK]] $inst
    }
    set roots [concat [lmap root $domain_order {expr {[dict exists $by_root $root] ? $root : [continue]}}] \
                      [lsort [lmap root [dict keys $by_root] {expr {$root in $domain_order ? [continue] : $root}}]]]
    set order {}
    set root_of [dict create]
    foreach root $roots {
        foreach inst [serpentine [dict get $by_root $root] $band] {
            lappend order $inst
            dict set root_of $inst $root
        }
    }

    # Equal lengths
    set total [llength $order]
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set members [lrange $order $first $last]

        # Keep the chain from ending on a synchronizer
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [is_first_sync_stage [lindex $members $end] [dict get $root_of [lindex $members $end]]]} {
            set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
            incr end -1
        }

        set source [[$block findBTerm "$in_port\[$chain\]"] getNet]
        set previous ""
        set lockups 0
        foreach flop $members {
            if {$previous ne "" && [dict get $root_of $previous] ne [dict get $root_of $flop]} {
                set name scan_lockup_${chain}_$lockups
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect [output_net $tie L_HI]
                set source [output_net $latch Q]
                lassign [$flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                incr lockups
            }
            [$flop findITerm SCD] connect $source
            set source [output_net $flop Q]
            set previous $flop
        }

        # The RTL ties the scan output low: move the port onto the last flop.
        set port [$block findBTerm "$out_port\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $source
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set iterms [$tied getITerms]
            if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
                odb::dbInst_destroy [[lindex $iterms 0] getInst]
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        lappend report [list $chain [llength $members] $lockups [[lindex $members end] getName]]
    }
    return $report
}
