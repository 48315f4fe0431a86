Mutant survivors after the closure bench
========================================

Run full-1 left six mutants alive: 6, 24 and 28 of the draw over all
modules, and 95, 104 and 109 of the control draw. This record says what the
testbench now does about each of them, and why four of them can never be
caught. The RTL is the frozen one (083cbe9); only the bench and the
interface document changed.

What changed in the bench
-------------------------

The interface document now states when STATUS changes, counted in ``clk``
edges from port events (section When STATUS changes). Every STATUS read is
kept with the edge whose state it shows, one edge after its address
handshake, and is judged against those edges once the run is over. The
runs ``workload`` and ``registers`` read STATUS back to back across a
capture's end and across a block's last word, with ``sep_ready`` high, and
fail if no read lands on both sides of the edge.

A new run, ``saturation``, keeps P through 27 all-zero blocks at m = 6. The
exponent reaches the top of its range in update 5 of the last of them and
the entries saturate in 206 of its updates, while the matrix stays even, so the
next block restarts on the damage note alone (spread 0, damaged 1) and the
block after it keeps P again::

   block 26: m 6 D 1 keep 1 restart 0 (spread 0, damaged 0), ... updates with exponent 251 denominator 0 matrix 206 weight 0 saturated
   block 27: m 6 D 1 keep 1 restart 1 (spread 0, damaged 1), ...
   block 28: m 6 D 1 keep 1 restart 0 (spread 0, damaged 0), ...

On a damaged copy of the RTL (CONTROL reading bit 8, the holding register
emptied by the core reset, WEIGHTS_STABLE low in reset, CAPTURE_BUSY one
cycle late) ``registers`` and ``core_reset`` failed on the first three.
``workload`` passed on the fourth: back-to-back reads come about six
cycles apart and a read shows only every second ``clk`` cycle, so an edge
one cycle off is seen only when a read happens to land on it.

Scores
------

``signoff run signoff/dpd_separator.toml --only mutants -j 3`` with the
default draw:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - full-1, bench of 559c5bb
     - 27 of 30
     - 17 of 20
     - 6, 24, 28; 95, 104, 109
   * - bench of 4fc8485
     - 28 of 30
     - 17 of 20
     - 24, 28; 95, 104, 109
   * - m0, the same bench on the two-stage combiner (27f671b)
     - 27 of 30
     - 17 of 20
     - 24, 28, 30; 95, 104, 109
   * - m1, with the run ``overflow``
     - 28 of 30
     - 17 of 20
     - 24, 28; 95, 104, 109
   * - bench of 12554ac (reset entry and keep-P tests, ``zero_stretch``
       in place of ``saturation``), on the mended RTL
     - 28 of 30
     - 17 of 20
     - 24, 29; 96, 104, 109

Mutant 6 makes ENGINE_BUSY fall eight cycles early and is caught by
``workload``::

   ERROR at clk cycle 240112: STATUS at edge 240032: ENGINE_BUSY low before block 2's last word first shown at 240034

Mutant 30 and the run ``overflow``
----------------------------------

Mutant 30 (rtl/dpd_lane.sv:146, lane 1, Q part) holds bit 22 of the
overflow test of the pass B product shifted left by t at 0. It was caught
by ``extremes`` by chance, and survived run m0 once the combiner
registered the separated word in two stages. The samples of that run's
third block come from a stream that advances every cycle, so the block
changed with the DUT's timing.

The run ``overflow`` now drives the mutant's case on purpose. One all-zero
block at m = 6 grows delta I evenly by 52.9 times, and the next block keeps
that matrix and meets it at full scale. About twenty updates in, the
rounding of pi and the gain has left the matrix indefinite. Most
denominators are then clamped (Ed = 0), so t = E' - 6 + 2 sp, and as
entries saturate the shift is -1 and E' rises by one an update. The bench
plans the block on a copy of its reference before the block starts. From
the first clamp on it halves candidate samples, which lowers sp, until
t = 12 and the Q part of a term G 2^t in lane 1's rows (odd rows at L = 2) lies
in [2^34, 2^35) in magnitude. Such a term needs one bit more than the 35
that the write-back path keeps, and bit 22 is the only bit of G above bit
21 that differs from its sign. The mutant therefore misses the overflow and
wraps the term to the opposite sign, which moves the new entry away from
the limit that the RTL writes. Samples, gains and candidates come from a
random stream of their own and the feedback has no noise, so no stimulus
depends on when the DUT takes a start or answers a read.

The run fails with a ``stimulus:`` error if its reference meets the
condition in fewer than two updates, if the block did not keep P, or if the
block's final matrix differs from the plan. With seed 12 it prints::

   block 1: pass B at t = 12 with a lane 1 Q term in [2^34, 2^35) in 2 updates (5 terms), planned in updates 21 93

On the mutant the first word of that block already differs
(mutants/runs/30.log.cmd in the folder of run m1 repeats it)::

   ERROR at clk cycle 158129: block 1 word 0: chain 0 I -32768 Q 32767 (expected 32767 32767) chain 1 I -32768 Q 32767 (expected 32767 -32768) ...

