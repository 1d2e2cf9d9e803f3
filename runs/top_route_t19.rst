.. ===========================================================================
.. top_route_t19.rst : dme_top at the 2:1 outline, runs T18, A20 and T19
.. ===========================================================================

==============================================
Runs T18, A20 and T19: the top's route and ECO
==============================================

1. Runs
=======

T18 reran the flow of run T16 at 7 threads. Its global route and detailed
route followed T16's figures exactly (24,374, 12,662, 12,268, 3,241, 1,903,
1,701, 1,404, 1,295, 1,165, 1,022 and 562 markers after iteration 10), so
the flow repeats at a pinned thread count. The machine stopped in iteration
11, and no database of T18 was kept.

A20 rebuilt the partition from the sources at 8 threads on a new machine,
with the flow of run A19. Every figure repeated A19's: mean tree insertion
at the slow corner 1.995 ns (clk_smp), 2.177 ns (clk_s2) and 1.878 ns
(clk_s4), and sign-off (``signoff run signoff/dme_ant.toml --record``)
**SIGNOFF PASS dme_ant** with setup slack +0.635 ns and hold slack
+0.031 ns, 448,280 um2 of cells and 22.761 mW.

T19 is the top on A20's views, from the flow of 85e130b at 8 threads, with
the clock-tree changes of section 2 and the timing ECO of section 3.

2. Clock slew in the top's tree
===============================

A trial route of the T16 flow (two detailed-route iterations, extracted,
read by ``signoff run --only clocks``) read 349.5 ps of clock slew at the
typical corner against 150 ps, on 48 pins. Three causes were found in the
tree stage:

- The SRAM branches grouped their sinks into leaves by x alone, so one leaf
  (``sram_clock_0_0``, a sg13g2_buf_4 with seven sinks) spanned
  346 x 733 um, 1.73 mm of wire, and read 0.825 ns at the slow corner; a
  sg13g2_buf_16 there read 0.199 ns.
- The sizing step chose its nets by their CLOCK signal type, which the nets
  that the flow builds by hand (SRAM branches, trunks, pads) do not carry,
  so it never saw them. It now takes the nets that the timer traces
  (``sta::find_all_clk_nets``).
- Each root mux (sg13g2_mux2_2, the largest mux) drove its taps, branches
  and trunks itself: 0.224 ns (clk_s4), 0.194 ns (clk_smp) and 0.151 ns
  (clk_s2) at the slow corner on the placement estimate.

The fixes, in ``flow/dme_top/clocks.tcl`` and ``cts.tcl``: the SRAM sinks
are split in two dimensions into leaves of at most seven; with more than
four leaves, the leaves are shared among branch buffers placed halfway
between the chain's end and their centroid (one branch buffer over
1,060 um had read 0.236 ns); a sg13g2_buf_16 beside each root mux drives
its loads (the root nets then read 0.11 ns); sizing works on the timer's
clock nets, and runs once more after the setup repair. On T19's tree
stage, the clock nets that the sizing step reads over 0.10 ns at the slow
corner went from 8 (roots 0.268 to 0.477 ns, with the SRAM leaves unseen)
to 9, all roots and trunks at 0.101 to 0.151 ns.

One discrepancy stays unexplained: two SRAM leaves (``sram_clock_0_3`` and
``sram_clock_1_6``, sg13g2_buf_8 over 700 to 870 um) read 0.25 and
0.22 ns at the slow corner when the tree stage's database is opened in a
new session, while the tree stage's own sizing read them under 0.10 ns,
twice. The timing ECO sizes them on the extracted wires (section 3).

3. The timing ECO on a trial route
==================================

The ECO (``eco_timing.tcl``, ``eco_hold.tcl``, ``eco_route.tcl``, sharing
``eco_common.tcl``) was first run on a trial route of T19's tree: the
global route and one detailed-route iteration (23,831 markers), in a copy
of the build. Every session ran. On those wires:

- extraction and repair took setup from -5.473 ns to +0.075 ns at the
  slow corner, with 25 resized cells in design repair and 17 in setup
  repair;
- the clock sizing took four buffers one size up (the two SRAM leaves of
  section 2 among them, at 0.267 and 0.216 ns), and three nets behind a
  sg13g2_buf_16 stayed over 0.20 ns (0.47 to 0.53 ns on these unfinished
  wires); such nets are now split between the driver and a second
  sg13g2_buf_16 on the same input;
- hold repair, one corner and mode a session, put in 15 buffers (fast,
  func, from -0.10 ns) and 10 (fast, shift, from -0.08 ns); the typical
  and slow passes found nothing;
- the first reroute took 2,261 nets, since every net of a cell with a
  reconnected pin counted as touched; counting only the reconnected pins'
  nets, 337 (327 after the split).

The detailed route of the trial was stopped in its first ECO iteration,
since the trial's wires were not finished.

4. T19's route
==============

To be completed from the run's logs.
