Run 008: sign-off by groups after the fixes of run 007
=======================================================

Commit 8a3847e, ``make gds`` into ``build/tpd`` from the clock tree stage
on, then the sign-off command one group of checks at a time with
``-j 4``, so that no two large tools compete for memory:

.. code-block:: text

   signoff run signoff/tpd.toml --only slack,electrical,clocks,routing,ir -j 4
   signoff run signoff/tpd.toml --only gatesim,goals -j 4
   signoff run signoff/tpd.toml --only bench,goals -j 4
   signoff run signoff/tpd.toml --only drc,lvs -j 4

The flow's routed figures: setup WNS +0.219 ns at slow by its nominal
extraction, hold +0.251 / +0.095 ns, insertion delay 2.78 ns, SRAM clock
lead 0.67 ns, no router violation, antenna violation or unrouted net,
235,258 cells at 68.8%.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.055208 ns (at least 0),
         u_soft_out.beta_q[1] to u_ext_sram0.u_macro/A_DIN[21];
         4 of 77498 endpoints miss, by 0.08523 ns in all
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=-0.055208 hold_slack_ns=0.051149
   clock_latency_ns=2.714 clock_skew_ns=0.276 port_skew_ns=0.101
   clock_slew_ps=67.6 ir_drop_pct=0.117 router_violations=0
   PASS  gatesim      24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  goals        1 of 1 items passed (bench_frame_cycles=563)
   PASS  drc          3 of 3 items passed, 1899 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 3092 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Setup WNS at slow, sign-off (ns)
     - -0.170
     - -0.055
   * - Failing endpoints
     - 19
     - 4
   * - Clock pins over fanout 8
     - 1
     - 0
   * - Hold WNS, sign-off (ns)
     - not reported
     - +0.051 (fast)

The clock fanout fix of run 007 closed ``electrical``. The setup margin of
the post-route repair took the sign-off slack from -0.170 to -0.055 ns.
The four endpoints left are the extrinsic SRAM write pins of the first
write of a group, which take the values just formed by the extrinsic
stage from its register through the sum, saturation and fallback. The
flow still times these with nominal wire capacitance, so its repair sees
+0.219 ns. The next step is a repair on the routed database with the
sign-off parasitics (``parasitics/slow`` SPEF), and the flow's extraction
scaled as sign-off's.

The design rule check took 32 minutes and LVS 52 minutes. The SRAMs are
the kit's black boxes in both. The comparison of the final netlist with
the RTL (``rtl``) was not run.

IR drop is 1.4 mV (0.12%) with the supplies ideal at the 35 TopMetal1 pin
shapes of each rail. That is the block's own share: the chip's grid above
the pins adds its drop, and the 3% budget is shared between the levels.
