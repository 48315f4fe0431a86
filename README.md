# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

The trial-netlist milestone is closed: the whole RTL at full size passes
its testbench, mutants run in CI, and the placed design at SS meets the
milestone's bound. The first full pass (scan chains, clock trees, routing,
GDS and the full sign-off run) is under way. The block is **not signed
off**.

![placed layout](runs/place_layout.png)

## Documents

- `doc/specification.rst`: operation, bit-exact number formats, update
  schedule at two and four lanes, units, memories, clocks and resets, modes,
  floorplan, sizes and margins.
- `doc/interface.rst`: ports, south-edge pin order, registers and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review findings DR-1 to DR-18 and what covers
  each.
- `doc/integration.rst`: what the chip team needs to place and time a copy.
- `runs/`: the run table and the records of runs that decided something.

## Targets and results

Synthesis and placement figures come from commit f333873 (runs synth-l2c's
flow and place-l2d in the run table); the testbench and mutant figures from
commit 083cbe9, whose RTL is f333873's. Timing is at SS with OCV and
uncertainty, on ideal clocks before the tree.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 (bench, FIGURE update_cycles) | bench workload | closed |
| Separation | 16/L = 8 cycles per sample | 8 (bench, FIGURE separation_cycles) | bench workload | closed |
| Testbench | every run passes, under 40 s | 10 of 10 runs pass, about 13 s of simulation | signoff bench | closed |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20; seven survivors listed below | signoff mutants | closed, survivors open |
| Coverage | 90% of lines and branches | passes on an earlier RTL of this milestone (before the result register and the damage note); not rerun since | signoff coverage | to be rerun at freeze |
| Reference model | Hermitian error 0, weight error at most -60 dB, separation at most 2 LSB | 0, -73.1 dB worst, 0.99 LSB worst | `make model` | closed, with the weakness below |
| Cells | about 50,000 (planned size) | 72,709 synthesized, 78,068 placed | place-l2d | over the estimate |
| Starting utilization | 53% | 53.0% | floorplan check | closed |
| Aspect ratio | 1.6 | 1.600 | floorplan check | closed |
| Placed setup slack | no worse than -44 ps (5% of the period) | -1.8 ps (TNS -1.8 ps) | place-l2d | closed |
| Global route overflow at placement | 0 | 0 | place-l2d | closed |
| SLVT share | at most 32% of cells | 5.7% | place-l2d | closed |
| Clock trees, routing, sign-off timing, IR drop, DRC, LVS | the specification's limits | not run yet | | open, this milestone |

## Status

Closed: the specification, the interface document and the review table;
the bit-exact reference model with its accuracy tests; the whole RTL at full
size with LANES = 2 by default (LANES = 4 passes the engine's unit test);
the independent testbench with its own reference, which passes every run and
measures the update and separation lengths at the ports; the constraints for
both modes; and the flow through placement with its checks. Placed timing
went from -508.8 ps to -1.8 ps by two retimings in the engine, a synthesis
that maps for speed on LVT and SLVT and keeps the per-lane register copies,
and setup repair at placement (runs/place-closure.rst).

Open:

- Scan stitching, clock trees, routing, GDS, the full sign-off run and the
  project's own scripts of the next milestone.
- Seven mutants survive (26 of 30 and 17 of 20 are caught, above the bars):
  word_wait's load value (ENGINE_BUSY's end), the write-back path's
  left-shift limit, two in the pi normalizer's left-shift control, the
  reset of sample_rd_bank, the reset value of eps_phase and CLEAR in a
  refused write. Each is to get a better test.
- The testbench's own reference does not model the rule that a matrix that
  saturated anywhere in its block is not kept (the specification, section
  Keeping P). The RTL and the Python model have it; the engine's unit test
  case `damage` checks it against the model and fails on the older rule.
- The keep-P rule has a weakness, found with the model: after an all-zero
  stretch of a few blocks, the grown matrix is kept and the next full-level
  block's weight error reaches +31 dB, with WEIGHT_SATURATED and
  DENOMINATOR_CLAMPED set. The specification's section Accuracy states it;
  no limit covers it.
- The synthesized count, 72,709 cells at two lanes, lies well above the
  estimate of about 50,000. Nothing was padded or cut.
- The engine's and the scan simulation's tests need a simulation model of
  the kit's LVT clock gate cell, which the kit does not ship; tests/engine
  brings one written from the cell's Liberty function.
- CI takes about three quarters of an hour against the aim of 20 minutes.

The block is not signed off.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies; CI runs it with `PLACE_EFFORT=ci`, which places without timing-driven mode, setup repair or the global-route estimate |
| `make place` | synthesis, floorplan, power grid, scan flops and placement with setup repair, one database per stage under `build/` |
| `make model` | the reference model's tests alone |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
