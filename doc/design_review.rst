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

Release 1.1 review
------------------

We read the dropped-packet count in the interface specification (Status
packet, Dropped-packet count, Requests that meet), the plan's Release 1.1 ECO
section and release 1.0's parser, dispatcher, pass control, engine, packer,
package and top, together with the specification's rules on malformed
packets, flow control, back-pressure and reset. Each case was worked by
reading the text and the RTL, and the register count and the estimate were
recounted from the RTL. Nothing was simulated or run. Each finding has its
failing case, the fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frame F1 ends, then a configuration packet is cut by the ``in_sop``
       of frame F2. F1's status word is the next to leave, about 1,200
       cycles later, and it must show 0, but the row for an early or missing
       ``in_eop`` says that the next status word counts the drop. The rows
       for over 127 drops and for drops while ``out_ready`` is low read the
       same way.
     - Minor
     - The rows name the status word of the next frame that is not
       dropped, and say that frames accepted earlier and still waiting do
       not count the drop.
     - Testbench run ``config_queue``
   * - E2
     - A reader of the Reset section finds the configuration, the sequence
       number and the next engine in its list of what is cleared, but not
       the count, and the count's own text speaks of a port-side reset that
       no port shows. Nor does it say what happens to the counts of frames
       that wait in the engines or the output at reset.
     - Minor
     - The Reset list gains the count. The count's text speaks of reset
       alone and says that waiting frames are lost with their counts.
     - Testbench runs ``reset_input`` and ``reset_output``
   * - E3
     - The count travels in ``frame_cfg_t``, so the dispatcher's claim
       register ``frame_cfg_q``, loaded at ``in_sop``, gains 7 flops that
       load a constant, which the register policy keeps. The block then has
       70 new flops, not 63. If the count is put into ``cfg_current`` so
       that the claim register takes it, it is taken before the drop that
       the same ``in_sop`` causes, and a frame that cuts an open frame
       reports 0 where the specification gives 1.
     - Serious
     - The count stays out of ``frame_cfg_t``. The dispatcher's load
       register takes it at the frame's last beat and sends it to the
       engines as a 7-bit signal of its own, which a count register beside
       each frame buffer takes with the buffer's load enable. The plan's
       text and table say so, and name the packer's capture register as the
       one whose bits 31:25 change.
     - Testbench run ``malformed`` (the frame after the cut frame reports
       1); ``make unit-area`` on the 1.1 netlist (63 new flops)
   * - E4
     - Synthesis names a record register's flops by bit number, and a
       packed record's first field takes the highest bits. A count field
       added after ``row_code`` renumbers every bit of the engines' and
       packer's result records, so no pair of those registers keeps its
       name. The stage then copies all of them as new registers and removes
       the release 1.0 ones, far beyond the estimate.
     - Serious
     - The count is the first field of ``result_info_t``. The stage stops if
       a register name of release 1.0 is missing from the new netlist.
     - Sign-off ``equiv`` and ``frozen`` (cells removed)
   * - E5
     - The plan does not say which configuration signs off release 1.1.
       With ``signoff/tpd.toml`` as it is, the design description lists
       release 1.0's RTL and test cases, so ``equiv``, ``rtl`` and
       ``gatesim`` compare the new layout with the old function and fail at
       ``out_data[31:25]``. It has no frozen check either, so a moved or
       resized release 1.0 cell would pass, and the estimate has no goal to
       become.
     - Serious
     - Release 1.1 gets a sign-off configuration of its own. It reads the
       patched sources and cases, takes the patched netlist as the
       synthesized one, and has a frozen check from release 1.0's
       ``6_final.odb`` that keeps the ports, pins, pin order, outline,
       placement and clock tree, with the removed gates and new clock sinks
       listed. The five estimate figures are its goals.
     - Sign-off ``equiv``, ``rtl``, ``gatesim``, ``frozen`` and ``goals`` on
       the release 1.1 configuration
   * - E6
     - The saturation term of the parser count (all seven bits high) is 1
       on one random vector in 128, so over a few hundred vectors it can
       read 0 throughout and equal a tie-low net, such as an SRAM's BIST
       input. The cone then stops there, and the count wraps from 127 to 0.
       The plan gives neither the number of vectors nor a proof of a reused
       net, nor which release 1.0 netlist is simulated.
     - Serious
     - The stage simulates the netlist of ``6_final.odb`` and the new one on
       8,192 random patterns. A net whose values are 1 or 0 on fewer than 1
       in 32 of them is never matched, so the saturation term is copied. New
       registers are copied whole, and the final netlist is proved equal to
       the patched RTL by the equivalence checker, which a wrong reuse
       fails.
     - Sign-off ``equiv`` on the release 1.1 configuration; testbench run
       ``malformed`` in sign-off ``gatesim``
   * - E7
     - The 7 new bits of the frame record run from the dispatcher's load
       register in the south band to the frame buffers of both engines, and
       7 new result bits run from each engine back to the packer. They are
       as long as the release's own bits of those records, which the layout
       had to buffer. The stage repairs hold only, so these nets stay
       unbuffered, and the estimate has no repeaters. Running the flow's
       post-route repair stage instead would size release 1.0 cells across
       the block.
     - Serious
     - Design rules and setup are repaired on the new nets, and hold on the
       new paths, with every release 1.0 cell and net under dont_touch, and
       wires over 300 um are buffered. The post-route repair stage is not run
       on this database. The estimate gains the repeaters.
     - Sign-off ``electrical``, ``slack`` and ``frozen`` (cells resized and
       moved)
   * - E8
     - The stage takes the clock, reset and scan enable of one release 1.0
       flop whose leaf has a free load. The port side's reset tree (about
       270 pins split by halves) has 18 of its 46 leaves at 8 pins, and the
       scan enable tree was buffered to the same limit, so a parser flop
       beside a neighbour with a free clock leaf can land on a full reset
       or scan enable leaf. A ninth load fails the sign-off fanout check,
       as a clock leaf with 10 loads did in run 007.
     - Minor
     - Each of the three nets is chosen on its own, the nearest leaf of the
       flop's clock gate, reset region or scan enable tree with fewer than
       8 loads. Where none is near, a copy of the nearest full leaf's buffer
       at the tree's usual depth is added on that buffer's own input, and
       counted. The packer's clock leaves have 2 free loads for 7 new flops,
       so the clock tree gains leaf buffers, which the frozen check lists.
       The packer record has no reset, so its reset pins are tied as its
       neighbours' are.
     - Sign-off ``electrical`` (fanout) and ``frozen`` (clock tree)
   * - E9
     - ``6_final.odb`` has fill cells in every free site. With every release
       1.0 cell locked, fill included, a new cell finds no site. Taking out
       all fill and filling again, as the post-route repair stage does,
       replaces every fill cell of the die under a new name, which the
       frozen check counts as removed and added cells, far above the goals
       of 20 and 300.
     - Minor
     - The stage takes out the fill, puts each new cell into a free run of
       fill near its target, and fills the gaps again. The frozen check
       counts no fill cell in either figure.
     - Sign-off ``frozen`` (placement, cells removed)
   * - E10
     - The estimate of 800 nets counts only nets whose pins change. On a
       routed block the detailed router also moves neighbouring wires and
       clock trunks, and release wires over a former fill gap block the new
       cell's pin access and must move too. An incremental route can also
       stop on a pin without access (DRT-1231) until untouched nets lose
       their wires.
     - Minor
     - The nets rerouted are counted on a trial run of the stage, and the
       estimate is set from it, before the figure becomes a goal.
     - Sign-off ``frozen`` (nets rerouted)
   * - E11
     - Each new flop joins its neighbour's chain, and the chains are
       horizontal bands with chain 15 the southmost. The 21 flops of the
       parser, dispatcher and packer all go to chain 15, and the 42 of the
       engines to the chains at the height of each engine's pass control.
       No chain grows by 3 to 5, so the goal fails while the chains are
       sound (the longest grows by at most 42 of about 2,382 flops, 1.8%,
       within the 5% balance).
     - Minor
     - The row gives the growth by chain and the 5% balance as the bound.
       The chain lengths go to the chip with the netlist, because the scan
       patterns must be generated again.
     - ``make scan-shift`` (chain trace, balance and shift)
   * - E12
     - A count that adds 1 for an ``in_sop`` with ``in_eop`` inside an open
       packet, that wraps from 126 + 2 to 0, or that counts a malformed
       code-3 configuration twice passes every run as it stands.
       ``malformed`` has no one-beat packet inside an open packet and never
       drops more than 4 packets between frames, and the sign-off mutant
       count is already at 16 of 20 against its bar of 70%.
     - Serious
     - ``malformed`` gains a one-beat packet inside an open frame and inside
       an open configuration (2 each), malformed code-3 configurations that
       count once, saturation at 130, at 126 + 2, at 300 and at exactly 127,
       and a frame right after with a fresh count.
     - Testbench run ``malformed``; sign-off ``mutants``
   * - E13
     - One count register per engine instead of per frame buffer, or a
       count that reset does not clear, can pass every run as it stands.
       ``config_queue`` drops nothing, so every waiting frame reports 0,
       ``reset_input`` drops nothing before its reset, and only ``random``
       can queue two frames with different counts in one engine, by chance.
     - Minor
     - ``config_queue`` queues frames in both buffers of both engines, each
       with a count of its own (1, 0, 3, 6 and 0). ``reset_input``,
       ``reset_decode`` and ``reset_output`` drop packets before their reset,
       which are lost, and ``reset_decode``, ``reset_output`` and ``idle``
       make the first beat after reset a one-beat packet, so the next frame
       reports 1.
     - Testbench runs ``config_queue`` and ``reset_input``

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~

