# Dornie-DME

Dornie-DME is the geometric delay and fringe-phase tracking engine of a
four-antenna array combiner, in IHP SG13G2 at 115 MHz. Each antenna stream is
delayed by a host-loaded cubic delay model (up to 2,047 samples), interpolated
to a fraction of a sample, rotated by the fringe phase that the same model
predicts, and weighted and summed into one combined stream of 115 MS/s
(3.68 Gb/s). Early, prompt and late correlations against the sum feed a
tracking loop that corrects each antenna's model. The antenna partition
`dme_ant` is hardened once and placed four times in the top `dme_top`, with
12 SRAMs in all and clk_smp divided by 2 and 4 on the block. The delivered
build uses the quadratic interpolator (`INTERP_ORDER` 2), which the
requirements accept; the cubic build is offered through `make order3`, which
runs it on the bench and has not been laid out.

![routed dme_top at 2:1, run B1](runs/top_route_b1.png)

*The top `dme_top` as signed off (run B1), drawn from its GDS with the
partitions' contents, Metal2 to Metal5: the four partitions in the corners,
each with its SRAM strip on its outer long edge and its port stretch facing
the centre column; the coefficient SRAMs at the column's north edge and the
output FIFO SRAMs at its south edge; the channels between the partitions.
`runs/ant_route.png` shows the partition alone (run A19),
`runs/top_route_r1.png` the earlier top route R1.*

## Targets and results

Release 1.0 passes sign-off at both levels: **SIGNOFF PASS dme_ant** and
**SIGNOFF PASS dme_top**, from run B1. `runs/signoff.csv` holds B1's
dme_top figures and RC9's dme_ant figures (SIGNOFF PASS, recorded at
3617776); no top on the RTL of 2aaa709 has passed, so none is recorded
(runs/rc9.rst). B1 is `make signoff`
in a clean clone: started at a0bb00c, each later commit pulled before the
stage that reads it, its top ECO, final database and sign-off run with the
flow of 086bd83 at 09c121c (stages whose inputs' content had not changed
were kept, as `make signoff` keeps them). It is not a single run from one
clean checkout of one commit, which a top route of about four hours left no
room for in this session. One of the project's own checks fails on it: the
partition tree's planned window (`make tree-window`, below). Release 1.0 is
made at the commit named under "Release"; it carries that miss. The flow on
main has changed since, for that miss ("After release 1.0", below): the
figures in this table are release 1.0's.

