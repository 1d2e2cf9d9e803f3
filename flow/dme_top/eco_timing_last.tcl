# ============================================================================
# eco_timing_last.tcl : dme_top timing ECO, first session of rounds 3 and 4
# ============================================================================
# Rounds from the third on (TOP_ECO_ROUNDS in top.mk) run eco_timing.tcl
# with its setup repair limited to removing buffers, sizing cells and
# swapping pins: they add no buffer, and so no net, and their reroutes touch
# only the nets on the cells they remove or resize. The rounds before them
# buffer long nets; the later rounds mend what those reroutes left (RC7: one
# electrical change; RC9: setup -0.184 ns on 7 endpoints after round 2). In
# RC9's third round the buffering move stopped the session: RSZ-0074, the
# repair could not build the tree of net _02992_ (three pins, two of them in
# one global-routing cell) from its global route. Run without the buffering
# move, that round read +0.031 ns on its wires (with their 3% margin) and
# sign-off -0.067 ns on the same path (u_combiner/rot_q1[2] to
# product_q1[27], slow corner), a gap of 0.098 ns; the path runs through
# nine sg13g2_buf_1 in series (rebuffer12785 to rebuffer12794, 1.0 ns) that
# an earlier repair strung on it. So these rounds may remove buffers, and
# repair setup to 0.15 ns: that gap and the 0.05 ns of the rounds before.
# In RC9 they removed none, and round 3's reading came out 0.28 ns above
# the extraction after its reroute (runs/rc9.rst, section 5).
rename repair_timing eco_repair_timing
proc repair_timing {args} {
    set at [lsearch -exact $args -sequence]
    if {$at < 0} {
        error "eco round $::eco_round: repair_timing called without -sequence: $args"
    }
    lset args [expr {$at + 1}] "unbuffer,sizeup,swap"
    set at [lsearch -exact $args -setup_margin]
    if {$at < 0} {
        error "eco round $::eco_round: repair_timing called without -setup_margin: $args"
    }
    lset args [expr {$at + 1}] 0.15
    puts "eco round $::eco_round: repair_timing $args"
    eco_repair_timing {*}$args
}
source flow/dme_top/eco_timing.tcl
