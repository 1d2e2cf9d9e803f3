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

The die is a rectangle of 2:1, wide west to east. Its outline follows from
the partition's size, which the floorplan script reads from the partition's
LEF, and from the column and channel widths. Each edge is snapped to the
placement grid (0.48 um sites, 3.78 um rows). The sizes are derived as below.

======================  ========================================  =================
Quantity                Rule                                      Value (um)
======================  ========================================  =================
Partition               partition's LEF                           1,483.20 x 918.54
Partition ports         highest signal pin above its south edge   114.06
Centre column           896.4 um, east edge on a routing cell     900.00
West and east channel   13 rows                                   49.14
Die width               2 x partition + column                    3,866.40
Die height              2 x partition + channel                   1,886.22
Ratio                   width over height                         2.050
Die area                                                          7,292,881 um2
======================  ========================================  =================

The core is the whole die, and no part of it is closed to both cells and
wires. The die area is within the specification's goal of 7,300,000 um2.

The centre column is sized for the top's own cells and its wires. The top
has about 428,000 um2 of standard cells (run T5), of which about 60,000 um2
stand in the channels. At a placement density of 55% the rest needs about
0.67 mm2 of rows, and the four SRAMs with their halos take about 0.52 mm2,
so the column needs at least 1.19 mm2, or 630 um over the die's height.
Each partition brings 398 signals to its port stretch, and every stretch
lies within 200 um of the channel, so about 1,600 nets enter the column's
middle third, where the clock generator, combiner and tracking loop also
stand. At 810 um the column leaves 180 um of extra width, which holds that
middle at about 60% of Metal2 to Metal5 in global routing. That proved short
of what the detailed router needs: at 813.60 um every detailed route of the
top stalled at the two 4:1 dump selects in the middle, where the 576 dump
wires of all four partitions end, and at the east port stretches' ends,
where the nets that serve both east partitions branch (runs T9 to T14c).
The column therefore takes 86.4 um more, twelve routing cells, which is
what the die-area goal leaves (7,300,000 um2 over the die's height of
1,886.22 um allows 3,870.2 um of width): 896.4 um, 900.00 um once rounded.
On the same placement flow, the placement's congestion estimate over the
column fell from 1,237 to 604, global routing's use of Metal2 to Metal5
from 34.9% to 27.5%, and the detailed route's markers after five
iterations from 3,037 (T14c) to 1,701 (run T16; T9 had 2,041). The ratio
becomes 2.050:1, inside 2:1 within 5%. The column's east
edge is then rounded up to an edge of the global router's 7.2 um cells, as
the west partitions end on one (1,483.20 um): a cell that a partition's edge
cuts has no capacity, and in run T7 the east partitions, which started
3.84 um into such a cell, overflowed by 310 at their port stretches while
the west ones had none (``runs/top_route_t7.rst``).

1.2 Regions
-----------

The regions and their content are listed below. Orientations are those of
OpenROAD (MX mirrors about the x axis, R270 turns the pins of a coefficient
SRAM to the west).

==================  ===========================  ============  =============================================
Instance or region  Place                        Orientation   Content
==================  ===========================  ============  =============================================
``u_ant0``          north-west corner            R0            partition, ports on its east edge
``u_ant1``          south-west corner            MX            partition, ports on its east edge
``u_ant2``          north-east corner            MY            partition, ports on its west edge
``u_ant3``          south-east corner            R180          partition, ports on its west edge
West channel        between ``u_ant0`` and       \-            sample input pins and registers in the
                    ``u_ant1``                                 first 340 um, repeaters beyond
East channel        between ``u_ant2`` and       \-            combined output pins, output registers and
                    ``u_ant3``                                 skid buffer in the last 340 um, repeaters
                                                               beyond
``u_coef_ram0``     column's north end, west of  R270          coefficient SRAM, pins facing west
                    the middle
``u_coef_ram1``     column's north end, east of  R90           coefficient SRAM, pins facing east
                    the middle
