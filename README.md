# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

This is release 1.0. The RTL, its testbench, the flow from synthesis to
GDS with an ECO stage, and the hand-off views with their read-back checks
are complete. The release run, rel3, is `make signoff` from a clean clone
of commit 9d7caaf, resumed at commit dbc0844 from the ECO stage on
(runs/release-1.0.rst). It routed the block with no DRC or router marker,
clean LVS and extraction, no slew or capacitance miss, port skew within
its limit and 1.79% IR drop, and its views passed their checks.

The block is **not signed off**. Open, each in `signoff/pending` with its
figure and cause: setup on the separated word (-50.1 ps), hold on two
scan inputs (-2.4 ps at FF), clock slew behind the gain gates' copies,
the clk tree's spread and the cfg_clk offset, two SRAM taps at FF,
requirement 10 on two stages, and the order of the views and the
`rebuilt` check in `make signoff`.

![routed layout](runs/route_layout.png)

The routed block of run rel3: the eight SRAMs with their pin faces and the
signal wiring density over the standard cells (`make route-picture`).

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
  the release record; `runs/signoff.csv` holds the figures of the release
  run.

## Targets and results

Every figure comes from run rel3 (commit 9d7caaf, ECO stage onward dbc0844) unless the row says
otherwise. Timing is at SS with OCV and uncertainty unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 | rel3 bench | closed |
| Separation | 16/L = 8 cycles per sample | 8 | rel3 bench | closed |
| Gain step (requirement 6) | R within 11 cycles of the last partial sum | 10 cycles in all 768 steps of the workload, RTL and final netlist (`make gain-latency`) | rel3 | closed |
| Testbench | every run passes, under 40 s | 11 of 11 runs, RTL and both netlists | rel3 | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | rel3 | closed, survivors in runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.72% and 99.0%, no exclusion | rel3 | closed |
| Placed setup slack | no worse than -44 ps | +13.2 ps | rel3 | closed |
| Routed setup slack | 0 or better at SS | -50.1 ps (105 endpoints, -2.00 ns in all, the separated word) | rel3 | **open** |
| Hold slack | 0 or better at every corner | -2.4 ps at FF on 2 scan inputs; +15.5 ps at SS, +7.6 ps at TT | rel3 | **open** |
| Pipeline stages (requirement 10) | 60% to 100% of the period | two stages over: lane operand 101.1%, lane scale 100.1% | rel3 | **open** |
| Near-critical fan-out (requirement 11) | none over 16 sinks | none | rel3 | closed |
| Clock slew | 60 ps at TT on every clock pin | 91.3 ps on 16 of 10,966 pins behind the gain gates' copies | rel3 | **open** |
| Port skew | 44.4 ps at SS | 37.9 ps | rel3 | closed |
| Clock trees | spread 60 ps at SS, cfg_clk within 10 ps of clk | spread 123.0 ps; cfg_clk 17.3 ps early | rel3 | **open** |
| SRAM hold (DR-13) | lead 30 to 60 ps at FF, no hold buffers | six of eight within; fb_b1 11.1 ps, mat_b1 84.6 ps; 103 hold buffers | rel3 | **open** |
| Slew and capacitance | Liberty's limits | none over in either mode at any corner | rel3 | closed |
| SLVT share | at most 32% of cells | 8.1% | rel3 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,176 synthesized, 85,600 placed | rel3 | over the estimate |
| Outline | 244.080 x 152.550 um | 244.080 x 152.550 um | rel3 | closed, frozen |
| Routing, LVS, parasitics | no overflow, no open, clean | 0 overflow, 0 router markers, LVS and extraction clean | rel3 | closed |
| DRC | nothing beyond a stock block | 0 | rel3 | closed |
| RTL comparison | every register proved | passes | rel3 | closed |
| IR drop | 3% per rail | 1.79% (VDD), 1.13% (VSS) | rel3 | closed |
| Power | workload at TT | 79.2 mW | rel3 | reported |
| Hand-off views | read back by their own checks | abstract, SS and FF models: pins, SS model against flat timing (658 ports, -2.7 to +6.3 ps apart, tolerance 10 ps), pin order; each check catches its damaged copy | rel3 | closed |
| Views rebuilt | committed views equal a new build | 3 of 3 in `signoff run --only rebuilt`; the full run errors, since it runs before the views are built | rel3 | **open** (flow order) |

### Requirements 6, 10 and 11

Requirement 6 (gain step within 11 cycles) and the schedule are measured
by `make gain-latency` during the bench's workload, requirement 10 by the
stage-paths script on the routed database with extracted parasitics at
SS, and requirement 11 by the fan-out script (run rel3).

