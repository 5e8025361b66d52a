Interface of the tpd block
==========================

The block decodes turbo product-code frames of 64 x 64 soft values. Frames and
configuration packets arrive on a 24-bit input stream, and decoded bits and
status packets leave on a 32-bit output stream. Both streams are synchronous
to ``clk`` and use a valid/ready handshake. This note gives everything that is
seen at the ports, fully enough to build a model and a testbench from it.

Ports
-----

======================  =====  =====  ===============================================
Port                    Dir    Width  Function
======================  =====  =====  ===============================================
``clk``                 in     1      core clock, 168.96 MHz; 25 MHz during scan shift
``rst_n``               in     1      reset, active low
``test_mode``           in     1      test mode: reset bypass, SRAM enables held low
``scan_en``             in     1      scan shift enable
``scan_in``             in     16     scan chain inputs
``scan_out``            out    16     scan chain outputs (low until chains are stitched)
``in_data``             in     24     eight soft values, or one configuration word
``in_valid``            in     1      ``in_data`` and flags are valid
``in_ready``            out    1      the block accepts a beat
``in_sop``              in     1      first beat of a packet
``in_eop``              in     1      last beat of a packet
``in_cfg``              in     1      the packet is a configuration packet
``out_data``            out    32     decoded bits, or a status word
``out_valid``           out    1      ``out_data`` and flags are valid
``out_ready``           in     1      the receiver accepts a word
``out_sop``             out    1      first word of a packet
``out_eop``             out    1      last word of a packet
``out_status``          out    1      the packet is a status packet
======================  =====  =====  ===============================================

A beat or word moves on a rising edge of ``clk`` where valid and ready are
both high. The source may change or withdraw a beat that has not moved: the
block latches nothing from a refused beat. ``in_ready`` and every output of the output stream come straight
from registers. ``out_ready`` and every input of the input stream load only
registers. ``test_mode`` and ``scan_en`` must be low in functional operation.

Soft values
-----------

A soft value is a 3-bit two's complement number from -4 to +3. A positive
value favours bit 0 and a negative value favours bit 1. Value 0 counts as a
weak 0. A beat of a frame packet carries eight values, value ``k`` in
``in_data[3k+2:3k]``.

Input packets
-------------

A packet starts with a beat that has ``in_sop`` high and ends with a beat that
has ``in_eop`` high (both on one beat for a one-beat packet). ``in_cfg`` is
read only on the ``in_sop`` beat, and selects a configuration packet (1) or a
frame packet (0). On other beats ``in_cfg`` is ignored.

Frame packet
~~~~~~~~~~~~

A frame packet has exactly 512 beats. Beat ``b`` holds row ``r = b / 8``,
columns ``8 * (b mod 8)`` to ``8 * (b mod 8) + 7``, with the lowest column in
value 0. Rows and columns count from 0.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has exactly two beats.

=====  ========  ==================================================  =========
Beat   Bits      Field                                               Reset
=====  ========  ==================================================  =========
0      1:0       row code (see Codes)                                0
0      3:2       column code                                         0
0      5:4       iterations minus one (1 to 4 iterations)            3
0      6         early stop enable                                   0
0      7         reserved, ignored                                   
0      10:8      fallback reliability ``beta``, 0 to 7               4
0      23:11     reserved, ignored                                   
1      3h+2:3h   extrinsic scale ``scale[h]`` of half-iteration h,   2
                 0 to 7, for h = 0 to 7
=====  ========  ==================================================  =========

A valid configuration packet takes effect after its last beat, and applies
to every frame packet whose ``in_sop`` beat follows that last beat. A frame
keeps the configuration that was in effect at its ``in_sop`` beat until its
last output word, whatever arrives later. A configuration packet with code 3
in either code field is discarded, and the configuration in effect stays as
it was.

Malformed packets
~~~~~~~~~~~~~~~~~

The parser counts beats from each ``in_sop`` beat.

- A beat accepted outside a packet (no ``in_sop``, and no packet open) is
  discarded.
