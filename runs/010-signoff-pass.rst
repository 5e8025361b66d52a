Run 010: whole sign-off passes
==============================

Commit 1da3901's flow (the routed database is unchanged by the later
comment-only commits b56e79c and 8aafacd), built from empty with
``make gds NUM_THREADS=8``, then ``make signoff SIGNOFF_ARGS=--record``,
which ran the sign-off command in full with ``-j 2`` in both modes
(``func`` and ``shift``) and the project's own checks. The slack group was
first run alone (``--only slack,electrical,clocks,routing,ir -j 4``) and
passed with the same figures.

Flow figures on the final database: setup +0.053 ns at slow on the scaled
extraction, hold +0.267 / +0.063 ns, latest register clock 2.946 ns at
slow, SRAM clock lead 0.695 ns, 4 overflowing gcells at global route, no
router violation, antenna or unrouted net, 236,627 cells at 68.81%.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3744 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells
         note: density was not checked
   PASS  corners      12 of 12 items passed
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are
         its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed, 5210 s
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 8124 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpd: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   figures: setup_slack_ns=0.042502 hold_slack_ns=0.012075
   clock_latency_ns=2.643 clock_skew_ns=0.276 port_skew_ns=0.095
   clock_slew_ps=65.6 ir_drop_pct=0.117 power_mw=373.9
   mutants_percent=100 control_mutants_percent=80 bench_frame_cycles=563

The worst hold is in_sop into ``u_dispatch.beat_sop_q`` at fast,
+0.012 ns; the flow read +0.063 ns there. The port budgets are set from
the register at the mean clock arrival, which the flow picks with both
corners loaded and sign-off picks at each corner, so the flow's fast-corner
port hold is about 50 ps optimistic. The own checks of ``make signoff``
(group loop, four-state reset, floorplan, stage, clock, scan shift and both
port checks) all passed.
