.. ===========================================================================
.. ant_route.rst : routing, GDS and first sign-off of dme_ant
.. ===========================================================================

==========================================
Runs A4 and A5: dme_ant routed to GDS
==========================================

1. Runs
=======

``make ant-route ant-final FLOW_THREADS=6`` on the clock tree of run A3,
then the views of each corner from the final database, and
``signoff run signoff/dme_ant.toml -j 6 --out build/signoff/dme_ant_full``.
Run A4 used the pin plan of run A2, with every port on the east edge below
the SRAM strip. Run A5 used the later plan, with every port in the south
190 um of the east edge on Metal3 and Metal5.

2. Cause and fix
================

The first routed database of A4 could not be read back with its own SPEF.
The repeater nets of the SRAM branches had the names of their buffers, so the
reader took each internal node for a pin::

    [WARNING STA-1652] build/dme_ant/final/6_final.spef line 1081985, pin sram_trunk_0_3:8 not found.

Those nets are now named ``sram_feed_*``. The same database read setup
0.13 ns and hold 0.08 ns worse after extraction than at global route
(-0.100 ns on ``scan_en`` into the model's flops, -0.025 ns hold), so the
repair at global route now keeps 0.15 ns of setup and 0.1 ns of hold margin.
The ``scan_en`` paths are timed against the functional clocks only in the
flow, which leaves the enable free. Sign-off holds it at 0 in func mode.

In A5 the tree and hold buffers of the new pin plan overflowed at the port
corner with the placement's layer adjustments::

    Metal3          163608         70524           43.11%             5 /  1 / 109
    Metal5          273802         35541           12.98%             5 /  1 / 137
    Total           733177        173157           23.62%            12 /  9 / 397

All 200 congested tiles lay within 120 um of the south-east corner.
Adjustments of 0.5, 0.3, 0.15 and 0.15 on Metal2 to Metal5 left 33
overflows, and 0.3, 0.15, 0.15 and 0.0 left none, so the router now uses
the second set. Detailed routing then started from 10,160 violations (5,165
in A4) and stood at 55 from the 7th to the 9th iteration after 35 minutes.
It was stopped there, and sign-off was run on the database of A4.

3. Figures
==========

The stages of A4 and A5 are compared below. Timing is at the slow corner,
hold at the fast corner, with placement parasitics at the tree, global-route
parasitics at global route and extracted ones on the final database.

=====================================  ==================  ==================
Item                                   A4                  A5
=====================================  ==================  ==================
Global route overflow                  0                   397, then 0
Setup WNS at global route              -0.386 ns           -0.632 ns
Setup WNS after repair there           +0.144 ns           -0.005 ns
Hold buffers added there               1                   80
Detailed route violations              5,165, 7, 0         10,160, 4,674,
                                                           490, 55 (stopped)
Antenna diodes                         21, then 3          not reached
Wire length                            1,110,615 um        not reached
Vias                                   192,380             not reached
Route stage time                       622 s               over 39 min
=====================================  ==================  ==================

The final database of A4 gave the figures below at the slow corner after
extraction. Insertion is the nominal arrival at each register and SRAM clock
pin, and the spread is its maximum less its minimum.

========  ==========  ==========  ==========  ==========  ====================
Clock     Min (ns)    Mean (ns)   Max (ns)    Spread      Setup WNS (ns)
========  ==========  ==========  ==========  ==========  ====================
clk_smp   2.052       2.223       2.302       0.251       +0.677 (to clk_smp)
clk_s2    1.993       2.123       2.163       0.170       +0.314 (from clk_smp)
clk_s4    2.036       2.189       2.229       0.193       -0.174 (scan_en only)
========  ==========  ==========  ==========  ==========  ====================

The SRAM branches span 2.082 to 2.120 ns and 2.052 to 2.157 ns, with the
SRAM clock pins at 2.120 and 2.095 ns. The flow's hold report found no
violation at either corner. The views of the final database give a mean
insertion of 2.19, 2.10 and 2.17 ns (slow), 1.39, 1.33 and 1.37 ns (typical)
and 0.93, 0.90 and 0.93 ns (fast) for clk_smp, clk_s2 and clk_s4.

4. Sign-off
===========

The full run took 19 minutes and ended ``SIGNOFF FAIL``. Its figures are
read on the extracted layout, one corner and mode at a time. The verdict of
each check is listed below.

======================  ========  ==============================================
Check                   Verdict   Figure
======================  ========  ==============================================
lock, design, size      pass
bench, coverage         pass      bench through the top, 1,000 outputs per
                                  1,000 cycles
mutants                 pass      2 survivors noted
gatesim, rtl, equiv     pass      compared with scan_en at 0
structure               fail      2 lockup latches and 8 unread inputs not
                                  listed
crossings               fail      2,152 unlisted crossings
placement, grid         pass      56.34% utilization, 28,788 cells
macros, antenna         pass
routing                 fail      8,694 Min_Area markers on Metal2, 838 on
                                  Metal3, 270 on Metal4, 1 NS_Metal
lvs, drc                pass      drc 15 minutes, lvs 6 minutes
power, ir               pass      22.5 mW
corners, parasitics     pass
clocks                  pass      port skew 0.214 ns on clk_smp, clock slew
                                  130.7 ps at typical
electrical              fail      SRAM B_DOUT[2] at 65.22 fF (limit 64)
slack                   fail      recovery -0.273 ns, setup +0.298 ns, hold
                                  +0.036 ns (fast)
sdc, constrained        pass
exceptions              pass
record                  error     no row for dme_ant in runs/signoff.csv
======================  ========  ==============================================

The routing markers came from the database, not from the layout. The final
stage wrote its database after extraction, which drops the router's patches,
while the DEF and so the GDS were written before it::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage now writes its database first. The database of A4 was read
back from its DEF, and ``signoff run --only
placement,grid,routing,antenna,lvs,drc`` on it passed all six checks. That
database gives a core area of 1,001,300 um2 against 1,324,512 um2 before,
because it was read from the DEF, so the next full run must come from a
database that the corrected final stage writes.

5. Open
=======

The misses of the full run stand in ``signoff/pending``: the recovery path
from ``rst_n``, the SRAM output load, the unlisted latches, inputs and
crossings, and the record. The recovery path runs through a hold delay cell
(1.2 ns) and a chain of sg13g2_buf_1 fanout buffers on the reset tree.

The pin plan with the ports in the south 190 um of the east edge has no clean
detailed route yet (run A5). The database of A4, and the views written from
it, keep the earlier pin plan, so the top must not take them as final.

The insertion window is missed by a few picoseconds at two ends: clk_smp
reaches 2.302 ns and clk_s2 1.993 ns, and SRAM branch 1 spreads over 0.105 ns
against 0.1 ns. The last pad on the clk_smp root (sg13g2_dlygate4sd1_1)
drives 146 fF to the root buffer with a slew of 0.92 ns at the slow corner.
