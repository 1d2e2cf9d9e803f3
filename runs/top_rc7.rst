.. ===========================================================================
.. top_rc7.rst : routed estimate fitted to extraction, run RC7
.. ===========================================================================

=====================================================
Run RC7: the top with the routed estimate corrected
=====================================================

RC6's first timing ECO round stalled in its reroute in front of u_ant3's
pins (``runs/top_rc6.rst``, section 2). This record gives the cause read on
RC6's routed database, the change to the route stage that follows from it,
and run RC7, which rebuilds the top from the route stage with that change
on RC6's partition and clock tree.

1. Why the ECO rips long nets
=============================

The nets that the stalled reroute fought over are long nets that serve
the partitions: the eight ``corr_phase[24..31]`` distribution buffers
(``place9870`` to ``place9878``, each a ``sg13g2_buf_1`` driving one pin
in every partition over about 1.2 mm) and the configuration registers
(``u_regs/sky_ratio``, ``n_int``, ``seg_len``). The ECO resized the
buffers and gave each register a ``sg13g2_buf_8``, so every one of these
nets was ripped up and rerouted through the east stretch's end.

The route stage's ``repair_design`` had passed them. On RC6's
``route.odb``, routed globally again and estimated as the route stage
estimates (``estimate_parasitics -global_routing``), no pin exceeded its
slew or capacitance limit, where the extraction of the same database gave
120 slew and 84 capacitance violators (``u_regs/sky_ratio[24]`` Q at
2.90 ns against 2.51 ns, for example). On a sample of 512 nets (every 97th
net and the configuration and correction nets) the extracted wire
capacitance stood to the routed estimate as follows:

==================  =====  ================  ===============
extracted wire cap  nets   platform values   fitted values
==================  =====  ================  ===============
below 10 fF           263  0.64              0.65
10 to 50 fF            93  1.00              0.97
50 to 100 fF           30  1.21              1.06
100 to 200 fF          49  1.29              1.08
200 fF and more        76  1.76              1.05
==================  =====  ================  ===============

(median ratio extracted over estimated). The long nets are
underestimated by almost half because they run on Metal5, whose platform
value is half that of the lower layers. ``scripts/rc_correlation.py``
fits one capacitance per layer to the routed lengths and the extraction
of every signal net of 20 um or more (13,041 nets of RC6's
``route.odb`` and ``eco1/route.spef``)::

    layer     platform fF/um  fitted fF/um
    Metal2            0.1691        0.1533
    Metal3            0.1828        0.2055
    Metal4            0.1665        0.1728
    Metal5            0.0857        0.2307
    routed length um     nets  extracted/platform  extracted/fitted
    20 to 100            8114               1.084             1.056
    100 to 300           2796               1.165             1.073
    300 to 800           1341               1.311             1.053
    800 and more          790               1.393             1.022

Metal5 on this top carries the partitions' long nets side by side, so
its coupling capacitance is far above the value the platform took from
smaller designs.

2. Change
=========

The script writes ``flow/dme_top/route_rc.tcl``, and the route stage
sets those values per corner (scaled as the extraction is) before it
estimates the routed wires and repairs them. Placement, the clock tree
and the timing ECO are unchanged: the ECO works on the extraction itself.

On the same clock-tree database the route stage's repair found and fixed:

=========================  ====  ====
repair_design (routed)     RC6   RC7
=========================  ====  ====
slew violations            115   145
capacitance violations      32   135
cells resized               32    68
buffers inserted           162   258
nets buffered              136   259
=========================  ====  ====

3. Route stage
==============

After the repair the routed estimate read clk_smp -0.712 ns and hclk
-3.212 ns (RC6: -0.735 and -1.825 ns). The hclk figure is closer to what
RC6's extraction gave before the ECO (-3.956 ns), as the fitted values
should make it. Global routing before the repair was RC6's on the same
tree (no overflow, 3,301,790 um), and the incremental route of the
repaired nets ended without overflow (no GRT-0232 in the log).

Markers after each detailed-route iteration::

    iteration   0      1      2      3     4     5     6     7     8    9   10   11   12   13   14   15   16   17   18   19   20   21   22
    RC7      23,946 12,813 12,147 2,922 2,183 1,502 1,250 1,201 1,107 882  555  464  332  162  141  141  117  308   94   69   43   43   12
    RC6      23,088 12,755 11,630 2,882 1,858 1,702 1,399 1,170 1,127 957  622  564  309  218  186  186  135  135  107   75    -    -    -

RC7 came down faster than RC6 up to iteration 22, with 141 markers after
iteration 15 (62 of them at the east stretch's end, x 2,350 to 2,400 um,
y 850 to 900 um, and 50 at the dump selects). It then held 7 markers from
iteration 28 to 34, 3 from 36 to 43, 2 from 44 to 52 and 1 after
iterations 53 and 54, where RC6 reached 0 after iteration 39. After
iteration 40 the three were a Metal2 spacing marker between ``_15245_``
and ``_15253_`` and a Metal4 short between ``net11182`` and VSS, and
after iteration 50 one Metal2 short between ``net9023`` and ``_15253_``
(reported twice), all at the dump selects beside the clock generator
(x 2,045 to 2,055 um, y 930 to 947 um). The router's late iterations
over the whole die took 18 to 31 minutes each (iterations 43, 46, 53 and
55), with one to six threads busy.

