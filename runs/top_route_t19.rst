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

The trial's database, unrerouted, was then taken through ``final.tcl`` and
the project's own checks, to try the scripts on the new tree before a
finished route exists. Extraction of the unrerouted database wrote nets
whose wires no longer met their pins with an empty ``*CONN`` section, which
OpenSTA refuses (STA-1670); in the trial those nets were dropped from the
SPEF by a throw-away script, and 2,321 drivers read no parasitics. The
figures below are therefore those of unfinished wires and say only where
to look on the real route:

- ``make top-check-final`` and ``make tm2-final`` passed, and
  ``make scan-shift`` shifted all ten top chains.
- ``make clock-check``, slow corner, func mode: largest late arrival
  5.516 ns against 5.1 (``u_ofifo/write_pointer`` and its neighbours,
  behind a leaf that a long-wire buffer of the tree stage lengthens by
  0.25 ns), clk_smp spread over every level 0.736 ns and crossing
  registers clk_smp and clk_s4 0.814 ns against 0.7, generator roots
  0.118 ns apart against 0.1 (clk_s2 0.1 ns earlier than the other two).
  At the fast corner every item passed (roots 0.034 ns apart).
- ``make top-flat-final``: every named crossing group met setup and hold
  at the three corners; the group of other paths missed hold by 0.233 ns
  (slow) on a top scan link from ``u_coef/coef_data[36]`` (clk_s4) into the
  SCD pin of ``u_inport/smp_data2[15]`` (clk_smp), with 0.845 ns of clock
  skew between them, and the script refused two partition scan links from
  a clk_s4 lockup latch into a clk_smp flop's SCD pin, timed over 8.695 ns
  where a single cycle gives -8.695 ns.

4. T19's route
==============

Global routing after the tree left no overflow after 23 extra rounds
(3,319,120 um of wire). Repair on the routed estimate left setup at
-0.670 ns (clk_smp, 3,259 paths) and -2.732 ns (hclk, 296 paths), against
T16's -0.708 and -1.926 ns. Detailed routing at 8 threads, markers after
each iteration::

    T19   23,831  12,382  12,054  3,292  1,794  1,267  931  847  753
          614  322  222  213  180  141  141  126  216  137  72  67  55  52
    T16   24,374  12,662  12,268  3,241  1,903  1,701  1,404  1,295
          1,165  1,022  562  ...  496 (12)  ...  141 (15)

T19 went on to 49 after 25, 45 after 27, 10 after 29 and 8 after 34 to
36 (37 iterations). It was stopped in iteration 37 when the trial T21 was
stopped, since both runs' processes answered the same stop command, and
its database was not saved. The iterations took 4 to 6 minutes up to the
tenth and 8 to 15 minutes after it. After iteration 10 the markers stood in two spots of about
70 x 70 um: the east spot (2,340 to 2,410 um, 890 to 960 um), where the
column's east edge meets the channel between u_ant2 and u_ant3, with 158
partition-edge diodes in the window and most marker nets carrying one
(partition inputs shared by both east partitions, such as ``coef_data``,
``cmd_stop`` and ``corr_delay``), and the middle spot (1,990 to 2,110 um,
890 to 1,000 um), the dump select logic of sg13g2_a22oi_1 and
sg13g2_nand2_1 at about 0.29 signal pins a square micron. By iteration 20
the east spot had cleared (1 marker) and 65 of the 67 markers, nearly all
on Metal2, stood in the middle spot.

All 65 markers of the middle spot after iteration 20 lie within 1 um of
a pin of one of their nets (sg13g2_nand2_1, sg13g2_a22oi_1 and
sg13g2_a221oi_1 inputs): they are pin-access shorts between abutting
cells of the dump select, not a lack of tracks.

5. T20: diodes deeper and pin-dense bins padded (stopped)
=========================================================

T20 took T19's tree and changed the routing stage only: the diodes of the
partition inputs stand 20 to 80 um in from the pin instead of 10 to 40,
and every cell in a 20 um bin with more than 0.26 signal pins a square
micron (the densest hundredth) got a site of padding on each side before
legalization (809 cells; largest move 57.5 um). Global routing again left
no overflow, but detailed routing ran behind T19 from the fourth iteration
on (23,922, 12,363, 11,711, 2,399, 1,472, 1,207, 1,082, 979 and 966
markers), and the run was stopped after iteration 8. The changes stay out
of the flow.

6. T21: the marker spots padded (stopped)
=========================================

