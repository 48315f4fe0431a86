# Marshland-DPD observation separator

`dpd_separator` is the feedback-path separator of a 64T64R radio unit's DPD
front end, built as a flat ASAP7 hard macro with eight SRAMs. It captures
256 samples of eight reference streams and one feedback stream, runs one
complex recursive least-squares update per sample over 16 unknowns (two
taps per chain), and then emits, for each chain, the feedback less the other
seven chains' estimated contributions. The core clock is 1.125 GHz, the
AXI4-Lite register port runs at half that rate, and the ASIC carries eight
copies of the block.

Two milestones are closed. The trial netlist: the whole RTL at full size
passes its testbench, mutants run in CI, and the placed design at SS meets
the bound of -44 ps. The first full pass: scan chains, clock trees,
routing, a GDS and the full sign-off run in both modes, with every failure
in `signoff/pending`, the project's own scripts, coverage in CI and RTL
freeze. The block is **not signed off**: timing, clock and data slew, one
DRC rule and the RTL comparison of the normalizer's queue fail.

![routed layout](runs/route_layout.png)

The routed layout (run full-1), signal metals M2 to M7. The placed layout of
run place-l2d is in `runs/place_layout.png`.

## Documents

- `doc/specification.rst`: operation, bit-exact number formats, update
  schedule at two and four lanes, units, memories, clocks and resets, modes
  and scan chains, floorplan with the frozen outline, sizes and margins.
- `doc/interface.rst`: ports, south-edge pin order, registers and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review findings DR-1 to DR-18 and what covers
  each.
- `doc/integration.rst`: what the chip team needs to place and time a copy.
- `runs/`: the run table and the records of runs that decided something;
  `runs/signoff.csv` holds the figures of the last full sign-off run.

## Targets and results

The placed figures come from commit f333873 (run place-l2d). The routed and
sign-off figures come from run full-1: place-l2d's database taken through
the stages of commit cd38d00 (runs/first-pass.rst). The testbench, mutant
and coverage figures come from the frozen RTL (commit 083cbe9, run in the
sign-off run full-1). Timing is at SS with OCV and uncertainty unless
stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 (bench) | full-1 | closed |
| Separation | 16/L = 8 cycles per sample | 8 (bench) | full-1 | closed |
| Gain step | R within 11 cycles of the last partial sum | the engine unit test checks R ten cycles after S, which the schedule puts one cycle after the last partial sum; no script prints the figure | | **open** (no measuring script) |
| Testbench | every run passes, under 40 s | 10 of 10 runs, 18 s of simulation | full-1 | closed |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | full-1 | closed, survivors listed below |
| Coverage | 90% of lines and branches | 99.72% and 99.0%, no exclusion | freeze.rst | closed, in CI |
| Placed setup slack | no worse than -44 ps | -1.8 ps | place-l2d | closed |
| Routed setup slack | 0 or better at SS | -183.7 ps, 1,393 endpoints | full-1 | **open** |
| Hold slack | 0 or better at FF (and every corner) | -83.2 ps at FF, -94.2 ps at SS | full-1 | **open** |
| Pipeline stages (requirement 10) | 60% to 100% of the period | 98.3% to 120.7%, seven stages over | full-1 | **open** |
| Near-critical fan-out (requirement 11) | none over 16 sinks | none | full-1 | closed |
| Clock trees | balanced, sharp edges | clk 438.5 ps mean, 190.4 ps spread; cfg_clk 417.3 ps, 5.4 ps; clock slew 199.7 ps on 203 pins | full-1 | **open** |
| SRAM hold (DR-13) | met by the clock tap, no hold buffers | 132 hold buffers, 118 on the second matrix bank | full-1 | **open** |
| Slew and capacitance | Liberty's and the SDC's limits | 643 pins over the slew limit | full-1 | **open** |
| SLVT share | at most 32% of cells | 6.3% | full-1 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,709 synthesized, 87,163 routed | full-1 | over the estimate |
| Outline | aspect 1.6, 53% starting utilization | 244.080 x 152.550 um, 52.97% | freeze.rst | closed, frozen |
| Routing | no overflow, no marker | 0 and 0 | full-1 | closed |
| DRC | the kit's deck, nothing beyond a stock block | 14 markers of M6.W.2 | full-1 | **open** |
| LVS | clean | clean | full-1 | closed |
| IR drop | 3% per rail | 1.67% | full-1 | closed |
| Scan | eight chains, shift through each | 8 chains of 1,545 to 1,546 flops (clk) and 148 (cfg_clk), all pass | full-1 | closed |
| Four-state reset | no unknown control output | none | full-1 | closed |

## Status

Closed: the specification, the interface document and the review table;
the bit-exact reference model; the whole RTL at full size with LANES = 2,
frozen at commit 083cbe9 (runs/freeze.rst); the independent testbench; the
constraints for both modes; the flow from synthesis to GDS with its checks;
the first full sign-off run and the project's own scripts.

Open (the rows of `signoff/pending` and these):

- Setup and hold after routing (runs/first-pass.rst). The clk tree spreads
  190 ps at SS on extracted wires, because the gated branches are balanced
  against the free ones only coarsely; the hold misses are on scan inputs
  of registers behind clock gates.
- Clock slew behind the clock gates and data slew on 643 pins: no repair
  ran after the hold buffers and routing. An ECO stage is the next step.
- 14 DRC markers of M6.W.2 in the power grid's via stacks over the
  reference SRAMs.
- The sign-off's RTL comparison fails on 328 registers of the normalizer's
  queue, 164 of which it cannot pair by name, while the equivalence check
  and the gate-level bench pass on the same netlist. Not yet examined.
- The second matrix bank's clock tap leads by 1.6 ps instead of about 75 ps
  at SS, because its buffer is legalized away from the pin face; 118 hold
  buffers sit on its inputs.
- Six mutants survive: four are argued to be equivalent in the bench
  author's notes (constant comparison out of range, a reset of a register
  that is always loaded before use, two more), one (the left-shift limit)
  shows only after an exponent saturation that the bench cannot reach in
  its time, and one (ENGINE_BUSY's fall) shows at the ports but the
  interface document does not state the cycle it falls, so no check can be
  written yet.
- The testbench's reference now has the keep-P damage rule, but no bench
  run reaches a block where that rule alone decides; the engine's unit test
  case `damage` covers it against the model.
- The keep-P rule has a weakness, found with the model: after an all-zero
  stretch of a few blocks, the grown matrix is kept and the next full-level
  block's weight error reaches +31 dB. The specification's section Accuracy
  states it; no limit covers it.
- The synthesized count, 72,709 cells, lies well above the estimate of
  about 50,000. Nothing was padded or cut.
- The engine's, scan and gate-level simulations need a simulation model of
  the kit's LVT clock gate cell, which the kit does not ship; tests/engine
  brings one written from the cell's Liberty function.
- CI takes about 40 minutes against the aim of 20.

The block is not signed off.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies; CI runs it with `PLACE_EFFORT=ci`, which places without timing-driven mode, setup repair or the global-route estimate |
| `make place` | synthesis, floorplan, power grid, scan flops and placement with setup repair |
| `make final` | then scan stitching, clock trees with repair, routing, fillers, the final database, DEF, netlist and GDS |
| `make signoff` | all of the above, then `signoff run` with `--record` and the own checks (scan shift, four-state reset, stage paths, fan-out, design figures) with their damaged inputs; hours, outside CI; not yet run end to end from a clean checkout (runs/first-pass.rst) |
| `make model` | the reference model's tests alone |

Stages restart from the saved database of the stage before; a stage is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder; nothing under it is committed.
