.. ===========================================================================
.. top_eco_e1.rst : runs E1a to E1g, the top's timing ECO on R1's route
.. ===========================================================================

======================================================
Runs E1a to E1g: the top's timing ECO on R1's route
======================================================

1. Runs
=======

Each run starts from a copy of run R1's build (``make signoff`` from a clean
checkout of 85e130b, 7 threads), whose stages up to ``route.odb`` are kept
by their content stamps, and runs ``make top-final FLOW_THREADS=7`` with the
ECO scripts of the commit named. Only the ECO stages and the final stage
run again.

========  =========================  ==================================================
Run       ECO scripts                Outcome
========  =========================  ==================================================
E1a       before f48ce0f: a buffer   round 1 rerouted clean after about 17 iterations
          beside every driver over   (8,108 markers at the first), then one antenna
          its limit, and             round (10 nets, 19 diodes by repair_antennas):
          repair_antennas in the     865 markers again, 0 after 26 more minutes; the
          reroute                    session then stopped on a script edited while it
                                     ran, before it wrote its database (no result)
E1b       f48ce0f                    every cell type resized by the electrical pass
                                     (39 registers among them); round 1 stood at 305
                                     markers after ten iterations and at one Metal5
                                     short (``coef_data[44]``, east port stretch) from
                                     the 27th iteration to the 33rd; stopped
E1c       70349b0 (round 1), then    round 1: repair_design after the electrical pass
          eco_route.tcl of the       still found 111 capacitance misses and added 44
          commit at the time         buffers on 128 nets; 417 nets rerouted, clean after
          (round 2)                  23 iterations (63 minutes); then 9 nets over the
                                     antenna ratio (``rst_ahb_n`` among them), 21
                                     diodes placed with the rest locked, and a reroute
                                     from 3,817 markers; see section 5
E1d       e2084f0                    the repair sessions of E1c again, with the
                                     capped reroute; stopped in its first reroute to
                                     free the cores, 55 minutes behind E1c
E1f       d8dee8e                    453 diodes on the 417 rerouted nets ahead of the
                                     reroute: 16,505 markers at the first iteration and
                                     2,907 at the fifth (E1c: 1,637 and 466 at the
                                     eighth); stopped
E1g       b53eca5                    no repair_design; 111 changes by the electrical
                                     pass (fanout too), setup repair resized 28 cells,
                                     313 nets rerouted; see section 5
E1h       4509c46, round 1 only,     antenna round in its own session; see section 5
          12 threads
R3        1c18acf, clean checkout    ``make signoff THREADS=7`` from a clean clone;
                                     partition SIGNOFF PASS again (2,681 s); stopped
                                     in the top's detailed route when the ECO scripts
                                     changed, since its ECO stage would have run the
                                     scripts that R1 ran
========  =========================  ==================================================

R3's top placement differs from R1's (legalized HPWL 2,128,254.9 um against
2,128,372.6 um) with the same synthesized netlist and thread count, so the
top's flow does not repeat exactly from a clean checkout.

2. The open nets of R1
======================

R1's sign-off found 103 open nets (``routing``, ``lvs`` and ``parasitics``),
all created by the ECO's repair sessions (net12270 onwards). Each repair
session started an incremental global route and saved its database without
ending it; the reroute session started its own and disconnected and
reconnected a pin of every touched net to mark it. Two trials on R1's
databases showed the cause:

- In a new session, marking the 103 nets and ending the incremental route
  routed none of them (``Routed nets: 0``; 103 nets without guides before
  and after).
- In the session that makes the changes (repair_design on R1's ``route.odb``,
  81 new buffers), ending the incremental route after legalization rerouted
  227 nets and routed 257, and no net was left without guides.

Each repair session now ends its incremental global route after it
legalizes (``eco_timing.tcl``, ``eco_hold.tcl``), and the reroute session
stops if a touched net with two pins or more has no guides. The global
route of an ECO session counts the routed wires of the database against its
capacity (986,211 tracks left of the routing stage's 1,371,168), so its
guides avoid the crowded regions.

3. Electrical misses on the extracted wires
===========================================

R1 missed slew at the coefficient SRAMs' inputs (A_ADDR[1] 1.024 ns against
0.595 ns at the slow corner) and 23 capacitance limits, although the ECO ran
repair_design on the extracted wires. On R1's extracted route:

