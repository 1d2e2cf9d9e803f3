.. ===========================================================================
.. top_clock_pads.rst : top clock insertion, padding judged where it lands
.. ===========================================================================

========================================================
Top clock insertion: pads judged where they are placed
========================================================

Runs C1 to C3 repeat the top's clock-tree stage (``flow/dme_top/cts.tcl``)
on run R1's placed database (``place.odb`` of ``make signoff`` from a clean
checkout of 85e130b, partition views of A20/R1), at 2 threads, with the
tree means printed after each step. They were not routed. Figures are
nominal arrivals at the slow corner on the placement estimate, in ns from
the clk_smp port, as the stage reads them.

1. The miss
===========

``make clock-check`` on R1's routed top (slow corner, func mode, 5% late
derate)::

    clk_smp    all        7290    4.778    5.004    5.481    0.703
    clk_smp    top        1142    5.006    5.235    5.481    0.475
    clk_smp    u_ant0     1537    4.806    4.974    5.229    0.423
    largest late-derated arrival 5.481 ns (limit 5.1)

The plan lands every tree's mean on 4.5 ns (nominal) with every sink within
0.3 ns of it. R1's own stage report (``cts_insertion.txt``) already read the
means late: top clk_smp centre 4.877 ns, partition clk_smp means 4.670 to
4.699 ns, SRAM branches up to 4.870 ns. The partition trees alone (mean plus
0.25 ns to their latest sink) then pass 5.1 ns once derated.

2. Cause
========

C1 is R1's stage with a print after each step. The pad jobs reach their
targets (each within the 0.03 ns tolerance at the probe), and the means
right after padding are on 4.5 ns; the legalization that follows moves
them::

    step             clk_smp centre  clk_s4 centre  sram 3  u_ant0 clk_smp mean
    after padding    4.549           4.536          4.566   4.580
    after legalizing 4.877           4.591          4.831   4.697
    end of stage     4.877           4.591          4.870   4.697

Every pad goes in at its load's place, among the generator's cells in the
column, and the legalizer then moves it to free rows, up to the column's
edge; the wire to the moved pad and on to the tree's first buffer adds up
to 0.33 ns. Repair after the tree changes no mean. A trunk's pads were
also judged at its first buffer, whose delay grew with the slower edge out
of a delay cell, so the partition pin came 0.03 to 0.08 ns later than its
target even before legalization.

3. Fix (2cbe3ac)
================

- ``pad_all`` (``flow/dme_top/clocks.tcl``) legalizes each round's trial
  cells before the next timing update, so every pad is judged where it
  stands.
- A trunk's pads are judged at the partition's clock pin itself, with the
  trunk's first buffer as the load behind which they go.
- The top's own trees (register taps and SRAM branches) are padded to
  ``top_route_allowance`` = 0.13 ns before the planned mean. R1 read the
  routed top trees later than the estimate by 0.12 ns (clk_s4: 4.712 ns
  nominal on the flat layout against 4.591) and 0.15 ns (clk_smp: 4.986
  against 4.836), and the partitions by 0.01 ns (4.714 against 4.697),
  whose trees lie inside their views.

C2 (pads legalized per round) and C3 (also trunk pads at the pin and the
allowance), end of stage::

    tree              R1 / C1   C2      C3 (2cbe3ac)   C3 target
    clk_smp centre    4.877     4.553   4.446          4.37
    clk_smp east      4.651     4.519   4.399          4.37
    clk_smp west      4.693     4.531   4.409          4.37
    clk_s4 centre     4.591     4.520   4.380          4.37
    sram 0 to 3       4.67-4.87 4.51-4.57 4.37-4.45    4.37
    u_ant0 clk_smp    4.697     4.582   4.458          4.50
    u_ant0..3 all     4.56-4.70 4.54-4.58 4.44-4.53    4.50

Clock slew after the stage is as in R1 (31 nets over the stage's own
0.10 ns target, the largest 0.192 ns at the slow corner on a pad's output,
against 33 nets and 0.173 ns in R1; sign-off's 150 ps limit is read at the
typical corner).

4. Expected and open
====================

With the means on 4.5 ns the partitions' latest sinks come to about
4.75 ns nominal, 4.99 ns derated, and the top's to about the same once
routed. That is an estimate from R1's spreads, not a measurement: the fix
has not been routed or checked with ``make clock-check`` in this revision.
Run B1 (``make signoff`` from a clean clone, 2cbe3ac pulled before its top
tree stage) is the first route with it.

The same legalization drift bears on the shift mode: in R1 the top's clk_s4
tree (mean 4.591) and clk_smp tree (4.877) are both driven by the shift
clock, and a top chain link from one to the other (u_coef/coef_data[36] into
u_inport/smp_data2[15]/SCD) misses hold by 0.187 ns in the flat timing at
the slow corner. C3 brings the two means to 4.380 and 4.446 ns. Sign-off
reads +0.716 ns on the same pair in the shift mode; the cause of that
difference has not been found.
