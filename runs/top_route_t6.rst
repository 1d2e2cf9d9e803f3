.. ===========================================================================
.. top_route_t6.rst : dme_top at the 2:1 outline, run T6
.. ===========================================================================

=========================================
Run T6: dme_top at the 2:1 outline
=========================================

1. Run
======

The top was rebuilt at the 2:1 outline: 3,776.64 x 1,886.22 um (2.002:1,
7,123,574 um2) with partitions of 1,483.20 x 918.54 um, the coefficient
SRAMs turned and back to back in the middle of the column's north end, and
no north strip. The top started before the partition was routed, on the
views that ``make ant-abstract-cts`` writes from the partition's built tree
(run A10), copied to ``build/dme_ant/abstract_cts`` and named by
``ANT_VIEWS``. The RTL is that of the freeze, 9e09a08.

2. Placement trials
===================

Each trial was judged by global routing of the placed design with the
routing stage's adjustments and 50 congestion rounds (the placement report
uses the stock adjustments, which overflow far more). The partition views
were those of the placed run A8, and for the last trial those of A9's tree.

======  ==========================================================  ==========  ==================================
Trial   Change                                                      Overflow    Where
======  ==========================================================  ==========  ==================================
P1      first 2:1 placement, AHB port cones six gates deep          8,443 (1)   over the coefficient SRAMs
P2      column's north halves kept free of logic in global          111         over the coefficient SRAMs
        placement
P3      AHB port cones three gates deep                             68          over the coefficient SRAMs
P4      column 850 um                                               267         east port stretches
P5      P4 with 50% zones in front of the four port stretches       6,450       east port stretches
P6      P3 on the views of A9's tree (ports reordered)              52          over the coefficient SRAMs
======  ==========================================================  ==========  ==================================

(1) Stock adjustments of the placement report; the other figures use the
routing stage's.

The turned SRAMs block Metal1 to Metal4, and global routing counts almost
no Metal5 over them, so the column's north end is split in two. The global
placer reckons wire length straight through them, and in P1 it put
registers of ``u_regs``, ``u_loop`` and ``u_ahb`` on both sides, 311 nets
with pins high on both sides. P2 keeps the north halves free of logic below
the AHB boxes during global placement and opens them for repeaters before
repair. Deeper AHB cones pulled shared logic into the boxes, so P3 traces
three gates. A wider column (P4) and sparse zones in front of the port
stretches (P5) moved the overflow to the east port stretches, where about
800 partition ports and the output path to the east channel meet within
280 um, so both were dropped and the column stays at 810 um.

3. Clock trees and hold
=======================

On the P6 placement the tree stage ran with the changes for the misses of
run T5:

- Generator roots aligned at the root muxes' outputs: before padding they
  left at 1.455 (clk_smp), 1.522 (clk_s2) and 1.639 ns (clk_s4); after it
  at 1.649, 1.655 and 1.639 ns, 0.016 ns apart at the slow corner (plan
  0.1 ns).
- Clock slew: ``repair_clock_nets -max_wire_length 250`` and 10 larger
  drivers left no clock net over 0.10 ns on the placement estimate. Without
  the wire limit, 18 nets stayed at 0.11 to 0.32 ns, leaf nets of 0.5 to
  1 mm in the column driven by sg13g2_buf_16.
- Hold in six sessions, one corner and mode each. Worst hold before and
  after each pass::

      func  fast   -1.30 -> +0.07 ns   366 buffers
      func  typ    +0.14               none needed
      shift fast   -0.21 -> +0.08 ns    63 buffers
      shift typ    +0.10               none needed
      shift slow   +0.15               none needed
      func  slow   +0.23               none needed, setup -0.28 ns

4. Global route, stopped
========================

Global routing after the tree left 905 overflows with the routing stage's
adjustments, about 300 over the coefficient SRAMs and about 330 at the east
port stretches. The nets that it took round the SRAMs or through the
overflow came out far too long::

    clk_smp   -4.642 ns  u_ofifo_ram1 B_DOUT[3] to u_ofifo/read_data1[3], 0.973 pF on the SRAM pin
    clk_s4    -4.446 ns  u_rstgen/u_sync_smp/stage2 to u_loop/dcorr[50]
    hclk     -16.870 ns  ahb_htrans[1] to u_ahb/addr_word[9], buffers on 0.6 to 0.7 pF
    hclk      -8.100 ns  u_ahb/hold_word[3] to u_ahb/rdata_hold[23] (to clk_s4)

Incremental repair on that estimate ran a maze route for each new buffer
and had not finished its first pass after 15 minutes. With the repairs on
the placement estimate the setup repair finished, but the run was stopped
before detailed routing: no repair recovers 16 ns, and the cause lies in
the floorplan.

5. Cause and what follows
=========================

The two turned coefficient SRAMs, back to back in the middle of the
column's north end, form a wall 784 um high and 242 um wide. Their LEF
blocks Metal1 to Metal4, and the TopMetal1 straps that feed their Metal4
supply pins at both ends put a via stack through Metal5 at every supply
pin, 5.6 um apart, so global routing counts almost no track across them.
The AHB pins and registers stand on both sides, so every AHB path between
the sides, and every coefficient SRAM pin on the far side from its logic,
goes round the wall's lower end, where about 800 partition ports meet the
column. A global route of the T6 placement with the routing stage's adjustments
tells the two causes apart::

    supply shapes over the coefficient SRAMs   overflow   of it over the SRAMs
    as built (TopMetal1 straps, via stacks)        127            105
    taken out                                       35             21

So most of the wall is the SRAMs' own supply connection, not the SRAMs.
Feeding each SRAM with fewer via stacks through Metal5, or from its pin end
only, and keeping each side's AHB logic with its own SRAM, are the next
steps. The top of this outline is not routed.
