.. ===========================================================================
.. physical_top.rst : dme_top floorplan, grid and clock plan
.. ===========================================================================

==========================================
Dornie-DME top level: physical design
==========================================

1. Floorplan
============

The top ``dme_top`` places the four copies of the antenna partition in two
columns, west and east, and keeps its own logic in the centre column between
them. Every partition faces its ports to the centre column and lies with its
SRAM strip on the die's outer edge. Samples enter at the west edge, the
combined output leaves at the east edge, and the AHB port, clocks and resets
use the north edge.

1.1 Outline
-----------

The outline follows from the partition's size, which the floorplan script
reads from the partition's LEF. Each edge is snapped to the placement grid
(0.48 um sites, 3.78 um rows). The sizes are derived as below.

====================  ======================================  ==============
Quantity              Rule                                    Value (um)
====================  ======================================  ==============
Partition             placed partition's LEF                  1,420.80 x 997.92
Centre column         810 um on the site grid                 810.24
West and east channel 13 rows                                 49.14
Die width             2 x partition + column                  3,651.84
Die height            2 x partition + channel                 2,044.98
====================  ======================================  ==============

The core is the whole die. The plan's partition of 1,420 x 900 um gives a die
of 3,651.84 x 1,855.98 um with the same rules. At 997.92 um the partition is
taller than planned, and the die keeps a ratio of 1.79.

1.2 Regions
-----------

The regions and their content are listed below. Orientations are those of
OpenROAD (MX mirrors about the x axis).

==================  ===========================  ============  =============================================
Instance or region  Place                        Orientation   Content
==================  ===========================  ============  =============================================
``u_ant0``          north-west corner            R0            partition, ports on its east edge
``u_ant1``          south-west corner            MX            partition, ports on its east edge
``u_ant2``          north-east corner            MY            partition, ports on its west edge
``u_ant3``          south-east corner            R180          partition, ports on its west edge
West channel        between ``u_ant0`` and       \-            sample input pins and registers
                    ``u_ant1``
East channel        between ``u_ant2`` and       \-            combined output pins, output registers
                    ``u_ant3``                                 and skid buffer
``u_coef_ram0/1``   column's north end, west     R90           coefficient SRAMs, pins facing east
                    side
``u_ofifo_ram0/1``  column's south end, centred  MX            output FIFO SRAMs, pins facing north
Clock generator     die centre                   \-            ``u_clkgen`` in a 60 um box
AHB port            north end, east of the       \-            AHB port registers
                    coefficient SRAMs
==================  ===========================  ============  =============================================

The coefficient SRAMs stand 20 um east of ``u_ant0``. This escape carries no
rows, so that the partition's ports can leave its edge and climb to Metal5,
on which they cross the SRAMs. The two coefficient SRAMs, and the two FIFO
SRAMs, are 40 um apart, because the first SRAM of each pair faces its pins to
the back of the second. Its output flops stand in that channel. A band of
20 um at 50% density lies in front of the pins of the other SRAM of each
pair. Every SRAM has a halo of 5 um and every partition one of 2 um.

1.3 Ports and port registers
----------------------------

The ports are placed on the edges below, on Metal3 and Metal5 across and
Metal2 and Metal4 up, at least two tracks apart.

=============================================  =======  ======================================
Ports                                          Edge     Span
=============================================  =======  ======================================
``in*`` (69)                                   west     west channel
``out_*`` (34)                                 east     east channel
``ahb_*``, ``rst_n``, ``hresetn`` (95)         north    east of the coefficient SRAMs
``clk_smp``, ``hclk``                          north    above the clock generator, 4.8 um apart
``test_mode``, ``scan_en``, ``scan_in``,       south    between ``u_ant1`` and the FIFO SRAMs
``scan_out`` (22)
=============================================  =======  ======================================

The registers behind each port are kept in a box that ends 400 um from the
die edge: the first 400 um of the west channel for the sample inputs, the
last 400 um of the east channel for the combined output, and a 400 um deep
box at the north end of the column, east of the coefficient SRAMs, for the
AHB port. The cells are found by tracing the netlist from each port, so that
the boxes follow the RTL's register names.

2. Power grid
=============

2.1 Layers
----------

The grid uses the layers below. The partitions bring their own grid up to
TopMetal1 straps, which are their supply pins.

==============  ===========  =========  ==========  ==============================
Layer           Direction    Width (um) Pitch (um)  Reach
==============  ===========  =========  ==========  ==============================
Metal1          rails        0.44       3.78        the top's rows
TopMetal1       vertical     4.0        60          centre column and channels
TopMetal2       horizontal   10.0       50          whole die, the block's pins
Metal5          horizontal   2.0        20          over the FIFO SRAMs
TopMetal1       vertical     4.0        106         both ends of each coefficient SRAM
==============  ===========  =========  ==========  ==============================

