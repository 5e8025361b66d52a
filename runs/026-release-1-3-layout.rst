Run 026: release 1.3's layout with separate SRAM clock leads and the synchronous handshake clear
================================================================================================

Two changes went into one new layout at 12 threads, from synthesis on:

- The reset assertion. Run 024's layout, rebuilt here from commit 0209d1f
  to the same final DEF (``46c02a7b``, MD5) and the same setup figures, was
  timed with the clear arcs followed (the reset report's new section). The
  assertion reached ``out_valid`` and ``in_ready`` through the asynchronous
  clears of the port reset register and of the handshake registers 0.259
  and 0.223 ns after their output budget at slow (+1.460 and +1.478 ns at
  fast); the report failed on it as it should. Commit 8501702 clears the
  port side's reset register one edge later, as data, and gives the two
  handshake registers a synchronous clear in place of the asynchronous one.
- The SRAM clocks (commit 2403a14). ``B_CLK`` (reads) and ``A_CLK``
  (writes) take a buffer each, built for 0.75 and 0.3 ns over the earliest
  register with 0.05 ns of margin, in place of one buffer for both built for
  0.6 ns. After eight rounds of tap choice two clocks were still late and
  took a second buffer halfway along their wire; the stage stops if a clock
  is still late after that.

The first try of the new clock stage, with four rounds and no halfway
buffer, stopped with five clocks 0.04 to 0.22 ns late, all from taps near
the middle of the die; the reset feed first stopped on a fourth branch (the
port side's clear beside its register), which now joins that register's
branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (attempt 1)
     - Run 026
   * - Setup at slow after the tree / global route / detailed route (ns)
     - -0.280 / +0.148 / -0.589
     - +0.056 / +0.082 / -0.424
   * - Final setup at slow, WNS / TNS (ns), failing endpoints
     - -0.364 / -28.23, 168
     - +0.098 / 0, 0
   * - Hold at slow / fast (ns)
     - +0.171 / +0.045
     - +0.228 / +0.075
   * - SRAM read captures / writes / write hold slow, fast (ns)
     - +0.071 / -0.306 / +0.611, +0.234
     - +0.550 / +0.315 / +0.612, +0.216
   * - SRAM read / write clock lead at slow (ns)
     - 0.663 (one clock)
     - 0.941 / 0.410
   * - Insertion delay, register skew at slow (ns)
     - 2.985
     - 2.808, 0.363
   * - Port inputs, setup slow / hold fast (ns)
     - +0.375 / +0.045
     - +0.580 / +0.081
   * - Cells, utilization
     - 230,960, 68.89%
     - 240,381, 69.83%
   * - Final DEF (MD5)
     - ``46c02a7b``
     - ``33ddf506``

Figures are the flow's final reports and ``make speed-report`` on the final
layout, on OpenROAD's extraction; both give the same worst slack. At
detailed route the search's second stage was the worst group (-0.424 ns,
216 endpoints in engine 0) and the live first write -0.104 ns (run 024:
-0.586 and -0.589 ns); the repair after routing closed both. Fast and shift
mode pass. The separate leads account for the write side; the search's
paths came out of routing 0.16 ns better than in run 024 with no change to
its logic, so part of that gain is the placement's, not a measure's.

The reset report on this layout:

.. code-block:: text

   clear_to_output_slow: 35 outputs, worst out_data[16] from port_reset_pipe$_DFF_P_/Q
   clear_to_output_wns_slow_ns 0.304
   handshake_in_ready_slow_ns 1.713 from u_dispatch.in_ready_q$_SDFF_PP0_/Q
   handshake_out_valid_slow_ns 1.730 from u_packer.out_valid_q$_SDFF_PP0_/Q
   clear_to_output_wns_fast_ns 1.735
   recovery_wns_slow_ns 2.890
   reset_buffers 359
   reset_depth 4
   reset_longest_chain 1

No path through a clear reaches ``in_ready`` or ``out_valid`` now. The
outputs that a clear still changes (``out_data`` and its flags, whose
sampling ``out_valid`` qualifies) change within their budget after the port
reset register's edge. The reset testbench (``make reset-bench-fault``)
passed on the new RTL in 2 s and failed on the earlier asynchronous clear,
naming the second edge.

Record run
----------

The sign-off command on this layout with the groups that give the recorded
figures (commit e690c39, ``--record``, ``-j 4``, 3,026 s for the longest
group, routing):

.. code-block:: text

   signoff run signoff/tpd.toml --only slack,clocks,power,ir,placement,routing,constrained,exceptions,sdc,size,bench,rebuilt,electrical -j 4 --record --out <own folder>

.. code-block:: text

   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        15 of 15 items passed, 40 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  power        3 of 3 items passed, 1049 s
   PASS  electrical   19 of 19 items passed, 1110 s
   FAIL  slack        39 of 40 items passed, 1113 s
           fail pending/setup/func/slow*: nothing fails under the pending row tpd:slack:setup/func/slow*: remove the row
   PASS  exceptions   3 of 3 items passed, 1693 s
   PASS  constrained  19 of 19 items passed, 1694 s
   PASS  clocks       10 of 10 items passed, 1694 s
   PASS  sdc          20 of 20 items passed, 1694 s
   PASS  ir           2 of 2 items passed, 2180 s
   PASS  routing      6 of 6 items passed, 3026 s
   figures: bench_frame_cycles=612 synth_cells=1.7162e+05 ... power_mw=312.88 period_ns=5.918 setup_slack_ns=0.098656 hold_slack_ns=0.074755 ...

The two failures are the pending rows for setup and for the views, which
nothing failed under any longer; both rows were removed after the run (the
rebuilt check compared the views now in ``views/1.3`` and passed its other
three items). Sign-off's setup at slow is +0.0987 ns, equal to the flow's
+0.098 ns, and hold at fast +0.0748 ns. The port register skew is 0.079 ns
at slow, the mean register clock arrival 2.476 ns at slow and 1.067 ns at
fast, the register skew 0.345 ns and the clock slew 59.2 ps at typical.
Power on the testbench workload at 5.918 ns is 312.88 mW against the goal
of 339 mW: 1.852 nJ a cycle against release 1.2's 1.822 nJ (run 020), 1.6%
more, for the timing measures, the larger netlist and the new layout
together. The static drop is 0.196% on ``VDD`` and 0.238% on ``VSS``.

.. image:: layout-1.3.png