``u_ofifo_ram0/1``  column's south end, centred  MX            output FIFO SRAMs, pins facing north
Clock generator     die centre                   \-            ``u_clkgen``, ``u_rstgen`` in a 60 um box
AHB port            north end, on both sides of  \-            AHB port registers, within 150 um of the
                    the coefficient SRAMs                      north edge and next to their pins
==================  ===========================  ============  =============================================

The coefficient SRAMs hang from the north edge, back to back, 4.80 um apart
in the middle of the column (242.36 um across together). Their lower ends
stand at 1,101.74 um, 20 um above the north partitions' port stretches,
which end at 1,081.74 um. Metal1 to Metal4 are blocked by the SRAM
itself, so signals cross them on Metal5 only, between the one-cut supply
stacks (section 2), or pass below their lower ends. The tie cells of their
unused test inputs stand next to their pins, outside the halo. Each side of the column's north end keeps
about 280 um between an SRAM and a partition for the AHB registers, the
SRAM's pins and the clock feeds. Their instance halo reaches 5 um beyond the
north die edge, where it keeps nothing out. The FIFO SRAMs are 40 um apart,
because the lower one faces its pins to the back of the upper one, and its
output flops stand in that channel.

1.3 Ports and port registers
----------------------------

The ports are placed on the edges below, on Metal3 and Metal5 across and
Metal2 and Metal4 up, at least two tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 45 7 44

   * - Ports
     - Edge
     - Span
   * - ``in*`` (69)
     - west
     - west channel
   * - ``out_*`` (34)
     - east
     - east channel
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``,
       ``ahb_hwdata`` (61)
     - north
     - west of the coefficient SRAMs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``rst_n``,
       ``hresetn`` (36)
     - north
     - east of the coefficient SRAMs
   * - ``clk_smp``, ``hclk``
     - north
     - just east of the coefficient SRAMs, 4.8 um apart
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (22)
     - south
     - between ``u_ant1`` and the FIFO SRAMs

The clock ports enter beside the coefficient SRAMs, and their feeds run down
beside them to the clock generator at the die's centre.