- An ``in_sop`` beat always starts a new packet. A packet that was open is
  dropped.
- A packet whose ``in_eop`` comes before its last beat (beat 511 of a frame,
  beat 1 of a configuration) is dropped at that beat.
- A packet whose last beat has ``in_eop`` low is dropped, and the beats that
  follow are discarded until the next ``in_sop``.

A dropped frame produces no output, takes no sequence number and leaves its
frame buffer free for the next frame. A dropped configuration packet changes
nothing. Beats are accepted at the normal rate while they are discarded.

Flow control
~~~~~~~~~~~~

The block has two decoder engines, and each has two frame buffers. Frames go
to engine 0, 1, 0, 1 and so on in arrival order, counted over frames that
were not dropped. Outside a packet, ``in_ready`` is high only while the engine
that takes the next frame has a free frame buffer, so a configuration packet
can also wait there. Inside a packet ``in_ready`` stays high. A frame buffer
is free again when the frame in it has been decoded. An engine starts a
frame once the packer has taken the whole result of its previous frame, which
can be before that result has left the block. After the last beat of a frame
``in_ready`` can stay low for up to five cycles while the frame passes to its
engine, even when that engine has a free frame buffer.

Codes
-----

Rows use the row code and columns the column code. Each code is a first-order
Reed-Muller code. A row or column of 64 values holds one, two or eight
codewords.

====  ====================  ======================  ===========  =====================================
Code  Name                  Codewords in 64 values  Info bits K  Information positions
====  ====================  ======================  ===========  =====================================
0     RM(64,7)              1 (positions 0-63)      7            0, 1, 2, 4, 8, 16, 32
1     RM(32,6), twice       2 (0-31, 32-63)         12           0, 1, 2, 4, 8, 16, and the same + 32
2     (8,4) ext. Hamming    8 (8k to 8k+7)          32           8k, 8k+1, 8k+2, 8k+4, k = 0 to 7
3     reserved
====  ====================  ======================  ===========  =====================================

In a codeword of length ``n = 2^m`` the bit at local position ``x`` is
``a0 xor parity(a and x)`` for a constant bit ``a0`` and an m-bit vector
``a``. The information positions are local position 0 (bit ``a0``) and local
positions ``2^i`` (bit ``a0 xor a_i``), in ascending order. A frame is a
product codeword: every row is a codeword of the row code, and every column a
codeword of the column code. Its information bits are those at the rows that
are information positions of the column code and the columns that are
information positions of the row code, ``K_col x K_row`` bits in all.

Decoding
--------

The model and the RTL compute the following exactly. Decoding runs
``2 x N`` half-iterations for ``N`` iterations: half-iteration ``h`` is a row
pass for even ``h`` and a column pass for odd ``h``. Every pass updates one
array ``e`` of 4-bit extrinsic values (-8 to +7) in place, one per position
of the frame.

Input of a pass
~~~~~~~~~~~~~~~

For each position, with channel value ``ch`` and extrinsic ``e``::

    y = 4 * ch + scale[h] * e        (e is taken as 0 when h = 0)

``y`` lies from -72 to +61.

Transform and search
~~~~~~~~~~~~~~~~~~~~

For each codeword of length ``n`` in the row or column, with local position
``x`` and index ``j`` from 0 to ``n - 1``::

    F[j] = sum over x of  y[x] * (-1)^parity(j and x)

The four candidates ``j0`` to ``j3`` are the indices of the four largest
``|F[j]|``, in descending order, where a tie goes to the lower index. Each
candidate has magnitude ``M_k = |F[j_k]|`` and sign ``s_k = +1`` where
``F[j_k] >= 0``, else ``-1``.

Extrinsic output
~~~~~~~~~~~~~~~~