The TopMetal2 straps run the full width of the die and reach both edges,
where the chip's grid feeds them. Over the partitions they join the
partitions' TopMetal1 straps by TopVia2 arrays alone, and the top draws no
other shape there. The FIFO SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4
columns that run north to south, and Metal5 straps cross them. The turned
coefficient SRAMs have those columns running west to east, and a pair of
TopMetal1 straps at each end joins them through stacked vias. Straps across
the whole SRAM would take the Metal5 tracks that the west partition's ports
need.

2.2 TopMetal2 spacing
---------------------

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is
wider than 5 um and they run side by side for more than 50 um. Every strap is
10 um wide and runs the whole die, so the rule applies to every pair of
neighbours. VDD and VSS alternate 25 um apart, which leaves

    gap = 25 - 10 = 15 um >= 5 um

on both sides of every strap. The straps cover 20 um in each 50 um, a density
of 40%, inside the layer's window of 25% to 70%. The top has no ring.

2.3 IR drop
-----------

The top's share of the static IR-drop limit is 1.0% of 1.2 V, that is 12 mV
per rail. A strap fed at both ends and loaded evenly drops most at its middle,
by I R / 8. With TopMetal2 at 0.0145 ohm per square, one strap of 3,651.84 um
by 10 um has R = 5.30 ohm. The die carries 41 straps of each net. For a block
current of 125 mA (150 mW at 1.2 V, an estimate until the workload's power is
known)

    drop = (0.125 A / 41) x 5.30 ohm / 8 = 2.0 mV

which is 0.17% and leaves the rest of the share for TopMetal1 and the vias.
Sign-off measures the drop on the routed grid.

3. Clocks
=========

3.1 Clock definitions
---------------------

The clocks of both modes are listed below. Both SDC files are in
``constraints/``.

=====================  ========  ======================================  ===========  ============
Clock                  Mode      Source                                  Period (ns)  Setup / hold
                                                                                      uncertainty
=====================  ========  ======================================  ===========  ============
clk_smp                func      port ``clk_smp``                        8.695        0.26 / 0.05
clk_s2                 func      ``u_clkgen/u_mux_s2/u_cell/X``, /2      17.390       0.52 / 0.05
clk_s4                 func      ``u_clkgen/u_mux_s4/u_cell/X``, /4      34.780       1.04 / 0.05
hclk                   func      port ``hclk``                           10.000       0.30 / 0.05
clk_smp_neighbour      func      virtual, 5.1 ns latency                 8.695        0.26 / 0.05
clk_smp                shift     port ``clk_smp``                        40.000       1.20 / 0.05
=====================  ========  ======================================  ===========  ============

The divided clocks are generated from the ``clk_smp`` port on the outputs of
their root muxes, never on the divider flops, and rise with clk_smp. OpenSTA
keeps a clock on a mux input that case analysis deselects, so the functional
mode disables the bypass input (A1 to X) of the four root muxes. Both modes
derate cells and nets by 5%, early and late.

3.2 Clock plan
--------------

The ``clk_smp`` and ``hclk`` pins enter the north edge straight above the
clock generator at the die centre, about 1,000 um away, within the 0.45 ns
budgeted for that segment. Until the tree is built the clocks are ideal, and
the placement stage times every top register at the planned mean arrival of
4.5 ns and every partition clock pin at 4.5 ns less the partition's own
insertion (2.15 ns, the middle of its 2.0 to 2.3 ns). This is where the tree
will put them.

3.3 Port budgets
----------------

Port delays count from the mean clock arrival of the port registers
(``at_mean_arrival``). The budgets are listed below.

=========================  =========  ======================  =================
Ports                      Clock      Input (min / max, ns)   Output (min / max, ns)
=========================  =========  ======================  =================
``in*``                    clk_smp    0.0 / 3.5               \-
``out_data``, ``out_valid``  clk_smp  \-                      0.0 / 4.3
``out_ready``              clk_smp    0.0 / 4.3               \-
``ahb_*``                  hclk       0.0 / 4.5               0.0 / 5.0
``scan_in``, ``scan_en``   clk_smp    0.0 / 2.6 (func)        \-
``scan_out``               clk_smp    \-                      0.0 / 2.6 (func)
every port (shift)         clk_smp    0.0 / 12.0              0.0 / 12.0
=========================  =========  ======================  =================

