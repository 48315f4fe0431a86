# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

The RTL, its testbench, the flow from synthesis to GDS with an ECO stage,
and the hand-off views with their read-back checks are complete. Release
1.0 (commit 3103063, run rel3, runs/release-1.0.rst) handed the block over
with its views. Since then the combiner registers the separated word's sum
in a stage of its own, the clock gates' copies are split at the SRAMs, the
clock nets are routed from M5 up, and the route stage repairs hold with a
margin. The figures below come from run rel5 (commit c7d8ecb), `make
signoff` with the synthesis-to-tree stages of rel4's clean checkout
(runs/closure.rst, Runs rel4 and rel5). It routed the block with no DRC
or router marker, clean LVS and extraction, hold met at every corner in
both modes and clock slew and port skew within their limits. Its views
passed their checks and equal the committed ones, and the own checks
(gain latency, four-state gates, scan shift through every chain) passed
with each damaged input caught.

The block is **not signed off**. Open, each in `signoff/pending` with its
figure and cause: setup at SS (-21.9 ps on 13 endpoints of the lane
operand stage, which also puts requirement 10 at 102.5% there), 39 data
pins over the slew limit on one buffered select net, the clk tree's
spread (86.3 ps against 60 ps) and four SRAM taps at FF.

![routed layout](runs/route_layout.png)

The routed block of run rel5: the eight SRAMs with their pin faces and the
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
  the release record; `runs/signoff.csv` holds the figures of run rel5's
  sign-off.

## Targets and results

