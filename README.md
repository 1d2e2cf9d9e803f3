# Dornie-DME

Dornie-DME is the geometric delay and fringe-phase tracking engine of a
four-antenna array combiner, in IHP SG13G2 at 115 MHz. Each antenna stream is
delayed by a host-loaded cubic delay model (up to 2,047 samples), interpolated
to a fraction of a sample, rotated by the fringe phase that the same model
predicts, and weighted and summed into one combined stream of 115 MS/s
(3.68 Gb/s). Early, prompt and late correlations against the sum feed a
tracking loop that corrects each antenna's model. The antenna partition
`dme_ant` is hardened once and placed four times in the top `dme_top`, with
12 SRAMs in all and clk_smp divided by 2 and 4 on the block.

![routed dme_ant at 2:1](runs/ant_route.png)

*The antenna partition `dme_ant` routed at the 2:1 outline (run A19,
signed off): its two SRAMs along the north edge, the logic below, and the
port stretch at the south end of the east edge. `runs/top_place.png` shows
the top placed at the 2:1 outline with the 900 um column on the views of
that partition (run T16),
with the partitions as abstracts. The last routed top is that of the
earlier 1.78:1 outline (`runs/top_route.png`, T5).*

## Targets and results

The design is **not signed off**. The partition `dme_ant` is routed at the
2:1 outline and passes sign-off (**SIGNOFF PASS dme_ant**, run A19, flow of
6106b89, sign-off recorded at 52c9425; rebuilt from the sources with the
same figures and verdict as run A20 at f86b8a0 and again in R1). The top
`dme_top` is routed at that outline for the first time in run R1, `make
signoff` from a clean checkout of 85e130b at 7 threads: its detailed route
reached no marker after 30 iterations, and its sign-off **fails**
(**SIGNOFF FAIL dme_top**, recorded): the timing ECO's reroute left 103 nets
open, setup misses by 0.388 ns on three AHB registers at the slow corner,
one output port misses hold by 0.011 ns at the fast corner, and the
coefficient SRAMs' input slew and 23 capacitance limits are missed. The
clock slew, every other slack, DRC, antennas, IR drop and the die-area goal
pass. Each miss is in `signoff/pending` with its figure and cause. The
open nets came from the ECO's incremental global route, which routed none
of the nets that the ECO's earlier sessions had created (run R2, a full
global route in the reroute at 82d2093, gave every net a guide but left 128
overflowed spots and stopped on DRT-0352). The timing ECO has since been
reworked (f48ce0f to b53eca5, `runs/top_eco_e1.rst`): each repair session
ends its own incremental global route, so that every net it makes has
guides; an electrical pass works on the extracted wires in place of
repair_design; the reroute is capped at 30 iterations, with reroutes of the
nets on leftover markers; antenna diodes are placed with the other cells
locked; and the ECO runs two rounds. Runs E1a to E1g applied it to R1's
routed database: round 1 rerouted clean in E1a, E1c and E1g (313 to 421
nets, 17 to 23 iterations), but each antenna round after it restarted from
thousands of markers (E1h ran its antenna round in a session of its own,
4509c46, and still began at 2,863 markers for 6 nets, one of them a
configuration register's net into the four partitions; the cause is open);
no run reached its final database in this revision,
so the reworked ECO has no sign-off verdict yet; and the
flow at this commit has not been run end to end from a clean checkout:
R3, `make signoff` from a clean clone of 1c18acf, passed the partition's
sign-off again and was stopped in the top's detailed route when the ECO
scripts changed. Figures name their run (runs/runs.rst) and the commit it
was made from.

![routed dme_top at 2:1](runs/top_route_r1.png)

*The top `dme_top` routed at the 2:1 outline (run R1), drawn from its GDS
with the partitions' contents: Metal2 to Metal5. The four partitions in the
corners, each with its SRAM strip on its outer long edge; the centre column
with the coefficient SRAMs at the north edge and the output FIFO SRAMs at
the south edge; the channel between the partitions.*

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Block outline | rectangle of 2:1 within 5%, at most 7,300,000 um2 | 3,866.40 x 1,886.22 um, 2.050:1, 7,292,881 um2, no dead area (900.00 um column); routed; sign-off `goals` passes the area | R1, `make top-check-final` |
| Partition outline | 52% starting utilization, at most 1,365,000 um2 | 1,483.20 x 918.54 um, 51.91%, 1,362,383 um2 | A19, 6106b89 |
| Port registers | within 400 um of their pins | sample inputs 308.3 um, combined output 338.1 um, AHB 379.2 um; 0 of 186 registered ports beyond 400 um (`make top-check-final` passes every item on the routed top) | R1 |
| Sample clock, partition | 8.695 ns at 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | setup slack +0.635 ns, hold slack +0.031 ns, every corner and mode (sign-off) | A19, 6106b89 |
| Sample clock, top | as above | sign-off, 2:1 outline: setup -0.388 ns at the slow corner (3 AHB endpoints into `u_ahb/hold_wdata`, hclk), +1.717 typical, +2.567 fast; hold +0.237 slow, +0.083 typical, -0.011 fast (one output port, `out_data[26]`); shift mode met at every corner; recovery +0.128 ns | R1 at 85e130b |
| Throughput | one combined sample per clk_smp cycle (goal 1000 per 1,000 cycles) | FIGURE combined_per_kcycle 1000, at INTERP_ORDER 2 and 3 | bench `workload`, `make order3` |
| Insertion delay | at most 5.1 ns port to sink; partition tree 2.0 to 2.3 ns | partition views, slow: clk_smp 1.995, clk_s2 2.177, clk_s4 1.878 ns (clk_smp and clk_s4 under the window); top at 2:1: 5.481 ns late-derated at the slow corner (miss, `u_ofifo` pointers behind a lengthened clk_smp leaf), 2.276 ns at the fast corner | A19; R1 `make clock-check` |
| Skew | 0.7 ns per domain and at crossings; roots within 0.1 ns | 2:1 outline, slow corner: clk_smp over every level 0.703 ns and crossing registers clk_smp and clk_s4 0.786 ns (misses, the same leaf), every other spread within 0.7 ns, roots 0.094 ns apart; fast corner: every item met, roots 0.031 ns apart. Clock slew 101.7 ps against 150 ps (sign-off `clocks`) | R1 `make clock-check`, sign-off |
| Port budgets | inputs 3.5 ns, output 4.3 ns, AHB 4.5 / 5.0 ns, neighbour latency 5.1 ns at the slow corner | in the SDCs, with the neighbour scaled to 3.22 ns typical and 2.18 ns fast; `--early` sign-off passes `sdc`, `constrained` and `exceptions` at both levels | CI |
| Static IR drop | 1.0% per level | partition 0.070% (0.839 mV, sign-off `ir`); top at 2:1 0.137% on VDD (1.65 mV) and 0.089% on VSS | A19 (A20); R1 |
| Power | (workload activity) | partition 22.76 mW; top 117.35 mW with the four partitions, 95.80 mW of it in macros (sign-off `power`, typical corner) | A19 (A20); R1 |
| Channels | at most 50 um | 49.14 um | T16 placement, R1 |
| Verification | coverage 90% of lines and branches | 100% of lines (484) and of branches (334) over 14 runs; every scan chain shifts in gate-level simulation at both levels (all ten top chains on the routed 2:1 top) | `make coverage`, `make scan-shift` (A6, T5; R1) |
| Sign-off | SIGNOFF PASS at every level | dme_ant: **SIGNOFF PASS** (A19, A20 and R1); dme_top: **SIGNOFF FAIL** at 2:1, 21 checks passed (drc with 862 rules, antenna, ir, power, equiv, crossings, gatesim among them), failed: routing, lvs and parasitics (103 nets left open by the timing ECO's reroute), slack, electrical; clocks, levels and goals failed only on pending rows that no longer fail, since removed | A19 at 52c9425; A20 at f86b8a0; R1 at 85e130b |

## Status

The RTL is frozen at 9e09a08 (runs/rtl_changes.rst). Closed: the
specification and its review record, the bit-exact model, the RTL of both
levels, the self-checking bench (14 runs, 12 of them named for sign-off,
the limit; every output compared with the model), coverage of every line and
branch (in CI), the four-state reset simulation, the scan shift simulation
of every chain, the constraints of both modes at both levels, the flat
crossing report with its groups, the hand-off views with their read-back
check, the floorplan checks of both levels, and the partition at the 2:1
outline, routed and signed off (run A19; `runs/ant_route_a13.rst` gives the
three causes that held its detailed route and their fixes).

Done in the top at the 2:1 outline, each in the flow and run to global
routing: the outline with the column's east edge on a routing cell, the
back-to-back coefficient SRAMs with one-cut supply stacks, no TopMetal1
straps in front of the partitions' port stretches, SRAM tie cells at their
pins, AHB port boxes with every first AHB register at the middle of its
ports' pins (`make top-check` passes every item on the placed top, T14 and T16),
channel repeater rows, per-corner neighbour latency,
hold repair in every corner and mode, clock slew repair and generator roots
aligned at the mux outputs (`runs/top_route_t7.rst`). In this revision the
tree stage also splits the SRAM branches' sinks in two dimensions, puts a
sg13g2_buf_16 after each root mux and sizes the clock nets that the timer
traces (a trial route had read 349.5 ps of clock slew against 150 ps at the
typical corner), and the timing ECO runs in sessions: setup and clock slew
on the extracted wires, hold one corner and mode a session, and a reroute of
only the nets it touched. The ECO ran on a trial route and on R1's
finished route (`runs/top_route_t19.rst`), where it left 103 nets open.

Open, each in `signoff/pending`, `runs/top_route_t19.rst` or
`runs/top_eco_e1.rst` with its figure: the top's sign-off misses of run R1
(103 nets that the timing ECO's reroute left in pieces; setup -0.388 ns on
AHB registers, whose path R1 drove through 0.25 to 0.42 pF at 1.2 to
2.7 ns of slew, `u_ahb/size_ok` to `u_ahb/hold_wdata[1]`, with no hold
buffer on it, so the earlier reading that the fast-corner hold passes
caused it was wrong; output hold -0.011 ns at the fast corner; slew into the
coefficient SRAMs' address and data inputs; 23 capacitance limits), to
which the reworked ECO is the answer not yet signed off; `make clock-check`
on R1 at the slow corner (largest arrival 5.481 ns against 5.1, clk_smp
spread 0.703 ns and clk_smp to clk_s4 crossing registers 0.786 ns against
0.7: the top's clk_smp sinks sit behind about 1.9 ns of delay cells and an
eight-level tree, 0.27 ns later on average than the partitions' sinks, and
the partitions' own latest sinks reach 5.229 ns, so the limit needs a
shorter top tree, not an ECO); the detailed route's convergence, which took
30 iterations at 7 threads in R1 and did not finish in 37 at 8 (T19), and
each ECO reroute, which takes about an hour where it crosses the east
partitions' port stretches; the partition tree's window (clk_smp 1.995 ns
and clk_s4 1.878 ns after extraction, against 2.0 to 2.3 ns; no check
tests it); release 1.0. `make signoff` ran from a clean checkout in R1 (its
summary is in `runs/top_route_t19.rst`), not at this commit.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of both levels, one module per file, SRAMs, clock muxes and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench (also the partition's, where it stands) |
| constraints/ | SDC of both levels and both modes (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configurations, locked limits, open items |
| scripts/ | the project's own checks (floorplan, flat timing, clock insertion, scan shift, TopMetal2 spacing, coverage, layout picture) |
| doc/ | specification, interface, integration notes, verification plan, physical design, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, python3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests, the four-state reset simulation, code coverage, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with the floorplan check, and `signoff run --early` at both levels |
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
| `make flat-selftest`, `make top-check-selftest`, `make handoff-selftest` | each own check run on bad inputs, which it must refuse |
| `make scan-shift`, `make tm2-final`, `make coverage` | scan shift through every chain, TopMetal2 spacing on the routed top, code coverage |
| `make order3` | bench runs of the cubic interpolator build |
