Verification
============

The block is verified at its ports against a bit-exact reference model
written from the interface specification. The model (``model/tpd_model.py``)
decodes frames and follows the stream rules, and ``model/gen_cases.py``
writes the input streams and expected outputs of every testbench run into
``tests/cases``. The testbench (``tb/tpd_tb.sv``) was written from the
specification alone, not from the RTL. It drives each case,
compares every output word and its flags in order, and checks the handshake
and reset rules.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - 13 frames at full input rate, four iterations, early stop off.
       Prints ``FIGURE frame_cycles``, the mean cycles between the
       ``in_sop`` beats of accepted frames from the ninth frame on, once the
       first eight have filled the empty frame buffers, so that each timed
       frame waits for its engine (the sustained interval); and gives the
       activity for power.
   * - ``codes``
     - All nine code pairs three times, 1 to 4 iterations, every fallback
       value, scales 4 to 7, frames near each pair's decoding threshold,
       frames of equal magnitudes. Input gaps and output stalls.
   * - ``early_stop``
     - Frames whose stop iteration rests on a few disagreements, on both
       engines.
   * - ``config_queue``
     - A configuration packet between a queued frame and the next frame
       (design review R3).
   * - ``backpressure``
     - Heavy output stalls and input gaps.
   * - ``malformed``
     - Early and missing ``in_eop``, ``in_sop`` inside a packet, ``in_cfg``
       changing inside a packet, beats outside a packet, a configuration
       with code 3, configurations of one and three beats.
   * - ``reset_input``, ``reset_decode``, ``reset_output``
     - Reset in the middle of a frame's input (the rest of the frame follows
       without ``in_sop``, design review S1), while both engines decode, and
       while the output is held. Each offers a beat in the first cycle after
       the reset ends.
   * - ``idle``
     - A frame in the first cycle after reset and after long idle gaps, into
       a gated engine (design review R2).
   * - ``test_mode``
     - The reset bypass with ``test_mode`` high (design review M4), and two
       frames decoded in test mode, whose packet lengths and status words
       are defined while their data words are not (the SRAM enables are
       held low).
   * - ``random``
     - A seeded mix of configurations, bad packets, gaps and a reset.

Every run drives its inputs an eighth of a period after the rising edge
and checks that the stream outputs do not change between edges, which a
design clocked on the wrong edge would break. The twelve runs take about
3 s together in Verilator.

Release 1.1 testbench
---------------------

Release 1.1's model, case generator and testbench are in the patch set
under ``eco/`` and were written from the interface specification's
Dropped-packet count, not from the RTL. The model keeps one count and puts
it into each status word. The testbench also works out the count for each
frame from the input stream itself, checks it against the case file when it
loads, and compares bits 31:25 of every status word with it, naming the
dropped-packet count in the message. A new input command (``0x5``) holds
``out_ready`` low for a given number of cycles while the input goes on; only
``backpressure`` uses it, since the access and clock gate testbenches do not
know it. A new assertion checks that ``in_ready`` stays high inside an open
packet.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Drops
   * - ``workload``
     - One-beat configuration packets, ``in_sop`` inside an open
       configuration, 7 drops on the beat after a frame's last beat, both
       engines busy. No frame packet is dropped there, since the frame
       interval is timed from frames' ``in_sop`` beats; it stays 612 cycles
       (run 025).
   * - ``codes``
     - Code 3 in the row field, the column field and both.
   * - ``early_stop``
     - ``in_sop`` inside an open configuration.
   * - ``config_queue``
     - Frames waiting in both buffers of both engines with counts of their
       own (1, 0, 3, 6, 0).
   * - ``backpressure``
     - Drops while the output is held for 5,000 and 2,500 cycles, 150 of
       them between two frames (127 reported).
   * - ``malformed``
     - Every kind on its own, one-beat packets inside an open frame and
       configuration (2 each), malformed code-3 configurations counting
       once, saturation at 130, at 126 + 2, at 300 and at exactly 127.
   * - ``reset_input``, ``reset_decode``, ``reset_output``
     - Drops lost at reset, and a one-beat packet as the first beat after
       it.
   * - ``idle``, ``test_mode``, ``random``
     - A drop on the first beat after reset, drops across idle gaps and in
       test mode, and a random mix before most frames.

