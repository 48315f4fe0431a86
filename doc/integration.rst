Integration notes
=================

The separator is a flat hard macro. The chip places eight copies, one per
feedback receiver, each abutting its DPD cluster on the south edge. This
note is for the top-level team and says how to place, power and time a
copy, and which views to use.

Outline and pins
----------------

The outline is 244.080 x 152.550 um (37,234.4 um2), frozen at RTL freeze
together with the pins (the specification, section Floorplan). Rows,
tracks and the SRAM origins inside share a 2.16 um grid, so a copy should
be placed in orientation R0 at an origin on that grid. Any other
orientation would turn the stream pins away from the DPD cluster or
reverse their order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch
   * - South
     - M5, 0.024 x 0.5 um
     - the 548 stream pins, centres at x = 3.180 to 240.924 um
     - 0.432 or 0.480 um, on the 0.048 um M5 track grid
   * - West, upper
     - M4, 0.5 x 0.024 um
     - ``cfg_clk``, ``cfg_rst_n`` and the AXI4-Lite port, y = 99.9 to
       149.4 um, above the reference SRAMs
     - 0.47 to 0.53 um, on the 0.048 um M4 track grid
   * - West, lower
     - M4, 0.5 x 0.024 um
     - ``clk``, ``rst_n`` and the test ports, y = 3.2 to 9.9 um
     - 0.34 to 0.38 um, on the 0.048 um M4 track grid
   * - North, east
     -
     - none
     -

The south pins follow the DPD cluster's order given in the interface
document, section Pin placement: reference, feedback, then the separated
output, each bus chain 0 to 7, I then Q, LSB first. ``make
check-views-order`` compares the abstract's south edge with that table.
Every pin starts at its edge and is 0.5 um long. The abstract's
obstructions begin 0.44 to 0.46 um inside the edge, over the inner end of
each pin, so the top must reach each pin from outside the outline.

Signals inside the block use M1 to M7, and the abstract obstructs M1 to
M9 wherever the block has metal. The top should route nothing over the
block below M9.

Power
-----

The block's grid ends in vertical M9 straps, 1.6 um wide on a 10.8 um
pitch, which are its supply pins. Measured from the block's origin, the
left edges of the VSS straps are at x = 3.52 um and those of the VDD
straps at x = 8.92 um, plus multiples of 10.8 um, and all
run over the core's height (y = 2.12 to 150.43 um). Horizontal M8 straps
inside the block tie the SRAM straps to M9. They are obstructions in the
abstract, not pins.

The top's grid must bring M9 straps of the same width and pitch over the
block, each exactly on a block strap of its own net, so that the two
overlap. The top's M8 straps stop at the outline. With the block at an
origin x0, the top's VSS straps must have their left edges at
x0 + 3.52 + 10.8 k um.