T21 took T19's tree and padded, before global routing, every cell in the
two spots where T19 kept its markers (1,990 to 2,160 um by 890 to
1,000 um, and 2,340 to 2,410 um by 890 to 960 um; 1,235 cells, largest
move 60.5 um). Detailed routing ran 23,820, 11,998, 11,648, 2,857, 1,499,
1,187, 1,101, 922 and 910 markers, behind T19 from the eighth iteration,
and the run was stopped after iteration 8 to free the machine for R1. Its
change stays out of the flow.

7. R1: ``make signoff`` from a clean checkout
=============================================

R1 is ``make signoff THREADS=7`` in a clean clone of 85e130b, with an empty
build folder. Its partition repeated A20 (the same views, byte for byte,
and **SIGNOFF PASS dme_ant**). Its top netlist differs from T19's only in
the source paths that synthesis writes into it, and at 7 threads its route
took another course: global routing without overflow, repair on the routed
estimate to -0.686 ns (clk_smp) and hclk as in T19, then detailed routing
to **no marker after 30 iterations**::

    R1    23,986  12,253  11,550  2,815  1,527  1,179  1,050  962  951
          737  419  330  215  198  88  87  86  86  40  34  32  32  10  10
          8  8  8  2  2  0

The antenna check then found 31 nets over the ratio; the stage's antenna
loop repaired them in three rounds (31, 2, 1 and then 0 nets), each with a
detailed route back to no marker (the first from 2,912 markers, in about
35 minutes).

The timing ECO then ran on the finished route:

- extraction at the slow corner read setup -3.479 ns and hold +0.075 ns;
  repair on the extracted wires took setup to -0.088 ns;
- clock sizing took four buffers one size up, among them the SRAM leaves
  ``sram_clock_0_3`` (0.221 ns) and ``sram_clock_3_4`` (0.218 ns), and
  split ``net11125`` (0.508 ns behind a sg13g2_buf_16, one of two loads
  moved); three nets stayed over 0.20 ns at the slow corner: the hclk leaf
  ``clknet_4_6__leaf_tap_hclk_centre_net_2`` (0.449 ns behind a
  sg13g2_buf_16, which the split pass left as it was, for a cause not yet
  found), ``net11127`` (0.386 ns) and the pad net
  ``pad_u_ant1_clk_s4_net_0`` (0.202 ns, behind a delay cell);
- the session ended at setup -0.076 ns and hold +0.175 ns;
- hold, one corner and mode a session: func fast from -0.04 ns with 7
  buffers, shift fast from -0.10 ns with 14 buffers; the typical and slow
  passes found nothing. The slow func pass then read setup at -1.40 ns:
  the hold buffers that the fast passes put on AHB paths (the fast passes
  check setup at the fast corner only) cost the hclk registers
  ``u_ahb/addr_word[*]``, ``size_ok`` and ``addr_write`` up to 1.4 ns at
  the slow corner. The ECO has no setup pass after the hold passes, so
  this miss goes to the final database;
- the reroute took 341 nets; its detailed route went from 3,287 markers
  to none in 8 iterations, and after one antenna round (5 nets) to none
  again.

The final files and GDS followed, then sign-off
(``signoff run signoff/dme_top.toml --record``, 4 hours into R1's
``make signoff``, 17 minutes of checks)::

    SIGNOFF FAIL dme_top (not signed off): 21 passed; failed: routing, lvs,
    parasitics, slack, clocks, electrical, levels, goals

- routing, lvs, parasitics: 103 of 31,407 signal nets open, all of them
  nets that the ECO's earlier sessions created (net12270 onwards, on the
  fanout and placement buffers of its design repair), each in up to nine
  pieces. In the reroute session, the incremental global route printed
  nothing and gave these nets no guides, so the detailed route, clean of
  markers, joined only their pin stubs. The trial route had not shown it,
  since its reroute was stopped before any check.
- slack: setup -0.388 ns at the slow corner on 3 of 6,885 endpoints
  (``u_ahb/size_ok`` to ``u_ahb/hold_wdata[1]``), +1.717 ns typical,
  +2.567 ns fast; hold +0.237 ns slow, +0.083 ns typical and -0.011 ns fast
  on one output port (``u_ofifo/out_data[26]`` to ``out_data[26]``); shift
  mode met at every corner; recovery +0.128 ns. Every hold row of run T5
  (up to -0.376 ns) and the typical and fast setup rows no longer fail.
- electrical: slew into the coefficient SRAMs' address and data pins
  (``u_coef_ram0/u_sram/A_ADDR[1]`` 1.024 ns against 0.595 at the slow
  corner, on nets that feed both SRAMs from one sg13g2_buf_8 round the
  pair) and 23 capacitance misses at the slow corner (351.6 fF worst).