All twelve runs pass on the patched RTL in Verilator and in the simulator,
and all twelve fail on release 1.0's RTL at the first status word with a
count, naming the field. The generator was also run against 19 wrong
counting rules, and each changed at least one status word of the runs. The
bench's own count and the model come from one reading of the
specification, so they catch coding faults and not a misreading. On release
1.1 sign-off's coverage passed and its mutants caught 30 of 30 and 16 of 20
control mutants, with release 1.0's four survivors (runs 016 and 017), and
its gate simulation of the routed netlist passed all 24 items (run 017).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Script
     - What it checks
   * - ``scripts/check_loop.sh``
     - Group loop of every group of both passes, both engines, every code
       pair, against 40 cycles. Fails with ``+loop_limit=20``.
   * - ``tools/check_xprop.sh``
     - Four-state simulation: no control output is unknown after reset.
       Fails with ``--early``, which checks before the reset has acted.
   * - ``scripts/port_check_sky130.sh``
     - The sky130 netlist of the same RTL against the twelve runs, at
       6.51 ns.
   * - ``scripts/port_check_ihp.py``
     - No sky130 cell, macro or constraint in the IHP database, and one IHP
       counterpart for every sky130 memory, clock gate and root buffer.
   * - ``flow/scripts/check_floorplan.py``
     - Utilization, macro columns and orientation, keep-outs, pin sides,
       routing layers and scan chains of the placed design.
   * - ``flow/scripts/check_stage.py``
     - Unconstrained endpoints, slack, overflow, router violations and
       unrouted nets of the last layout stage, against the pending list.
   * - ``flow/scripts/check_clock.py``
     - Insertion delay of the final tree at the slow corner against 3.0 ns,
       and the SRAM clocks' lead over the earliest register: the read
       clocks 0.75 ns or more, the write clocks 0.25 to 0.45 ns. Fails on a
       figures file with an insertion delay of 3.12 ns, with a read lead of
       0.663 ns (run 024's), or without a lead, as on run 024's layout,
       whose single SRAM clock gives neither figure.
   * - ``flow/scripts/check_scan_chains.py``
     - Each scan chain of the final netlist runs from ``scan_in[k]`` to
       ``scan_out[k]`` through buffers and inverters, every scan flop is on
       exactly one chain with its ``SCE`` on ``scan_en``, and the lengths
       differ by 5% at most. Fails with ``--swap-scd``.
   * - ``tools/scan_shift.sh``
     - Shift simulation of the final netlist (``make scan-shift``), below.
       Fails with ``--wrong-length``.
   * - ``tools/clock_gate_bench.sh``
     - Engine clock gating in the simulator, below. Fails with
       ``tests/faults/clock_gate_enable.patch``.
   * - ``tools/mutant_equivalence.sh``
     - Sequential equivalence of the RTL with a mutant given as a patch, at
       the ports of a chosen module. Fails on the packer mutant at the
       packer's own ports.
   * - ``tools/reset_bench.sh``
     - The edge at which ``in_ready`` and ``out_valid`` fall after ``rst_n``
       falls in mid traffic, in the simulator, below. Fails with
       ``tests/faults/reset_async_handshake.patch``
       (``tools/reset_bench_fault.sh``).
   * - ``flow/tpd/reset_report.tcl``
     - The reset trees, recovery and removal, and every output that a
       clear changes, timed with the clear arcs followed against its output
       budget at slow and fast (``make reset-report``). Failed on run 024's
       layout, where ``out_valid`` and ``in_ready`` fell through two clears
       0.259 and 0.223 ns late at slow (run 026).
   * - ``tools/access_bench.sh``
     - Extrinsic SRAM reads and write store loads against the pass
       schedule in the simulator, below. Fails with
       ``tests/faults/first_pass_read.patch`` and
       ``store_load_enable.patch`` (``tools/access_bench_fault.sh``), and
       on a missing input or a run without its pass line.
   * - ``flow/scripts/compare_signoff.py``
     - The flow's worst setup and hold per mode and corner against a
       sign-off run's, within 10 ps. Fails on the router's own extraction
       (run 014).
   * - ``make equivalence``, ``make equivalence-fault``
     - The final netlist proved equal to the RTL, both designs started from
       the reset (``rst_n`` low for three clock ticks, ``test_mode`` and
       ``scan_en`` low), and the same proof on two copies of that netlist
       made by ``flow/scripts/plant_netlist_fault.py``: one with an
       inverter in place of the output buffer of ``out_valid``, one with the
       D inputs of the ``in_ready`` and ``out_valid`` registers swapped.
       Only a found difference passes each of the two; the difference rule
       fails on the unchanged netlist, which the proof passes. In a trial
       on release 1.1's layout the proof took 78 s, and on a layout of the
       same function it took 59 s and found the inverter in 51 s and the
       swap in 46 s; release 1.2's figures are in run 020. A swap of two
       ``out_data`` registers still ends undecided (504 s), since it shows
       only once a frame has been decoded, deeper than the checker's search
       reaches. Release 1.1 ran the first two as ``make eco-equivalence``
       and ``make eco-equivalence-fault`` (run 017), where without the
       reset named the swaps ended undecided.

Each was seen to fail on a bad input.

The shift simulation runs the final netlist with the kit's cell and SRAM
models in shift mode (``scan_en`` and ``test_mode`` high). It holds
``rst_n`` low for four cycles and then shifts a pattern into every chain at
once, each from a 16-bit LFSR with a seed of its own, for the longest chain
plus 64 cycles. ``tb/scan/tpd_scan_tb.sv`` takes each chain's length, inversion and
reset image from the chain tracer. Every ``scan_out[k]`` must first give the
reset value of each flop that has a reset and then, without an unknown bit,
the bits put into ``scan_in[k]`` a chain length earlier. The run has no
delays, so hold in shift is left to timing in shift mode. The simulator
gives a flop its neighbour's value from before the clock edge even where the
clock reaches it through more buffers, so the kit's models need no
clock-to-output delay.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Chains
     - Scan flops each
   * - 3, 6, 9, 12, 15
     - 2,381
   * - 0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
     - 2,382

No chain inverts, and 1,524 of the 38,107 scan flops have a reset. The
tracer and the simulation take about 10 s together.

The clock gate testbench (``tb/clock_gate/tpd_clock_gate_tb.sv``) drives
the input streams of the ``idle`` and ``workload`` cases with
``out_ready`` held high, and follows each engine's gated clock through a
hierarchical reference. Frames are assigned to the engines by the rules of
the interface specification. An engine with no frame left in the block
must show no clock edge from 12 cycles after its last status word (or
after the reset) until its next frame's last beat, and an engine that holds
a frame must show an edge in every cycle from 12 cycles after that frame's
last beat until its decoded packet starts. The margin covers the frame load
and the release of the result. Each engine must be checked in at least 200
cycles of each kind. The two runs take about 3 s, and checked the cycles
below on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24

   * - Case
     - Engine
     - Cycles checked stopped
     - Cycles checked running
   * - ``idle``
     - 0
     - 6,603
     - 2,088
   * - ``idle``
     - 1
     - 7,544
     - 1,193
   * - ``workload``
     - 0
     - 796
     - 8,537
   * - ``workload``
     - 1
     - 2,020
     - 7,313

Release 1.2 adds four stage gates to each engine on the free-running clock
(``u_fht.u_out_gate``, ``u_search.u_first_gate``, ``u_search.u_out_gate``
and ``u_soft_out.u_stage_gate``). The testbench checks each of them at every
edge: the gate must pass the edge exactly when its stage's valid loads
(``u_fht.out_valid``, ``u_search.valid_q``, ``u_search.out_valid``,
``u_soft_out.out_valid`` one edge later), it must follow its own enable pin,
and its bank must equal the inputs sampled before a passed edge and stay
unchanged across a stopped one. Each gate must be checked at 200 loads and
200 held edges at least. At the end of each case ``scan_en`` and
``test_mode`` rise for 16 cycles, in which every one of the block's 379
gates must pass the clock, and the gates must close again after it. On the
release 1.2 RTL (commit 5f4ce0c) every stage gate of an engine gave the same
counts:

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24

   * - Case
     - Engine
     - Edges loaded
     - Edges held
   * - ``idle``
     - 0
     - 912
     - 7,907
   * - ``idle``
     - 1
     - 528
     - 8,291
   * - ``workload``
     - 0
     - 3,600
     - 5,836
   * - ``workload``
     - 1
     - 3,088
     - 6,348

The sign-off configuration plants the held-open enable as a fault
(``clock_gate_enable``), and a search gate held open as another
(``search_gate_enable``, which stops the testbench with ``engine 0
u_search.u_out_gate clock ran while its bank holds (valid low)``), so every
whole sign-off shows that
``make clock-gate-bench`` passes on the design and fails on the fault.
With the gate enable held at 1 the testbench stops at the first idle check
(``engine 0 clock ran while idle``), and with the enable reduced to the
waiting buffers it stops 12 cycles after the first frame
(``engine 0 clock stopped while decoding``).

Access testbench
----------------

The access testbench (``tb/access/tpd_access_tb.sv``) checks two kinds of
engine activity that change power but no port: the reads of the extrinsic
SRAMs and the loads of the write store in ``tpd_tile_out``. It drives the
input streams of the ``workload`` and ``early_stop`` cases into ``tpd``
with ``out_ready`` held high, and watches the read port of every SRAM at
the macro pins (``B_MEN``, ``B_REN``, ``B_ADDR``) and the 128 store gate
clocks of each engine by hierarchical reference. Each frame is closed at
its status word, whose iteration count gives the frame's number of passes.

The expected counts follow from the engine schedule:

- A pass reads each of the 128 tiles once in every channel SRAM, band by
  band in a row pass and group by group in a column pass, at address
  {buffer, band, group}.
- The first pass of a frame has no extrinsic input, because its scale is
  zero, so it must read no extrinsic SRAM. Every later pass reads each
  extrinsic SRAM 128 times, every address {0, band, group} exactly once and
  in the same cycle as the channel read of that tile. A frame of N
  iterations therefore reads each extrinsic SRAM 128 (2N - 1) times.
- A row pass delivers 4 rows a band and a column pass 8 columns a group,
  64 vectors either way. Row r of band b loads the row-r gates of quarters
  2 (b mod 2) and 2 (b mod 2) + 1, and column c of a group loads the gates
  of nibble column c mod 2 in quarter c / 2. That is 16 gates a vector,
  and every gate loads exactly 8 times a pass.

Since release 1.2 the testbench also watches every SRAM's write port. Each
pass but the frame's last scheduled one (the column pass of its last
iteration) must write every word 0 to 127 of each extrinsic SRAM exactly
once, and that last pass must write none, unless the frame stopped early.
Each frame beat must reach the channel SRAMs in order with the expected
address, byte lane and data, and the frame must be decoded from the buffer
it was written into. In ``workload`` 13 last passes wrote nothing, and
3,584 and 3,072 channel writes and 25,088 and 21,504 extrinsic writes were
checked (engines 0 and 1); in ``early_stop`` 5 full-length frames had a
silent last pass and 8 early-stopped frames wrote theirs. The planted fault
``last_pass_write`` (``pass_last`` held low) stops it with ``engine 0 frame
0 pass 7 (column, last) wrote extrinsic SRAM 0 128 times, expected 0``.

