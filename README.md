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
margin, moves the launch registers of failing setup paths one leaf buffer
earlier, repairs slew again after its setup repair, splits slow
high-fanout nets, and gives scan inputs a hold margin of their own. The
ECO reads the constraints again on its extracted parasitics and, by
threshold swaps alone (no new routing), repairs setup, moves clock
arrivals for useful skew in the routed tree, shortens capturing flops'
setup times, speeds up the drivers of slew-failing nets and repairs hold.

The figures below come from run rel10 (commit 9a1bdac), `make signoff`
from a clean checkout with build/ linked to an empty cache folder and an
empty HOME, uninterrupted (runs/closure.rst, Run rel10). The sign-off
command gave **SIGNOFF PASS**, 28 checks passed and none failed (lock,
frozen, antenna, levels, faults and record not applicable; `lock` passes
on the main checkout). The block is routed with no DRC or router marker,
clean LVS and extraction, setup met at every corner (+2.0 ps at SS), hold
met at every corner in both modes (+2.1 ps at FF), no slew or capacitance
miss, clock slew and port skew within their limits, requirement 10 met
in every stage, and the committed views rebuilt. The own checks for
stage paths, fan-out, gain latency, four-state gates and scan shift
through every chain passed, with each damaged input caught.

The own design-figures check still fails on three targets of the
specification's clocking section, each listed in `signoff/pending` with
its figure and in runs/closure.rst with the attempts made: the clk
tree's spread (111.9 ps against 60 ps), the matrix banks' SRAM taps at
FF (65.8 and 69.2 ps of lead against 30 to 60 ps) and 251 hold buffers
on the inputs of five SRAMs. cfg_clk's tree now lies within 10 ps of
clk's (-2.3 ps).

![routed layout](runs/route_layout.png)