- A one-beat packet inside an open packet adds 2, and no beat can add more,
  because a beat that completes a packet never has ``in_sop``.
- A code-3 configuration that is also malformed counts once, because the
  discard needs a complete packet and the drop an incomplete one.
- No drop can fall on a frame's last beat, so the count taken there equals
  the count at its ``in_sop`` with that beat's drop included.
- Saturation at 127 with an add of 0, 1 or 2, and the count of 0 for a frame
  right after another.
- A drop on the first beat after reset, and a reset while a count is
  pending. The parser count clears with the port side and the buffer
  counts with the engines, and all are released on one edge.
- Frames waiting in both buffers of both engines. An engine starts a frame
  only after its result record has been released, and the packer copies the
  record when it starts the frame, so each status word keeps its own count.
- Output held. The status word is formed in the capture register before the
  packer record can be loaded again, and waits in the skid and output
  registers.
- Test mode. The count clears through the bypassed reset, and needs no SRAM,
  so the ``test_mode`` run can check it in the status words.
- Clock gating. The result records load at a frame's finish while the
  engine clock runs, the buffer counts use the free-running clock as the
  other buffer fields do, and the packer's gate enable covers the record's
  load.
- Reset leaves in the engines (4 or 5 pins each) have room for the new
  flops, and recovery on the port side has 0.675 ns in hand.
