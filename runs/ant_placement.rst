.. ===========================================================================
.. ant_placement.rst : placement of dme_ant
.. ===========================================================================

===================================
Run A2: dme_ant placed
===================================

1. Run
======

``make ant-place ant-check FLOW_THREADS=4`` at commit 62ddc2a: ORFS
synthesis, then the project's floorplan, scan swap, grid and placement
stages. Timing is read at the slow corner with ideal clocks, 5% derate, the
specification's uncertainty and estimated placement parasitics.

2. Figures
==========

The floorplan and placement figures are listed below.

================================  =============================================
Item                              Value
================================  =============================================
Outline                           1,420.80 x 997.92 um, SRAMs side by side north
Starting utilization              51.8% (cells 385,313 um2, SRAMs 301,300 um2)
After placement and repair        53.4%, 26,678 cells, 5,114 buffers, 2,943 flops
Scan                              2 chains, 2,943 flops, lockups at clock changes
Global route estimate             no overflow, Metal2 45% used
Static IR drop (grid stage)       0.61% on VDD at 0.2 activity
================================  =============================================

Setup slack per clock pair, as the stage reports it::

    from       to          WNS (ns)   TNS (ns)  failing
    clk_smp    clk_smp        0.432      0.000        0
    clk_smp    clk_s2         1.651      0.000        0
    clk_smp    clk_s4        -0.081     -0.355        5
    clk_s2     clk_s2         7.378      0.000        0
    clk_s2     clk_s4         6.975      0.000        0
    clk_s4     clk_smp        3.831      0.000        0
    clk_s4     clk_s4        24.527      0.000        0

    hold at fast: worst -0.274 ns, total -70.124 ns, 581 endpoints (before repair)

3. Worst paths
==============

clk_smp to clk_s4 (-0.081 ns, 20 levels) runs from ``u_slot/start`` through
the model's update enable into ``u_model/dcorr_prep``. The enable fans out to
about 300 model flops. Before timing repair this path was -3.8 ns. It lies
within 5% of the period, so it is left to the clock-tree stage; registering
the enable on clk_s4 would move the model's start by one tick and is the
fallback.

clk_smp to clk_smp (+0.432 ns) is the scan-enable tree into the Farrow
registers; the worst functional path is the rotator's multiply and add stage
(+0.09 ns in the first placement at INTERP_ORDER 3).

4. Open
=======

The SRAM DOUT pins exceed their 0.06 pF capacitance limit by 0.01 pF
(``u_dbuf_ram0/u_sram/B_DOUT[1]``); hold is not repaired before the clock tree.