| Target | Specified | Measured (run B1 unless named) | Run, commit |
|---|---|---|---|
| Block outline | rectangle of 2:1 within 5%, at most 7,300,000 um2 | 3,866.40 x 1,886.22 um, 2.050:1, 7,292,881 um2, no dead area (900.00 um column); sign-off `goals` passes the area | B1, `make top-check-final` |
| Partition outline | 52% starting utilization, at most 1,365,000 um2 | 1,483.20 x 918.54 um, 51.91%, 1,362,379 um2 | B1 (as A19) |
| Size, block | about 86,000 placed cells | 135,000 cells after placement (four partitions of 26,720 and a top of 28,120), 1.57 times the estimate: **missed** | RC8 placement of both levels |
| Size, partition | 18,000 cells | 26,720 after placement (26,718 standard cells and 2 SRAMs), 1.48 times the estimate: **missed**; 28,783 in the routed partition (28,711 standard cells, 2 SRAMs, 70 antenna diodes; 51,423 fill cells not counted) | RC8, `dme_ant` placement and final database |
| Size, top | 14,000 cells | 28,120 after placement (28,116 standard cells and 4 SRAMs; the four partitions not counted), 2.01 times the estimate: **missed** | RC8, `dme_top` placement |
| Interpolator order | cubic planned, quadratic accepted | quadratic (`INTERP_ORDER` 2) in every layout; the cubic build passes the bench (`make order3`) and has not been laid out | `make order3` |
| Port registers | within 400 um of their pins | sample inputs 308.3 um, combined output 338.1 um, AHB 378.7 um; 0 of 186 registered ports beyond 400 um | B1, `make top-check-final` |
| Sample clock, partition | 8.695 ns at 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | setup +0.635 ns (slow), hold +0.031 ns (shift, fast); every corner and mode met | B1 sign-off |
| Sample clock, top | as above | setup +0.121 ns slow (`out_ready` to `u_ofifo/out_data[13]`), +1.657 typical, +2.502 fast; hold +0.219 slow, +0.114 typical, +0.054 fast (func), +0.255 / +0.142 / +0.054 (shift); recovery +0.276 ns; every item of the 39 of `slack` met | B1 sign-off |
| Electrical | the kit's limits | 0 pins over in slew, capacitance and fanout at every corner (closest: `u_ofifo_ram0` A_DIN[26] 0.566 ns against 0.595) | B1 sign-off |
| Throughput | one combined sample per clk_smp cycle (goal 1000 per 1,000 cycles) | FIGURE combined_per_kcycle 1000, at INTERP_ORDER 2 and 3 | bench `workload`, `make order3` |
| Insertion delay | at most 5.1 ns port to sink, late-derated; partition tree 2.0 to 2.3 ns | top at the slow corner 5.070 ns, fast 2.124 ns (`make clock-check` passes); partition views, slow: clk_smp 1.995, clk_s2 2.177, clk_s4 1.878 ns (`make tree-window` fails on clk_smp and clk_s4) | B1 |
| Skew | 0.7 ns per domain and at crossings; roots within 0.1 ns | slow: clk_smp 0.486 ns over every level, clk_s4 0.554, clk_s2 0.154; crossing registers clk_smp/clk_s4 0.477, clk_smp/clk_s2 0.246; roots 0.054 ns apart; fast: at most 0.249 ns, roots 0.022 ns. Clock slew 139.8 ps against 150 ps (typical) | B1 `make clock-check`, sign-off `clocks` |
| Crossings | every crossing timed, single-cycle, no exception among clk_smp, clk_s2, clk_s4 | every group timed single-cycle and met at the slow, typical and fast corners (reload 384, accumulator 196, pairs 204, dumps 580, corrections 236, other 8,190 endpoints; least setup +1.135 ns in the accumulator, least hold +0.120 ns, other, fast); every endpoint of both modes met (func +0.121 ns setup, shift +0.041 ns hold); no unconstrained endpoint, no exception among the three clocks | B1 `make top-flat-final` |
| Port budgets | inputs 3.5 ns, output 4.3 ns, AHB 4.5 / 5.0 ns, neighbour latency 5.1 ns at the slow corner | in the SDCs, with the neighbour scaled to 3.22 ns typical and 2.18 ns fast; sign-off passes `sdc`, `constrained` and `exceptions` at both levels | B1 |
| Static IR drop | 1.0% per level | partition 0.070% (0.839 mV); top 0.138% on VDD (1.65 mV), 0.061% on VSS | B1 sign-off `ir` |
| Power | (workload activity) | partition 22.76 mW; top 117.39 mW with the four partitions, 95.80 mW of it in macros (typical corner) | B1 sign-off `power` |
| Physical | clean | DRC 0 (862 KLayout rules), LVS 12 of 12 items, 0 antenna nets, 0 open or shorted nets, 2.73 m of wire on Metal2 to Metal5; TopMetal2 straps 15.0 um apart (TM2.bR) | B1 sign-off, `make tm2-final` |
| Channels | at most 50 um | 49.14 um | B1 |
| Verification | coverage 90% of lines and branches | 100% of lines (491) and of branches (336) over 17 runs, on the RTL of 2aaa709; the four-state reset simulation passes; every scan chain shifts in gate-level simulation of the routed netlists (10 chains, 2,072 shift cycles) | `make coverage`, `make scan-shift` on B1 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS dme_ant** (28 checks) and **SIGNOFF PASS dme_top** (29 checks, 1,143 s), both recorded | B1, recorded at f7bf766 |

