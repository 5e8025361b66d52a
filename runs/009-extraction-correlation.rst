Run 009: extraction against sign-off's, and the RTL comparison
===============================================================

Commits 3b7d586 (via resistance from the technology LEF) and, for the
scaled extraction, the flow of commit 1da3901 without its clock root fix.
``make gds NUM_THREADS=8`` into ``build/tpd``, then the sign-off command
in groups with its own output folders:

.. code-block:: text

   signoff run signoff/tpd.toml --only rtl -j 2 --out build/signoff-rtl
   signoff run signoff/tpd.toml --only slack -j 4 --out build/signoff-slack

Via resistance
--------------

The platform's RC script gives every cut layer 0.002 ohm, where the
technology LEF gives about 20 ohm a cut, so the flow's extraction had
about a quarter of sign-off's wire resistance. The flow now reads each cut
layer's RESISTANCE from the technology LEF after the RC script
(``restore_cut_resistance`` in the stage library). With it the flow read
+0.107 ns of setup at slow on the final database, and sign-off:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.062 ns (at least 0),
         u_search.group_high_q[5][1][1] to index_word0_q[3][2];
         7 of 77498 endpoints miss, by 0.263 ns in all
         hold +0.052 ns

Capacitance
-----------

With the resistance mended, the total routed capacitance of sign-off's
extraction was 0.99 times the flow's nominal one. Sign-off's slow timing,
though, puts 1.11 to 1.12 times the nominal capacitance on the nets it
reports, the typical corner about 1.0 times and the fast one about 0.90
times. The failing path above, timed in the flow with its parasitics
scaled:

.. list-table::
   :header-rows: 1

   * - Parasitics at slow
     - Clock arrival at the capture flop (ns)
     - Slack (ns)
   * - Sign-off
     - 2.8896
     - -0.062
   * - Capacitance x1.12, resistance x1.0
     - 2.8887
     - -0.098
   * - Capacitance x1.12, resistance x1.12
     - 2.9226
     - -0.107

Capacitance alone scaled matches sign-off's clock arrival within 1 ps and
leaves the data path 36 ps pessimistic, so the flow now times each corner
with a copy of its extraction scaled by 1.12 at slow and 0.88 at fast,
resistance nominal (``flow/scripts/scale_spef.py``), and the post-route
repair keeps 0.05 ns of setup margin in place of 0.1.

On that extraction the routed database read -0.526 ns (TNS -12.9) before
the post-route repair and +0.027 ns after it, hold +0.249 / +0.094 ns,
with no router violation or antenna, 236,569 cells at 68.86%. Its latest
register clock arrival at slow, though, was 3.008 ns, over the 3.0 ns
limit: the tree builder had put two buffers between the clock pin and the
root buffer, away from both. Run 010 removes them.

The final netlist against the RTL
---------------------------------

The ``rtl`` group ran on the routed block of commit 3b7d586:

.. code-block:: text

   PASS  rtl   6 of 6 items passed, 367 s
         note: compared with scan_en = 0; scan_out is not compared

The scan outputs are left out of the comparison because the chains are
stitched after placement; the scan shift simulation on the final netlist
covers them (``make scan-shift``).
