.. ===========================================================================
.. top_rc6.rst : the top of run RC6, on the partition after release 1.0
.. ===========================================================================

==============================================
Run RC6: the top on the partition of d3efa3b
==============================================

RC6 is ``make signoff`` in a clean clone of d3efa3b with a build folder of
its own (``runs/ant_tree_window.rst``, section 10, gives its partition).
Its top was built up to the clock tree on RC6's partition views
(2.2177, 2.1542 and 2.1724 ns); the run was then stopped with its stages
kept, and taken up with ``make top-final FLOW_THREADS=12``, to be followed
by ``make signoff THREADS=12`` in the same clone. Every figure below comes
from the clone's ``build/dme_top/logs`` and ``build/dme_top/reports``.

1. Route stage
==============

Global route after the tree: no overflow (Metal2 37.45%, Metal3 33.96%,
Metal4 23.01%, Metal5 19.16% of the resources used), 3,301,790 um. On the
routed estimate after repair, clk_smp -0.735 ns and hclk -1.825 ns
(B1: -0.668 and -4.246 ns), which the timing ECO repairs on the extracted
wires.

The detailed route took 2 h 30 min (B1: 3 h 46 min with 7 threads), and
the route stage with its antenna rounds 3 h 3 min. Markers after each
iteration, with the iteration's elapsed time in minutes::

    iteration   0      1      2      3     4     5     6     7     8    9   10   11   12   13   14   15   16   17   18   19
    RC6      23,088 12,755 11,630 2,882 1,858 1,702 1,399 1,170 1,127 957  622  564  309  218  186  186  135  135  107   75
    minutes    3.8    3.8    3.7   4.9   2.5   3.6   2.5   2.6   5.9  6.7  5.3  6.9  7.9  5.4  7.4  8.4  8.4  7.0  9.5  9.3
    B1       23,801 11,915 11,770 3,555 1,997 1,542 1,349 1,256 1,108 737  360  298  291  142  130  124  110  110   66    -
    minutes    5.1    4.8    4.6   5.9   3.3   3.6   3.1   4.3   5.0  8.9  5.9  8.8 13.3 18.2 20.4 32.3 22.9  8.3 21.0    -

RC6 stood at 41 markers after iteration 25, 10 after iteration 33 and 0
after iteration 39 (B1: 0 after iteration 28). Its
iterations 12 to 18 took 5 to 10 minutes each, against 13 to 32 in B1,
with about one and a half threads busy (CPU time over elapsed time), so
the thread count shortens the tail less than the first iterations but
does shorten it. The antenna check after the route found 0 net and 0 pin
violations.

2. Timing ECO, round 1
======================

The first round read the extracted wires and went as B1's
(``eco1_timing.log``)::

    extracted: setup -3.956 ns, hold -0.513 ns
    electrical repair on the extracted wires: setup -2.311 ns, hold -0.697 ns
    repaired on the extracted wires: setup 0.110 ns, hold -0.697 ns
    clock buffers sized: setup 0.110 ns, hold -0.490 ns
    clock nets split (9): setup -0.286 ns, hold 0.044 ns
    legalized: setup -0.286 ns, hold 0.044 ns

(B1: -3.707/+0.075, then +0.129, and -0.318 ns after splitting 4 clock
nets; its second round took setup to +0.112 ns.) The electrical repair
changed 147 drivers (B1: 128): 58 drivers that reach their loads through
a new buffer, 10 fanout splits and 52 resized cells. The hold passes put
in 8 buffers (func, fast) and 2 (shift, fast); the other four passes
found no violation. The reroute took 368 nets (B1: 348).

The round's detailed route (``eco1_route.log``) did not converge as B1's
did. Markers after each iteration::

    RC6   8,920 1,982 1,714 1,028 878 812 793 716 712 655 510 429 429 429 429 429 429 921
    B1    8,394 1,917 1,540   822 707 594 580 562 548 545 404 242 168 168 168 157 157 123  35  33  33  3 ... 0 (iteration 27)

After iteration 15 every one of the 429 markers lay at the east
partitions' port stretch, 2,350 to 2,400 um across and 800 to 1,000 um up
(263 of them at 900 to 950 um up): 360 shorts and 69 spacing markers on
Metal2 (163), Metal3 (149), Metal4 (88) and Metal5 (29), on
``coef_data[43]`` (32), ``eco1_drive_31_net`` (28),
``clknet_leaf_122_tap_clk_s4_centre_net_0`` (23), ``net9877`` (21),
``coef_data[38]`` (21) and the nets of the electrical repair's other new
buffers (``eco1_drive_24``, ``_44``, ``_56``), with spacing markers
against u_ant3's pins. Iterations 14 to 16 took 5 to 13 minutes each with
one thread busy. This is the place where B1's first round stalled too
(runs/top_eco_e1.rst, section 8) and where the route stage's markers stand
longest: the nets that serve both east partitions run along the
partitions' edge there, and the electrical repair's buffers for the
configuration registers (8 loads each, one in every partition) add new
nets to that zone.

The round went on from there::

    iteration  16   17   18   19   20   21   22   23   24   25
    RC6       429  921  210  148  116  112  111  111  100  100

with 5 to 8 minutes an iteration and one thread busy. After iteration 20
the 116 markers (102 shorts, 14 spacing; 68 on Metal2) lay in one spot of
30 x 90 um in front of u_ant3's pins (x 2,360 to 2,390 um, y 850 to
940 um), on ``eco1_drive_44_net`` (14), ``coef_data[7]`` (11),
``smp_epoch[0]`` (10), ``corr_delay[13]``, ``rot_data3[16]`` and
``dump_data[302]`` among others: nets that serve both east partitions,
and one of the electrical repair's new buffers (``eco1_drive_44``, at
2,224 um across, driving ``cfg_n_int[12]`` of u_ant2 and u_ant3).

What stands in that spot, read on the database the reroute starts from
(``eco1_hold_func_slow.odb``)::

    zone (um)                           cells  area used  edge diodes
    x 2,340-2,383, y 840-950 (east)       317      85%        217
    x 2,340-2,383, y 730-840 (east)       256      71%         80
    x 1,483-1,526, y 840-950 (west)       236      83%        136
    x 1,483-1,526, y 730-840 (west)       284      75%        131

The route stage's partition edge diodes (``flow/dme_top/route.tcl``:
one ``sg13g2_antennanp`` 10 to 40 um in from each partition input) make
two thirds of the cells in front of the east stretch's end; the other
cells there are 34 port flops, 43 tie cells and 10 ``sg13g2_buf_8``. The
west zones are as full with fewer diodes and have no marker in this
round, so the diodes are one part of the cause, not the whole of it;
spreading them deeper has not been tried.

3. State
========

The reroute went on with one thread busy and about 5 minutes an
iteration: 60 markers after iteration 27, 16 after iteration 36 and 15
from iteration 39 to 42, the last report (``drc_timing_eco1.rpt-40.rpt``)
holding 15 shorts on Metal2 to Metal4 within x 2,368 to 2,383 um and
y 915 to 941 um, on ``net9869``, ``net9874``, ``net9875`` and ``net9877``
(four of the eight ``corr_phase`` distribution nets) against
``dump_value``, ``corr_delay``, ``smp_epoch[0]`` and other nets that enter
u_ant3 there. The run was stopped during iteration 43, so RC6 has no final
top database and no top sign-off. Its saved stages up to the round's hold
passes are kept.

The nets that the ECO ripped up there were long partition nets that the
route stage had left under-driven, because its routed estimate gives them
about half their extracted capacitance. ``runs/top_rc7.rst`` gives that
measurement and the route-stage change made for it.
