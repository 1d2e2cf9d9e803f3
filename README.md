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
port stretch at the south end of the east edge. The routed top at the
same outline (run R1) is drawn further down; `runs/top_place.png` shows its
placement with the partitions as abstracts (run T16), and
`runs/top_route.png` the earlier 1.78:1 outline (run T5).*

## Targets and results

The design is **not signed off**. The partition `dme_ant` is routed at the
2:1 outline and passes sign-off (**SIGNOFF PASS dme_ant**: run A19 at
6106b89, recorded at 52c9425; rebuilt from the sources with the same
figures and verdict in A20, R1 and, in this revision, in B1, a clean clone).
The last recorded sign-off of the top `dme_top` is run R1 (`make signoff`
from a clean checkout of 85e130b): **SIGNOFF FAIL**, with 103 nets left
open by its timing ECO's reroute, setup -0.388 ns on AHB registers, output
hold -0.011 ns and SRAM input slew.

The flow of this revision changes three things, each found on R1's
databases (runs/top_clock_pads.rst, runs/top_eco_e1.rst):

- The top's clock-tree pads were judged before the legalizer moved them,
  and every tree came out 0.05 to 0.33 ns late, which is where R1's
  5.481 ns insertion (limit 5.1) came from. Pads are now legalized and
  judged where they stand, and the tree stage lands its means at 4.38 to
  4.53 ns (R1: 4.56 to 4.88). Not yet measured on a routed top.
- The timing ECO (reworked since R1: each repair session ends its own
  incremental global route, an electrical pass on the extracted wires, two
  rounds) no longer lets those global routes reroute untouched nets in
  congested cells (`-allow_congestion`), and its antenna rounds draw guides
  to their diodes instead of routing globally: an antenna round that began
  at 2,863 markers and took 40 minutes now begins at 173 and takes 2.5.
- The flat timing report judges every endpoint of each mode, and
  `make tree-window` checks the partition tree against its 2.0 to 2.3 ns
  window; both run in `make signoff` and both fail on R1 (shift-mode hold
  -0.187 ns; clk_smp 1.995 ns and clk_s4 1.878 ns).

