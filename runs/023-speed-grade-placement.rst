Run 023: placement at 5.918 ns, three netlists
==============================================

Three netlists synthesized at 5.918 ns and placed with the flow of commit
aac7995 (placement repaired and reported with the plan's clock arrivals,
``flow/tpd/planned_arrivals.tcl``) and the reset feed of the plan's Speed
grade section, each in a folder of its own at 4 threads:

A. Release 1.2's RTL (commit aac7995).
B. The RTL of the plan's measures: the saturating count in the search's
   merge and a low bit register for each transform value (commits 4036253
   and 0833ccb, later the RTL commit of release 1.3).
C. B, synthesized with a margin for synthesis alone: 0.5 ns of setup
   uncertainty, a late cell derate of 1.10 and the SRAM clock pins 0.6 ns
   early.

Figures are the flow's placement reports at slow (ideal clocks with the
planned arrivals) and synthesis's own estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Synthesized area (um2)
     - 4,618,101
     - 4,534,121
     - 4,606,915
   * - Placed cells / cell area (um2)
     - 220,351 / 4,102,086
     - 209,621 / 4,078,147
     - 211,131 / 4,025,923
   * - Setup WNS / TNS at slow (ns)
     - -1.217 / -1.93
     - -0.506 / -0.63
     - -0.083 / -0.25
   * - Worst engine path (ns)
     - -0.076, search 2
     - +0.058, search 2
     - -0.083, SRAM read capture
   * - Transform, search 1, tile_in to transform (ns)
     - +0.025, +0.021, +0.022
     - +0.082, +0.127, +0.113
     - +0.061, -0.039, +0.031
   * - Hold at slow / fast (ns)
     - +0.161 / +0.069
     - +0.158 / +0.071
     - +0.158 / +0.070

The worst path of A and B is the raw reset's bound of 3 ns from ``rst_n``
to the synchronizer (8 endpoints, ``top`` to ``top``), which placement
leaves to the repairs after the tree; it met by 0.69 ns in release 1.2
(run 020). Synthesis at the new period alone (A) takes every engine stage
from 0.35 to 0.62 ns short on release 1.2's placement (run 022) to within
0.08 ns, at 6% more placed cells. The measures (B) put every engine stage
above +0.05 ns with 5% fewer cells than A, 0.5% more than release 1.2's
placement at 6.51 ns (208,476 cells, run 020's build). The synthesis
margin (C) gains nothing on the engines and loses 0.1 ns on the search's
first stage; it is not used. B goes on to the clock tree and routing.