- ``u_coef_ram0`` A_ADDR[1] is driven by ``place7939`` (sg13g2_buf_8) at
  (2157, 1098) um through 0.40 pF of wire to the pin at (1812, 1498) um,
  1.16 ns of slew; twenty SRAM pins are over their limit in all.
- The AHB write-data register ``u_ahb/hold_wdata[1]`` sees 2.87 ns at its D
  pin behind a sg13g2_a21oi_2 that drives 0.42 pF; repair_design reports
  "makeBufferedNet failed" for that driver.
- 85 drivers are over 0.30 pF by up to 0.05 pF, most of them configuration
  registers (``u_regs``) with eight loads in the partitions.

The electrical pass of ``eco_common.tcl`` reads the timer's violators on the
extracted wires: a driver over its fanout limit hands the farther half of
its loads to a sg13g2_buf_8 at their centroid; a buffer or inverter over
its capacitance or slew limit takes its next drive strength, and any other
driver gets a sg13g2_buf_8 beside it that takes its loads; a load pin over
its slew limit gets a sg13g2_buf_4 beside it, outside the macro, with a
diode on the buffer's input. repair_design no longer runs in the ECO: it
judges nets on its own placement estimate, and in E1c it still found 111
capacitance misses after this pass and added 44 buffers on 128 nets, while
in R1 it had left the real misses above. In E1g the pass made 111 changes
(8 fanout splits, 38 resized buffers and inverters, 45 buffers beside
drivers and 20 beside SRAM pins; pins on clock nets are left to the clock
passes), and setup repair then resized 28 cells: setup on the
session's timer went from -3.479 ns (extracted) to +0.063 ns, and +0.071 ns
after the clock sizing; hold passes added 7 buffers (fast, func) and 14
(fast, shift).

4. Flat timing: scan data inputs in the functional mode
=======================================================

``make top-flat-final`` on R1 failed its group of other paths with a hold of
-0.239 ns (slow) into ``u_inport/smp_data2[15]/SCD`` and refused two
partition scan links from a lockup latch into ``u_dbuf/ram_wr_addr[7]/SCD``.
Both are scan data inputs, which no register takes while the functional SDC
holds ``scan_en`` at 0. The script now leaves every SCD endpoint out of the
functional mode's figures (14,639 pins) and fails when the functional SDC
does not hold ``scan_en`` at 0; the shift mode times the links. ``make
flat-selftest`` on R1 refuses all five bad inputs, the new SDC without the
case analysis among them.

``make top-flat-final`` on R1's final databases with the script of f39ac73
then passes at every corner (summary of ``crossings.rpt``):

=============  =========  =========================  =========================  ===============
Group          Endpoints  Setup slack (ns)           Hold slack (ns)            Skew (ns)
                          slow / typ / fast          slow / typ / fast          setup / hold
=============  =========  =========================  =========================  ===============
reload         384        5.179 / 6.465 / 7.171      1.218 / 0.740 / 0.462      -0.438 / 0.329
accumulator    196        1.135 / 3.970 / 5.585      0.732 / 0.435 / 0.262      -0.495 / 0.195
pairs          204        5.051 / 6.254 / 6.884      1.232 / 0.780 / 0.555      -0.653 / 0.043
dumps          580        13.614 / 14.762 / 15.411   0.734 / 0.388 / 0.181      -0.290 / 0.351
corrections    236        30.324 / 31.646 / 32.354   1.177 / 0.725 / 0.487      -0.549 / 0.156
other          8,190      0.247 / 3.057 / 4.333      0.343 / 0.169 / 0.095      -1.238 / 0.292
=============  =========  =========================  =========================  ===============

A weakness that this run shows: each session's report ends with the
timer's worst setup and hold over all endpoints, and the verdict does not
judge them. In the shift mode the worst hold is -0.187 ns (slow), -0.116 ns
(typical) and -0.084 ns (fast); a probe of the slow session lists top scan
links into ``u_inport/smp_data2[15]/SCD`` (-0.19 ns), ``u_ofifo/loss[14]/SCD``
(-0.16 ns) and ``u_inport/smp_data2[10..12]/SCD`` (-0.12 to -0.13 ns).
Sign-off's shift mode on the same route (R1) passed hold at every corner,
with its own extraction, on a route with 103 open nets; the flat figures
are not judged by any check, and the difference is not explained.

