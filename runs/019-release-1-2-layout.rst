Run 019: release 1.2's layout, with and without engine regions
==============================================================

Three layouts of the release 1.2 RTL (commit 5f4ce0c: stage clock gates,
held operands, no extrinsic write in the last pass) were built in one
folder and judged by sign-off's power and slack checks alone.

A. The RTL on release 1.1's flow scripts. The outline script still sized
   the core from the synthesized cells at that point, so this die came out
   at 3577.92 x 2385.18 um, 0.3% over the frozen one.
B. As A, with the post-route repair on sign-off's extraction, the reset
   trees kept from repair, and a placement region per engine (the plan's
   Placement regions, removed before the clock tree).
C. As B without the regions, and with the outline frozen at release 1.0's
   core (commit 4e26581). This is the release layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B (regions)
     - C (release)
   * - Setup at placement, slow (ns, flow)
     - -0.328 (total -4.5)
     - -0.480 (total -118.4)
     - see run 020
   * - Setup after the clock tree / at global route (ns, flow)
     - +0.258 / +0.246
     - -0.090 / +0.110
     - see run 020
   * - Final setup at slow (ns)
     - +0.038 (flow), +0.0208 (sign-off)
     - -0.096 (flow on sign-off's extraction)
     - see run 020
   * - Final hold at fast (ns)
     - +0.084 (flow), +0.0891 (sign-off)
     - +0.035 (flow)
     - see run 020
   * - Power (mW, sign-off)
     - 277.86
     - 280.70
     - see run 020
   * - Nets / clock tree (mW, breakdown)
     - 64.58 / 32.84
     - 65.71 / 34.14
     - see run 020

In A the power fell from release 1.1's 376.7 mW to 277.9 mW, 26% less.
``scripts/power_breakdown.py`` on A's power run shows where: the search
went from 35.4 to 16.5 mW (engine 0) and from 32.1 to 14.1 mW (engine 1),
the soft output stage from 14.4 to 6.3 and from 12.4 to 5.5 mW, the clock
tree from 45.5 to 32.8 mW, flop clock pins from 49.0 to 30.4 mW in all,
nets from 92.7 to 64.6 mW, and the SRAMs from 54.0 to 48.9 mW. Sign-off's
mutants on the RTL (1,094 s) caught 30 of 30 and 16 of 20 control mutants,
the four survivors being release 1.1's.

Regions
-------

The regions held each engine's 86,000 cells to its half: 64.4% and 64.7% of
the free rows at the floorplan, 68.8% and 68.6% after placement repair
(``report_regions``). The placed picture showed the engines apart, engine 1
no longer spreading west of the centre line. But the search stages' paths
(``u_search.group_high_q`` to ``index_word0_q`` and ``mag_high_q``) came
out of placement 0.15 ns worse, with a total of -118 ns against -4.5 ns,
and the post-route repair, which started at -0.157 ns on sign-off's
extraction, ended at -0.096 ns. Power rose by 2.8 mW: nets by 1.1 mW and
the clock tree by 1.3 mW. An earlier trial of the regions on release 1.1's
function had kept the groups through the clock tree, whose builder then
held its buffers inside them: skew rose from 0.17 to 1.80 ns and setup at
the clock stage fell to -2.74 ns. Without the regions (C) the same flow
meets timing, so the release flow has none.

Not covered: the die of A and B was 0.3% larger than the frozen outline,
which the view check against release 1.1's abstract found, so their
figures are only indicative for C.
