First full pass to GDS
======================

Run full-1 took place-l2d's database (commit f333873, run table) through
scan stitching, clock trees, routing and the final views, and then through
the whole sign-off run in both modes and the project's own checks. The
stages ran with the scripts of commit cd38d00; the tree and routing stages
ran from copies of those scripts, taken before they were committed, whose
only differences are in reports (the routing stage's wire-length report
failed after its database was written, and was replaced by the sign-off's
figure).

``make signoff`` was not run end to end from a clean checkout: its parts
ran one by one on this build (the stages, ``signoff run --record``, the own
checks and their damaged inputs). The placement stage's stamp was carried
over two edits that cannot change an ideal-clock placement (the reset
bounds' clock latency, and the outline written as the constants it already
had), so the stages were not rerun for them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - stitch
     - 4
     - 1 min
     - eight chains, 1,545 to 1,546 flops on clk, 148 on cfg_clk
   * - cts
     - 4
     - 27 min
     - trees, SRAM taps, cfg_clk balance, setup and hold repair
   * - route
     - 10
     - 39 min
     - no global-route overflow (25.4% of M2 to M7 used), 0 markers after
       the fourth detailed-routing iteration
   * - final
     - 4
     - 2 min
     - fillers, database, DEF, netlist, GDS (142 MB)

Clock trees
-----------

From the tree stage's clock_trees.rpt and sram_taps.rpt (arrivals at the
registers in ps, tree only):

::

   clock    corner  flops     mean    least greatest   spread
   clk      SS      10821    423.6    382.8    464.0     81.2
   clk      FF      10821    261.0    237.6    283.9     46.3
   cfg_clk  SS        148    425.7    423.0    428.4      5.3
   cfg_clk  FF        148    247.9    245.6    250.1      4.5
   cfg_clk delay stages at its root: 14 (BUFx4_ASAP7_75t_L)

cfg_clk is balanced to clk's mean insertion delay within 2 ps at SS. The
SRAM clock pins lead the flops that drive their inputs by 59 to 89 ps at SS
and 44 to 54 ps at FF, except the second matrix bank (mat_b1), which the
tap search hung on a net only 1.6 ps (SS) and 4.4 ps (FF) ahead. No hold
buffer was needed on any SRAM input.

Timing after the tree
---------------------

::

   before repair: worst setup slack -125.8 ps, total -53,429 ps (1,370 endpoints)
   after repair:  worst setup slack  -75.6 ps, total -27,340 ps (SS)
                  worst hold slack   -12.6 ps (FF), 7,394 hold buffers
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path before repair is the multiplier's first stage, from
``op_u_i`` to ``mul_q_carry``, whose capture clock arrives 55 ps before its
launch clock. Placement had met it with ideal clocks. The clk tree's spread
of 81 ps at SS is most of what the tree cost: the tree builder balances the
gated branches (weights, K, PI, the normalizer queue and the separation
registers behind their ICGs) against the free ones only coarsely. Hold
repair added 7,394 buffers, most of them on scan paths from one flop's
output to the next flop's scan input, which have no logic between them.

Sign-off
--------

``signoff run signoff/dpd_separator.toml -j 11 --record`` on the final views
of run full-1 (about 28 minutes), both modes at every corner, figures in
runs/signoff.csv:

::

   SIGNOFF FAIL dpd_separator (not signed off): 21 passed; failed: rtl, structure,
     crossings, drc, slack, clocks, electrical; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv,
       placement, macros, grid, routing, corners, parasitics, lvs, power,
       ir, sdc, constrained, exceptions, goals
     - pass
     - 0 router markers, 678,684 um of signal wire, 78.9 mW on the
       workload, IR drop 1.67% against 3%
   * - structure
     - fail, then pass
     - s_axi_bresp[0] and s_axi_rresp[0] are constant and the two low AXI
       address bits are unread, both by the interface document; listed
       under [[allow]] with their reasons, after which
       ``--only structure,crossings`` passed
   * - crossings
     - fail, then pass
     - the clk and cfg_clk paths were unlisted crossings; the two clocks
       keep a fixed phase (cfg_clk is clk divided by two), now stated as
       related clocks. The reset entry for shift mode matched nothing,
       because shift mode is not searched, and was dropped
   * - slack
     - fail
     - setup -183.7 ps at SS (1,393 endpoints, -46.75 ns), hold -94.2 ps
       at SS and -83.2 ps at FF on scan inputs of registers behind clock
       gates; the extracted clk tree spreads 190 ps at SS
   * - clocks
     - fail
     - clock slew 199.7 ps at TT (limit 60) on 203 clock pins behind the
       clock gates
   * - electrical
     - fail
     - data slew up to 0.639 ns (limit 0.32) on 643 pins; no design repair
       ran after the hold buffers and routing
   * - drc
     - fail
     - 14 markers of M6.W.2 near x = 69.8 um, in the grid's via stacks over
       the reference SRAMs
   * - rtl
     - fail
     - 328 registers of the normalizer's queue differ from the RTL and 164
       have no partner by name; equiv and gatesim pass on the same netlist.
       Synthesis names the queue (eight groups of two lanes of 41-bit words)
       as two rows of 328 bits, queue_i[0] and queue_i[1], so the pairing by
       name is the first suspect; the check's own naming was not examined

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on full-1
   * - scan shift through every chain of the final netlist
     - pass, 8 chains; its damaged copy (one scan input tied low) fails
       chain 3 as it should
   * - four-state reset simulation (Icarus)
     - pass, 877 checks of control outputs, none unknown
   * - requirement 10, stage by stage
     - fail: lane stages 101.3% to 120.7% of the period, gain exponent
       99.4%, gain divisor 103.2%, gain division 98.3%; the accumulate
       feedback misses by 21.3 ps
   * - requirement 11, sinks of near-critical registers
     - pass, none over 16
   * - SLVT share, utilization, trees, SRAM hold buffers
     - pass: SLVT 6.3%, utilization 59.3%, clk 438.5 ps mean insertion at
       SS with 190.4 ps between least and greatest, cfg_clk 417.3 ps with
       5.4 ps; 132 hold buffers on SRAM inputs, 118 of them on the second
       matrix bank, whose clock tap led by only 1.6 ps

Each own check was also run on its bad input (a 50% stage ceiling, a
fan-out limit of 1, a damaged netlist) and failed as it should.

The block has no hierarchy: it is one flat netlist, so there is no flat
timing across partitions to run.


What follows
------------

The clk tree's skew is the first thing to cut: the tree builder builds each
of the 36 gated nets on its own and balances them against the free branches
only coarsely, so either a tree with the gated branches balanced by hand or
useful skew on the multiplier and separation stages. The second matrix
bank's clock tap buffer is placed at the pin face in the matrix channel,
which has no rows, and legalization moves it away; it needs a start on the
nearest legal row or a second tap pass after legalization. The clk root
also got an SLVT buffer from repair_clock_nets. A repair of slew and
capacitance is needed after the hold buffers and again on the routed
database, as an ECO stage, and the hold buffers on scan paths want a chain
order with longer links or a delay cell at each scan input. The M6 width
markers point at the grid's via stacks.
