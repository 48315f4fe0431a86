Interface of the DPD observation separator
==========================================

The separator ``dpd_separator`` has four interfaces: the reference and
feedback capture streams, the separated output stream, an AXI4-Lite
register port on ``cfg_clk``, and the test ports. This document gives
every port and register and what happens wherever two requests meet, in
enough detail to verify the block from its ports. The arithmetic behind
the output words is in the specification, section Number formats.

Ports
-----

All ports are synchronous to the clock in the third column. Bus bit 0 is
the least significant bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 1.125 GHz
   * - ``cfg_clk``
     - in
     -
     - Configuration clock, ``clk`` divided by two outside the block,
       rising edges aligned with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - (async)
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - (async)
     - Configuration reset, active low
   * - ``ref_valid``
     - in
     - ``clk``
     - Reference sample valid
   * - ``ref_data[255:0]``
     - in
     - ``clk``
     - Reference samples of chains 0 to 7
   * - ``fb_valid``
     - in
     - ``clk``
     - Feedback sample valid
   * - ``fb_data[31:0]``
     - in
     - ``clk``
     - Feedback sample, I in [15:0], Q in [31:16]
   * - ``sep_valid``
     - out
     - ``clk``
     - Separated word valid
   * - ``sep_ready``
     - in
     - ``clk``
     - Separated word accepted when high together with ``sep_valid``
   * - ``sep_data[255:0]``
     - out
     - ``clk``
     - Separated feedback of chains 0 to 7
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs

The 256-bit words all share one layout. Bit 32c + i is chain c's I bit i
and bit 32c + 16 + i is its Q bit i, for chains c = 0 to 7 and i = 0 to 15.
Every sample is two's complement Q1.15. The feedback word is one sample in
the same layout.

Scan chains 0 to 6 hold the ``clk`` registers and chain 7 the ``cfg_clk``
registers, so that no chain mixes the two clocks. Before scan insertion the
RTL drives ``scan_out`` low.

Pin placement
-------------

The three wide interfaces, 548 pins, sit on the south edge in the DPD
cluster's order, from west to east:

.. list-table::
   :header-rows: 1

   * - Position (west = 0)
     - Pins
   * - 0
     - ``ref_valid``
   * - 1 to 256
     - ``ref_data[0]`` to ``ref_data[255]``
   * - 257
     - ``fb_valid``
   * - 258 to 289
     - ``fb_data[0]`` to ``fb_data[31]``
   * - 290
     - ``sep_ready``
   * - 291
     - ``sep_valid``
   * - 292 to 547
     - ``sep_data[0]`` to ``sep_data[255]``

Within each data bus this is chain 0 to 7, I then Q, LSB first, as the bit
layout above gives. The clocks, resets, AXI4-Lite and test ports sit on the
west edge. North and east carry no pins.

Streams
-------

Reference and feedback samples are taken in every ``clk`` cycle in which
their valid is high. There is no ready on these inputs; a sample that
arrives while no capture is armed, or while the core is in reset, is
discarded (the last reference sample is still kept for x(-1), see below).

A separated word moves on every rising ``clk`` edge at which ``sep_valid``
and ``sep_ready`` are both high. ``sep_valid`` and ``sep_data`` come from
registers and never depend combinationally on ``sep_ready``. Once
``sep_valid`` is high it stays high, with ``sep_data`` unchanged, until the
word is taken. A low ``sep_ready`` may last any number of cycles; no word is
lost or repeated.

Each block gives 256 output words, one for each captured sample in capture
order. With ``sep_ready`` held high, consecutive words of a block leave
exactly 16/L cycles apart (4 at L = 4).

Capture
-------

A start that is accepted (see Registers) latches the delay D, the
forgetting factor m and the keep-P bit for its block. The reference window
opens at the first cycle after acceptance in which ``ref_valid`` is high,
and takes 256 valid reference samples. The feedback window opens at the
first cycle that is at least D cycles after the reference window's first
sample and has ``fb_valid`` high, and takes 256 valid feedback samples. The
n-th valid sample of each window is sample n of the block, so a feedback
stream that repeats the reference stream's gap pattern D cycles later is
paired sample for sample, whatever its gaps.

The block's x(-1) is the last reference sample with ``ref_valid`` high
before its window, or zero when no reference sample has arrived since the
core reset ended. Each reference bank keeps its own x(-1) until its block
has been separated.

The capture is busy from the accepted start until both windows are full.
The block then waits for the engine. The engine processes blocks in the
order of their starts; a block's first update begins fewer than 64 cycles
after its capture is complete or after the previous block's last output word
has left the output buffer's issue stage, whichever is later. A block's 256
updates take exactly 256 (512/L + 48) cycles, and its first output word
appears fewer than 64 cycles after its last update.

Registers
---------

The register bank is an AXI4-Lite slave on ``cfg_clk`` with 32-bit data and
an 8-bit byte address. It accepts one write and one read at a time. A write
needs both its address and its data; they may arrive in either order or
together. Addresses are word aligned (the two low bits are ignored).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - INFO
     - RO
     - L
     - [3:0] number of lanes L
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] KEEP_P: start each block from the previous block's matrix
   * - 0x08
     - DELAY
     - RW
     - 0
     - [11:0] D, the feedback window's delay in ``clk`` cycles
   * - 0x0C
     - FORGET
     - RW
     - 8
     - [3:0] m, with 1/lambda = 1 + 2^-m, from 6 to 12
   * - 0x10
     - COMMAND
     - WO
     -
     - [0] START, [1] CLEAR: each written as 1 makes one pulse
   * - 0x14
     - STATUS
     - RO
     - see below
     - see below
   * - 0x80 + 8j
     - WEIGHT_I(j)
     - RO
     - 0
     - I part of weight j, j = 0 to 15, Q4.28
   * - 0x84 + 8j
     - WEIGHT_Q(j)
     - RO
     - 0
     - Q part of weight j, Q4.28

