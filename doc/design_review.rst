.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

=====================
Design review record
=====================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan added the R2
findings, and design work added the D findings. Each row gives the failing
case, its severity, the fix now in the specification or the design, and the
test or run that covers it. Section 2 says which of those exist and pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The clock budget summed to 4.6 ns at most, so partition sinks had to
       land within 0.2 ns to meet a 4.4 ns floor, and derate moved early
       arrivals outside it.
     - Serious
     - Insertion and skew read at the slow corner with late derate. Nominal
       mean 4.5 ns, every sink within 0.3 ns of it; partition tree 2.0 to
       2.3 ns; top trunks padded per partition.
     - Insertion and skew script on the flat layout, both corners
   * - DR-2
     - 69 sample input registers could not sit within 100 um of their pins
       in the 50 um west channel; the east and north interfaces alike.
     - Serious
     - Input registers over the first 400 um of the west channel, output
       registers over the last 400 um of the east channel, AHB registers at
       the north end of the centre column.
     - Top placement without legalization failure; CI floorplan check of
       port register distances
   * - DR-3
     - Unturned coefficient SRAMs left 25 um of the centre column for 97
       north-edge signals.
     - Serious
     - Both macros turned 90 degrees, side by side against the west side of
       the column's north end, pins facing east.
     - Top global route without overflow in the centre column
   * - DR-4
     - The hclk to clk_s4 handshake kept state across a reset of one side, so
       a write could be replayed or lost and a short hresetn could hang the
       next access.
     - Serious
     - Both ends cleared on either reset, ready flag from the released
       clk_s4 side, ERROR for an access in flight, minimum reset length of
       four clk_s4 periods.
     - Bench runs ``rst_smp``, ``rst_ahb`` and ``rst_both``
   * - DR-5
     - Port B of the two macros gave two words per cycle where a cubic
       window needs three in every other cycle, and the ends of the delay
       range met the write word or the packing register.
     - Serious
     - Even and odd words in separate macros, a window of samples in flops
       refilled ahead of use, newest samples in flops ahead of the SRAMs,
       usable range 0 to 2,047 stated, slew of one sample per slot.
     - Bench runs ``delay_ends`` and ``workload`` (FIGURE
       combined_per_kcycle) at INTERP_ORDER 2; the same two at
       INTERP_ORDER 3 by ``make order3``
   * - DR-6
     - The reset synchronizers were in the scan chains, and a 0 shifted into
       the clk_smp synchronizer cleared the chain being shifted.
     - Serious
     - In test_mode each reset wrapper passes its port straight to the flops.
     - Scan shift simulation of every chain, with patterns that hold 0 in
       each synchronizer stage
   * - DR-7
     - With a synchronizer per domain, the clk_s4 flops left reset eight
       cycles after the inputs started to accept samples and epochs.
     - Serious
     - One synchronizer resets every sample-domain flop, the dividers start
       one cycle later, and inputs open at slot 0 (edge E0+4).
     - Bench runs ``rst_smp`` (slot-0 alignment, samples and epochs right
       after release) and ``epoch_phase``
   * - DR-8
     - A plain counter raises clk_s4 on the falling edge of clk_s2, so the
       SDC would time clk_s2 to clk_s4 paths at 17.39 ns where silicon gives
       8.695 ns.
     - Serious
     - clk_s4 toggles only where clk_s2 rises.
     - RTL assertion in ``dme_clkgen``, active in every bench run; clk_s2 to
       clk_s4 path periods in the flat timing report
   * - DR-9
     - 925 um of clock wire to the generator does not fit 0.3 ns.
     - Minor
     - 0.45 ns budgeted.
     - Insertion script, segment figures
   * - DR-10
     - The SRAM read margin was overstated; a late SRAM clock leaves 0.44 ns.
     - Minor
     - SRAM clock pin and its DOUT flops on one leaf branch within 0.1 ns.
     - Routed slow-corner timing of the SRAM read paths
   * - DR-11
     - Port budgets timed against a 4.5 ns mean arrival model the neighbours'
       5.1 ns trees 0.6 ns early.
     - Minor
     - -max port delays also timed against a clock with 5.1 ns of latency.
     - Top SDC, ``signoff run --early`` and the timing check
   * - DR-12
     - The clk_s4 to clk_smp reload is hold-limited, not setup-limited.
     - Minor
     - Hold padding expected on the 96 reload bits per partition.
     - Fast-corner hold in sign-off and the flat report
   * - DR-13
     - Muxes alone do not match the roots; the divider adds 0.3 to 0.45 ns.
     - Minor
     - Delay cell on the clk_smp root, roots within 0.1 ns.
     - Insertion script, generator root figures
   * - DR-14
     - An asynchronous divider reset can cut a clk_s4 high phase below the
       SRAM's minimum pulse width.
     - Minor
     - Divider flops take the reset synchronously.
     - Pulse-width check in sign-off; the RTL assertion of DR-8
   * - DR-15
     - The top unit table summed to 13,500 cells.
     - Minor
     - Register port planned at 3,500 cells.
     - Cell counts at first synthesis (runs/)
   * - R2-1
     - No unit produced the phase that the reload loads, so the accumulator
       drifted by the cubic terms and lost the accumulated phase at each
       reload.
     - Serious
     - The sequential multiplier forms sky ratio times the model's delay at
       the segment's first slot, modulo one turn, plus the loop's phase
       correction, and the reload loads it (specification 4.4).
     - Bench runs ``workload`` and ``segments`` against the model
   * - R2-2
     - Partition hold sign-off assumed aligned clocks, while the top may
       deliver clk_smp 0.4 ns after clk_s2 or clk_s4.
     - Serious
     - The partition SDC adds 0.4 ns of inter-clock hold uncertainty, and the
       top's trunks are checked against the same figure.
     - Partition hold sign-off; flat timing report
   * - R2-3
     - A reset of one domain during a register transfer could write a mixture
       of old, new and cleared bits into the other.
     - Serious
     - Held address and data have no reset, each foreign reset is
       synchronized before it clears anything, and the toggles pass one stage
       more than that clear.
     - Bench runs ``rst_ahb`` and ``rst_both`` (write whole or not at all)
   * - R2-4
     - A gap in one stream's valid could shift that antenna by a sample.
     - Serious
     - Every clk_smp cycle is one sample slot; an invalid sample is stored as
       zero and every pointer advances (specification 3.1).
     - Bench run ``valid_gaps``
   * - R2-5
     - Output pauses accumulate until the FIFO overflows, with no defined
       result.
     - Serious
     - A full FIFO discards the new sample without stalling, counts it in
       LOSS and sets OVERFLOW (specification 3.7).
     - Bench run ``fifo``
   * - D-1
     - An unannounced epoch leaves no time to read segment 0 and compute its
       phase before the first sample needs them.
     - Serious
     - ARM loads segment 0 and computes its phase; only an epoch while armed
       starts the timeline (specification 4.1).
     - Bench runs ``workload`` and ``epoch_phase``
   * - D-2
     - A 48-bit delay wraps from 2,047.9 to -2,048 when a correction pushes
       it up, and would then clamp to 0.
     - Serious
     - The delay sum is kept in 49 bits and clamped at both ends.
     - Bench run ``delay_ends``
   * - D-3
     - A loop correction finishing near a preparation tick has no defined
       segment.
     - Minor
     - Applied at the first preparation tick at least 32 ticks after the
       window; between the bounds the order is free and tests avoid it.
     - Bench run ``loop``; the case generator asserts the rule
   * - D-4
     - Slots just before the epoch can reach the accumulator after the
       clk_s4 offset register already holds segment 0's value.
     - Serious
     - The slot record carries an idle select that loads zero.
     - Bench run ``epoch_phase``
   * - D-5
     - A delay jump of more than one sample (ARM from idle, a new segment)
       cannot be followed by the tap window.
     - Serious
     - The integer delay slews by one sample per slot, with a step flag.
     - Bench runs ``delay_ends`` and ``workload``
   * - D-6
     - With both coefficient SRAMs against the west side of the column (the
       fix of DR-3), their supply via stacks closed Metal5 over their whole
       height and they covered u_ant0's port edge; the output FIFO SRAMs
       covered the south partitions' edges. Top global route overflowed by
       2,748 in the centre column.
     - Serious
     - Partition ports on the lowest 190 um of the port edge, so the four
       mirrored copies bring them to the die's middle; one coefficient SRAM
       on each side of the column, facing the middle, lifted above u_ant0's
       ports. This changes the plan's floorplan and has not yet been
       reviewed as the plan was.
     - Top global route without overflow (run T2: 30 left)

   * - R3-1
     - The outline of run T5 is 1.78:1 and carries an 83 um strip over both
       north partitions that neither cells nor wires can use.
     - Serious
     - No north strip. The coefficient SRAMs, turned, hang from the north
       edge back to back in the middle of the column, with the AHB pins and
       registers on both sides. Partitions of 1,483.20 x 918.54 um give a die
       of 3,776.64 x 1,886.22 um (2.002:1).
     - Top floorplan check (ratio, dead area, SRAM places); top global route
       without overflow; die-area goal
   * - R3-2
     - The partition's 398 ports in 190 um of edge were its routing hot
       spot: 50 minutes of detailed routing in run A6, and both timing ECO
       reroutes stalled there. The pin section described whole-edge pins.
     - Serious
     - The stretch follows from the outline (114.06 um below the turned
       SRAMs), on Metal3 and Metal5 at one track, with a cell-free escape
       zone behind it. The timing ECO legalizes only new and resized cells
       and reroutes only their nets.
     - Partition detailed route and ECO reroute converging, with markers per
       iteration in the run record
   * - R3-3
     - The neighbour clock kept 5.1 ns at every corner, so ``out_ready``
       setup failed at the typical and fast corners against a neighbour that
       no corner gives, and output hold against the neighbour was not timed.
     - Serious
     - Neighbour latency 5.1 ns at the slow corner, 3.22 ns typical and
       2.18 ns fast, scaled as this block's tree (``doc/interface.rst``,
       section 2.5); ``-min`` output delays of ``out_*`` against it.
     - Sign-off slack at every corner and mode; the derivation
   * - R3-4
     - Top placement timed the partitions' registers with a fixed 2.15 ns
       insertion, while the views record their own mean.
     - Minor
     - Each partition clock pin's ideal latency is read from the view's
       recorded insertion (``dme_ant_slow_insertion.tcl``).
     - Top placement stage
   * - R3-5
     - Rail drop at the top's 60 um TopMetal1 pitch estimated at about 2%.
     - Found wrong
     - None: sign-off's ``ir`` check passed at both levels (runs A6 and T5).
       The README gives each level's measured drop.
     - Sign-off ``ir`` at both levels

