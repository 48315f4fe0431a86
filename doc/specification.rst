DPD observation separator: specification
========================================

The separator sits in the feedback path of the radio ASIC's DPD front end.
A coupler group of eight PA chains feeds one feedback receiver, which sees
the weighted sum of the eight PA outputs. The block captures 256 samples of
the eight reference streams and of the feedback stream, estimates each
chain's contribution to the feedback with a recursive least-squares (RLS)
filter, and then emits, for each chain, the feedback minus the other seven
chains' estimated contributions. The DPD adaptation engine next door uses
these separated streams, one per chain.

The ASIC carries eight copies of the block, so it is a flat hard macro in
ASAP7 with a fixed outline and pins. Ports, registers and the outcome of
colliding requests are in the interface document. This document gives the
operation, the bit-exact arithmetic, the schedule, the units and memories,
clocks and resets, test, and the floorplan with the sizes behind it.

Operation
---------

A block goes through three phases.

1. Capture. Software writes the delay D, the forgetting factor m and the
   keep-P bit, then writes START. The capture writer stores 256 reference
   samples (eight chains) and 256 feedback samples in the free bank of each
   ping-pong memory, and keeps the reference sample before the window as
   x(-1).
2. Update. The engine runs one RLS update per captured sample, 256 in all,
   over 16 complex unknowns, two taps per chain.
3. Separation. The engine replays the 256 samples through the final weights
   and emits one 256-bit word per sample.

The regressor of sample n is

   u(n) = [x0(n), x0(n-1), x1(n), x1(n-1), ..., x7(n), x7(n-1)],

so tap j = 2c is chain c's current sample and j = 2c + 1 its previous one.
For n = 0 the previous sample is the block's x(-1). With y(n) the feedback
sample, w the weights, P the inverse correlation matrix and
1/lambda = 1 + 2^-m, one update is:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - pass A
     - pi = (1 + 2^-m) P u
   * - denominator
     - d = 1 + u^H pi, real, clamped to at least 1
   * - gain step
     - r = 1/d
   * - gain
     - k = r pi
   * - error
     - e = y(n) - w^H u
   * - pass B
     - P' = (1 + 2^-m) P - k pi^H, kept exactly Hermitian (below)
   * - weights
     - w' = w + k e*

Separation computes t_j = w_j* u_j(n) for the 16 taps, s_c = t_2c + t_2c+1
for each chain, and out_c(n) = y(n) - (s_0 + ... + s_7) + s_c, so each
chain's output keeps its own contribution and loses the other seven.

By default every block starts from P = delta I and carries w over from the
previous block. With CONTROL.KEEP_P set, a block starts from the previous
block's final matrix instead, subject to the rules in Keeping P. After a
core reset, w is zero.

Settings are latched per block. When a start is accepted, D, m and the
keep-P bit are copied into registers that belong to the block's bank, and
the capture, the 256 updates and the separation of that block use only
these copies. Later register writes and a configuration reset affect only
blocks started later.

Number formats
--------------

All arithmetic is on two's complement integers with an exponent where one
is stated. The functions used below are:

- RNE(x), rounding of a rational x to the nearest integer, ties to even.
- sat_b(x), symmetric saturation of an integer to [-(2^(b-1) - 1),
  2^(b-1) - 1]. Every saturation in the datapath is symmetric, so negating
  or conjugating a value never changes whether it saturates. Only the
  output samples use the full range [-2^15, 2^15 - 1].
- msb(x), for x >= 1, the position of the leading one, floor(log2 x).

A complex value has its I and Q parts computed alike. "Max" of a complex
vector means the largest of the absolute values of all its I and Q parts.
Every intermediate is exact unless rounding is stated, and a saturation
applies to the exact value. The hardware may clamp an intermediate earlier
wherever the result is the same.

Samples and regressor
~~~~~~~~~~~~~~~~~~~~~

Samples x_c(n) and y(n) are 16-bit Q1.15. The regressor entries U_j are the
samples' 16-bit integers (u_j = U_j 2^-15) and Y is y(n)'s integer.

Matrix
~~~~~~

P is stored as 256 complex mantissas M_ij (32-bit I and Q) with one
exponent E for the whole matrix, P_ij = M_ij 2^E. E is an 8-bit signed
integer, -128 to 127. Each update also has a shift s, -1 to 29, chosen at
the end of the previous update. Every entry read in an update is first
renormalized:

   M'_ij = M_ij 2^s for s >= 0, and RNE(M_ij / 2) for s = -1,

