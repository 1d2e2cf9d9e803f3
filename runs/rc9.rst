.. ===========================================================================
.. rc9.rst : the top of run RC8 taken up at its route stage, run RC9
.. ===========================================================================

==================================================
Run RC9: the top from its route stage, RTL 2aaa709
==================================================

RC9 takes up RC8's build folder (``runs/rc8.rst``: clean clone from an
empty folder, RTL of 2aaa709) at the top's route stage, with the flow of
d574597, which splits that stage into three stages, each kept as a
database: global route and repair (``route_guides.odb``), detailed route
(``route_detail.odb``) and antenna rounds (``route.odb``). The antenna
rounds place a diode beside each gate of a violating net, with every other
cell locked, and reroute only those nets, on their guides and guides drawn
to the diodes, as the timing ECO's antenna rounds already did; in RC8 the
route stage's ``repair_antennas`` round, with its incremental global route,
stood at 83 markers after 14 iterations and three hours.

The clone was brought from d8d26f9 to d574597 and ``make top-final
FLOW_THREADS=12`` was run in it (02:15). Every stage up to the tree and its
hold passes was found up to date by its inputs' content and kept. The
partition's sign-off and own checks were run from the main working tree
with its ``build`` pointing at the same folder, whose flow and sources
were those of the clone (commits after d574597 up to the sign-off changed
only documents and records). The first session ended during the first
timing ECO round's reroute; a second session started the same command
again in the same clone, which it brought to 1e147c6 and then 07c4d73 for
the last ECO round (sections 3 and 5). The top's sign-off and own checks
were run from the main tree in the same way, at the commit of the flow
that built the database they read.

1. Partition sign-off
=====================

``make ant-sign-off THREADS=3`` from the main tree at d574597, on RC8's
partition (all stages found up to date), 39 minutes::

    figures: setup_slack_ns=0.10354 hold_slack_ns=0.022115 power_mw=22.811
             cell_area_um2=4.491e+05 wire_length_um=1.2442e+06 ir_drop 0.085 %
    SIGNOFF PASS dme_ant: 29 passed; not applicable: frozen, rebuilt,
             levels, faults, record

