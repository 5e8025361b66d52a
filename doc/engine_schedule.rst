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
     - 5-8
     - 9-16
   * - Transform, first register, B halves
     - 9-12
     - 17-24
   * - Transform output
     - 10-13
     - 18-25
   * - Search, first register
     - 11-14
     - 19-26
   * - Search output
     - 12-15
     - 20-27
   * - Extrinsic stage, first register
     - 13-16
     - 21-28
   * - Extrinsic stage output
     - 14-17
     - 22-29
   * - Extrinsic writes
     - 18-25
     - 24-39
   * - Loop
     - ``L_row`` = 26
     - ``L_col`` = 40

The halves go to the transform one a cycle, the A halves of a group first
and then its B halves back to back. The first half of each run enters the
transform in the cycle in which the run's last tile is summed. It takes that
tile's values (row 0, or column 0) straight from the input sum and the rest
from the bank. Every later half comes from the bank alone.

A row group writes its eight tiles once row 3 is out. The first tile write
takes row 3 straight from the extrinsic stage's output registers and rows 0
to 2 from the output slots, and the other seven follow on consecutive edges.
A column group writes a column pair's four strips once both columns are out.
Pair 0 goes at edges 24-27 with column 1 taken straight from the extrinsic
stage, and pairs 1 to 3 follow from the slots at edges 28-39. Column 0 alone
could be written at edge 23, so P = 23 - 15 = 8 and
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

Four iterations take 1,193 cycles against the 1,350 allowed.

Timing of the forwarded half
----------------------------

The forwarded first half puts the read data registers, the input sum and the
transform's stages on bits 0 to 2 into one cycle. Synthesis of the engine at
the slow corner (1.08 V, 125 C) meets 6.51 ns by its layout estimate with
0.10 ns on the engine's worst path, but that estimate does not see the wire
from the macro channels, where the read data registers sit, to the
transform. If layout cannot close this path, ``FORWARD_LAST_TILE = 0`` on
``u_tile_in`` sends every half from the bank. Each step from the transform on
then moves one edge later, ``L_row`` = 27, ``L_col`` = 41, and four
iterations take 1,201 cycles.

The write side has room. Every select of the write multiplexers comes from a
register, and the path from the extrinsic stage's output registers to the
macro write pins has about 1.5 ns of slack before repair, which covers the
early macro clock. Saving the cycle there instead, by driving the write pins
from the extrinsic stage's second cycle without its output register, misses
by about 0.7 ns before repair, without the early clock.
