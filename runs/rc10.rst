.. ===========================================================================
.. rc10.rst : the top of run RC9 through ECO rounds 5 to 7, runs RC10 to RC12
.. ===========================================================================

==============================================================
Runs RC10 to RC12: ECO rounds 5 to 7 on RC9's routed top
==============================================================

These runs take the top that run RC9 routed from the RTL of 2aaa709
(``runs/rc9.rst``) through three more ECO rounds on its routed database,
make it the layout of the RTL of e1fb3d2, and sign it off. The partition is
RC9's (RC8's layout, unchanged RTL). Each run worked in a build folder of
its own, copied from the one before it up to the stage it starts from, so
that a sign-off could read one folder while the next round was built in
another. The flow is that of b34122b for rounds 5 and 6 and of a007f0a for
round 7 (``eco_insertion.tcl``); the databases of rounds 1 to 4 are RC9's,
copied and not rebuilt.

1. RC9c: the fourth timing round
================================

RC9's fourth ECO round (flow of 2585e52) read -0.148 ns on the extraction
of round 3's wires and repaired to +0.109 ns with 6 cells resized and 37
pins swapped; its reroute of 91 nets reached 0 markers after iteration 13,
with no antenna violation. Its sign-off (``make top-sign-off`` from the
clone at 2585e52) gave SIGNOFF FAIL dme_top, 27 passed: setup -0.114 ns at
the slow corner on 4 endpoints (``u_combiner/weight1[0]`` to
``product_i1[27]``; 0.302 ns in all), ``crossings`` open under its row
(section 6 of ``runs/rc9.rst``), every hold item passed (+0.052 ns), power
117.72 mW. ``make clock-check`` failed as on RC9b (insertion 5.209 ns,
clk_smp spread 0.807 ns over every level) and ``make top-flat-final`` on the
setup miss; ``make top-check-final``, ``make tm2-final`` and the top's scan
shift passed. The fourth round thus read its repair 0.223 ns better than
the extraction after its reroute, as rounds 2 and 3 had (0.11 to 0.28 ns).

2. Round 5: the store reset's netlist change (RC10)
====================================================

``make top-store-eco`` (``flow/dme_top/eco_store_reset.tcl``) on RC9c's
``eco4_route.odb``: ``store_stage1``'s D pin moved from
``u_sync_smp/stage1``'s output to ``u_sync_smp/stage2``'s, and a new
sg13g2_or2_1, ``u_rstgen/store_stage2_or``, placed by the legalizer at
(1,904.16, 941.22) um, drives ``store_stage2``'s D pin from
``store_stage1`` and ``stage2``. The reroute of the 4 nets on the changed
pins ended at 0 markers in 744 s (4 threads), with no
antenna violation. The synthesis of the RTL of e1fb3d2 (``make top-synth``,
102 s) gives sign-off's ``equiv`` its reference. A sign-off of the groups
``crossings``, ``equiv``, ``slack``, ``structure`` and ``design`` on that
database passed ``crossings`` (reset ``rst_n``: the synchronizer's stage 1
now feeds stage 2 alone) and ``equiv`` (6 of 6).

The two new loads on ``stage2``'s output slowed the sample-domain reset
tree, which it drives through an inverter: sign-off's recovery slack at the
slow corner (``u_rstgen/u_sync_smp/stage2`` to ``u_loop/dcorr[59]``,
``RESET_B``, against clk_s4) went from +0.337 ns on RC9c to +0.153 ns.

3. Round 6: a capture clock delay (RC10)
========================================

``make top-capture-eco`` (``flow/dme_top/eco_capture_delay.tcl``) on round
5's routed database, extracted in a session of its own. The setup misses
were multiplier paths of about 7.8 ns into ``u_combiner``'s product
registers; the paths from those registers had about 7 ns of slack and
their hold 2.2 to 2.7 ns at the slow corner (0.93 ns at the fast corner on
``product_i1[27]``). The session took every clk_smp register within
0.10 ns of setup whose own paths keep 1 ns:

=================================  ==========  ===========  ===========
Register                           Setup (ns)  Own paths    Hold (slow)
=================================  ==========  ===========  ===========
``u_combiner/product_i1[27]``      -0.114      6.994        2.474
``u_combiner/product_q1[27]``      -0.112      6.753        2.179
``u_combiner/product_q1[26]``      -0.074      6.713        2.744
``u_combiner/product_i1[26]``      -0.001      7.020        2.467
``u_combiner/product_i1[25]``      +0.027      6.766        2.497
=================================  ==========  ===========  ===========