For each local position ``x``, candidate ``k`` gives the bipolar bit
``c_k(x) = s_k * (-1)^parity(j_k and x)``. The decision is ``d = c_0(x)``, and
the hard bit is 1 where ``d = -1``. The competitor is the lowest ``k`` from 1
to 3 with ``c_k(x) != d``. The new extrinsic is::

    e = sat( (d * (M_0 - M_k) - 2 * y[x]) >>> 3 )    with a competitor k
    e = d * beta                                       with none

where ``>>> 3`` is an arithmetic shift right (rounding toward minus infinity)
and ``sat`` clips to -8 and +7.

Early stop and result
~~~~~~~~~~~~~~~~~~~~~

A position is a disagreement where its hard bit differs from ``(y < 0)``.
With early stop enabled, decoding stops after the column pass of iteration
``i`` (``i`` less than ``N - 1``) when neither the row pass nor the column
pass of iteration ``i`` had a disagreement anywhere in the frame. The
decoded bits are the hard bits of the last column pass performed, at the
frame's information positions.

Output packets
--------------

Each frame produces a decoded-bit packet and then a status packet, and frames
leave in the order in which they were accepted. ``out_status`` is the same on
every word of a packet. Words of unused bits are zero.

Decoded-bit packet
~~~~~~~~~~~~~~~~~~

Information bit ``(i, j)``, for the i-th information row and the j-th
information column in ascending order, is bit number ``n = j * K_col + i``.
Bit ``n`` is bit ``n mod 32`` of word ``n / 32``, so the packet has
``ceil(K_row * K_col / 32)`` words. ``out_status`` is 0.

=========  =======  =======  ======
row code   col 0    col 1    col 2
=========  =======  =======  ======
0          2        3        7
1          3        5        12
2          7        12       32
=========  =======  =======  ======

The table gives the packet length in words, by row code and column code.

Status packet
~~~~~~~~~~~~~

One word, with ``out_sop``, ``out_eop`` and ``out_status`` high.

=======  =============================================================
Bits     Field
=======  =============================================================
15:0     frame sequence number, from 0 after reset, over frames that
         were not dropped, modulo 65536
17:16    row code of the frame
19:18    column code of the frame
22:20    iterations performed, 1 to 4
23       1 where early stop ended the decoding
24       engine that decoded the frame
31:25    dropped-packet count of the frame, 0 to 127 (below)
=======  =============================================================

Dropped-packet count
~~~~~~~~~~~~~~~~~~~~

Bits 31:25 of a status word give the number of packets that the parser
dropped or discarded after the previous frame that was not dropped and
before this frame, so that the framer can tell a frame lost on the link
from one that the block dropped. Release 1.0 of the block gives 0 there.

The parser keeps one count, which starts at 0 at the release of reset:

- Each frame or configuration packet dropped as listed under Malformed
  packets adds 1, at the beat where it is dropped (the ``in_sop`` beat of
  the next packet, the beat with an early ``in_eop``, or a last beat with
  ``in_eop`` low).
- Each configuration packet discarded for a code of 3 adds 1, at its last
  beat.
- A packet counts once. A configuration packet that is malformed is
  dropped, whatever its codes.
- Beats discarded outside a packet are not packets and add nothing.
- The count saturates at 127.

A frame that is not dropped takes the count at its last beat, and the count
restarts from 0 at the next beat. The frame keeps the count it took until its
status word leaves, as it keeps its configuration, so frames that wait in
frame buffers or alternate between the engines each report their own count.
The count is 0 for a frame that follows another frame with no packet dropped
in between.

Events can meet on one beat:

- An ``in_sop`` beat inside an open packet drops that packet and starts the
  next one, which is counted on its own. If the new packet is dropped on the
  same beat (``in_eop`` on its first beat, which is early for both packet
  kinds), the beat adds 2.
- A drop on the first beat accepted after reset counts for the first frame.
- Drops while ``out_ready`` is low count for the next frame that is not
  dropped, as any others, and never for a frame accepted before them that
  still waits for its status word.

Reset clears the count with the other control registers of the port side,
so packets dropped before a reset are not reported after it, and the first
frame after reset counts from the release of reset. Frames that were under
way at reset, in the input, in the engines or in the output, are lost with
their counts, and a frame packet cut by the reset is not counted.

