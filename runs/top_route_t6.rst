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
