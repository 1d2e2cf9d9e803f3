.. ===========================================================================
.. signoff_b1.rst : report excerpts of run B1
.. ===========================================================================

====================================
Run B1: sign-off and own checks
====================================

Excerpts of the reports of run B1 (``make signoff`` in a clean clone; the
top's ECO, final database and sign-off with the flow of 086bd83, sign-off at
09c121c, own checks with the scripts of 4e1ea35), copied from
``build/signoff/`` and ``build/clock_check/``. ``runs/runs.rst`` gives the
run's history and ``runs/top_eco_e1.rst``, section 10, its ECO rounds.

1. Sign-off, recorded (``make signoff``)
========================================

::

    SIGNOFF PASS dme_ant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (not compared in the clone; signoff lock passes in the project's tree)
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  crossings    8 of 8 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 86 s
    PASS  slack        39 of 39 items passed, 87 s
    PASS  corners      12 of 12 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  macros       15 of 15 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          21 of 21 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 194 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  routing      6 of 6 items passed, 292 s
    PASS  rtl          6 of 6 items passed, 384 s
    PASS  ir           2 of 2 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  lvs          12 of 12 items passed, 543 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dme_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

2. Release bars (``signoff run --release`` on the same databases)
=================================================================

::

    release_ant.log:SIGNOFF PASS dme_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    release_top.log:SIGNOFF PASS dme_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

3. Own checks (``build/signoff/summary.txt``)
=============================================

::

    top-sign-off     pass   1143 s  build/signoff/top-sign-off.log
    ant-check        pass      1 s  build/signoff/ant-check.log
    top-check-final  pass      2 s  build/signoff/top-check-final.log
    tm2-final        pass      8 s  build/signoff/tm2-final.log
    clock-check      pass    622 s  build/signoff/clock-check.log
    tree-window      FAIL      1 s  build/signoff/tree-window.log
    scan-shift       pass    336 s  build/signoff/scan-shift.log
    top-flat-final   pass   1225 s  build/signoff/top-flat-final.log
    fourstate        pass      0 s  build/signoff/fourstate.log
    coverage         pass    124 s  build/signoff/coverage.log

``tree-window`` fails on the partition's views (``signoff/pending``)::

    FAIL  clk_smp 1.995 ns
    PASS  clk_s2 2.177 ns
    FAIL  clk_s4 1.878 ns

4. Clock insertion and skew (``make clock-check``, func mode)
=============================================================

::

    slow  PASS  drivers with loads and without parasitics: 0
    slow  PASS  insertion delay 5.070 ns (limit 5.1)
    slow  PASS  clk_smp spread 0.486 ns over every level (limit 0.7)
    slow  PASS  clk_smp spread 0.375 ns within top (limit 0.7)
    slow  PASS  clk_s2 spread 0.154 ns over every level (limit 0.7)
    slow  PASS  clk_s4 spread 0.554 ns over every level (limit 0.7)
    slow  PASS  clk_s4 spread 0.554 ns within top (limit 0.7)
    slow  PASS  crossing registers clk_smp and clk_s2 spread 0.246 ns (limit 0.7)
    slow  PASS  crossing registers clk_smp and clk_s4 spread 0.477 ns (limit 0.7)
    slow  PASS  generator root spread 0.054 ns (limit 0.1)
    slow  PASS clock insertion, mode func, corner slow
    fast  PASS  drivers with loads and without parasitics: 0
    fast  PASS  insertion delay 2.124 ns (limit 5.1)
    fast  PASS  clk_smp spread 0.201 ns over every level (limit 0.7)
    fast  PASS  clk_smp spread 0.183 ns within top (limit 0.7)
    fast  PASS  clk_s2 spread 0.070 ns over every level (limit 0.7)
    fast  PASS  clk_s4 spread 0.249 ns over every level (limit 0.7)
    fast  PASS  clk_s4 spread 0.228 ns within top (limit 0.7)
    fast  PASS  crossing registers clk_smp and clk_s2 spread 0.131 ns (limit 0.7)
    fast  PASS  crossing registers clk_smp and clk_s4 spread 0.211 ns (limit 0.7)
    fast  PASS  generator root spread 0.022 ns (limit 0.1)
    fast  PASS clock insertion, mode func, corner fast

5. Crossing groups (``make top-flat-final``, ``crossings.rpt``)
===============================================================

::

    Group        Launch   Capture  Endpoints Relation  Setup slack (ns)          Hold slack (ns)           Skew (ns)
                                                 (ns)      slow     typ    fast     slow     typ    fast   setup   hold
    -------------------------------------------------------------------------------------------------------------------
    reload       clk_s4   clk_smp        384    8.695     5.103   6.425   7.153    1.314   0.805   0.508  -0.514  0.284
    accumulator  clk_smp  clk_smp        196    8.695     1.135   3.970   5.585    0.732   0.435   0.262  -0.478  0.187
    pairs        clk_smp  clk_s2         204    8.695     5.207   6.354   6.956    1.102   0.700   0.506  -0.498  0.092
    dumps        clk_s2   clk_s4         580   17.390    12.953  14.388  15.189    1.163   0.630   0.322  -0.473  0.287
    corrections  clk_s4   clk_s4         236   34.780    27.749  30.202  31.566    1.780   1.061   0.695  -0.362  0.185
    other        any      any           8190    8.695     0.207   2.613   3.850    0.488   0.250   0.120  -0.789  0.220
    PASS

6. Hand-off views (``make handoff`` after ``make top-views``)
=============================================================

::

    collect dme_ant: 14 of 14 views in build/handoff/dme_ant
    collect dme_top: 11 of 11 views in build/handoff/dme_top
    HANDOFF COLLECT PASS
    HANDOFF CHECK PASS

7. Self-tests of the own checks on B1's databases
=================================================

``make flat-selftest`` (seven bad inputs) and ``make handoff-selftest`` on
B1's final databases, scripts of 4e1ea35::

    flat-selftest crossing: refused as expected (exception among clk_smp, clk_s2, clk_s4)
    flat-selftest reason: refused as expected (exception without a reason)
    flat-selftest unclocked: refused as expected (unconstrained endpoints reached from clk_smp)
    flat-selftest pattern: refused as expected (group reload: launch pattern matches no clk_s4)
    flat-selftest scan: refused as expected (does not hold scan_en at 0)
    flat-selftest slack: refused as expected (worst hold)
    flat-selftest spef: refused as expected (drivers with loads carry no parasitics)
    HANDOFF SELFTEST PASS
