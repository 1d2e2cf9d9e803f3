.. ===========================================================================
.. ant_route_a8.rst : dme_ant at the 2:1 outline, runs A8 to A10
.. ===========================================================================

=========================================================
Runs A8 to A10: dme_ant at the 2:1 outline
=========================================================

1. Runs
=======

The partition was reshaped to 1,483.20 x 918.54 um at the same 52% starting
utilization, so that the top comes to 2:1. The turned coefficient SRAMs of
the top hang 784.48 um from its north edge, so the port stretch of the north
copies ends 20 um below their lower ends, 114.06 um above the partition's
south edge, against 190 um in run A6. The same runs bring the planned reset
tree, the timing ECO that legalizes only new and resized cells, and views
from the corner-scaled SPEF. The RTL is that of the freeze, 9e09a08.

2. Run A8: ports on Metal3 and Metal5, one track apart
=======================================================

The 398 ports and three clock pins were placed by ``place_pins`` on Metal3
and Metal5 at one track, with a zone 120 um deep behind the stretch held to
40% placement density. Placement routed globally without overflow with the
routing stage's adjustments (Metal2 0.30, Metal3 and Metal4 0.15, Metal5 0).
The stock adjustments of the placement report overflowed by 178 at the
stretch and stopped the report with ODB-0269, so the report now uses the
routing stage's adjustments.

The reset tree replaced 530 sg13g2_buf_1 fanout buffers by 585 buffers in
four levels for 2,943 loads. After the tree, clk_smp to clk_s4 setup read
-0.582 ns on ``u_slot/start`` to ``u_model/f1``, through ten fanout buffers
of a high-fanout select, and global routing read -1.050 ns before repair and
+0.139 ns after it.

Detailed routing converged slowly. Markers after each iteration::

    iteration    0       1       2       3       4
    A8       11,280   9,352   8,027   4,111   3,631

At iteration 3 there were 3,200 shorts and 906 spacing markers, 2,071 of
them on Metal2, and nearly all within 1,300 to 1,480 um across and 0 to
300 um up: behind the stretch and above it, where the port nets turn north
on Metal2 and Metal4 among the cells' own pins. The run was stopped after
55 minutes of detailed routing.

3. Run A9: Metal5 on every track, Metal3 on every second
========================================================

To leave Metal3 room for the vias down to Metal2, the ports were placed by
the flow's own script on every Metal5 track and every second Metal3 track
(403 slots for 395 ports), in the order of the cells they serve, with a
zone 200 um deep and 120 um above the stretch held to 35%. A region
adjustment of 0.55 on Metal2 and 0.35 on Metal3 behind the stretch made
global routing fail with 873 overflows (GRT-0116), so it was dropped. Without
it, detailed routing stood at 12,447 markers at 90% of its first iteration,
against 8,186 for A8 at the same point, and the run was stopped. The clock tree stage of A9
also showed the hold repair's cost: setup between clk_smp and clk_s4 went
from +0.107 ns after setup repair to -2.731 ns after 530 hold buffers, and
global routing read -5.042 ns before repair.

4. Runs A10 and A11: a cell-free escape zone
============================================

Run A10 kept A8's pins and kept the first 80 um behind the stretch, from the
south core edge to 100 um above the stretch, free of cells, with a 40% zone
behind it out to 200 um. About 400 nets need one vertical track each on
Metal2 or Metal4 to turn, about 96 um of both layers. After the tree,
clk_smp to clk_s4 setup read -0.499 ns with 119 hold buffers.

Global routing with 50 rounds left 2 overflows at the zone's edge and
stopped the stage (GRT-0116). With the overflow let through, every later
incremental reroute ran all 50 rounds again: the third antenna round had not
ended after 18 minutes, and with two rounds for the incremental reroutes,
hold repair on the routed estimate still started a maze route for each new
buffer (333 endpoints, not done after 20 minutes). Run A11, from the same
tree, routed globally without overflow in 100 rounds and repaired setup
(-2.222 to +0.150 ns) and hold (57 buffers) on the placement estimate,
but the second antenna round's incremental route then ran for 18 minutes
and the run was stopped. The zone gives the detailed router room, but it
crowds the cells around it so much that every global reroute crawls.

5. Run A12: back to A8's zone, repairs on the placement estimate
================================================================

Run A12 is A8's floorplan (no cell-free zone, 40% over 120 um) with the
routing stage of A11: overflow let through, two rounds for the incremental
reroutes, and repairs on the placement estimate inside the incremental
mode. Its placement and tree came out as A8's, and global routing read the
same -1.050 ns before repair and +0.139 ns after it. Hold repair on the
placement estimate put in 92 buffers at once, and two antenna rounds 236
diodes, so detailed routing started 20 minutes after the run. Markers after
each iteration::

    iteration    0       1       2       3       4       5       6
    A8       11,280   9,352   8,027   4,111   3,631
    A12      11,097   8,566   8,239   4,207   3,789   3,583   3,422

At iteration 5, 1,812 of the 3,583 markers were on Metal2 and nearly all lay
1,300 to 1,480 um across and 100 to 300 um up, above the stretch and 80 to
180 um behind the edge, where the nets from the stretch turn north among the
cells. The run was stopped after the seventh iteration began, 75 minutes
into detailed routing, at the close of this revision.

6. Result
=========

No run of the 2:1 outline has routed clean. The routing stage now gets
through global routing and its repairs in about 20 minutes. The markers
fall by about 5% an iteration after the fourth, in the region above the
port stretch, so the stretch's pins and the cells behind it still compete
for Metal2. Each copy's stretch holds 401 pins in 114 um, against 190 um in
run A6, which routed clean. Pins on every second track need about 168 um,
which the top's turned coefficient SRAMs leave only if they stand higher or
the partition is taller.

7. Not checked
==============

None of these runs reached extraction, the timing ECO or sign-off, so the
reset tree's recovery and the scan inputs' hold at sign-off are not
measured, and the ECO's reroute of changed nets alone was not exercised.