Insertion delay and skew per domain and level, from `make clock-check` on
B1 (func mode, late-derated, ns from the clock port):

| Clock | Level | Sinks | Slow min / mean / max (spread), ns | Fast min / mean / max (spread), ns |
|---|---|---|---|---|
| clk_smp | all | 7,290 | 4.583 / 4.780 / 5.070 (0.486) | 1.902 / 1.976 / 2.103 (0.201) |
| clk_smp | top | 1,142 | 4.583 / 4.747 / 4.958 (0.375) | 1.920 / 1.988 / 2.103 (0.183) |
| clk_smp | u_ant0 | 1,537 | 4.608 / 4.776 / 5.032 (0.424) | 1.905 / 1.970 / 2.048 (0.143) |
| clk_smp | u_ant1 | 1,537 | 4.603 / 4.772 / 5.028 (0.424) | 1.902 / 1.967 / 2.045 (0.143) |
| clk_smp | u_ant2 | 1,537 | 4.617 / 4.785 / 5.041 (0.424) | 1.913 / 1.978 / 2.055 (0.142) |
| clk_smp | u_ant3 | 1,537 | 4.646 / 4.814 / 5.070 (0.424) | 1.917 / 1.982 / 2.060 (0.143) |
| clk_s2 | all | 1,604 | 4.678 / 4.752 / 4.832 (0.154) | 1.865 / 1.901 / 1.935 (0.070) |
| clk_s2 | u_ant0 | 401 | 4.678 / 4.724 / 4.770 (0.092) | 1.865 / 1.887 / 1.906 (0.041) |
| clk_s2 | u_ant1 | 401 | 4.691 / 4.736 / 4.783 (0.092) | 1.874 / 1.896 / 1.916 (0.041) |
| clk_s2 | u_ant2 | 401 | 4.715 / 4.761 / 4.807 (0.092) | 1.884 / 1.906 / 1.926 (0.041) |
| clk_s2 | u_ant3 | 401 | 4.740 / 4.786 / 4.832 (0.092) | 1.893 / 1.916 / 1.935 (0.041) |
| clk_s4 | all | 5,672 | 4.515 / 4.788 / 5.070 (0.554) | 1.875 / 1.963 / 2.124 (0.249) |
| clk_s4 | top | 1,624 | 4.515 / 4.702 / 5.070 (0.554) | 1.897 / 1.971 / 2.124 (0.228) |
| clk_s4 | u_ant0 | 1,012 | 4.686 / 4.849 / 4.892 (0.206) | 1.906 / 1.972 / 1.990 (0.084) |
| clk_s4 | u_ant1 | 1,012 | 4.642 / 4.805 / 4.848 (0.206) | 1.883 / 1.949 / 1.967 (0.084) |
| clk_s4 | u_ant2 | 1,012 | 4.697 / 4.859 / 4.903 (0.206) | 1.911 / 1.978 / 1.995 (0.084) |
| clk_s4 | u_ant3 | 1,012 | 4.616 / 4.778 / 4.822 (0.206) | 1.875 / 1.941 / 1.959 (0.084) |
| hclk | all | 105 | 4.400 / 4.576 / 5.464 (1.064) | 1.870 / 1.949 / 2.336 (0.465) |
| hclk | top | 105 | 4.400 / 4.576 / 5.464 (1.064) | 1.870 / 1.949 / 2.336 (0.465) |

## Release

