Run 024: release 1.3's layout at 5.918 ns, three attempts
=========================================================

Netlist B of run 023 (the release 1.3 RTL, synthesized at 5.918 ns) taken
from placement to the GDS at 12 threads, with the clock tree, routing and
repair of release 1.2's flow, the reset feed and the placement of the plan's
Speed grade section. Figures are the flow's final reports on OpenROAD's
extraction, and ``make speed-report`` on the final layout, which gave the
same worst slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1: flow as committed
     - 2: global route repair with 0.6 ns in hand
     - 3: synthesis at more effort
   * - Setup at slow after the tree / global route / detailed route (ns)
     - -0.280 / +0.148 / -0.589
     - -0.280 / +0.036 / -0.632
     - as 1
   * - Final setup at slow, WNS / TNS (ns), failing endpoints
     - -0.364 / -28.23, 168
     - -0.494 / -21.32
     - as 1
   * - Hold at slow / fast (ns)
     - +0.171 / +0.045
     - +0.178 / +0.048
     - as 1
   * - Cells, utilization
     - 230,960, 68.89%
     - 235,947, 70.00%
     - as 1
   * - Insertion delay at slow (ns)
     - 2.985
     - 3.001
     - as 1
   * - Final DEF
     - ``46c02a7b``
     - ``e327a65b``
     - ``46c02a7b``

1. The flow as committed. Setup at slow misses by 0.364 ns on 168
   endpoints: the search's second stage (156 endpoints, ``mag_high_q``,
   ``index_word0_q``, ``out_neg``, ``index_word1_q``, -0.364 to -0.230 ns)
   and the live first write of a group from the soft output stage to the
   extrinsic SRAMs' ``A_DIN`` (10 pins, -0.306 ns), with two transform
   endpoints at -0.075 ns. The SRAM read captures have +0.071 ns with a lead
   of 0.663 ns, gate enables +1.456 ns, port inputs +0.375 ns, outputs
   +1.570 ns, reset recovery +2.881 ns; hold at fast +0.045 ns, SRAM input
   hold +0.234 ns. Fast and shift mode pass. Against release 1.2's layout
   at 5.918 ns (run 022, -0.535 ns on 1,527 endpoints) the worst slack is
   0.17 ns better and the failing endpoints a ninth.
2. The global routes read setup 0.74 ns better than the detailed routes on
   the same paths, so the repair at global route kept 0.6 ns in hand in
   place of 0.05 ns. It added 5,000 cells, took utilization to 70%, and the
   search's paths came out of detailed routing worse (-0.494 ns), with the
   insertion delay 1 ps over 3.0 ns. Not kept.
3. Synthesis at its highest effort but one built the netlist again, found
   it 0.2% worse by its own estimate and kept the medium build, so the
   layout came out as in 1 (same final DEF). Not kept.

Sign-off's power check on layout 1 (``--only power``, 710 s) gives 308.88
mW on the testbench workload at 5.918 ns, against the goal of 339 mW:
1.828 nJ a cycle against release 1.2's 279.9 mW at 6.51 ns, 1.822 nJ a
cycle (run 020), 0.3% more energy a cycle for the timing measures and
the new synthesis together.

The reset feed is built as planned: the synchronizer's net takes 3
buffers, depth 1, no chain (reset report), against 20 repeaters, depth 9
and a chain of 7 in release 1.2 (run 020); recovery at slow has +2.893 ns.

What limits setup is the depth of the search's merge, 5.7 ns of cells with
under 0.1 ns of wire in release 1.2 (run 022), which the saturating count
shortened by about 0.17 ns after layout, against 0.43 ns when synthesized
alone; and the live first write, whose path to ``A_DIN`` loses the SRAM
clocks' lead, which the reads need (+0.071 ns).

.. image:: layout-1.3-run024.png

Layout 1 (final DEF ``46c02a7b``, rebuilt so by CI from a clean clone of
commit fd3f6a9), drawn by ``flow/tpd/image.tcl`` at 5 um a pixel as
``make layout-picture`` draws it.