- clocks, levels, goals: only pending rows of run T5 that no longer fail.
  The clock slew is 101.7 ps against 150 ps (T5: 227.8 ps; the trial of
  the T16 flow: 349.5 ps), and the hclk port skew 0.402 ns against 0.5.
- passed: drc (862 KLayout rules, no marker), antenna, ir (VDD 0.137%,
  1.65 mV; VSS 0.089%), power (117.35 mW at the workload, typical corner),
  equiv, crossings, gatesim, mutants, rtl, macros, grid, placement,
  corners, sdc, constrained, exceptions, bench, coverage, design, size,
  structure.

R1's ``make signoff`` summary (``build/signoff/summary.txt``)::

    ant-sign-off     pass   2264 s
    top-sign-off     FAIL  14422 s
    ant-check        pass      2 s
    top-check-final  pass      1 s
    tm2-final        pass      7 s
    clock-check      FAIL    177 s
    scan-shift       pass    308 s
    top-flat-final   FAIL    661 s
    fourstate        pass      0 s
    coverage         pass    104 s

The project's own checks on R1's final files, read from the same steps run
on a copy of its build:

- ``make top-check-final``: every item passes on the routed top (2.050:1,
  AHB worst port register 379.2 um).
- ``make tm2-final``: TopMetal2 spacing (TM2.bR) holds.
- ``make scan-shift``: all ten top chains shift.
- ``make clock-check``: fails at the slow corner in func mode: largest
  late-derated arrival 5.481 ns (limit 5.1) at ``u_ofifo`` pointer
  registers behind a clk_smp leaf that a long-wire buffer of the tree
  stage lengthens by about 0.25 ns, clk_smp spread over every level
  0.703 ns and crossing registers clk_smp and clk_s4 0.786 ns (limit 0.7);
  generator roots 0.094 ns apart (limit 0.1). The fast corner and shift
  mode pass (roots 0.031 ns apart).
- ``make top-flat-final``: fails. Every named crossing group meets setup
  and hold at the three corners (least hold 0.181 ns, dumps at the fast
  corner); the group of other paths misses hold by 0.239 ns (slow),
  0.143 ns (typical) and 0.095 ns (fast) on the top scan link from
  ``u_coef/coef_data[36]`` (clk_s4) into the SCD pin of
  ``u_inport/smp_data2[15]`` (clk_smp), with 0.850 ns of clock skew, and
  the script refuses two partition scan links from a clk_s4 lockup latch
  into an SCD pin of a clk_smp flop, timed over 8.695 ns where a single
  cycle gives -8.695 ns.

The cause of the open nets was confirmed on R1's database in a session of
its own: after ``global_route -start_incremental``, the touched nets'
wires destroyed and one pin of each taken off and put back,
``global_route -end_incremental`` reported "Routed nets: 0", and 103 of the
341 touched nets had no guide, the 103 open nets of sign-off. A full
``global_route`` after the wires are destroyed took 113 s and left none of
the 341 without a guide; the detailed route that followed started from
6,555 markers (R1's reroute: 3,287) and kept the other nets' wires.
At 82d2093 ``eco_route.tcl`` routed the whole top globally and stopped on
a touched net without a guide. Run R2 took R1's build from the last hold
pass through this reroute: every touched net had a guide, but the full
global route, after 100 rounds with congestion allowed, left 128 overflowed
spots (mostly in the column's middle), where the routing stage's had left
none. The detailed reroute still converged (6,555, 736, 687, 90, 62, 62
and 0 markers); the antenna check then found 16 nets, and after their
repair the detailed route refused the guides (DRT-0352, "Input route
guides are congested"), which stopped R2 before its final files. The
change was taken back out, so that the flow rebuilds R1's results.

8. Next steps
=============

- Give the ECO's new nets guides without a full global route: end each ECO
  session's incremental global route (``-end_incremental``) in the session
  that makes the change, as the routing stage's repair does, so that the
  reroute starts from guides for every net; R2's full global route left
  128 overflowed spots and the antenna round then stopped on them. Then run
  ``make signoff`` again from a clean checkout.
- Repair setup at the slow corner after the hold passes, or let the fast
  passes see the slow corner's setup on the hclk paths.
- Split the coefficient SRAMs' shared address and data nets at the column,
  one driver a side.
- Rebalance the clk_smp leaf behind the long-wire buffer in the tree stage
  (``make clock-check`` at the slow corner).
- Decide whether the flat script's func mode should hold the scan enable at
  0, as sign-off does, and read the lockup links it refuses.
- The detailed route converged at 7 threads and not in 37 iterations at 8;
  the markers stand longest at the dump selects' pins (pin-access shorts).