The specification allows 3% static IR drop per rail. The block's share is
1.83% (12.8 mV at the typical corner's 0.7 V) on VDD, which leaves 1.17%
(8.2 mV) for the top's grid and bumps up to the block's pins. It is the
drop that run rel12's sign-off measured inside the layout these views
describe, with the workload's 78.7 mW and the block fed at all of its M9
pins, so it holds only where the top's straps meet every block strap; a
new layout comes with new views and its own figure.

Clocks
------

``clk`` (1.125 GHz) and ``cfg_clk`` (``clk`` divided by two) must come
from the same source, with the rising edges of ``cfg_clk`` on every second
rising edge of ``clk``. The block was signed off with ``cfg_clk`` arriving
at its pin 0 to 80 ps after ``clk`` (source latency, early and late), at
every corner and in both modes. Paths cross between the two clocks in both
directions, so the top's tree must keep the two pins inside that window.
A later ``cfg_clk`` takes hold margin from the paths from ``clk`` into the
``cfg_clk`` registers and setup margin from the paths back, and an earlier
one does the reverse. Neither case was timed.

The block's own trees add the insertion delays below (mean arrival at the
registers, from the views' sessions of run rel12). The Liberty models
carry the insertion delay as clock-tree arcs on ``clk`` and ``cfg_clk``,
so the top can balance its own registers against the block's.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - 393.7
     - 247.1
   * - ``cfg_clk``, with its 40 ps mean source latency
     - 457.3
     - 284.0

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous to the block, active low, and
each enters a two-flop synchronizer in its own clock domain. Each must be
held low for at least four cycles of its own clock. Either can be asserted
alone; the interface document, section Where requests meet, says what the
other domain sees. The block times each reset pin to its synchronizer
within one period of that clock.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Constraints
   * - func
     - 0, 0
     - ``clk`` 888.889 ps, ``cfg_clk`` 1,777.778 ps
     - ``constraints/func.sdc``
   * - shift
     - timed from the port, 1
     - both 5,000 ps, in phase
     - ``constraints/shift.sdc``

The port budgets are the time outside the block. They count from the
block's mean register clock, not from its clock pin, so the top's input
and output delays at a copy are the budget plus the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func budget (ps)
     - shift budget (ps)
   * - ``ref_*``, ``fb_*``, ``sep_*``
     - ``clk``
     - 355
     - 2,000
   * - ``s_axi_*``
     - ``cfg_clk``
     - 980
     - 2,000
   * - ``rst_n``, ``cfg_rst_n``
     - own clock
     - one period of its clock (set_max_delay)
     - 2,000
   * - ``scan_in``, ``scan_out`` of chains 0 to 6, and of chain 7
     - ``clk``, and ``cfg_clk``
     - 444.444
     - 2,000
   * - ``scan_en``
     - both
     - held at 0
     - 2,000
   * - ``test_mode``
     - both
     - held at 0
     - held at 1

The two test enables have no functional budget. Freed in func, they miss
setup by 459.2 ps (``scan_en``, at a clock gate's test enable, since the
gates sit near the roots of the trees) and by 806.4 ps (``test_mode``,
through the reset bypass to ``s_axi_wready``), and ``test_mode`` misses
hold at FF by 14.1 ps (run rel12, design figures). The top must therefore
hold both at 0 in func. Shift mode times ``scan_en`` from its port to
every scan flop, its fall before a capture edge included (run rel12:
setup +2,197.6 ps at SS, hold +13.7 ps at FF). ``test_mode`` is timed in
neither mode, so the top must change it only while ``clk`` and
``cfg_clk`` are stopped.

The block was timed with a BUFx2 driving each input, a BUFx4 driving each
clock and 3 fF (streams) or 5 fF (the rest) on each output. The timing
views keep the BUFx2 on the data inputs and leave the clock drivers and
the output loads out, so the top's own clock drivers and loads apply
(Timing views, below).

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with
``scan_en`` and ``test_mode``. Chain 7 holds the 148 ``cfg_clk`` flops,
and chains 0 to 6 hold the ``clk`` flops, 1,607 or 1,608 each (run rel12).
A tester must shift at least 1,608 cycles to load a pattern. The scan
flops have only an inverting output, so each chain inverts the data an odd
or even number of times as its length gives.

SRAM models
-----------

The eight SRAMs are the kit's fakeram macros, whose Liberty has a typical
corner only. The block times them at SS and FF from that view, with twice
the cells' derate on their arcs (0.90 early, 1.10 late) and 10% more setup
and hold. Their timing, power and leakage in every view are therefore
estimates. The kit has no layout for them, so the GDS holds them as empty
cells.

Views
-----

``make views`` writes every view into ``build/views/`` from the final
database and the parasitics that the sign-off command's extraction wrote
for it (``make signoff`` runs that extraction alone first, then the views,
then the full sign-off run, whose rebuilt check compares the committed
views with these). It stops if either is missing, or if the final database
is not the one that was extracted. The timing views are written in one
OpenROAD session each, with that corner alone, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``dpd_separator.gds``
     - the signed-off stream, SRAM cells empty
   * - LEF
     - ``dpd_separator.lef``
     - abstract with outline, pins and obstructions on M1 to M9
   * - Liberty, SS and FF
     - ``dpd_separator_SS.lib``, ``dpd_separator_FF.lib``
     - functional mode on the routed block with its SPEF, without port
       drivers; area is the outline, leakage the whole block's
   * - Netlist
     - ``dpd_separator.v``, ``dpd_separator_physical.v``
     - without and with filler and tap cells
   * - SPEF
     - ``dpd_separator_SS.spef``, ``dpd_separator_FF.spef``
     - the sign-off command's extraction
   * - SDC
     - ``dpd_separator_func.sdc``, ``dpd_separator_shift.sdc``
     - each mode's constraints written out on the routed block, with every
       port budget's reference register named

The LEF and the two Liberty models are also committed under ``views/``.
They come from run rel12: ``make views`` built them from the final
database of the flow at commit 094734f and the sign-off command's
extraction of it, and they were committed in c183957, the commit that
the sign-off command passed.
``make update-views`` copies a new build into ``views/``.

``make check-views`` reads the views back. The pin and order checks read
the committed views, and the model check reads the SS model that ``make
views`` built from the same database and SPEF as its flat timing:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``check-views-pins``
     - OpenROAD reads the LEF and both models, places the block in an empty
       die, and compares every pin with the database by name, layer and
       shape. Each model must have the LEF's pins and directions, a
       capacitance and an arc on every port except the test enables, the
       unread address bits and the constant response bits, the outline's
       area and a leakage.
   * - ``check-views-model``
     - OpenSTA times the SS model under ``constraints/func.sdc`` and
       compares each port's setup slack with flat timing of the final
       netlist and its SS parasitics. The two count the budgets from
       different clock points, so the check takes each port's outside
       arrival out of both and allows 10 ps between them. The model's
       comment carries a digest of the database and SPEF it was written
       from, and the check compares no port if flat timing read others.
   * - ``check-views-order``
     - ``scripts/pin_order.py`` prints the south pin order of the LEF and
       compares it with the interface document's table.

``make check-views-fault`` runs each of them on a damaged copy (``clk`` on
M6 in the LEF, 60 ps more setup on ``ref_valid`` in the SS model,
``ref_data[3]`` and ``ref_data[4]`` swapped in the LEF) and fails unless
each check fails and names the damage.

Timing views
~~~~~~~~~~~~

Each Liberty model is written by OpenSTA's ``write_timing_model`` in one
corner's session, in functional mode, from the routed block and its SPEF.
An input carries a scalar setup and hold value against the clock of its
registers, an output a clock-to-output arc indexed by its load, and
``clk`` and ``cfg_clk`` carry the insertion delay as clock-tree arcs. The
arcs start at the block's pins, and every delay inside the block, from
the pin through its own net and tree, is in them.

A top reads a model as follows:

* The setup and hold values already contain the block's OCV (0.95 early
  and 1.05 late, with the SRAM derates of the functional constraints).
  The top must not derate them again, so it sets no ``-cell_check``
  derate on the block.