- Hold on the new scan links, repaired with new cells that the estimate
  counts.
- The 63 flops of the plan's table, once the count stays out of the claim
  register (E3).

Release 1.2 power review
------------------------

One reviewer with no part in the change read the requirements, the plan's Release 1.2 power section
and the sections it relies on, and run 018's power breakdown, before any RTL change. Nothing was run,
so every figure is the plan's or run 018's, or derived from them by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 52 8

   * - id
     - case
     - severity
     - finding and fix
     - covered by
   * - Q1
     - Enable setup at slow, with one gate a bank (1,352 flops behind the transform's ``out_load``)
       and the search ``valid_q`` launched behind the engine gate.
     - low
     - Clock tree synthesis does not clone gates placed in the RTL, so one gate a bank needs four
       levels of fanout 8 below it, about 1.2 ns at the 0.3 ns a level that the 2.9 ns insertion
       estimate implies, not 0.6 ns. OCV on the branches below the trunk and the enable's own
       buffering are left out too. About 4 ns remain, so setup holds. The plan must fix the gates per
       bank and derive the budget, the gates' power and the 6 mW leaf-net saving from that choice.
     - Sign-off setup at slow on the layout (run 019)
   * - Q2
     - Enable hold at fast, gate one buffer above its flops, launching valid behind the engine gate.
     - low
     - Launch and capture share only the root and trunk. 5% OCV on about 1.5 ns of separate branches
       and 50 ps of uncertainty can outweigh the subtree's 0.1 ns plus clock-to-output, so hold is not
       met by construction. Leave it to hold repair on the enable nets and to sign-off at fast.
     - Hold repair on the enable nets, sign-off hold at fast (run 019)
   * - Q3
     - An unreset B-half flag feeds ``out_load``, or the engine clock stops with a valid still high.
     - low
     - The first gives an unknown enable in the four-state simulation. In the second, the stage (now
       on the free-running clock) keeps loading while idle and the frozen valid returns as a phantom
       vector at restart. The plan rules out neither. State both rules (enables from reset registers,
       the engine clock on whenever a valid is high) and check them with assertions.
     - Four-state reset check; clock gate bench (each gate passes exactly the edges where its valid loads)
   * - Q4
     - Mutant ties a new gate's enable pin, or its test enable, to 1.
     - medium
     - The stage loads at every edge as in release 1.1, and since nothing reads it without its valid,
       no output changes and the mutant survives. The plan's argument covers only faults on the net
       shared with the valid. Write the held-value rule (a gated stage keeps its value in every cycle
       its valid did not load it) into the specification and check it with a bound assertion.
     - Clock gate bench (each bank unchanged at every stopped edge) and fault ``search_gate_enable``
   * - Q5
     - Last pass at 1 iteration (h = 1), and 4 iterations with early stop after iteration 0.
     - medium
     - A pass ends with its last write. If ``pass_last`` stops the write sequence and not only the
       macro enables, ``group_last_write`` never rises and the engine hangs, or the frame length
       leaves 1 + 298 N. Mask only the per-SRAM write-enable registers and keep the sequence, store
       and result words running. Also say whether the first pass reads the extrinsic SRAMs (Memories
       says it ignores the data, the new section that it reads none), worth about 1.8 mW.
     - Access bench (every other pass writes each word once, the last pass none) and fault ``last_pass_write``; testbench frame interval
   * - Q6
     - Non-members in engine 0's half: the clock root and 1.6 mm trunk, the reset synchronizer and
       scan cells at the west pins, the top's 400 shared gates, repeaters to the channel SRAMs.
     - medium
     - The plan does not name the region kind. An exclusive region pushes all of these into the
       south band. Use one that keeps members inside and lets others in, confirm on a trial that
       global placement honours it, and have the floorplan check report members outside.
     - Placed picture and region report (run 019)
   * - Q7
     - Region area against the SRAM column, its channels and the south band.
     - low
     - The half core is 4.10 mm2, the seven macros 0.67 mm2, and the channels are soft-blocked but
       for two strips. The south band's size is not given, and a region drawn over the macros can
       make the placer count them as space. Draw regions without the macros and halos, give the
       band's rectangle, and derive each region's utilization now, buffers included.
     - Region utilization (plan and run 019)
   * - Q8
     - Power margin. 37.7 mW must go, the estimates give 45, and 15 mW of that assumes half the
       search switching comes from idle cycles.
     - medium
     - Not counted: the gates' own power, enable nets, and the clock above the new gates now at 100%.
       The output register's inputs still change in A-half cycles, so its data-pin power stays (as
       for run 018's gated banks). The first stage gets an edge in every cycle, valid in 78% and 67%,
       so a gate would save about 1.4 mW. At 8 mW from held operands the total is about 38 mW. Run
       the power check on a placed database of the new RTL first, and hold Q5's reads in reserve.
     - Sign-off power check on the routed layout (run 019)
   * - Q9
     - First write's live nibbles, soft output stage to macro write pins, 0.17 ns slack with macro
       clocks 0.5 ns early, and the search stages on separate gates.
     - medium
     - A later launch from the new subtree comes straight off that slack, and the schedule note's
       fallback (``L_col`` = 41) breaks the 40-cycle limit. Search paths now cross two gates, adding
       skew and OCV. Keep the soft output flops' clock arrival no later than in release 1.1 and
       report both slacks after the clock tree.
     - Sign-off setup at slow (run 019)
   * - Q10
     - ``make signoff`` after the RTL changes rebuilds release 1.0 and applies the 1.1 patch.
     - medium
     - Release 1.0's database would differ from the released one, so release 1.1's frozen check
       fails or its patch no longer applies. Say where 1.2's sources live, how 1.0 and 1.1 stay
       buildable (for example from their pinned commit), and which configuration holds 339 mW.
     - Fold commit; run 018 (release 1.1 rebuilt to its checksums); power goal in ``signoff/tpd.toml``

Checked and found sound:

- Scan shift: ``scan_en`` opens every new gate. In capture each gate follows an enable made from scan
  flops, which ATPG controls, and the SRAM enables stay low.
- First load after reset or idle: the latch passes the edge at which the valid loads, and a reset
  clear of an enable cannot glitch the gated clock.
- Closing cycle: the soft output stage takes row 3 at edge 17 and the store and first write take it at
  edge 18 while it is held (column 1 at edges 23 and 24). The search output loaded at edge 16 is read
  at edge 17. Values match release 1.1's.
- The output register loads on B halves only (edges 11 to 14 of a row group), so the A store is not
  fed from it.
- ``pass_last`` masks none of the previous pass's writes, whose enables load a cycle before it ends.
  A row pass rewrites all 128 addresses of the four extrinsic SRAMs before the column pass reads them.
- The dispatcher writes an idle engine's channel SRAMs through the ungated macro clock.
- The gates add no latency (a frame stays 1 + 298 N cycles) and sit at the counted gating level.
- The region covers the band south of each column. Run 018's figures (4,640 flops an engine, 81.5 mW,
  31.1 mW at the clock pins) and the savings of 6.4 and 12.2 mW carry over correctly.

