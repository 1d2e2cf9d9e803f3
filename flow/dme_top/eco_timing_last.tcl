# ============================================================================
# eco_timing_last.tcl : dme_top timing ECO, first session of the last round
# ============================================================================
# The last round runs eco_timing.tcl with its setup repair limited to
# removing buffers, sizing cells and swapping pins: it adds no buffer, and so
# no net, and its reroute touches only the nets on the cells it removes or
# resizes. The rounds before it buffer long nets; the last round mends what
# their reroutes left (RC7: one electrical change; RC9: setup -0.184 ns on 7
# endpoints after round 2). In RC9's third round the buffering move stopped
# the session: RSZ-0074, the repair could not build the tree of net _02992_
# (three pins, two of them in one global-routing cell) from its global route.
# Run without the buffering move, that round read +0.031 ns on its wires
# (with their 3% margin) and sign-off -0.067 ns on the same path
# (u_combiner/rot_q1[2] to product_q1[27], slow corner), a gap of 0.098 ns;
# the path runs through nine sg13g2_buf_1 in series (rebuffer12785 to
# rebuffer12794, 1.0 ns) that an earlier repair strung on it. So this round
# may remove buffers, and repairs setup to 0.15 ns: that gap and the 0.05 ns
# of the rounds before.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
    set at [lsearch -exact $args -sequence]
    if {$at < 0} {
        error "eco last round: repair_timing called without -sequence: $args"
    }
    lset args [expr {$at + 1}] "unbuffer,sizeup,swap"
    set at [lsearch -exact $args -setup_margin]
    if {$at < 0} {
        error "eco last round: repair_timing called without -setup_margin: $args"
    }
    lset args [expr {$at + 1}] 0.15
    puts "eco last round: repair_timing $args"
    eco_repair_timing {*}$args
}
source flow/dme_top/eco_timing.tcl
