Engine schedule
===============

An engine reads one tile a cycle from its seven SRAMs and writes at most one
extrinsic word a cycle. The groups of a pass are read back to back, and a
group's writes start as soon as its data allows, so two figures fix the whole
schedule: the row-group loop ``L_row`` and the column-group loop ``L_col``.
Both are the same for every code pair, because the codes change only the
arithmetic of the transform, search and extrinsic stages, not their latency.

Group timing
------------

We count clock edges from the edge at which the SRAMs take the first read of
a group (edge 0). ``group_first_read`` is high in the cycle before edge 0, and
``group_last_write`` in the cycle before the edge that takes the group's last
write. A loop is the number of cycles from the first of these cycles to the
second, both included.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Edges at which a step's register, or the SRAM, takes the data
     - Row group
     - Column group
   * - Tile reads
     - 0-7
     - 0-15
   * - Read data registered at the macro outputs
     - 1-8
     - 1-16
   * - Input sum written into the corner-turn bank
     - 2-9
     - 2-17
   * - Transform, first register, A halves
     - 6-9
     - 10-17
   * - Transform, first register, B halves
     - 10-13
     - 18-25
   * - Transform output
     - 11-14
     - 19-26
   * - Search, first register
     - 12-15
     - 20-27
   * - Search output
     - 13-16
     - 21-28
   * - Extrinsic stage register
     - 14-17
     - 22-29
   * - Extrinsic values written into the write store
     - 15-18
     - 23-30
   * - Extrinsic writes
     - 18-25
     - 24-39
   * - Loop
     - ``L_row`` = 26
     - ``L_col`` = 40

The halves go to the transform one a cycle, the A halves of a group first
and then its B halves back to back. Every half is read from the bank, one
cycle after the last tile of its run has been written there. In a column
group the A run ends at edge 17 and the B run starts at edge 18.

The extrinsic stage has one register. The new extrinsic values are formed
from it in the following cycle (the sum, its saturation and the fallback) and
are taken by the write store at the end of that cycle. The store holds SRAM
words rather than vectors: each vector is turned onto the words of the four
SRAMs on its way in, so a write only selects one stored word per SRAM.

A row group writes its eight tiles once row 3 is out. The first tile write
takes row 3 straight from the extrinsic stage in the cycle in which it is
formed, and rows 0 to 2 from the store, and the other seven follow on
consecutive edges. A column group writes a column pair's four strips once both
columns are out. Pair 0 goes at edges 24-27, the first strip with column 1
taken straight from the extrinsic stage and column 0 from the store, and
pairs 1 to 3 follow from the store at edges 28-39. Column 0 alone could be
written at edge 23, so P = 23 - 15 = 8 and
``L_col = 16 + P + 1 + 16 - 1 = 40``.

The writes of consecutive groups are back to back as well: row group k writes
at edges 8k + 18 to 8k + 25, column group k at 16k + 24 to 16k + 39. A row
group writes band b while bands b + 2 and b + 3 are read, and a column group
writes its own column-group addresses while the next two groups are read, so
no word is read and written at one edge.

Frame length
------------

A pass ends with the last write of its last group, and the next pass reads
its first tile in the following cycle. With ``N`` iterations a frame takes

``1 + N x (15 x 8 + L_row + 7 x 16 + L_col) = 1 + 298 N``

cycles, from the cycle in which the engine takes the frame from its queue to
the first cycle with ``res_valid`` high. Early stop after iteration ``i``
(counted from 0) gives ``1 + 298 (i + 1)``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Iterations
     - 1
     - 2
     - 3
     - 4
   * - Cycles
     - 299
     - 597
     - 895
     - 1,193

Four iterations take 1,193 cycles against the 1,350 allowed. The packer
takes a result word two cycles after it sends the address, because the
engine registers the address before its result buffer.

Write store
-----------

Store word w of SRAM s holds the SRAM word of write w, numbered
{band parity, tile} in a row pass and {pair, strip} in a column pass. The
load side is where the corner turn happens:

- In a row pass, row r of band b fills the row-r nibbles of words
  8 (b mod 2) to 8 (b mod 2) + 7, and SRAM s takes pair (s - b) mod 4 of each
  tile. The band parity lets one band be written while the next arrives.
- In a column pass, column c fills the nibbles of column c mod 2 in words
  4 (c / 2) to 4 (c / 2) + 3. Strip i of pair p comes from rows 16i + 4j to
  16i + 4j + 3 with j = (s - p) mod 4, a fixed wiring for each store bit.

Each quarter of the words has a clock gate for every SRAM, row and nibble
column (128 gates of 16 flops in each engine), since a row and a column fill
different parts of the same words. The one-hot pair selects of the row pass
are registers kept for each SRAM, loaded from the band count, which changes
at least four cycles before the band's first row arrives.

The write side is registers only. Enables, addresses and a one-hot store word
select are loaded one cycle ahead for each SRAM, so a write pin sees one
AND-OR of sixteen stored words. On the first write of a group, a flag for
each SRAM replaces the live nibbles (row 3, or column 1) with the values on
their way into the store.

Timing
------

No path runs from the read data registers into the transform: the sum and
the bank take one cycle, and the transform's first stage starts from the
bank. The cycle that this costs is saved in the extrinsic stage, whose work
is split so that the part after its register is short. Before the register
lie the signs, the competitor, the margin and its choice by competitor, and
the y term. After it lie a 9-bit sum, the saturation and the fallback, which
feed the store and the live nibbles of the first write.

The search merges the eight group lists at once for RM64, beside the two
half merges for RM32, so that its second cycle holds a single merge. This
costs about 52,000 um2 of cells in each engine.

The SRAM read pins are driven from registers loaded with the read counter's
next state, so a long wire to the macros follows no logic. The write
address and enable registers are placed at the pins, where the address
misses hold by about 0.45 ns with ideal clocks. The early macro clock of the
budget covers this.

We measured both schedules at placement with the slow corner, 5% derate,
0.2 ns uncertainty, ideal clocks and the flow's timing repair. Engine logic
counts every path of the engines except the read data capture and the
recovery of the synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Schedule
     - WNS (ns)
     - Engine logic (ns)
     - Engine logic before repair (ns)
     - Engine logic, macro clocks 0.5 ns early (ns)
   * - Forwarded half, write pins through the slot and rotation selects
     - -0.364
     - -0.186
     - -2.211
     - -0.466
   * - This schedule
     - -0.118
     - +0.019
     - -0.580
     - +0.171

The worst paths left are the read data capture at the macro outputs, which
the early macro clock closes, and the reset recovery, which belongs to the
reset tree. The live nibbles of the first write reach the macro pins with
0.32 ns to spare at ideal clocks, less than the early macro clock takes, so
the repair after the clock tree must buffer them again. With the macro
clocks 0.5 ns early during repair they keep 0.17 ns or more.

Two earlier schedules kept the loop at 40 and missed. The first took the
last tile of each run from the input sum into the transform's first stages
(about 40 gate levels) and drove the write pins through the slot and
rotation selects (about 20 gate levels), -3.75 ns at the first placement
before repair and -0.47 ns after repair with early macro clocks (first row
above). The second drove the write pins from the extrinsic stage without its
output register and missed by about 0.7 ns before repair. If the live
nibbles cannot be closed after the clock tree, arming the write sequence one
vector later gives ``L_col = 41`` and removes them.
