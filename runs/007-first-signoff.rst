Run 007: first sign-off run
===========================

Commit 9a5ef32, ``make gds`` into ``build/tpd``, then
``signoff run signoff/tpd.toml -j 8``. The flow's own figures of the routed
block were: setup WNS +0.065 ns and TNS 0 at slow, hold +0.239 / +0.079 ns
at slow / fast, insertion delay 2.78 ns, SRAM clock lead 0.67 ns, no router
violation, antenna violation or unrouted net, 235,703 cells at 68.8%.

The sign-off command ran for 27 minutes and was then killed by the
machine's memory limit (exit 137) while its design rule check and
extraction for LVS ran beside its own process (18 GB). Every other check
had reported by then:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, antenna, placement,
         grid, equiv, mutants, parasitics, macros, corners, crossings, power,
         exceptions, clocks, constrained, sdc
   FAIL  gatesim      23 of 24 items passed
         fail synth/case=test_mode,test_mode=1: ... expected word 0 has an
         unknown command 2
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst
         clkbuf_leaf_5__001030_/X 10 (at most 8)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.16999 ns (at least 0),
         u_search.group_high_q[0][1][0] to u_search.out_neg[3];
         19 of 77498 endpoints miss, by 1.604 ns in all
   not reported: routing, ir, drc, lvs, rtl, goals, record

Causes and fixes:

- ``gatesim``: the test-mode case files were regenerated while the run
  went on (commit 7abb7d8), and the netlist runs read the new files with
  the bench built before. Not a design fault; the check is run again on
  the committed pair.
- ``electrical``: the clock stage hangs each SRAM's clock buffer on a tap
  of the tree without counting the tap's loads, and two of them landed on
  one leaf buffer with eight sinks. The stage now skips a tap whose driver
  already has eight loads.
- ``slack``: sign-off times the slow corner with the extracted capacitance
  times 1.12, and the flow's single nominal extraction does not, so the
  flow saw +0.065 ns where sign-off sees -0.170 ns. The post-route repair
  now keeps 0.25 ns of setup in hand.
- The checks that did not report are run again one group at a time with
  fewer cores, so that the design rule check and the LVS extraction get
  the memory.
