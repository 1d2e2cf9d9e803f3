.. ===========================================================================
.. top_route_t7.rst : dme_top at the 2:1 outline, runs T7 to T9
.. ===========================================================================

=========================================
Runs T7 to T9: the top's global route
=========================================

1. Runs
=======

These runs followed run T6 (``top_route_t6.rst``) on the same partition
views, those of A10's tree in ``build/dme_ant/abstract_cts``, from copies of
the working tree at 5 or 6 threads. Each was judged by global routing with
the routing stage's adjustments before any detailed route. The RTL is that
of the freeze, 9e09a08.

2. T7: one cut a layer in the coefficient SRAMs' supply stacks
==============================================================

The coefficient SRAMs' Metal4 supply bars run west to east, 2.81 um wide at
5.62 um, and the TopMetal1 straps at each end joined them through via
arrays as wide as the bars, so every bar carried a Metal5 pad of 2.81 x 4 um.
With ``-max_rows 1 -max_columns 1`` on that connection each stack is one
cut a layer, a pad of about 0.6 um, and each net still has about 140 stacks
an SRAM. Global routing of the placement with the routing stage's
adjustments and 50 rounds::

    placement    overflow   over the coefficient SRAMs
    T6 (P6)          127          105
    T7                41           30

After the tree and the hold passes, the routing stage's global route left
640 overflows (T6: 905): 242 over the SRAMs and 310 at the east partitions'
port stretches, where the west ones had none.

3. T7b: east partitions on a routing-cell edge, SRAM tie cells at their pins
============================================================================

Two causes were read from T7's congestion report:

- The global router's cells are 7.2 um square from the origin. The west
  partitions end on a cell edge (1,483.20 um = 206 cells), but the east
  ones started at 2,293.44 um, 3.84 um into a cell, and every overflow at
  their stretches was in cells that the partition's edge cuts (capacity 0).
  The column's east edge is now rounded up to a cell edge: 813.60 um wide,
  die 3,780.00 x 1,886.22 um (2.004:1, 7,129,912 um2).
- The tie cells of the SRAMs' unused test inputs (868 in all, about 170 a
  coefficient SRAM) had been kept out of the column's north halves with the
  logic and stood in the east channel, with wires up to 1 mm long to their
  pins (``net192``: a tie at 2,338 x 933 um for a pin at 2,009 x 1,269 um).
  Each tie now goes next to its pin, outside the SRAM's halo, before
  legalizing.

Global routing after the tree::

    run     overflow   over the SRAMs   east stretches
    T6         905          471              325
    T7         640          242              310
    T7b         92           74               11

On the routed estimate before repair, clk_smp read -4.315 ns (u_ofifo's
read path to the output registers at the east edge, 0.66 pF nets before
buffering) and hclk -9.666 ns (``ahb_hready`` to ``u_ahb/addr_word``, nets
of 0.47 to 0.50 pF). Setup repair on the placement estimate brought the
worst endpoint from -0.963 to +0.171 ns, but nets that the router takes
round the SRAMs stay long after it. The remaining overflow over the SRAMs
lies in two columns of routing cells, 40 um inside each SRAM's outer side,
with no horizontal capacity left, and no supply shape stands there; the
cause was not found in this run.

4. T7c: no TopMetal1 straps in front of the stretches
=====================================================

The top's TopMetal1 straps put a via stack at every rail of their net, as
the partition's do (``ant_route_a13.rst``, cause 2). pdngen now runs with a
TopMetal1 obstruction 80 um deep in front of each partition's stretch,
10 um past its ends. Global routing after the tree then left 6 overflows,
at the north partitions' stretches (T7b: 92). On the routed estimate before
repair, clk_smp read -13.109 ns, on a path through a hold buffer whose net
to both FIFO SRAMs' ``B_ADDR[0]`` read 1.087 pF: the upper FIFO SRAM's pins
face north, and the net goes round the SRAM from the channel between them.
The reroute after repair stopped on the 6 overflows (GRT-0232), since
``global_route -end_incremental`` does not allow congestion unless told, and
the detailed router refuses congested guides (DRT-0352).

5. T8 and T9: the views of the routed partition
===============================================

T8 ran the top from the floorplan on the views of the signed-off partition
(A19, ``build/dme_ant/abstract``), with the first global route at 100
rounds and design repair on the routed estimate. Its tree and hold passes
came out as before (roots before padding 1.508, 1.521 and 1.695 ns; func
fast hold -1.31 to +0.07 ns; slow func setup -0.24 ns after the passes), but
global routing after the tree left 210 overflows, 156 of them at the east
partitions' stretches and the east channel's mouth, and the run was stopped
in repair.

A global route of T8's tree alone, with the same adjustments and 50 rounds,
left none. The routing stage first puts a diode beside every partition
input and every gate that a partition drives (1,589 in all), and with those
diodes the same route left 425 overflows: each diode on a partition pin adds
a pin on a Metal1 cell to a net in the routing cells where the partition's
pins already take most tracks. The diode of a partition input now stands 10
to 40 um in from the pin, in turn, towards the net's other cells.

T9 is T8's tree with the diodes moved (commit 69dbe27). Its global route
after the tree left no overflow in 100 rounds (T8: 210). On the routed
estimate, before and after repair (design repair on the routed estimate put
in 299 buffers on 225 nets, timing repair 4 more)::

    group            before      after repair
    clk_smp         -1.022 ns    -0.970 ns   u_combiner weight to product
    hclk            -8.266 ns    -2.032 ns   AHB input to u_ahb registers
    hclk to clk_s4     -         -1.610 ns

The clk_smp path is 43 cells deep and meets its cells' delay with 0.5 ns to
spare, but its capture leaf comes 0.5 ns before its launch leaf on the
routed estimate. The hclk path ends on a net of 0.45 pF with a slew of
5.8 ns, left by the reroute after repair. The antenna repair put in 240 and
54 diodes. Detailed routing of the top::

    iteration    0        1        2       3       4       5
    T9       26,432   14,532   14,248   4,231   2,604   2,041
    iteration    6        7        8       9      10      11      12
    T9        1,792    1,774    1,578   1,385   1,073     940     880

After iteration 5, 1,672 of the 2,041 markers lay 900 to 1,000 um up and
1,900 to 2,300 um across, where the channel meets the column: the clock
generator's box at the die's centre and the logic between it and the east
partitions' stretches; 1,170 are shorts and spacing on Metal2.

After iteration 10, 691 of the 1,073 markers lay 2,200 to 2,300 um across
and 900 to 1,000 um up, between the clock generator and the east partitions'
stretches at the channel, and 279 at 1,900 to 2,000 um, the clock
generator's 60 um box; 489 were on Metal2. The iterations took 10 minutes
each by then, and the run was stopped in iteration 13 (774 markers at 40%)
at the close of this revision, 110 minutes into detailed routing.

The timing ECO that follows routing in ``flow/dme_top/eco_timing.tcl``
(extraction at the slow corner, design and setup repair, reroute of the
touched nets only) was written for T9's misses and has not been run.

6. Result
=========

The top's global route at the 2:1 outline is clean on the views of the
signed-off partition, and its detailed route converges slowly around the
clock generator's box and the column's east side at the channel. Not
routed, not extracted, no sign-off. Cutting the density of the clock
generator's box and of the column's east side at the channel is the next
step, judged on the marker map of ``drc.rpt-10.rpt``.