Seeds 1 to 24 of the run all planned two updates, passed on the RTL and
failed on the mutant. The run simulates 162,000 ``clk`` cycles. In run b1
(``--only design,bench``) it took 1.7 s of CPU, and all twelve runs
together 23.2 s at a machine load near 4.5. Run m1 is ``signoff run
signoff/dpd_separator.toml --only mutants -j 3`` with its own output
folder. The run ``overflow`` does not catch mutant 24, which sits in lane
0's I part and needs a term between 2^32 and H + 2^31 instead. The new run
was not simulated at gate level (gatesim was not run).

Mutant 24, a survivor that is not equivalent
--------------------------------------------

rtl/dpd_lane.sv:146, lane 0, I part: the overflow test of the pass B
product shifted left by t (``high[b] = b >= 34 - amount``) reads
``32 - amount``, so the product is clamped to 2^34 - 1 from 2^32 on
instead of 2^34. The result is sat32(H - G 2^t), and both versions
saturate it unless G 2^t lies between 2^32 and H + 2^31 with the sign of H.
That needs H above 2^31, which only a renormalized entry near 2^31 gives,
and M' only passes 2^30 after the exponent has saturated at the top. It
also needs a product term larger than the entry, which a positive
semidefinite P never gives, so the matrix must already have lost its
definiteness (denominators clamped). In the weight terms the two versions
always agree, because W + a term of 2^32 or more saturates either way.

Such updates occur in ``extremes`` (block 2, 92 updates with the exponent
saturated), but there the weights and outputs saturate as well and the
difference does not reach the ports. We tried two ways to make it reach
them, and neither is in the bench:

- A planned block 2, drawn until the bench's reference ended differently
  with the clamp at 2^32 in every lane and part. It was found after two
  draws, but in a mutants run it did not catch mutant 24, because the mutant sits in one
  lane's I part only, and it lost mutant 30 (bit 22 of the same overflow test
  left out, in lane 1's Q part), which the unplanned block caught at the
  time.
- The Python reference model, with pass B patched in a scratch script to
  clamp early in lane 0's I part alone (rows with an even index). Over 30
  seeded blocks each of four stimulus shapes after one to three all-zero
  blocks, the outputs differed in 3 of 120, and in none of 45 blocks of
  the shape that ``extremes`` uses.

So the mutant stays a survivor. A test for it needs a block whose outputs
depend on one lane's clamp, planned on the bench's reference at the cost
of some hundred candidate blocks.

Equivalent survivors
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why no input can show it
   * - 28
     - rtl/dpd_normalizer.sv:94, the sticky mask of pi's rounding:
       ``7'(b + 2) <= 7'(shift)`` for b = 30, constant 32 read as 40
     - The comparison is signed on 7 bits and ``shift`` is a 6-bit signed
       value, at most 31 (sp is at most 25). Both 32 <= shift and
       40 <= shift are false for every value, so bit 30 of the mask is 0
       either way.
   * - 95
     - rtl/dpd_sequencer.sv:192, ``sample_rd_bank`` loses its reset
     - It is loaded from the capture writer's bank at every take, in the
       same edge that sets ``running``, and the block's first sample read
       comes a cycle later. Reads are made only while the block runs or
       separates, so before the first take after a reset the bank select
       drives no memory enable (``ref_rd_en`` and ``fb_rd_en`` are low),
       and its delayed copy selects read data that the regressor loads only
       three cycles after a read.
   * - 104
     - rtl/dpd_normalizer.sv:181, ``eps_phase`` resets to 1
     - It only opens the clock gate of EPS, which then loads during the
       reset. EPS feeds only the weight-term operands of an update, and in
       every update the error phase (ERROR_START) reloads EPS before the
       weight terms (WEIGHT_START) read it, so the value loaded in reset
       is never read.
   * - 109
     - rtl/dpd_axi_regs.sv:147, the CLEAR pulse ignores ``write_error``
     - For COMMAND, ``write_error`` is START while STATUS.CORE_RESET is
       set, so the mutant lets such a write pulse CLEAR. The write is
       carried out at a cfg_clk edge where the core is in reset, and the
       pulse is high over the next two ``clk`` edges. The edge detector's
       previous-value flop still holds 1 from the reset at the first of
       them, and holds 1 again at the second (from the reset or from the
       pulse), so it makes no rising edge and no clear reaches STATUS.
       The core reset has cleared the flags anyway.

The sign-off's proof did not replace any of the four, so they count as
survivors. In the draw on the mended RTL (bench of commit 12554ac) they
carry the numbers 29 and 96 in place of 28 and 95, with the same change
(95's line is now rtl/dpd_sequencer.sv:193).

Cost and what went unchecked
----------------------------

The new run simulates 2.32 million ``clk`` cycles. It took 14.2 s of CPU
and the whole bench 27.8 s at a machine load near 9, and 19.4 s and
35.4 s at a load near 17, against the 40 s that the sign-off allows all
runs together. At gate level it will take about ten times as long as the
workload run, which took 61 s of CPU on the final netlist in full-1, for
each of the four starts on both netlists. gatesim was not run.

The late CAPTURE_BUSY above shows the limit of the edge checks. The START
edge itself is not hit exactly: the bench checks only that the first
STATUS read after the write response shows the outcome.
START_READY's rise is checked only where the other bank was released
before the capture ended. Everything ran at L = 2 only.
