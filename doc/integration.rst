Integration notes
=================

The separator is a flat hard macro. The chip places eight copies, one per
feedback receiver, each abutting its DPD cluster on the south edge. This
note lists what the chip team needs in order to place, connect and time a
copy.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make final``
     - streamed with the platform's layer map, cells kept as instances; the
       SRAM cells are empty, as the kit ships no layout for them
   * - DEF, database
     - ``make final``
     - the routed design with fillers, written before any extraction
   * - Netlist
     - ``make final``
     - the final netlist with scan inserted, without power pins
   * - LEF
     - not written yet
     - abstract of the routed block, pins on M5 (south) and M4 (west)
   * - Liberty, SS and FF
     - not written yet
     - one timing view per corner, each written in a session with that
       corner alone, from constraints without port driving cells
   * - SPEF
     - not written yet
     - parasitics of the final layout at each corner
   * - SDC
     - ``constraints/``
     - the block's own constraints by mode, for reference

The GDS, DEF and netlist of the first full pass (run full-1) exist; the
abstract, timing views and SPEF have no make target yet. Until the block is
signed off the views come from the best routed database, and the README
says which run made them.

The die is 244.080 x 152.550 um, frozen at RTL freeze (the specification,
section Floorplan).

Pins
----

The 548 south pins follow the DPD cluster's order given in the interface
document, section Pin placement: reference, feedback, then the separated
output, each bus chain 0 to 7, I then Q, LSB first. The clocks, resets,
AXI4-Lite and scan ports are on the west edge. The outline and the pins are
fixed at RTL freeze and do not move afterwards.

Clocks
------

``clk`` and ``cfg_clk`` must come from the same source, with ``cfg_clk`` a
divide-by-two of ``clk`` whose rising edges align with every second rising
edge of ``clk``. The block is timed with ``cfg_clk`` arriving at its pin 0 to
80 ps after ``clk`` (source latency, early and late), at every corner and in
both modes. The chip's clock tree must keep the two pins within that
window, because paths cross between the clocks in both directions.

In shift mode both clocks run at 200 MHz and in phase.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous to the block and each is
synchronized inside by two flip-flops. Each must be held low for at least
four cycles of its own clock. Either can be asserted alone; the interface
document, section Where requests meet, says what the other domain sees.

Power
-----

The grid is on M8 (horizontal) and M9 (vertical). The chip connects to the
M9 straps. The specification limits the block's static IR drop to 3% per
rail; in a hierarchy the drop of the chip's own grid adds to it, so the
chip's share must be budgeted on top of the block's figure in the run
table.

Test
----

Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, with ``scan_en``
and ``test_mode``. Chains 0 to 6 run on ``clk`` and chain 7 on ``cfg_clk``.
The scan flops have only an inverting output, so each chain inverts the
data an odd or even number of times as its length gives; the chain list in
the run records states the inversion of each chain.
