Run 006: channel blockages, post-route repair and first GDS
=============================================================

RTL of commit cdce043 (per-engine reset registers, clock-gate enables from
registers) with the flow as committed in b9ba077, ``make gds final-image``,
8 threads.

Global route of run 005 overflowed beside the SRAM columns. The congestion
report put nearly all of the overflow in horizontal edges at the open end of
each channel (x 600 to 800 um for engine 0, 2800 to 2900 um for engine 1),
and in vertical edges of the 20 um die margin past the columns' outer ends.
Most nets there were repair buffers and corner-turn bank, transform and
capture nets. The placer had filled the channels with engine logic at the
global density, so every net of that logic left through the channel mouth,
which has only Metal3 and Metal5 across it.

We made these changes to the floorplan:

- Each channel is 100 um instead of 80 um.
- Soft placement blockages cover each channel except a 24 um strip along
  the SRAM pins (capture flops and write registers), and a 50 um strip
  beside each column's open side. The strip reaches one channel height
  below the column. A density cap (partial blockage) was tried first, but
  legalization treated it as hard and moved cells by up to 625 um (WNS
  -9.4 ns at placement).
- The core margin across is 30 um, since the last edges over capacity were
  in the 20 um margin at the columns' lowest corners.

Repair at global route now keeps 0.05 ns of setup and 0.03 ns of hold in
hand. A new stage (``eco``) repairs setup and hold on the extracted routes.
It places only the new and resized cells, takes up the wires of the touched
nets and routes them again. Fill then goes in, and the final stage and the
GDS read the result of that stage.

The tree builder buffers the net from the clock pin to the root buffer.
Taking these cells out did not help, because repair put a buf_8 back, and
the root output came at 0.74 ns instead of 0.70 ns. The chain was kept.

Before and after on the RTL of run 005 (same netlist):

.. list-table::
   :header-rows: 1

   * - Global route, slow corner unless noted
     - Run 005
     - Channel blockages
   * - Overflowing gcell edges
     - 1,913
     - 0
   * - Setup WNS / TNS (ns)
     - -0.613 / -12.6
     - +0.085 / 0
   * - Hold WNS fast (ns)
     - -0.211
     - +0.080
   * - Insertion delay / skew (ns)
     - 3.07 / 0.60
     - 2.75 / 0.23

Stages of this run (175,030 synthesized cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Route
     - Repair
     - Final
   * - Setup WNS / TNS slow (ns)
     - -1.877 / -67.0
     - +0.069 / 0
     - +0.212 / 0
     - +0.065 / 0
     - +0.065 / 0
     - +0.065 / 0
   * - Hold WNS slow / fast (ns)
     - -0.432 / -0.198
     - +0.183 / +0.029
     - +0.224 / +0.071
     - +0.165 / +0.051
     - +0.239 / +0.079
     - +0.239 / +0.079
   * - Insertion delay slow (ns)
     -
     - 2.722
     - 2.838
     - 2.777
     - 2.778
     - 2.778
   * - Skew slow / fast (ns)
     -
     - 0.177 / 0.164
     - 0.237 / 0.193
     - 0.255 / 0.117
     - 0.255 / 0.117
     - 0.255 / 0.117
   * - SRAM clock lead slow / fast (ns)
     -
     - 0.459 / 0.030
     - 0.671 / 0.195
     - 0.673 / 0.265
     - 0.673 / 0.265
     - 0.673 / 0.265
   * - Overflow / DRC / antenna
     -
     -
     - 1 edge
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Cells / utilization
     - 209,847 / 65.3%
     - 228,332 / 68.1%
     - 234,518 / 68.7%
     - 234,520 / 68.7%
     - 235,703 / 68.8%
     - 235,703 / 68.8%
   * - Run time (s)
     - 56
     - 81
     - 23
     - 76
     - 37
     - 17

The whole flow from synthesis to GDS took about 7 minutes. From the clock
tree on, every stage meets setup and hold at both corners. At placement,
with ideal clocks, the worst group is engine 1's corner-turn bank into the
transform (-1.88 ns, 145 endpoints). Repair after the tree closes it. On an earlier state of the same RTL change, the route came out at
-0.232 ns. The repair stage brought that back to +0.046 ns by sizing up 64
cells. Here the route met setup, and the repair stage only added 1,183
hold buffers for the SRAM and route margins.

Global route still lists one edge in the open core that is one track over
the adjusted capacity. The edge still has free tracks, and detailed routing
left no violation there. The router's wiring has two loops on Metal1
(nets ``_036855_`` and ``net3479``), which were there before the repair
stage ran.

Not checked yet: antenna diodes at the SRAM inputs, which ``check_antennas``
cannot see, and a full sign-off run on this layout.