5. Results
==========

Round 1 of the reworked ECO rerouted its nets clean in every run that got
that far: E1a after about 17 iterations (421 nets), E1c after 23 (417 nets,
63 minutes), E1g after 18 (313 nets, about 45 minutes). Each then found a
few nets over the antenna ratio (10, 9 and 6), and the reroute after their
diodes started again from 865 (E1a, repair_antennas), 3,817 (E1c) and
4,166 markers (E1g, 16 diodes placed with every other cell locked), far
more than six nets can make. E1g's antenna reroute stood at 273 markers
when it was stopped, at about five minutes an iteration.
No run of the reworked ECO has reached its final database, so none has a
sign-off verdict; R1's recorded sign-off (SIGNOFF FAIL dme_top) stands.

The markers of every reroute gathered at the east partitions' port
stretches (x about 2,350 um, y 800 to 1,050 um): the rerouted nets that end
there (``coef_data``, ``cfg_*``, ``corr_*`` into the partitions) are the
slowest to clear.

A test on R1's routed database (``route_eco.odb``), in a new session, put
diodes on four of E1g's six nets (10 diodes, every other cell locked): one
detailed-route iteration began at 70 markers and stood at 19 after the
second, with the fillers taken out and put back inside or outside the
incremental global route alike. Antenna rounds were then moved to sessions
of their own (4509c46), and run E1h (4509c46, round 1 only, 12 threads)
repeated E1g's repair and reroute exactly (313 nets, clean after 18
iterations, about 45 minutes). Its antenna round, in its own session, found the
same 6 nets and still began at 2,863 markers (367 after five iterations;
stopped, since it could not finish in this session). So the session was
not the cause.

Experiments on E1h's ``eco1_route0.odb`` (2 threads, detailed route stopped
after one to three iterations; scripts kept outside the repository) found
the cause:

=====  ===============================================================  ==========================
Test   What the session does before the detailed route                  Markers, iterations 0 to 3
=====  ===============================================================  ==========================
X      the six nets' wires destroyed, no diode, no global route         155, 38
G      incremental global route started and ended, nothing changed      guides of 0 nets changed
D      E1h's antenna session (diodes, incremental global route)         2,863 (as E1h)
E      as D, then a census: nets without wires                          67 (6 expected)
E2     as E, every layer adjustment at 0                                30
F      diodes, guides drawn to them, no global route (new)              173, 54, 36, 0
=====  ===============================================================  ==========================

