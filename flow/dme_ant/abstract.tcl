# ============================================================================
# abstract.tcl : dme_ant LEF and timing view of one corner
# ============================================================================
source flow/dme_ant/settings.tcl
set corners [list $::env(FLOW_CORNER)]
source flow/common/setup.tcl

# The routed partition is read with its extracted parasitics. Before routing,
# the placed database is read.
set source place
if {[info exists ::env(FLOW_SOURCE)]} {
    set source $::env(FLOW_SOURCE)
}
load_stage $source
file mkdir $build/abstract

# The views are written from the SDC without its driving cells, which would
# otherwise be counted into every arc that starts at a port.
set channel [open $flow_sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell.*$} $text {} text
set channel [open $build/abstract/view.sdc w]
puts $channel $text
close $channel

if {$source eq "place"} {
    read_sdc $build/abstract/view.sdc
    source $platform_dir/setRC.tcl

    # Until the partition's own tree is built, a trial tree is built here and
    # not saved, so that each clock pin shows the load and latency of a tree
    # rather than those of 3,000 bare clock pins.
    clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
        -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    # The SDC places its port delays at the mean arrival, so the parasitics
    # are read before it, and again after its loads.
    set spef $build/[file dirname $source]/6_final.spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $build/abstract/view.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

foreach clock {clk_smp clk_s2 clk_s4} {
    puts [format "%s: %s tree mean insertion %.3f ns" $clock $source [mean_clock_arrival $clock]]
}

write_timing_model -library_name dme_ant_[lindex $corners 0] -cell_name dme_ant \
    $build/abstract/dme_ant_[lindex $corners 0].lib

if {[lindex $corners 0] eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/dme_ant.lef
}
