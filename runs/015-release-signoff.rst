Run 015: release 1.0 signed off
===============================

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 778eb9a,
with an empty build folder, from 23:08 to 01:52 UTC. It synthesized the
block, built the layout to the GDS, the views and the timing and reset
reports, then ran ``signoff run signoff/tpd.toml --release -j 2`` and every
own check. The final DEF is identical to run 012's (MD5 ``cb0f6e0c``), so
the layout that the figures of runs 012 to 014 describe is the one signed
off here. Beside it ran run 014's timing sessions, the access testbench
and two starts of the kit's extra design rules, both stopped (after 16 and
13 minutes) to leave the sign-off its memory.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 625 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  crossings    4 of 4 items passed, 1032 s
   PASS  placement    3 of 3 items passed, 2678 s
   PASS  drc          3 of 3 items passed, 3775 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 4730 s
   PASS  grid         7 of 7 items passed, 4788 s
   PASS  rtl          6 of 6 items passed, 4799 s
   PASS  bench        15 of 15 items passed, 4802 s
   PASS  power        3 of 3 items passed, 4934 s
   PASS  electrical   19 of 19 items passed, 5022 s
   PASS  parasitics   3 of 3 items passed, 5028 s
   PASS  corners      12 of 12 items passed, 5034 s
   PASS  slack        39 of 39 items passed, 5035 s
   PASS  macros       7 of 7 items passed, 5204 s
   PASS  coverage     3 of 3 items passed, 5224 s
   PASS  ir           2 of 2 items passed, 5400 s
   PASS  exceptions   3 of 3 items passed, 6162 s
   PASS  constrained  19 of 19 items passed, 6164 s
   PASS  clocks       10 of 10 items passed, 6164 s
   PASS  sdc          20 of 20 items passed, 6164 s
   PASS  routing      6 of 6 items passed, 7505 s
   PASS  gatesim      24 of 24 items passed, 7507 s
   PASS  mutants      2 of 2 items passed, 8467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tpd: 32 passed; not applicable: frozen, levels

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ns)
     - Path
   * - setup/func/slow
     - +0.05482
     - ``gen_engine[1].u_engine.u_search.group_high_q[0][1][0]`` to
       ``mag_high_q[0][1][2]``
   * - hold/func/fast
     - +0.07923
     - ``u_reset_sync.sync_stage1`` to ``sync_stage2``
   * - output_hold/func/fast
     - +0.20029
     - ``u_packer.out_data_q[22]`` to ``out_data[22]``
   * - output_setup/func/slow
     - +1.0669
     - ``gen_engine[0].u_engine.u_tile_in.ext_capture[30]`` to
       ``scan_out[5]``
   * - setup/shift/slow
     - +7.7098
     - ``rst_n`` to ``u_reset_sync.sync_stage1``

Other figures of the run: port register skew 0.110 ns at slow (mean clock
arrival 2.406 ns), clock pin slew 56.6 ps at typical, 376.2 mW on the
workload at typical, static drop 0.125% (VDD) and 0.134% (VSS), mutants
30 of 30 and 16 of 20 in control logic, frame interval 563 cycles, die
8,506,741.8 um2. Every recorded figure was within its band of
``runs/signoff.csv``.

Own checks
----------

Every step of ``make signoff`` passed (``make signoff: every step
passed``): the view check, the group loop, the four-state check, the
clock gate testbench, the floorplan check, the stage check (``0 findings,
0 not pending``), the clock check (insertion 2.709 ns, SRAM lead 0.636
ns), the scan shift of all 16 chains, port check 1 (the sky130 netlist of
184,636 cells passes the twelve runs; areas are estimates, as the sky130
SRAM has a typical view only) and port check 2.

The flow's timing of the same build on OpenROAD's extraction, set against
this run's slack with ``flow/scripts/compare_signoff.py`` (run 014's
step, run afterwards at commit 00e6545 on the same build folder), gave
``compare_signoff: 0 figures more than 10 ps apart``, with the same twelve
figures as run 014.

Not run
-------

The access testbench and its two faults came after the release commit, so
this run's fault group planted only the clock gate fault.

Extra design rules
------------------

After the release run, the kit's extra rules ran on the same build with
``signoff run signoff/tpd_extra_rules.toml --only drc --out
build/signoff-extra`` from the release checkout (02:06 to 04:41 UTC), and
found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9539 s
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

Picture
-------

``runs/layout.png`` is the routed release layout, drawn by ``make
layout-picture`` from this run's final DEF at 5 um a pixel: the SRAM
columns on the west and east edges, the stream pins in the middle of the
south edge, and the signal wires over the logic between the columns.