2. Status of the covers
=======================

The state of each cover at the latest runs is listed below. A cover that has
not run is marked so; none of those counts as passed.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - ID
     - Cover
     - State
   * - DR-1
     - Insertion and skew script, flat layout
     - ``make clock-check`` on the routed top of the 2:1 outline (run R1):
       at the slow corner in func mode the largest late-derated arrival is
       5.481 ns against 5.1, the clk_smp spread over every level 0.703 ns
       and the clk_smp to clk_s4 crossing registers 0.786 ns against 0.7,
       all at one clk_smp leaf that a long-wire buffer lengthens; the
       generator roots are 0.094 ns apart (limit 0.1). The fast corner and
       shift mode pass. The cover fails on those three figures (T5 at the
       1.78:1 outline: roots 0.208 ns apart). Cause found on R1's placement:
       the tree pads were judged before legalization moved them, and every
       tree landed 0.05 to 0.33 ns late; the tree stage of 2cbe3ac lands the
       means at 4.38 to 4.53 ns (``runs/top_clock_pads.rst``). On run B1,
       routed and signed off with that tree stage, ``make clock-check``
       (both levels' parasitics joined on one flat netlist) passes every
       item: slow corner 5.070 ns largest arrival, clk_smp 0.486 ns and
       clk_s4 0.554 ns over every level, crossing registers 0.477 ns
       (clk_smp and clk_s4) and 0.246 ns (clk_smp and clk_s2), roots
       0.054 ns apart; fast corner 2.124 ns, spreads at most 0.249 ns, roots
       0.022 ns. The cover passes. The partition tree's own window (2.0 to
       2.3 ns) fails on B1, ``make tree-window``: clk_smp 1.995 ns, clk_s4
       1.878 ns. The partition's flow after release 1.0 passes it (runs
       T23 and T24 on RC3's routed partition: 2.204 / 2.132 / 2.179 ns and
       2.226 / 2.162 / 2.168 ns; ``runs/ant_tree_window.rst``), as does
       RC6, ``make signoff`` from a clean clone of d3efa3b (2.2177 /
       2.1542 / 2.1724 ns, partition SIGNOFF PASS); RC6's top stalled in
       its first timing ECO reroute (``runs/top_rc6.rst``), and RC7, the
       top rebuilt from its route stage on the same partition
       (``runs/top_rc7.rst``), reached a final top whose own sign-off
       fails hold (-1.193 ns), so the window is not yet met at both
       levels of one signed-off run. RC9, the top of RTL 2aaa709 on RC8's
       partition (views 2.218 / 2.154 / 2.172 ns, window met), reached a
       final top whose ``make clock-check`` fails at the slow corner:
       largest arrival 5.210 ns against 5.1 and clk_smp spread 0.808 ns
       over every level against 0.7, set by the partition's late branches
       (``u_ant3/u_dbuf/ram1_q``, 5.210 ns; clk_smp spans 0.572 ns inside
       each partition, 0.424 ns on B1); the fast corner and every other
       item pass (``runs/rc9.rst``, section 4). The cover fails on RC9. On
       RC12, RC9's top taken through ECO rounds 5 to 7, the partitions'
       clk_smp trunks come 0.17 ns earlier and the repeaters on the latest
       top clock paths are larger (round 7, ``eco_insertion.tcl``), and
       every item passes: slow corner 5.034 ns largest arrival, clk_smp
       0.629 ns and clk_s4 0.523 ns over every level, crossing registers
       0.574 ns (clk_smp and clk_s4) and 0.429 ns (clk_smp and clk_s2),
       roots 0.021 ns apart; fast corner 2.112 ns. The partition's window
       passes on the same partition (2.218, 2.154, 2.172 ns). The cover
       passes on RC12 (``runs/rc10.rst``, section 4).
   * - DR-2
     - Top placement; ``make top-check``
     - ``make top-check-final`` on the routed top of the 2:1 outline (runs
       R1 and B1) measures every port register's distance: B1 sample inputs
       308.3 um, combined output 338.1 um, AHB 378.7 um, none of 186
       registered ports beyond 400 um; the cover passes. Before, 8 of 83 AHB registers stood
       up to 432.8 um from their pins (T10a), placed in the far box because
       they lie more than three gates behind their ports; every first AHB
       register now goes to the middle of its ports' pins.
   * - DR-3
     - Top global route, centre column
     - Failed at the first top placement (overflow 2,748, run T1). After
       D-6 the overflow is 14 in the centre column and 16 in the east channel
       (run T2). With more Metal3 kept for the channels, the routed top has
       no overflow and no routing marker (runs T4 and T5), so the cover
       passes.
   * - DR-4, R2-3
     - ``rst_smp``, ``rst_ahb``, ``rst_both``
     - Pass.
   * - DR-5, D-2, D-5
     - ``delay_ends``, ``workload``, ``make order3``
     - Pass at both orders, FIGURE combined_per_kcycle 1000.
   * - DR-6
     - Scan shift simulation of every chain
     - ``make scan-shift`` passes on both levels' final netlists: all ten top
       chains and both partition chains return their pattern after exactly
       their flop count (runs A6, T4, T5).
   * - DR-7
     - ``rst_smp``, ``epoch_phase``
     - Pass.
   * - DR-8
     - RTL assertion; flat clk_s2 to clk_s4 periods
     - The assertion holds in every run. On the routed levels (run T5) the
       flat timing script times every clk_s2 to clk_s4 path from a flop over
       17.390 ns and from a lockup latch over 8.695 ns, all met.
   * - R2-1, D-1, D-4
     - ``workload``, ``segments``, ``epoch_phase``
     - Pass.
   * - R2-2
     - Partition SDC allowance; flat timing
     - The allowance is in the partition SDC. Flat timing on the routed
       levels of the 2:1 outline (run R1, script of f39ac73): every crossing
       group, the group of other paths included, meets setup and hold at the
       slow, typical and fast corners in func mode (least hold 0.095 ns,
       other, fast); the scan data inputs (14,639 SCD pins) are left out of
       the func mode, where the SDC holds ``scan_en`` at 0, and the shift
       mode times them. Since 2cbe3ac the script also judges every endpoint
       of each mode, and on R1 it fails the shift mode at the slow corner:
       hold -0.187 ns on seven top scan links into SCD pins (``u_inport``,
       ``u_ofifo``, ``u_coef``), between the top's clk_s4 and clk_smp trees,
       whose means R1's padding left 0.29 ns apart
       (``runs/top_clock_pads.rst``). Sign-off's shift mode reads +0.716 ns
       on the same pair. Cause found since: the script linked the levels
       hierarchically and read each SPEF apart, and every top net on a
       partition pin (1,184) was timed without wires; it now links one flat
       netlist with both SPEFs joined (``scripts/flat_spef.py``) and fails
       on any driver with loads left without parasitics. On E1h's round-3
       final the shift mode then passes at every corner (least hold
       +0.003 ns, fast) and the func mode reports sign-off's recovery item
       (-0.053 ns, slow) (``runs/top_eco_e1.rst``, section 9). On run B1,
       which sign-off passes at both levels, ``make top-flat-final`` passes:
       every crossing group meets setup and hold at the three corners (least
       group hold slack +0.120 ns, other, fast), every endpoint of both modes is met (func worst setup
       +0.121 ns, sign-off's figure; shift worst hold +0.041 ns, fast), and
       no driver with loads is left without parasitics. The cover passes.
   * - R2-4
     - ``valid_gaps``
     - Pass.
   * - R2-5
     - ``fifo``
     - Pass.
   * - D-3
     - ``loop``; generator assertion
     - Pass.
   * - D-6
     - Top global route
     - Passes on the routed top: no overflow (runs T4 and T5).
   * - R3-1
     - Top floorplan check; top global route; die-area goal
     - ``make top-check-final`` on the routed top of run R1: 2.050:1, no
       dead area, 3,866.40 x 1,886.22 um, 7,292,881 um2 within the goal
       (sign-off ``goals`` passes), SRAMs turned and back to back, every
       item passed. Global route after the tree: 905 overflows (T6), none
       from T9 on. The detailed route of the 2:1 top converged for the first
       time in R1 (``make signoff`` from a clean checkout of 85e130b at 7
       threads: no marker after 30 iterations; T16: 141 after 15; T19 at 8
       threads: 8 after 37, stopped), and again in B1 (29 iterations, then
       three ECO reroutes to 0 markers). ``make top-check-final`` passes on
       B1, and B1's top passes sign-off (routing: 0 opens, 0 shorts, 0
       violations). The cover passes.
   * - R3-2
     - Partition detailed route and ECO reroute
     - Passes: at the 114 um stretch, run A19 routed clean in seven
       detailed-route iterations (9,159, 3,744, 3,510, 139, 7, 1, 0
       markers), and its timing ECO's reroute of the 122 nets it touched
       converged (314 to 0, then 584 to 0 after one diode round). The three
       causes found on the way (detailed placer emptying the port zone,
       supply via stacks across the port wires, both pin layers full) are in
       ``runs/ant_route_a13.rst``. The partition passes sign-off (A19).
   * - R3-3
     - Sign-off slack at every corner; derivation
     - The derivation is in ``doc/interface.rst`` and the SDC. Sign-off on
       the routed top of run R1: setup at the typical (+1.717 ns) and fast
       (+2.567 ns) corners passes, where T5 missed out_ready by 0.172 and
       0.329 ns against the neighbour clock; output hold of out_* missed by
       0.011 ns at the fast corner on ``out_data[26]``. On run B1 every
       slack item passes at every corner and mode: setup +0.121 ns (slow,
       ``out_ready``), +1.657 (typical), +2.502 (fast); output hold
       +0.262 / +0.130 / +0.060 ns. The cover passes.
   * - R3-4
     - Top placement stage
     - In the flow: top placement reads ``dme_ant_slow_insertion.tcl`` of the
       views it is given (run T6).
   * - R3-5
     - Sign-off ``ir``
     - Found wrong: 0.042% in the partition (A6) and 0.103% in the top (T5);
       0.070% in the partition at the 2:1 outline (A19), 0.138% in the top
       at the 2:1 outline (B1).