STATUS fields. Sticky flags are set by the core and cleared only by a
COMMAND write with CLEAR set or by the core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - CORE_RESET
     - The core is in reset
   * - 1
     - CAPTURE_BUSY
     - A capture is armed or in progress
   * - 2
     - ENGINE_BUSY
     - The engine is updating or separating a block. It rises in the cycle
       after a start's block is taken and falls one clk cycle after the
       engine hands the block's last separated word to the output buffer,
       which may still hold words that sep_ready has not taken.
   * - 3
     - WEIGHTS_STABLE
     - No update can change the weights until the next block's first update
   * - 4
     - P_VALID
     - The last block's final matrix is available to a block that keeps P
   * - 5
     - START_READY
     - A start written now would be accepted
   * - 8
     - START_REFUSED
     - Sticky: a start was refused
   * - 9
     - EXPONENT_SATURATED
     - Sticky: the matrix exponent reached an end of its range
   * - 10
     - DENOMINATOR_CLAMPED
     - Sticky: an update's denominator fell below 1 and was set to 1
   * - 11
     - MATRIX_SATURATED
     - Sticky: a matrix entry saturated on write-back
   * - 12
     - WEIGHT_SATURATED
     - Sticky: a weight saturated
   * - 13
     - P_RESTARTED
     - Sticky: a block that asked to keep P started from delta I
   * - 23:16
     - BLOCKS_DONE
     - Count of blocks whose last output word has been issued, modulo 256
   * - 31:24
     - STARTS_ACCEPTED
     - Count of accepted starts, modulo 256

The weight of tap j is w_j, for j = 2c (chain c, current sample) and
j = 2c + 1 (chain c, previous sample).

Responses
~~~~~~~~~

A write answers OKAY unless listed below, in which case it answers SLVERR
and changes nothing.

- A write to INFO, STATUS, a weight or an unmapped address.
- A FORGET write whose value lies outside 6 to 12, or has bits set above
  bit 3.
- A DELAY write with bits set above bit 11.
- A COMMAND write with START set while STATUS.CORE_RESET is set. A CLEAR
  in the same write is then also ignored.

Byte strobes select which bytes of a writable register change. A COMMAND
pulse needs byte 0 strobed. A FORGET or DELAY write is judged on the
register value that would result.

A read answers OKAY with the register's value, or SLVERR with zero data at
an unmapped address. COMMAND reads as zero.

Reading WEIGHT_I(j) also copies the current Q part of weight j into a
holding register, in the same cycle. A read of WEIGHT_Q(j) returns the
holding register when the most recent weight read was WEIGHT_I(j), and the
current Q part otherwise. The I and Q words read in that order therefore
always come from the same update.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while a capture is busy, or while the next bank is not free
     - The start is refused: the bus answers OKAY, nothing is armed,
       STATUS.START_REFUSED is set and STARTS_ACCEPTED does not change
   * - START while the core is in reset
     - SLVERR, no pulse
   * - START whose pulse meets the start of a core reset
     - Either accepted and then discarded by the reset, or lost; in both
       cases no block runs after the reset until a new start
   * - A core reset (``rst_n`` alone)
     - Every captured and running block is discarded, the output buffer is
       emptied and ``sep_valid`` falls, the weights return to zero, the
       sticky flags and counts clear and P_VALID clears. The registers on
       ``cfg_clk`` keep their values. The AXI4-Lite port keeps working
       and STATUS shows CORE_RESET
   * - A configuration reset (``cfg_rst_n`` alone)
     - CONTROL, DELAY and FORGET return to their reset values and a
       transfer in progress is dropped. The core goes on with the settings
       that its blocks latched at their starts, and no start or clear
       pulse is made by the reset
   * - Register writes during a capture or a run
     - Take effect at the next accepted start only
   * - Coefficient reads during updates
     - Each word is the weight's value at the read; an I then Q pair is
       consistent (see Responses); a sweep of all weights is one set only
       while STATUS.WEIGHTS_STABLE is high
   * - A register read and write at the same time
     - Both complete; their order is free, and a read of a register being
       written returns either the old or the new value
   * - CLEAR in the same cycle as a flag being set
     - The flag is set (the set wins)
   * - ``sep_ready`` low
     - Separation holds when the output buffer has no room; updates of the
       next block wait for separation to end; capture into a free bank goes
       on
   * - D larger than needed
     - Any D from 0 to 4095 is legal; the capture stays busy until the
       feedback window is full

Resets
------

Each reset must be held low for at least four cycles of its own clock
(``rst_n`` for four ``clk`` cycles, ``cfg_rst_n`` for four ``cfg_clk``
cycles). Each is synchronized by two flip-flops in its own domain, so the
logic behind it enters and leaves reset two cycles after the pin. While the
configuration logic is in reset the AXI4-Lite ready outputs are low and no
transfer is accepted. While the core is in reset no sample is captured and
``sep_valid`` is low. An AXI4-Lite transfer that begins in the first cycle
after the configuration reset ends is held by the port until it is taken,
and samples are captured from the third ``clk`` cycle after ``rst_n`` rises.