| Figure | RTL | Final netlist |
|---|---|---|
| Gain step latency, worst of 768 steps | 10 cycles | 10 cycles |
| Update cycles | 304 | 304 |
| Separation cycles per sample | 8 | 8 |
| Each lane's accumulate closes in one cycle | | yes, 2 lanes (slack 30.0 ps) |

| Stage (requirement 10) | Worst path, % of the period | Slack (ps) |
|---|---|---|
| lane renormalize | 98.2 | 16.1 |
| lane operand | **101.1** | -9.4 |
| lane multiply | 99.3 | 5.9 |
| lane accumulate | 97.0 | 26.7 |
| lane scale | **100.1** | -0.9 |
| lane subtract | 98.5 | 13.7 |
| gain exponent | 97.1 | 25.5 |
| gain divisor | 95.7 | 38.2 |
| gain division (cycles 3 to 10) | 96.8 | 28.8 |

Requirement 11: 1,452 of 10,966 registers lie on a path with less than
50 ps of setup slack, and none of them drives more than 16 sinks.

## Status

Closed: the specification, the interface document with the south pin
table and the register details the bench checks, and the review table;
the reference model; the RTL at full size with LANES = 2, frozen at commit
083cbe9 except the synthesis naming change; the testbench; the
constraints; the flow to GDS with the ECO stage (threshold swaps, then
delay cells with incremental routing); routing, DRC, LVS and IR; the
project's own scripts, each with its damaged inputs; the views and their
read-back checks.

Open, each in `signoff/pending` with its figure and cause, and in
runs/closure.rst with the attempts made: setup on the separated word (a
42-bit sum, saturation and rounding in one cycle; a register stage in the
combiner is the next step, an RTL change that moves the word one cycle
later and is not in this release), hold on two scan inputs, clock slew
behind the gain gates' copies, the clk tree's spread and the cfg_clk
offset, two SRAM taps at FF with hold buffers on SRAM inputs, requirement
10 on two stages, and `make signoff`'s order, which builds the views after
the sign-off run whose `rebuilt` check compares them. The ECO's delay
cells are off by default: in rel3 the incremental detailed route after
them stalled at 1,055 markers. The ECO summary's router-marker line reads
a report left in the stage folder by an earlier attempt when no router
ran.

Mutant 24 survives and is not equivalent (runs/mutants.rst). The keep-P
rule's weakness after all-zero stretches stands as stated in the
specification. The engine's, scan and gate-level simulations use a model
of the kit's clock gate cell written from its Liberty function.

The block is not signed off.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests. Times are those of
run rel3 at twelve threads on this machine, and of the last CI run.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, in three parts side by side on their own cores (logs in build/ci): model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement at CI effort with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies | 10 minutes (run at commit 3103063) |
| `make synth`, `floorplan`, `pdn`, `scan` | synthesis, floorplan with the frozen outline and pins, power grid, scan flops | 1, under 1, 2 and under 1 minutes |
| `make place` | placement with setup repair | 23 minutes |
| `make stitch` | scan chains stitched on the placed database | 1 minute |
| `make cts` | clock gates copied and placed, clock trees, SRAM taps, scan links reordered with both chain ends at the mean clock arrival, repair | 23 minutes |
| `make route` | global route, repair on its parasitics, detailed route | 40 minutes |
| `make eco` | extraction, threshold swaps for setup and hold, then delay cells at the hold endpoints left, with incremental global and detailed routing | 5 minutes (threshold swaps alone) |
| `make final` | fillers, the final database, DEF, netlist and GDS | 2 minutes |
| `make signoff` | all of the above, then `signoff run` with `--record` (20 minutes), the own checks with their damaged inputs (stage paths, fan-out, design figures, four-state gate simulation, gain latency, scan shift) and the views with their read-back checks | about 2 hours 30 minutes |
| `make own-checks`, `own-checks-fault` | the own checks on the final database, and their damaged inputs | about 15 minutes with the gain latency |
| `make gain-latency`, `gain-latency-fault` | requirement 6 on the RTL and the final netlist | about 10 minutes |
| `make check-scan`, `check-scan-fault` | every scan chain shifted on the final netlist | about 4 minutes |
| `make views`, `check-views`, `check-views-fault`, `update-views` | the hand-off views from the final database and the sign-off SPEF, their read-back checks, and the copy of the LEF and Liberty into views/ (doc/integration.rst) | about 15 minutes |
| `make route-picture`, `picture` | the routed and the placed layout pictures | under 2 minutes |
| `make model`, `unit-test`, `bench-check` | the reference model's tests, the unit tests, the bench alone | a few minutes each |
| `make check-flow`, `check-floorplan` (and `-fault`) | the placed database against the constraints and the floorplan targets | a few minutes each |
| `make clean-flow` | removes the flow's build folders | |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