Run E1h applied the reworked ECO to R1's route (not a clean checkout, and
not recorded; rounds run by hand with the flow's inputs): after round 1
sign-off passes 27 checks, among them routing, lvs, parasitics, drc,
antenna and clocks, and fails on slack (setup -0.116 ns on a scan input
path, three hold items of -0.001 to -0.058 ns) and three capacitance pins at
302.9 fF; after round 2 every hold item passes and it fails on one setup
item (-0.117 ns, `scan_in[8]` into a hclk scan input, which the ECO's timer
did not see) and eight electrical items at pins that round 2 rerouted
(worst 409.4 fF against 300); after round 3, with the scripts of this
revision, it fails on one recovery item (-0.053 ns through the top's reset
fanout chain, which round 3's reroute lengthened) and one capacitance pin
(300.5 fF against 300, just under the limit in the flow's own extraction),
besides `record` (an unrecorded run). Each round's misses are smaller and
fewer; round 4 (one resize for the recovery item, no change for the
300.5 fF pin) was stopped in its reroute to free the cores for B1.
Run B1, `make signoff` from a clean clone with the fixes above (each pulled
before the stage that reads it), passed the partition again and routed the
top clean of markers after 29 detailed-route iterations (about four hours);
its timing ECO and sign-off had not run when this revision was written. Figures name their
run (runs/runs.rst) and the commit it was made from.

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
| Sample clock, top | as above | recorded sign-off R1: setup -0.388 ns at the slow corner (3 AHB endpoints), +1.717 typical, +2.567 fast; hold +0.237 slow, +0.083 typical, -0.011 fast (`out_data[26]`). Reworked ECO on R1's route (E1h, not recorded): round 1 setup -0.116 ns, hold -0.058 ns (shift, fast); round 2 setup -0.117 ns (one endpoint, `scan_in[8]` into a hclk scan input), hold +0.050 ns; round 3 worst -0.053 ns (recovery, 8 endpoints through the top's reset fanout chain), every setup and hold item met, hold +0.050 ns | R1 at 85e130b; E1h (a0b2f23 scripts) |
| Throughput | one combined sample per clk_smp cycle (goal 1000 per 1,000 cycles) | FIGURE combined_per_kcycle 1000, at INTERP_ORDER 2 and 3 | bench `workload`, `make order3` |
| Insertion delay | at most 5.1 ns port to sink; partition tree 2.0 to 2.3 ns | partition views, slow: clk_smp 1.995, clk_s2 2.177, clk_s4 1.878 ns (`make tree-window` fails on clk_smp and clk_s4); top at 2:1: 5.481 ns late-derated at the slow corner (miss; cause found, runs/top_clock_pads.rst), 2.276 ns at the fast corner; the tree stage of 2cbe3ac lands every mean at 4.38 to 4.53 ns nominal on the placement estimate (R1: 4.56 to 4.88), not yet measured routed | A19; R1 `make clock-check`; C3 |
| Skew | 0.7 ns per domain and at crossings; roots within 0.1 ns | 2:1 outline, slow corner: clk_smp over every level 0.703 ns and crossing registers clk_smp and clk_s4 0.786 ns (misses, the same leaf), every other spread within 0.7 ns, roots 0.094 ns apart; fast corner: every item met, roots 0.031 ns apart. Clock slew 101.7 ps against 150 ps (sign-off `clocks`) | R1 `make clock-check`, sign-off |
| Port budgets | inputs 3.5 ns, output 4.3 ns, AHB 4.5 / 5.0 ns, neighbour latency 5.1 ns at the slow corner | in the SDCs, with the neighbour scaled to 3.22 ns typical and 2.18 ns fast; `--early` sign-off passes `sdc`, `constrained` and `exceptions` at both levels | CI |
| Static IR drop | 1.0% per level | partition 0.070% (0.839 mV, sign-off `ir`); top at 2:1 0.137% on VDD (1.65 mV) and 0.089% on VSS | A19 (A20); R1 |
| Power | (workload activity) | partition 22.76 mW; top 117.35 mW with the four partitions, 95.80 mW of it in macros (sign-off `power`, typical corner) | A19 (A20); R1 |
| Channels | at most 50 um | 49.14 um | T16 placement, R1 |
| Verification | coverage 90% of lines and branches | 100% of lines (484) and of branches (334) over 14 runs; every scan chain shifts in gate-level simulation at both levels (all ten top chains on the routed 2:1 top) | `make coverage`, `make scan-shift` (A6, T5; R1) |
| Sign-off | SIGNOFF PASS at every level | dme_ant: **SIGNOFF PASS** (A19, A20, R1, B1); dme_top: **SIGNOFF FAIL** (R1, recorded: routing, lvs, parasitics, slack, electrical). Not recorded, E1h round 3: 27 checks pass (routing, lvs, parasitics, drc with 862 rules, antenna, ir, power 117.33 mW, clocks among them), failed slack (recovery -0.053 ns), electrical (one pin at 300.5 fF) and record (the figures of an unrecorded run) | A19 at 52c9425; R1 at 85e130b; E1h; B1 |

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
aligned at the mux outputs (`runs/top_route_t7.rst`), SRAM branch sinks split
in two dimensions, a sg13g2_buf_16 after each root mux, and clock-tree pads
legalized and judged where they stand (`runs/top_clock_pads.rst`). The timing
ECO runs in sessions on the routed top: setup, electrical repair and clock
slew on the extracted wires, hold one corner and mode a session, a reroute
of only the nets it touched, antenna rounds with guides drawn to their
diodes, and two more rounds, each on the round before's extracted wires
(`runs/top_eco_e1.rst`).

Open, each in `signoff/pending` or the run records with its figure:

- The top's sign-off. The last recorded one is R1's FAIL. The reworked ECO
  on R1's route (E1h, three rounds) leaves one recovery item (-0.053 ns
  through the top's reset fanout chain, which placement's design repair
  built from sg13g2_buf_1 and sg13g2_buf_2 and nobody designed) and one
  capacitance pin at 300.5 fF, which the flow's own extraction reads just
  under the limit; each round mends what it sees and leaves smaller misses
  where it reroutes. The ECO's timer now reads ports and the hclk scan
  links as sign-off does (it had missed `scan_in[8]`, -0.117 ns, by reading
  the SDC before the parasitics and cutting those links).
- `make clock-check` at the slow corner (R1: 5.481 ns against 5.1 and two
  spreads of 0.703 and 0.786 ns against 0.7). The cause is found and the
  tree stage changed; no routed top of it has been measured.
- Flat timing of the shift mode (R1: hold -0.187 ns on seven top scan links
  between the top's clk_s4 and clk_smp trees, which sign-off reads as met;
  the difference is not explained).
- The partition tree's window (`make tree-window`: clk_smp 1.995 ns and
  clk_s4 1.878 ns against 2.0 to 2.3 ns), which needs the partition rebuilt
  and signed off again.
- `make signoff` from a clean checkout at this commit: run B1 was started
  from a0bb00c, with each later fix pulled before the stage that reads it,
  and had not finished when this revision was written. Release 1.0 is not
  made.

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
