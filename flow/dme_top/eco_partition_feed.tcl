# ============================================================================
# eco_partition_feed.tcl : a faster last pad on each partition's clk_smp
#                          trunk of the routed top (first session of ECO
#                          round 7)
# ============================================================================
# The clock stage pads each partition trunk so that the partition's clk_smp
# registers land on the planned mean (cts.tcl). The partition's own tree
# spans 0.572 ns around its mean since its trees were padded to their window
# (late SRAM read branches, u_dbuf ram1_q), so on run RC9c's final top the
# latest clk_smp sinks, in u_ant3, arrived at 5.209 ns at the slow corner
# against the 5.1 ns limit, and clk_smp spread 0.807 ns over every level
# against 0.7 (make clock-check), while the top's own registers began at
# 4.401 ns. This session takes each partition's clk_smp trunk pad from
# sg13g2_dlygate4sd1_1 to sg13g2_buf_2, which moves the partition's clk_smp
# registers about 0.17 ns earlier at the slow corner and 0.08 ns at the fast
# one; the clk_s2 and clk_s4 trunks stay. On RC10's final top the paths
# between the top and the partitions kept at least 1.66 ns of setup (slow)
# and 0.57 ns of hold (fast) with that change (runs/rc10.rst). It stops on a
# pad of any other kind. The round's hold sessions then read every corner
# and mode.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl
source flow/dme_top/eco_common.tcl
source flow/dme_ant/clocks.tcl
source flow/dme_top/clocks.tcl

if {$eco_round != 7} {
    error "eco partition feed: FLOW_ECO_ROUND is $eco_round, not 7"
}
set feed_from sg13g2_dlygate4sd1_1
set feed_to   sg13g2_buf_2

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
        error "eco partition feed: no trunk_${partition}_clk_smp_0"
    }
    set driver {}
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match pad_${partition}_clk_smp_* [$driver getName]] ||
        [[$driver getMaster] getName] ne $feed_from} {
        error "eco partition feed: trunk_${partition}_clk_smp_0 is not fed by a\
            $feed_from pad_${partition}_clk_smp_* cell"
    }
    lappend pads $partition $driver
}

proc report_feeds {label} {
    foreach {partition pad} $::pads {
        puts [format "eco partition feed: %s %s clk_smp pin %.3f ns (slow, %s)" $label \
            $partition [pin_arrival $partition/clk_smp clk_smp slow] [[$pad getMaster] getName]]
    }
}
report_feeds before

eco_write_before
set before [eco_read_before]
remove_fillers
global_route -start_incremental
foreach {partition pad} $pads {
    replace_cell [get_cells [$pad getName]] $feed_to
}
eco_legalize $before
report_feeds after
# As in eco_timing.tcl, the changed nets get their guides in this session,
# and -allow_congestion keeps the route to them.
global_route -end_incremental -allow_congestion
save_stage eco${eco_round}_setup