and the update works on the exponent E' = E - s, which is also the exponent
of the matrix it writes. The stored mantissas are never rewritten to apply
s. Because s puts the largest entry of the matrix in [2^29, 2^30], every
M'_ij lies within +-2^30.

The multiplier operand of an entry is A_ij = sat20(RNE(M'_ij / 2^12)).

Start from delta I. A block that does not keep P reads, in its first update
only, M_ij = 2^29 on the diagonal (real) and 0 elsewhere, with E = -21 and
s = 0. This is P = 256 I. The memory is not written to do this; the read
path supplies these values.

Pass A
~~~~~~

For each row i:

   A_i = sum over j of A_ij U_j           (exact, at most 2^39)

   B_i = A_i + RNE(A_i / 2^m)             (the scaling by 1/lambda)

B_i carries the exponent E' - 3, since A_ij U_j is in units of
2^(E' + 12) 2^-15.

pi is normalized as a vector. With bmax the max of B, the shift is
sp = msb(bmax) - 14 (from -14 to 25), or sp = 0 when bmax = 0, and

   PI_i = sat16(RNE(B_i / 2^sp)),  E_pi = E' - 3 + sp.

For sp < 0 the division is an exact left shift.

Denominator
~~~~~~~~~~~

   S = sum over j of (UI_j PII_j + UQ_j PIQ_j)  (the real part of u^H pi,
   exact)

so that d = 1 + S 2^(E_pi - 15). The imaginary part of u^H pi is not
computed. d is formed as a 16-bit mantissa Dm in [2^15, 2^16) and an
exponent Ed, d ~ Dm 2^(Ed - 15), as follows.

- If S <= 0, then Dm = 2^15 and Ed = 0. When S < 0 the update sets the
  sticky flag DENOMINATOR_CLAMPED.
- Otherwise let es = msb(S) + E_pi - 15, Ea = max(es, 0) and
  q = E_pi - Ea + 8. Form

     one = 2^(23 - Ea) if Ea <= 23, else 0
     sum = floor(S 2^q)   (a left shift for q >= 0, a truncating right
     shift for q < 0)
     V = one + sum        (2^23 <= V < 2^25)

  If V >= 2^24, then Ed = Ea + 1 and Dm = floor(V / 2^9); otherwise Ed = Ea
  and Dm = floor(V / 2^8).

Gain step and gain
~~~~~~~~~~~~~~~~~~

   R = floor((2^31 - 1) / Dm)     (16-bit unsigned, 32768 to 65535)

so that r = 1/d ~ R 2^(-16 - Ed). The gain is

   K_i = sat16(RNE(R PI_i / 2^16)),  E_k = E_pi - Ed.

Error
~~~~~

The weights W_j are 32-bit I and Q in Q4.28 (w_j = W_j 2^-28). Their
multiplier operands are AW_j = sat20(RNE(W_j / 2^12)), Q4.16. The a-priori
error is formed exactly in units of 2^-31:

   F = Y 2^16 - sum over j of conj(AW_j) U_j

and normalized alone like pi: with fmax the max of F, se = msb(fmax) - 14,
or se = 0 when fmax = 0,

   EPS = sat16(RNE(F / 2^se)),  E_e = se - 31.

Pass B
~~~~~~

For each entry (i, j) the product term is

   G_ij = K_i conj(PI_j)   for j >= i
   G_ij = PI_i conj(K_j)   for j < i

which is exact and carries the exponent E_k + E_pi. With
t = E_k + E_pi - E', the new entry is

   H_ij = M'_ij + RNE(M'_ij / 2^m)
   N_ij = sat32(H_ij - RNE(G_ij 2^t))

with the imaginary part of N_ii written as zero. Because G_ji is exactly
conj(G_ij), and RNE and sat32 are odd functions, N_ji is exactly conj(N_ij):
rounding cannot build an anti-Hermitian part, which would otherwise grow by
1 + 2^-m every update. The new matrix has exponent E'. An update in which
any part saturated sets MATRIX_SATURATED.

Shift and exponent for the next update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With nmax the max of all 256 new entries, the next update's shift is
s_req = 29 - msb(nmax), from -1 to 29, or s_req = 0 when nmax = 0. Its
exponent would be E' - s_req. If that lies outside -128 to 127, the
exponent is set to the end of the range it passed, s becomes E' minus that
end, and EXPONENT_SATURATED is set. (At the top end s can then exceed
s_req, so M' can reach 2^31 - 1 and A_ij saturates at 20 bits.)

Weights
~~~~~~~

   W_i' = sat32(W_i + RNE(K_i conj(EPS) 2^(E_k + E_e + 28)))

An update in which a weight part saturated sets WEIGHT_SATURATED. The new
weights are used from the next update's error on.

Separation
~~~~~~~~~~

For sample n, with the block's final weights and units of 2^-31:

   T_j = conj(AW_j) U_j
   SC_c = T_2c + T_2c+1
   OUT_c = clamp16(RNE((Y 2^16 - (SC_0 + ... + SC_7) + SC_c) / 2^16))

where clamp16 limits to [-2^15, 2^15 - 1]. OUT_c's I and Q go to chain c's
place in the output word.

Keeping P
~~~~~~~~~

The core keeps a P_VALID flag. It is cleared by the core reset and when a
block's first update begins, and set when a block's last update completes.
The core also keeps a note that the final matrix is unfit to keep. The note
is set by the last update of a block when the matrix is spread (with dmin
the smallest real part of the 16 new diagonal entries, dmin <= 0 or
dmin 2^12 < nmax) or grown (E' - s_req > -21, judged before the exponent
is clamped to its range, which holds exactly when nmax 2^E' is at least
2^9, twice delta), and by any update of the block that saturated the
exponent or a matrix entry.

A block keeps P only when its latched keep-P bit is set, P_VALID is set and
the note is clear, judged when the block's first update begins. It then
reads the previous block's final matrix, with its exponent and shift.
Otherwise it starts from delta I, and if its keep-P bit was set,
P_RESTARTED is set.

The spread test bounds what a silent chain can do to a kept matrix. An
unexcited direction of P grows by 1 + 2^-m every update,
2^(256 log2(1 + 2^-m)) per block: 52.9 times (2^5.7) at m = 6 and 1.06
times at m = 12. With the largest entry near 2^30 and 20-bit operands, an
entry below 2^11 rounds to zero, so once the ratio of the largest to the
smallest diagonal passes about 2^19 the other chains' pi becomes zero and
their weights freeze. The restart at a ratio of 2^12 comes well before
that. In the reference model's silent-chain case at full level the ratio
already passes 2^12 within the first block at m = 6, so such a block never
keeps P, while at m = 12 every second block does.

The grown test bounds what an idle period can do. Through an all-zero
stretch every direction of P grows alike, so the matrix is never spread,
but it soon far exceeds what the next full-level block needs (about 2^17
times after three blocks at m = 6). That block's first updates would bring
one direction down by that factor while the others stay near the largest
entry. The 20-bit operands would lose it, S would turn negative, the
denominator would clamp and the weights would saturate. Because a kept
matrix starts its block below 2 delta, P in a stretch restarts from delta I
in the block after the one that took it past 2 delta, and from then on in
every block at m = 6 and every 12th block at m = 12. It never exceeds one
block's growth times 2 delta (106 delta at m = 6). The exponent stays far
inside its range, and the first block after a stretch of any length starts
from at most 2 delta.

A matrix that sees signal is normally far below 2 delta. Its steady size is
about 1/(2^m p), with p the mean of |u_j|^2 and 2^m up to 256, so at m = 6
a signal with p below 2^-15 keeps every block's matrix grown. Every block
then starts from delta I and sets P_RESTARTED, as with KEEP_P clear.

Accuracy
~~~~~~~~

The reference model runs the same arithmetic bit-exactly and also in
double precision. Its test cases run 8 consecutive blocks each at m = 6 and
m = 12, with KEEP_P set and clear, on complex Gaussian chains, scaled so
that the largest I or Q part of the references and of the noise-free
feedback is -3 dBFS (full level) or -30 dBFS (low level), with a 12 dB
level step, a two-block all-zero stretch, correlated chains and one silent
chain. Further cases keep P through an all-zero stretch between one
full-level block and two more: 1, 2, 3, 5 and 29 blocks at m = 6, 14 blocks at
m = 8, 56 at m = 10 and 200 at m = 12. All but the one- and two-block
stretches are long enough to grow an unexcited P 2^17-fold or more. The
feedback is a fixed weighted sum of the chains' two taps with a little
noise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Hermitian error of every stored matrix, bit-exact model
     - exactly 0
   * - Saturation flags set (matrix, weight, exponent, denominator)
     - 0 in every case
   * - Weight error after each block, bit-exact against double precision
       with the same start decisions, relative to the weight vector's norm
     - at most -60 dB
   * - Separation error of each output sample, bit-exact against double
       precision with the same weights
     - at most 2 LSB

The model's test run ends with a table of the measured figures. No case
sets a saturation flag. The worst weight error is -73 dB, in the
silent-chain case at m = 6. In the cases with an all-zero stretch it is
-98 dB or lower.

The keep-P rule judges a matrix at the end of a block, so it does not
cover a silence that ends part way into a block. A block that starts from
delta I with its first 130 to 210 samples zero at m = 6, and full-level
samples after them, grows P within the block past what the operands hold,
and its first full-level updates clamp the denominator and saturate the
matrix and weights, with KEEP_P set or clear. The testbench's extremes and
overflow runs reach the saturation paths this way (128 and 144 zero
samples), and the reference model showed it in two of four seeds with 210
zero samples at full level. The limits above are not claimed for such a
block.

Update schedule
---------------

An update takes exactly 512/L + 48 cycles: 176 at L = 4 and 304 at L = 2.
The sequencer runs a static table with one counter for the update and one
for the separation. Every memory is single-ported, and the table never
gives one macro more than one access in a cycle.

The lane pipeline has these stages, counted from the cycle in which an
address is at a memory's input register (the sequencer drives it one cycle
earlier):

.. list-table::
   :header-rows: 1

   * - Offset
     - Stage
   * - 0
     - memory address and control registered at the macro
   * - 1
     - read data out of the macro, half select and renormalize by s, into
       each lane's renormalized-entry register
   * - 2
     - round to the 20-bit operand, into each lane's operand register
   * - 3
     - multiplier stage 1
   * - 4
     - multiplier stage 2 and the 48-bit accumulate
   * - 5, 6
     - pass B write-back: scale and round, then subtract and saturate into
       each lane's result register
   * - 7
     - the write data register at the macro
   * - 8
     - the write

The table at L = 4 (cycle 0 is the update's first cycle; cycles of the next
update continue at 176):

.. list-table::
   :header-rows: 1

   * - Cycles
     - Lanes and memories
     - Other units
   * - 0 to 63
     - pass A reads, word 16g + j in cycle 16g + j
     -
   * - 3 to 67
     - pass A operands and accumulates; row groups complete at 19, 35, 51
       and 67
     - each group scaled by 1 + 2^-m one cycle later and its magnitude
       taken the cycle after; sp known at the end of 69
   * - 70 to 73
     -
     - PI normalized, one group a cycle
   * - 72 to 78
     - denominator operands 72 to 75
     - S at the end of 78
   * - 77 to 85
     - error operands 77 to 80
     - F at the end of 83, se at 84, EPS and the shifts t and tw at 85
   * - 79 to 88
     -
     - gain step, R at the end of 88 (ten cycles after S)
   * - 90 to 97
     - gain operands 90 to 93
     - K rounded and written 94 to 97
   * - 95 to 158
     - pass B reads
     -
   * - 96 to 164
     - pass B operands 96 to 159, write-back, writes in cycles 101 to 164
     - max and spread tracked on every result
   * - 160 to 167
     - weight-term operands 160 to 163
     - weights written 164 to 167
   * - 164 to 168
     -
     - max reduced, s_req and the spread note at 167, exponent, shift
       and the grown note at 168
   * - 172 to 175
     - reference and feedback read of the next sample at 172
     - matrix banks swap at the end of 175, regressor loaded at the end
       of 175

Pass B reads each entry two cycles ahead of its operands, so that the
renormalized M' registered at offset 2 of its own read meets the product
at the write-back stage without further delay registers.

At L = 4 each lane owns one entry of a matrix word: the word at address
16g + j holds P[4g + l][j] for l = 0 to 3, so in pass A lane l accumulates
pi[4g + l] while U_j is broadcast, and in pass B lane l holds K and PI of
row 4g + l while K_j and PI_j are broadcast.

At L = 2 each word is read twice and lane l takes entries l and l + 2:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Lanes and memories
     - Other units
   * - 0 to 127
     - pass A reads, word 16g + j at 32g + j (entries l) and
       32g + 16 + j (entries l + 2)
     -
   * - 3 to 133
     - operands 3 to 130, accumulates 4 to 131
     - sp known at the end of 133
   * - 134 to 146
     - denominator operands 136 to 143
     - PI normalized two a cycle 134 to 141, S at the end of 146
   * - 145 to 157
     - error operands 145 to 152
     - F at the end of 155, EPS and the shifts at 157
   * - 147 to 156
     -
     - gain step, R at the end of 156
   * - 158 to 169
     - gain operands 158 to 165
     - K written 162 to 169
   * - 166 to 298
     - pass B reads 166 to 293 (each word in two consecutive cycles),
       operands 167 to 294, word p written at 173 + 2p
     -
   * - 295 to 303
     - weight-term operands 295 to 302
     - weights written 299 to 306 (the last three in the next update's
       cycles 0 to 2); exponent and shift at 303
   * - 300 to 303
     - next sample read at 300
     - banks swap and regressor loaded at the end of 303

so L = 2 holds the 304 cycles with the same pipeline.

Separation uses the lanes for 16/L cycles per sample (four at L = 4): in
cycle q of a sample lane l forms T_j for j = 4q + l, so one cycle covers two
chains. A sample is issued only when the output buffer has room for it and
for every word already in the pipeline (a credit count of four), so a low
``sep_ready`` stalls separation and never drops a word. The next block's
first update waits until the last sample of separation has been issued,
because both use the lanes.

The combiner adds up the lanes' products one cycle behind the lanes. In the
cycle after a sample's last step it registers the 16 biased sums
Y 2^16 - (SC_0 + ... + SC_7) + SC_c, I and Q for each chain, keeping bits
41 to 16 and an OR of the bits below. One cycle later it saturates and
rounds them into the output word. The word takes these two cycles because
the 42-bit sum with its saturation and rounding missed setup at SS as a
single stage. A sample's word is therefore handed to the output buffer
10 + 16/L cycles after the cycle in which the sample is issued (18 at
L = 2). At L = 4 the four credits then last exactly one round trip of 16
cycles, so a credit that the output buffer returns is spent in the cycle
it arrives.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - capture writer
     - arms on an accepted start, counts valid samples, applies D, writes
       the free reference and feedback banks, keeps each bank's x(-1),
       hands the bank over when both windows are full
   * - regressor builder
     - reads one reference sample per update (both 128-bit halves in one
       cycle) and its feedback sample, keeps x(n-1), drives U to the lanes
   * - MAC lanes (L)
     - one complex 20 x 16 multiply per lane per cycle in two stages, a
       48-bit I and Q accumulator per lane, and the pass B write-back path
       (renormalize, scale by 1/lambda, subtract, round, saturate, track
       the maximum)
   * - gain step
     - takes the denominator's partial sums and returns R within 11 cycles
       of the last one
   * - sequencer
     - the static schedule, the separation credit count, all lane controls
       and memory addresses, the exponent and shift
   * - output buffer
     - four words in front of ``sep_data``, loaded under ``sep_ready``
   * - register bank
     - the AXI4-Lite slave on ``cfg_clk``
   * - reset synchronizers
     - two flip-flops per domain, bypassed in test mode

LANES, the number of lanes L, is 2 or 4 and sizes the block.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Word
     - Banks
   * - reference history
     - fakeram_256x128
     - 4
     - chains 0 to 3 or 4 to 7, each I and Q
     - 2 banks of 2 macros
   * - feedback capture
     - fakeram7_256x32
     - 2
     - one sample
     - 2 banks
   * - inverse correlation matrix
     - fakeram7_64x256
     - 2
     - four entries, each 32-bit I then Q
     - read bank and write bank, swapped after every update

The reference and feedback banks are used in turn, bank 0 first after a
reset. A bank is free from its release until a start takes it; it is
released when the last sample of its separation has been read. A start is
accepted only when the capture is idle and the next bank is free. The
matrix banks swap after every update: pass A and pass B read one, pass B
writes the other.

Each macro sits behind a wrapper with a behavioural model of its own,
because the kit's models OR a write into the old word and the 64x256 macro
ships none. Read data is valid in the cycle after a read and is not used
otherwise. The macros' Liberty is typical only (218 ps clock to output,
50 ps setup and hold), so they carry a 10% derate at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.888889 ns (1.125 GHz)
     - core clock, west edge
   * - ``cfg_clk``
     - 1.777778 ns (562.5 MHz)
     - ``clk`` divided by two outside the block, west edge

The two clocks are related and timed together, with no synchronizer
between them. Outside the block cfg_clk comes from a flop clocked by clk,
so it reaches its pin 0 to 80 ps after clk; the constraints carry that
window as early and late source latency on cfg_clk, and the cfg_clk tree is
balanced to the clk tree's insertion delay because paths cross both ways.

START and CLEAR cross as pulses one cfg_clk cycle long from flops that
reset to 0. The core takes the rising edge through a previous-value flop
that resets to 1, so a pulse counts once and neither reset alone makes an
edge. Core status crosses as levels that stay stable for at least one
cfg_clk cycle, and the weights are read by the register bank directly.

Each domain has its own active-low reset, synchronized by two flip-flops in
its domain; every flip-flop resets synchronously, because the ASAP7 scan
flops have no asynchronous reset. In test mode the synchronizers are
bypassed so that the resets are controllable from the pins. The minimum
length is four cycles of the domain's own clock: two for the synchronizer,
and two so that the other domain samples the reset state at least once
(a core reset lasts at least one cfg_clk cycle as seen by the register
bank). What each reset does alone is listed in the interface document,
section Where requests meet.

The clock trees are held to the targets below, on the routed block with
extracted parasitics, tree only (cfg_clk's source window aside).

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - clk spread at SS, least to greatest register arrival
     - at most 60 ps
     - 60 ps is 7% of the period at SS. At FF the tree is about 0.6 times
       as slow, so the spread there is about 36 ps, which a register to
       register link with no logic (a scan link, about 30 ps clock to output
       at FF) covers only where it runs from a later to an earlier clock.
   * - insertion delay at SS, mean over the registers
     - at most 500 ps
     - the 5% derate acts on the part of two registers' clock paths that
       they do not share, so a deeper tree costs both setup and hold
   * - clock slew on every clock pin
     - at most 60 ps at TT
     - the sign-off's clock slew limit
   * - cfg_clk mean insertion against clk's, at SS
     - within 10 ps
     - paths cross both ways between the two clocks, and the 80 ps source
       window outside the block already takes the margin
   * - SRAM clock lead at FF, against the mean of the registers that drive
       the macro's inputs
     - 30 to 60 ps
     - the macros' derated input hold, met by the tap below

Clock gates are placed at the centre of their registers, and a gate whose
registers spread more than 80 um (half perimeter) is copied once for each
group within that size. The gates then hang on the register tree wherever
their registers' mean arrival comes closest to that of the free registers.
The scan links are reordered on the built tree so that each link runs from
a register to one clocked no later, which keeps shift mode free of hold
buffers on the links.

SRAM clock pins are tapped ahead of the flops around them, so that the
macros' 55 ps input hold (50 ps with the 10% derate) is met by skew and not
by buffers. The tap is sized at FF, where clock buffers are about 0.6 times
as fast as at SS: about 45 ps there and 75 ps at SS. Every SRAM input comes
straight from a register beside the macro, which leaves
888.9 - 27 - 75 - 55 = 732 ps for that register's clock-to-output and wire.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - clk 1.125 GHz, cfg_clk 562.5 MHz
     - scan_en = 0, test_mode = 0
   * - shift
     - both 200 MHz, in phase
     - test_mode = 1 (scan_en is timed from its port)

The block is full scan with eight chains. Chains 0 to 6 hold the clk
registers and chain 7 the cfg_clk registers, and no chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind a wrapper,
with the test enable driven by test_mode or scan_en.

Chains are stitched after placement. The clk flops are split into seven
bands of equal count from south to north, and each band is ordered as a
serpentine, east through its lower half and back west through its upper
half, so both ends of every chain sit near the scan pins on the west edge.
The ASAP7 scan flops have only an inverted output, so each link inverts and
a chain of odd length inverts its stream. A tester must shift at least the
longest chain's length (1,546 flops at the freeze netlist, 1,608 since the combiner's register stage) to load a
pattern.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 1.6 (width over
height). Its core is sized for a starting utilization of 53%, counted as
the synthesized cell area plus the macro area over the core area, from the
synthesized area at RTL freeze (9,394.2 um2 of cells and 9,431 um2 of
macros). That gives a die of 244.080 x 152.550 um with a 2.16 um margin
around a core of 239.760 x 148.230 um. The outline and the pins do not move
after RTL freeze.

::

   north
   +------------------------------------------------------------------+
   | register bank,      |  P0 (pins east) | channel |  P1 (pins west)   |
   | sequencer           |                 | no cells|                   |
   |                     +-----------------+---------+-------------------+
   | R0a>|<R1a  R0b>|<R1b|      lanes, gain step, write-back path        |
   |                     |   F0>|<F1                                     |
   | reference history   |   feedback          output buffer            |
   | ref registers       |   fb registers      sep registers            |
   +------------------------------------------------------------------+
     south: ref_valid, ref_data[0..255] | fb | sep_ready, sep_valid, sep_data
     west: clk, cfg_clk, resets, AXI4-Lite, scan

The four reference macros stand in two facing pairs above the reference
pins, so that the same chains' macros of both banks share one channel for
the write data and the bank read mux. The two feedback macros face each
other above the feedback pins. The two matrix macros stand along the north
edge with their pin faces toward a common channel. Their data pins fill
every M4 track over 0 to 32 um of the 46.8 um face, so a placement and
via-stack blockage at least 12 um wide runs along each face over that span,
and the data wires rise to M5 to M7 inside it before they turn. The lanes,
the gain step and the write-back path sit south of the matrix macros,
between them and the output buffer, not in the channel. The output buffer
sits over the output pins.

The floorplan script finds every macro and pin by query and derives the
regions from their positions. Each macro has a halo, sits on the
manufacturing grid and leaves either no gap or a gap wide enough for tapped
rows next to it.

The power grid runs on M8 (horizontal) and M9 (vertical) and reaches the
cells through M1 and M2 rails and via stacks, and each macro's M4 supply
pins through M5 straps over the macro. Signals use M1 to M7 only. Static IR
drop must stay within 3% per rail with the SRAM loads of the requirements
(2.0 mW per 256x128, 2.5 mW per 64x256 and 0.8 mW per 256x32).

Sizes and margins
-----------------

Memories. A block holds 256 samples of eight chains at 32 bits, 64 kbit per
bank, which is two 256x128 macros. The feedback bank is 256 x 32 bits. The
matrix has 256 complex entries of 64 bits, 16 kbit, which is one 64x256
macro per bank with four entries per word, so one word a cycle feeds four
lanes.

Cycle budget. Pass A and pass B each touch 256 entries, so with L lanes
they take 256/L cycles each, 512/L together. The other 48 cycles of an
update hold the pipeline drains, the pi normalization, the denominator's
partial sums, the 11 cycles of the gain step, the gain and the weight
terms, as the schedule table shows. A block then takes
256 x 176 + 256 x 4 = 46,080 cycles of processing at L = 4, 41 us at
1.125 GHz, while the next block's capture of 256 samples takes a few hundred
cycles and overlaps it.

Area. The macros take 4 x 16.72 x 84.0 + 2 x 8.36 x 42.0 + 2 x 33.25 x 46.8
= 9,431 um2. The first synthesis's cell area (see the run table) plus that,
over 0.53, gives the core.

Port budgets. The reference, feedback and output ports have 355 ps outside
the block, which leaves 888.9 - 355 = 534 ps inside, so every one of them
is registered at the pin. sep_ready loads about 260 output flops through
their enables, with 888.9 - 355 - 27 = 507 ps for that fan-out. The
AXI4-Lite ports have 980 ps outside on the 1,777.8 ps cfg_clk period,
leaving 798 ps inside.

Stage budget. At 888.9 ps with 27 ps of setup uncertainty and a 5% derate
a stage holds about 800 ps of logic. The MAC is split in two stages
(partial products, then their sum with the 48-bit accumulate), because a
third stage would leave each stage well under 60% of the period, the floor
that requirement 10 sets.

SRAM inputs. With the clock tap of about 75 ps at SS, 27 ps of uncertainty
and 55 ps of setup, a register beside the macro has 732 ps for its
clock-to-output and wire.