* The clock-to-output arcs are nominal. The top derates them like its own
  cells, which a plain ``set_timing_derate -early 0.95 -late 1.05`` does.
* The top's own cells drive ``clk`` and ``cfg_clk`` into the pin
  capacitance of the model (20.8 fF on ``clk`` in rel12's SS model).
  The model was written with an ideal edge at the clock pins.
* The input values assume a BUFx2 at each input, as in sign-off, and
  count from that driver's output. The top times its driver into the
  pin capacitance itself. A slower edge costs setup margin that the model
  does not show (in run full-1, a 31 ps edge on ``ref_data[110]`` added
  11 ps through its first gate).
* The pin capacitances and the output tables hold the block's own nets
  only, so the top adds its loads on the outputs as usual.

Two settings of the views session make this so. ``write_timing_model``
sets every derate aside while it runs, so its setup and hold values are
nominal, and the top never derates a check. On ``ref_valid`` at SS in run
full-1, for example, the tool wrote 63.7 ps of setup, while its worst
path, with an ideal edge at the pin, had a derated data delay of 459.6 ps
against an early capture clock of 385.5 ps and a 31.7 ps setup time, which
makes 105.9 ps (108.3 ps with the BUFx2's edge). ``flow/views.tcl``
therefore takes every setup and hold value again from the derated paths of
its port, with the tool's own arithmetic. It also measures the data delay
from the output of the input's BUFx2. The clock-to-output arcs keep the
tool's nominal values. Second, ``constraints/views.sdc`` drops
``set_load``, because with the SPEF loaded the tool's clock-to-output
tables started from delays that already held the 3 fF, and the top's load
was then counted a second time (592.3 ps instead of 583.4 ps nominal on
``sep_valid`` at 3.2 fF, run full-1).

``check-views-model`` compares each model with flat timing of its own
run as follows, in ps of setup slack with the outside arrival taken out
(model minus flat):

.. list-table::
   :header-rows: 1

   * - SS model
     - Inputs
     - Outputs
     - Ports over 10 ps
   * - full-1, nominal checks, ``set_load`` in the session
     - +21.8 to +48.0
     - -20.3 to -10.9
     - 657 of 658
   * - full-1, checks with OCV after the BUFx2, no ``set_load``
     - -2.7 to +14.8
     - -4.3 to +4.7
     - 3 of 658
   * - rel12, as the line above (largest difference read from the check's
       summary line; the ranges were not extracted)
     - largest +9.5
     -
     - 0 of 658

On full-1 the check still failed at ``rst_n`` (+14.8), ``ref_data[93]``
(+10.4) and ``ref_data[86]`` (+10.3); the tolerance stays at 10 ps. The
cause is a limit of a Liberty model, whose pins are lumped capacitances. A
driver at the top sees the pin's capacitance but not the resistance of the
block's net behind it, and on a long net that makes the driver faster than
it is. In run full-1, on ``rst_n`` (14.0 fF), a BUFx2 took 50.0 ps into
the routed net and 39.2 ps into the model's pin. On ``clk`` the BUFx4 took
46.9 ps into the routed net, against 29.8 ps into the pin plus the model's
24.2 ps from the pin to the first buffer, so the model's capture clock is
late by about 7 ps, and every input reads that much more slack. Until the
model carries that resistance, a top should allow 15 ps of setup at the
block's inputs. Hold at FF was not compared.

The comparison only means something for a model and a netlist of the same
layout. In run rel1, ``make signoff`` compared the committed model of
full-1 with rel1's flat timing, and 602 of 658 ports came out up to 124 ps
apart because the layout had changed (Closure of the routed block, The
views' model check). The check therefore reads the model of its own build.