Back-pressure
~~~~~~~~~~~~~

``out_ready`` may be low for any time. ``out_valid``, once high, stays high
with the same word and flags until the word moves. While ``out_ready`` is
high, the words of a frame's two packets leave at three in every six cycles,
with at most three cycles from one word moving to the next becoming valid. While the output stream is
held, each engine can finish the frame it decodes and keep its result, and
then waits. ``in_ready`` falls once every frame buffer of the next engine is
full.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer. The engines' reset
register clears with the synchronizer's output, and the port side's reset
register, which clears the dispatcher and the packer, one edge later, so the
assertion reaches the ports at the third rising edge of ``clk`` after the pin
falls (the fourth where the fall comes too close to an edge for the first
stage): ``in_ready`` and ``out_valid`` take a synchronous clear and fall
right after that edge, and every other output that the reset changes
changes right after it too. The release takes effect three to four edges
after the pin rises, because each engine and the port logic are released
through their reset register. ``rst_n`` must be held low for at least four
cycles of a running ``clk``. In that time every control register of the
block is cleared on a clock edge. Datapath registers keep their contents,
which no output shows. From the edge at which the assertion reaches the
ports until the release has reached every register:

- ``in_ready`` and ``out_valid`` are low, so no transfer happens on either
  stream;
- both engines are idle and both frame buffers of each engine are free;
- the configuration in effect returns to its reset values (above), the
  sequence number and the dropped-packet count to 0 and the next engine to
  engine 0.

A frame packet or output packet that was under way is lost, with a beat or
word that moved at the edge at which the assertion reaches the ports. The
first ``in_sop`` beat after reset starts a new packet, and beats that arrive
earlier without ``in_sop`` are discarded as above. ``in_ready`` rises in the
first or second cycle after the release has reached the registers.

There is only one clock domain, so this reset is the block's only reset.
With ``test_mode`` high the synchronizer and the reset registers are
bypassed and ``rst_n`` acts on the registers directly, which scan test
needs; ``in_ready`` and ``out_valid`` then fall at the first rising edge
after the pin falls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A configuration packet arrives while frames wait in frame buffers
     - The waiting frames keep the configuration they had at their ``in_sop``
       beat. Later frames use the new one.
   * - ``in_sop`` inside a packet
     - The open packet is dropped and the new one starts.
   * - ``in_eop`` early or missing
     - The packet is dropped (Malformed packets), and the status word of the
       next frame that is not dropped counts it (Dropped-packet count).
       Frames accepted before it do not.
   * - ``in_sop`` with ``in_eop`` inside an open packet
     - Both the open packet and the one-beat packet are dropped, and the
       count rises by 2.
   * - Over 127 packets dropped between two frames
     - The status word of the second frame gives 127.
   * - ``in_cfg`` changes inside a packet
     - Ignored. The packet kind is fixed at ``in_sop``.
   * - Engine 1 finishes before engine 0
     - Engine 1 keeps its result until the frame of engine 0 has left. Output
       order is arrival order.
   * - Early stop in one engine
     - No effect on the other engine or on the output order.
   * - ``out_ready`` held low
     - Engines finish and hold their results, then input stops.
   * - One SRAM tile read and written in one cycle
     - Never happens. A pass starts after the previous pass's last write,
       and inside a pass a tile is written only after its own group's reads.

Performance
-----------

Each engine decodes a four-iteration frame in at most 1,350 cycles, so with
both engines busy the block accepts a frame every 675 cycles or less, as a
mean over both engines. The engines stay about 512 cycles apart, so single
intervals alternate between about 512 cycles and up to 750 cycles (codes 2
and 2). A source that offers a frame every 675 cycles is never held more
than two cycles. Early stop shortens a frame. With its engine idle and the
output free, the first decoded word of a frame leaves 298 N + 11 cycles
after the frame's last beat, for N iterations performed (309, 607, 905 and
1,203 cycles).