Each store gate is checked at every edge against the gates that the vector
of the previous cycle selects, so a load in a cycle without a vector fails
at once, and so does a missed load. The read enables and gate clocks must
also be known after reset. The two runs take about 4 s together and
checked the following on the current RTL (extrinsic reads summed over the
four SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 18 18

   * - Case
     - Engine
     - Frames
     - Passes
     - Extrinsic reads
     - Store loads
   * - ``workload``
     - 0
     - 7
     - 56
     - 25,088
     - 57,344
   * - ``workload``
     - 1
     - 6
     - 48
     - 21,504
     - 49,152
   * - ``early_stop``
     - 0
     - 7
     - 42
     - 17,920
     - 43,008
   * - ``early_stop``
     - 1
     - 6
     - 32
     - 13,312
     - 32,768

``tools/access_bench_fault.sh`` (``make access-bench-fault``, a CI step
and a step of ``make signoff``) runs the testbench on the RTL and on a copy
of it with each of the two patches below applied, and passes only if the
first run passes and both others fail. The sign-off configuration also
plants both patches as faults. The first failures in ``workload``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Patch
     - First failure
   * - ``first_pass_read`` (mutant 104)
     - Extrinsic read count at the first status word, cycle 1,756: engine 0
       frame 0 pass 0 (row) read extrinsic SRAM 0 once, expected never.
   * - ``store_load_enable`` (mutant 101)
     - Store load check, cycle 556: engine 0 store gate quarter 3, SRAM 2,
       row 3, nibble column 1 loaded at an edge with no vector.

The patches change both engines. A copy of the testbench that checked
engine 1 alone also stopped on both, at cycles 2,268 and 1,068 of
``workload``; that copy is not kept.

Mutant survivors
----------------

The mutant check of the sign-off command (``--only mutants``, default
seed, in ``build/mutants/signoff``) caught 30 of 30 mutants over all
modules and 16 of 20 in control logic, and a second run after this work
(``build/mutants/signoff_rerun``) gave the same counts and the same four
survivors, since the sign-off bench is unchanged. Each of the four survivors
is written as a patch in ``tests/faults`` and answered below. The proofs
run ``tools/mutant_equivalence.sh PATCH MODULE``, which compares the RTL
with the patched RTL in the equivalence checker. The checker starts both
from eight cycles of reset, leaves ``rst_n`` free after that, holds
``test_mode`` and ``scan_en`` low and compares the SRAMs at their pins.
Only exit 0 counts as a proof. The same script with a patch that changes
only a comment gives exit 0 at the ports of ``tpd`` in about 3 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Mutant
     - Answer
   * - 106: engine 1's ``res_valid_next`` stuck at 1, so the engine clock
       gate never closes
     - Caught by the clock gate testbench
       (``tests/faults/clock_gate_enable.patch``). The sign-off bench cannot
       see it, because it changes power only.
   * - 92: ``u_packer.a_valid_q`` never reset
     - Proved equivalent. At the packer's own ports it is not, since a
       reset that covers fewer than two clock edges can leave a 1 in the
       register (exit 1). In
       the block the packer's reset comes from the synchronizer and the port
       reset register, so every reset covers at least two edges, and the
       first one clears the register through its data input, because
       ``issue`` is low once ``state_q`` is cleared. The proof therefore
       encloses the packer with the synchronizer and the port reset register
       (``tb/formal/tpd_output_side.sv``), with the engine results as free
       inputs, and gives exit 0 with ``race: hold``. That setting takes an
       edge at which a clear ends as not yet free, which holds here because
       every clear in the block is released by a register on the same clock.
       Since the engines and the dispatcher are the same in both designs,
       equivalence of this enclosure gives equivalence at the ports of
       ``tpd``. The job at the ports of ``tpd`` itself, without
       ``race: hold``, ran out of its 1,800 s budget with no answer (exit 2).
       With ``test_mode`` high the pin acts directly, and the four-cycle
       reset rule covers that case.
   * - 104: ``next_half == 3'd0`` stuck at 0 in ``next_first`` of engine 0,
       so each frame's first read also reads the extrinsic SRAMs
     - Caught by the access testbench (above). ``scale_q`` is loaded with 0
       on the edge at which the SRAM performs that read, so the word,
       captured one edge later, only meets a zero scale, and the next
       extrinsic read replaces it before a bank loads a sum with a scale
       other than 0. No port shows it. The proof at the engine's ports
       finds the extra read at the SRAM pins
       (``u_ext_sram0.u_macro.B_REN``, exit 1), because the checker
       compares macros at their pins.
   * - 101: ``next_vector_valid`` stuck at 1 in one row-pass load enable
       of engine 1's extrinsic store
     - Caught by the access testbench (above). The gate of quarter 3, SRAM
       2, row 3, nibble column 1 also loads in the empty cycles between
       bands whenever the stale slot is 3 and the next band is odd. Bands
       are 8 cycles apart in a row pass, so these loads fall on the words
       of the last odd band after its eight writes, and the next odd band
       reloads the row before its own writes. No port shows it. The proof
       at the engine's ports found no relation between the registers within
       its 1,500 s budget (exit 2), because the argument rests on the read
       schedule of a whole pass.

Release 1.3 speed grade
-----------------------

Release 1.3 changes two units for timing and nothing in the function:

- The search's merge (``rtl/tpd_top4.sv``) counts the entries ahead of each
  entry with a saturating merge of thermometer codes in place of adders.
  It equals release 1.2's merge for every set of lists that are sorted on
  their compared bits, and not for unsorted lists, which only a scan load
  can put into the first search stage's registers. ``scripts/prove_top4.sh``
  proves, from release 1.2's module kept in ``tests/formal``, that the
  first stage's lists of one entry equal release 1.2's for every input and
  come out sorted, and that the merge of four sorted lists equals release
  1.2's (CI, about 2.5 minutes). The merge of eight sorted lists
  (``scripts/prove_top4.sh --all``) runs outside CI; on commit 9cbe84d's
  merge it passed in 1,524 s.
  The script was seen to fail on a copy of the merge with one term of the
  count changed (``MERGE=FILE``): both proofs found a counterexample.
  Between them the proofs give the search release 1.2's function in
  functional mode, since the second stage merges only what the first stage
  registered, and its output registers load only when a first-stage load
  is valid.
- The transform registers the low bit of each value on its own, where
  release 1.2 kept one per block of eight. The copies are equal by the
  transform's arithmetic (every value of a codeword has the parity of its
  y sum), and the clock gate testbench now checks all 64 low bits of the
  output register where it checked 8.

