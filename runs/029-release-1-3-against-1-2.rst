Run 029: release 1.3 against release 1.2 at placement, in flops and clock gates, and in power by unit and kind
==============================================================================================================

Run 027's before-and-after table gives the final figures of both releases.
This run adds the figures it leaves out. What ran:

- Release 1.2's placement: a clean clone of commit e999a4e, ``make place
  NUM_THREADS=8``, and the placement stage's own report (slow corner,
  6.51 ns, ideal clocks; release 1.2's placement plans no clock arrivals).
- Release 1.3's placement: the placement stage's report of the build that
  gave run 026's layout (final DEF ``33ddf506``, rebuilt by CI at commit
  c48cacb), at 5.918 ns with the planned clock arrivals.
- Flops and clock gates: ``make unit-area`` on release 1.3's synthesized
  netlist; release 1.2's are run 020's.
- Power by unit and kind: sign-off's power check alone on release 1.3's
  layout (``signoff run signoff/tpd.toml --only power -j 4 --out
  build/signoff/power13``, 536 s, ``power_mw=312.88``, the released
  figure), then ``scripts/power_breakdown.py --run build/signoff/power13``.
  Release 1.2's figures are run 020's, from the same script on its power
  run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (6.51 ns)
     - Release 1.3 (5.918 ns)
   * - Setup at slow after placement, WNS / TNS (ns), failing endpoints
     - -0.778 / -3.305, 15
     - +0.135 / 0, 0
   * - Synthesized cells, flops, clock gates
     - 175,671, 38,174, 379
     - 171,616, 38,342, 379
   * - Placed cells at placement, utilization
     - 208,476, 65.18%
     - 210,206, 65.98%
   * - Power, testbench workload, typical (mW)
     - 279.9 (internal 196.7, switching 83.2, leakage 0.06)
     - 312.88 (internal 219.85, switching 92.97, leakage 0.06)
   * - Flop clock pins / flop data (mW)
     - 30.4 / 84.0
     - 33.80 / 93.03
   * - Logic / nets (mW)
     - 17.8 / 65.8
     - 20.97 / 72.82
   * - Clock tree / reset trees / SRAMs (mW)
     - 33.0 / under 0.01 / 48.9
     - 38.45 / under 0.01 / 53.80
   * - Transform, engine 0 / 1 (mW)
     - 47.1 / 41.0
     - 52.71 / 46.89
   * - Search, engine 0 / 1 (mW)
     - 16.6 / 14.5
     - 17.90 / 15.49
   * - Soft output, engine 0 / 1 (mW)
     - 6.3 / 5.5
     - 7.03 / 6.12
   * - Corner turn in, engine 0 / 1 (mW)
     - 19.5 / 16.6
     - 21.78 / 18.46
   * - Corner turn out, engine 0 / 1 (mW)
     - 11.0 / 9.1
     - 11.70 / 9.60
   * - Pass control, result buffer and glue, engine 0 / 1 (mW)
     - 3.9 / 3.6
     - 4.67 / 4.62
   * - Dispatcher, parser, packer and top (mW)
     - 3.4
     - 3.68

Release 1.2's fifteen failing endpoints at placement are two paths
from ``rst_n`` (-0.778 and -0.403 ns), eight of the packer's skid
register inputs from ``out_ready`` (-0.222 to -0.246 ns), three extrinsic
SRAM read captures of the corner turn in (-0.013 to -0.100 ns) and two
engine paths (-0.023 and -0.007 ns); all closed later in its flow.
Release 1.3 has none at placement with a period 0.592 ns shorter. Its
placement repairs against the planned clock arrivals (the SRAM read clocks
0.8 ns early), which release 1.2's does not, so the two placement figures
are not taken alike.

The power rises by 11.8% for a clock 10% faster: 1.852 nJ a cycle against
1.822. Every unit and kind rises, from 5.5% (engine 1's corner turn out)
to 28% (engine 1's pass control, result buffer and glue). The clock tree
rises by 16.5%, with 7,683 tree cells (the separate SRAM read and write
buffers among them), and the flop data by 10.8%, with 168 more flops. The
search, whose merge the speed grade rebuilt, draws 33.39 mW in both
engines against 31.1; scaled to 153.6 MHz that is 30.35 mW, 2.4% less
energy a cycle.
