.. ===========================================================================
.. ant_route_a13.rst : dme_ant at the 2:1 outline, runs A13 to A19
.. ===========================================================================

=========================================================
Runs A13 to A19: the port stretch routed
=========================================================

1. Runs
=======

These runs keep the outline, pins and reset tree of runs A8 to A12
(``ant_route_a8.rst``): 1,483.20 x 918.54 um, 398 pins (395 signal, 3 clock) in the 114.06 um
port stretch on Metal3 and Metal5 at one track. Each looked for the cause of
the markers that held A12's detailed route at 3,422, and each change is in
the flow. The RTL is that of the freeze, 9e09a08. Runs A13 to A17 ran from
copies of the working tree at 4 to 8 threads; the density maps below came
from lines added to the placement script of those copies only.

2. Cause 1: the detailed placer emptied the port zone
=====================================================

The 40% zone behind the stretch is a partial placement blockage. Global
placement honours its density, but the detailed placer treats every
blockage as full, so it moved the zone's cells out to the zone's rim. Cell
utilization in 50 um squares, x from 1,200 um to the core edge at
1,473.6 um (the last column is 23.6 um wide), after the tree of A12::

    y (um)   1200  1250  1300  1350  1400  1450
    0          82    84    90     1     0     0
    50         74    82    99     0     0     0
    100        67    73    90    67    70    49
    150        70    59    74    90   100    78

The markers of A8 and A12 lay exactly on that rim (1,300 to 1,480 um across,
100 to 300 um up). Run A13 removed the partial blockages right after global
placement, before buffering. The rim then kept its density, but buffer_ports
had put the port buffers on their pins, and the 24 um next to the edge
came to 89 to 98% after the tree. A13's repair then overflowed the
incremental global route (GRT-0232) and the run stopped.

Fix (A16): the partial blockages are removed after repair, just before the
detailed placer, and each port buffer is moved from its pin towards the
cells on its other side, by half the distance and at most 24 to 60 um, in
turn (``spread_port_buffers`` in ``flow/dme_ant/pins.tcl``). Before the
detailed placer, in A16::

    y (um)   1200  1250  1300  1350  1400  1450
    0          56    49    44    23    52    23
    50         64    60    59    29    64    23
    100        59    62    60    47    75    56
    150        66    57    64    60    60    59

A global placement in incremental mode after repair (trial A15) changed
nothing and was dropped.

3. Cause 2: supply via stacks across the port wires
===================================================

A16 routed globally without overflow, and its repair brought setup from
-0.786 to +0.061 ns on the routed estimate (one endpoint under the 0.15 ns
margin), with 126 hold buffers. Its detailed route went much further than
A12's, then stalled::

    iteration    0       1       2       3       4       5       6
    A12      11,097   8,566   8,239   4,207   3,789   3,583   3,422
    A16      10,651   4,648   4,339   1,199   1,134   1,107   1,107

Of the 1,107 markers, 650 lay between the pins and x = 1,470 um and 166 at
x = 1,410 to 1,420 um, all 50 to 150 um up, shorts on Metal2 to Metal5
between port nets. The partition's TopMetal1 straps stand every 15 um, and
each puts a via stack from Metal1 at every rail of its net; the pads block
about one Metal3 and one Metal5 track in nine. The VDD straps at x = 1,471
and 1,411 um are the two marker columns: the port wires on the blocked
tracks had to jog within the first 10 um of the pins, where every track
beside them is taken.

Fix (A18): pdngen runs with a TopMetal1 obstruction over the 80 um behind
the stretch, from the south edge to 10 um above the stretch, so that no
strap or stack stands there. The rails in that band are fed along Metal1
from the straps 80 to 100 um away. The top leaves the same gap in front of
each partition's stretch.

4. Other findings
=================

- ``global_route`` sets the congestion rounds (50 unless given) and
  ``-allow_congestion`` (off unless given) anew at every call, also with
  ``-start_incremental`` and ``-end_incremental``. The two rounds that the
  routing stage of A10 to A12 set for its incremental reroutes therefore
  never applied. Giving each incremental call two rounds and
  ``-allow_congestion`` (first try of A16) left overflow that the detailed
  router then refused (DRT-0352, input route guides are congested); the
  calls keep the command's defaults.