Three sg13g2_dlygate4sd1_1 cells, one for the registers of each leaf net
(leaves 7, 0 and 8 of the clk_smp centre tree), took their clocks; the
session read +0.088 ns worst on those endpoints before the reroute, with
the new nets unextracted. The round's six hold sessions found no hold
miss; the reroute of 6 nets ended at 0 markers in 462 s.

RC10's sign-off (from main at b34122b, ``--record``, which wrote
``runs/signoff.csv`` although the run failed; the file was restored): SIGNOFF
FAIL dme_top, 27 passed. Setup passed at +0.108 ns (slow, the same path),
hold at +0.053 ns (fast), recovery at +0.153 ns, DRC 0 of 862 rules, LVS,
antenna, gate-level simulation, ``rtl`` and ``equiv`` against the RTL of
e1fb3d2, IR and power (117.74 mW). It failed on three items with nothing
wrong in the layout: the pending rows of the setup and ``crossings`` items,
under which nothing failed any more (both rows removed in b34122b), and
``levels``, because the partition's sign-off report (RC9) had read
``rtl/dme_rstgen.v`` and ``rtl/dme_rst_sync.v`` before they changed. The
partition's sign-off was then run again from main on the same partition
layout: **SIGNOFF PASS dme_ant**, 30 passed (``record`` within 2% of the
recorded figures), and ``make tree-window``, ``make ant-check``, the
partition's scan shift and ``make fourstate`` passed.

``make top-flat-final`` on RC10 failed at the slow corner: -0.058 ns on
14 endpoints of group ``other``, inside ``u_ant3`` from clk_smp to clk_s4
(``u_slot/start`` to ``u_model/f0[5]``, launch clock 4.848 ns, capture clock
4.289 ns, the clk_s4 uncertainty of 1.04 ns), a path that the top's sign-off
reads through the partition's timing view and the partition's sign-off
with its clock pins aligned. RC9c had it at the same figure behind its
-0.114 ns.

``make clock-check`` on RC10 failed as on RC9c: insertion 5.209 ns and
clk_smp spread 0.807 ns over every level, both from the partition's late
SRAM read branches (``u_ant3/u_dbuf/ram1_q``), the top's own clk_smp
registers starting at 4.402 ns; the clk_smp and clk_s4 crossing registers
spread 0.694 ns (limit 0.7).

4. Round 7: the insertion limit (RC11, RC12)
============================================

The clock stage pads each partition trunk so that the partition's clk_smp
registers land on the planned mean. With the partition's trees at their
window (2.218 ns) the partition spans 0.572 ns around that mean, so its
latest registers pass 5.1 ns while the top's earliest sit 0.8 ns before.
Each partition's clk_smp trunk is padded by one sg13g2_dlygate4sd1_1; as
sg13g2_buf_2 the partition's clk_smp pins come about 0.17 ns earlier at the
slow corner (2.276 to 2.324 ns, then 2.116 to 2.159 ns). On RC10's final
top, read with that change in a session of its own per corner, the paths
between the top and the partitions kept at least 1.657 ns of setup (slow,
reset into ``u_ant2``) and 0.573 ns of hold (fast, ``u_ant0/rot_data[6]``
into ``u_combiner/rot_q0[6]``); the clk_s2 and clk_s4 trunks stay.

RC11 took only the pads (flow of b34122b, ``eco_partition_feed.tcl``,
since renamed): reroute of 5 nets, 0 markers in 658 s, no hold miss. Its
sign-off (from a copy of the tree, where ``lock`` has no locked folder to
compare with and is not applicable) failed ``levels`` alone (the partition
report of RC9 again; 28 passed, setup +0.108 ns, recovery +0.150 ns, hold
+0.053 ns, 117.73 mW). ``make top-flat-final`` passed (setup +0.117 ns,
hold +0.088 ns fast, each crossing group met): with the partition's clk_smp
pins earlier, the ``u_ant3`` path of RC10's miss launches earlier. ``make clock-check`` failed
on one item: clk_smp now reached at most 5.034 ns (spread 0.629 ns over
every level, pass), and the latest sink was a top clk_s4 register,
``u_ahb/u_sync_request/stage2``, at 5.104 ns, behind two sg13g2_buf_4
repeaters (``max_length11444``, ``wire11443``) on a 420 um branch of the
clk_s4 centre tree; the clk_smp and clk_s4 crossing registers spread
0.690 ns.