The work order's own review before it was issued found five faults, whose
fixes are part of the work order:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - case and fix
     - covered by
   * - P1
     - Releases 1.0 and 1.1 signed off from their commits beside the new
       lock. They stay buildable from their commits, matched by their final
       DEF checksums, and their sign-off stands on runs 015 and 017.
     - README; run 018 (6637e36 rebuilt to ``cb0f6e0c`` and ``6a22e7c3``)
   * - P2
     - Density cannot pass without metal fill. Extra rules only; density
       stays with the chip's fill.
     - Extra-rules DRC run on release 1.2's layout
   * - P3
     - Gate enables whose fault changes power only. A gated bank keeps no
       hold multiplexer and its enable is its stage's next valid; mutants
       run on the RTL before layout.
     - Sign-off mutants on the new RTL; clock gate bench and its fault
   * - P4
     - A region beside the SRAM column alone is 122% full. Each region is
       the engine's half of the core with the band south of its column.
     - Plan's power section; region utilization and placed picture
       (run 019)
   * - P5
     - Folding the patches while the ECO targets stay. The fold commit
       removes the patch set, the ECO's configuration, targets and CI
       steps, and ``signoff-1.0``.
     - CI on the head

Release 1.3 speed grade review
------------------------------

We read the plan's Speed grade section with the sections it relies on, the
Engine schedule note, runs 020, 022 and 024, the RTL with the changes of
commits 4036253 and 0833ccb, the clock tree, placement, planned arrival and
reset tree scripts, and the SRAM's slow and fast timing libraries. Nothing
heavy was run. Every figure is from those runs or libraries or derived from them
by hand, and the only simulation was the group loop check on a copy of the
two commits.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - SRAM read captures at slow against the lead that the tree is built
       for. They meet by +0.012 ns with a lead of 0.684 ns on release
       1.2's layout at 5.918 ns (run 022) and by +0.071 ns with 0.663 ns on
       the layout of the new RTL (run 024), so they need 0.59 to 0.67 ns. A
       tree that just meets its target of 0.6 ns (0.5 + 0.1 ns over the
       earliest register) leaves -0.07 to +0.01 ns on all 448 captures,
       and the clock check still passes a lead of 0.5 ns, -0.17 to
       -0.09 ns. The budget row's L >= 0.15 ns leaves out the clock slew at
       the macro (clock to output 5.31 to 5.33 ns at 0.1 to 0.2 ns of clock
       slew, not 5.27 ns), 5% on both clock branches below their common
       trunk and the DOUT wire, about 0.45 ns together. The lead has also
       moved by up to 0.2 ns between the tree and the routed layout (runs
       005 and 006). The clock stage goes on without error when an SRAM
       clock is still late after its fourth round and reports no SRAM
       read, so a short lead first shows after routing, where repair
       cannot help.
     - High
     - Give the read port a lead of its own. The library has no arc
       between ``A_CLK`` and ``B_CLK``, so ``B_CLK`` takes a buffer built
       for 0.75 ns over the earliest register and ``A_CLK`` a smaller lead
       (T2). The clock stage stops when an SRAM clock misses its target
       and reports the read captures against +0.05 ns. The budget row
       takes its need from runs 022 and 024, the clock check's bar for
       ``B_CLK`` becomes 0.75 ns, and the planned arrivals take both
       leads.
     - The clock stage's read report; ``flow/scripts/check_clock.py``;
       ``make speed-report`` on the routed stages (SRAM read captures);
       sign-off ``slack`` at slow
   * - T2
     - The live first write of a group (``out_hard`` and ``y_term_q`` to
       ``A_DIN`` with no register) misses by 0.221 ns on 11 pins with a
       lead of 0.684 ns on release 1.2's layout (run 022), and by 0.306 ns
       on 10 pins with 0.663 ns on the layout of the new RTL after repair
       (run 024). The lead comes off it one for one, so a common lead
       raised for the reads makes it worse. The budget row lets data
       arrive 0.38 ns after the clock, where the library's falling data
       setup allows 0.34 ns at most, so the row is 6.06 - L ns. The engine
       schedule's fallback (one vector later, ``L_col`` = 41) is ruled out
       by the loop limit, so this path has no way out but timing.
     - High
     - ``A_CLK`` takes a lead of its own of about 0.3 ns, which gives this
       path about 0.36 ns. Write port hold pays for it: +0.622 ns at slow
       and +0.234 ns at fast (runs 022 and 024) become about +0.26 and
       +0.09 ns before new delay cells, since the fast lead has been about
       0.4 of the slow one (runs 006 to 008). If hold cannot give that
       much, the saturation moves ahead of the extrinsic stage register,
       whose own stage does not fail in run 024. The budget row takes the
       0.34 ns.
     - ``make speed-report`` (SRAM inputs, setup at slow, hold at both
       corners); sign-off ``slack``; ``scripts/check_loop.sh`` at 40
   * - T3
     - ``scripts/prove_top4.sh`` proves the first stage and the merge of
       four lists. The merge of eight lists, which RM64 uses and whose
       stage is the worst of run 022 (-0.535 ns), is proved only with
       ``--all`` (about 30 min), and the new CI step runs the script
       without it. The third level of the tree, which only eight lists
       have, is then left to the RM64 frames of the testbench. The script
       and its miters are not yet committed.
     - Medium
     - The proof with ``--all`` runs in the sign-off command's own checks,
       and its time and verdict go into the run record. The script and
       its miters are committed with the merge.
     - ``scripts/prove_top4.sh --all``; locked testbench
       (``scripts/run_bench.sh``); sign-off ``equiv``
   * - T4
     - The merge's comment says that a list which is not sorted is counted
       by its leading run of ones. The saturating sum takes each bit as a
       count of its own, so a list whose bits against an entry read 0, 1,
       0, 0 counts 2 ahead, and that entry is then taken at two places and
       ORed with another entry at each. The plan says that only scan can
       load such a list, but the search's group registers also hold
       unsorted values from power-up until their first load.
     - Low
     - The comment says that the merge is defined for sorted lists, and
       that an unsorted list can fill a place with an OR of entries. The
       plan names the power-up contents, which nothing loads downstream.
     - ``scripts/prove_top4.sh`` (its miter assumes sorted lists)
   * - T5
     - ``out_ready`` to the packer's output and skid registers is the
       worst port input: +0.116 ns at slow on release 1.2's layout at
       5.918 ns and -0.609 ns at placement with the planned arrivals (run
       022). The budget row assumes a first register next to the pin, but
       ``out_ready`` selects what about 75 output and skid flops load. The
       skew bar of 0.5 ns allows the new tree 0.3 ns more skew at the port
       registers than release 1.2's 0.185 ns, and every 0.1 ns by which
       these registers come early is taken from the +0.116 ns.
     - Medium
     - The budget row names the ``out_ready`` path and its fanout. The
       tree stage holds the port registers' skew to 0.2 ns as a target of
       its own, below the bar, and the port paths are reported after the
       tree.
     - Sign-off ``slack`` and ``clocks`` (port skew); ``make
       speed-report`` (port inputs)
   * - T6
     - The three ``sg13g2_buf_16`` of the reset feed and their 0.9 to
       1.3 mm branches are kept from every repair. A branch that the
       router detours round the SRAM channel mouths (up to nine times the
       length in run 006) cannot be buffered again, and the antenna repair
       may add no diode on a kept net whose only gates are a reset pin and
       a multiplexer input.
     - Low
     - The reset report gives each branch's routed length and slew at
       slow against 1.5 mm and 0.3 ns, and the antenna result is read for
       the three nets. Removal of the reset registers at fast is repaired
       on the net ahead of the buffers, which is not kept.
     - ``make reset-report``; sign-off ``electrical``, ``drc`` (antenna)
       and ``slack`` (recovery, removal)
   * - T7
     - The assertion of the synchronized reset reaches ``in_ready`` and
       ``out_valid`` through the asynchronous clears of the port reset
       register and of the handshake registers. Timing does not follow
       clear arcs, so nothing bounds this path. By estimate at slow, the
       synchronizer's clock to output, its gate, the feed, two clears,
       five levels of the port tree and the pin wire take about 3 ns after
       the synchronizer's clock, against 2.718 ns for an output after the
       mean arrival. With the slower feed at 6.51 ns it was no better.
     - Low
     - The reset report times this path once with clear arcs. If it
       misses, the handshake registers take a synchronous clear from the
       port reset register, so that they fall at the next edge.
     - ``make reset-report``; testbench runs ``reset_input`` and
       ``reset_output``
   * - T8
     - Statements that disagree or are stale. The Budgets section gives
       the SRAM input hold as 0.2 to 1.03 ns and the Speed grade section
       as 0.31 to 1.38 ns; the library at slow gives address hold 0.17 to
       1.38 ns, data and mask hold 0.45 to 1.20 ns, and enable setup up to
       0.97 ns, not 0.85 ns. The read row is 1.05 x 5.39 ns in one table
       and 1.05 x 5.27 ns in the other. "No register is added or moved"
       stands beside 84 new flops an engine. The transform's output gate
       now has 1,408 flops behind it, not 1,352 (still four levels of 8).
       The testbench keeps 6.51 ns as its default period.
     - Low
     - Each macro figure is given once, from the library at the layout's
       slews. The latency section says that no stage is added. The
       testbench default becomes 5.918 ns.
     - Sign-off ``bench`` and ``scripts/run_bench.sh``, which pass the
       period to every run

