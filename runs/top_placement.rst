.. ===========================================================================
.. top_placement.rst : dme_top floorplan for the partition's south ports
.. ===========================================================================

==============================================
Runs T1 to T3: dme_top floorplan and placement
==============================================

1. Runs
=======

Each run is ``make -f flow/flow.mk top-place FLOW_THREADS=4`` with the
partition views named by ``ANT_VIEWS``, followed for T2 by ``make top-flat``.
Timing is read at the slow corner with ideal clocks at the planned arrivals,
5% derate and estimated placement parasitics. Overflow is that of the short
global route at the end of the placement stage.

==== ====================== ==================================================
Run  Floorplan              Partition views
==== ====================== ==================================================
T1   before this change     stand-in abstract, partition ports spread over the
                            east edge
T2   this change            abstract written by ``flow/dme_ant/abstract.tcl``
                            from a copy of the placed partition (ports in the
                            lowest 190 um of the east edge)
T3   this change            views of the routed partition (``final/6_final``),
                            whose database still carries the earlier ports
==== ====================== ==================================================

2. Cause of the overflow
========================

In T1 the global router left 2,748 overflow in the centre column and 126 in
the east channel. Binned in 100 um tiles, the column's overflow lay over the
coefficient SRAMs (about 200 a tile over the eastern one), and 2,438 of it
was in gcells with no capacity at all::

    violation type: Horizontal congestion
        srcs: net:coef_ram0_rdata\[35\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1699.2000, 1771.2000) - (1706.4000, 1778.4000) on Layer -

The turned SRAMs block Metal1 to Metal4. Their supply columns run west to
east every 5.62 um, VDD and VSS alternating, and the TopMetal1 straps at
each end reach them by via stacks through Metal5. A horizontal Metal5 track
across an SRAM meets a VDD stack in one strap and a VSS stack in the next,
so the router sees both ends of every turned SRAM closed on all layers. With
both SRAMs facing east, the first SRAM's 200 signals had to cross the
second, and the west partition's ports crossed both. Single-cut stacks were
tried in one run and the router still read those columns as full.

The overflow per 200 um tile (``place_congestion_map.rpt``, lower-left
corner of each tile in um) shows where it lay, T1 above and T2 below::

     y/x   1400  1600  1800  2000  2200  2400  3200  3400
    2000      5    82     0     0     0     0     0     0
    1800     58   553     0     0     0     0     0     0
    1600     81   500     0     0     0     0     0     0
    1400    128   525     0     0     0     0     0     0
    1200    570   253     0     0     0     0     0     0
    1000      0     0     0     0   289    72     0     0
     800      0     0     0     0   227    72     0     0

     y/x   1400  1600  1800  2000  2200  2400  3200  3400
    1200      0     0     0     2     0     0     0     0
    1000      0     0     0     0     0     0     5     0
     800      0     0     0     2    14     0    13     0

The east channel's overflow came from logic. The placer filled the channel
rows next to the column with combiner and FIFO logic, and the channel's 49 um
could not carry it, so routes detoured over the partitions, which have no
tracks. Once the output registers were moved to the east end, the same
happened there with 270 cells piled on the box's near edge (1,093 overflow).

3. Fix
======

The fix is in the floorplan and the placement script:

* The partition's signal ports now end 197.5 um above its south edge, so the
  north partitions' ports meet the column just above the channel. The
  turned coefficient SRAMs must stand clear of them, which takes an 83.16 um
  strip above the north partitions (no rows). The SRAMs then stand 61.30 um
  above the ports.
* One coefficient SRAM stands against each side of the column, both facing
  the middle (R90 and R270). Behind each is a partition edge without ports,
  so no signal has to cross an SRAM, and the AHB pins lie between them.
* The channels keep rows only within 400 um of the die edge, for the port
  registers. The rest carries wires alone.
* Port register groups are moved into their boxes spread along the box
  rather than clamped to its edge: the sample inputs, the output group (the
  whole out_ready cone to its 66 registers with the output buffers), the
  AHB port, and for each partition the registers on its own ports, in front
  of its port stretch. The clock and reset generation goes to a 60 um box at
  the die centre, between the four port groups. The moved cells are held
  while an incremental global placement re-places the rest around them.
* Each reset bypass mux gets a buf_16 at its output before placement.

4. Figures
==========

The placement figures of the three runs are listed below.

==================================  ============  ============  ============
Figure                              T1            T2            T3
==================================  ============  ============  ============
Die (um)                            3,651.84 x    3,651.84 x    3,651.84 x
                                    2,044.98      2,052.54      2,532.60