Release 1.0 is the commit that carries this section (tag `v1.0`). Its
figures are those of run B1 above, whose top ECO, final database and
sign-off ran with the flow of 086bd83; the commits after it change records,
documents and the project's own checks (flat timing and clock check), none
an input of a flow stage. `signoff run --release` on B1's databases: **SIGNOFF
PASS dme_ant** (29 checks, the record among them) and **SIGNOFF PASS dme_top**
(30 checks). Both levels are signed off; the project's own check of the
partition tree's window fails (`make tree-window`, listed under Status), so
the plan's clock budget for the partition is not met as written, although
the top's insertion and skew limits are. The release run is not a
`make signoff` from one clean checkout of the release commit: that run
(RC1, on 258ac18, whose flow and checks are the release's) passed the
partition's sign-off from the clean clone (SIGNOFF PASS dme_ant, 28 checks)
and was in the top's placement when this revision was written; the top
needs about five hours more, four of them in its detailed route.

## After release 1.0

The commits after release 1.0 change the partition's clock tree and timing
ECO to close the tree window (runs/ant_tree_window.rst):

- 3083a67: a sg13g2_buf_16 beside each clock pin drives the 600 to 940 um
  wire to the tree's root buffer; before, the last pad cell (a
  sg13g2_dlygate4sd1_1) drove it, and that one stage (0.64 to 0.86 ns) made
  each mean hang on how its wire was routed.
- 69b3414, cf6a774, 51d7bd8, d3efa3b: the timing ECO pads the trees again
  on the extracted database, in rounds that route the pads, extract the
  database in a session of their own and measure as the views do; it
  repairs slew and capacitance on the extracted wires (two correlator nets
  of 0.9 and 1.05 mm that the route stage had judged on the global-route
  estimate), keeps hold repair inside the setup margin, and repairs setup
  to 0.2 ns, the gap measured between its session and sign-off.

Runs on RC3's routed partition (clean clone of 3083a67; stages up to the
extracted database kept): T23 brought the views to 2.204, 2.132 and
2.179 ns (`make tree-window` passes) and passed every sign-off item but the
electrical ones; T24 passed the window (2.226, 2.162, 2.168 ns) and every
electrical item, and missed setup by 0.030 ns. T26, with setup repaired
to 0.2 ns (d3efa3b), read +0.206 ns in the ECO's session and brought the
views to 2.218, 2.154 and 2.172 ns (`make tree-window` passes). Its
sign-off, run without `--record`, passed every check of the design (setup
+0.104 ns, hold +0.022 ns, every electrical item, DRC, LVS, IR, 22.81 mW)
and failed only `record`, whose recorded setup slack is B1's (+0.635 ns):
SIGNOFF FAIL dme_ant on that item alone. A `make signoff` records the new
figures.