Ending the incremental global route after the diodes rerouted, besides the
six nets, every net in its congested cells, the configuration and
coefficient nets into the partitions at their port stretches among them,
and removed the wires of 61 more nets (E); with every layer's adjustment at
0 it still removed 24 (E2). The detailed route then had to route those long
nets again through the port stretches. The antenna round therefore no
longer runs a global route (``eco_diode_guides`` in
``flow/dme_top/eco_common.tcl``): each diode outside its net's Metal1 guide
gets guides of its own (Metal1 and Metal2 in its global-routing cell, Metal3
across to the gate's cell), and only the violating nets are routed again.
In F, 11 of the 16 diodes needed such guides; the route was clean after
three iterations (about 8 minutes at 2 threads, against 40 minutes at 7 for
E1h's round by the old script), and one of the six nets was still over the
ratio, for the next round. The repair sessions still end their own
incremental global route, which gives new nets their guides and also
reroutes the nets of congested cells; that is part of the round-1 reroute's
6,950 first markers, and is left as it is.

Run E1h was continued from ``eco1_route0.odb`` with these scripts, the
antenna rounds and the final stage run by hand (stage.sh with the flow's
inputs), since the ECO's hashed inputs had changed under its earlier
stages; its figures are in section 7.

The repair sessions' own incremental global routes did the same: E1h's
round-2 timing session, run again with ``-allow_congestion`` on the end of
its incremental route (fdddf0b), made the same repair (setup +0.101 ns on its
timer) and left 12 nets without wires, against 38 without the flag; on the
antenna test above the flag left only the 6 changed nets. The repair
sessions now end their routes so.

6. What the next run changes
============================

- Antenna rounds run in sessions of their own (``eco_antenna.tcl``), three
  at most per ECO round, after the reroute session writes
  ``ecoN_route0.odb``, and draw guides to their diodes instead of running a
  global route (section 5).
- The top clock tree's pads are judged where they are placed
  (``runs/top_clock_pads.rst``), which changes the top's tree and
  therefore every later stage; run B1, ``make signoff`` from a clean clone,
  is the first route with it.
- Not yet done, from the runs below: a margin in the electrical pass for
  the difference between the flow's extraction and sign-off's (E1h round 3
  left a pin at 300.5 fF that the flow read under 300); a designed reset
  distribution at the top, as the partition has (the recovery item of
  round 3 runs through placement's fanout chain); and the route stage's own
  antenna rounds on diode guides (B1's route stage began its first antenna
  reroute at 3,214 markers for 36 nets, the cost found in section 5).

7. E1h to GDS and sign-off
==========================

E1h was taken to GDS from its clean round-1 reroute (``eco1_route0.odb``,
4509c46) with the antenna script of a0b2f23, the antenna rounds, the final
stage and the GDS run by hand with the flow's inputs (``flow/common/stage.sh``),
then a second round by hand from its round-1 route. Sign-off ran without
``--record`` (7 threads, about 17 minutes each).

Antenna rounds of round 1: 6 nets and 16 diodes (11 with guides of their
own), 173, 54, 36, 0 markers, 2.5 minutes at 7 threads; then 1 net and 1
diode, 10 and 0 markers; then none over the ratio.

Sign-off after round 1: SIGNOFF FAIL, 27 checks passed, among them routing,
lvs and parasitics (no open net, where R1 left 103), drc, antenna, clocks,
ir and power (117.33 mW). Failed::

    slack  setup/func/slow   -0.116 ns  scan_in[8] to u_rstgen/u_sync_ahb/stage1 SCD (3 endpoints)
    slack  hold/func/typ     -0.001 ns  u_regs/ant_shift[1] to u_ofifo/loss[14] SCD
    slack  hold/func/fast    -0.017 ns  the same pair
    slack  hold/shift/fast   -0.058 ns  ahb_hwdata[1] to u_ahb/hold_wdata[1] D (2 endpoints)
    electrical  capacitance/func,shift/slow  3 pins, worst place9664/X 302.9 fF (limit 300)
    record  figures differ from the recorded run (this run was not recorded)

R1's misses are gone: the AHB setup paths, the output hold of
``out_data[26]``, the coefficient SRAMs' input slew and R1's capacitance
pins.

The scan_in[8] path is bounded in the func mode by the SDC's 10 ns maximum
delay into the hclk flops' scan inputs, counted from the input delay's
reference register, whose clock arrives at 5.21 ns on R1's late top
clk_smp tree; two hold delay cells and the port buffer (sg13g2_buf_2 into
197 fF) take 1.8 ns. The ECO's own timer did not report the path (its worst
setup endpoint was ``u_ahb/size_ok``); that difference is not explained. The
hold miss into ``u_ofifo/loss[14]`` is a top chain link from the clk_s4 tree
into the clk_smp tree, the pair that R1's padding left 0.29 ns apart
(``runs/top_clock_pads.rst``), behind a buffer that the electrical pass put
beside ``u_regs/ant_shift[1]``.

Round 2 (by hand): its timing session read setup -0.138 ns on the extracted
wires and repaired to +0.101 ns (one resize; five electrical changes, among
them ``eco1_drive_21`` split again); hold passes inserted 4 buffers (fast,
func) and 1 (fast, shift); the reroute of 22 nets began at 1,167 markers
and was clean after 15 iterations (45 minutes); no antenna violation.
Sign-off: every hold item passes; still failed::

    slack  setup/func/slow   -0.117 ns  scan_in[8] to u_rstgen/u_sync_ahb/stage1 SCD (1 endpoint)
    electrical  capacitance  place9916/X 409.4 fF slow, 366.2 typical, 323.0 fast; fanout2942/X 311.9 fF
    electrical  slew/slow    edge_diode_1341/A 2.578 ns (limit 2.507) and 2 more pins

The capacitance and slew pins are new: nets that round 2 rerouted or whose
loads it moved. A round of repair and reroute on a routed top mends what
it sees and leaves new small misses in what it reroutes, so the ECO is not
yet converging on this database. The trees of the current flow (C3) shift
the reference register of the scan_in[8] bound about 0.4 ns earlier, which
is more than that path misses by; that is an estimate until run B1 is
signed off.


Own checks on the round-2 final (scripts of this revision where they
changed): ``make handoff`` PASS (views of both levels collected and read
back, top views written one corner a session); ``make scan-shift`` PASS
(all ten top chains); flat timing, functional mode: every crossing group
and every endpoint met at the three corners; shift mode: hold -0.171 ns
(slow), -0.106 ns (typical) and -0.079 ns (fast) on top chain links into SCD
pins, between R1's clk_s4 and clk_smp trees. ``make flat-selftest`` on this
final refused all six bad inputs with the expected messages; its shift
case (3 ns of hold uncertainty) would have been refused here without the
injected uncertainty too, so on this database it shows the refusal, not
that the injection caused it; R1's and E1h's own shift-mode misses show the
judgement failing on real paths.

Round 3 (by hand, the ECO scripts of b970ad4: ``-allow_congestion``, the
SDC read after the SPEF, the hclk scan links timed): its timer read setup
-0.117 ns on the extracted wires, the figure sign-off had given, and
repaired to +0.111 ns; the electrical pass resized ``place9916`` and
``fanout2942`` and put a buffer beside ``u_regs/seg_len[0]``; no hold
buffer; 8 nets rerouted, 314 first markers, clean after 6 iterations
(8 minutes); no antenna violation. Sign-off: SIGNOFF FAIL, 27 checks passed;
the scan_in[8] path and every earlier electrical pin pass; failed::

    slack  recovery/func/slow  -0.053 ns  u_rstgen/u_sync_smp/stage2 to u_ofifo/out_data[6] RESET_B (8 endpoints)
    electrical  capacitance/func,shift/slow  place9888/X 300.5 fF (limit 300)
    record  (run not recorded)

The recovery path runs through the top's reset distribution, a chain of
fanout buffers that placement's design repair left (sg13g2_buf_1 and
sg13g2_buf_2 driving 220 to 280 fF each, up to 1.64 ns of slew, 6.6 ns from
the synchronizer to the register); round 3's reroute moved it from the
positive side to -0.053 ns. The top's reset has not been designed as the
partition's was. ``place9888/X`` reads 300.5 fF at sign-off and just under
300 fF in the flow's own extraction, so the electrical pass, which acts
only on the flow's violators, does not see it: the pass needs a margin for
the difference between the two extractions.

Round 4 (by hand, same scripts): its timer read -0.053 ns, as sign-off,
and repaired to +0.109 ns with one resize; no electrical change (the
300.5 fF pin is under the flow's limit); no hold buffer; 2 nets rerouted. Its reroute stood at one marker
(a Metal3 short at the east port stretch) after 6 iterations and was
stopped to free the cores for run B1.

8. B1's first round: the reroute at the east port stretch
==========================================================

Run B1 (``make signoff`` from a clean clone, section 1 of
``runs/runs.rst``) took its clean top route into the ECO at d1c17c4
(14 threads). Round 1's timing session read setup -3.405 ns on the
extracted wires (hclk paths), made 110 electrical changes and repaired to
+0.065 ns (-0.196 ns after legalization); every hold pass ran. The reroute
of the 299 touched nets began at 6,721 markers and stood at 6 after its 30
iterations, still falling (40, 8, 6 over the last ten). The script then
ripped up the nets on the markers and routed again:

=====  ===========================================  ==============  =============
Pass   Nets ripped up                               First markers   Last markers
=====  ===========================================  ==============  =============
1      299 touched nets                             6,721           6 (30 iter.)
2      10 nets on the markers                       487             8 (30 iter.)
3      14 nets on the markers (``coef_data``,       639             151 (stopped
       ``corr_delay``, ``dump_value`` and their                     after 8)
       buffers)
=====  ===========================================  ==============  =============

The last markers lay in one spot of about 7 x 7 um (x 2,376 to 2,383 um,
y 914 to 921 um), where the east channel meets the north end of
``u_ant3``'s port stretch: Metal2 to Metal4 shorts among the long
coefficient, correction and dump nets that all pass there, 42 antenna
diodes of the partition inputs and the dump registers in front of the
stretch. Ripping up such a net takes its whole length out and puts it back
through the same spot, which is why each pass began higher than the last
one ended. The reroute now runs to the router's last iteration (64) and,
if markers are left, once more on the same wires, without ripping up nets
(086bd83). B1's ECO was started again with that script (section 10).

9. Flat timing and clock check: parasitics across the partitions' edges
=======================================================================

The flat timing's shift mode had failed hold by -0.187 ns (R1) and
-0.171 ns (E1h round 2) on top scan links into SCD pins, where sign-off read
+0.7 ns on the same pairs (section 4). The worst path,
``u_coef/coef_data[36]`` Q to ``u_inport/smp_data2[15]`` SCD, showed a wire
delay of 0.000 ns on a net that runs to both east partitions. The report of
parasitic annotation in the flat session listed 2,263 drivers without
parasitics, among them every top net that ends at a partition pin (1,184
nets): the flat sessions linked the levels with ``link_design -hier`` and
read each level's SPEF on its own, and the timer joined no parasitics at
the hierarchical pins, so those nets were timed without wires. Both orders
of reading gave the same. The flat sessions and the clock check now link
one flat netlist and read one SPEF of it, which ``scripts/flat_spef.py``
joins from the two levels' SPEF (``doc/crossings.rst``, 3.6.2). On E1h's
round-3 final (the databases that sign-off judged in section 7):

==========================  ===================================  ===============================
Figure                      hierarchical link, each SPEF apart   flat link, joined SPEF
==========================  ===================================  ===============================
``coef_data[36]`` wire      0 fF                                 189 fF (slow)
drivers without parasitics  2,263, 1,184 top nets with loads     1,554, none with a load (unused
                                                                 SRAM outputs and ports, dummy
                                                                 clock loads)
func, slow: worst setup     passed (recovery item not seen)      -0.053 ns on 8 recovery
                                                                 endpoints, sign-off's item
shift: worst hold           -0.187 / -0.106 / -0.079 ns          +0.197 / see below / +0.003 ns
(slow / typ / fast)         (R1: slow -0.187)
==========================  ===================================  ===============================

The functional mode's crossing groups at the slow corner, with the wires of
the crossing nets now counted: dumps setup 13.075 ns (13.614 before),
corrections 27.399 ns (30.324); every group still meets setup and hold at
every corner. The clock check on the same databases reads every driver
with loads annotated, and clock arrivals include the top's trunk wires into
the partitions' clock pins. ``make flat-selftest`` gains a seventh case,
the partition's SPEF short of the port net ``coef_data[36]``, which the
session must refuse.

10. B1's ECO with this revision's reroute
=========================================

B1's ECO was run again from its clean ``route.odb`` with the scripts of
086bd83 (``make top-final FLOW_THREADS=10`` in B1's clone; the stages up to
``route.odb`` were unchanged and kept). The 3% capacitance margin of the
timing session moved its first figure and its electrical pass:

=====  ===========================  ===========  ==========  ========  =====================  ==================
Round  Setup on the extracted       Electrical   Hold        Nets      Detailed route         Antenna rounds
       wires, before / after (ns)   changes      buffers     rerouted  (markers, time)
=====  ===========================  ===========  ==========  ========  =====================  ==================
1      -3.707 / +0.129              128          18          348       8,394 to 0 in 27       24 diodes on 9
                                                                       iterations, 68 min     nets, then 4 and 4
2      -0.518 / +0.112              9            2           35        948 to 0 in 6          1 diode, then none
3      +0.110 / +0.110              2            0           4         168 to 0 in 5          none
=====  ===========================  ===========  ==========  ========  =====================  ==================

Round 1's reroute stood at 3 markers from its 21st to its 26th iteration,
in the same spot as section 8 (the north end of ``u_ant3``'s port stretch),
and cleared in the next; the router's later iterations, which the earlier
limit of 30 iterations had cut off only just, did what ripping up nets did
not. The three rounds took 100 minutes in all (03:04 to 04:43), and the
final database and GDS followed at 04:43.

Sign-off of the result (09c121c, recorded): SIGNOFF PASS dme_top, 29
checks, setup +0.121 ns (slow), hold +0.054 ns (fast), 0 pins over any
electrical limit, 0 antenna nets, 0 opens or shorts, DRC 0 with 862 rules,
LVS 12 of 12 items (``runs/signoff_b1.rst``).
