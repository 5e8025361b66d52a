Run 018: release 1.1's power by unit, kind and register bank
============================================================

A clean clone of commit 6637e36 (release 1.1) ran ``make eco-gds``: release
1.0's layout came out with its final DEF's MD5 ``cb0f6e0c`` (run 015's) and
the ECO's with ``6a22e7c3`` (run 017's), in 13 minutes. Sign-off's power
check alone then ran on it (``signoff run signoff/tpd_eco.toml --only power
-j 4``, 642 s) and gave the released figure again:

.. code-block:: text

   PASS  power        3 of 3 items passed, 642 s
   figures: power_mw=376.72

``scripts/power_breakdown.py --run build/signoff/power11`` (commit of this
record) reads that run's instance table, its activity file and its netlist.
It gives each cell the unit of its name, or of the cells it feeds as
``make unit-area`` does, and takes the clock tree (from ``clk`` through
buffers and gates) and the reset trees (from the reset registers through
buffers and the test-mode multiplexers) apart. A flop's clock-pin power is
its clock toggle rate times the typical Liberty's mean clock-pin energy with
the output steady. The rest of its internal power is counted as flop data.
Net switching is counted where its driver is.

By unit and kind
----------------

All figures in mW, typical corner, testbench workload (9,201 cycles).

.. list-table::
   :header-rows: 1

   * - Unit
     - Total
     - Flop clock pins
     - Flop data
     - Logic
     - Nets
   * - Engine 0 transform
     - 52.5
     - 8.5
     - 22.6
     - 4.4
     - 17.0
   * - Engine 0 search
     - 35.4
     - 7.2
     - 9.3
     - 4.4
     - 14.5
   * - Engine 0 soft output
     - 14.4
     - 4.2
     - 5.3
     - 1.0
     - 3.9
   * - Engine 0 corner turn in
     - 19.9
     - 2.7
     - 11.0
     - 0.9
     - 5.3
   * - Engine 0 corner turn out
     - 16.2
     - 1.6
     - 6.9
     - 1.8
     - 6.0
   * - Engine 0 pass control
     - 1.5
     - 0.7
     - 0.5
     - 0.0
     - 0.2
   * - Engine 0 result buffer and glue
     - 4.5
     - 0.4
     - 3.0
     - 0.2
     - 1.0
   * - Engine 1 transform
     - 48.3
     - 8.3
     - 20.3
     - 4.2
     - 15.5
   * - Engine 1 search
     - 32.1
     - 6.2
     - 8.2
     - 3.8
     - 14.0
   * - Engine 1 soft output
     - 12.4
     - 3.6
     - 4.6
     - 0.9
     - 3.3
   * - Engine 1 corner turn in
     - 16.6
     - 2.3
     - 9.4
     - 0.7
     - 4.1
   * - Engine 1 corner turn out
     - 14.8
     - 1.3
     - 6.0
     - 1.6
     - 5.8
   * - Engine 1 pass control
     - 1.4
     - 0.7
     - 0.5
     - 0.0
     - 0.2
   * - Engine 1 result buffer and glue
     - 4.1
     - 0.3
     - 2.6
     - 0.2
     - 1.0
   * - Dispatcher and parser
     - 3.0
     - 1.0
     - 0.8
     - 0.2
     - 1.1
   * - Packer and top
     - 0.4
     - 0.2
     - 0.1
     - 0.0
     - 0.0
   * - Clock tree (7,427 cells)
     - 45.5
     -
     -
     -
     -
   * - Reset trees (689 cells)
     - under 0.01
     -
     -
     -
     -
   * - SRAMs (14)
     - 54.0
     -
     -
     -
     -
   * - Total
     - 376.7
     - 49.0
     - 111.2
     - 24.5
     - 92.7

Engine 0 draws more than engine 1 because its clock runs in 93% of the
cycles against 80%. The channel
SRAMs draw 3.4 (engine 0) and 2.6 mW (engine 1) each, the extrinsic SRAMs
5.2 and 3.8 mW each. Their Liberty gives 33.4 pJ a write and 26.0 pJ a
read.

Register banks
--------------

The share of cycles with a clock edge at the bank, and for a bank that
loads at every edge the share of cycles in which its data is valid (the high
share of its valid register), engine 0 / engine 1:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops an engine
     - Clock edges
     - Data valid
     - mW (both engines)
     - of which clock pins
   * - Transform output register (``f_high_q``, ``f_parity_q``, ``out_y``)
     - 1,352
     - 100% / 100%
     - 39% / 33%
     - 26.3
     - 10.0
   * - Transform first stage (``stage2_*``, ``y_q``, selects)
     - 674
     - 100% / 100%
     - 78% / 67%
     - 14.0
     - 5.0
   * - Search first stage (``y_q``, ``group_*``)
     - 1,024
     - 93% / 80%
     - 39% / 33%
     - 17.6
     - 6.6
   * - Search second stage (``out_y``, ``index_*``, ``mag_*``, ``out_neg``)
     - 1,044
     - 93% / 80%
     - 39% / 33%
     - 18.3
     - 6.7
   * - Soft output stage (``margin_q``, ``y_term_q``, ``fallback_q``,
       ``out_hard``)
     - 1,220
     - 93% / 80%
     - 39% / 33%
     - 19.2
     - 7.8
   * - Corner-turn SRAM captures
     - 224
     - 93% / 80%
     - 78% / 67%
     - 4.7
     - 1.4
   * - Transform A store (gated)
     - 5,152
     - 4.9% / 4.2%
     -
     - 25.9
     - 1.7
   * - Corner-turn banks (gated)
     - 4,096
     - 4.9% / 4.2%
     -
     - 18.2
     - 1.4
   * - Corner-turn store (gated)
     - 2,048
     - 4.9% / 4.2%
     -
     - 11.5
     - 0.7
   * - Result words (gated)
     - 1,024
     - 0.1% / 0.1%
     -
     - 5.0
     - 0.0

The gated banks' power is mostly at their data pins, whose inputs change
every cycle while the banks are closed. The plan's Release 1.2 power section
takes its measures from these lines.

Static drop with the chip's feed
--------------------------------

The same layout was given sign-off's power and drop checks twice, once fed
over all its TopMetal1 straps (the default) and once only at the 140
crossings of each net with the chip's TopMetal2 straps at the pitch of the
plan's Chip feed section (``make power-sources``, 664.7 um a net):

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - Every TopMetal1 strap
     - 0.125% (1.50 mV)
     - 0.134% (1.61 mV)
   * - Chip TopMetal2 crossings
     - 0.259% (3.11 mV)
     - 0.241% (2.89 mV)

The worst points lie midway between crossings.

Not covered: the split of a flop's internal power into clock and data uses
one mean clock-pin energy per cell, not the slew of each pin, and glitches
are left out, as in sign-off's own figure.