RC6, `make signoff` in a clean clone of d3efa3b (taken up with 12 threads
after the partition's clock tree, its stages kept), repeated T26's
partition exactly (views 2.2177, 2.1542 and 2.1724 ns) and its partition
step passed: SIGNOFF PASS dme_ant, 28 passed, setup +0.104 ns, hold
+0.022 ns, 22.81 mW (runs/ant_tree_window.rst, section 10). The top has
not yet been signed off on this partition, so nothing on main after
release 1.0 is signed off at the top. RC6's top (runs/top_rc6.rst) routed
without overflow and to 0 markers in 3 h 3 min; its first timing ECO
round's reroute stalled in a 30 x 90 um spot in front of u_ant3's pins
(15 markers from iteration 39 to 42) and the run was stopped there.

The nets fought over there were long partition nets that the ECO had
ripped up to resize or buffer their drivers. The route stage had passed
them because its routed estimate takes Metal5 at the platform's 0.086
fF/um, where RC6's extraction gives 0.231 fF/um, so nets over 0.2 pF were
estimated at a median 57% of their extracted capacitance
(runs/top_rc7.rst). Since 3e14ab5 the route stage uses per-layer values
fitted to that extraction (`make top-rc-correlation`). Run RC7, the top
rebuilt from its route stage on RC6's partition and clock tree with that
change, repaired 259 nets before detailed routing where RC6 repaired 136.
Its first timing ECO round made 54 electrical changes (RC6: 149) and
rerouted 180 nets (368) to 0 markers in 7 minutes, where RC6's stalled,
and all three rounds ended clean. Its top sign-off, run on its own, gave
SIGNOFF FAIL dme_top on hold alone (-1.193 ns on 43 endpoints in
`u_ofifo`, setup +0.059 ns, every other check passed), and `make
clock-check` (insertion 6.156 ns, top clk_smp spread 1.578 ns) and `make
top-flat-final` fail with it (runs/top_rc7.rst, section 5). The cause is read:
the ECO's clock-slew split put a clone of the output FIFO's SRAM clock
trunk buffer far from it, on a net driven by a delay pad, which then
drove 288 fF (1.78 ns) in the last round.

The RTL changed at 2aaa709 for three faults at the top level: an ARM that
the partitions took as a STOP left the sequencer on, the loop took the
update of a window that ended before an ARM after the ARM's clear, and
rst_n moved the coefficient SRAMs' inputs while a clk_s4 edge was still on
its way to them (runs/rtl_changes.rst; bench runs `arm_epoch`, `arm_clear`
and `rst_coef`, which fail on the RTL before it). The partition's sources
did not change. Run RC8 lays out both levels from an empty build folder on
that RTL, with the timing ECO's clock split of 715bfdb, which places the
clone beside the buffer it splits (RC7's hold miss). Its partition passed
sign-off (SIGNOFF PASS dme_ant, 28 passed, setup +0.104 ns, hold +0.022 ns,
views 2.218, 2.154 and 2.172 ns, as RC6's). Its top's detailed route
reached 0 markers after iteration 28, and the route stage's
`repair_antennas` round (43 nets) had not ended after three hours
(runs/rc8.rst). Since d574597 the top's route is three stages, each kept
as a database (global route and repair, detailed route, antenna rounds),
and the antenna rounds place guided diodes and reroute only the violating
nets, as the ECO's rounds do. Run RC9 took RC8's build up at the route
stage with that flow: the partition's sign-off from this tree passed
(**SIGNOFF PASS dme_ant**, 29 passed with lock, recorded in
`runs/signoff.csv`; `make tree-window`, `ant-check`, the partition's scan
shift, `fourstate` and `coverage` pass); the top's detailed route reached 0
markers after iteration 28 (3 h 11 min), the antenna rounds took 43 nets
and then 4 to none (1 h 26 min), and the three timing ECO rounds ended
clean, the first two after reroutes of 1 h 18 min and 1 h 42 min at the
mouth of the channel between the east partitions (runs/rc9.rst, section 3).
Since 1e147c6 the ECO's rounds from the third on repair setup without the
buffering move, which stopped RC9's third round (RSZ-0074); since 07c4d73
they may remove buffers and repair to 0.15 ns, and since 2585e52 there is a
fourth round. The top's sign-off on its final databases gave **SIGNOFF FAIL
dme_top**, 28 passed, each time: every hold item passed (least +0.052 ns),
setup missed by 0.067 ns (RC9a) and 0.072 ns (RC9b, 2 endpoints of
`u_combiner`), and `crossings` failed on the RTL of 2aaa709 itself: the
coefficient store reset takes the sample-domain synchronizer's first
stage, which sign-off allows to feed its second stage only (runs/rc9.rst,
sections 4 to 6). Each ECO round read its repair 0.11 to 0.28 ns better
than the extraction after its reroute. `make clock-check` fails at the slow
corner (insertion 5.209 ns, clk_smp spread 0.807 ns over every level, set
by the partition's late branches) and `make top-flat-final` on the setup
miss; `make top-check-final`, `make tm2-final` and the top's scan shift
pass. No layout of the changed RTL is signed off at the top.

## Status

The RTL was frozen at 9e09a08 and has changed once since, at 2aaa709
(runs/rtl_changes.rst). Release 1.0 and every layout before RC8 are of the
RTL of 9e09a08. Closed: the specification and its review record, the
bit-exact model, the RTL of both
levels, the self-checking bench (17 runs, 12 of them named for sign-off,
the limit; every output compared with the model), coverage of every line and
branch (in CI), the four-state reset simulation, the scan shift simulation
of every chain, the constraints of both modes at both levels, the flat
crossing report with its groups, the hand-off views with their read-back
check, the floorplan checks of both levels, the partition at the 2:1
outline (runs/ant_route_a13.rst), and the top at the 2:1 outline, routed,
through its timing ECO and signed off (run B1; runs/top_eco_e1.rst,
sections 8 to 10).

This revision's changes that B1 needed: the top's clock-tree pads legalized
and judged where they stand (insertion 5.481 ns in R1, 5.070 ns in B1;
runs/top_clock_pads.rst); the timing ECO's reroute taken to the router's
last iteration without ripping up nets on markers (a rip-up restarted at
487 and 639 markers from 6; now 8,394 to 0 in 27 iterations); a 3%
capacitance margin in the ECO's timing session for sign-off's extraction;
and the flat timing and clock check on one flat netlist with both levels'
SPEF joined (`scripts/flat_spef.py`): the hierarchical link had left every
top net on a partition pin without wires, which made the shift-mode hold
misses of R1 and E1h (-0.187 ns) and hid the recovery item that sign-off
found on E1h.

Open, each in `signoff/pending` or the run records with its figure:

- The partition tree's window in release 1.0 (`make tree-window` on B1:
  clk_smp 1.995 ns and clk_s4 1.878 ns against 2.0 to 2.3 ns). The fix
  (section "After release 1.0") passes the window on the partition (T23,
  T24, T26), but the top has not been rebuilt on it. The top reads the
  views' own figures, so release 1.0's balance and clock check are
  unaffected.
- The top's detailed route takes two and a half to four hours (B1:
  3 h 46 min on 7 threads, 2 h 16 min of them in iterations 12 to 18,
  which take the markers from 291 to 66 with about one thread busy; RC6:
  2 h 30 min on 12 threads, iterations 12 to 18 in 5 to 10 minutes each),
  and the first timing ECO round's reroute stalls at the east partitions'
  port stretch (B1: 168 markers for three iterations, 0 after 27; RC6:
  429 for six, runs/top_rc6.rst). In B1's route report after iteration
  15 the markers lie at the two 4:1 dump selects beside the clock
  generator (x 2,040 to 2,120 um, y 900 to 970 um; `dump_value` nets among
  them) and at the east partitions' port stretches (x 2,370 to 2,380 um,
  y 830 to 840 um); RC6's ECO markers all lie at that stretch (x 2,350 to
  2,400 um). Moving cells at those places was tried before and did not
  lower the markers (runs/top_route_t7.rst, sections 6 and 9). A top run
  with its ECO and sign-off takes five to six hours. RC7, with the
  fitted layer capacitance, came down faster to iteration 22 and then held
  2 markers at the dump selects from iteration 44 and 1 from iteration 53,
  its late whole-die iterations taking 18 to 31 minutes each, and reached
  0 after iteration 55 (route stage 6 h 0 min); its timing ECO then took
  17 minutes for three rounds (runs/top_rc7.rst).