Round 7 of RC12 (``flow/dme_top/eco_insertion.tcl``) adds to the pads: every
sg13g2_buf_1, _2 or _4 on the clock path of a top register whose clk_smp,
clk_s2 or clk_s4 arrives after 5.0 ns at the slow corner becomes a
sg13g2_buf_8. On RC11's wires that was 16 clock pins behind 4 repeaters
(``wire11443``, ``max_length11444``, ``wire11446``, ``max_length11448``),
and the latest top clock pin came to 5.007 ns (``u_loop/dcorr[92]``) before
the reroute.

Round 7's hold sessions found no hold miss; the reroute of the changed
nets ended at 0 markers, with no antenna violation, and the final stage
wrote the GDS (``/var/cache`` build folder, not kept in the tree).

RC12's sign-off ran from main at a007f0a, with the partition's report of
this tree (SIGNOFF PASS dme_ant, section 3) and ``--record``::

    SIGNOFF PASS dme_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The groups that passed: lock, design, size, placement, structure, antenna, bench, grid, crossings, equiv, parasitics, electrical, slack, corners, coverage, clocks, constrained, exceptions, sdc, gatesim, power, macros, routing, rtl, ir, mutants, lvs, drc, levels, goals. ``record`` wrote the 14 figures to
``runs/signoff.csv`` (setup +0.108 ns, hold +0.050 ns, 117.74 mW,
2.758 m of wire, cell area 474,896 um2). The run took 2,387 s with 10
threads. Excerpts of its items:

===========================================  ==========================================
Item                                         RC12
===========================================  ==========================================
setup, func, slow                            +0.108 ns, ``u_combiner/weight1[0]`` to
                                             ``product_i1[27]``
setup, func, typical / fast                  +1.675 / +2.521 ns
hold, func, slow / typical / fast            +0.230 / +0.119 / +0.050 ns
hold, shift, fast                            +0.050 ns
recovery, func, slow                         +0.150 ns, ``u_sync_smp/stage2`` to
                                             ``u_loop/dcorr[59]``
removal, func, fast                          +0.596 ns
electrical, slow                             0 pins over; closest ``u_coef_ram1``
                                             A_DIN[33], 0.524 ns against 0.595
IR drop, VDD / VSS                           0.093 % (1.11 mV) / 0.070 %
power (typical, workload)                    117.74 mW, 96.00 mW in macros
clock slew (typical)                         102.2 ps against 150
DRC                                          0 markers, 862 KLayout rules
===========================================  ==========================================

The project's own checks on RC12 (from main, build folder of RC12):

========================  ======  ===============================================
Check                     Result  Figures
========================  ======  ===============================================
``make clock-check``      pass    slow: insertion 5.034 ns (clk_smp, ``u_ant3``);
                                  clk_smp 0.629 ns, clk_s4 0.523 ns, clk_s2
                                  0.187 ns over every level; crossing registers
                                  0.574 ns (clk_smp, clk_s4) and 0.429 ns
                                  (clk_smp, clk_s2); roots 0.021 ns apart; fast:
                                  insertion 2.112 ns, spreads at most 0.227 ns
``make top-flat-final``   pass    func slow setup +0.108 ns, fast hold +0.050 ns;
                                  group ``other`` +0.117 ns; accumulator
                                  +1.051 ns; least group hold +0.088 ns (fast)
``make top-check-final``  pass    port registers at most 378.7 um (AHB)
``make tm2-final``        pass
scan shift, top           pass    every chain of the routed netlist
========================  ======  ===============================================

The partition's own checks on this tree (``make tree-window``,
``make ant-check``, its scan shift, ``make fourstate``) passed in section
3; ``make coverage`` gave 100 % of 491 lines and 336 branches over the 17
runs on the RTL of e1fb3d2. The layout picture ``runs/top_route_rc12.png``
is drawn from RC12's GDS (``scripts/layout_png.py``).

5. What is open
===============

- The ECO rounds 5 to 7 are taken on RC9's routed top; a top laid out from
  synthesis on the present RTL and flow (``make top-final``) has not been
  run. It would have the store reset from synthesis, but neither round 6's
  capture delay nor round 7's clock changes, which are in no stage before
  them.
- The timing rounds still read their repairs on the wires before their
  reroutes (section 1).
- The recovery slack of the sample-domain reset tree came down to
  +0.15 ns with the store reset's two loads on the synchronizer's output.
