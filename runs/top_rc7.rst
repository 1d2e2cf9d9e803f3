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

4. State
========

RC7 is ``make top-final FLOW_THREADS=12`` in a clean clone of 3e14ab5 with
RC6's build folder copied in, so that every stage up to the clock tree and
the whole partition were kept by their content stamps and the top was
rebuilt from its route stage; ``make signoff THREADS=10`` in the same
clone was to follow once the second ECO round was routed. When this record
was written the route stage was in iteration 55 of its detailed route, 1
marker left, so RC7 has no routed top database, no timing ECO and no
sign-off yet. The database with fill and guides before detailed routing
(``route_guides.odb``) is saved.

The change is judged so far on the routed estimate and on the detailed
route's first iterations, not on the timing ECO it was made for: whether
the first ECO round now rips up fewer long nets at the east stretch, and
reroutes them, is not yet measured.
