Run 017: release 1.1, the ECO's whole sign-off
==============================================

Three runs in one clean clone whose ``build/`` was an empty link under
``/var/cache``:

1. ``make signoff`` at commit 1608a7d, from 14:38 UTC. It rebuilt release
   1.0 to its GDS (final DEF MD5 ``cb0f6e0c``, run 015's), made the ECO
   (final DEF MD5 ``6a22e7c3``, run 016's), its views and its timing and
   reset reports, and ran every own check, in 30 minutes. The sign-off
   command refused the ``--record`` that was passed with ``--release``
   ("CI and releases compare figures with the record; write it in a run of
   your own"), as in run 013, so that step and the comparison that reads its
   report failed; every other step passed (below).
2. The figures of release 1.1 were recorded on that build, in a run of
   their own (3,749 s), and ``runs/signoff.csv`` was committed (6637e36):

   .. code-block:: text

      signoff run signoff/tpd_eco.toml --only slack,clocks,power,ir,placement,routing,constrained,exceptions,sdc,size,bench -j 2 --record
      figures: bench_frame_cycles=563 synth_cells=1.7494e+05 die_area_um2=8.5067e+06 core_area_um2=8.2034e+06
      cell_area_um2=4.2966e+06 wire_length_um=1.7088e+07 power_mw=376.72 period_ns=6.51 setup_slack_ns=0.05286
      hold_slack_ns=0.079231 timed_endpoints=1.5759e+05 exceptions=8 excepted_endpoints=3172 max_delays_ns=13

   All eleven groups passed.
3. ``make signoff`` again in the same folder at commit 6637e36, from 16:14
   UTC. The flow stages, the ECO and the views were up to date by content;
   the patched copy of the sources was made again, since the commits between
   add a script and a rule to the copied files, and its synthesis input was
   unchanged. Then ``signoff run signoff/tpd_eco.toml --release -j 2`` and
   every own check.

Sign-off with the release bars
------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  placement    3 of 3 items passed, 726 s
   PASS  grid         7 of 7 items passed, 811 s
   PASS  frozen       7 of 7 items passed, 1066 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 72 changes
   PASS  crossings    4 of 4 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 3696 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          6 of 6 items passed, 3889 s
   PASS  macros       7 of 7 items passed, 3893 s
   PASS  coverage     3 of 3 items passed, 3908 s
   PASS  bench        15 of 15 items passed, 4095 s
   PASS  electrical   19 of 19 items passed, 5129 s
   PASS  parasitics   3 of 3 items passed, 5132 s
   PASS  corners      12 of 12 items passed, 5140 s
   PASS  slack        39 of 39 items passed, 5141 s
   PASS  lvs          10 of 10 items passed, 5179 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  power        3 of 3 items passed, 5521 s
   PASS  ir           2 of 2 items passed, 6247 s
   PASS  exceptions   3 of 3 items passed, 6522 s
   PASS  constrained  19 of 19 items passed, 6524 s
   PASS  clocks       10 of 10 items passed, 6524 s
   PASS  sdc          20 of 20 items passed, 6524 s
   PASS  gatesim      24 of 24 items passed, 7269 s
   PASS  routing      6 of 6 items passed, 7478 s
   PASS  mutants      2 of 2 items passed, 8521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 41 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=563 synth_cells=1.7494e+05 ... setup_slack_ns=0.05286 hold_slack_ns=0.079231 ...
   SIGNOFF PASS tpd-eco: 33 passed; not applicable: levels

The run took 8,521 s. The frozen check gave the figures of run 016 (379
cells added, 21 removed, 0 resized, 0 moved, 934 nets rerouted), and the
goals group passed all seven: those five, the frame interval and the die
area. Mutants: 30 of 30 caught, control 16 of 20; the four survivors are release 1.0's (verification
notes, Mutant survivors). DRC ran the kit's deck without its extra rules
and without density, as for release 1.0.

Before and after
----------------

Release 1.0's figures are run 015's sign-off, release 1.1's this run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Synthesized cells (sign-off's count)
     - 175,016
     - 174,937
   * - Placed cells, cell area
     - 235,251, 4,289,815 um2
     - 235,609, 4,296,590 um2
   * - Worst setup, func, slow
     - +0.05482 ns
     - +0.05286 ns
   * - Worst hold, fast
     - +0.079231 ns
     - +0.079231 ns
   * - Port register skew, slow (mean clock arrival)
     - 0.110 ns (2.406 ns)
     - 0.109 ns (2.407 ns)
   * - Clock pin slew, typical
     - 56.6 ps
     - 72.2 ps (``u_iter_ctrl.res_info[29]`` of engine 0, a new flop)
   * - Power, testbench workload, typical
     - 376.2 mW
     - 376.7 mW (internal 260.1, switching 116.5, leakage 0.06; clock 45.5,
       SRAMs 54.0)
   * - Static drop, VDD / VSS
     - 0.125% / 0.134%
     - 0.125% / 0.134%
   * - Wire length, vias
     - 17.02 m
     - 17.09 m, 1,922,232 vias
   * - Timed endpoints, excepted
     - 157,226, 3,060
     - 157,590, 3,172
   * - Scan chain lengths
     - 2,381 to 2,382
     - 2,381 to 2,401
   * - Frame interval
     - 563 cycles
     - 563 cycles

The power rose by 0.5 mW (0.14%) for 358 more placed cells. The activity
comes from a simulation without cell delays, so glitch power is left out
(sign-off's note).

Own checks
----------

From the first ``make signoff`` (commit 1608a7d), every step but the two
named above passed:

- View check of release 1.1's views and its faulty abstracts (a moved and
  a removed pin, each failing as it must).
- Equivalence of the ECO's final netlist with the patched RTL: proved in
  36 s.
- In the patched copy: the group loop (row pass 26, column pass 40, limit
  40), the four-state reset check (``XPROP PASS after 1358 cycles``), the
  clock gate bench (idle and workload) and the access bench's faults, each
  failing on its planted fault as it must.
- Floorplan check of the ECO's final DEF: every item passed, with 38,170
  scan flops on 16 chains of 2,381 to 2,401 flops.
- Stage check: ``0 findings, 0 not pending``. Clock check: insertion delay
  2.709 ns, SRAM clock lead 0.637 ns.
- Scan shift of all 16 chains at their new lengths: ``SCAN SHIFT PASS: 16
  chains, 2465 shift cycles``.
- Port check 1: the sky130 netlist of the patched RTL (184,126 cells) passes
  the twelve runs; port check 2 passed.

From the second ``make signoff`` (commit 6637e36), which ran 8,870 s in
all and ended ``make signoff: every step passed``: the same checks again,
now with the proof in 48 s, the proof on the planted fault (below; found in
44 s) and the comparison of the flow's slacks with this sign-off's:

.. code-block:: text

   mode   corner side     flow ns  sign-off ns  diff ps
   func   slow   setup     0.0536       0.0529      0.7
   func   fast   hold      0.0792       0.0792     -0.0
   shift  slow   setup     3.2837       3.2846     -0.9
   compare_signoff: 0 figures more than 10 ps apart

Port check 1 passed the twelve runs on the sky130 netlist (12 passed, 0
failed), and port check 2 found no sky130 line or master in the IHP
netlist, DEF or constraints, with each of the 14 memories, 371 clock gates
and the clock buffer paired.

The proof on a planted fault
----------------------------

``make eco-equivalence-fault`` (first at commit d472520, on release 1.1's
build of run 016, whose final DEF is this run's, then in the second ``make
signoff``) put an inverter in place of the
output buffer of ``out_valid`` in a copy of the final netlist and ran the
same proof: it found the difference at ``out_valid`` in 37 s. The rule that
requires a difference failed, as it must, on the unchanged netlist, which
the proof passed in 57 s. A swap of the buffers of ``out_data[25]`` and
``out_data[26]`` ended undecided after 660 s, like the two faults of run
016.

Layout
------

``runs/layout-1.1.png`` (committed with run 016) is the ECO's routed
layout; this run's final DEF is the one it was drawn from (MD5
``6a22e7c3``).
