# ============================================================================
# flat_exceptions.tcl : SDC timing exceptions and their written reasons
# ============================================================================

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

# ----------------------------------------------------------------------------
# Exceptions of one SDC file
# ----------------------------------------------------------------------------
# The reason of an exception is the comment block right above it, with ruled
# lines left out. A blank line or a command between them ends the block, so
# an exception below a section title alone has no reason.
proc sdc_exceptions {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set exceptions {}
    set comment {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
            if {![regexp {^[-=#\s]*$} $text]} {
                lappend comment [string trim $text]
            }
            continue
        }

        set first [expr {$index + 1}]
        set command [string trim $line]
        while {[string index $command end] eq "\\" && $index + 1 < [llength $lines]} {
            incr index
            set command "[string range $command 0 end-1] [string trim [lindex $lines $index]]"
        }

        if {[regexp {^(\S+)} $command -> word] && $word in $::exception_commands} {
            lappend exceptions [dict create file $path line $first command $command \
                reason [join $comment " "]]
        }
        set comment {}
    }
    return $exceptions
}

# ----------------------------------------------------------------------------
# Clocks named literally on each side of an exception
# ----------------------------------------------------------------------------
# The words after an option, a bracketed command taken whole
proc option_values {command option} {
    set values {}
    set start 0
    while {[regexp -indices -start $start -- "(?:^|\\s)${option}\\s+" $command match]} {
        set position [expr {[lindex $match 1] + 1}]
        if {[string index $command $position] eq "\["} {
            set depth 0
            for {set end $position} {$end < [string length $command]} {incr end} {
                set character [string index $command $end]
                if {$character eq "\["} {
                    incr depth
                } elseif {$character eq "\]"} {
                    incr depth -1
                    if {!$depth} {
                        break
                    }
                }
            }
        } else {
            regexp -indices -start $position {\S+} $command word
            set end [lindex $word 1]
        }
        lappend values [string range $command $position $end]
        set start [expr {$end + 1}]
    }
    return $values
}

# Clock names of a value such as [get_clocks {a b}], or "?" for anything else
proc clock_names {value} {
    set names {}
    set body [string trim $value]
    if {[regexp {^\[list\s+(.*)\]$} $body -> inner]} {
        set body $inner
    }
    while {[regexp {^\s*\[get_clocks\s+\{?([^\]\}]*)\}?\s*\](.*)$} $body -> list rest]} {
        lappend names {*}$list
        set body $rest
    }
    if {[string trim $body] ne "" || ![llength $names]} {
        return ?
    }
    return $names
}

# Returns {from_clocks to_clocks}, where a side left open is "*" and a side
# that names anything but literal clocks is "?". set_clock_groups returns
# one list per group.
proc literal_clocks {command} {
    if {[string match set_clock_groups* $command]} {
        return [lmap value [option_values $command -group] {clock_names $value}]
    }

    set sides {}
    foreach option {from to} {
        set values [concat [option_values $command -$option] \
            [option_values $command -rise_$option] [option_values $command -fall_$option]]
        if {![llength $values]} {
            lappend sides *
            continue
        }
        set names {}
        foreach value $values {
            set clocks [clock_names $value]
            if {$clocks eq "?"} {
                set names ?
                break
            }
            lappend names {*}$clocks
        }
        lappend sides $names
    }
    return $sides
}

# True when an exception names only the given clocks, on both sides or on
# one side with the other left open, or puts two of them in different groups.
proc names_only {command clocks} {
    set sides [literal_clocks $command]
    if {[string match set_clock_groups* $command]} {
        set touched 0
        foreach group $sides {
            foreach clock $group {
                if {$clock in $clocks} {
                    incr touched
                    break
                }
            }
        }
        return [expr {$touched > 1}]
    }

    lassign $sides from to
    if {$from eq "*" && $to eq "*"} {
        return 0
    }
    foreach side [list $from $to] {
        if {$side eq "?"} {
            return 0
        }
        if {$side eq "*"} {
            continue
        }
        foreach clock $side {
            if {$clock ni $clocks} {
                return 0
            }
        }
    }
    return 1
}
