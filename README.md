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
The last round mended three faults: every port and STATUS field of a
domain now shows its reset value from the first cycle of the reset, a
matrix grown to twice delta is no longer kept across blocks (the
specification, Keeping P), and shift mode times `scan_en` from its port
against its budget, with its hold repaired.

The block is **not signed off** on the mended RTL. Run rel11 laid it
out again from a clean checkout of commit 5bc507b (`make signoff
THREADS=12`, build/ linked to an empty cache folder, empty HOME; stopped
after the final stage, then the sign-off command run alone on its final
database, runs/closure.rst, Run rel11). The sign-off command gave
**SIGNOFF FAIL**, 25 checks passed, failed: slack (setup -49.4 ps at SS
on the `ref_valid` input paths into the capture unit, and hold -4.1 ps at
FF on one scan input, `u_combiner.y[0]/SI`), crossings (the resets'
test-mode bypass in shift mode, which shift mode now searches), rebuilt
(no views built) and record (rel10's figures). The ECO's skew rounds had
taken setup to +0.7 ps, but its undo step gave back 54 of their 58
moves for one scan input's hold. The ECO's undo step, the delay cells on
scan inputs and a crossing entry for shift mode are committed since
(commits e8db741, fb39945, f67a4b3 and 476e33f); crossings passes with the entry on rel11's
netlist. Run rel11c, the ECO and final stages again on rel11's route,
had not finished when this state landed. rel10 (commit 9a1bdac, SIGNOFF
PASS) signed off the RTL before these mends.

The figures below come from rel11's sign-off run and its design-figures
script (run by hand on its final database with the script of commit
476e33f) unless the row says otherwise.

![routed layout](runs/route_layout.png)

The routed block of run rel10 (the same picture as rel9's; rel11's is
not drawn yet): the eight SRAMs with their pin faces and the signal
wiring density over the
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
  sign-off (rel11's sign-off run was not recorded).

## Targets and results

Every figure comes from run rel11 (commit 5bc507b, rel11's sign-off run
and design figures) unless the row says otherwise. Timing is at SS with
OCV and uncertainty unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lanes | 2 to 4, nearest to 50,000 cells | 2 | lanes.rst | closed |
| Update length | 512/L + 48 = 304 cycles | 304 | rel11 bench | closed |
| Separation | 16/L = 8 cycles per sample | 8 | rel11 bench | closed |
| Gain step (requirement 6) | R within 11 cycles of the last partial sum | 10 cycles in all 768 steps of the workload, RTL and final netlist; not run on rel11 | rel10 | closed on rel10 |
| Testbench | every run passes, under 40 s | 12 of 12 runs on the RTL, and on the synthesized and final netlists (gatesim 24 of 24) | rel11 | closed |
| Reset entry | every port and STATUS field at its reset value from the first reset cycle | bench runs core_reset and cfg_reset, and the module tests, fail on the RTL before the mend and pass after it | rel11 bench | closed |
| Keep-P after all-zero stretches | Accuracy limits in every block outside the stretch | model: every block after stretches of 1 to 200 blocks at m = 6 to 12 at -102 dB or lower, no flag (before the mend up to +31 dB); bench run zero_stretch | model, rel11 bench | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | rel11 | closed, survivors in runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.45% and 98.52%, no exclusion | rel11 | closed |
| Routed setup slack | 0 or better at SS | **-49.4 ps** at SS on 4 endpoints (ref_valid into the capture unit), +72.0 ps at TT, +135.8 ps at FF; shift mode +140.4 ps | rel11 | **open** (rel10: +2.0 ps) |
| Hold slack | 0 or better at every corner | **-4.1 ps** at FF on one scan input in both modes; +6.6 ps at TT, +15.8 ps at SS | rel11 | **open** (rel10: +2.1 ps) |
| scan_en in shift (integration notes) | 2,000 ps budget, min 0 | setup +2,187.8 ps at SS, hold +17.1 ps at FF and +93.9 ps at SS | rel11 design figures | closed |
| scan_en and test_mode in func (integration notes) | 444.444 ps budget, min 0 | held at 0 by both modes' constraints; freed, they miss setup by 459.2 ps (scan_en) and 797.1 ps (test_mode) at the clock gates' test enables and s_axi_wready, and test_mode misses hold by 14.1 ps at FF | rel11 design figures | **missed**, replaced by a static requirement in the integration notes |
| Pipeline stages (requirement 10) | 60% to 100% of the period | not run on rel11; rel10: all nine between 95.5% and 99.8% | rel10 | closed on rel10 |
| Near-critical fan-out (requirement 11) | none over 16 sinks | not run on rel11; rel10: none | rel10 | closed on rel10 |
| Clock slew | 60 ps at TT on every clock pin | 34.2 ps | rel11 | closed |
| Port skew | 44.4 ps at SS in func (5% of the period; 250 ps in shift) | 53.1 ps, in shift mode, where scan_en now reaches every register; the clocks check passed in both modes | rel11 | closed |
| Clock trees | spread 60 ps at SS, cfg_clk within 10 ps of clk | spread 85.0 ps (rel10 111.9 ps); cfg_clk's tree 5.4 ps late, within its target | rel11 | spread **open**, cfg_clk closed |
| SRAM hold (DR-13) | lead 30 to 60 ps at FF, no hold buffers | five of eight within; ref_b0_lo 61.1, ref_b1_lo 61.5, mat_b1 82.7 ps; 8 hold buffers on SRAM inputs (rel10 251) | rel11 | **open** |
| Slew and capacitance | Liberty's limits | met | rel11 | closed |
| SLVT share | at most 32% of cells | 7.6% | rel11 | closed |
| Cells | about 50,000 (planned size, ceiling 100,000) | 72,737 synthesized, 83,999 in the final database | rel11 | over the estimate |
| Outline | 244.080 x 152.550 um | 244.080 x 152.550 um | rel11 | closed, frozen |
| Routing, LVS, parasitics | no overflow, no open, clean | 0 overflow, 0 router markers, LVS and extraction clean | rel11 | closed |
| DRC | nothing beyond a stock block | 0 | rel11 | closed |
| RTL comparison | every register proved | passes | rel11 | closed |
| IR drop | 3% per rail | 1.83% | rel11 | closed |
| Power | workload at TT | 78.7 mW | rel11 | reported |
| Hand-off views | read back by their own checks | not built for rel11; rel10's views stay committed and describe the RTL before the mends | rel10 | **open** |

### Requirements 6, 10 and 11

Requirement 6 (gain step within 11 cycles) and the schedule are measured
by `make gain-latency` during the bench's workload, requirement 10 by
the stage-paths script on the routed database with extracted parasitics
at SS, and requirement 11 by the fan-out script (run rel10, on the RTL
before this round's mends; these scripts were not run on rel11).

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

Closed: the three faults of the last round at their causes, each with
tests that fail before the mend and pass after it (reset entry: bench
runs core_reset and cfg_reset and three module tests; keep-P: the
model's stretch cases, two rule tests, the engine cases stretch, grown
and border, and the bench run zero_stretch; scan_en: shift mode times it
from its port, the repair steps no longer cut its hold, and rel11 meets
its shift budget with +17.1 ps of hold at FF). The specification, the
interface document and the integration notes state the result. The
bench, coverage, mutants, gate simulation, equivalence, crossings (with
the shift-mode entry, on rel11's netlist), clocks, electrical,
constraints, routing, DRC, LVS and IR pass on rel11. rel10 remains the
signed-off layout of the RTL before the mends (SIGNOFF PASS, commit
9a1bdac), with its views committed.

Open:

- Sign-off of the mended RTL. rel11 misses setup by 49.4 ps at SS on
  four `ref_valid` input paths (its ECO's undo step gave back the skew
  moves that had met it) and hold by 4.1 ps at FF on one scan input. The
  ECO's undo step now looks for the move behind a scan input's hold miss
  on that input's clock paths, and scan inputs left below the hold
  target get delay cells; neither has run to the end on rel11's route
  yet (rel11c did not finish before this state landed). The views, the
  rebuilt comparison, the own checks other than design figures, and a
  whole `make signoff` from a clean checkout of the mended RTL with its
  views committed are still to come.
- scan_en's and test_mode's functional budget (444.444 ps) cannot be
  met: freed in func, both miss setup at the clock gates' test enables,
  which sit near the tree roots (-459.2 and -797.1 ps), and test_mode
  misses hold at FF (-14.1 ps). Both modes hold them, so the integration
  notes now ask the top to hold both at 0 in func and to change
  test_mode only with the clocks stopped; the design-figures check lists
  the miss. test_mode is timed in neither mode.
- The clk tree spreads 85.0 ps at SS against 60 ps (rel11; rel10 111.9
  ps), and three SRAM taps lie outside 30 to 60 ps at FF (ref_b0_lo
  61.1, ref_b1_lo 61.5, mat_b1 82.7 ps) with 8 hold buffers on SRAM
  inputs (rel10: 251). runs/closure.rst gives the attempts and what
  limits each.
- The keep-P rule, judged at a block's end, does not cover a silence that
  ends part way into a block: a block whose first 130 to 210 samples are
  zero at m = 6 clamps the denominator and saturates, with KEEP_P set or
  clear (the specification, Accuracy). At m = 6 a signal weaker than
  about 2^-15 of full-scale power keeps every matrix grown, so every
  block restarts as with KEEP_P clear. The exponent clamp and a restart
  on saturation alone are no longer reached by any bench run.
- The setup margin of the lane operand stage stays thin (2.0 ps in
  rel10); an RTL change there stays the way to a wider one.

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
placement 20 minutes, tree 25, route 42, ECO 44), and of the last CI run.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command, in three parts side by side on their own cores (logs in build/ci): model tests, unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement at CI effort with its checks, `signoff run --early` on the placed database, and the floorplan check with its damaged copies | 8.8 minutes (CI at commit f1440cd); 14.3 minutes in a rehearsal of `.ci/run` from a clean clone of commit 8f47d1d with an empty HOME, beside a layout run on the same machine |
| `make synth`, `floorplan`, `pdn`, `scan` | synthesis, floorplan with the frozen outline and pins, power grid, scan flops | 1, under 1, 1 and under 1 minutes |
| `make place` | placement with setup repair | 8 minutes |
| `make stitch` | scan chains stitched on the placed database | under 1 minute |
| `make cts` | clock gates copied and placed, clock trees, SRAM taps, scan links reordered with both chain ends at the mean clock arrival, repair (hold on scan inputs with a margin of their own) | 16 minutes |
| `make route` | global route, repair on its parasitics (setup, useful skew on the launch side, slew, a split of slow high-fanout nets, hold in two passes), detailed route; with `ROUTE_SRAM_TAPS=1` also the SRAM taps chosen again on the global route (trial10, off by default), and with `ROUTE_GRT_ONLY=1` a stop after the global-route repair for trials | 55 minutes |
| `make eco` | extraction, the constraints read again on its parasitics, and threshold swaps alone: setup on the data paths, slew at the drivers, useful skew in the routed clock tree and setup time at the capturing flops (`skew_moves.rpt`), cfg_clk's delay chain and the SRAM taps (since 3a0dc24), the moves undone that cost a scan input its hold (first those on its clock paths), then hold; delay cells on the scan inputs left below the hold target, and with `ECO_DELAY_CELLS=1` on every hold endpoint left, with incremental global and detailed routing | 20 minutes |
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