Every port register must stand within 400 um of its pin (Manhattan). The
registers behind each port are kept in a box sized for that: the first
340 um of the west channel for the sample inputs and the last 340 um of the
east channel for the combined output (340 um plus the channel's 49.14 um),
and a box 150 um deep on each side of the coefficient SRAMs for the AHB
port, where each cell up to three gates behind a port is put next to its
own pin. An AHB register that its ports reach only through more gates
(address, state and write-data registers behind hold cells) goes to the
middle of those ports' pins, on that middle's side of the SRAMs, 37.5 um
below the north edge; left to the placer, some of the west ports' registers
stood in the east box, up to 433 um from their pins (run T10a). The output box takes the
whole cone of ``out_ready`` down to the 66 output and skid registers that it
enables. The top's registers on each partition's own ports (``rot_data``,
``dump_data``, ``ref_data``, ``smp_data`` and the flags) stand in a box
200 um deep in front of that partition's port stretch. Registers that drive
all four partitions (configuration, coefficients and corrections) are left
to the placer, which keeps them between the groups. The cells are found by
tracing the netlist from each port through up to six gates, so that the
boxes follow the RTL's register names. ``make top-check`` measures every
port register's distance on the placed and final databases.

The channel middles carry the wires between the column and the port
registers. Their rows stay, and a placement blockage keeps logic out of them
during global placement. It is taken away before repair, so that the
repeaters of the channel wires (about 1 mm from the output FIFO to the
output registers) can be placed along them.

2. Power grid
=============

2.1 Layers
----------

The grid uses the layers below. The partitions bring their own grid up to
TopMetal1 straps, which are their supply pins.

==============  ===========  ==========  ==========  ==================================
Layer           Direction    Width (um)  Pitch (um)  Reach
==============  ===========  ==========  ==========  ==================================
Metal1          rails        0.44        3.78        the top's rows
TopMetal1       vertical     4.0         60          centre column and channels
TopMetal2       horizontal   10.0        50          whole die, the block's pins
Metal5          horizontal   2.0         20          over the FIFO SRAMs
TopMetal1       vertical     4.0         106         both ends of each coefficient SRAM
==============  ===========  ==========  ==========  ==================================

The TopMetal2 straps run the full width of the die and reach both edges,
where the chip's grid feeds them. Over the partitions they join the
partitions' TopMetal1 straps by TopVia2 arrays alone, and the top draws no
other shape there. The FIFO SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4
columns that run north to south, and Metal5 straps cross them. The turned
coefficient SRAMs have those columns running west to east, 2.81 um wide at
5.62 um, and a pair of TopMetal1 straps at each end joins them through
stacked vias of one cut a layer (``add_pdn_connect -max_rows 1
-max_columns 1``). Via arrays as wide as the columns put a Metal5 pad of
2.81 x 4 um on every column and left global routing of the placement with
127 overflows, 105 of them over these SRAMs (run T6); with one cut, 41 and 30
(run T7). Each net keeps about 140 stacks an SRAM.

Each TopMetal1 strap also puts a via stack at every rail of its net, whose
pads block about one Metal3 and one Metal5 track in nine. In front of each
partition's port stretch, where the partition's port wires take most tracks
of both layers, pdngen runs with a TopMetal1 obstruction 80 um deep into the
column and 10 um past the stretch's ends, so that no strap stands there. The
rails there are fed along Metal1 from the straps beyond. With the gaps,
global routing after the tree left 6 overflows, against 92 without them
(runs T7c and T7b).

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
clk_smp_neighbour      func      virtual, 5.1 / 3.22 / 2.18 ns latency   8.695        0.26 / 0.05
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
clock generator at the die centre, about 1,070 um away, within the 0.45 ns
budgeted for that segment. Until the tree is built the clocks are ideal, and
the placement stage times every top register at the planned mean arrival of
4.5 ns and every partition clock pin at 4.5 ns less the partition's own
insertion (2.15 ns, the middle of its 2.0 to 2.3 ns). This is where the tree
will put them.

3.3 Clock trees
---------------

The trees are built by ``flow/dme_top/cts.tcl`` in the steps below, with the
helpers in ``flow/dme_top/clocks.tcl``. Each step is judged at the slow
corner on the nominal arrival (midway between early and late).

1. ``clk_smp`` and ``hclk`` reach the generator through chains of
   sg13g2_buf_16, one every 350 um.
2. The loads of each divider flop other than its root mux (the clk_smp
   registers that read the phase) move behind a sg13g2_buf_2. On 125 fF the
   flop took 0.9 ns from clock to output and gave the mux a 0.8 ns edge.
3. The register sinks of ``clk_smp_root`` and ``clk_s4_root`` are split by
   region: the far ends of the two channels, more than 700 um from the
   generator, and the centre column. Each region gets a chain to a tap at its
   centroid and a tree of its own below. One tree over the whole die spread
   its arrivals over 1.4 ns.
4. Each SRAM clock pin and the flops on its read data hang from a branch fed
   by a chain from the generator. The sinks are split in two across the
   longer side of their box, again and again, into leaves of at most seven
   sinks; grouped by x alone, one leaf had spanned 346 x 733 um and read
   0.83 ns of slew at the slow corner on a trial route. With more than four
   leaves, the leaves are split the same way among several branch buffers,
   each halfway between the chain's end and its leaves' centroid, since one
   branch buffer over 1,060 um read 0.236 ns on the placement estimate.
5. Each partition clock pin gets a chain from its root mux, which leaves
   the generator westward or eastward and turns along the partition's edge.
6. Each root mux (sg13g2_mux2_2, the largest mux cell) gets a
   sg13g2_buf_16 beside it that drives its taps, SRAM branches and trunks;
   the mux alone drove them with up to 0.224 ns of slew at the slow corner on
   the placement estimate.
7. Every clock net whose estimated slew at the slow corner passes 0.10 ns
   gets a larger driver, up to sg13g2_buf_16. Sign-off allows 150 ps at
   every clock pin, and one u_coef leaf of run T5 read 228 ps once routed.
   The clock nets are those that the timer traces
   (``sta::find_all_clk_nets``): the nets that the flow builds by hand carry
   no CLOCK signal type, and a selection by that type left the SRAM leaves
   unsized. The sizing runs once more after the setup repair, and the timing
   ECO sizes again on the extracted wires (section on the timing ECO).
8. The three root muxes are padded at their functional input until their
   outputs leave within 0.03 ns of each other. The delay cell ahead of the
   clk_smp mux does not match the divider flop, and the two dividers differ
   by their loads. What lies behind the muxes, such as the buffer that takes
   the partition trunks off a root with more than eight loads, is evened out
   by the trunks' own pads. Aligned at the first trunk buffer instead, the
   roots of run T5 left 0.208 ns apart against the plan's 0.1 ns.
9. Every tap, SRAM branch and trunk is padded at its first buffer with
   delay cells, the largest that does not pass the target each time, so
   that its registers' mean lands on 4.5 ns. A partition's registers lie its
   own mean tree insertion behind its clock pin, as its timing view records
   it (``dme_ant_slow_insertion.tcl`` beside the views), and a trunk's pads
   are judged at that pin. The top's own trees and SRAM branches aim
   0.13 ns earlier (``top_route_allowance``), since routing made them later
   than the placement estimate (run R1: 0.12 ns for clk_s4, 0.15 ns for
   clk_smp, 0.01 ns for the partitions). Each round's trial pads are
   legalized before they are judged: judged at the place where they were
   inserted, among the generator's cells, and legalized after, every tree of
   run R1 landed 0.05 to 0.33 ns late, and its insertion reached 5.481 ns
   against 5.1 (``runs/top_clock_pads.rst``). The tree stage now lands the
   means at 4.38 to 4.53 ns on the estimate.

Setup is then repaired with the built tree at the slow corner. Hold is
repaired by ``flow/dme_top/hold.tcl`` in six sessions, one corner and one
mode each: functional and shift at the fast, typical and slow corners, the
slow corner last so that its setup check sees every hold buffer. With two
corners loaded, the divided clocks get the slow corner's latency up to the
divider at the fast corner too (0.37 ns late at the partitions' clk_s4
pins), and hold would be repaired against that. The SRAMs' input hold is
largest at the slow corner (0.8 to 1.2 ns on A_DIN), and the shift mode
times the scan links and the SRAM inputs at its own clock, so the fast
corner alone, as in run T5, left misses at the other corners and in shift
mode.

3.4 Port budgets
----------------

Port delays count from the mean clock arrival of the port registers
(``at_mean_arrival``). The budgets are listed below.

=============================  =========  ======================  ======================
Ports                          Clock      Input (min / max, ns)   Output (min / max, ns)
=============================  =========  ======================  ======================
``in*``                        clk_smp    0.0 / 3.5               \-
``out_data``, ``out_valid``    clk_smp    \-                      0.0 / 4.3
``out_ready``                  clk_smp    0.0 / 4.3               \-
``ahb_*``                      hclk       0.0 / 4.5               0.0 / 5.0
``scan_in``, ``scan_en``       clk_smp    0.0 / 2.6 (func)        \-
``scan_out``                   clk_smp    \-                      0.0 / 2.6 (func)
every port (shift)             clk_smp    0.0 / 12.0              0.0 / 12.0
=============================  =========  ======================  ======================

The neighbours balance their trees to the 5.1 ns insertion limit at the slow
corner, while this block's registers sit near 4.5 ns. The sample and ready
inputs are therefore launched a second time, with ``-add_delay``, from
``clk_smp_neighbour``, and the combined output is also held against it with
a ``-min`` output delay of 0.0 ns, because the demodulator captures up to
0.6 ns after this block's mean arrival. For the ``-max`` output delays the
later neighbour clock only loosens the check, so it is not applied there.

The neighbour clock's latency at the typical and fast corners is derived in
the interface description (``doc/interface.rst``, section 2.5). Drivers are sg13g2_buf_8 on the clock ports and
sg13g2_buf_2 elsewhere. Loads are 20 fF on ``out_*`` and 10 fF on every
other output.

3.5 Exceptions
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
bypass inputs of the root muxes carry their reasons in the SDC as well. The
scan links between the hclk flops and the sample-domain flops are bounded by
10 ns without clock latency in the functional mode, where ``scan_en`` is 0.

.. include:: crossings.rst

4. Flow
=======

Synthesis is ORFS's, with the partition as a black box. The stages after it
are the top's own scripts in ``flow/dme_top/``: ``floorplan.tcl`` (outline,
macros, pins, row cuts, scan flop swap), ``pdn.tcl`` and ``place.tcl`` (port
and reset buffers, global placement, the port register groups, an
incremental global placement around them, stitching of chains 8 and 9,
repair, legalization and reports). ``make top-place`` runs them, each only when the content of its
inputs has changed.

