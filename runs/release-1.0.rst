Release 1.0: run rel3
=====================

Release 1.0 hands the routed block to the chip team with its views. It is
not signed off. This record gives the run behind it, the sign-off verdict,
the figures, the views with their checksums and what was not run.

The run
-------

``make signoff THREADS=12 CPUS=0-11`` in a clean clone of commit 9d7caaf,
with build/ linked to an empty cache folder, started at 22:29 UTC.
Synthesis to routing ran at that commit. The ECO stage failed twice (a
pin without access point, then 1,055 router markers after the delay
cells, runs/closure.rst, Run rel3), and ``make signoff`` was started again
in the same clone at commit dbc0844, which turns the delay cells off. The
content stamps kept synthesis to routing, and the ECO, final and sign-off
stages ran at dbc0844. Every stage ran the committed script of its
commit; none ran from a copy. The own checks and the views ran beside and
after the sign-off run from the same clone, with the same make targets
that ``make signoff`` calls (own-checks, own-checks-fault,
gain-latency-fault, views, check-views, check-views-fault); the scan
shift and its damaged input ran as tests/scan/run.sh, the command that
check-scan and check-scan-fault run, and the routed picture as the
command of ``make route-picture``. The views used a build folder of
their own that links to rel3's final database and sign-off SPEF.

Stage times at twelve threads: synthesis 1 minute, floorplan, grid and
scan flops 2, placement 23, stitching 1, tree 23, route 40, ECO 5 (the
run that went through), final 2, sign-off 20, own checks about 15, views
about 15.

Against run rel2 the release commit carries three fixes, each from a
report of rel2 (runs/closure.rst, Run rel2): the scan chains' ends on the
registers nearest the mean clock arrival, slew repair 15% under the limit
in the route stage, and delay cells at the hold endpoints that the ECO's
threshold swaps leave. The views come from this run's database, the last
and best routed database of the project, which is not signed off.

Verdict
-------

::

   SIGNOFF FAIL dpd_separator (not signed off): 24 passed; failed:
   electrical, rebuilt; open: slack, clocks; not applicable: lock, frozen,
   antenna, levels, faults, record

electrical failed only on its pending row, from rel1, since no pin is
over a limit in this run; the row is removed. rebuilt could not run,
because the views are built after the sign-off run
(``there is no file build/views/dpd_separator.lef``). With the views of
this run built and copied into views/, ``signoff run --only rebuilt``
passed 3 of 3, with the pending file then holding no rebuilt row; the row
now states the flow's order. Slack and clocks are open on their pending
rows, which this run's figures replace. lock is not applicable because the
clone has no limits folder beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel3
     - Target
   * - setup slack at SS, func
     - -50.1 ps on 105 of 23,154 endpoints (-2.00 ns in all), the separated word
     - 0
   * - hold slack at FF, TT, SS
     - -2.4 ps (2 scan inputs), +7.6 ps, +15.5 ps
     - 0
   * - clock slew at TT
     - 91.3 ps on 16 of 10,966 pins
     - 60 ps
   * - port skew at SS, TT, FF (clk)
     - 37.9, 28.7, 24.3 ps
     - 44.4 ps
   * - data slew and capacitance
     - none over; worst 0.304 ns at SS
     - Liberty's limit
   * - clk spread at SS, cfg_clk offset (own figures script)
     - 123.0 ps, -17.3 ps
     - 60 ps, 10 ps
   * - SRAM leads at FF, hold buffers on SRAM inputs
     - 35.6 to 50.7 ps on six; fb_b1 11.1 ps, mat_b1 84.6 ps; 103
     - 30 to 60 ps, none
   * - IR drop, VDD and VSS
     - 1.79% (12.6 mV), 1.13% (7.9 mV)
     - 3%
   * - DRC markers beyond a stock block, router markers, LVS opens and shorts
     - 0, 0, 0
     - 0
   * - cells placed, cell area, utilization
     - 85,600, 11,583.0 um2, 59.5%
     -
   * - power (workload, TT)
     - 79.2 mW
     -
   * - bench, gate-level runs, coverage, mutants
     - 11 of 11; all on both netlists; 99.72% and 99.0%; 28 of 30 and 17 of 20
     - as in the specification
   * - gain step latency (own script), RTL and netlist
     - 10 and 10 cycles in 768 steps
     - 11
   * - requirement 10 (own script)
     - lane operand 101.1%, lane scale 100.1%, the rest 95.7 to 99.3%
     - 60 to 100%
   * - requirement 11 (own script)
     - none of 1,452 near-critical registers over 16 sinks
     - 16

runs/signoff.csv holds the sign-off figures of this run (``--record``).

Own checks
----------

Passed: the four-state gate simulation (877 checks of control outputs, 0
unknown), fan-out and slack, gain latency, the scan shift through all 8
chains, and every damaged input of these checks, each caught with the
damage named (for example ``gain_latency with PROBE_DELAY=2: caught
(FAIL rtl: gain step 1 takes 12 cycles ... above 11)`` and the scan
shift's tied scan input on chain 3). Failed: stage paths (two stages over
the period) and design figures (clk spread, cfg_clk offset, two SRAM
leads, hold buffers on SRAM inputs), each in signoff/pending. The design
figures script's damaged run with a spread limit of 1 ps read the spread
as 121.7 ps, against 123.0 ps in its own run on the same database; the
two runs extract separately, and the 1.3 ps between them was not traced.

Views
-----

Built from rel3's final database and the sign-off run's SPEF with
``make views``, one OpenROAD session a corner, and read back by ``make
check-views``: the abstract and both models in an empty die passed, the
SS model against flat timing passed on 658 ports (inputs -2.7 to +6.3 ps,
outputs +1.3 to +4.7 ps, tolerance 10 ps), and the south pin order
equals the interface document (548 pins on M5). ``make
check-views-fault`` caught its three damaged copies (clk on M6, 60 ps
more setup on ref_valid, ref_data[3] and [4] swapped). The FF model is
not compared with flat timing by any check. The LEF and both models are
committed in views/:

::

   f21e0f7e44152000a2fc780b10ad5b9c8e643a26764f6b781965022eecca19af  views/dpd_separator.lef
   b3a455d7d4d48d3d058756b8a1884204f6c47d530f92d3f662ce75f922484d6b  views/dpd_separator_FF.lib
   43736948def9b9a36dd11518edef15c0407f146d7ac2cf3c9bcf470667ea416c  views/dpd_separator_SS.lib

The GDS, netlists and SPEF of the views are not committed; ``make views``
rebuilds them from the final database.

Not run
-------

``signoff run --release`` was not run: the block is not signed off and
its open checks would fail it. No full ``make signoff`` has run at the
release commit itself; its stage scripts equal those of commit dbc0844.
The ECO's delay cells are committed but off, and no run has signed off a
database with them. The combiner register stage that the setup misses
call for is prepared outside the release and not run through the flow.
Hold of the FF model was not compared with flat timing. IR drop is
static, with ideal supplies at the block's M9 pins.
