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

![routed dme_ant](runs/ant_route.png)

*The routed partition `dme_ant` (run A4): the two delay-buffer SRAMs along
the north edge with their pins facing the logic, ports on the east edge.*

## Targets and results

The design is **not signed off**. Sign-off has run in full at the partition
only (SIGNOFF FAIL, four open items), and the top has been placed but not
routed. The targets are those of the specification; figures name their run
(runs/runs.rst) and the commit it was made from.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 8.695 ns at 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | partition routed and extracted: setup +0.298 ns, reset recovery -0.273 ns (open), hold +0.034 ns at the fast corner; top placed: worst -0.228 ns (clk_smp to clk_s4, within 5%), ideal clocks | A4 at 9e09a08 with flow of 7805386; T2 at 0cee2ca with top flow of bf07fd2 |
| Throughput | one combined sample per clk_smp cycle (goal 1000 per 1,000 cycles) | FIGURE combined_per_kcycle 1000, at INTERP_ORDER 2 and 3 | bench `workload`, `make order3`, f0b786b |
| Insertion delay | at most 5.1 ns port to sink; partition tree 2.0 to 2.3 ns | partition tree 1.99 to 2.30 ns (slow, extracted); top tree not built | A4 |
| Skew | 0.7 ns per domain and at crossings | partition spread 0.25 ns (clk_smp); flat skew not measured | A4 |
| Port budgets | inputs 3.5 ns, output 4.3 ns, AHB 4.5 / 5.0 ns, 5.1 ns neighbour latency | in the SDCs; `signoff run --early` passes at both levels; neighbour-clock paths +0.619 ns at top placement | CI; T2 |
| Static IR drop | 1.0% per level | partition 0.036% (sign-off `ir`); top not measured | A4 |
| Block outline | rectangle about 2:1 | 3,651.84 x 2,052.54 um (1.78:1) | T2 |
| Partition outline | 52% starting utilization | 51.8% | A2, CI check |
| Channels | at most 50 um | 49.14 um | T2 |
| Size | partition 18,000 cells, top 14,000 | partition 28,969 synthesized (INTERP_ORDER 2; 32,446 at 3), 23,351 logic cells; top 23,784 synthesized | A1, A4, T2 |
| Sign-off | SIGNOFF PASS at every level | dme_ant: SIGNOFF FAIL; 23 checks passed in the full run, structure and crossings passed once the configuration listed the lockups, unused bits and related clocks, routing passed on a database rebuilt from the routed DEF; open: reset recovery, SRAM DOUT load, record; dme_top: lock, design, bench and mutants pass, the rest not run | A4, 4d9e7d9; CI |

## Status

Closed: the specification and its review record, the bit-exact model, the full
RTL of both levels (INTERP_ORDER 2, the order nearer the planned size:
28,902 cells against 32,446 at order 3 in the first synthesis), the
self-checking bench (12 runs, every output compared
with the model, mutants 26 of 30 and 16 of 20 at the top, passing at the
partition), the four-state reset simulation (`make fourstate`, in CI: no control output
unknown after reset), the constraints of both modes at both levels, the partition
through GDS with its views, and the top through placement on the designed
floorplan with all 12 SRAMs.

Open, each listed in signoff/pending or doc/design_review.rst: the partition's
reset recovery and SRAM DOUT load; routing of the partition with its new
port stretch (run A5 stopped at 55 violations); the top's clock tree,
routing and sign-off; the insertion and skew script on the flat layout; the
scan shift simulation; coverage; TopMetal2
spacing on the routed top (the grid itself passes `make tm2-check`, closest
wide pair 15 um apart, run T2); RTL freeze has not been declared.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog of both levels, one module per file, SRAMs, clock muxes and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench (also the partition's, where it stands) |
| constraints/ | SDC of both levels and both modes (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configurations, locked limits, open items |
| scripts/ | the project's own checks (floorplan, flat timing, layout picture) |
| doc/ | specification, interface, integration notes, verification plan, physical design, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, python3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI test command: model tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with the floorplan check, and `signoff run --early` at both levels |
| `make -f tb/sim.mk sim-all` | all bench runs on the RTL |
| `make cases` | regenerates tests/cases/ from the model |
| `make ant-place` | the partition through placement (content-stamped stages under build/) |
| `make ant-views` | the partition through clock tree, routing, GDS and its views |
| `make ant-abstract top-place` | the top through placement on the placed partition's views |
| `make order3` | bench runs of the cubic interpolator build |
