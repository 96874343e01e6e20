First synthesis and the taps per branch
=======================================

The first synthesis of the full RTL sets the taps per polyphase branch ``T``
(2 to 4) nearest the customer's estimate of 34,000 placed cells. Both runs
used the flow's own synthesis (``make synth``, flow/synth.tcl with Booth
multipliers, the Kogge-Stone adder map and the ABC area script) on the RTL of
commit 000b6fd, once as committed (``T = 3``) and once with only ``TAPS``
changed to 2. Logic cells leave out the buffers that ABC inserts, as the
flow's scan stage removes them.

.. list-table::
   :header-rows: 1

   * - T
     - Cells from synthesis
     - ABC buffers
     - Logic cells
     - Flops
     - Clock gates
   * - 3
     - 160,801
     - 81,360
     - 79,441
     - 8,861
     - 416
   * - 2
     - 133,983
     - 67,707
     - 66,276
     - 9,613
     - 412

Both are far above the estimate, so ``T = 2`` was set (commit 1bbfd6a), which
leaves 10 macros. The flop count came out higher at ``T = 2`` than at
``T = 3``. The cause was not looked into, since the restructuring below
replaced those units.

The cell counts showed where the area went. The transforms took about 6,200
cells each, every 16x16 multiplier about 2,000 because it was split into two
16x8 halves over two cycles, and the complex products of the phase aligner
and the mixer used four multipliers each. The data path was then restructured
with bit-identical results (commit ec8705c): whole 16x16 products with the
coefficient registered ahead, one shared butterfly in each 8-point
transform, and three-multiplier complex products. The same synthesis recipe
then gave 57,763 logic cells at ``T = 2``.

.. list-table::
   :header-rows: 1

   * - Unit (T = 2)
     - Logic cells before
     - Logic cells after
   * - sca_synth
     - 16,891
     - 13,329
   * - sca_analysis
     - 16,896
     - 14,313
   * - sca_mixer
     - 12,355
     - 8,172
   * - sca_phase
     - 8,603
     - 6,433

Unit counts are from synthesis of each unit alone and move by up to about
1,000 cells between functionally identical versions. The block is still
about 1.7 times the estimate. What is left is mostly the 14 multipliers that a
sample a cycle needs, the two transforms, and about 2,600 flops of
configuration registers.
