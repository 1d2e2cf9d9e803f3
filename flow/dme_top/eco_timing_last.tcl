# ============================================================================
# eco_timing_last.tcl : dme_top timing ECO, first session of the last round
# ============================================================================
# The last round runs eco_timing.tcl with its setup repair limited to cell
# sizing and pin swaps: it adds no buffer, and so no net, and its reroute
# touches only the nets on the cells it resizes. The rounds before it buffer
# long nets; the last round mends what their reroutes left (RC7: one
# electrical change; RC9: setup -0.184 ns on 7 endpoints after round 2,
# where round 2 had mended -0.351 ns with 12 resized cells and 21 swaps and
# no buffer). In RC9's third round the buffering move stopped the session:
# RSZ-0074, the repair could not build the tree of net _02992_ (three pins,
# two of them in one global-routing cell) from its global route.
#
# repair_timing is wrapped for this session only; every other command of
# eco_timing.tcl runs as in the rounds before.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
    set at [lsearch -exact $args -sequence]
    if {$at < 0} {
        error "eco last round: repair_timing called without -sequence: $args"
    }
    lset args [expr {$at + 1}] "sizeup,swap"
    puts "eco last round: repair_timing $args"
    eco_repair_timing {*}$args
}
source flow/dme_top/eco_timing.tcl