The work order's own review found four faults before the work started,
whose fixes are part of the work order:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Id
     - Case and fix
     - Covered by
   * - S1
     - The group loop could grow by a register. The column loop is
       32 + P with P = 8 used up, so one more register gives 41 cycles
       against 40. The loop stays at 40 or less, and the loop script keeps
       its bound of 40.
     - ``scripts/check_loop.sh`` (bound 40, fails with
       ``+loop_limit=20``): 26 and 40 cycles for every code pair on the
       RTL of commits 4036253 and 0833ccb; frame interval in sign-off
       ``bench``
   * - S2
     - RTL changes judged at placement with ideal clocks misjudge the SRAM
       read captures (5.918 - 0.2 - 1.05 x 5.27 - 0.33 = -0.145 ns on all
       448 capture flops), the writes and the gate enables. Placement is
       judged with the plan's clock arrivals, applied by the flow's own
       timing script and never in the sign-off constraints, and the SRAM
       reads are reported apart after the tree.
     - ``flow/tpd/planned_arrivals.tcl`` in placement; ``make
       speed-report`` at ``3_place`` with and without the arrivals (runs
       022 and 023); sign-off ``sdc``; the read report after the tree
       (T1)
   * - S3
     - The 339 mW power goal. At release 1.2's energy per cycle the new
       clock gives 279.9 x 168.96 / 153.6 = 307.9 mW, so the goal allows
       about 10% more energy per cycle (2.006 against 1.822 nJ). The goal
       stays 339 mW, and the run record gives the energy per cycle against
       release 1.2's and the power of each timing measure.
     - Sign-off ``power`` and ``goals`` (``power_mw`` at most 339); the
       release 1.3 run record
   * - S4
     - ``design.json``'s period and target and the loop script at 6.51 ns
       would run the bench and the power workload 10% off the
       constraints' period. The first commit moves every statement of the
       period.
     - Commit 9db943b and the lock check (LOCK PASS); sign-off ``bench``,
       which adds the first clock's period to every run; the testbench
       default (T8)

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~

