.. ===========================================================================
.. rc8.rst : both levels on the RTL of 2aaa709, run RC8
.. ===========================================================================

=============================================
Run RC8: both levels on the changed RTL
=============================================

RC8 is the first layout of the RTL of 2aaa709 (``runs/rtl_changes.rst``),
whose change is at the top level only. It was made in a clean clone with an
empty build folder: ``make ant-sign-off THREADS=10`` started from 7f518ca,
whose partition sources and flow are those of 2aaa709, and the clone was
brought to each later commit before the stage that reads it (715bfdb, the
top ECO's split placement, before the top's synthesis; d8d26f9, the bench
runs of the change, before the partition's sign-off). ``make top-final
FLOW_THREADS=12`` started when the partition's views were written.

1. Partition
============

The partition took 1 h 35 min from synthesis to its views and 18 min more
for its sign-off, run side by side with the top's first stages. Its stages and figures are listed
below.

================================  ==========================================
Stage                             Result
================================  ==========================================
synthesis                         28,969 cells (sign-off ``synth_cells``)
placement                         26,720 cells (26,718 standard, 2 SRAMs)
detailed route                    9,298 markers after iteration 0, 0 after
                                  iteration 6; 17.5 min; antenna rounds 38,
                                  4, 0
timing ECO                        tree rounds 1 and 2 (11 nets rerouted),
                                  setup repaired to +0.206 ns and hold to
                                  +0.101 ns in its session, 69 hold
                                  buffers, 165 nets rerouted, 9 diodes;
                                  51 min
final database                    28,783 cells without fill (28,711
                                  standard, 70 antenna diodes, 2 SRAMs)
views, slow corner                mean tree insertion clk_smp 2.218 ns,
                                  clk_s2 2.154 ns, clk_s4 2.172 ns
================================  ==========================================

The views repeat RC6's (2.2177, 2.1542 and 2.1724 ns) to the picosecond.

The partition's sign-off read the clone's sources at d8d26f9, so its bench
and mutation groups ran the changed RTL with the three new runs present
(the twelve named runs are unchanged)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    figures: setup_slack_ns=0.10354 hold_slack_ns=0.022115 power_mw=22.811
             cell_area_um2=4.491e+05 wire_length_um=1.2442e+06
    SIGNOFF PASS dme_ant: 28 passed; not applicable: lock, frozen, rebuilt,
             levels, faults, record

``lock`` was not applicable in the clone only, because the clone has no
locked limits beside it to compare with. The clone's ``runs/signoff.csv``
took these figures (setup +0.104 ns against B1's +0.635 ns, hold +0.022 ns
against +0.031 ns, 22.81 mW against 22.76 mW); main's file keeps release
1.0's until the top is signed off on this partition.

2. Top
======

The top was synthesized (11 min), placed (28,120 cells: 28,116 standard and
4 SRAMs, besides the four partitions) and given its clock trees and hold
passes by 20:58, 20 minutes after the partition's views.

The route stage's repair before detailed routing found 143 slew, 1 fanout
and 162 capacitance violations and put 314 buffers in 282 nets (RC7: 258 in
259), and the global route ended without overflow. The detailed route took
2 h 33 min on 12 threads and reached 0 markers after iteration 28, where
RC6 needed 39 iterations and RC7 55. Markers after each iteration::

    iteration     0      1      2     3     4     5     6     7     8   9  10  11  12  13  14  16 20 21 23 27 28
    RC8      24,193 13,030 11,726 2,393 1,427 1,066   847   670   587 547 407 406 107  69  66   7  5  3  2  1  0
    RC7      23,946 12,813 12,147 2,922 2,183 1,502 1,250 1,201 1,107 882 555 464 332 162 141 117 43 43  -  -  7

The markers lay where they lay in RC7: after iteration 5, 394 of 1,066 at
the east stretches' meeting point (x 2,350 to 2,400 um, y 850 to 950 um)
and 472 at the dump selects beside the clock generator (x 1,950 to
2,100 um, y 900 to 1,000 um); after iteration 20 the last five, all on
Metal2, at the same two places. Iterations 12 to 16 took 11 to 18 minutes
each with one or two threads busy.

The antenna check then found 43 nets (RC7: 29). The first antenna round
put in 73 diodes with the global-route repair, and its detailed route
started at 3,429 markers, stood at 134 after iteration 8 and at 87 after
iteration 13, which alone took 24 minutes, when this revision was written.
The round writes no marker report before it ends, so where these markers
lie was not read. The top has no final database yet,
so its ECO, sign-off and own checks have not run on the changed RTL.

3. What is open
===============

The route stage's antenna rounds still repair through the global route
(listed in the README's Status), and on RC8 that repair, not the main
detailed route, holds the top back. The ECO's rounds draw guides to their
diodes instead. Diodes inside the partition at its input ports would take
the edge diodes out of the top. Neither has been tried.
