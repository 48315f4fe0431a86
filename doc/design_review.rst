Design review
=============

The plan was reviewed against the customer's requirements before any
design work, by reviewers who worked concrete cases through it. A second
reading of the plan and the requirements later added DR-14 to DR-18. Each
row gives the failing case as found, its severity, what the design does
about it, and the test or run that covers it. Test names are the
testbench's runs (``+test=NAME``), the reference model's tests
(``model/``) and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With sep_ready low for 400 cycles during separation, words pile up
       without bound; holding a whole block's output would take 65,536
       bits of buffer, so any buffer of buildable size drops words.
     - high
     - A four-word output buffer. Separation issues a sample only with a
       credit for it and for every word in flight, and the next block's
       updates wait for separation to end.
     - bench runs ``stalls`` (long and random sep_ready patterns, every
       word checked once and in order) and ``workload``
   * - DR-2
     - sep_ready registered before use lets the output stage load a new
       word while the presented one is still unaccepted, so a falling
       ready drops a word and a rising one repeats it.
     - high
     - A word moves on every edge with sep_valid and sep_ready high.
       sep_ready drives only the output stage's load enable, with no
       combinational path to an output.
     - bench run ``stalls``; port timing of sep_ready in the sign-off run
   * - DR-3
     - Rounding k and pi apart leaves P' with an anti-Hermitian error that
       grows by 1 + 2^-m every update; a bit-level model diverged within
       one block at m = 6.
     - high
     - Entry (i, j) subtracts k_i conj(pi_j) for j >= i and pi_i conj(k_j)
       for j < i, the diagonal's imaginary part is written as zero, and all
       rounding and saturation is odd-symmetric, so P' is Hermitian bit for
       bit.
     - model tests (Hermitian error exactly zero over many blocks at
       m = 6 and 12, and a deliberately unsymmetric variant that the check
       catches); every bench run compares against its own bit-exact
       reference
   * - DR-4
     - With a shift that could only fall, an all-zero stretch or a 12 dB
       level drop saturated P within 38 to 98 updates, d fell below 1 and
       the weights diverged.
     - high
     - One guard bit (largest entry in [2^29, 2^30]), a shift from -1 to
       29, exponent saturation and a denominator clamped to 1, each with a
       sticky status flag.
     - model tests with a level step, an all-zero stretch and correlated
       chains; bench runs ``levels`` and ``extremes``
   * - DR-5
     - A silent chain carried across blocks grows 52.9 times per block at
       m = 6 and pushes the other chains below the 20-bit operand's LSB
       after about three blocks.
     - medium
     - Every block starts from P = delta I by default. KEEP_P keeps P, with
       the growth bound and the restart rule of DR-15.
     - model tests with one silent chain in both settings; bench runs
       ``stalls`` (KEEP_P clear) and ``keep_p``
   * - DR-6
     - START sent as a toggle: either reset alone leaves toggle and copy
       unequal, so a run starts that nobody asked for.
     - high
     - START is a one-cycle pulse on cfg_clk from a flop that resets to 0,
       taken by an edge detector whose previous-value flop resets to 1. A
       start during a core reset gets SLVERR, and STATUS shows the core
       reset.
     - bench runs ``core_reset`` and ``cfg_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after each) and
       ``start_sweep`` (each reset at every offset of the start transfer,
       both together at their minimum length)
   * - DR-7
     - With the delay counted in samples and gapped streams, the right D
       changes by one with the arming cycle, so half the runs pair each
       feedback sample with the wrong reference.
     - medium
     - D counts clk cycles (12 bits); the feedback window opens D cycles
       after the reference window.
     - bench run ``gapped`` (gapped streams, random arming phase)
   * - DR-8
     - x(-1) taken as zero leaves output sample 0 of every block
       unseparated and raises the weight error at m = 12 tenfold.
     - medium
     - The capture writer keeps the reference sample before the window.
     - model tests; bench run ``workload`` (word 0 of each block
       checked, capture overlapping processing)
   * - DR-9
     - A weight's I and Q read while w is rewritten come from different
       updates, in about 2% of pairs during processing.
     - medium
     - Reading WEIGHT_I latches the Q word; STATUS.WEIGHTS_STABLE shows
       when a whole sweep is one set.
     - bench run ``registers`` (reads during updates, I and Q pairs
       checked)
   * - DR-10
     - cfg_clk comes from a flop outside the block and arrives 34 to 78 ps
       after clk; closing with no offset leaves about -12 ps of hold on clk
       to cfg_clk paths at FF.
     - medium
     - Early and late source latency of 0 and 80 ps on cfg_clk in every
       mode and corner, also given in the integration notes.
     - sign-off timing in both modes
   * - DR-11
     - Two matrix macros face each other across a 50 um gap; their 512
       data pins per face fill every M4 track over 24.6 of 46.8 um and
       leave no room for via stacks or lanes between them.
     - high
     - A placement and via-stack blockage of at least 12 um along each face
       over the data-pin span, wires lifted to M5 to M7 there, lanes placed
       south of the macros.
     - global route overflow at the matrix faces; the floorplan check in CI
       holds the blockages
   * - DR-12
     - Three MAC stages share about 1,350 ps at SS LVT and cannot each
       reach 533 ps (60% of the period).
     - medium
     - Two MAC stages, the second finishing the sum and the 48-bit
       accumulate.
     - stage-by-stage worst-path report from the routed database
   * - DR-13
     - An SRAM clock tap of 50 ps at SS is about 30 ps at FF, which leaves
       no hold margin on SRAM inputs against the 55 ps derated hold.
     - medium
     - The tap is sized at FF (about 45 ps there, 75 ps at SS), and SRAM
       inputs come straight from registers.
     - hold at FF in the sign-off run; count of hold buffers on SRAM
       inputs in the run record
   * - DR-14
     - Settings were not latched per block: a write of m = 6 for the next
       block landing halfway through pass B of a block at m = 12 scales
       conjugate entries differently, so P loses its Hermitian symmetry
       and diverges; a configuration reset during an update does the same.
     - high
     - D, m and the keep-P bit are copied into the block's bank registers
       when its start is accepted and used only from there; the
       configuration reset does not touch them.
     - bench runs ``registers`` (FORGET written during updates)
       and ``cfg_reset`` (latched D and m kept through a configuration
       reset)
   * - DR-15
     - With P kept and one chain silent, the chain's diagonal grows until
       the other entries round to zero as operands (a ratio of 2^19, in
       the fourth block at m = 6); pi becomes zero and all other weights
       freeze, with no flag.
     - high
     - A kept matrix whose smallest diagonal is 2^12 or more below its
       largest entry is not kept: the block starts from delta I and sets
       P_RESTARTED.
     - model test of a silent chain with KEEP_P over many blocks; bench
       run ``keep_p`` (restart, keep, restart by the rule)
   * - DR-16
     - One x(-1) register serves both reference banks, so a capture
       overlapping processing overwrites it, and word 0 of the block being
       processed uses the next block's x(-1).
     - medium
     - One x(-1) register per reference bank, held until the bank is
       released.
     - bench run ``workload``
   * - DR-17
     - A second start during a capture finds a free bank and is accepted,
       but the capture writer has one arming state, so one of the two
       blocks is lost or its window opens at a time that software does not
       expect.
     - medium
     - A start is refused and flagged from an accepted start until both
       windows are full; STATUS.CAPTURE_BUSY shows that state.
     - bench run ``registers`` (START refused while a capture is busy
       and while no bank is free)
   * - DR-18
     - KEEP_P after a core reset, or at the first start after power-up,
       reads a half-written or random matrix with an exponent that does not
       belong to it.
     - high
     - A P_VALID flag, cleared by the core reset and when a block's updates
       begin, set when a block's last update completes. Without it the
       block starts from delta I.
     - bench run ``core_reset`` (KEEP_P after a core reset); model test of a
       fresh state with KEEP_P set
