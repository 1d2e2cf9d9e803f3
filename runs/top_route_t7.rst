.. ===========================================================================
.. top_route_t7.rst : dme_top at the 2:1 outline, runs T7 to T14
.. ===========================================================================

=============================================
Runs T7 to T14: the top's global route
=============================================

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

6. T10: the column's middle
===========================

Two readings of T9's markers after iteration 10 (``drc.rpt-10.rpt``) and of
its databases gave the causes:

- The 279 markers at 1,900 to 2,050 um across lie on the two 4:1 selects over
  the 576 dump registers (tracking loop and register readback): 273
  a22oi, 230 nand2 and 121 repair buffers in 100 x 140 um, with 33 pins per
  100 um2 against 24 over the column's middle (T9 placement). The nets in
  them are the selects' own and ``dump_value``.
- The 691 markers at 2,200 to 2,300 um across lie at the ends of the east
  partitions' stretches next to the channel (890 to 935 and 960 to 990 um
  up), on the nets that serve both east partitions (``corr_delay``,
  ``corr_phase``, ``coef_data``, ``smp_data3``) and on ``dump_value``. Those
  broadcast nets are driven from the column's west half, reach the east side
  along the channel and branch up and down there. The column in front of
  those stretch ends stood 76% full (west: 65%).
- The column between the FIFO SRAMs and the coefficient SRAMs' south end
  stood 66 to 85% full after the tree, the north halves beside the
  coefficient SRAMs 1 to 6%: they are closed to global placement.

Each change was judged on the placement's congestion estimate (10 rounds,
overflow over the column and the east channel) and on the cells in the two
windows (generator window 1,950 to 2,050 x 870 to 1,010 um, east window
2,217 to 2,297 x 840 to 1,050 um)::

    run      change over T9                            column  east ch.  total  generator win.   east win.
    T9       -                                           1060      69    1332   55%, 33 pins     76%
    T10-1    north halves open 300 um up, density 0.58   1604     243    2438   -                -
    T10-2    north halves open, density 0.58             2470     314    3425   -                -
    T10a     stretch-end zones at 45%, select gates      1180      74    1435   54%, 33 pins     58%
             padded 2 sites
    T10b     T10a at density 0.62                        1909     431    5535   -                -
    T10c     T10a with 4 sites of padding                1521      70    1807   49%, 29 pins     58%
    T10d     T10a and the middle at 40%                  2892     812   17058   27%, 14 pins     53%

Opening the north halves drew logic up beside the coefficient SRAMs and the
nets between the halves through the 4.8 um gap between them (overflow there
rose from 64-184 to 91-282 a 200 um tile, T10-1). Each lower density or sparse
zone in the middle pushed logic into the column's crowded south and north
edges and raised overflow everywhere, up to routing over the east
partitions (T10b, T10d). The global placer does not read the padding;
the detailed placer spreads padded cells but displaced them up to 363 um
(T10c). T10a keeps T9's congestion and empties the east stretch ends (76 to
58%), and went on to routing.

T10a's global route after the tree left no overflow, and its routed
estimate after repair read clk_smp -0.805 ns and hclk -4.875 ns (an AHB
write-enable string of buf_1 and buf_2 driving 0.5 pF; T9: -0.970 and
-2.032 ns). Its detailed route went worse than T9's from iteration 4::

    iteration    0        1        2       3       4       5       6       7       8
    T9       26,432   14,532   14,248   4,231   2,604   2,041   1,792   1,774   1,578
    T10a     26,522   14,194   13,447   4,311   3,121   2,617   2,367   2,123   2,008

Of T10a's 2,617 markers after iteration 5, 1,620 lay at the dump selects
(1,850 to 2,150 um across, 850 to 1,050 um up; T9: 872) and 944 at the east
stretches' ends (T9: 935); 2,468 were shorts between two nets, on every
layer from Metal2 (1,242) to Metal5. The nets were ``dump_value`` (789),
``dump_data`` (290) and ``coef_data`` (212). Emptying the east stretch ends
of cells did not lower their markers, and the selects' padding raised
theirs. The run was stopped in iteration 9.

Shorts between nets on every layer, where global routing had left no
overflow, mean that global routing counts more free tracks there than the
detailed router finds. Two other readings were tried at the same time:

- T10e: T10a with the select gates spread by 1.6 about their centre after
  global placement (generator window 36% full, 21.5 pins per 100 um2). Its
  reroute after repair stopped with GRT-0232 (overflow after 50 rounds).
- T11: T10a's tree with the global-route adjustments that served a large
  flat block of this kit (0.65 on Metal2, 0.30 on Metal3): 679 overflows
  after 100 rounds, Metal2 being the layer that the column's vertical
  traffic needs. Stopped.

T12 gave global routing less capacity in two regions, the selects' (1,850
to 2,150 x 820 to 1,060 um) and the column in front of the east stretches'
ends (2,170 to 2,297 x 780 to 1,060 um), on T10a's tree. Its first attempt
ran the second region up to the partitions' edge, where an adjustment on a
closed edge wrapped the capacity round to 65,530 (67 GRT-0113 warnings); the
region now stops a routing cell short. With adjustments of 0.50, 0.35, 0.35
and 0.25 on Metal2 to Metal5 there (T12a), 100 rounds left 15,017
overflows, most over the east partitions, where the top has no tracks: the
nets to the east stretches' pins have no other way. T12b (0.65 to 0.40) was
stopped with it. Only the selects' region is kept.

Both selects take one bit from each of a west and an east partition in most
of their a22oi gates (299 of 413 traced). Pairing them by side would not
lower the number of wires that reach the middle (576 either way, one a dump
bit or one a side's half-select), so the netlist was left as synthesized.


7. T13 and T14: AHB registers
=============================

``make top-check`` on T10a's placement still failed on the AHB registers:
8 of 83 beyond 400 um, worst 432.8 um (``ahb_hready`` to ``u_ahb/state[3]``).
The west ports' address, state and write-data registers stood in the east
box, up to 433 um from their pins: the placement moved only the cells up to
three gates behind a port next to its pin, and these registers lie behind
hold cells and more gates. Every first register of an AHB port that is not
in a box yet now goes to the middle of its ports' pins, on that middle's side
of the coefficient SRAMs, just below the north edge (46 registers).

- T13: T10a's placement with that change. ``make top-check`` passes every
  item (AHB worst 382.0 um, ``ahb_hready`` to ``u_ahb/ahb_hreadyout``; hclk
  slack on the placement estimate 0.871 ns, T10a 0.226 ns). Routed with less
  capacity over the selects alone (0.45, 0.30, 0.30, 0.15 on Metal2 to
  Metal5): 1,581 overflows after 100 rounds. Stopped.
- T14: T9's placement (no sparse zones, no padding) with that change:
  ``make top-check`` passes every item (AHB worst 378.7 um). Routed with the
  same capacity over the selects: 1,048 overflows after 100 rounds.
  Stopped.
- T14c: T14's tree with no region of less capacity, that is T9's route with
  the AHB registers moved. Global route without overflow; on the routed
  estimate after repair clk_smp -0.967 ns (u_combiner) and hclk -2.882 ns:
  the hclk tree and the AHB nets between the two sides of the coefficient
  SRAMs go round the SRAMs' south end, so that a buf_1 drives 0.664 pF and a
  clock leaf 0.401 pF there, which the placement estimate does not see.
  Its detailed route went worse than T9's (29,692, 16,484, 15,520, 5,305,
  3,556, 3,037, 2,551, 2,265, 2,232 and 2,022 markers after iterations 0
  to 9, at the same two places) and was stopped in iteration 10.

8. T15 and T16: layers and the column's width
=============================================

The guides of T14c's global route (``route_guides.odb``) give the nets a
routing cell (7.2 um) sees on each layer. Over the selects they average 20.6
on Metal2 and 20.4 on Metal3 against 11.9 on Metal4 and 15.8 on Metal5; over
the column's middle 15.3 and 13.2 against 5.6 and 7.1. The lower layers
carry twice the upper ones, and the markers are on Metal2 first.

- T15: T14's tree with adjustments of 0.45 on Metal2 and 0.25 on Metal3
  (0.30 and 0.15 before). 100 rounds left 72 overflows, all in the 4.8 um
  gap between the coefficient SRAMs and beside them (1,800 to 2,000 um
  across, 1,100 to 1,700 um up), where the clock feeds and the AHB nets run
  down on Metal2; the repair on that congested route stalled and the run was
  stopped.
