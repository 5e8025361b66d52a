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
       Prints ``FIGURE frame_cycles`` (mean cycles between accepted frames
       from the fourth frame on) and gives the activity for power.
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
     - The sky130 netlist of the same RTL against the twelve runs.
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
       and the SRAM clock lead over the earliest register against 0.5 ns.
       Fails on a figures file with an insertion delay of 3.12 ns, or
       without the lead.
   * - ``flow/scripts/check_scan_chains.py``
     - Each scan chain of the final netlist runs from ``scan_in[k]`` to
       ``scan_out[k]`` through buffers and inverters, every scan flop is on
       exactly one chain with its ``SCE`` on ``scan_en``, and the lengths
       differ by 5% at most. Fails with ``--swap-scd``.
   * - ``tools/scan_shift.sh``
     - Shift simulation of the final netlist (``make scan-shift``), below.
       Fails with ``--wrong-length``.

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

Known limits
------------

- The decoder corrects errors, so an extrinsic fault rarely reaches the
  decoded bits of a clean frame. The cases therefore sit near each code
  pair's decoding threshold, where the model's exact outputs depend on every
  extrinsic value.
- Four control mutants survive, and none changes a port within the
  specification: a packer read-valid register without reset (always
  cleared by the four-cycle reset), a row-pass store load enable held at 1
  (extra loads of words that are reloaded before their write), extra
  extrinsic reads in the first pass (their data is scaled by 0), and an
  engine clock-gate enable held at 1 (power only).
- The sky130 netlist needs flip-flop primitives rewritten for Verilator,
  which otherwise passes data through several flops on one edge. The port
  check writes that copy under ``build/`` at run time.