Cells after placement               28,213        28,494        28,364
Standard-cell area (um2)            416,873       419,796       420,077
Utilization of the top's rows       33.9%         36.0%         27.1%
Overflow, centre column             2,748         14            not run
Overflow, west channel              0             0             not run
Overflow, east channel              126           16            not run
==================================  ============  ============  ============

The setup slack of each clock pair with paths (WNS / TNS in ns) is listed
below.

======================  ========  ===============  ===============  ===============
Launch                  Capture   T1               T2               T3
======================  ========  ===============  ===============  ===============
clk_smp                 clk_smp   -0.075 / -0.232  0.029 / 0.000    0.264 / 0.000
clk_smp                 clk_s2    \-               0.301 / 0.000    -0.157 / -0.309
clk_smp                 clk_s4    3.122 / 0.000    -0.228 / -0.567  -0.578 / -1.867
clk_s2                  clk_s4    15.215 / 0.000   16.805 / 0.000   15.492 / 0.000
clk_s4                  clk_smp   3.766 / 0.000    3.880 / 0.000    3.818 / 0.000
clk_s4                  clk_s4    22.618 / 0.000   22.794 / 0.000   22.882 / 0.000
clk_s4                  hclk      6.555 / 0.000    7.002 / 0.000    6.013 / 0.000
hclk                    clk_s4    1.493 / 0.000    2.428 / 0.000    2.093 / 0.000
hclk                    hclk      2.897 / 0.000    1.694 / 0.000    0.067 / 0.000
clk_smp_neighbour       clk_smp   -0.675 / -10.03  0.619 / 0.000    0.566 / 0.000
======================  ========  ===============  ===============  ===============

In T1 the neighbour-clock path ran from ``out_ready`` through an o21ai_1
that had been moved to the east edge while its register stayed in the
column::

     1    0.056    0.872    0.730   12.398 ^ _35565_/Y (sg13g2_o21ai_1)
     1    0.229    0.153    0.462   12.860 ^ wire11347/X (sg13g2_buf_8)
                                    -0.675   slack (VIOLATED)

The old trace stopped four gates from the port, short of the registers. In
T2 the trace follows out_ready to its registers, and the path has 0.62 ns to
spare.

The worst clk_smp and clk_s4 paths of T2 and T3 are the release of the
sample reset from ``u_rstgen/u_sync_smp/stage2`` into a partition's
``rst_n``, against the partition view's setup arc of 3.4 to 3.5 ns::

     2    0.140    0.450    0.475   31.384 ^ _34872_/X (sg13g2_mux2_2)
                           -3.401   31.677   library setup time
                                    -0.414   slack (VIOLATED)

The buf_16 behind the reset mux took it from -0.414 to -0.228 ns. Every pair
of T2 lies within 5% of its period (0.43 ns on clk_smp).

5. Flat timing
==============

``make top-flat`` on the T2 database and the placed partition gave the
figures below, slow corner of the functional mode (recovery included). The
earlier figures are those of the flat run kept from before this change.

===============================  ==============  ==============
Crossing                         Before          T2
===============================  ==============  ==============
clk_smp to clk_s2 setup          -0.025          2.098
clk_smp to clk_s4 setup          -0.805          -0.047
sample reset recovery, clk_s4    -0.805          1.601
sample reset recovery, clk_s2    -0.025          2.098
unconstrained endpoints          0               0
===============================  ==============  ==============

The reset release, which the estimated unbuffered wire of T1 left late at
the far partitions' flops, now closes with 1.6 ns to spare. The remaining
clk_smp to clk_s4 miss (-0.047 ns) is inside the partition, from
``u_ant0/u_slot/start`` into ``u_ant0/u_model/f2[16]``. The fast corner and
the shift mode pass, so the script fails on that partition path alone.

6. Not done
===========

* T3 used the only routed views there are, which were written from a
  partition database with the earlier ports, up to 678 um above its south
  edge. The floorplan then derives a 563 um strip above the north
  partitions, and the short global route stopped with GRT-0229 (an edge
  usage of 65,535, a counter underflow in the router). The same crash was
  met once in T2's first run, before the coefficient SRAMs were moved. The
  top must be placed again on the routed views of the current partition.
* The overflow is 30, not zero: skid data at the west end of the output
  box, and a few nets at the column's east edge beside ``u_ant3``'s ports.
* T2 timed the partition through a view from its placed database with a
  trial tree (mean insertion 1.55 ns against the planned 2.15 ns).