On that RTL the locked testbench passed all twelve runs at 5.918 ns in
Verilator, the group loop measured 26 and 40 cycles, and the clock gate
and access testbenches passed. Sign-off's mutants caught 30 of 30 over all
modules and 16 of 20 in control logic in 816 s, with release 1.2's four
survivors (92, 101, 104, 106), answered under Mutant survivors; no new
survivor needs a test.

Reset testbench
---------------

The reset testbench (``tb/reset/tpd_reset_tb.sv``) is written from the
interface specification's Reset section. It streams frames at full rate
and drives ``rst_n`` low an eighth of a period after an edge E0:

- with a frame packet open and a decoded word held by ``out_ready`` low,
  ``in_ready`` and ``out_valid`` must stay high at the samples after E1
  and E2 with the held word unchanged, be low at both samples after E3,
  and stay low until the release;
- with ``out_ready`` random and words moving (three trials), both must be
  low at every sample from E3 to the release;
- after the release, ``in_ready`` must rise within six edges, and a frame
  sent after it must come out as a decoded-bit packet and a status packet
  with their flags;
- in test mode, ``in_ready`` and ``out_valid`` must be low after E1.

It passed on the RTL of commit 8501702 in 2 s of simulation, and failed on
the earlier asynchronous clear of both registers (the planted fault),
where both fell after E2. It does not check that ``out_data`` and its flags
change exactly at E3; the reset report times those changes.

