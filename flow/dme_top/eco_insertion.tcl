# ============================================================================
# eco_insertion.tcl : clock insertion under its limit on the routed top
#                     (first session of ECO round 7)
# ============================================================================
# The clock stage pads each partition trunk so that the partition's clk_smp
# registers land on the planned mean (cts.tcl). The partition's own tree
# spans 0.572 ns around its mean since its trees were padded to their window
# (late SRAM read branches, u_dbuf ram1_q), so on run RC9c's final top the
# latest clk_smp sinks, in u_ant3, arrived at 5.209 ns at the slow corner
# against the 5.1 ns limit, and clk_smp spread 0.807 ns over every level
# against 0.7 (make clock-check), while the top's own registers began at
# 4.401 ns. This session
# - takes each partition's clk_smp trunk pad from sg13g2_dlygate4sd1_1 to
#   sg13g2_buf_2, which moves the partition's clk_smp registers about
#   0.17 ns earlier at the slow corner and 0.08 ns at the fast one (the
#   clk_s2 and clk_s4 trunks stay); on RC10's final top the paths between
#   the top and the partitions kept at least 1.66 ns of setup (slow) and
#   0.57 ns of hold (fast) with that change;
# - then takes every sg13g2_buf_1, _2 or _4 on the clock path of a top
#   register whose clk_smp, clk_s2 or clk_s4 arrives after
#   insertion_target at the slow corner
#   to sg13g2_buf_8. With the pads alone (RC11a) the latest sinks were top
#   clk_s4 registers of u_ahb at 5.104 ns, behind two sg13g2_buf_4 wire
#   repeaters (max_length11444, wire11443) on a 420 um branch; as
#   sg13g2_buf_8 they read 4.988 ns on RC11a's wires.
# It stops on a partition pad of any other kind. The round's hold sessions
# then read every corner and mode (runs/rc10.rst).
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl
source flow/dme_top/eco_common.tcl
source flow/dme_ant/clocks.tcl
source flow/dme_top/clocks.tcl

if {$eco_round != 7} {
    error "eco insertion: FLOW_ECO_ROUND is $eco_round, not 7"
}
set feed_from sg13g2_dlygate4sd1_1
set feed_to   sg13g2_buf_2
set insertion_target 5.0
set weak_repeaters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set repeater_to      sg13g2_buf_8

load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1
set_layers
source flow/dme_top/route_room.tcl

# Extraction in a session of its own, as in eco_timing.tcl; the hold
# sessions of this round read its corner copies.
file mkdir $eco_dir
set ::env(FLOW_EXTRACT_DB)   $build/$eco_source.odb
set ::env(FLOW_EXTRACT_SPEF) $eco_dir/route.spef
exec openroad -no_init -exit -threads $threads flow/dme_top/extract.tcl \
    >& $eco_dir/extract.log
read_corner_spefs $eco_dir/route.spef $corners
eco_read_constraints
set_propagated_clock [all_clocks]

# The last pad ahead of each partition's clk_smp trunk: the one whose output
# net holds the trunk's first buffer
set pads {}
foreach partition {u_ant0 u_ant1 u_ant2 u_ant3} {
    set first [$block findInst trunk_${partition}_clk_smp_0]
    if {$first eq "NULL"} {
        error "eco insertion: no trunk_${partition}_clk_smp_0"
    }
    set driver {}
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match pad_${partition}_clk_smp_* [$driver getName]] ||
        [[$driver getMaster] getName] ne $feed_from} {
        error "eco insertion: trunk_${partition}_clk_smp_0 is not fed by a\
            $feed_from pad_${partition}_clk_smp_* cell"
    }
    lappend pads $partition $driver
}

proc report_feeds {label} {
    foreach {partition pad} $::pads {
        puts [format "eco insertion: %s %s clk_smp pin %.3f ns (slow, %s)" $label \
            $partition [pin_arrival $partition/clk_smp clk_smp slow] [[$pad getMaster] getName]]
    }
}
report_feeds before
# The limit holds for the sample clocks; hclk has none
proc sample_clock_pins {} {
    set pins {}
    foreach pin [get_pins */CLK] {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] in {clk_smp clk_s2 clk_s4}} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}
set sample_pins [sample_clock_pins]
proc report_late_pins {label} {
    set worst 0.0
    set name ""
    foreach pin $::sample_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $worst} {
            set worst $arrival
            set name [get_full_name $pin]
        }
    }
    puts [format "eco insertion: %s latest top clock pin %s %.3f ns (slow)" $label $name $worst]
}
report_late_pins before

eco_write_before
set before [eco_read_before]
remove_fillers
global_route -start_incremental
foreach {partition pad} $pads {
    replace_cell [get_cells [$pad getName]] $feed_to
}

# Weak repeaters on the clock paths of the latest top registers
proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
set late 0
set repeaters [dict create]
foreach pin $sample_pins {
    if {[get_property $pin arrival_max_rise] <= $insertion_target} {
        continue
    }
    set clock_pin [sta::sta_to_db_pin $pin]
    incr late
    set iterm $clock_pin
    while {[set driver [clock_driver $iterm]] ne ""} {
        set master [[$driver getMaster] getName]
        if {$master in $weak_repeaters} {
            dict set repeaters [$driver getName] $master
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            break
        }
    }
}
dict for {name master} $repeaters {
    replace_cell [get_cells $name] $repeater_to
    puts "eco insertion: $name $master -> $repeater_to"
}
puts "eco insertion: $late top clock pins after $insertion_target ns,\
    [dict size $repeaters] repeaters on their paths"
report_late_pins "after"
eco_legalize $before
report_feeds after
# As in eco_timing.tcl, the changed nets get their guides in this session,
# and -allow_congestion keeps the route to them.
global_route -end_incremental -allow_congestion
save_stage eco${eco_round}_setup
