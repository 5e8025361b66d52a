Run 005: clock tree and global route
====================================

Commit 5f89477 (flow) on the RTL of commit 246b518, ``make grt``.

The tree hangs each SRAM clock pin on a buffer of its own at the tap, so
that the long wire to the macro hangs on that buffer; straight on the tree
they cost 1 ns once routed. Clock trunks are held to Metal4 and Metal5,
which saved about 0.9 ns of latency at global route. The synchronized
reset had run through chains of up to 45 buffers (8.4 ns against a
6.1 ns budget); the synchronizer is now placed at the core centre and the
reset net is built as a tree of 8-pin clusters.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Placement
     - Clock tree
     - Global route
   * - Setup WNS / TNS (ns)
     - -0.57 / -29.4 (ideal clocks)
     - +0.011 / 0
     - -0.613 / -12.6
   * - Hold WNS slow / fast (ns)
     - not repaired
     - +0.21 / +0.04
     - +0.08 / -0.21
   * - SRAM input hold slow / fast (ns)
     - -0.42 / -0.19, 62 pins
     - +0.37 / +0.14
     - +0.43 / +0.20
   * - Insertion delay / skew (ns)
     -
     - 2.56 / 0.19
     - 3.07 / 0.60
   * - SRAM clock lead (ns)
     -
     - 0.55
     - 0.61
   * - Cells / utilization
     - 209,573 / 65.0%
     - 227,868 / 67.8%
     - 226,698 / 67.7%

Global route left 1,913 edges over the capacity that remains after the
layer adjustments (1.8% of the die), with nets detouring up to nine times
their length around the strips beside the SRAM columns and the channel
mouths. That costs 1.5 to 2 ns against the tree's estimate, and a second
repair round went back to -2.17 ns, so detailed routing was not started
on this database. A trial detailed route of a scratch copy gave no router
violation and no antenna violation, with WNS -1.31 ns at slow.

The worst groups at global route are the clock-gate enables of the
corner-turn bank slots (-0.61 ns) and the reset recovery into the
engines. Both go back to the RTL (enables straight from registers, a reset
pipeline stage per engine); the congestion goes to the floorplan.
