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
