Run 004: engine timing at placement
===================================

RTL of commit 246b518, placed with timing repair by the flow as it stood
before the reset tree and density changes of commit 5f89477. Slow corner,
5% derate, 0.2 ns uncertainty, ideal clocks.

Run 002 showed that the paths built for the 40-cycle column loop do not
fit the clock once placed: the write data reached the SRAM pins through
the slot and rotation selects, and the last tile of a group was forwarded
from the input sum into the transform. The engine was reworked so that
the transform takes every half from the bank, which costs a cycle, and
the extrinsic stage keeps one register followed by about 2.3 ns of logic,
which wins the cycle back. Write and read pins of each SRAM are driven by
registers of their own, loaded a cycle ahead, and a store of finished SRAM
words replaces the vector slots. The search merges all eight lists in one
step for RM64, so that its second cycle holds one merge, and the packer's
result reads are registered on the engine side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Forwarded schedule
     - Registered schedule
   * - WNS after repair (ns)
     - -0.364
     - -0.118
   * - TNS after repair (ns)
     - -9.07
     - -0.454
   * - Engine logic before repair (ns)
     - -2.211
     - -0.580
   * - Column loop (cycles)
     - 40
     - 40
   * - Synthesized cells
     - 158,624
     - 174,999

The paths that remain are the read data capture at the macro outputs,
which the early macro clock closes, and the recovery of the synchronized
reset. The search change costs about 52,000 um2 of cells an engine, and
the block is now 17% over the 150,000 cells known to fit the sign-off
machine (design review R6).

Of the three attempts at the 40-cycle loop, the first (forwarding and
combinational write pins) missed timing by 2.2 to 3.75 ns before repair,
the second (an unregistered extrinsic stage) by about 0.7 ns, and this
one meets both.
