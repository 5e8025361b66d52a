Run 027: release 1.3's sign-off
===============================

``make signoff`` in a clean clone of commit e690c39 with an empty build
folder: synthesis, the layout at 12 threads, the views, the timing and
reset reports, the sign-off command with the release bars (``-j 2``) and
the project's own checks. The flow rebuilt run 026's layout to the same
final DEF (``33ddf506``, MD5).

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3919 s
   PASS  drc          3 of 3 items passed, 5210 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  coverage     3 of 3 items passed, 5408 s
   PASS  slack        39 of 39 items passed, 5579 s
   PASS  routing      6 of 6 items passed, 8180 s
   PASS  gatesim      24 of 24 items passed, 8206 s
   PASS  mutants      2 of 2 items passed, 9194 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tpd: 32 passed; not applicable: frozen, levels

The figures equal the record run's (run 026): setup +0.0987 ns and hold
+0.0748 ns at 5.918 ns, power 312.88 mW against the goal of 339 mW, frame
interval 612 cycles against 675. Mutants: 30 of 30 caught over all modules
and 16 of 20 in control logic, with the same four survivors as before;
line and branch coverage 900 of 900 and 304 of 304. The flow's final
slacks agree with sign-off's within 1.4 ps in every mode and corner
(``compare_signoff.py``).

The project's own checks in the same run passed: the view check against
release 1.2's abstract and its fault run, the equivalence proof of the
final netlist and both planted faults, the group loop, four-state reset,
the clock gate and access testbenches with their faults, the floorplan,
stage and clock checks, scan shift through 16 chains and the IHP port
check. One failed, and ``make signoff`` ended with an error for it: the
sky130 reference port check, which synthesizes the RTL for sky130
(176,986 cells) and runs the twelve testbench runs on that netlist in
Verilator. Every run failed on the first decoded word:

.. code-block:: text

   case=workload        0.3s  FAIL  BENCH FAIL case workload cycle 1734: mismatch at expected word 0: got data fbfbfbfb sop 1 eop 0 status 0, expected data ...
   case=codes,...       0.1s  FAIL  BENCH FAIL case codes cycle 980: mismatch at expected word 0: got data ff7ffdff sop 1 eop 0 status 0, expected data f138...
   0 passed, 12 failed

The handshakes and flags are right and the decoded bits wrong, while the
same runs pass on the RTL (sign-off ``bench``) and on the IHP netlist
(sign-off ``gatesim``, 24 of 24), and the IHP netlist is proved equal to
the RTL. The same check at commit 0209d1f, with the RTL before the
synchronous handshake clear, failed the same way (0 of 12), so the fault
came with the speed grade's RTL (commit 9cbe84d) or earlier and not with
this release's reset change. The cause is not found; it stays open in
``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 020, 6.51 ns)
     - Release 1.3 (runs 026 and 027, 5.918 ns)
   * - Setup at slow / hold at fast (ns)
     - +0.057 / +0.075
     - +0.0987 / +0.0748
   * - Power, testbench workload, typical (mW); energy a cycle (nJ)
     - 279.9; 1.822
     - 312.88; 1.852
   * - Synthesized cells / placed cells
     - 175,671 / 238,638
     - 171,616 / 240,381
   * - Insertion delay at slow, latest register (ns)
     - 2.988
     - 2.808
   * - SRAM clock lead at slow (ns)
     - 0.684 (one clock)
     - 0.941 read, 0.410 write
   * - Port register skew at slow (ns)
     - 0.185
     - 0.079
   * - Static drop, VDD / VSS
     - 0.173% / 0.201%
     - 0.196% / 0.238%
   * - Frame interval, workload (cycles)
     - 563 from the fourth frame
     - 612 from the ninth frame (sustained)
   * - Reset assertion at ``in_ready`` and ``out_valid``
     - through two clears, untimed (-0.259 ns with the clear arcs on run
       024's layout)
     - synchronous clear, one edge later, +1.713 ns

Not run: the kit's extra DRC rules on this layout, which need the machine
alone for about three hours (run 021); they stay open in
``signoff/pending``.
