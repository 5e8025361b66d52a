Runs
====

WNS and TNS are setup at the slow corner, hold WNS the worst of both
corners, from the flow's own reports unless marked as sign-off's. Cells
are synthesized cells for runs 001 and 003 and placed cells after that.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
   * - 001
     - f076fd5
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 174,945
   * - 002
     - 00ed431
     - placement, before timing repair
     - -3.752
     - -1300.6
     - not run
     - not run
     - not run
     - 209,007
   * - 003
     - a4abf29
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 157,466
   * - 004
     - 246b518
     - placement with timing repair
     - -0.118
     - -0.454
     - not run
     - not run
     - not run
     - 208,233
   * - 005
     - 5f89477
     - global route
     - -0.613
     - -12.6
     - -0.211 (fast)
     - 1,913 edges
     - not run
     - 226,698
   * - 006
     - b9ba077
     - final and GDS
     - +0.065
     - 0
     - +0.079 (fast)
     - 1 edge
     - 0
     - 235,703
   * - 007
     - 9a5ef32
     - sign-off, killed by the memory limit
     - -0.170 (sign-off)
     - n/a
     - +0.079 (fast, flow)
     - 1 edge
     - 0
     - 235,703
   * - 008
     - 8a3847e
     - sign-off by groups
     - -0.055 (sign-off)
     - -0.085
     - passed (sign-off)
     - 1 edge
     - 0 (router and deck)
     - 235,258
   * - 009
     - 3b7d586
     - sign-off slack and rtl, extraction correlation
     - -0.062 (sign-off)
     - -0.263 (sign-off)
     - +0.052 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - 010
     - 1da3901
     - final and GDS, whole sign-off
     - +0.043 (sign-off)
     - 0
     - +0.012 (fast, sign-off)
     - 4 gcells
     - 0
     - 236,627
   * - 011
     - 3952e1f
     - design rules with the kit's extra rules, on run 010's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck with extra rules)
     - 236,627
   * - 012
     - 60920bf
     - final and GDS, sign-off slack, flow against sign-off
     - +0.055 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - 39 gcells
     - 0
     - 235,251
   * - 013
     - 5ab2574
     - release: figures recorded; release run stopped before drc and mutants
     - +0.055 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - 39 gcells (run 012)
     - 0 (router); deck in the release run
     - 235,251
   * - 014
     - 64d42d3
     - timing reports on OpenROAD's extraction of the release layout, against sign-off
     - +0.0544 (flow), +0.0548 (sign-off)
     - 0
     - +0.0792 (fast, flow and sign-off)
     - 39 gcells (run 012)
     - 0 (router)
     - 235,251
   * - 015
     - 778eb9a
     - release 1.0: SIGNOFF PASS with the release bars, every own check passed
     - +0.055 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - 39 gcells (run 012)
     - 0 (router and sign-off)
     - 235,251
   * - 016
     - 305a1d5, 7b5010a
     - release 1.1 ECO on release 1.0's routed database; sign-off by groups, whole run not yet
     - +0.053 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - n/a (incremental)
     - 0 (router)
     - 235,609
   * - 017
     - 1608a7d, 6637e36
     - release 1.1's whole sign-off with the release bars, from a clean clone
     - +0.053 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - n/a (incremental)
     - 0 (router and sign-off)
     - 235,609
   * - 018
     - 6637e36
     - release 1.1 rebuilt (final DEFs equal runs 015's and 017's); its power by unit, kind and bank (376.7 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 235,609
   * - 019
     - 5f4ce0c, 4e26581
     - release 1.2 layouts: the RTL's measures on the old flow (277.9 mW), engine regions tried and dropped (-0.096 ns), the release layout
     - +0.057 (flow, C)
     - 0
     - +0.075 (fast, flow, C)
     - 2 gcells
     - 0 (router)
     - 238,638
   * - 020
     - e999a4e
     - release 1.2: figures recorded (279.9 mW), CI from a clean clone, whole sign-off with the release bars
     - +0.057 (sign-off)
     - 0
     - +0.075 (fast, sign-off)
     - 2 gcells (run 019)
     - 0 (router)
     - 238,638
   * - 021
     - e999a4e
     - the kit's extra DRC rules on release 1.2's layout, alone: no marker (10,878 s, 38.9 GB in use at the peak)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra rules)
     - 238,638
   * - 022
     - e999a4e, 9db943b
     - release 1.2's placed and final layouts timed at 5.918 ns with the new port budgets, by unit, stage and interface
     - -0.535 (flow on OpenROAD's extraction)
     - -225.24
     - +0.075 (fast)
     - n/a
     - n/a
     - 238,638
   * - 023
     - aac7995, 4036253, 0833ccb
     - placement at 5.918 ns of three netlists: release 1.2's RTL, the release 1.3 RTL, and that RTL with a synthesis margin
     - +0.058 on the engines (flow, B)
     - -0.63 (B)
     - +0.071 (fast, B)
     - n/a
     - n/a
     - 209,621 (B)
   * - 024
     - 9cbe84d's content
     - release 1.3's layout at 5.918 ns, three attempts; power 308.88 mW (sign-off's power check)
     - -0.364 (flow on OpenROAD's extraction)
     - -28.23
     - +0.045 (fast)
     - 39 gcells
     - 0 (router)
     - 230,960
   * - 025
     - 9cbe84d's RTL, testbench timed from the ninth frame
     - bench alone: sustained frame interval 612 cycles (sign-off's bench check)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 026
     - 8501702, 2403a14, e690c39
     - release 1.3's layout: synchronous handshake clear and separate SRAM read and write clock leads; record run (sign-off's slack, clocks, power, IR, routing and the rest)
     - +0.0987 (sign-off)
     - 0
     - +0.0748 (fast, sign-off)
     - 21 gcells at global route
     - 0 (router)
     - 240,381
   * - 027
     - e690c39
     - release 1.3's sign-off: make signoff in a clean clone, SIGNOFF PASS (32 passed); every own check but the sky130 reference port check
     - +0.0987 (sign-off)
     - 0
     - +0.0748 (fast, sign-off)
     - n/a
     - 0 (drc, lvs)
     - 240,381
   * - 028
     - c6b3a9e's RTL, the sky130 port check at 6.51 ns
     - sky130 reference port check alone: 12 of 12 runs at 6.51 ns, 0 of 12 at 5.918 ns on the same netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 029
     - e999a4e, c48cacb
     - release 1.2's placement rebuilt; release 1.3's power check alone and its power by unit and kind, flops and clock gates, against release 1.2
     - +0.135 (1.3, placement); -0.778 (1.2, placement)
     - 0 (1.3); -3.305 (1.2)
     - n/a
     - n/a
     - n/a
     - 210,206 (1.3); 208,476 (1.2), at placement
   * - 030
     - c48cacb (run 026's layout)
     - the kit's extra DRC rules on release 1.3's layout, alone: no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra rules)
     - n/a
