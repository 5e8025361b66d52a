Run 003: datapath area
======================

Commit a4abf29. The transform now runs the A half through the same
32-point unit as the B half, on arrival, and keeps its result with its y
in a store whose eight slots each have their own clock gate. The search
and extrinsic stages register low bits once per block of 8, which works
because every transform value of one codeword has the parity of that
codeword's sum.

.. list-table::
   :header-rows: 1

   * - Unit (one engine)
     - Run 001
     - Run 003
   * - ``tpd_fht``
     - 29,694
     - 23,792
   * - ``tpd_search`` with ``tpd_top4``
     - 21,708
     - 21,167
   * - ``tpd_soft_out``
     - 11,161
     - 9,697
   * - Whole block
     - 174,672
     - 157,466

Cell area grew by 1.2%, because the store of transform values holds 2,525
more flops an engine than the store of inputs. The bit-exact datapath test
(90,436 vectors over all three codes, tie-heavy), the twelve testbench
runs and the group loop (40 cycles) passed on the result. A sorting
network for the top four of eight (1,986 cells against 1,301, 1.2 ns
slower) and a merge tree for the search's second cycle (7.9 ns deep) were
tried and dropped.
