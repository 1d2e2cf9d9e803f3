# ============================================================================
# eco_common.tcl : dme_top timing ECO, what changed since the routed database
# ============================================================================
# The first session of the ECO (eco_timing.tcl) writes every cell of the
# routed database, with its location, master and the net on each pin, to
# build/dme_top/eco/before.txt. The later sessions compare with it: only new,
# moved, resized and reconnected cells are legalized, and only their nets
# and those of removed cells are rerouted.

# A cell is kept with its location, its master and the net on each pin
proc eco_cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

proc eco_write_before {} {
    set channel [open $::build/eco/before.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] {*}[eco_cell_state $inst]]
    }
    close $channel
}

proc eco_read_before {} {
    set before [dict create]
    set channel [open $::build/eco/before.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name location master pins
        dict set before $name [list $location $master $pins]
    }
    close $channel
    return $before
}

proc eco_unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [eco_cell_state $inst]}]
}

# Legalizes new, moved and resized cells; the rest are locked meanwhile.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lrange [dict get $before $name] 0 1] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Signal and clock nets on new, moved or resized cells, the nets on the pins
# that were reconnected, and the nets that a removed cell was on
proc eco_touched_nets {before} {
    set block [ord::get_db_block]
    set touched {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {[eco_unchanged $before $inst]} {
            continue
        }
        set state [eco_cell_state $inst]
        if {[dict exists $before $name] &&
            [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]} {
            # same place and master: only the pins whose net changed
            set old_pins [lindex [dict get $before $name] 2]
            set new_pins [lindex $state 2]
            foreach {pin net_name} [concat $old_pins $new_pins] {
                if {[dict exists $old_pins $pin] && [dict exists $new_pins $pin] &&
                    [dict get $old_pins $pin] eq [dict get $new_pins $pin]} {
                    continue
                }
                set net [$block findNet $net_name]
                if {$net ne "NULL"} {
                    lappend touched $net
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched $net
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $present $name]} {
            continue
        }
        foreach {pin net_name} [lindex $state 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                lappend touched $net
            }
        }
    }
    return [lsort -unique $touched]
}