The neighbours balance their trees to the 5.1 ns insertion limit, while this
block's registers sit near 4.5 ns. The sample and ready inputs are therefore
launched a second time, with ``-add_delay``, from ``clk_smp_neighbour``,
whose latency is 5.1 ns. For the outputs the later neighbour clock only
loosens the check, so it is not applied there. Drivers are sg13g2_buf_8 on
the clock ports and sg13g2_buf_2 elsewhere. Loads are 20 fF on ``out_*`` and
10 fF on every other output.

3.4 Exceptions
--------------

No exception lies among clk_smp, clk_s2 and clk_s4. Those that exist are
listed below, each with its reason in the SDC.

=========================================  ======  ===============================================
Paths                                      Mode    Constraint
=========================================  ======  ===============================================
``rst_n``, ``hresetn`` to their loads      func    max delay 4.3 ns without clock latency, no hold
``rst_n``, ``hresetn`` to their loads      shift   max delay 12.0 ns without clock latency, no hold
hclk to clk_s4 and clk_s4 to hclk          func    max delay 10.0 ns without clock latency, no hold
=========================================  ======  ===============================================

The case analysis of each mode (``test_mode``, ``scan_en``) and the disabled
bypass inputs of the root muxes carry their reasons in the SDC as well.

4. Flow
=======

Synthesis is ORFS's, with the partition as a black box. The stages after it
are the top's own scripts in ``flow/dme_top/``: ``floorplan.tcl`` (outline,
macros, pins, fences, scan flop swap), ``pdn.tcl`` and ``place.tcl`` (port
buffers, global placement, stitching of chains 8 and 9, repair, legalization
and reports). ``make top-place`` runs them, each only when the content of its
inputs has changed. ``ANT_VIEWS`` names the partition's placed views. The
stages through placement time the slow corner alone. Placement holds
``scan_en`` at 0, because the chain paths belong to the shift mode and their
hold repair comes after the tree.

``make top-flat`` writes each level's placed netlist with parasitics
estimated from its placement and runs ``scripts/flat_timing.tcl`` for both
modes at the slow and fast corners. The script links the top with the four
partition netlists, reads each level's SPEF (the partition's under each
instance path), and reports every crossing among clk_smp, clk_s2 and clk_s4
with its capture-to-launch edge distance, the unconstrained endpoints and the
exceptions. It fails on an unconstrained endpoint, on an exception among the
three clocks and on a negative crossing slack.

5. Results
==========

The figures below come from the first placement of the top with the RTL of
this session. They are estimates: the partition's views were an abstract
written from its placed database without a tree and a Liberty model whose
arcs assume 2.15 ns of insertion, not the partition's own timing views. The
top's clocks were ideal at the planned arrivals, and the wires were
estimated from placement.

The placement results are listed below.

=====================================  =======================
Figure                                 Value
=====================================  =======================
Top cells after placement              27,434
Standard-cell area                     409,984 um2
Utilization of the top's rows          33.3%
Global-route overflow, centre column   2,668
Global-route overflow, channels        0 west, 51 east
Unconstrained endpoints                0
=====================================  =======================

The slow-corner setup slack of each clock pair with paths is listed below.

======================  ========  =========  ==========  =======================
Launch                  Capture   WNS (ns)   TNS (ns)    Share of the period
======================  ========  =========  ==========  =======================
clk_smp                 clk_smp   -0.292     -0.568      3.4%
clk_smp                 clk_s4    3.406      0.000       met
clk_s2                  clk_s4    15.205     0.000       met
clk_s4                  clk_smp   3.966      0.000       met
clk_s4                  clk_s4    21.975     0.000       met
clk_s4                  hclk      6.608      0.000       met (10 ns bound)
hclk                    clk_s4    2.159      0.000       met (10 ns bound)
hclk                    hclk      2.940      0.000       met
clk_smp_neighbour       clk_smp   -0.892     -3.860      10.3%
======================  ========  =========  ==========  =======================

The worst clk_smp path runs from ``u_combiner/weight2`` through the weight
multiply into ``u_combiner/product_i2`` in one cycle. The worst input path
runs from ``out_ready``, launched at the neighbour's 5.1 ns, through the
occupancy count of ``u_ofifo`` into ``u_ofifo/count[10]``, with no register
at the port.

Flat timing of the placed netlists of both levels found every crossing among
clk_smp, clk_s2 and clk_s4 timed, no unconstrained endpoint and no exception
among those clocks, in both modes at both corners. Every clk_s2 to clk_s4
path from a flop is timed over 17.39 ns. The functional mode failed at the
slow corner on the release of the sample reset, which reaches the
partitions' clk_s4 flops 0.81 ns late and their clk_s2 flops 0.03 ns late.
The fast corner and the shift mode passed.

Not run yet: the clock tree, routing, extraction, the partition's own views,
hold repair, and the static IR drop of the routed grid.