- In front of the east stretches' meeting point (x 2,340 to 2,400 um, y
  840 to 950 um) the route stage's edge diodes are 256 of 361 cells,
  against 142 of 245 in the mirrored west zone; 90 of them sit on nets
  that a top register drives straight into both east partitions. Diodes
  inside the partition at its input ports, declared in its abstract, would
  take them out of the top; this has not been tried.
- Placement and the clock tree still estimate wires with the platform's
  layer values; only the route stage uses the fitted ones.
- The top's reset distribution is still the fanout chain that placement's
  repair builds; B1 meets recovery by +0.276 ns, but it is not designed as
  the partition's was.
- The top's sign-off on the RTL of 2aaa709 (RC9): `crossings` fails on the
  coefficient store reset, which takes the sample-domain synchronizer's
  first stage; each way to feed it from the second stage changes its
  assertion or its release against the first clk_s4 edge, so the mend is
  an RTL change to the divider's start or to the store reset and a new top
  layout (runs/rc9.rst, section 6).
- Setup at the top's slow corner: -0.072 ns on RC9b. The ECO's rounds read
  their repairs on the wires before them and came out 0.11 to 0.28 ns
  better than the extraction after their reroutes (runs/rc9.rst, section
  5); judging resizes and swaps on the wires they will get, or limiting the
  last rounds to sizing, has not been tried.
