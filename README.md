# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

The RTL, its testbench, the flow from synthesis to GDS and the hand-off
views with their read-back checks are complete. The flow places the
block in its frozen outline, builds the clock trees, routes with repair
on the global route's parasitics, and then, on extracted parasitics,
runs an ECO of threshold swaps and clock moves and a rebuffer stage on
the long nets of setup paths that still miss; the table under Building
and testing gives every stage.

The block is **signed off**: run rel12 gave **SIGNOFF PASS** (28 checks
passed; lock, frozen, antenna, levels, faults and record not applicable)
on commit c183957, which holds the views of rel12's final database, laid
out by the flow of commit 094734f; make kept the stages up to the route
from the clean run rel11 of the same inputs (runs/closure.rst, Run
rel12). Run rel12b, a whole `make signoff` from a clean clone of commit
af3baa7 with rel12's stage folders, which make kept, gave SIGNOFF PASS
with the same recorded figures.

![routed layout](runs/route_layout.png)

The routed block of run rel12: the eight SRAMs with their pin faces and
the signal wiring density over the standard cells (`make route-picture`;
median 6.8%, maximum 31.0%).

## Documents

- `doc/specification.rst`: operation, bit-exact number formats, update
  schedule at two and four lanes, units, memories, clocks and resets, modes
  and scan chains, floorplan with the frozen outline, sizes and margins.
- `doc/interface.rst`: ports, south-edge pin order, registers and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review findings DR-1 to DR-18 and what covers
  each.
- `doc/integration.rst`: what the chip team needs to place and time a copy,
  and the timing views.
- `runs/`: the run table, the records of runs that decided something and
  the record of release 1.0 (commit 3103063, run rel3); `runs/signoff.csv`
  holds the figures of run rel12's sign-off.

## Targets and results