- T16: the column widened from 813.60 to 900.00 um (``column_width``
  896.4, rounded up to the routing cell), die 3,866.40 x 1,886.22 um,
  7,292,883 um2 (goal at most 7,300,000) and 2.050:1 (2:1 within 5%), with
  T14's placement flow. The placement's congestion estimate fell from 1,237
  (T14) to 604 over the column and from 1,501 to 815 in all. ``make
  top-check`` failed on the planned column of 810 um (900 um is 11% over,
  the check allows 5%); the physical plan and the check now plan 896.4 um,
  and it passes every item. Global routing after the tree: no overflow
  after 22 rounds, 27.5% of Metal2 to Metal5 in use (T14c: 34.9%); routed
  estimate after repair clk_smp -0.708 ns, hclk -1.926 ns (T14c: -0.967
  and -2.882 ns). Detailed route::

    iteration    0        1        2       3       4       5
    T9       26,432   14,532   14,248   4,231   2,604   2,041
    T14c     29,692   16,484   15,520   5,305   3,556   3,037
    T16      24,374   12,662   12,275   3,241   1,903   1,701

  Later iterations, against T9's::

    iteration    6       7       8       9      10      11      12      13      14
    T9       1,792   1,774   1,578   1,385   1,073     940     880       -       -
    T16      1,404   1,295   1,165   1,022     562     496     353     235     141

  T16 was stopped at the close of this revision in iteration 15, 141
  markers left and still falling by a third to two fifths an iteration
  (about 8 minutes each); its database was not saved.

  After iteration 10, 307 of its 562 markers lay at the east stretches and
  about 190 at the selects, 330 on Metal2.

  After iteration 5 its markers stood at the same two places as before:
  the east stretches' ends (834, now at 2,350 um across) and the dump
  selects (about 700 at 1,950 to 2,100 um), 855 of them on Metal2, on the
  nets ``dump_data``, ``dump_value``, ``coef_data`` and ``cfg_sky_ratio``.

- T17: T16 with one buffer per partition for each net that serves both
  partitions of a side (808 buffers of sg13g2_buf_2, 30 to 180 um in front
  of the pins, depth varying from net to net). Placement estimate 786 over
  the column (T16: 604); global route without overflow, clk_smp -0.679 ns
  and hclk -2.036 ns after repair; detailed route 26,956, 14,407, 14,304,
  5,083, 3,514 and 2,783 markers after iterations 0 to 5, worse than T16.
  The buffers added 808 cells with pins in the zone in front of the
  stretches. Stopped; not in the flow.

9. Result
=========

The top's global route at the 2:1 outline is clean on the views of the
signed-off partition, but no detailed route of it has converged: every run
stalls on shorts between nets at the two 4:1 dump selects in the column's
middle and along the east partitions' port stretches. Not routed, not
extracted, no sign-off. What was learnt:

- The markers follow the wires that the floorplan brings to the column's
  middle: the 576 dump bits of all four partitions end at the selects, and
  197 nets each serve both east partitions (198 both west ones). Of T16's
  834 markers at the east stretches after iteration 5, 758 lie within 15 um
  of the partitions' edge, shorts between nets on Metal2 to Metal5; the
  west stretches have 54 there. The drivers of the east pairs' nets stand
  closer to their stretches (90 of 197 within 250 um, after repair's fanout
  buffers) than those of the west pairs (38 of 198), so that more of the
  east nets run up and down along the partitions' edge to reach both
  stretches, where three tracks in four on Metal3 and Metal5 are pins.
- Moving cells (sparse zones, padding, spreading, north halves open, lower
  density) did not lower the markers, and taking global-routing capacity
  away where they stand, or from Metal2 and Metal3 as a whole, left global
  overflow, since those nets have no other way.
- Routing room did: the 900 um column (T16) lowered every figure from
  placement to the detailed route's fifth iteration.

Next steps, in order: let T16's flow route to the end (141 markers after
15 iterations, falling by a third or more an iteration when stopped) and run the timing ECO and
sign-off on it; branch buffers in front of the pins (T17) made the route
worse and are not the way at the east stretches; the AHB nets between
the two sides of the coefficient SRAMs, which global routing takes round
the SRAMs' south end (hclk -1.9 ns on the routed estimate), need their own
repeaters or registers on each side.