- `make clock-check` on RC9 at the slow corner: insertion 5.209 ns and
  clk_smp spread 0.807 ns over every level (RC9b); the partition's trees, at
  2.218 ns for their window, span 0.572 ns inside each partition and set
  the top's latest sinks.
- The ECO's reroutes stall at the mouth of the channel between the east
  partitions (x 2,383 um, y 918 to 968 um), where the partitions' port
  stretches meet and 157 channel cells have nets into the centre column
  (RC9: 1 h 18 min and 1 h 42 min); changing it needs a new floorplan run.
- The antenna rounds put a diode beside every gate pin of a violating net
  that the check lists (RC9: 145 for 47 violated pins); diodes at the
  violated pins only began a trial reroute at 858 and 66 markers against
  1,036 and 301 (runs/rc9.rst, section 2), and are not in the flow.
- The top's earlier stages cut the hclk scan links and read the SDC before
  the parasitics in the final stage's reports (the final log of B1 shows
  -0.339 ns and -0.418 ns that the ECO's timer and sign-off do not).
- A single `make signoff` from one clean checkout of the release commit has
  not been run (B1 is described above); RC1, started from 258ac18, whose
  flow is the release's, passed the partition's sign-off and was stopped
  in the top's detailed route when the partition's flow changed.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of both levels, one module per file, SRAMs, clock muxes and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench (also the partition's, where it stands) |
| constraints/ | SDC of both levels and both modes (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configurations, locked limits, open items |
| scripts/ | the project's own checks (floorplan, flat timing, clock insertion, scan shift, TopMetal2 spacing, coverage, layout picture) and the wire-capacitance fit of the top's route stage |
| doc/ | specification, interface, integration notes, verification plan, physical design, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, python3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests, the four-state reset simulation, code coverage, `signoff run --only lock,design,bench,mutants` at both levels, the tree-window self-test, the partition's flow through placement with the floorplan check, and `signoff run --early` at both levels |
| `make signoff` | both levels from the sources to GDS and views, the sign-off command on each with `--record`, and every own check on the routed design; verdicts in build/signoff/summary.txt |
| `make -f tb/sim.mk sim-all` | all bench runs on the RTL |
| `make cases` | regenerates tests/cases/ from the model |
| `make ant-place` | the partition through placement (content-stamped stages under build/) |
| `make ant-views` | the partition through clock tree, routing, GDS and its views |
| `make ant-abstract-cts` | the partition's views from its built tree, so that the top can start before the partition is routed |
| `make top-place`, `make top-final` | the top through placement, and through clock trees, hold repair in every corner and mode, routing, extraction and GDS (`ANT_VIEWS` names the partition's views) |
| `make top-check`, `make top-check-final` | the top's floorplan check (outline, channels, SRAM places, port-register distances, pin sides) on the placed or final database |
| `make handoff` | the hand-off views of both levels under build/handoff/, each read back |
| `make pin-table` | regenerates doc/pin_table.rst from the top's final database |
| `make top-flat-final`, `make clock-check` | flat timing of both modes at the slow, typical and fast corners with a report per crossing group, and insertion and skew, on both levels' final netlists and SPEF |
| `make tree-window` | the partition's recorded mean tree insertion against the 2.0 to 2.3 ns window |
| `make flat-selftest`, `make top-check-selftest`, `make handoff-selftest`, `make tree-window-selftest` | each own check run on bad inputs, which it must refuse |
| `make scan-shift`, `make tm2-final`, `make coverage` | scan shift through every chain, TopMetal2 spacing on the routed top, code coverage |
| `make order3` | bench runs of the cubic interpolator build |
| `make cell-count` | cell counts of both levels after placement and in the final databases (the size rows of the targets table) |
| `make top-rc-correlation` | fits the route stage's per-layer wire capacitance to a routed top's extraction and rewrites flow/dme_top/route_rc.tcl |