The routed block of run rel10 (the same picture as rel9's): the eight
SRAMs with their pin faces and the signal wiring density over the
standard cells (`make route-picture`).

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
  the release record; `runs/signoff.csv` holds the figures of run rel10's
  sign-off.

## Targets and results

Every figure comes from run rel10 (commit 9a1bdac, `make signoff` from a
clean checkout) unless the row says otherwise. Timing is at SS with OCV
and uncertainty unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 | rel10 bench | closed |
| Separation | 16/L = 8 cycles per sample | 8 | rel10 bench | closed |
| Gain step (requirement 6) | R within 11 cycles of the last partial sum | 10 cycles in all 768 steps of the workload, RTL and final netlist (`make gain-latency`) | rel10 | closed |
| Testbench | every run passes, under 40 s | 12 of 12 runs on the RTL, and on the synthesized and final netlists | rel10 | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | rel10 | closed, survivors in runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.72% and 99.0%, no exclusion | rel10 | closed |
| Placed setup slack | no worse than -44 ps | +13.9 ps | rel10 | closed |
| Routed setup slack | 0 or better at SS | +2.0 ps at SS (+104.8 ps at TT, +152.0 ps at FF); rel8 -11.4 ps before the ECO's skew moves | rel10 | closed |
| Hold slack | 0 or better at every corner | +2.1 ps at FF, +11.3 ps at TT, +21.3 ps at SS, both modes | rel10 | closed |
| Pipeline stages (requirement 10) | 60% to 100% of the period | all nine between 95.5% and 99.8% (lane operand) | rel10 | closed |
| Near-critical fan-out (requirement 11) | none over 16 sinks | none (1,393 registers under 50 ps, at most 14 sinks) | rel10 | closed |
| Clock slew | 60 ps at TT on every clock pin | 33.4 ps | rel10 | closed |
| Port skew | 44.4 ps at SS | 31.7 ps | rel10 | closed |
| Clock trees | spread 60 ps at SS, cfg_clk within 10 ps of clk | spread 111.9 ps (rel5: 86.3 ps); cfg_clk's tree 2.3 ps early, within its target | rel10 | spread **open**, cfg_clk closed |
| SRAM hold (DR-13) | lead 30 to 60 ps at FF, no hold buffers | six of eight within; mat_b0 65.8, mat_b1 69.2 ps; 251 hold buffers on the inputs of ref_b0_lo (87), ref_b1_lo (64), ref_b0_hi (17), fb_b0 (39) and fb_b1 (44) | rel10 | **open** |
| Slew and capacitance | Liberty's limits | met (rel8's 2 pins on one 5-pin net closed by its driver on SLVT) | rel10 | closed |
| Hold buffers | no target; reported | 5,088 (rel5 7,397), 1,581 of them on scan inputs | rel10 | reported |
| SLVT share | at most 32% of cells | 7.6% | rel10 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,960 synthesized, 84,435 in the final database | rel10 | over the estimate |
| Outline | 244.080 x 152.550 um | 244.080 x 152.550 um | rel10 | closed, frozen |
| Routing, LVS, parasitics | no overflow, no open, clean | 0 overflow, 0 router markers, LVS and extraction clean | rel10 | closed |
| DRC | nothing beyond a stock block | 0 | rel10 | closed |
| RTL comparison | every register proved | passes | rel10 | closed |
| IR drop | 3% per rail | 2.23% (VDD), 1.54% (VSS) | rel10 | closed |
| Power | workload at TT | 79.0 mW | rel10 | reported |
| Hand-off views | read back by their own checks | abstract, SS and FF models: pins, SS model against flat timing (largest difference +6.8 ps), pin order; each check catches its damaged copy | rel10 | closed |
| Views rebuilt | committed views equal a new build | 3 of 3 against the committed views (rel9b's, equal but for the Liberty comment naming the source digest); rel10's views are now committed | rel10 | closed |

### Requirements 6, 10 and 11

Requirement 6 (gain step within 11 cycles) and the schedule are measured
by `make gain-latency` during the bench's workload, requirement 10 by
the stage-paths script on the routed database with extracted parasitics
at SS, and requirement 11 by the fan-out script (run rel10).

| Figure | RTL | Final netlist |
|---|---|---|
| Gain step latency, worst of 768 steps | 10 cycles | 10 cycles |
| Update cycles | 304 | 304 |
| Separation cycles per sample | 8 | 8 |
| Each lane's accumulate closes in one cycle | | yes, 2 lanes (slack 25.2 ps in rel10) |

| Stage (requirement 10) | Worst path, % of the period | Slack (ps) |
|---|---|---|
| lane renormalize | 96.4 | 32.0 |
| lane operand | 99.8 | 2.0 |
| lane multiply | 99.2 | 7.1 |
| lane accumulate | 97.2 | 25.2 |
| lane scale | 98.5 | 13.4 |
| lane subtract | 97.9 | 19.0 |
| gain exponent | 96.8 | 28.0 |
| gain divisor | 96.4 | 32.0 |
| gain division (cycles 3 to 10) | 95.5 | 39.6 |

Requirement 11: 1,393 of 11,400 registers lie on a path with less than
50 ps of setup slack, and none of them drives more than 16 sinks (at most
14).

## Status

Closed: the sign-off command's verdict, SIGNOFF PASS on a whole `make
signoff` from a clean checkout (rel10); setup at every corner (rel9 and
rel10, +2.0 ps at SS) and requirement 10 in every stage; hold at every
corner in both modes (rel8 to rel10, with 5,088 hold buffers, down from
7,397 in rel5); slew and capacitance; cfg_clk's tree against clk's
(rel10, -2.3 ps); the specification, the interface document with the
south pin table and the register details the bench checks, and the
review table; the reference model; the RTL at full size with LANES = 2,
frozen at commit 083cbe9 except the synthesis naming change and the
combiner's register stage (commit f6cb7a3, from rel3's setup report);
the testbench; the constraints; the flow to GDS with the ECO stage;
routing, DRC, LVS and IR; clock slew and port skew; the project's own
scripts, each with its damaged inputs; the views, their read-back checks
and the rebuilt comparison.

Open, in `signoff/pending` (the design-figures row) and in
runs/closure.rst with the attempts made; each has been missed by three
or more different attempts, and the record gives the best figure and
what limits it:

- The clk tree spreads 111.9 ps at SS against 60 ps. The tree database
  of rel5 gave 86.3 ps; the gain unit's gated branches arrive about
  46 ps later on the routed clock wires of rel7 to rel10, for a cause
  not yet found.
- The matrix banks' SRAM taps lead by 65.8 and 69.2 ps at FF (window
  30 to 60 ps). Their taps hang off the top of the tree, and the
  routed clock wires move their input registers about 15 ps later than
  the estimate the taps are chosen on.
- 251 hold buffers sit on the inputs of five SRAMs. The registers that
  drive one SRAM's inputs spread up to 69 ps at FF (ref_b0_lo, on the
  tree's estimate), so a tap at their mean lead cannot meet the SRAM's
  50 ps hold time at the earliest of them without buffers. In trial10
  (runs/closure.rst), a route stage that chooses the taps again on the
  global route by each SRAM's lead and its inputs' hold slack, routed
  and run through the ECO, left 34 such buffers and put both matrix
  banks in the window, but the two low reference banks outside it (66.4
  and 67.0 ps) and the spread at 126.3 ps. The step is committed behind
  `ROUTE_SRAM_TAPS=1`, off by default; no whole run has used it.
- The setup margin is thin: the lane operand stage keeps 2.0 ps at SS
  behind a chain of about 20 gates; an RTL change there (the weight
  operand rounded before the select, or the index decoded a cycle
  earlier) stays the way to a wider one.

The ECO's delay cells stay off by default: in rel3 the incremental
detailed route after them stalled at 1,055 markers. Mutant 24 survives
and is not equivalent (runs/mutants.rst). The keep-P rule's weakness
after all-zero stretches stands as stated in the specification. The
engine's, scan and gate-level simulations use a model of the kit's clock
gate cell written from its Liberty function.

The sign-off command signs the block off (rel10); the specification's
clock-tree and SRAM-tap targets above are not met.

## Building and testing

Tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
as installed on the project's machines, and the machine's `signoff`
command, which is the project's sign-off and is needed for the tests.
Python 3 with pytest runs the reference model's tests. Times are those of
run rel10 at eight threads on this machine, and of the last CI run.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, in three parts side by side on their own cores (logs in build/ci): model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement at CI effort with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies | 10.5 minutes (CI at commit 9a1bdac); 8.0 minutes in a rehearsal of `.ci/run` from a clean clone of commit 5b6d1a8 with an empty HOME |
| `make synth`, `floorplan`, `pdn`, `scan` | synthesis, floorplan with the frozen outline and pins, power grid, scan flops | 1, under 1, 1 and under 1 minutes |
| `make place` | placement with setup repair | 8 minutes |
| `make stitch` | scan chains stitched on the placed database | under 1 minute |
| `make cts` | clock gates copied and placed, clock trees, SRAM taps, scan links reordered with both chain ends at the mean clock arrival, repair (hold on scan inputs with a margin of their own) | 16 minutes |
| `make route` | global route, repair on its parasitics (setup, useful skew on the launch side, slew, a split of slow high-fanout nets, hold in two passes), detailed route; with `ROUTE_SRAM_TAPS=1` also the SRAM taps chosen again on the global route (trial10, off by default), and with `ROUTE_GRT_ONLY=1` a stop after the global-route repair for trials | 55 minutes |
| `make eco` | extraction, the constraints read again on its parasitics, and threshold swaps alone: setup on the data paths, slew at the drivers, useful skew in the routed clock tree and setup time at the capturing flops (`skew_moves.rpt`), cfg_clk's delay chain and the SRAM taps (since 3a0dc24), then hold; with `ECO_DELAY_CELLS=1` also delay cells at the hold endpoints left, with incremental global and detailed routing | 20 minutes |
| `make final` | fillers, the final database, DEF, netlist and GDS | under 1 minute |
| `make signoff` | all of the above, then the sign-off command's extraction alone (5 minutes), the views with their read-back checks (8 minutes), `signoff run` with `--record` (33 minutes), and the own checks with their damaged inputs (stage paths, fan-out, design figures, four-state gate simulation, gain latency, scan shift; 24 minutes) | 2 hours 56 minutes (rel10) |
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
