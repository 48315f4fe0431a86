# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

This is the trial-netlist milestone: the whole RTL at full size with its
testbench, the reference model, the constraints and the flow through
placement. The block is **not signed off**.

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

Synthesis and placement figures come from commit 2d0e184 (run place-l2
in the run table); the testbench, mutant and model figures from commit
24fb4d2, whose RTL differs from 2d0e184's in the engine's later timing
edits. All timing is at SS with OCV and uncertainty, on ideal clocks
before the tree.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 (bench, FIGURE update_cycles) | bench workload | closed |
| Separation | 16/L = 8 cycles per sample | 8 (bench, FIGURE separation_cycles) | bench workload | closed |
| Testbench | every run passes, under 40 s | 10 of 10 runs pass, about 13 s of simulation | signoff bench | closed |
| Early sign-off on the placed database | sdc, constrained, exceptions, taps | all pass (lock not compared in that run) | `make early` on place-l2 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 | signoff mutants | closed, little margin |
| Reference model | Hermitian error 0, weight error at most -60 dB, separation at most 2 LSB | 0, -73.1 dB worst, 0.99 LSB worst | `make model` | closed |
| Cells | about 50,000 (planned size) | 70,875 synthesized, 87,082 placed | synth-l2, place-l2 | over the estimate |
| Starting utilization | 53% | 53.0% | place-l2 floorplan check | closed |
| Aspect ratio | 1.6 | 1.600 (244.9 x 153.1 um die) | place-l2 floorplan check | closed |
| Placed setup slack | no worse than -44 ps (5% of the period) | -413.0 ps on 2d0e184 (place-l2); -508.8 ps on the current RTL (place-l2b) | place-l2, place-l2b | **open** |
| Global route overflow at placement | 0 | 0 | place-l2 | closed |
| SLVT share | at most 32% of cells | 4.2% | place-l2 | closed |
| Routing, sign-off timing, IR drop, DRC, LVS | the specification's limits | not run | | open, next milestone |

## Status

Closed in this milestone: the specification, the interface document and
the review table; the bit-exact reference model with its accuracy tests;
the whole RTL at full size with LANES = 2 by default (LANES = 4 also
passes the engine's unit test and passed the testbench before the change of
default); the independent testbench with its own reference, which passes
every run and measures the update and separation lengths at the ports; the
constraints for both modes; and the flow through placement with its checks,
which finds no routing overflow.

Open:

- Placed timing misses the milestone's bound by 370 to 465 ps. The worst
  paths are the lanes' operand stage at two lanes (half select, renormalizing
  shift and rounding in one stage), the pi and error normalizers, the
  separation sum, the matrix write data and the weight readback into the
  register bank. runs/place-first.rst gives the paths and the RTL changes
  that follow; none was made yet.
- The synthesized count, 70,875 cells at two lanes and 100,824 at four, lies
  well above the estimate of about 50,000. Nothing was padded or cut.
- The testbench's own reference does not model the rule that a matrix that
  saturated anywhere in its block is not kept (the specification, section
  Keeping P). The RTL and the Python model have it, and the engine's unit
  test checks it against the model over 31 blocks, but no testbench run
  reaches that case.
- The per-lane copies of broadcast registers are merged by synthesis
  unless the synthesis script keeps them with an attribute on every flop,
  which it does not do yet, so requirement 11 is not yet addressed in the
  netlist.
- The engine's unit test needs a simulation model of the kit's LVT clock
  gate cell, which the kit does not ship; tests/engine brings a test-only
  model written from the cell's Liberty function.
- The mutant bar is met with little margin (26 of 30 on the default draw);
  the surviving mutants are listed in the signoff run's mutants.csv.
- CI runs for about an hour, longer than the aim of 20 minutes, because the
  flow's placement of 87,000 cells with its global-route estimate takes
  about 20 minutes and the damaged-copy checks reload the placed database
  ten times.
- Not run yet: clock trees, routing, GDS, the full sign-off run, coverage,
  gate-level simulation, scan stitching and the own scripts of the next
  milestone.

The block is not signed off.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies |
| `make place` | synthesis, floorplan, power grid, scan flops and placement, one database per stage under `build/` |
| `make model` | the reference model's tests alone |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
