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
only documents and records).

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

3. Timing ECO, first round
==========================

The first round (flow of 715bfdb and d574597) read setup -2.640 ns and hold
+0.044 ns on the extracted top (RC7: -2.857 and +0.104 ns), made 62
electrical changes (setup -2.284 ns), repaired setup to -0.245 ns (RC7:
+0.072 ns), sized the clock buffers (hold +0.154 ns) and split two clock
nets, whose clones now stand beside the buffers they split (hold
+0.231 ns). Its six hold passes took 17 to 24 s each. The reroute of 240
nets (RC7: 180) went from 2,848 markers after iteration 0 to 39 after
iteration 13 and stood at 39 after iterations 14 and 15, more than an hour
after it began; all 39 lie at the east partitions' port stretches' meeting
point (x 2,350 to 2,400 um, y 900 to 950 um; 15 on Metal2, 13 on Metal3,
8 on Metal5, 3 on Metal4), where RC6's first ECO reroute also stalled. The
run was stopped there at the end of the session (08:20), so the top has no
final database on the RTL of 2aaa709, and its sign-off and own checks were
not run. The databases up to ``eco1_hold_func_slow.odb`` are kept in the
build folder.

4. What is open
===============

- The top's sign-off and own checks on the RTL of 2aaa709 (``make
  top-sign-off``, ``make clock-check``, ``make top-flat-final``, ``make
  top-check-final``, ``make tm2-final``, ``make scan-shift LEVELS=dme_top``).
- The ECO reroute at the east meeting point: RC6 stalled there, RC7 did
  not (180 nets, 7 minutes), RC9 stands at 39 markers. Which of the 240
  nets cross that point, and whether the ECO's electrical changes there
  can be held back or their buffers placed outside it, has not been read.
- Diodes beside violated pins only (section 2), measured at the first two
  iterations only.

The layout picture ``runs/top_route_rc9.png`` is drawn from the DEF of
``route_detail.odb`` with the partitions' abstracts (``scripts/layout_png.py``
with ``def`` and ``lefs``), so the partitions show their power straps only.
