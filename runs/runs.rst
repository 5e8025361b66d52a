Runs
====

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
     - working tree
     - final and GDS
     - +0.065
     - 0
     - +0.079 (fast)
     - 1 edge
     - 0
     - 235,703