- Run A17 added a global-routing region adjustment of 0.8 on Metal2 and
  Metal4 over the 30 um behind the stretch, to make the port wires run
  straight before turning. Global routing then overflowed by 123 in and
  beside that strip, horizontal and vertical, and the run was stopped
  during repair. The horizontal tracks behind the stretch are nearly full
  (capacity 28 a routing cell against about 25 port wires), so the adjustment
  was dropped.

5. Cause 3: both pin layers full in the stretch's upper half
============================================================

A18 (supply gap) routed globally without overflow and went further again,
then stalled::

    iteration    0       1       2       3       4       5       6       7       8       9
    A16      10,651   4,648   4,339   1,199   1,134   1,107   1,107
    A18      10,173   4,272   3,708     961     703     670     670     618     608     606

After iteration 4, 565 of the 703 markers lay in the last 13 um before the
edge, 60 to 110 um up. With ``-min_distance 1``, place_pins had filled every
Metal3 track of the stretch and then every Metal5 track from 60 um up, so
that above 60 um both layers had a pin on every track. Below it, with one
layer full, there were almost no markers.

Fix (A19): every fourth track of the stretch is excluded on both layers
(``pin_gap_every`` in ``flow/dme_ant/settings.tcl``), which leaves 400 slots
for the 395 signal pins; a wire beside a free track can drop its via. A18
was stopped after iteration 9.

6. Run A19
==========

A19 is the flow of commit 6106b89 (placement of A16 with the pin gaps, the
supply gap of A18). Global routing left no overflow; repair on the routed
estimate brought setup from -0.569 to +0.121 ns (one endpoint of the 0.15 ns
margin left), and hold repair put in 106 buffers. Detailed routing::

    iteration    0       1       2       3       4       5       6
    A19       9,159   3,744   3,510     139       7       1       0

The antenna check after it found 25 nets; one round of diodes and a
detailed route of four iterations (578, 53, 31, 0 markers) cleared them.
The route stage's marker check found nothing to repair (``eco: 0 markers``).

Extraction of the routed partition read setup +0.637 ns and hold -0.070 ns.
The timing ECO put in 5 hold buffers, legalized only new and resized cells,
and rerouted the 122 nets whose pins changed or moved: 314, 78, 67 and 0
markers, then 5 antenna violations, one diode round and 584, 205, 173, 162,
78, 3, 3 and 0 markers, and no antenna violation. So the ECO's reroute
converges (finding R3-2).

Figures of the final database (slow corner unless named):

====================================  ============================================
Figure                                A19
====================================  ============================================
Setup slack, func, flow's report      +0.635 ns (clk_smp to clk_smp)
Mean tree insertion from the views    clk_smp 1.995, clk_s2 2.177, clk_s4 1.878 ns
                                      (fast 0.818, 0.834, 0.735 ns)
Cells, cell area                      80,184 with fill; 448,280 um2 (sign-off)
Power (sign-off)                      22.76 mW
====================================  ============================================

The partition's tree came out below its planned window of 2.0 to 2.3 ns for
clk_smp (1.995 ns) and clk_s4 (1.878 ns): the tree stage pads the means to
2.10 ns on the placement estimate, and extraction reads the trees shorter.
The top reads the views' own figures, so its balance is not affected, but
the plan's window is missed; no check of the project tests it; the README and
``signoff/pending`` list it as open.

7. Sign-off
===========

``make ant-sign-off`` (sign-off 1.6d, ``--record``) on A19 passed every
check but ``slack``, whose only failures were the three rows of run A6 in
``signoff/pending`` (reset recovery, scan-input hold in both modes), under
which nothing failed any more: setup slack +0.635 ns, hold slack +0.031 ns.
The rows were removed and the sign-off run again on the same database:
**SIGNOFF PASS dme_ant**, 29 checks passed (frozen, rebuilt, levels, faults
and record not applicable), with static IR drop 0.070% (0.839 mV) against
the partition's 1.0% share, drc in 655 s. Its figures are in
``runs/signoff.csv``. The database was built from copies of commit 6106b89's
flow files; the stages' content stamps match those of the commit, so
``make ant-views`` at it reports every stage up to date on this database.
