Run 001: first synthesis at full size
=====================================

Commit f076fd5, IHP slow corner (1.08 V, 125 C), register policy keep,
``NUM_ENGINES`` = 2, both engines and all 14 SRAMs.

The first synthesis gave 174,945 cells, 14 of them SRAMs, and 32,193
flops. That is 52% over the plan's estimate of 115,000 and about 17% over
the 150,000 cells that the sign-off machine is known to handle at 130 nm
(design review R6). It is within the locked ceiling of 230,000.

.. list-table::
   :header-rows: 1

   * - Unit (one engine)
     - Cells
   * - ``tpd_fht``
     - 29,694
   * - ``tpd_search`` with its ``tpd_top4`` selectors
     - 21,667
   * - ``tpd_tile_in``
     - 12,745
   * - ``tpd_soft_out``
     - 11,161
   * - ``tpd_tile_out``
     - 7,270
   * - ``tpd_engine`` own logic and ``tpd_iter_ctrl``
     - 3,626

The two engines' datapath is most of the block. The transform recomputes
the A half at every B half (4,416 adder bits an engine, about four cells a
bit, since the library has no full-adder cell), and its A store holds its
values with multiplexers because the library has no enable flop.

``NUM_ENGINES`` stays 2, because one engine gives a frame every 1,193
cycles against the 675 that the throughput goal allows. The transform is
being restructured to share one 32-point unit between the A and B halves,
with one clock gate per store slot.

The sky130 reference synthesis of the same RTL (ss_100C_1v60, SRAM at its
only typical view) gave 168,591 cells and 4.261 mm2 with the SRAMs, an
estimate because of the typical-only SRAM view.
