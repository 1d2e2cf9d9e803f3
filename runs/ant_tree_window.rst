.. ===========================================================================
.. ant_tree_window.rst : dme_ant clock tree against its 2.0 to 2.3 ns window
.. ===========================================================================

==================================================
Partition tree window: runs T22 and RC3
==================================================

1. Miss
=======

The physical plan gives the partition's own tree 2.0 to 2.3 ns, pin to
sink, at the slow corner. ``make tree-window`` reads the means that the
partition's slow view records (``build/dme_ant/abstract/dme_ant_slow_insertion.tcl``,
written by ``flow/dme_ant/abstract.tcl`` from the extracted database without
the clock pins' driving cell). On the partition of runs A19, A20, R1, B1 and
RC1 (one database; RC1's DEF is identical to B1's)::

    FAIL  clk_smp 1.995 ns
    PASS  clk_s2 2.177 ns
    FAIL  clk_s4 1.878 ns

The tree stage had padded the means to 2.139, 2.074 and 2.114 ns on the
placement estimate, so the routed and extracted trees differ from it by
-0.144, +0.103 and -0.236 ns, with a different sign per clock.

2. Run T22: a second pad on the extracted tree
==============================================

Commit 69b3414 added a pad step to the partition's timing ECO
(``flow/dme_ant/eco_timing.tcl``): the extracted means are measured as the
view measures them, and each clock more than 0.04 ns below a common target
(the window's centre or the latest mean) gets pad cells between its pin and
all of its loads. Run T22 applied this step, in an earlier form that still
measured with the pins' driving cell, to RC1's routed partition
(``make ant-views FLOW_THREADS=4``, stages up to ``pre/6_final.odb`` kept):

==========  ==================  ===================  ==================
Clock       Extracted (ECO)     ECO's own estimate   Extracted, final
==========  ==================  ===================  ==================
clk_smp     2.039 ns            2.251 ns (1 pad)     2.476 ns (view)
clk_s2      2.213 ns            not padded           2.054 ns (view)
clk_s4      1.899 ns            2.202 ns (2 pads)    2.357 ns (view)
==========  ==================  ===================  ==================

(The ECO column includes the driving cell of the SDC, 0.02 to 0.05 ns; the
view column does not.) ``make tree-window`` failed on clk_smp and clk_s4,
now above the window. The partition itself passed sign-off: **SIGNOFF PASS
dme_ant**, 29 checks, setup +0.632 ns, hold +0.010 ns, 22.77 mW; the ECO
added 62 hold buffers (5 in B1) for the crossings that the pads moved, and
rerouted 124 nets, clean after 20 iterations and one antenna round
(13 diodes); 71 minutes on 4 threads.

3. Cause
========

The clock chains of RC1's extracted database (``pre``) and T22's final
database, read as the view reads them, show where the delay went::

    RC1 pre   clk_s2: clock_pad (sg13g2_dlygate4sd1_1) in 0.108, root buffer in 0.971 ns
    T22 final clk_s2: clock_pad (sg13g2_dlygate4sd1_1) in 0.109, root buffer in 0.873 ns
    RC1 pre   clk_s4: clock_pad in 0.000, root buffer in 0.639 ns
    T22 final clk_s4: tree_pad (buf_4) in 0.002, tree_pad (dlygate4sd1) in 0.104,
                      clock_pad in 0.388, root buffer in 1.114 ns

The last pad cell of each clock, a sg13g2_dlygate4sd1_1, drove the whole
wire from the pin to the tree's root buffer at the sinks' centroid: 601 um
for clk_s2, 724 um for clk_s4 and 936 um for clk_smp. That one stage took
0.64 to 0.86 ns and hung on how the wire was routed and on the slew into
it: clk_s2 lost 0.098 ns with no pad added, when the ECO's reroute made its
wire 607.6 um instead of 600.9 um; clk_s4's existing pad gained 0.088 ns
from the slower edge of the new pad before it. The placement estimate of
such a wire is as uncertain, which is the error of section 1.

4. Fix
======

Commit 3083a67 puts a sg13g2_buf_16 beside each clock pin
(``clock_drive_<clock>``, 25 um in from the pin) to drive the wire to the
root buffer. The tree stage's pad cells go between the pin and that driver
(15 um in), and the ECO's pad cells between the pin and its loads (8 um in),
so that every pad drives a wire of a few um and its delay is read alike on
the placement estimate, in the ECO's session and after extraction. The ECO
step of section 2 stays, with the clock pins timed without their driving
cell as the views time them.

5. Run RC3: pin drivers, pads chosen in the ECO's session
==========================================================

RC3 is ``make signoff THREADS=14`` in a clean clone of 3083a67. Its tree
stage (``build/dme_ant/logs/cts.log``, placement estimate, with the pins'
driving cell)::

    clk_smp: tree mean 1.657 ns   driven tree mean 1.704 ns   1 pad cells, mean 2.043 ns
    clk_s2:  tree mean 1.143 ns   driven tree mean 1.183 ns   2 pad cells, mean 2.070 ns
    clk_s4:  tree mean 1.276 ns   driven tree mean 1.322 ns   1 pad cells, mean 2.080 ns

Extracted, as the views measure them, the means read 1.804, 1.958 and
1.975 ns: all three now early, by 0.17, 0.11 and 0.04 ns once the driving
cell's share is allowed for. The ECO padded every clock towards 2.150 ns on
its own session's figures (2.143, 2.164, 2.164 ns), and the views read
2.537, 2.383 and 2.418 ns. The pads had landed 100 to 120 um west of the
pins, every site beside them being taken, and the first
sg13g2_dlygate4sd1_1 of clk_smp drove 236 um (64 fF, 0.49 ns at the slow
corner in sign-off's report), a wire that the ECO's session had no
parasitics for.

RC3's partition failed sign-off (SIGNOFF FAIL dme_ant, 26 passed):

- slack: setup -0.090 ns, ``u_slot/start`` (clk_smp) to ``u_model/f1[18]``
  (clk_s4), 44 endpoints; the pads had brought the extracted setup from
  +0.181 to +0.005 ns before repair, and the repair worked on wires that it
  could not see;
- electrical: ``_50735_`` (sg13g2_nand3_1) on 888 um to
  ``u_corr/v_hist[0][1]``, 3.377 ns of slew against 2.507 ns;
  ``_50607_`` (sg13g2_nand2_1) on 1,055 um to ``u_corr/v_hist[0][6]``,
  303.9 fF against 300 fF; ``u_dbuf_ram0`` B_DOUT[7] 66.08 fF against
  64 fF. The two long nets stand, with the same cells and lengths, in B1's
  partition, which passed: they lie just inside the limits there. The
  route stage judges them on the global-route estimate.

RC3 was stopped after its partition's sign-off.

6. Fix, second part: measured rounds, electrical repair
=======================================================

Commit cf6a774 makes the ECO's tree step work on extracted figures only.
Each round puts in or takes out sg13g2_buf_4 pads (between the pin and all
of its loads), routes what it changed, extracts the database in a session
of its own (``flow/dme_ant/tree_measure.tcl``; extraction rewrites the
wires it reads, so the ECO's own session reads only the SPEF), reads the new
SPEF and measures again. The number of pads for the next round comes from
the measured delay per pad; the first round counts on 0.12 ns a pad. The
step stops when every mean lies within 0.04 ns of the target, after four
rounds, or when no whole pad would bring a mean nearer. The same commit
repairs slew and capacitance on the extracted wires before the timing
repair (next drive strength of the driver, or a sg13g2_buf_8 beside it),
and reroutes the clock nets on changed cells as well as the signal nets.

7. Run T23: rounds on RC3's routed partition
============================================

T23 ran the rounds, still without the electrical repair, on RC3's
extracted database (``make ant-views FLOW_THREADS=8``; stages up to
``pre/6_final.odb`` kept)::

    tree window: clk_smp extracted mean 1.804 ns
    tree window: clk_s2 extracted mean 1.958 ns
    tree window: clk_s4 extracted mean 1.975 ns
    tree window: target 2.150 ns
    tree window: round 1, clk_smp +3 pads, 3 in all
    tree window: round 1, clk_s2 +2 pads, 2 in all
    tree window: round 1, clk_s4 +1 pads, 1 in all
    tree window: round 1, clk_smp extracted mean 2.326 ns
    tree window: round 1, clk_s2 extracted mean 2.254 ns
    tree window: round 1, clk_s4 extracted mean 2.176 ns
    tree window: round 2, clk_smp -1 pads, 2 in all
    tree window: round 2, clk_s2 -1 pads, 1 in all
    tree window: round 2, clk_smp extracted mean 2.188 ns
    tree window: round 2, clk_s2 extracted mean 2.130 ns
    tree window: round 2, clk_s4 extracted mean 2.176 ns

A pad of sg13g2_buf_4 gave 0.15 to 0.20 ns, not the 0.12 ns assumed. After
the timing repair (40 setup endpoints, 901 hold endpoints at the 0.1 ns
margin) and its reroute the views read **2.204, 2.132 and 2.179 ns**, and
``make tree-window`` passes. The ECO took 36 minutes on 8 threads. Its
sign-off failed only on the electrical items of RC3 (the same three nets);
slack passed, 42 of 42 items (setup +0.012 ns on u_slot/start to
u_model/f1[18], hold +0.086 ns). The first round of T23 rerouted no net: the
pads' nets are clock nets, and the reroute then took signal nets only, so
the pins' nets kept their old wires (the router's first iteration found 63
markers and cleared them; sign-off's routing and LVS checks passed).
cf6a774 rebuilds those wires as well.

8. Run T24: rounds and electrical repair
========================================

T24 ran cf6a774 on RC3's extracted database (6 threads). The rounds went
as in T23 (round 1: 2.354, 2.275, 2.173 ns; round 2: 2.212, 2.153,
2.173 ns; clk_smp stopped 0.062 ns from the target, since one pad gives
about 0.18 ns). The electrical repair::

    eco electrical: _50607_ sg13g2_nand2_1 -> sg13g2_nand2_2 (u_corr\/u_requant_i\/level\[2\])
    eco electrical: sg13g2_buf_8 after _50735_ (u_corr\/u_requant_q\/level\[1\])
    eco electrical: sg13g2_buf_8 after u_dbuf_ram0\/u_sram (ram0_rd_data\[7\])

The views read 2.226, 2.162 and 2.168 ns (``make tree-window`` passes) and
every electrical item of sign-off passed, but slack failed::

    fail setup/func/slow_1p08V_125C: -0.029742 ns (at least 0), u_slot/start$_DFF_PN0_/Q
         to u_model/f1[18]$_DFFE_PN0P_/D; 4 of 5997 endpoints miss, by 0.04709 ns in all

The ECO's own session had read +0.113 ns after its setup repair (0.1 ns
margin), and its hold repair then put in 69 buffers. On this path the
difference is not a hold buffer of the ECO: the path's only hold buffer
(``hold4213``, 0.676 ns) is in the extracted database the ECO starts
from. Against T23 (+0.012 ns
in sign-off), launch is 0.022 ns later and capture 0.013 ns earlier,
which are T24's pad outcomes (clk_smp 2.212 against 2.188 ns). The
ECO's session reads 0.10 to 0.14 ns better than sign-off on this path;
0.024 ns of that is the clock pins' driving cell, which the session leaves
out.

Commit 51d7bd8 made hold repair keep the setup margin and added a second
setup pass. Run T25 (the same on RC3's database) inserted the same 69 hold
buffers and read the same +0.113 ns, so it changed nothing, and it was
stopped with RC5 (a clean clone of 51d7bd8). Commit d3efa3b repairs setup
to 0.2 ns instead, the measured gap with room for the pad outcome.

9. Run T26: setup repaired to 0.2 ns
====================================

T26 ran d3efa3b on RC3's extracted database (12 threads). The rounds and
the electrical repair went as in T24. Setup repair reached +0.170 ns, hold
repair (69 buffers, 0.1 ns margin, setup kept at 0.2 ns) +0.101 ns, and the
second setup pass +0.206 ns (``repaired: setup 0.206 ns, hold 0.101 ns``);
165 nets were rerouted, and the ECO took 36 minutes. The views read
**2.218, 2.154 and 2.172 ns**, and ``make tree-window`` passes.

Sign-off of T26's partition (``signoff run signoff/dme_ant.toml -j 12``,
not recorded)::

    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.10354, recorded as 0.63485 (within 0.174)
    figures: ... cell_area_um2=4.491e+05 wire_length_um=1.2442e+06 power_mw=22.811
             period_ns=8.695 setup_slack_ns=0.10354 hold_slack_ns=0.022115 ...
    SIGNOFF FAIL dme_ant (not signed off): 28 passed; failed: record; not applicable:
             lock, frozen, rebuilt, levels, faults

Every check of the design passed, slack (setup +0.104 ns, hold +0.022 ns)
and electrical among them. ``record`` compares with the figures in
``runs/signoff.csv``, which are B1's partition's; ``make signoff`` runs
sign-off with ``--record`` and writes the new ones. The top has not been
rebuilt on this partition.

10. Run RC6: ``make signoff`` from a clean clone of d3efa3b
============================================================

RC6 is ``make signoff`` in a clean clone of d3efa3b with a build folder of
its own. It ran with 3 threads up to the partition's clock tree and was
taken up with ``make signoff THREADS=12`` in the same clone, its stages
kept (stages are keyed by the content of their inputs, not by the thread
count). Its partition gave the same figures as T26: the tree rounds
rerouted 9 and then 2 nets, the electrical repair changed the same three
drivers, and the ECO ended with ``repaired: setup 0.206 ns, hold 0.101 ns``
(165 nets rerouted, 22 minutes with 12 threads). The views read
**2.2177, 2.1542 and 2.1724 ns**
(``build/dme_ant/abstract/dme_ant_slow_insertion.tcl``), inside the planned
2.0 to 2.3 ns.

Its partition step, ``make ant-sign-off`` (sign-off with ``--record``),
passed after 2,863 s::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4.491e+05 wire_length_um=1.2442e+06 power_mw=22.811
             period_ns=8.695 setup_slack_ns=0.10354 hold_slack_ns=0.022115 ...
    SIGNOFF PASS dme_ant: 28 passed; not applicable: lock, frozen, rebuilt,
             levels, faults, record

The figures it wrote stay in the clone until the top has passed on this
partition too, so that ``runs/signoff.csv`` holds the figures of one run
for both levels. The top's stages up to its clock tree were built on
RC6's partition views; its route, timing ECO and sign-off follow in the
same clone.