Every figure comes from run rel5 (commit c7d8ecb; synthesis to the tree
from rel4's clean checkout of commit 028fb56) unless the row says
otherwise. Timing is at SS with OCV and uncertainty unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 | rel5 bench | closed |
| Separation | 16/L = 8 cycles per sample | 8 | rel5 bench | closed |
| Gain step (requirement 6) | R within 11 cycles of the last partial sum | 10 cycles in all 768 steps of the workload, RTL and final netlist (`make gain-latency`) | rel5 | closed |
| Testbench | every run passes, under 40 s | 12 of 12 runs on RTL and both netlists (the 12th, `overflow`, in `signoff run --only bench,gatesim` at commit 725693a on rel5's netlists); 11 of 11 in rel5's own run | rel5 | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 with the run `overflow` (mutants run m1, runs/mutants.rst); 27 of 30 in rel5's run, whose bench lacked it | m1, rel5 | closed, survivors in runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.72% and 99.0%, no exclusion | rel5 | closed |
| Placed setup slack | no worse than -44 ps | +13.9 ps | rel4 | closed |
| Routed setup slack | 0 or better at SS | -21.9 ps (13 endpoints, -0.14 ns in all, the lane operand stage) | rel5 | **open** |
| Hold slack | 0 or better at every corner | +2.2 ps at FF, +4.7 ps at TT, +8.1 ps at SS, both modes | rel5 | closed |
| Pipeline stages (requirement 10) | 60% to 100% of the period | lane operand 102.5%; the other eight 95.7% to 99.5% | rel5 | **open** |
| Near-critical fan-out (requirement 11) | none over 16 sinks | none (1,864 registers under 50 ps, at most 14 sinks) | rel5 | closed |
| Clock slew | 60 ps at TT on every clock pin | 24.7 ps | rel5 | closed |
| Port skew | 44.4 ps at SS | 33.9 ps | rel5 | closed |
| Clock trees | spread 60 ps at SS, cfg_clk within 10 ps of clk | spread 86.3 ps; cfg_clk 7.3 ps early | rel5 | **open** (spread) |
| SRAM hold (DR-13) | lead 30 to 60 ps at FF, no hold buffers | four of eight within; ref_b0_lo 21.7, ref_b1_lo 62.6, mat_b0 68.1, mat_b1 82.0 ps; 384 hold buffers | rel5 | **open** |
| Slew and capacitance | Liberty's limits | 39 pins over the slew limit (0.382 ns against 0.32 ns), all on one repair buffer's net; capacitance met | rel5 | **open** |
| SLVT share | at most 32% of cells | 7.2% | rel5 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,960 synthesized, 86,767 placed | rel5 | over the estimate |
| Outline | 244.080 x 152.550 um | 244.080 x 152.550 um | rel5 | closed, frozen |
| Routing, LVS, parasitics | no overflow, no open, clean | 0 overflow, 0 router markers, LVS and extraction clean | rel5 | closed |
| DRC | nothing beyond a stock block | 0 | rel5 | closed |
| RTL comparison | every register proved | passes | rel5 | closed |
| IR drop | 3% per rail | 2.12% (VDD), 1.22% (VSS) | rel5 | closed |
| Power | workload at TT | 79.1 mW | rel5 | reported |
| Hand-off views | read back by their own checks | abstract, SS and FF models: pins, SS model against flat timing, pin order; each check catches its damaged copy | rel5 | closed |
| Views rebuilt | committed views equal a new build | 3 of 3 in `signoff run --only rebuilt` at commit 725693a; rel5's own run compared rel3's views, committed then | rel5 | closed |

### Requirements 6, 10 and 11

Requirement 6 (gain step within 11 cycles) and the schedule are measured
by `make gain-latency` during the bench's workload, requirement 10 by
the stage-paths script on the routed database with extracted parasitics
at SS, and requirement 11 by the fan-out script (run rel5).

| Figure | RTL | Final netlist |
|---|---|---|
| Gain step latency, worst of 768 steps | 10 cycles | 10 cycles |
| Update cycles | 304 | 304 |
| Separation cycles per sample | 8 | 8 |
| Each lane's accumulate closes in one cycle | | yes, 2 lanes (slack 25.7 ps in rel5) |

| Stage (requirement 10) | Worst path, % of the period | Slack (ps) |
|---|---|---|
| lane renormalize | 98.1 | 16.7 |
| lane operand | **102.5** | -21.9 |
| lane multiply | 99.5 | 4.2 |
| lane accumulate | 97.1 | 25.7 |
| lane scale | 99.0 | 8.8 |
| lane subtract | 98.2 | 15.6 |
| gain exponent | 97.6 | 21.5 |
| gain divisor | 96.5 | 31.0 |
| gain division (cycles 3 to 10) | 95.7 | 37.8 |

Requirement 11: 1,864 of 11,400 registers lie on a path with less than
50 ps of setup slack, and none of them drives more than 16 sinks (at most
14).

## Status

Closed: the specification, the interface document with the south pin
table and the register details the bench checks, and the review table;
the reference model; the RTL at full size with LANES = 2, frozen at commit
083cbe9 except the synthesis naming change and the combiner's register
stage (commit f6cb7a3, from rel3's setup report); the testbench; the
constraints; the flow to GDS with the ECO stage; routing, DRC, LVS and IR;
hold at every corner in both modes, clock slew and port skew; the
project's own scripts, each with its damaged inputs; the views, their
read-back checks and the rebuilt comparison.

Open, each in `signoff/pending` with its figure and cause, and in
runs/closure.rst with the attempts made:

- Setup at SS, -21.9 ps on 13 endpoints, all in the lane operand stage
  (requirement 10 at 102.5%): a lane's 16-way weight select and the
  weight operand's rounding in one cycle, from the sequencer's index
  copies, whose clock arrives about 85 ps after the capturing registers'.
- The clk tree spreads 86.3 ps at SS against 60 ps. Its north-west corner
  is late, and two free-leaf balancing trials at the tree stage made the
  spread worse (116.5 and 103.1 ps against 95.0 ps on the estimate).
- Four SRAM taps lie outside 30 to 60 ps of lead at FF, and 384 hold
  buffers sit on SRAM inputs.
- 39 data pins over the slew limit, all on one repair buffer's net (the
  matrix bank select, 69 inputs), which the ECO's threshold swaps cannot
  mend.

The route stage's hold margin closed hold, at a price: the final database
holds 7,397 hold buffers (rel3 5,828), 4,488 from the tree stage and 2,910
from global route, mostly on scan inputs. The ECO's delay cells stay off
by default: in rel3 the incremental detailed route after them stalled at
1,055 markers. rel5's own make signoff failed `clocks` on a stale pending
row (every clock item passed) and `rebuilt` on rel3's committed views;
both rows are gone and `rebuilt` passes with rel5's views committed.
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
runs rel4 and rel5 at eight threads on this machine, and of the last CI run.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, in three parts side by side on their own cores (logs in build/ci): model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement at CI effort with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies | 10 minutes (CI at commit 3103063); 10.6 minutes on seven cores in a rehearsal of `.ci/run` at commit 815508c |
| `make synth`, `floorplan`, `pdn`, `scan` | synthesis, floorplan with the frozen outline and pins, power grid, scan flops | 1, under 1, 2 and under 1 minutes |
| `make place` | placement with setup repair | 8 minutes |
| `make stitch` | scan chains stitched on the placed database | 1 minute |
| `make cts` | clock gates copied and placed, clock trees, SRAM taps, scan links reordered with both chain ends at the mean clock arrival, repair | 14 minutes |
| `make route` | global route, repair on its parasitics, detailed route | 63 minutes |
| `make eco` | extraction and threshold swaps for setup and hold; with `ECO_DELAY_CELLS=1` also delay cells at the hold endpoints left, with incremental global and detailed routing | 5 minutes (threshold swaps alone) |
| `make final` | fillers, the final database, DEF, netlist and GDS | 1 minute |
| `make signoff` | all of the above, then the sign-off command's extraction alone (6 minutes), the views with their read-back checks, `signoff run` with `--record` (30 minutes), and the own checks with their damaged inputs (stage paths, fan-out, design figures, four-state gate simulation, gain latency, scan shift) | about 2 hours 45 minutes |
| `make own-checks`, `own-checks-fault` | the own checks on the final database, and their damaged inputs | about 15 minutes with the gain latency |
| `make gain-latency`, `gain-latency-fault` | requirement 6 on the RTL and the final netlist | about 10 minutes |
| `make check-scan`, `check-scan-fault` | every scan chain shifted on the final netlist | about 4 minutes |
| `make views`, `check-views`, `check-views-fault`, `update-views` | the hand-off views from the final database and the sign-off command's SPEF, their read-back checks, and the copy of the LEF and Liberty into views/ (doc/integration.rst) | about 15 minutes |
| `make route-picture`, `picture` | the routed and the placed layout pictures | under 2 minutes |
| `make model`, `unit-test`, `bench-check` | the reference model's tests, the unit tests, the bench alone | a few minutes each |
| `make check-flow`, `check-floorplan` (and `-fault`) | the placed database against the constraints and the floorplan targets | a few minutes each |
| `make clean-flow` | removes the flow's build folders | |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