The detailed route reached 0 markers after iteration 55. The antenna
check then found 29 nets (RC6: none), and the route stage's two antenna
rounds took them to 5 and then 0, each detailed route ending at 0 markers
(after iterations 6 and 3). The route stage took 6 h 0 min (RC6: 3 h 3 min), most of it
in the detailed route's last iterations.

4. Timing ECO
=============

The first round read the extracted wires as follows (``eco1_timing.log``),
against RC6's on the same partition and clock tree:

=============================================  =========  ===================
first ECO round                                RC6        RC7
=============================================  =========  ===================
setup on the extraction                        -3.956 ns  -2.857 ns
hold on the extraction                         -0.513 ns  +0.104 ns
electrical changes                             149        54
drivers given a sg13g2_buf_8 for their loads   58         16
setup after repair                             +0.110 ns  +0.072 ns
setup after clock splits                       -0.286 ns  +0.072 ns
nets rerouted                                  368        180
markers, first iteration of the reroute        8,920      2,163
reroute                                        stalled    0 after iteration 6
=============================================  =========  ===================

RC6's reroute stood at 15 markers after iteration 42 and was stopped;
RC7's took 7 minutes. Its antenna rounds found one net, then none. The
second round read setup -1.198 ns and hold +0.165 ns on the rerouted top,
repaired setup to -0.041 ns with 3 electrical changes and 4 clock splits,
and rerouted 39 nets (0 markers after iteration 7). The third read setup
-0.098 ns and hold +0.110 ns, repaired setup to +0.050 ns with one
electrical change and 2 clock splits, and rerouted 20 nets (0 markers
after iteration 3). No antenna round of rounds 2 and 3 found a violation,
and the final database has none. The three rounds took 17 minutes, and
``make top-final`` ended 6 h 18 min after it started.

5. Top sign-off and own checks
==============================

``make top-sign-off THREADS=8`` and the own checks were run side by side in
the same clone on RC7's final top and RC6's partition, each on its own
(not as one ``make signoff``, whose partition step would not have ended in
time). The sign-off command gave SIGNOFF FAIL dme_top: 28 checks passed
and ``slack`` failed on hold alone (setup +0.059 ns at the slow corner,
hold -1.193 ns). Electrical (19 of 19), antenna, clocks, crossings,
equivalence, LVS, DRC (0), routing and IR (0.105%, 1.26 mV) passed, at
117.94 mW::

    FAIL  slack        33 of 39 items passed, 79 s
      fail hold/func/slow_1p08V_125C: -1.1928 ns (at least 0), u_ofifo/read_data1[6]$_DFF_P_/Q
           to u_ofifo/read_data0[7]$_DFF_P_/SCD; 43 of 6687 endpoints miss, by 16.69 ns in all
      fail hold/func/fast_1p32V_m40C: -0.41133 ns (at least 0), the same path; 28 of 6687 endpoints miss

and the same in shift mode and at the typical corner (-0.697 ns). The own
checks:

=================  ======  =============================================
check              result  figure
=================  ======  =============================================
clock-check        FAIL    slow corner, func: insertion 6.156 ns (at most
                           5.1), clk_smp spread 1.578 ns within the top
                           (at most 0.7); the partitions 0.572 ns, roots
                           0.068 ns apart
top-flat-final     FAIL    func slow: setup -0.031 ns on 5 endpoints
                           (group "other"), hold -0.840 ns on 39
scan-shift         pass
top-check-final    pass
tm2-final          pass
tree-window        pass    the partition's views, as RC6
ant-check          pass
fourstate          pass
coverage           pass
=================  ======  =============================================

The capture clock in sign-off's hold report (slow corner, func) shows
the cause::

    sram_pad_2_1/X (sg13g2_dlygate4sd3_1)            3.0604
    sram_pad_2_0/X (sg13g2_dlygate4sd3_1)  288.5 fF  slew 1.8204  +1.7849  4.8454
    sram_trunk_2_0_split3/X (sg13g2_buf_16)                      +0.7205  5.5658
    sram_trunk_2_1_split2/X (sg13g2_buf_16)                               5.7065
    sram_trunk_2_2_split1/X (sg13g2_buf_16)                               5.8048
    u_ofifo/read_data0[7]$_DFF_P_/CLK                                     6.1247

against 4.2508 ns at the launch flop. The ECO's clock-slew pass split one
net of the output FIFO's SRAM clock trunk in each round
(``sram_trunk_2_net_2``, ``_1`` and ``_0``): a second sg13g2_buf_16 on
the same input, placed at the centroid of the farther loads. For the
trunk's first buffer that input is driven by the last delay pad of the
tree, a sg13g2_dlygate4sd3_1, which then drove 288 fF of new wire to the
distant clone. The round that made the last split had no later round to
extract it, so the miss reached sign-off. The split needs its clone
beside the driver, or no split where the driver's input comes from a pad
cell; the change has not been made or run.

6. State
========

``runs/top_route_rc7.png`` shows RC7's final top, drawn from its GDS with
the partitions' contents (``scripts/layout_png.py``).

RC7 is ``make top-final FLOW_THREADS=12`` in a clean clone of 3e14ab5
with RC6's build folder copied in, so that every stage up to the clock
tree and the whole partition were kept by their content stamps and the top
was rebuilt from its route stage. It reached a final top with no marker
and no antenna violation, and its timing ECO converged in three rounds
where RC6's first round stalled. It is not signed off: ``make signoff``
was not run on it, and the top's own sign-off fails hold by 1.193 ns, the
clock check fails insertion and clk_smp spread, and the flat timing fails
setup by 0.031 ns. These misses are listed in ``signoff/pending``.
