Lane count from the first synthesis
===================================

The first synthesis of the whole RTL was run at both legal lane counts to
choose LANES, with the flow's own synthesis script (Yosys with read_slang,
ASAP7 SS Liberty, LVT first with RVT and SLVT allowed, flops on DFFHQN).
The counts leave out the eight SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cell area (um2)
     - LVT / RVT / SLVT
     - Update length (cycles)
   * - 4
     - 100,824
     - 12,533.5
     - 12.6 / 73.4 / 14.0 %
     - 176
   * - 2
     - 70,875
     - 9,135.9
     - 15.8 / 70.6 / 13.6 %
     - 304

The specification's estimate is about 50,000 cells. LANES = 2 lies nearest
to it, so the block is built with LANES = 2 (the top's default and the
flow's setting). Neither count lies near the estimate: even at two lanes the
block is 42% larger. Nothing was padded or cut to move the count. Most of
the cells are in the lanes' multipliers and write-back paths, the weight
registers and their update, the 1,024 output-buffer flops and the 512 x(-1)
flops; the run table gives the later counts.

The LANES = 4 count comes from the flow's synthesis stage at 21:16 and the
LANES = 2 count from the same script at 22:05, both on 2026-12-22, on the
working tree of that evening before the engine's unfit-matrix note was
added; the run table's later rows give counts of committed trees.

Both lane counts pass the engine's unit test against the reference model
(tests/engine, two to five blocks per case), and the top-level testbench
reads the lane count from INFO and checks the update length as
512/L + 48.