The detailed routes of runs T9 and T10a stalled at the two 4:1 selects over
the 576 dump registers, where the dump wires from all four partitions end,
and at the east stretches' ends next to the channel; the markers were shorts
between nets on every layer where global routing had left no overflow. None
of the placement or global-routing changes tried against them helped
(``runs/top_route_t7.rst``, sections 6 and 7): opening the column's north
halves beside the coefficient SRAMs to logic, a lower placement density,
sparse zones at the stretch ends or the selects, padding or spreading the
select gates, higher global-route adjustments on Metal2 and Metal3, and less
global-route capacity over the selects or the stretch ends each raised the
congestion estimate or left global routing with overflow, or ran the
detailed route worse. The placement therefore stays that of run T9, with the
AHB registers placed as in section 1.3.

``ANT_VIEWS`` names the partition's placed views. The stages through
placement time the slow corner alone. Placement holds
``scan_en`` at 0, because the chain paths belong to the shift mode and their
hold repair comes after the tree.

After the tree stage (``cts.tcl`` and the hold passes of ``hold.tcl``),
``route.tcl`` puts an antenna diode beside every partition input, 10 to 40 um
in from the pin towards the net's other cells, and beside every gate that a
partition drives; a diode on the partition's pin itself overflowed global
routing at the stretches by 425 (run T8's tree). Global routing gets 100
rounds, and its overflow must reach zero, because the reroute after repair
and the detailed router refuse congested guides. Design repair then works on
the routed estimate and timing repair on the placement estimate, inside one
incremental route. The routed estimate takes its per-layer capacitance from
``route_rc.tcl``, fitted by ``scripts/rc_correlation.py`` to the extraction
of a routed top (``make top-rc-correlation``): on run RC6 the platform's
Metal5 value (0.086 fF/um) was a third of the extracted 0.231 fF/um, so the
long partition nets on Metal5 were judged at about half their load and the
timing ECO had to buffer them after routing (``runs/top_rc7.rst``).
Antenna repair and fill follow, and the stage ends with the database with
fill and guides (``route_guides.odb``). The detailed route is a stage of its
own (``route_detail.tcl``, writing ``route_detail.odb``), and so are its
antenna rounds (``route_antenna.tcl``, writing ``route.odb``), so that each
can be taken up again from the database before it. An antenna round places a
diode beside each gate of the nets over the ratio, with every other cell
locked, and routes only those nets again, on their guides and guides drawn
to the diodes, as the timing ECO's antenna rounds do; up to three rounds, and
the ECO's rounds take what is left. ``repair_antennas`` with an incremental
global route served here before: in run RC8 its first round (73 diodes on 43
nets) also rerouted the congested cells' nets round them, began at 3,429
markers and stood at 83 after 14 iterations and three hours
(``runs/rc8.rst``). Global-route capacity is set in ``route_room.tcl``,
shared with the timing ECO.

The timing ECO runs in four rounds on the routed database
(``TOP_ECO_ROUNDS`` in ``top.mk``): round 1 starts from ``route.odb`` and
each later round from the round before's rerouted ``ecoN_route.odb``, so
that it repairs on wires that are all extracted. From the third round on,
the setup repair removes buffers, sizes cells and swaps pins only, to
0.15 ns (``eco_timing_last.tcl``): the buffering move stopped RC9's third
round (RSZ-0074). Each round reads its repair on the wires before its
reroute, and RC9's rounds read 0.11 to 0.28 ns better than the extraction
after it (``runs/rc9.rst``, ``runs/rc10.rst``). Each round runs in sessions of its
own, with its files in ``build/dme_top/ecoN``:

1. ``extract.tcl`` extracts the routed top at the three RC corners in a
   session of its own, since extraction rewrites the router's wires (it
   drops their patches and reorders segments; in a trial with extraction in
   the ECO's session, the reroute stopped with DRT-1010 on 16 nets).
2. ``eco_timing.tcl`` reads the slow-corner SPEF and writes every cell with
   its location, master and the net on each pin (``ecoN/before.txt``).
   Then, on the extracted wires, the electrical pass of ``eco_common.tcl``
   reads the timer's slew, capacitance and fanout violators: a driver over
   its fanout limit hands the farther half of its loads to a sg13g2_buf_8 at
   their centroid; a buffer or inverter over its capacitance or slew limit
   takes its next drive strength, and any other driver gets a sg13g2_buf_8
   beside it that takes its loads (a resized register would have its clock
   leaf, reset and scan nets rerouted too); a load pin still over its slew
   limit gets a sg13g2_buf_4 beside it (outside the macro where the pin is a
   macro pin) and a diode on the buffer's input, since the long wire now
   ends on a small gate. In run R1 a sg13g2_buf_8 drove 0.40 pF across the
   column to ``u_coef_ram0`` A_ADDR[1] (1.16 ns of slew against the SRAM's
   0.595 ns). repair_design does not run in the ECO: it judges nets on its
   own placement estimate, left R1's misses in place ("makeBufferedNet
   failed") and, in run E1c, added 44 buffers for capacitance misses that
   the extracted wires did not show. Setup repair follows, and every clock
   buffer whose loads see more than 0.20 ns at the slow corner goes one
   size up, to sg13g2_buf_16 at most (sign-off allows 0.15 ns at the
   typical corner, and slow-corner clock slew ran 1.7 times the typical's).
3. ``eco_hold.tcl`` repairs hold one corner and one mode a session, in the
   order of the tree stage, with 0.05 ns of hold and setup margin, on the
   corner's SPEF.
4. ``eco_route.tcl`` destroys the wires of every net on a new, moved, resized
   or reconnected cell and of every net that a removed cell was on, and
   routes them in detail, with the nets on any marker that the route before
   left; the rest of the routed top stays as it is (``ecoN_route0.odb``).
   The detailed route stops after 30 iterations, and the nets on the
   markers it leaves have their wires destroyed and are routed again, twice
   at most.
5. ``eco_antenna.tcl`` runs three antenna rounds, one a session: the nets
   over the antenna ratio get a diode beside each gate, placed with every
   other cell locked, and only those nets are routed again; a database
   without violations passes unchanged, and the third round writes
   ``ecoN_route.odb``. A round runs no global route: each diode outside its
   net's Metal1 guide gets guides of its own (Metal1 and Metal2 in its
   global-routing cell, Metal3 across to the gate's cell). Ended after the
   diodes, an incremental global route rerouted every net of its congested
   cells as well and removed the wires of 61 more nets, mostly the
   configuration and coefficient nets at the partitions' port stretches, so
   that a round of 6 nets began at 2,863 markers and took 40 minutes; with
   the guides it began at 173 and took 2.5 (``runs/top_eco_e1.rst``,
   section 5).

Each repair session starts an incremental global route before its changes
and ends it after legalization with ``-allow_congestion``, so that every net
it made or changed, and only those, is routed globally and its guides are
written with the database (without the flag, E1h's round-2 timing session
left 38 nets without wires for its own changes, against 12). An
incremental global route routes only the nets that change in its own
session: in run R1 the reroute session tried to route the earlier
sessions' nets and routed none, and 103 of them were left open. The
reroute stops if a touched net has no guides. Only new, moved and resized
cells are legalized in each session; the rest are locked meanwhile
(``eco_common.tcl``). ``final.tcl`` then writes the final files from the
last round's database (``top-final-stage``).

Three more rounds are kept outside the build, each a first session of its
own followed by the sessions above, and run only on a top that the four
rounds routed (``runs/rc10.rst``):

- round 5, ``make top-store-eco`` (``eco_store_reset.tcl``): the netlist
  change of the coefficient store reset of e1fb3d2 on a top routed from the
  RTL before it, four nets rerouted; a top synthesized from the present RTL
  has it already;
- round 6, ``make top-capture-eco`` (``eco_capture_delay.tcl``): every
  clk_smp register within 0.10 ns of setup whose own paths keep 1 ns takes
  its clock through a sg13g2_dlygate4sd1_1 on its leaf net, so that the
  last multiplier paths into ``u_combiner`` meet setup without a repair
  judged on old wires;
- round 7, ``make top-insertion-eco`` (``eco_insertion.tcl``): each
  partition's clk_smp trunk pad becomes a sg13g2_buf_2, and each
  sg13g2_buf_1, _2 or _4 on the clock path of a top register whose sample
  clock arrives after 5.0 ns a sg13g2_buf_8, for the 5.1 ns insertion
  limit, which the partition's 0.572 ns internal span had passed.

The runs at the 2:1 outline are recorded in
``runs/top_route_t6.rst``, ``runs/top_route_t7.rst``,
``runs/top_route_t19.rst`` and ``runs/top_eco_e1.rst``.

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

The routed top (run T5) and its sign-off are recorded in
``runs/top_route.rst``. The figures of this section are those of placement.

The figures below are those of the best placement so far (run T2 in
``runs/top_placement.rst``). They are estimates. The partition was read
through views written by ``flow/dme_ant/abstract.tcl`` from its placed
database, with the ports of the current partition and a trial clock tree
(mean insertion 1.55 ns at the slow corner). The top's clocks were ideal at
the planned arrivals, and the wires were estimated from placement. The
routed partition views that exist were written from a database with the
earlier ports, and placement on them is recorded there as run T3.

The placement results are listed below.

=====================================  =======================
Figure                                 Value
=====================================  =======================
Top cells after placement              28,494
Standard-cell area                     419,796 um2
Utilization of the top's rows          36.0%
Global-route overflow, centre column   14
Global-route overflow, channels        0 west, 16 east
Unconstrained endpoints                0
=====================================  =======================

The slow-corner setup slack of each clock pair with paths is listed below.

======================  ========  =========  ==========  =======================
Launch                  Capture   WNS (ns)   TNS (ns)    Share of the period
======================  ========  =========  ==========  =======================
clk_smp                 clk_smp   0.029      0.000       met
clk_smp                 clk_s2    0.301      0.000       met
clk_smp                 clk_s4    -0.228     -0.567      0.7%
clk_s2                  clk_s4    16.805     0.000       met
clk_s4                  clk_smp   3.880      0.000       met
clk_s4                  clk_s4    22.794     0.000       met
clk_s4                  hclk      7.002      0.000       met (10 ns bound)
hclk                    clk_s4    2.428      0.000       met (10 ns bound)
hclk                    hclk      1.694      0.000       met
clk_smp_neighbour       clk_smp   0.619      0.000       met
======================  ========  =========  ==========  =======================

The only miss is the release of the sample reset from
``u_rstgen/u_sync_smp/stage2`` into a partition's ``rst_n``, launched by
clk_smp and captured by the partition's clk_s4 flops. It is read against
the partition view's setup arc of 3.4 ns, which comes from the placed
partition's reset tree. The worst input path, from ``out_ready`` at the
neighbour's 5.1 ns into the output registers, keeps 0.62 ns.

Flat timing of the placed netlists of both levels found every crossing among
clk_smp, clk_s2 and clk_s4 timed, no unconstrained endpoint and no exception
among those clocks, in both modes at both corners. The sample reset release
meets recovery at the partitions' clk_s4 flops with 1.60 ns and at their
clk_s2 flops with 2.10 ns. The functional mode fails at the slow corner on
one path inside the partition (``u_slot/start`` to ``u_model/f2``, -0.047
ns). The fast corner and the shift mode pass.

Not run yet: placement on routed views of the current partition, the clock
tree, routing, extraction, hold repair, and the static IR drop of the routed
grid.
