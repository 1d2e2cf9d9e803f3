.. ===========================================================================
.. ant_clock_tree.rst : clock tree runs of dme_ant
.. ===========================================================================

===================================
Run A3: dme_ant clock tree
===================================

1. Run
======

``make ant-cts FLOW_THREADS=6`` on the placed database of run A2. Figures are
read at the slow corner with estimated placement parasitics, 5% derate and
the specification's uncertainty. Insertion is the nominal arrival at each
register and SRAM clock pin, midway between the early and late arrival, as
the port budgets count it. The stage takes about 3.5 minutes.

2. Cause and fix
================

The tree builder alone gives a mean insertion of 1.32 ns on clk_smp, 0.86 ns
on clk_s2 and 0.97 ns on clk_s4, against the partition's window of 2.0 to
2.3 ns. Delay cells are therefore put in series after each clock pin.

A branch buffer put in front of each SRAM's clock pins and DOUT flops before
the tree was built did not survive it. The builder removed the buffer and
spread the 34 sinks over its own leaves::

    [INFO CTS-0011]  Clock net "clk_smp" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_smp_regs" for registers has 1533 sinks.

The sinks are now taken off the net before the tree is built, and their
branch is built afterwards from the pin.

The first padded run stopped in a loop. ``remove_buffers`` was given a name
that ``insert_buffer`` had extended with a number, and removed every buffer
of the design instead::

    [WARNING STA-0349] instance 'clock_pad_clk_smp_0' not found.
    [INFO RSZ-0026] Removed 3594 buffers.

Trial pad cells are now taken out by odb, under the name that
``insert_buffer`` returns.

With the pads aimed at the mean, the spread of clk_s2 and clk_s4 left their
earliest sinks under 2.0 ns. Aiming at the middle of the spread fixed that,
but the pads then drifted by about 0.05 ns once placement legalized them.
Each pad is now legalized before it is measured, and sg13g2_buf_2 gives a
finer last step.

3. Figures
==========

The insertion at the slow corner is listed below for the three padded runs.
Each cell gives minimum, mean and maximum in ns.

===================  =====================  =====================  =====================
Clock                Mean target            Middle target          Legalized pads
===================  =====================  =====================  =====================
clk_smp              2.026 / 2.188 / 2.273  1.998 / 2.158 / 2.270  1.967 / 2.124 / 2.207
clk_s2               1.945 / 2.069 / 2.109  2.108 / 2.232 / 2.272  2.059 / 2.185 / 2.224
clk_s4               1.951 / 2.101 / 2.150  2.131 / 2.281 / 2.331  2.063 / 2.211 / 2.254
SRAM branch 0        2.208 to 2.248         2.209 to 2.250         2.156 to 2.194
SRAM branch 1        2.167 to 2.263         2.175 to 2.270         2.080 to 2.185
===================  =====================  =====================  =====================

The last run is kept. Its other figures are listed below.

================================  ======================================
Item                              Value
================================  ======================================
Pad cells                         2 on clk_smp, 3 on clk_s2, 3 on clk_s4,
                                  2 and 3 on the SRAM branches
Insertion at the fast corner      0.87 to 0.97 ns (clk_smp), 0.89 to
                                  0.98 ns (clk_s2, clk_s4)
Setup WNS before repair           -0.290 ns, 15 endpoints
Setup WNS after repair            +0.101 ns (clk_smp to clk_s4, 0.230 ns
                                  in the stage report)
Hold WNS before repair, fast      -0.365 ns, 646 endpoints, -113.3 ns
Hold after repair                 met at both corners, 901 buffers
Cells                             28,613
Utilization                       56.15 %
================================  ======================================

4. Open
=======

clk_smp reaches its earliest sink 33 ps before 2.0 ns, and SRAM branch 1
spreads over 0.105 ns. Both move again with routed parasitics, so they are
judged on the routed database.