Every figure comes from run rel12 (views commit c183957, layout of the
flow of commit 094734f; its sign-off run and own checks) unless the row
says otherwise. Timing is at SS with OCV and uncertainty unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 | rel12 bench and gain latency | closed |
| Separation | 16/L = 8 cycles per sample | 8 | rel12 bench and gain latency | closed |
| Gain step (requirement 6) | R within 11 cycles of the last partial sum | 10 cycles in all 768 steps of the workload, RTL and final netlist | rel12 | closed |
| Testbench | every run passes, under 40 s | 12 of 12 runs on the RTL (the bench check's 16 items), and on the synthesized and final netlists (gatesim 24 of 24) | rel12 | closed |
| Reset entry | every port and STATUS field at its reset value from the first reset cycle | bench runs core_reset and cfg_reset pass; four-state gate simulation of the final netlist passes (877 checks, 0 unknown); the module tests pass | rel12; module tests in `make ci` | closed |
| Keep-P after all-zero stretches | Accuracy limits in every block outside the stretch | model: every block after stretches of 1 to 200 blocks at m = 6 to 12 at -102 dB or lower, no flag; bench run zero_stretch passes | model tests (`make model`), rel12 bench | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20; survivors 24, 29 (all) and 96, 104, 109 (control) | rel12 | closed, survivors in runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.45% and 98.52%, no exclusion | rel12 | closed |
| Routed setup slack | 0 or better at SS | +0.3 ps at SS (lane scale, acc_index into wb_base_q), +116.7 ps at TT, +168.5 ps at FF; shift mode +134.5 ps at SS | rel12 | closed, thin |
| Hold slack | 0 or better at every corner | +2.0 ps at FF, +6.6 ps at TT and at SS, in both modes | rel12 | closed |
| scan_en in shift (integration notes) | 2,000 ps budget, min 0 | setup +2,197.6 ps at SS, hold +13.7 ps at FF and +86.7 ps at SS | rel12 design figures | closed |
| scan_en and test_mode in func (integration notes) | 444.444 ps budget, min 0 | held at 0 by the functional constraints; freed, they miss setup by 459.2 ps (scan_en) and 806.4 ps (test_mode) at the clock gates' test enables and s_axi_wready, and test_mode misses hold by 14.1 ps at FF | rel12 design figures | **missed**, replaced by a static requirement in the integration notes |
| Pipeline stages (requirement 10) | 60% to 100% of the period | all nine between 96.1% and 100.0% (lane scale +0.3 ps, lane operand +5.2 ps) | rel12 | closed |
| Near-critical fan-out (requirement 11) | none over 16 sinks | 1,573 registers on paths under 50 ps of slack, none over 16 sinks (at most 13) | rel12 | closed |
| Clock slew, port skew | 60 ps at TT on every clock pin; ports within 44.4 ps at SS in func, 250 ps in shift | 34.2 ps clock slew; port skew 41.1 ps in func and 55.3 ps in shift, where scan_en makes every register a port register, both on clk at SS; the clocks check passed in both modes at every corner | rel12 | closed |
| Clock trees | spread 60 ps at SS, cfg_clk within 10 ps of clk | spread 95.2 ps; cfg_clk's tree 2.6 ps early, within its target | rel12 | spread **open**, cfg_clk closed |
| SRAM hold (DR-13) | lead 30 to 60 ps at FF, no hold buffers | seven of eight within; mat_b1 87.2 ps; 8 hold buffers on SRAM inputs | rel12 | **open** |
| Slew and capacitance | Liberty's limits | met (electrical passed) | rel12 | closed |
| SLVT share | at most 32% of cells | 7.6% | rel12 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,737 synthesized, 84,004 in the final database | rel12 | over the estimate |
| Outline | 244.080 x 152.550 um | 244.080 x 152.550 um | rel12 | closed, frozen |
| Routing, LVS, parasitics | no overflow, no open, clean | 0 router markers after the ECO and the rebuffer stage, routing, LVS and extraction checks passed | rel12 | closed |
| DRC | nothing beyond a stock block | passed | rel12 | closed |
| RTL comparison | every register proved | passes | rel12 | closed |
| IR drop | 3% per rail | 1.83% (VDD) | rel12 | closed |
| Power | workload at TT | 78.7 mW | rel12 | reported |
| Hand-off views | read back by their own checks | built from rel12's final database and the sign-off extraction; check-views passed (model against flat timing at most +9.5 ps apart, tolerance 10 ps); rebuilt passed | rel12 | closed |

### Requirements 6, 10 and 11

Requirement 6 (gain step within 11 cycles) and the schedule are measured
by `make gain-latency` during the bench's workload, requirement 10 by
the stage-paths script on the routed database with extracted parasitics
at SS, and requirement 11 by the fan-out script (run rel12).

| Figure | RTL | Final netlist |
|---|---|---|
| Gain step latency, worst of 768 steps | 10 cycles | 10 cycles |
| Update cycles | 304 | 304 |
| Separation cycles per sample | 8 | 8 |
| Each lane's accumulate closes in one cycle | | yes, 2 lanes (slack 20.6 ps) |

| Stage (requirement 10) | Worst path, % of the period | Slack (ps) |
|---|---|---|
| lane renormalize | 98.9 | 9.7 |
| lane operand | 99.4 | 5.2 |
| lane multiply | 98.9 | 9.6 |
| lane accumulate | 97.7 | 20.6 |
| lane scale | 100.0 | 0.3 |
| lane subtract | 97.3 | 24.3 |
| gain exponent | 96.7 | 29.7 |
| gain divisor | 96.3 | 32.7 |
| gain division (cycles 3 to 10) | 96.1 | 34.4 |

Requirement 11: 1,573 of 11,401 registers lie on a path with less than
50 ps of setup slack, and none of them drives more than 16 sinks (at most
13).

## Status

Closed: every row of the table above marked closed. The layout is signed
off (rel12, SIGNOFF PASS) with its views committed, and the own checks
pass on it except design figures, whose misses are listed below and in
`signoff/pending`.

Open:

- scan_en's and test_mode's functional budget (444.444 ps) cannot be
  met: freed in func, scan_en misses setup at the clock gates' test
  enables, which sit near the tree roots (-459.2 ps), test_mode through
  the reset bypass to s_axi_wready (-806.4 ps), and test_mode misses
  hold at FF (-14.1 ps). The functional constraints hold both at 0, the
  integration notes ask the top to do the same and to change test_mode
  only with the clocks stopped, and the design-figures check lists the
  miss. test_mode is timed in neither mode.
- The clk tree spreads 95.2 ps at SS against 60 ps (the ECO's skew
  moves, which setup needs, widen it), and mat_b1's tap leads by 87.2 ps
  at FF against 30 to 60 ps, with 8 hold buffers on SRAM inputs.
  runs/closure.rst gives the attempts and what limits each.
- Setup at SS is met by 0.3 ps, and the lane operand stage by 5.2 ps;
  the margins come from the ECO's clock moves and two buffers, not from
  the logic. An RTL change in the lane scale and operand stages stays
  the way to a wider one.
- The keep-P rule, judged at a block's end, does not cover a silence that
  ends part way into a block: a block whose first 130 to 210 samples are
  zero at m = 6 clamps the denominator and saturates, with KEEP_P set or
  clear (the specification, Accuracy). At m = 6 a signal weaker than
  about 2^-15 of full-scale power keeps every matrix grown, so every
  block restarts as with KEEP_P clear. The exponent clamp and a restart
  on saturation alone are reached by no bench run.

The ECO's delay cells on endpoints other than scan inputs stay off by
default: in rel3 the incremental detailed route after them stalled at
1,055 markers. Mutant 24 survives and is not equivalent
(runs/mutants.rst). The engine's, scan and gate-level simulations use a
model of the kit's clock gate cell written from its Liberty function.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests. Times are those of
run rel10 at eight threads on this machine (rel11 at twelve: synthesis to
placement 20 minutes, tree 25, route 42; rel12 at twelve: ECO 53, rebuffer
12, sign-off command 19), and of the last CI run.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, in three parts side by side on their own cores (logs in build/ci): model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement at CI effort with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies | 9.3 minutes (CI of `.ci/run` on commit f0e37f8) |
| `make synth`, `floorplan`, `pdn`, `scan` | synthesis, floorplan with the frozen outline and pins, power grid, scan flops | 1, under 1, 1 and under 1 minutes |
| `make place` | placement with setup repair | 8 minutes |
| `make stitch` | scan chains stitched on the placed database | under 1 minute |
| `make cts` | clock gates copied and placed, clock trees, SRAM taps, scan links reordered with both chain ends at the mean clock arrival, repair (hold on scan inputs with a margin of their own) | 16 minutes |
| `make route` | global route, repair on its parasitics (setup, useful skew on the launch side, slew, a split of slow high-fanout nets, hold in two passes), detailed route; with `ROUTE_SRAM_TAPS=1` also the SRAM taps chosen again on the global route (trial10, off by default), and with `ROUTE_GRT_ONLY=1` a stop after the global-route repair for trials | 55 minutes |
| `make eco` | extraction, the constraints read again on its parasitics, and threshold swaps alone: setup on the data paths, slew at the drivers, useful skew in the routed clock tree and setup time at the capturing flops in two passes with the port budgets' reference registers and their clock cells held and the constraints read again between them (`skew_moves.rpt`), cfg_clk's delay chain and the SRAM taps (since 3a0dc24), the moves undone that cost a scan input its hold below 0 ps (first those on its clock paths), then hold; delay cells on the scan inputs left below the hold target, and with `ECO_DELAY_CELLS=1` on every hold endpoint left, with incremental global and detailed routing | 53 minutes (rel12) |
| `make rebuffer` | extraction in a session of its own, the ECO's threshold swaps again on paths that miss, then a buffer halfway along each net of a failing setup path with over 20 ps of wire delay to the path's load (drivers of at most four loads, loads that are no buffer), legalized with every other cell held, routed incrementally, extracted and timed again (`rebuffer.rpt`) | 12 minutes (rel12) |
| `make final` | fillers, the final database, DEF, netlist and GDS | under 1 minute |
| `make signoff` | all of the above, then the sign-off command's extraction alone (5 minutes), the views with their read-back checks (8 minutes), `signoff run` with `--record` (33 minutes), and the own checks with their damaged inputs (stage paths, fan-out, design figures, four-state gate simulation, gain latency, scan shift; 24 minutes) | 2 hours 56 minutes (rel10) |
| `make own-checks`, `own-checks-fault` | the own checks on the final database, and their damaged inputs | about 15 minutes with the gain latency |
| `make gain-latency`, `gain-latency-fault` | requirement 6 on the RTL and the final netlist | about 10 minutes |
| `make check-scan`, `check-scan-fault` | every scan chain shifted on the final netlist (rel12: 8 chains pass) | about 4 minutes |
| `make views`, `check-views`, `check-views-fault`, `update-views` | the hand-off views from the final database and the sign-off command's SPEF, their read-back checks, and the copy of the LEF and Liberty into views/ (doc/integration.rst) | about 15 minutes |
| `make route-picture`, `picture` | the routed and the placed layout pictures | under 2 minutes |
| `make model`, `unit-test`, `bench-check` | the reference model's tests, the unit tests, the bench alone | a few minutes each |
| `make check-flow`, `check-floorplan` (and `-fault`) | the placed database against the constraints and the floorplan targets | a few minutes each |
| `make clean-flow` | removes the flow's build folders | |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
