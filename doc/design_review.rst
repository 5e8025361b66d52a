Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Nothing was simulated at that stage.
A second reading of the plan later added two cases on reset (S1, S2). Each
finding below has its failing case, the fix now in the plan and the test or
run that covers it.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 32 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The column-group loop misses 40 cycles. With 4 x 8 extrinsic words,
       writes wait for the group's eighth column and end about 49 cycles
       after the first read. A skewed 2 x 4 map still gives 45.
     - Extrinsic words hold 4 rows x 2 columns, rotated over the four SRAMs,
       so a 16 x 2 strip is one access and writes start after the first
       column pair. Search and extrinsic stages take one 64-value vector a
       cycle, and at most 8 cycles lie between the last read edge and the
       first write edge. Loop = 32 + P = 40.
     - ``scripts/check_loop.sh`` (every code pair, both passes); cycle table
       in the plan
   * - R2
     - An engine-wide clock gate also stops the channel SRAMs' write clock.
       The first frame after reset is written into an idle, gated engine and
       lost.
     - SRAM clock pins are never gated. The engine gate's enable includes a
       frame loaded in either buffer and the result being read.
     - Testbench runs ``idle`` (a frame in the first cycle after reset, and
       after a long gap) and ``reset_*``
   * - R3
     - One configuration register for all queued frames. A frame waiting in
       an engine's second buffer is decoded, and its packet sized, under a
       configuration that arrived after it.
     - A configuration register per frame buffer, loaded at the frame's
       ``in_sop``. Codes, iteration count and early-stop result travel with
       the result to the packer.
     - Testbench run ``config_queue``
   * - R4
     - The core was sized before scan. The swap to scan flops adds 14.5 um2 a
       flop and pushes a core sized at 62% to 67-70%.
     - Core area = (synthesized area + 14.5 um2 x flops + macro area) / 0.62.
       The die is 3:2.
     - ``flow/scripts/check_floorplan.py`` in CI
   * - R5
     - SRAM input hold. The macros' hold time is 0.6 to 1.4 ns at the slow
       corner, against about 0.4 ns of flop clock-to-output, so with balanced
       clocks about 1,200 SRAM input pins miss hold.
     - Macro clock pins are early leaves of the tree by 0.5 ns or more at the
       slow corner. Hold margin is kept in the flow, with delay cells in the
       channels where skew cannot give it.
     - Clock tree and routed runs in ``runs/`` (005 to 008): SRAM input
       hold met at slow and fast, macro clocks 0.67 ns early
   * - R6
     - A synthesis of 160,000 cells passes the locked ceiling of 230,000 but
       does not fit the machine's sign-off capacity of about 150,000 cells.
     - The ceiling stays. A trial synthesis with the final script and
       register policy is counted before the outline is frozen.
     - First synthesis record in ``runs/``
   * - R7
     - With one engine, a 3:2 core at 62% is shorter than a column of seven
       macros.
     - The one-engine floorplan puts four macros on one edge and three on the
       other. It is drawn only if the cell count forces one engine.
     - None, unless that fallback is taken

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 32 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Insertion delay from a south-west clock pin to the far corner is 2.9
       to 3.2 ns against 3.0 ns.
     - Clock pin at mid-height of the west edge, one gating level, a designed
       tree.
     - Insertion delay at slow in the routed runs (2.71 ns mean, 2.78 ns
       latest, run 008)
   * - M2
     - Metal5 straps run parallel to the Metal1 rails and never join them.
       The 3% budget is 32 mV at 1.08 V.
     - Metal1 rails join TopMetal1 vertical straps, which are the supply
       pins. Metal5 is used only as a macro grid over the SRAM columns.
     - Sign-off ``grid`` and ``ir`` (0.12%, run 008)
   * - M3
     - The read path leaves about 0.35 ns for wire and skew after the scan
       flop's setup, not 0.72 ns.
     - Capture flops sit at the DOUT pins. The early macro clock also helps.
     - Sign-off ``slack`` on the routed block (run 008): the read capture
       paths meet
   * - M4
     - With ``test_mode`` high the raw reset reaches every flop, and a chain
       stitched by location can end on the synchronizer's first stage.
     - Crossing entries per mode, synchronizer flops kept out of the chains,
       a testbench run with ``test_mode`` high.
     - Testbench run ``test_mode``; sign-off ``crossings``
   * - M5
     - Search and extrinsic stages at half rate grow the loops by 3 (rows)
       and 7 (columns) cycles.
     - Both stages take a whole 64-value vector every cycle.
     - ``scripts/check_loop.sh``

Reset cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 32 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - After a reset in the middle of a frame, the demodulator goes on with
       the rest of the frame without ``in_sop``. A dispatcher that only
       counts 512 beats takes the tail and the next frame's head as one
       frame, and every later frame is shifted. An early ``in_eop`` does the
       same.
     - The parser discards beats outside a packet, restarts at every
       ``in_sop``, and drops a packet whose ``in_eop`` is not on its last
       beat, leaving its frame buffer free.
     - Testbench runs ``reset_input`` and ``malformed``
   * - S2
     - An asynchronous reset assertion changes ``in_ready`` and
       ``out_valid`` at an arbitrary time, inside the neighbours' setup and
       hold window, where they sample without synchronizers.
     - Both the assertion and the release of ``rst_n`` pass the two-stage
       synchronizer, so the handshake outputs fall right after a clock edge
       and stay low until the release has reached every register.
     - Testbench runs ``reset_input``, ``reset_decode``, ``reset_output``;
       sign-off ``crossings``

Checked and found sound
-----------------------

The channel map and byte-masked input writes on both kits, in-place
extrinsic writes against the next group's reads, serialized passes, the
placement of the short codes in the transform's A and B halves, the frame
budget of 1,350 cycles and the port interval of 675 cycles, input link
occupancy, channel routing tracks under the SRAMs, edge pin pitch and static
IR drop with TopMetal1 straps as fed pins.
