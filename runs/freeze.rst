RTL freeze
==========

The RTL is frozen at commit 083cbe9. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit and in a run record, and the outline and pins stay as they are.

What is frozen
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen as
   * - RTL
     - rtl/ of commit 083cbe9, LANES = 2
   * - Outline
     - die 244.080 x 152.550 um, core 239.760 x 148.230 um, fixed in
       flow/floorplan.tcl from the synthesized area of f333873 (9,394.2 um2)
   * - Pins
     - south edge in the DPD cluster's order (548 pins), AXI4-Lite, clocks,
       resets and scan on the west edge, placed by flow/floorplan.tcl
   * - Scan ports
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]

The last RTL changes and their reasons
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6f887c1
     - renormalizer register ahead of the operand stage; result register in
       the write-back path; pass B one cycle later at L = 4
     - place-l2b's report: operand stage at -528 ps, write-back users at
       -230 to -300 ps (runs/place-first.rst)
   * - 6f887c1
     - keep-P damage note; no exponent step in a block's lead-in
     - the specification's section Keeping P and the model had the rule and
       the RTL did not; engine case `damage` fails on the old rule. The
       lead-in repeated the previous block's saturation pulse.
   * - 083cbe9
     - separate rounding of entry and weight operands, select after
     - place-l2c's report: operand stage at -64 ps after repair
       (runs/place-closure.rst)

Coverage
--------

``signoff run signoff/dpd_separator.toml --only coverage`` on the frozen RTL
(run at commit 559c5bb, whose RTL is 083cbe9's):

::

   lines     99.72 % (at least 90), 1067 of 1070 covered; not rtl/dpd_sequencer.sv:506,
             rtl/dpd_sequencer.sv:507, rtl/dpd_sequencer.sv:508
   branches  99 % (at least 90), 396 of 400 covered; not rtl/dpd_gain_step.sv:42 (cond_then),
             rtl/dpd_reset_sync.sv:18 (cond_then), rtl/dpd_sequencer.sv:487 (cond_then),
             rtl/dpd_sequencer.sv:506 (elsif)

No exclusion is used. The uncovered points are the exponent's saturation at
the bottom of its range, the gain step's clamp of an over-long right shift,
the reset synchronizer's test-mode bypass, and an all-zero largest entry at
the shift step. Coverage now runs in CI with the bench and the mutants.
