Run 020: release 1.2, power recovery, against release 1.1
=========================================================

The release layout of run 019 (commit 157c2e9's flow at 12 threads, final
DEF MD5 ``307e20ff``) was given its figures in a run of their own, and the
whole sign-off with the release bars then ran in a clean clone that rebuilt
the same layout (``307e20ff`` again) and equal views.

1. Record, in the first build folder at commit c3bb562, 2,720 s; every
   group passed and ``runs/signoff.csv`` was committed (e999a4e):

   .. code-block:: text

      signoff run signoff/tpd.toml --only slack,clocks,power,ir,placement,routing,constrained,exceptions,sdc,size,bench -j 4 --record
      figures: bench_frame_cycles=563 synth_cells=1.7567e+05 die_area_um2=8.5067e+06 core_area_um2=8.2034e+06
      cell_area_um2=4.3319e+06 wire_length_um=1.6676e+07 power_mw=279.9 period_ns=6.51 setup_slack_ns=0.056999
      hold_slack_ns=0.074731 timed_endpoints=1.5762e+05 exceptions=8 excepted_endpoints=3176 max_delays_ns=13

2. ``make signoff`` in a clean clone of e999a4e, from 00:44 UTC. The flow
   stages were up to date by content (the clone had rebuilt the layout to
   ``307e20ff`` and the views equal to the committed ones), so it went
   straight to ``signoff run signoff/tpd.toml --release -j 2``, which ended
   after 8,847 s:

   .. code-block:: text

      PASS  drc          3 of 3 items passed, 4636 s
      PASS  power        3 of 3 items passed, 5038 s
      PASS  gatesim      24 of 24 items passed, 7834 s
      PASS  mutants      2 of 2 items passed, 8833 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       5 of 5 items passed, 14 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS tpd: 32 passed; not applicable: frozen, levels

   The goals include power at most 339 mW. The mutants' survivors are
   release 1.1's four (92, 101, 104, 106). Every own check then passed
   (``make signoff: every step passed``, 03:22 UTC): the view check and its
   faults, the proof from the reset (39 s) and the same proof finding the
   planted inverter (43 s) and the planted swap (48 s), the group loop (26
   and 40 cycles against 40), ``XPROP PASS after 1358 cycles``, the clock
   gate testbench in both cases, the access testbench's three faults, the
   floorplan, stage and clock checks, the flow against sign-off
   (``compare_signoff: 0 figures more than 10 ps apart``), ``SCAN SHIFT
   PASS: 16 chains, 2450 shift cycles`` and both port checks.
3. ``.ci/run`` in another clean clone of e999a4e with an empty HOME: 18 of
   18 steps passed in 1,512 s, the flow in 1,047 s beside the function
   checks (720 s), and sign-off's rebuilt check found the committed views
   equal to the rebuilt ones.

Before and after
----------------

Release 1.1's figures are run 017's, its power breakdown and the drop with
the chip's feed run 018's. Release 1.2's come from the record run and its
power run through ``scripts/power_breakdown.py``, and the flow's reports
of the same layout where marked (flow).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, testbench workload, typical
     - 376.7 mW
     - 279.9 mW (-25.7%; internal 196.7, switching 83.2, leakage 0.06)
   * - Flop clock pins / flop data
     - 49.0 / 111.2 mW
     - 30.4 / 84.0 mW
   * - Logic / nets
     - 24.5 / 92.7 mW
     - 17.8 / 65.8 mW
   * - Clock tree / reset trees / SRAMs
     - 45.5 / under 0.01 / 54.0 mW
     - 33.0 / under 0.01 / 48.9 mW
   * - Transform, engine 0 / 1
     - 52.5 / 48.3 mW
     - 47.1 / 41.0 mW
   * - Search, engine 0 / 1
     - 35.4 / 32.1 mW
     - 16.6 / 14.5 mW
   * - Soft output, engine 0 / 1
     - 14.4 / 12.4 mW
     - 6.3 / 5.5 mW
   * - Corner turn in, engine 0 / 1
     - 19.9 / 16.6 mW
     - 19.5 / 16.6 mW
   * - Corner turn out, engine 0 / 1
     - 16.2 / 14.8 mW
     - 11.0 / 9.1 mW
   * - Pass control, result buffer and glue, engine 0 / 1
     - 6.0 / 5.5 mW
     - 3.9 / 3.6 mW
   * - Dispatcher, parser, packer and top
     - 3.4 mW
     - 3.4 mW
   * - Synthesized cells, flops, clock gates
     - 174,937, 38,172, 371
     - 175,671, 38,174, 379
   * - Placed cells, cell area
     - 235,609, 4,296,590 um2
     - 238,638, 4,331,880 um2
   * - Wire length
     - 17.09 m
     - 16.68 m
   * - Worst setup, func: slow / typical / fast
     - +0.0529 ns at slow
     - +0.0570 / +1.5516 / +2.0424 ns
   * - Worst setup, shift: slow / typical / fast
     - +3.2846 ns at slow
     - +5.6663 / +7.2537 / +8.1337 ns
   * - Worst hold, both modes: slow / typical / fast
     - +0.262 / - / +0.0792 ns
     - +0.2471 / +0.1388 / +0.0747 ns
   * - Insertion delay, slow (flow); mean clock arrival (sign-off)
     - 2.709 ns; 2.407 ns
     - 2.988 ns; 2.659 ns
   * - Port register skew, slow
     - 0.109 ns
     - 0.185 ns
   * - Static drop fed at the chip's TopMetal2 crossings, VDD / VSS
     - 0.259% / 0.241%
     - 0.173% / 0.201% (2.08 / 2.42 mV)
   * - Scan chain lengths
     - 2,381 to 2,401
     - 2,385 to 2,386
   * - Frame interval
     - 563 cycles
     - 563 cycles

The clock tree is longer behind the stage gates, which stand at the level
of the engine gates and drive the stage flops through subtrees of their
own: insertion at slow rose by 0.28 ns to 2.988 ns (flow), inside the
plan's 3.0 ns, and the skew between the port registers by 0.08 ns. Both
keep the port budgets, which sign-off's clocks and slack checks hold.

Extra DRC rules
---------------

``signoff run signoff/tpd_extra_rules.toml --only drc`` on the release
layout first ran beside the record run, the clean clone's build and CI,
and its extra-rules session was stopped by the kernel for lack of memory
(12 GB, at 00:51 UTC) after the front and back decks had passed. A second
start at 01:20 UTC, beside the release run and then beside the final CI
run, was stopped the same way after 7,855 s, again after the front and back
decks had passed; its session had been marked first to go, so that the
release run was spared. The extra rules have therefore not run to the end
on release 1.2's layout; release 1.0's took 2 h 35 min alone (run 015).

The final commit 207dff2, which changes only documents, run records and
``signoff/pending`` after e999a4e, passed ``.ci/run`` from a clean clone
with an empty HOME: 18 of 18 steps in 1,300 s.