The figures went into ``runs/signoff.csv`` (``--record``). ``lock``
passed here (it was not applicable in RC8's clone). The partition's own
checks on the same database, run after it: ``make ant-check`` pass,
``make tree-window`` pass (clk_smp 2.218 ns, clk_s2 2.154 ns, clk_s4
2.172 ns in 2.0 to 2.3 ns), ``make scan-shift LEVELS=dme_ant`` pass, ``make
fourstate`` pass, ``make coverage`` pass (100% of lines and branches).

2. Top route
============

The global route and repair stage took 296 s and left no overflow (314
buffers in 282 nets, as RC8). The detailed route, now in a session of its
own that reads the guides from the database, took 3 h 11 min on 12
threads (beside the partition's sign-off and a CI run for part of it;
RC8: 2 h 33 min) and reached 0 markers after iteration 28, as RC8. Only
iteration 0 differed from RC8's; from iteration 1 every count is RC8's::

    iteration     0      1      2     3     4     5   6   7   8   9  10  11  12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28
    RC9      18,790 13,030 11,726 2,393 1,427 1,066 847 670 587 547 407 406 107 69 66 66  7  7  5  5  5  3  3  2  2  2  2  1  0
    RC8      24,193 13,030 11,726 2,393 1,427 1,066 847 670 587 547 407 406 107 69 66  -  7  -  -  -  5  3  -  2  -  -  -  1  0

The antenna check then found 43 nets, as RC8. The first antenna round
placed 145 diodes on them (73 with guides of their own) and its detailed
route went from 1,036 markers after iteration 0 to 0 after iteration 16;
iterations 4 and 5 took 24 and 17 minutes, at the dump selects beside the
clock generator (x 1,979 to 1,996 um, y 943 to 953 um, Metal2 to Metal4).
The second round found 4 nets, placed 13 diodes, and reached 0 after
iteration 3; no net was left over the ratio before a third. The antenna
stage took 1 h 26 min, where RC8's first ``repair_antennas`` round had not
ended after three hours.

The check lists every gate pin of a violating net, and the round placed a
diode beside each listed pin: 145 for 47 violated pins. Placing diodes only
beside the violated pins (commit 6cad394, reverted in 099a320 so that this
run's sign-off reads the flow it was built with) was tried on a copy of
``route_detail.odb`` with 4 threads: 47 diodes on 43 nets, 858 markers after
iteration 0 and 66 after iteration 1, against 1,036 and 301; the trial was
stopped there, when the run's own round had ended. It is the next change
for the antenna rounds of the route stage and the ECO.

3. Timing ECO
=============

The first round (flow of 715bfdb and d574597) read setup -2.640 ns and hold
+0.044 ns on the extracted top (RC7: -2.857 and +0.104 ns), made 62
electrical changes (setup -2.284 ns), repaired setup to -0.245 ns (RC7:
+0.072 ns), sized the clock buffers (hold +0.154 ns) and split two clock
nets, whose clones now stand beside the buffers they split (hold
+0.231 ns). Its six hold passes took 17 to 24 s each. The first session
ended at 08:20 during the reroute. ``make top-final FLOW_THREADS=12`` was
started again in the same clone at 14:40; every stage up to the reroute was
kept, and the reroute, which had saved its database before the stop, was
kept too.

Markers after each iteration of the three reroutes (``eco*_route.log``;
g: guides tiles iteration, s: stubborn tiles iteration)::

    iteration   0    1    2    3    4    5    6    7    8   9   10   11  12  13  14  15  16
    round 1  3,404  641  621  215  205  201  200  186  182 179  138  134  52  39g 39g 39g  0s
    round 2    745  303  235  162  160  153  145  145   94  94g 67g  67g  4s  4g  1s  1g  0s
    round 3     17    4    2    0

=====================================  ===============  ===============  ====================
timing ECO round                       1                2                3
=====================================  ===============  ===============  ====================
setup on the extraction                -2.640 ns        -0.351 ns        -0.184 ns
hold on the extraction                 +0.044 ns        +0.236 ns        +0.236 ns
electrical changes                     62               4                0
setup after repair                     -0.245 ns        +0.057 ns        +0.031 ns (see below)
clock nets split                       2                0                0
nets rerouted                          240              92               44
reroute                                1 h 18 min       1 h 42 min       2 min
antenna rounds                         1 net, 3 diodes  none             none
=====================================  ===============  ===============  ====================

Both long reroutes stood for their last hours at the east partitions' port
stretches' meeting point: round 1's 39 markers after iterations 13 to 15
all lay at x 2,350 to 2,400 um, y 900 to 950 um, and of round 2's 153
markers after iteration 5, 100 lay there, 34 just west of it and 19 just
north. Round 2's iteration 9 took 43 minutes with one thread busy and
ended where it began (94). Each reached 0 only in the router's stubborn
tiles iterations.

The place is the mouth of the 49.14 um channel between u_ant2 and u_ant3
(x 2,383.2 um, y 918.5 to 967.7 um), where the two partitions' port
stretches meet. The channel holds 527 top cells (179 sg13g2_buf_8, 69
flip-flops, 35 antenna diodes; the west channel holds 532), and 157 of them
have a net to a top cell in the centre column, so each such net passes the
mouth. The 87 nets named by round 2's markers after iteration 5 are of four
kinds (``eco2_hold_func_slow.odb``): long repair buffers from the column to
the channel (``wire*``, ``place*``), configuration and coefficient nets into
both east partitions (``coef_data``, ``corr_delay`` through ``place10178``
to ``place10203``, ``max_cap*``), the correction loop's dump selects
(``dump_value``, ``dump_data``), and five clock leaves of the column. The
stall is in the floorplan: the partitions' pins beside the corners and the
channel's cells share one mouth. Nothing in this run changes that.

Round 3, with the flow of d574597, stopped in its first session: the setup
repair's buffering move raised RSZ-0074, as it could not build the tree of
net ``_02992_`` (three pins, two of them in one global-routing cell) from its
global route. Since 1e147c6 the last round's first session
(``eco_timing_last.tcl``) repairs setup without the buffering move; rounds
1 and 2 keep their stage inputs, so they were kept. Its setup repair made 22
pin swaps and no other change (+0.031 ns on its wires with their 3%
margin), its reroute of 44 nets reached 0 after iteration 3, and the final
database and GDS followed (the whole restart took 530 s). This database is
called RC9a below.

4. Sign-off and own checks of RC9a
==================================

``make top-sign-off THREADS=10`` from the main tree (flow of 1e147c6, build
folder of the run), 37 minutes::

    figures: setup_slack_ns=-0.067034 hold_slack_ns=0.052051 power_mw=117.72
             cell_area_um2=4.7476e+05 wire_length_um=2.7573e+06 synth_cells=23859
    SIGNOFF FAIL dme_top (not signed off): 28 passed; failed: crossings, slack;
             not applicable: frozen, rebuilt, faults, record

- ``slack``: setup at the slow corner, func mode, -0.067 ns on 3 of 6,898
  endpoints (0.145 ns in all), ``u_combiner/rot_q1[2]`` to
  ``u_combiner/product_q1[27]``, where the ECO's session read +0.031 ns. The
  path runs through nine sg13g2_buf_1 in series (``rebuffer12785`` to
  ``rebuffer12794``, 1.0 ns) that an earlier repair strung on it. Every
  hold item passed (least +0.052 ns, fast corner, ``u_coef/bank_data1[29]``
  to ``u_coef/coef_data[26]``), so the six pending rows for RC7's hold miss
  failed as rows under which nothing fails. Every other slack item passed
  (recovery +0.236 ns, slow).
- ``crossings``: ``reset/rst_n``: stage 1 of the sample-domain reset
  synchronizer (``u_rstgen.u_sync_smp.stage1``) feeds
  ``u_rstgen.store_stage1`` as well as its own stage 2. That connection is
  the coefficient store reset of 2aaa709 (section 6).
- Every other check passed: DRC (862 KLayout rules), LVS, antenna (0 nets),
  equivalence (2,873 registers, 2,084 macro inputs), RTL and gate-level
  simulation (12 runs, synthesized and final netlists), electrical, clocks
  (clock slew 102.2 ps typical against 150 ps), IR, power (117.72 mW),
  coverage (99.74% of lines, 99.31% of branches at the top), mutants (27 of
  30 caught).

The project's own checks on RC9a:

=====================  ======  =================================================
check                  result  figures
=====================  ======  =================================================
``top-check-final``    pass
``tm2-final``          pass
``scan-shift`` top     pass    415 s
``clock-check``        fail    slow, func: insertion 5.210 ns (limit 5.1) and
                               clk_smp spread over every level 0.808 ns (limit
                               0.7); every other item passes; fast passes
                               (insertion 2.132 ns)
``top-flat-final``     fail    func slow: setup -0.067 ns on 17 endpoints (group
                               other -0.060 ns); every other corner and mode
                               passes (least hold +0.052 ns)
=====================  ======  =================================================

The clock check's latest clk_smp sinks are partition registers
(``u_ant3/u_dbuf/ram1_q[*]``, 5.210 ns) and its earliest are top registers
of ``u_combiner`` (4.401 ns). Inside each partition clk_smp spans 0.572 ns
(B1: 0.424 ns) around a mean of 4.77 to 4.81 ns: the partition's trees now
sit at 2.218 ns (B1: 1.995 ns) to pass their window, and their late
branches carry the top's insertion over 5.1 ns. The top's own clk_smp
spread is 0.417 ns.

5. Rounds 3 and 4 without the buffering move, RC9b and RC9c
============================================================

Since 07c4d73 the last round may also remove buffers and repairs setup to
0.15 ns, the 0.098 ns gap between the ECO's session and sign-off measured
on RC9a and the 0.05 ns of the rounds before. Only round 3 and what follows
it were run again. Its setup repair removed no buffer, resized 14 cells and
swapped 40 pins (+0.132 ns on its wires) and rerouted 118 nets, 0 markers
after iteration 9 in 32 minutes (361, 86, 100, 45, 45, 4, 4, 1, 1, 0; the 4
after iteration 5 at the channel's mouth). The top's sign-off on this final
database (RC9b), 40 minutes::

    figures: setup_slack_ns=-0.072377 hold_slack_ns=0.052051 power_mw=117.72
             cell_area_um2=4.7482e+05 wire_length_um=2.7576e+06
    SIGNOFF FAIL dme_top (not signed off): 28 passed; failed: slack;
             open: crossings; not applicable: frozen, rebuilt, faults, record

Setup missed by 0.072 ns on 2 of 6,898 endpoints (``u_combiner/weight1[0]``
to ``u_combiner/product_i1[27]``, slow corner), where the ECO's session had
read +0.132 ns; ``crossings`` failed as in RC9a, under its pending row
(section 6); every other item passed as in RC9a (DRC, LVS, antenna,
equivalence, RTL and gate-level runs, electrical, clocks, IR, power
117.72 mW). ``make clock-check`` failed as in RC9a (5.209 ns, clk_smp
spread 0.807 ns over every level) and ``make top-flat-final`` on the same
setup miss (-0.072 ns on 16 endpoints at the slow corner, func; every other
corner and mode passes, least hold +0.052 ns); ``make top-check-final``,
``make tm2-final`` and the top's scan shift passed.

Each round's own reading after its repair has come out above the next
extraction of the rerouted top:

=======================  =====================  ==============================
round                    after its repair       next extraction (sign-off)
=======================  =====================  ==============================
1                        -0.245 ns              -0.351 ns
2                        +0.057 ns              -0.184 ns
3 (1e147c6)              +0.031 ns              (-0.067 ns)
3 (07c4d73)              +0.132 ns              -0.148 ns (-0.072 ns)
=======================  =====================  ==============================

The session judges its resized cells and swapped pins on the extraction of
the wires before them, and the reroute then draws new wires for every net
on them: 0.11 to 0.28 ns of difference in these rounds. Limiting the last
rounds to sizing, and judging each swap on the wires it will get, has not
been tried. Since 2585e52 a fourth round reads the wires that round 3
left: it read -0.148 ns, resized 6 cells and swapped 37 pins (+0.109 ns on
its wires) and rerouted 91 nets.

Round 4's reroute (RC9c) stood at 71 markers after iteration 4, its first
guides tiles iteration (357, 130, 120, 73, 71), when this record was last
revised at 19:25; its final database and sign-off had not been reached.

6. The coefficient store reset and the synchronizer rule
========================================================

Since 2aaa709 ``dme_rstgen`` clocks ``store_stage1`` from the sample-domain
synchronizer's first stage (``rst_first_n``), so that the store reset
asserts two clk_smp edges after the synchronizer clears and releases one
clk_smp cycle before the first clk_s4 edge (``runs/rtl_changes.rst``). A
first stage that feeds two flip-flops can let them resolve a metastable
release differently, and sign-off's rule takes stage 1 to its stage 2
alone. The bench cannot see this, and the top had not been signed off on
that RTL before this run.

The ways to feed the store chain from stage 2 instead, read from the RTL
and RC9a's timing, each change what the change of 2aaa709 was for:

- Two flip-flops after stage 2: the assertion keeps its two clk_smp edges,
  but the release comes at the clk_smp edge that also launches the first
  clk_s4 edge. The store flip-flops would then leave reset at the second
  clk_s4 edge on silicon (sign-off's removal check at that edge) and at the
  first in zero-delay simulation.
- One flip-flop after stage 2: the release keeps its cycle, but the
  assertion comes one clk_smp edge after the synchronizer clears. The
  divider's ``run`` flop is cleared through the rst_smp_n tree, 7.1 ns at
  the slow corner in RC9a (``u_rstgen/u_sync_smp/stage2`` to the last
  reset pins), so a clk_s4 edge can still leave at that edge, and the store
  reset would then move the SRAM inputs within that edge's travel.

A mend has to move the divider's start or the store reset's timing
together, and then the top has to be laid out again. One candidate, not
simulated: two store flip-flops after stage 2, and the divider's ``run``
set one clk_smp cycle later, so that the release again comes one cycle
before the first clk_s4 edge; every clk_s2 and clk_s4 register would then
start one clk_smp cycle later after rst_n, which the bench's reset runs
would have to show harmless. Neither was done in this run;
signoff/pending lists the item.

7. What is open
===============

- The top's sign-off on the RTL of 2aaa709: ``crossings`` fails on the
  store reset (section 6), an RTL change, after which the top is laid out
  again.
- ``make clock-check`` at the slow corner: insertion 5.209 ns and clk_smp
  spread 0.807 ns over every level on RC9b (5.210 and 0.808 ns on RC9a,
  section 4), from the partition's late branches.
- The ECO reroutes at the channel mouth (section 3): RC9's first two took
  1 h 18 min and 1 h 42 min there. Keeping the channels' cells off the
  mouth or moving the partitions' corner pins along their stretches would
  need a new floorplan run.
- Setup at the slow corner: -0.072 ns on RC9b; the ECO's rounds read their
  repairs 0.11 to 0.28 ns better than the extraction after their reroutes
  (section 5).
- Diodes beside violated pins only (section 2), measured at the first two
  iterations only.

The layout picture ``runs/top_route_rc9.png`` is drawn from RC9b's GDS
(``scripts/layout_png.py``).
