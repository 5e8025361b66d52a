Run 016: release 1.1, the dropped-packet count as an ECO
========================================================

``make eco-gds NUM_THREADS=8`` ran at commit 305a1d5 with the patch report of
commit 7b5010a (the same edits), on release 1.0's build, whose final DEF is
run 015's (MD5 ``cb0f6e0c``). It applied the patches under ``eco/`` to a
copy of the sources, synthesized it, found the patch, and ran the ECO stage
on release 1.0's ``6_final.odb`` (121 s). The final DEF of the ECO has MD5
``6a22e7c3``. Then ran ``make eco-views``, the ECO's equivalence proof, its
timing and reset reports, and the sign-off command on
``signoff/tpd_eco.toml`` by groups, without the release bars (below). The
whole sign-off with ``--release`` has not run yet.

The patch
---------

The new synthesis has 63 more flops than release 1.0's, as the plan gives.
Random simulation of both netlists found 7 changed sinks, the D pins of the
capture register's bits 31:25 (``u_packer.d_data_q``), and 63 new
registers. Their cones were copied from the new netlist, reusing release 1.0
nets of equal values, and the 21 gates that drove zero into bits 31:25 were
removed.

.. code-block:: text

   eco patch: 7 changed sinks, 63 new registers, 328 cells added, 21 removed, 600 nets touched
   eco: 328 cells added
   [INFO RSZ-0037] Found 39 long wires.
   [INFO RSZ-0038] Inserted 51 buffers in 39 nets.
   [INFO RSZ-0051] Resized 19 instances: 19 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 629 nets touched, 248 wires taken up

The 19 resized cells are new ones; every release 1.0 cell and net was under
dont_touch during the repair. The packer's clock leaves had 2 free loads for
its 7 new flops, and the engines' leaves near the new buffer counts were
full, so 9 copies of leaf buffers at the tree's usual depth were added. One
reset leaf buffer was added in engine 0.

Three tries on the way changed the stage. A new leaf hung on the nearest
net of the tree above a full leaf arrived 0.5 ns early and took the SRAM
clock lead to 0.15 ns, so a leaf is copied beside an existing one, on its
input. Without buffering, new record bits of over 1 mm gave setup misses
of up to 2.5 ns through weak gates, so new wires over 300 um are buffered.
New cells that the legaliser kept out of the south band's region moved up
to 250 um, so new cells there join its group.

Before and after
----------------

Timing is the flow's, on OpenROAD's extraction of each final DEF, which
agrees with sign-off within 0.9 ps (run 014). The slack line of the ECO's
sign-off is below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells (with fill and taps)
     - 235,251
     - 235,609
   * - Cell area
     - 4,289,815 um2
     - 4,296,590 um2
   * - Flops (scan)
     - 38,107
     - 38,170
   * - Worst setup, func, slow / typ / fast
     - +0.0544 / +1.403 / +1.928 ns
     - +0.0536 / +1.403 / +1.928 ns
   * - Worst hold, func, slow / typ / fast
     - +0.262 / +0.147 / +0.079 ns
     - +0.262 / +0.147 / +0.079 ns
   * - Worst setup, shift, slow / typ / fast
     - +3.284 / +5.852 / +7.263 ns
     - +3.284 / +5.852 / +7.263 ns
   * - Worst hold, shift, slow / typ / fast
     - +0.262 / +0.147 / +0.079 ns
     - +0.262 / +0.147 / +0.079 ns
   * - Insertion delay, latest register, slow
     - 2.709 ns
     - 2.709 ns
   * - SRAM clock lead, slow
     - 0.636 ns
     - 0.637 ns
   * - Reset recovery, slow
     - +0.675 ns
     - +0.675 ns
   * - Router violations, antennas, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Scan chain lengths
     - 2,381 to 2,382
     - 2,381 to 2,401
   * - Power, testbench workload, typical
     - 376.2 mW (run 015)
     - not run

The chains that grew are 10 to 15, by 2, 14, 9, 12, 6 and 20 flops, and the
longest is 0.8% over the mean. ``tools/scan_shift.sh`` traced all 16 chains
of the ECO's netlist at their new lengths and shifted a pattern through
them (``SCAN SHIFT PASS: 16 chains, 2465 shift cycles``).

Sign-off, by groups
-------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  crossings    4 of 4 items passed, 201 s
   PASS  frozen       7 of 7 items passed, 300 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 72 changes
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 825 s
   PASS  parasitics   3 of 3 items passed, 827 s
   PASS  corners      12 of 12 items passed, 832 s
   PASS  slack        39 of 39 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 1505 s
   PASS  clocks       10 of 10 items passed, 1508 s
   PASS  constrained  19 of 19 items passed, 1508 s
   PASS  sdc          20 of 20 items passed, 1508 s
   figures: period_ns=6.51 setup_slack_ns=0.05286 hold_slack_ns=0.079231

The frozen check's figures were ``cells_added=379 cells_removed=21
cells_resized=0 cells_moved=0 nets_rerouted=934``, within the plan's bounds
(400, 30, 0, 0 and 1,000), and ports, pins, pin order and outline had no
change. The goals group of this run measured those five and passed them,
and found no figure for the frame interval and the die area, whose checks
(bench, placement) were not in it. The bench ran in a run of its own:
``PASS  bench  15 of 15 items passed``, ``bench_frame_cycles=563``.

A third run took the function groups on the patched sources:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 650 s
   figures: bench_frame_cycles=563

Mutants: all 30 of 30 caught (2 others proved equivalent), control 16 of 20,
with the same four survivors as release 1.0, which the clock gate and
access testbenches catch or a proof answers (verification notes, Mutant
survivors).

Not run on the ECO: the sign-off groups gatesim, size, rtl, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, faults and record,
which the whole run with the release bars takes about 2.5 hours for.

``runs/layout-1.1.png`` is the ECO's routed layout, drawn by
``flow/tpd/image.tcl`` from its final DEF at 5 um a pixel.

Own checks
----------

- Equivalence of the ECO's final netlist with the patched RTL
  (``make eco-equivalence``): proved in 55 s. The proof was not seen to fail
  on a bad input. Release 1.0's netlist against the patched RTL ended
  undecided after 899 s, and the ECO's netlist with the next-state nets of
  the output register's bits 25 and 26 swapped ended undecided at the
  1,800 s budget, so neither is a failure.
- View check of release 1.1's views against its DEF: every check passed.
- Stage check: ``0 findings, 0 not pending``. Clock check: insertion delay
  2.709 ns, SRAM clock lead 0.637 ns. Floorplan check on the ECO's final
  DEF: 0 failed.
- sky130 port check on the patched copy: the twelve runs on the sky130
  netlist passed.
- In the patched copy: the group loop check, the four-state reset check,
  the clock gate bench and the access bench with its faults (results
  below).