Known limits
------------

- The decoder corrects errors, so an extrinsic fault rarely reaches the
  decoded bits of a clean frame. The cases therefore sit near each code
  pair's decoding threshold, where the model's exact outputs depend on every
  extrinsic value.
- On the release 1.2 RTL (commit 5f4ce0c) sign-off's mutants caught 30 of
  30 over all modules and 16 of 20 in control logic, in 1,094 s. The draws
  did not fall on the new gate enables or on ``pass_last``, and the four
  survivors are the ones answered above.
- The four control mutants stay survivors in the sign-off's own count
  (16 of 20, against its bar of 70%), which neither reads our proofs nor
  runs the clock gate and access testbenches. Of them, the packer reset is
  proved equivalent, and the clock gate enable, the extra first-pass read
  and the extra store load are caught by those testbenches (Mutant
  survivors).
- The access testbench runs in our simulator only, not in Verilator, on
  the ``workload`` and ``early_stop`` cases, with no reset in the middle of
  a frame; its checks pause from reset assertion to release.
- The sky130 reference netlist runs at 6.51 ns, not at release 1.3's
  5.918 ns: the kit's sky130 SRAM model gives read data 3 ns after the
  falling edge, which meets the next rising edge only at periods above
  6 ns. At 6.51 ns it passes all twelve runs (run 028).
- The sky130 netlist needs flip-flop primitives rewritten for Verilator,
  which otherwise passes data through several flops on one edge. The port
  check writes that copy under ``build/`` at run time.
