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

![placed dme_top at 2:1](runs/top_place.png)

*The top `dme_top` placed at the 2:1 outline (run T6): the four partitions
as abstracts, the centre column with the two coefficient SRAMs back to back
at its north end and the output FIFO SRAMs at its south end, and the two
49 um channels. `runs/ant_place.png` shows the partition at the same outline
after its clock tree (run A10). The last routed layouts, at the earlier
1.78:1 outline, are `runs/top_route.png` (T5) and `runs/ant_route.png`
(A6).*

## Targets and results

The design is **not signed off**. Both levels were reshaped to the 2:1
outline of the frozen plan. At that outline neither level is routed yet:
the partition's detailed routing behind its 114 um port stretch stood at
3,422 markers after seven iterations when it was stopped (run A12; runs A8
to A11 tried other pin and zone arrangements), and the top's global route
found the coefficient SRAMs, back to back in the column, a wall that the AHB
and SRAM nets must go round (run T6, hclk -16.9 ns on the routed estimate).
The last complete sign-off runs are those of the 1.78:1 outline (A6, T5),
whose misses stay listed in `signoff/pending` with their figures. Figures
name their run (runs/runs.rst) and the commit it was made from.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Block outline | rectangle of 2:1 within 5%, at most 7,300,000 um2 | 3,776.64 x 1,886.22 um, 2.002:1, 7,123,574 um2, no dead area (`make top-check`); placed, not routed | T6 placement, 61aac12 |
| Partition outline | 52% starting utilization, at most 1,365,000 um2 | 1,483.20 x 918.54 um, 51.91%, 1,362,383 um2 | A10, 61aac12 |
| Port registers | within 400 um of their pins | sample inputs 324 um, combined output 351 um; AHB 431 um on 16 of 83 registers (miss) | T6 placement, `make top-check` |
| Sample clock | 8.695 ns at 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 2:1 outline: not routed. 1.78:1 outline: partition setup met, reset recovery -0.166 ns; top setup -0.190 ns at the slow corner | A6, T5 at 9e09a08 (flow of 6e08cd6) |
| Throughput | one combined sample per clk_smp cycle (goal 1000 per 1,000 cycles) | FIGURE combined_per_kcycle 1000, at INTERP_ORDER 2 and 3 | bench `workload`, `make order3` |
| Insertion delay | at most 5.1 ns port to sink; partition tree 2.0 to 2.3 ns | 1.78:1 outline: 4.966 ns (slow), 2.087 ns (fast); partition tree 2.04 to 2.06 ns mean after its tree at the 2:1 outline | T5 `make clock-check`; A10 |
| Skew | 0.7 ns per domain and at crossings; roots within 0.1 ns | 1.78:1 outline: spreads at most 0.666 ns, roots 0.208 ns apart (miss); 2:1 outline: roots 0.016 ns apart after the tree | T5 `make clock-check`; T6 tree stage |
| Port budgets | inputs 3.5 ns, output 4.3 ns, AHB 4.5 / 5.0 ns, neighbour latency 5.1 ns at the slow corner | in the SDCs, with the neighbour scaled to 3.22 ns typical and 2.18 ns fast; `--early` sign-off passes `sdc`, `constrained` and `exceptions` at both levels | CI |
| Static IR drop | 1.0% per level | 1.78:1 outline: partition 0.042%, top 0.103% (sign-off `ir`) | A6, T5 |
| Channels | at most 50 um | 49.14 um | T6 placement |
| Verification | coverage 90% of lines and branches | 100% of lines (484) and of branches (334) over 14 runs; every scan chain shifts in gate-level simulation at both levels | `make coverage`, `make scan-shift` (A6, T5) |
| Sign-off | SIGNOFF PASS at every level | 1.78:1 outline: dme_ant FAIL (slack), dme_top FAIL (slack, clocks, electrical, levels); 2:1 outline: not run | A6, T5 |

## Status

The RTL is frozen at 9e09a08 (runs/rtl_changes.rst). Closed: the
specification and its review record, the bit-exact model, the RTL of both
levels, the self-checking bench (14 runs, 12 of them named for sign-off,
the limit; every output compared with the model), coverage of every line and
branch (in CI), the four-state reset simulation, the scan shift simulation
of every chain, the constraints of both modes at both levels, the flat
crossing report with its groups, the hand-off views with their read-back
check, and the floorplan checks of both levels.

Done at the 2:1 outline, each in the flow and run to the stage named: the
partition's outline, port stretch and planned reset tree (2,943 loads,
585 buffers in four levels); the top's outline, back-to-back coefficient
SRAMs, AHB port boxes, channel repeater rows, per-corner neighbour latency,
hold repair in every corner and mode, clock slew repair and generator roots
aligned at the mux outputs (0.016 ns apart); the timing ECO that legalizes
only new and resized cells.

Open: routing of both levels at the 2:1 outline (runs/ant_route_a8.rst,
runs/top_route_t6.rst), and with it every sign-off figure of that outline;
the AHB port-register distances; and `make signoff` from a clean checkout,
which was not run. The misses of the last complete sign-off runs (A6, T5)
and the top's die-area goal at T5 stay in `signoff/pending`.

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
