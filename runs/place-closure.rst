Placed timing brought within the bound
=====================================

The first placements missed the trial netlist's bound (-44 ps, 5% of the
period) by 370 to 465 ps (runs/place-first.rst). Three kinds of change
closed it: two retimings in the engine, a synthesis that maps for speed and
keeps the per-lane register copies, and setup repair at placement.

Diagnosis
---------

Two things in place-l2b's report were not logic depth. The worst path
started at a lane's ``entry_half`` register, which synthesis had merged
with the other lane's copy, and spent 240 ps in four buffers before any
logic. The normalizer queue's worst path started at the lane's
``forget_i`` copy, merged in the same way with the normalizer's own copy
of m. Flattening merges equal registers, and the ``keep`` attribute on the
copies' wires does not stop it. The mapping was the other: the logic was
73% RVT, and ABC, given the whole period as its delay target, mapped the
41-bit and 36-bit adders of the separation sum and the write-back path as
ripple chains of OA211 cells.

Two stages were too long by design. The lanes' operand stage took the
matrix word from the read data register, selected a half at two lanes,
renormalized by s, rounded to 20 bits and chose among the operand sources,
1,362 ps at placement. The write-back stage ended in the saturation adder,
whose result went straight to the matrix write data, K, the weights and the
saturation flags (four failing groups at -230 to -300 ps).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - Half select and renormalizing shift moved into the cycle in which
       the read data leave the macro, registered in each lane; the read data
       register in the matrix wrapper removed, so the schedule is unchanged
     - rtl/dpd_lane.sv, dpd_ram_matrix.sv, dpd_sequencer.sv
     - operand stage is the rounding and the source select only
   * - Write-back result registered in each lane before it reaches its
       users; matrix writes, K and weights one cycle later, pass B one cycle
       later at L = 4 only
     - rtl/dpd_lane.sv, dpd_sequencer.sv
     - takes the saturation adder off four groups of paths
   * - Registers that drive a ``keep`` wire get the keep attribute before
       flattening
     - flow/synth.tcl
     - the per-lane and per-part copies survive (72,730 cells against
       70,875)
   * - Logic mapped on LVT and SLVT, with ABC's delay target at the
       period less 340 ps (clock-to-output, setup, uncertainty, derate and a
       wire allowance)
     - flow/synth.tcl, flow/setup.tcl
     - synthesized netlist at zero wire load from -161.6 ps to +70.2 ps
   * - Setup repair (repair_timing) between global and detailed
       placement, with the test enables at their functional values
     - flow/place.tcl
     - see below

Figures
-------

Netlist timing at SS with zero wire load (OpenSTA on the synthesized
netlist, functional constraints) for the step in synthesis:

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ps)
   * - RTL of 3946e02, old mapping (73% RVT)
     - -161.6
     - -236,533
   * - same RTL, LVT and SLVT, copies kept
     - -78.6
     - -69,065
   * - RTL of 6f887c1, same mapping
     - -77.9
     - -7,792
   * - RTL of 6f887c1 without the damage note, ABC target 549 ps
     - +80.3
     - 0
   * - RTL of 6f887c1, ABC target 549 ps (run synth-l2c)
     - +70.2
     - 0

Placement on the last of these (run place-l2c, RTL of 6f887c1 with the flow
of f333873). repair_timing's own lines:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin | WNS      | EnTNS    | Viol
      0 |       0 |       0 |        0 |      0 |   0 | -242.493 | -22346.2 |  691
  final |      18 |     725 |       47 |      6 |  81 |  -64.029 |   -692.5 |   21

The repair stopped at -64 ps on the lanes' operand registers. The worst path
started at the sequencer's per-lane kind copy, which chose between the
matrix entry and the weight as the input of the rounding adder, and so sat
in front of the adder with about 200 ps of decode and buffers. Commit
083cbe9 gives each source its own rounding and lets the kind drive only the
last select. Run place-l2d is commit f333873 (that RTL and flow) from a
clean build:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin | WNS      | EnTNS    | Viol
      0 |       0 |       0 |        0 |      0 |   0 | -148.376 | -50399.4 | 1445
  final |       9 |     585 |       32 |      7 |  85 |   -0.521 |     -1.3 |    4
   [INFO RSZ-0051] Resized 585 instances: 173 up, 0 up match, 0 down, 412 VT

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - place-l2b (before)
     - -508.8
     - -496,829
     - 85,545
     - 11,453.3
     - 4.2%
   * - place-l2c
     - -62.0
     - -692.5
     - 77,746
     - 10,766.3
     - 6.4%
   * - place-l2d
     - -1.8
     - -1.8
     - 78,068
     - 10,759.3
     - 5.7%

place-l2d's remaining misses, from failing_registers.rpt, are single bits of
the normalizer queues (-1.2 ps), the write-back base and the separation
word. Global routing at placement finds no overflow (16.1% of the M2 to M7
resource used). The core utilization of the placed cells and macros is
56.8%, and hold before any hold repair is -47.5 ps on ideal clocks.

The first attempt at this run, with setup repair and the scan enable left
free, began at -235 ps and spent its effort on the scan enable's fan-out to
every flop, which has no setup requirement at the functional clock. The
enables are now held at 0 for the repair.

Left open
---------

The sequencer's per-lane index and kind copies still select among each
lane's own vector elements and drive about 80 loads each through buffers.
They meet timing at placement after repair; the routed run decides whether
they need more copies. Nothing here was run beyond placement: no clock tree,
routing or sign-off timing.