- The merge for sorted lists. Against one entry, the comparison bits of a
  sorted list form a thermometer code on either side of the tie rule,
  also where pairs beyond entry sum 3 are not compared, and the saturating
  tree gives exactly the count for 0 to 3, which is all that a place
  reads.
- The second stage sees only sorted lists. The first stage's lists of one
  entry are ranked in a total order, so any eight inputs give four sorted
  places. The group registers load only from it, and ``valid_q`` can rise
  only at an engine edge at which their free-running gate also opens, so
  the output register never loads values that the first stage did not
  write. Values held by a closed gate were sorted when loaded. Unknown
  values after reset are never loaded downstream, which the four-state
  check covers. Scan can load unsorted lists, but test patterns are made
  from the netlist, and the equivalence check compares the netlist with
  the same RTL.
- The low bit copies. Every butterfly output has the parity of its
  inputs' sum, so the eight copies of a block equal release 1.2's one bit
  for every input. They stand in the registers of their stage, the clock
  gate bench follows the bank to 1,408 bits, and the register policy
  keeps the copies from being merged.
- Neither change adds a cycle. The loop check on both commits gives 26
  and 40 cycles for every code pair, and the in-place extrinsic update
  keeps its edges.
- The SRAM input hold window of 4.9 ns, which the lead moves but does not
  shrink, and hold at +0.622 ns slow and +0.243 ns fast (run 022), which
  the period does not change.
- Read port inputs with 0.75 ns of lead: addresses from registers with no
  logic keep about 5.2 ns and enables about 4.1 ns.
- Clock gate enables: 3.67 ns for the wire with four levels under the
  transform's gate, +1.479 ns at slow and +0.271 ns hold at fast on
  release 1.2's layout at 5.918 ns. The gate's latch setup in the library
  is inside that margin.
- Port outputs (+1.449 ns), shift mode at slow (+5.668 ns) and the scan
  ports against the 40 ns clock. The stream ports keep the same budgets in
  shift, and their hold does not depend on the period.
- Hold at fast after the tree changes. The clock stage repairs hold at
  both corners with the SRAM hold uncertainty, and the lead changes of T1
  and T2 move hold by known amounts.
- The reset feed's drive: a ``sg13g2_buf_16`` with about 250 fF of wire
  and pin, a slew of about 0.2 ns at slow, recovery over a whole period,
  and exactly three branches, which the script checks.
- Reset recovery of +3.07 ns and the insertion delay budget of 3.0 ns,
  which the budgets do not depend on.
