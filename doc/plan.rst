Coatimundi-TPD implementation plan
==================================

Coatimundi-TPD is the turbo product-code decoder of the satellite telemetry
modem. It decodes frames of 64 x 64 soft values whose rows and columns are
first-order Reed-Muller codes, with up to four iterations of max-log soft
decoding. The block is ported from sky130 to IHP SG13G2 and closed as one
flat block, ``tpd``, at 168.96 MHz (5.918 ns) with 14 two-port 256 x 32 SRAMs.
Releases 1.0 to 1.2 are the 153.6 MHz (6.51 ns) grade; release 1.3 is the
168.96 MHz grade, a quarter of a 675.84 MS/s ADC clock (Speed grade).
The ports, packet formats and decoding arithmetic are in the interface
specification. This note gives the architecture, the clocking, the
floorplan and the budgets behind them.

Block diagram
-------------

.. code-block:: text

   in_* --> port regs --> tpd_parser --> tpd_dispatch --+--> engine 0 (7 SRAMs) --+
                                                        +--> engine 1 (7 SRAMs) --+--> tpd_packer --> skid --> out_*

   engine:  channel SRAMs (3) --+
                                +--> tpd_tile_in --> tpd_fht --> tpd_search --> tpd_soft_out --> tpd_tile_out
            extrinsic SRAMs (4) +         ^                                                       |
                   ^                      |                                                       |
                   +------------------ tpd_iter_ctrl (passes, groups, addresses) <----------------+
                   +----------------------------- extrinsic writes <-------------------------------+

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``tpd``
     - Top. ``NUM_ENGINES`` engines (2, range 1 to 2), clock root buffer,
       reset synchronizer, scan ports.
   * - ``tpd_parser``
     - Beat counting from ``in_sop``, packet kind, malformed-packet rules,
       configuration in effect.
   * - ``tpd_dispatch``
     - Input port registers, ``in_ready``, engine alternation, frame buffer
       claim, channel SRAM writes, per-frame configuration and sequence
       number.
   * - ``tpd_engine``
     - One decoder engine with its three channel and four extrinsic SRAMs
       and its 32-word result buffer.
   * - ``tpd_iter_ctrl``
     - Pass and group sequencing, read addresses, iteration count, early
       stop.
   * - ``tpd_tile_in``
     - SRAM read capture, input sum ``y = 4 ch + scale e``, corner turn to
       row or column halves.
   * - ``tpd_fht``
     - Fast Hadamard transform, 32 values a cycle, with the A-half store.
       One 64-point, two 32-point or eight 8-point transforms.
   * - ``tpd_search``
     - Best and next three magnitudes per codeword, one 64-value vector a
       cycle.
   * - ``tpd_soft_out``
     - Decisions, competitor, extrinsic with saturation, fallback
       reliability, hard bits.
   * - ``tpd_tile_out``
     - Corner turn back to SRAM words, extrinsic writes, result words.
   * - ``tpd_packer``
     - Frames in arrival order, decoded-bit and status packets, two-entry
       output skid buffer.
   * - ``tpd_sram_2p``
     - Wrapper of the two-port 256 x 32 SRAM (IHP
       ``RM_IHPSG13_2P_256x32_c2_bm_bist``, sky130
       ``sky130_sram_1kbyte_1rw1r_32x256_8``).
   * - ``tpd_clock_gate``
     - Wrapper of the clock gate with test enable (IHP ``sg13g2_slgcp_1``,
       sky130 ``sky130_fd_sc_hd__sdlclkp_1``).
   * - ``tpd_clock_buffer``
     - Wrapper of the clock root buffer.
   * - ``tpd_reset_sync``
     - Two-stage reset synchronizer with the test-mode bypass.

The wrappers for each kit are in ``rtl/ihp`` and ``rtl/sky130`` with the
same module names and ports, and the build picks one folder. No other file
differs between the kits.

Memories
--------

Each engine has seven instances of one two-port macro. Port A writes and
port B reads, and both clocks are ``clk``. The BIST inputs are tied
inactive and ``A_DLY``, ``B_DLY`` are tied to 1, as the macro's datasheet
requires. Read data is registered by flops placed at the DOUT pins.

Channel SRAMs
~~~~~~~~~~~~~

The frame is 16 bands of 4 rows by 8 groups of 8 columns, so 128 tiles of
4 x 8 values. Tile (band b, group g) of frame buffer f is at address
``{f, b, g}``. Channel SRAM k holds bit k of each 3-bit value, and the value
at tile row r, column c is at bit ``8r + c``. An input beat is one tile row,
written with byte enable r, which both kits' macros support. Every address
is used.

Extrinsic SRAMs
~~~~~~~~~~~~~~~

A word holds a block of 4 rows by 2 columns, eight 4-bit values, with the
value at block row r and block column q at bits ``4(2r + q) + 3 : 4(2r + q)``.
Block (band b, column pair p) is in SRAM ``(b + p) mod 4`` at address
``{0, b, p[4:2]}``. A 4 x 8 tile is then one word at one address in all four
SRAMs, and a strip of 16 rows by 2 columns is one word in each SRAM at four
different addresses. The column pass therefore writes a column pair as soon
as both its columns are decoded. Addresses 128 to 255 are unused, because
256 words is the shallowest two-port shape at this width.

A tile is never read and written in the same cycle, because the macro has no
conflict handling. The first pass of a frame ignores the extrinsic read
data, so the memories need no clearing.

Engine schedule
---------------

A row group is one band: 8 tile reads give 4 rows of 64 values. A column
group is 8 columns: 16 tile reads give 8 columns of 64 values. The transform
takes each row or column in two halves. The A halves (columns 0 to 31, or
rows 0 to 31) are transformed and stored while the B tiles are still being
read. The B halves then leave the transform as whole 64-value vectors on
consecutive cycles, so the search and the extrinsic stage take one vector a
cycle. Reads of consecutive groups run back to back, and a pass starts only
after the previous pass's last write.

The group loop runs from the first SRAM read of a group to its last
extrinsic write. Counting P cycles from the edge that reads the last tile to
the edge that writes the first word, a column group takes
``16 + P + 1 + 16 - 1 = 32 + P`` cycles, so P must be 8 or less for the
40-cycle target:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, from the last tile's read edge
     - Cycles
   * - Read data registered at the macro
     - 1
   * - Input sum and corner-turn bank
     - 1
   * - Transform stages 0-2, then 3-5 with the A +/- B stage
     - 2
   * - Search, best and next three
     - 2
   * - Signs, competitor, margin and y term, registered
     - 1
   * - Sum, saturation and fallback, driving the macro's write pins
     - 1

The macros' setup time on the write inputs is near zero at the slow corner,
so on a group's first write the values that are just being formed go to the
write pins without a further register. All other write words come from a
store of finished SRAM words, whose enables, addresses and word selects are
registers loaded a cycle ahead for each SRAM. The cycle-by-cycle tables of
both groups are in the engine schedule note, and ``scripts/check_loop.sh``
measures the loop for every code pair in both passes.

A frame takes ``N x (120 + L_row + 112 + L_col)`` cycles plus a few for
``N`` iterations: 15 further row groups of 8 reads, the last row group's
loop, 7 further column groups of 16 reads and the last column group's loop.
With ``L_row = 26`` and ``L_col = 40`` that is about 1,190 cycles for four
iterations, against the 1,350 allowed to each engine, so the block accepts
a frame about every 600 cycles with both engines busy.

Frames go to engine 0, 1, 0 and so on. A new frame waits in the engine's
second frame buffer, and ``in_ready`` falls only when that is full too. Each
frame buffer has its own configuration register, loaded at the frame's
``in_sop``, and the codes, iteration count and early-stop result travel with
the result to the packer. An engine keeps its frame's decoded bits in a
result buffer of 32 words until the packer has taken them, and starts its
next frame only then. Early stop in one engine therefore never reorders the
output.

Clocks and reset
----------------

There is one clock, ``clk``, at 5.918 ns in functional mode (6.51 ns up to
release 1.2). In scan shift the
tester drives the same pin at 25 MHz, and the constraints name that clock
``scan_clk`` (40 ns). There is no clock mux in the tree. The root buffer
``tpd_clock_buffer`` drives the whole tree.

``rst_n`` passes a two-stage synchronizer (``tpd_reset_sync``) whose stages
have no reset of their own, so both the assertion and the release of the
reset are aligned to ``clk``. The synchronized reset clears a reset register
for each engine and one for the dispatcher and packer, and these drive the
asynchronous clear of the registers in their region, so each reset tree
starts inside its own region. The engines' registers clear at once with the
synchronized reset; the port side's register takes it as data and clears
one edge later, so that every output which a clear changes changes right
after a clock edge of that register. ``in_ready`` and ``out_valid`` have no
asynchronous clear: they take a synchronous clear from the synchronized
reset and the port side's register, and fall at that same edge through a
timed path. All reset registers release on the same edge, one edge after
the synchronizer, and the handshake outputs stay low until the release has
reached every register. ``test_mode`` bypasses the synchronizer and the reset
registers, so that scan test controls the reset directly. The synchronizer's flops are kept out of
the scan chains.

Each reset register drives its region's clears through a tree that the
flow builds at placement (``flow/tpd/reset_tree.tcl``): the register and
its test-mode gate move to the middle of the pins they reset, and clusters
of 8 pins are joined by halving up to one buffer beside the gate. The
trees' cells are kept from the repair, which adds repeaters on the long
branches only. On the release layout the engines' trees are 31 and 24
buffers deep and the port side's 5, recovery is met by 0.675 ns at slow,
and the release reaches both engines' registers within 3.86 ns of each
other at slow (run 012, ``make reset-report``).

Clock gates are instantiated through ``tpd_clock_gate`` for each engine's
logic, each corner-turn bank, the transform's A store, the result buffers
and the packer, with one level of gating on any path to keep the insertion
delay down. Their test enable is ``scan_en``. The SRAM clock pins are never
gated: the dispatcher writes an idle engine's channel SRAMs, and a macro with
its enables low draws no clock power. An engine's gate enable includes a
frame loaded in either buffer and its result being read.

Scan
----

Flip-flops are swapped to ``sg13g2_sdfrbpq_1`` after the floorplan, and 16
chains are stitched by location after the first global placement, balanced
within 5%. The scan ports are declared in the RTL with the outputs tied low.
``test_mode`` holds the SRAM enables low, so shift never writes a macro.

Synthesized size
----------------

The plan first put the block at 115,000 cells. It synthesizes to 175,030
cells, 14 of them SRAMs, and that is now the planned size. The locked
ceiling of 230,000 cells stays. The block is above the 150,000 cells known
to fit the sign-off machine (design review R6), so the sign-off command
runs with ``-j 2``, which took about 2.3 hours in run 010.

The table gives the cells of the synthesis of commit 3952e1f, whose RTL
and synthesis script are those of commit 1da3901 (run 010), counted by
``scripts/unit_area.py``. Area is from the cells' LEF sizes. It totals
4,540,010 um2, 0.02% above the synthesis report, whose area for
``sg13g2_a22oi_1`` is a little smaller than the LEF's.

Registers and kept cells carry their unit in their names. The gates that
synthesis named itself are counted in the unit whose registers they feed,
and a gate that feeds only SRAM pins goes to the unit that drives it. A
gate feeding several units of one engine counts in the rest of that
engine, and one feeding units beyond one engine in the top (about 400
cells in all).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Clock gates
   * - Engine 0 transform (``tpd_fht``)
     - 29,268
     - 568,568
     - 7,185
     - 8
   * - Engine 0 search (``tpd_search``, ``tpd_top4``)
     - 27,485
     - 350,215
     - 2,080
     - 0
   * - Engine 0 soft output (``tpd_soft_out``)
     - 6,841
     - 114,959
     - 1,224
     - 0
   * - Engine 0 corner turn in (``tpd_tile_in``)
     - 6,962
     - 250,030
     - 4,657
     - 16
   * - Engine 0 corner turn out (``tpd_tile_out``)
     - 13,076
     - 215,291
     - 2,394
     - 128
   * - Engine 0 pass control (``tpd_iter_ctrl``)
     - 689
     - 12,944
     - 175
     - 0
   * - Engine 0 rest of the engine (``tpd_engine``)
     - 2,495
     - 69,386
     - 1,125
     - 33
   * - Engine 0, all units
     - 86,816
     - 1,581,393
     - 18,840
     - 185
   * - Engine 1, all units
     - 86,520
     - 1,579,058
     - 18,840
     - 185
   * - Dispatcher (``tpd_dispatch``)
     - 660
     - 13,492
     - 196
     - 0
   * - Parser (``tpd_parser``)
     - 179
     - 3,812
     - 56
     - 0
   * - Packer (``tpd_packer``)
     - 743
     - 13,514
     - 172
     - 1
   * - Top (``tpd``)
     - 98
     - 1,009
     - 5
     - 0
   * - SRAM macros
     - 14
     - 1,347,733
     - 0
     - 0
   * - Whole block
     - 175,030
     - 4,540,010
     - 38,109
     - 371

The estimate was not broken down by unit, so the difference is read from
where the cells are. The figures are from the same synthesis unless a run
is named.

- The engines are 99% of the cells, and their data stores are flops: the
  transform's A store (5,152 flops an engine), the corner-turn banks
  (4,096) and the store of finished SRAM words (2,048). Flops are 22% of
  the cells but 58% of the standard-cell area.
- The transform is a third of the block. Beside its 7,185 flops it has
  22,075 gates: the butterfly adders, 2,656 adder bits an engine (five
  stages of 32 adders of 9 to 13 bits, and 64 of 14 bits for the A and B
  halves), and the eight-way selects that read the A store. The library
  has no full-adder cell, so every adder bit takes several gates.
- The search is 27,485 cells an engine, 6,775 of them buffers and
  inverters.
- The registered schedule that closes the 40-cycle loop at 6.51 ns took
  the block from 158,624 to 174,999 cells (run 004).
- The register policy keeps every register. In this netlist 1,080 flops
  share their data, clock and reset nets with another flop, and 13 load a
  constant. A synthesis free to merge registers would drop them.
- Buffers and inverters are 27,007 cells. The layout adds about 61,600
  cells, 53,330 of them buffers and inverters (flow, commit 3952e1f),
  which the synthesized size does not count.
- Scan adds no cells, because every flop but the two reset synchronizer
  stages is swapped one for one after the floorplan. It adds 14.5 um2 a
  flop to the area, which the core sizing below counts.

``NUM_ENGINES`` stays 2. The block needs its 14 SRAMs, seven an engine,
and a frame every 675 cycles or less. One engine takes 1,193 cycles for a
four-iteration frame (1,350 allowed, run 010), so it alone could not reach
the interval. With both engines the testbench workload sustains a frame
every 612 cycles, timed from its ninth frame once the frame buffers have
filled (run 025).

Floorplan
---------

The die is 3:2 with the stream pins on its south (long) edge and the clock,
reset and scan pins on its west edge. The core sits at least 20 um inside
the die for the power ring.

- Engine 0 takes the west half and engine 1 the east half, mirrored, so
  both engines are equally far from the stream pins.
- Each engine's seven SRAMs form one column at the core's west or east
  edge, pins facing south (R0 for engine 0, MY for engine 1), starting at
  the north edge. Each SRAM has a channel of at least 80 um below its pin
  edge for its read capture flops, write drivers and the wires into the
  engine. The three channel SRAMs are lowest in each column.
- Each engine's logic fills the region between its SRAM column and the
  die's centre line, so the channels of the seven SRAMs enter it at seven
  heights.
- The dispatcher, packer and port registers sit in a band along the south
  edge, centred on the stream pins. The south pin order is written in
  ``flow/tpd/pins_south.txt``.
- ``clk`` is at mid-height of the west edge, so the trunk to the die's
  centre is about 1.6 mm.

The core is sized from the first synthesis with the scan flops counted,
because the swap adds 14.5 um2 a flop after the floorplan::

    core area = (synthesized cell area + 14.5 um2 x flops + 14 x 96,267 um2) / 0.62

With the frozen RTL (commit cdce043) this gives a core of 3511.68 x
2336.04 um (8.20 mm2) at 62.1% and a die of 3572.16 x 2381.40 um, with the
core 30.24 um inside the die on the west and east and 22.68 um on the south
and north. The outline and the south pin order are frozen with it.

The channels under the SRAMs are 100 um, and soft placement blockages keep
engine logic out of them except a 24 um strip along the SRAM pins (capture
flops and write registers) and a 50 um strip beside each column. Logic
placed deeper in a channel had to route all its nets out through the
channel's mouth, which overflowed at global route (run 006).

Power grid
----------

Metal1 rails are joined by via stacks to vertical TopMetal1 straps, which
are the block's supply pins. Metal5 runs parallel to the rails, so Metal5
straps are used only over the SRAM columns, as a macro grid that crosses the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joins
TopMetal1. TopMetal2 is left to the chip. Signals route on Metal1 to
Metal5, and TopMetal1 carries only supply.

Chip feed
~~~~~~~~~

The chip's grid reaches the block only on TopMetal2, whose straps run
horizontally across our vertical TopMetal1 straps. Current enters a
TopMetal1 strap only where a chip strap of the same net crosses it, so the
strap's own resistance between crossings adds to the drop that sign-off
sees with every strap ideal. We size the chip's straps so that the block
takes at most 1% of the supply per rail (12 mV at the 1.2 V of the power
corner) and leaves 2% to the chip's grid, which must carry the whole 0.3 A
across the 3.57 mm die on TopMetal2 alone.

- With every strap ideal, the rails and via stacks drop 1.6 mV (0.134%,
  run 017).
- The hottest strap, ``VSS`` at x = 950.24 um, collects 13.7 mA, and no
  strap collects more than 9.5 uA per um of its length over any 200 um.
  These figures assign the instance power of run 018 (release 1.1, 376.7 mW
  at 1.2 V) to the nearest strap of each net, by a one-off estimate whose
  script is not kept; sign-off's drop below is the measure.
- A 4 um strap at 0.021 ohm/sq has 5.25 mohm/um. Loaded with i per um and
  fed at crossings P apart, it drops i r P^2 / 8 midway. A strap end that
  reaches P/2 beyond its last crossing drops the same.
- Of the 12 mV, 10.4 mV remain for the straps. We keep half of that as
  margin for the lumped estimate, so 9.5 uA/um x 5.25 mohm/um x P^2 / 8
  must stay under 5.2 mV, which gives P of 913 um or less.

The straps run 2336.48 um, from y = 22.46 to 2358.94 um. With the lowest
``VDD`` strap on their lower end and the highest ``VSS`` strap on their
upper end, every strap end lies within about P/2 of a crossing of its own
net if 2336.48 um less the strap width is 3.5, 4.5 or more pitches. With
10 um chip straps, 3.5 pitches give P = 664.7 um (2.5 pitches would give
930.6 um, above the bound). The estimate is then 2.75 mV on the straps and
4.4 mV (0.36%) in all. Sign-off, fed at these crossings alone, measured
less (Integration notes, Power), as the estimate takes the hottest 200 um
for a whole pitch and lets no current pass between straps on the rails.

The width of 10 um is set by current density. At the design power of 0.5 W
at 1.08 V, one chip strap carries 0.46 A x 664.7 / 2336.5 = 0.13 A, which
needs 8.2 um of TopMetal2 at 16 mA/um if the chip feeds it from one side.
A 4 x 10 um crossing holds 2 x 5 TopVia2 cuts, and the most that one
crossing carries on the workload is 6.3 mA.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Port inputs
     - 5.918 - 2.37 - 0.2 = 3.348 ns from an input pin to its first
       register, which sits next to the pin (6.51 - 2.6 - 0.2 = 3.71 ns up
       to release 1.2).
   * - Port outputs
     - 5.918 - 3.0 - 0.2 = 2.718 ns from the last register to an output pin
       (6.51 - 3.3 - 0.2 = 3.01 ns up to release 1.2).
   * - SRAM read path
     - The macro's clock-to-output is 5.27 ns at the capture flops' load at
       the slow corner. 5.918 - 0.2 - 5.27 x 1.05 = 0.18 ns remain for wire,
       skew and the scan flop's setup (0.13 to 0.49 ns), so the capture
       flops sit at the DOUT pins and the read clock's lead over them
       closes the path (Speed grade).
   * - SRAM input hold
     - Given under Speed grade, from the macro's library at slow, against
       about 0.4 ns of flop clock-to-output. The macro clock pins are early
       leaves of the tree, and delay cells in the channels take what
       remains.
   * - Insertion delay
     - 3.0 ns or less at slow. A 1.6 mm trunk, four or five levels of
       fanout 8 and one gating level come to about 2.9 ns by estimate, so
       the tree is designed and not left to defaults.
   * - Static IR drop
     - 3% of 1.08 V is 32 mV per rail. The block takes at most 1%, fed
       where the chip's TopMetal2 straps cross the TopMetal1 straps (Chip
       feed).
   * - Group loop
     - 40 cycles (above).
   * - Frame interval
     - 1,350 cycles an engine, one frame every 675 cycles at the ports.

Release 1.1 ECO
---------------

Release 1.1 reports the dropped-packet count in bits 31:25 of the status
word (Interface, Dropped-packet count). Release 1.0 is already with the chip,
so the change is made as a functional ECO on its routed database, and
release 1.0 stays buildable as it is. The RTL, model and testbench changes
are one patch set under ``eco/``, which the build applies to a copy of the
sources.

The count is a new register in the parser. The dispatcher's load register
takes it at the frame's last beat and sends it to the engines beside the
frame record, as a 7-bit signal of its own (``frame_load_drops``), and a
count register beside each frame buffer takes it with that buffer's load
enable. The count stays out of ``frame_cfg_t``, because the dispatcher's
claim register of that type is loaded at ``in_sop`` and would gain 7 kept
flops. From the frame buffer the count travels as the first field of the
result record (``result_info_t``) to the packer, which puts it into the
status word. As the first field it leaves the bit numbers, and so the names,
of the record's existing flops as they are.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - New flops
     - Logic
   * - Parser count
     - 7
     - drop and discard events, an add of 0, 1 or 2 that saturates at 127,
       clear at a frame's last beat
   * - Dispatcher load register
     - 7
     - load enable at a frame's last beat
   * - Frame buffer counts, two an engine
     - 28
     - load enables, as the buffers' records
   * - Result records, one an engine
     - 14
     - selection of the active buffer, load enable
   * - Packer record
     - 7
     - engine selection, load enable
   * - Status word, bits 31:25
     - 0
     - the capture register's bits 31:25 (``d_data_q``) take the packer
       record in place of zero

The ECO is a scripted stage on release 1.0's ``6_final.odb``:

- Synthesize the patched RTL with release 1.0's script. Registers keep
  their names, so the registers of the two netlists pair by name, and the
  stage stops if a release 1.0 register or SRAM is missing from the new
  netlist.
- Simulate the routed netlist and the new one with the same random values on
  every register output, input port and SRAM output. Take as changed each
  new register and each register, port or SRAM input whose next value
  differs, and copy the fan-in cone of each from the new netlist into the
  database. A cone stops at a net whose values equal those of a release 1.0
  net, and uses that net, unless the values are 1 or 0 on fewer than 1 in 32
  of the patterns. The equivalence proof of the final netlist with the
  patched RTL decides whether the patch is right.
- Remove the cells that then drive nothing and make each new flop a scan
  flop. Its clock, reset and scan enable are chosen one at a time, each the
  nearest leaf net of its clock gate, reset region or scan enable tree with
  fewer than 8 loads, the library's fanout limit, within 150 um for the
  clock and 400 um for the others. Where there is none, a copy of the
  nearest leaf buffer is added on that buffer's own input, so that it sits
  at the same level of the tree. The packer record has no reset, so its
  reset pins are tied high as its neighbours' are. Each new flop joins the
  scan chain of a flop on its clock leaf, just ahead of it.
- Take out the fill cells and place each new cell in a free run of fill
  nearest its target, with every other release 1.0 cell locked.
- Repair design rules and setup on the new nets, and hold on the new paths,
  with every release 1.0 cell under dont_touch, so that only new cells are
  added or sized. The flow's post-route repair stage is not run on this
  database.
- Route the nets whose pins changed, fill the gaps, and write the DEF, GDS
  and netlist.

Release 1.1 is signed off with a configuration of its own. It reads the
patched sources and the test cases of the patched model, and takes the
patched netlist as the synthesized one, so that the equivalence check
compares the layout with the new function. Its frozen check starts from
release 1.0's routed database and keeps the ports, pins, pin order, outline,
placement and clock tree, with the removed gates, the new flops and the new
clock leaf buffers listed as exceptions. Fill is not counted. The estimate below is the bound
that this sign-off holds as its goals, one a figure.

The first estimate was 300 cells added and 800 nets rerouted. It counted
one cell for each load enable, where synthesis maps each to an AND-OR-invert
and an inverter, and it left out the clock leaves, since most leaves near the
new flops already drive 8 flops, and the repeaters on the new record bits
between the south band and the engines. Nets rerouted are the new nets, about
one per new cell, the release 1.0 nets that gain or lose a pin (clock and
reset leaves, scan enables, scan links and the signals that the new logic
reads), and the wires beside them that the detailed router moves. A trial of
the stage on the patched synthesis (run 016) added 379 cells, 328 from the
patch and 51 repeaters on new wires over 300 um, and rerouted 934 nets. The
bounds below allow for that and for a few hold buffers and antenna diodes.

=========================  ========
Figure                     Estimate
=========================  ========
Cells added                400
Cells removed              30
Cells resized              0
Cells moved                0
Nets rerouted              1,000
=========================  ========

The 63 new flops join the chains of their clock leaves, so the chains in the
south band and at the engines' pass control grow by 2 to 20 flops and the
others not at all. Every chain stays within 5% of the mean. The chain lengths
go to the chip with the netlist, because the scan patterns must be generated
again.

The ports, the pins and their order, the outline and every release 1.0
cell's place stay as they are. The clock tree keeps its cells, and gains the
new flops and the new leaf buffers as sinks.

Release 1.2 power
-----------------

Release 1.2 is a new layout of release 1.1's function, ports, outline and
pin order with at least 10% less power on the testbench workload at the
typical corner: 339 mW or less against release 1.1's 376.7 mW (run 017).
Run 018 breaks release 1.1's power down by unit, by kind and by register
bank from the activity of sign-off's power run. Its main lines are these:

- Flops take 160.2 mW, of which 49.0 mW at their clock pins. The rest is
  internal power at their data pins and outputs.
- Net switching takes 92.7 mW, the clock tree 45.5 mW, the SRAMs 54.0 mW
  and the logic itself 24.5 mW.
- The transform's output register, both search stages and the soft output
  stage (4,640 flops an engine) load on every edge of the engine clock,
  which runs in 93% (engine 0) and 80% (engine 1) of the cycles. Their
  data is valid only in 39% and 33% of the cycles, on the B half of each
  vector. Together they draw 42.8 and 38.7 mW in their flops (16.4 and
  14.7 mW at the clock pins) and drive the search and soft output logic,
  whose gates and nets draw another 23.8 and 21.9 mW, with new values in
  every cycle.
- The transform's first stage and the corner turn's SRAM captures load in
  78% and 67% of the cycles, about as often as their data is valid.
- The gated banks (transform A store, corner-turn banks, store, result
  words) open in 4 to 5% of the cycles. Most of their 60.6 mW is data-pin
  power from inputs that change while they are closed.
- The extrinsic SRAMs draw 36.0 mW, writes about 60% of it. The
  frame's last pass writes extrinsic values that no pass reads: the next
  frame's first pass overwrites them before it reads any.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Measure
     - Breakdown line
     - Estimated saving
   * - Gate the transform's output register (``tpd_fht``, 1,352 flops an
       engine) by its next valid, the B half of a vector
     - transform output register: clock pins 5.0 mW an engine at every
       edge, valid in 39% and 33% of the cycles
     - 6.4 mW at the clock pins; its 16.2 mW of data and output power
       and the search logic's inputs fall with it
   * - Gate both search stages (2,068 flops an engine) and the soft output
       stage (1,220 flops) by their valid
     - search stages 18.9 and 17.1 mW, soft output stage 19.2 mW, clock
       pins 21.0 mW
     - 12.2 mW at the clock pins
   * - Held operands: the gated stages keep their last vector, so the
       logic between them switches only with a new vector
     - search and soft output logic and nets 45.7 mW, new values in
       every cycle
     - about 15 mW, if half of their switching comes from idle cycles
   * - Leaf clock nets behind the new gates
     - clock tree 45.5 mW, of which about 10 mW drives the 9,280 flops
       above
     - about 6 mW
   * - No extrinsic write in the frame's last pass
     - extrinsic SRAMs 36.0 mW, writes about 22 mW
     - about 3 mW
   * - A placement region for each engine
     - net switching 92.7 mW; engine 1's logic spreads west of its SRAM
       column (run 012)
     - 1 to 3 mW, by shorter nets

The estimates add up to about 45 mW, 12% of release 1.1's power. The
transform's first stage and the corner turn's captures get no gate, since
they load in about as many cycles as their data is valid, and the gated
banks' data-pin power would need a hold register ahead of each bank, which
costs more flops than it saves.

Clock gates
~~~~~~~~~~~

Each new gate is a ``tpd_clock_gate`` on the free-running clock, like the
corner-turn gates, so no clock path has more than one level of gating: the
search and soft output stages leave the engine clock and keep only their
valid registers on it. A gate's enable is the same signal as its stage's
next valid (``out_load`` in the transform, ``in_valid`` and ``valid_q`` in
the search, ``in_valid`` in the soft output stage), and a gated bank has no
hold multiplexer. A fault on an enable therefore also changes the valid that
goes with the data, or the data itself, which the testbench checks. The
gates' test enable is ``scan_en``, so in shift every gated flop takes the
scan clock, and in capture each gate follows its enable.

An enable is a register output and at most one AND gate. At the slow
corner the gate's clock arrives before its leaf flops by the delay of the
gated subtree. The tree builder does not clone a gate, so the 1,408 flops
behind the transform's output gate take four levels of fanout 8 below it,
about 1.2 ns. The enable then has 5.918 - 0.2 - 1.2 - 0.5 (clock to output)
- 0.2 (gate) - 0.15 (latch setup) = 3.67 ns for its wire.
At the fast corner the enable changes after its register's clock, which
comes after the gate's clock, so hold is met by the order of the tree.

The stages hold their last values while closed. A stage read in the cycle
after its gate closes sees the last valid vector, where release 1.1 saw the
next cycle's unused values; nothing downstream reads a stage without its
valid, so the function is unchanged. After reset the stages hold unknown
values until the first vector loads them, as release 1.1's stages did before
their first load; every reader waits for a valid.

Extrinsic writes
~~~~~~~~~~~~~~~~

Pass control sets ``pass_last`` with the other pass parameters when the
frame's last scheduled pass (the column pass of the last iteration) starts,
and the corner turn then masks its extrinsic write-enable registers alone.
The write sequence, the store and the result words run as before, so
``group_last_write`` and the pass end keep their cycles. The next frame's first
pass reads no extrinsic SRAM and rewrites every word before the second pass
reads it. A frame that stops early has written its last pass, since the
stop is known only at the end of that pass. Channel SRAM writes are the
input frames and every channel read feeds the sum, so both stay as they
are; the dispatcher writes an idle engine's channel SRAMs through the
ungated macro clock.

Placement regions
~~~~~~~~~~~~~~~~~

Each engine's cells are held to a region: the engine's half of the core,
west for engine 0 and east for engine 1, with the band south of its SRAM
column and without the south band. A strip beside the column alone would
be about 1.74 mm2 against about 2.1 mm2 of placed cells an engine. The
members are the cells that synthesis named for the engine and the unnamed
ones that only its logic loads or drives, as ``make unit-area`` counts
them, so the SRAMs stand inside a region but are not members. The placer
closes a region that holds cells to all others, so 30 um are left free on
both sides of the centre line and round the south band for the top's cells
and the logic that both engines share, each engine takes a tie cell of its
own, and the cells that repair adds join the region they stand in before
each legalization. The regions hold the placement only: they are removed
at the end of the placement stage, since the tree builder keeps its buffers
inside a region's group (a trial without that step had 1.8 ns of skew
against 0.17 ns).

At the floorplan each region has 2.879 mm2 of free rows, without its SRAMs,
their halos and the channel blockages, for 1.853 and 1.862 mm2 of cells
(64.4% and 64.7%). After placement and its repair the engines' cells take
68.8% and 68.6% of their regions (run 019).

The regions were tried on the release 1.2 RTL and are not in the release
flow. Packed to 69% in their halves, the search stages' paths came out of
placement 0.15 ns worse than without them, and the post-route repair ended
at -0.096 ns on sign-off's extraction, where the same flow without regions
meets timing (run 019). The power goal is met without them.

Speed grade
-----------

Release 1.3 is the modem's faster grade: release 1.2's function, ports,
outline and pin order at 168.96 MHz (5.918 ns), a quarter of a 675.84 MS/s
ADC clock, in every corner and mode. The chip's stream port budgets keep
their share of the period: 2.37 ns in and 3.0 ns out. Release 1.2 stays
the 153.6 MHz grade, built from its commit.

Run 022 times release 1.2's layout at the new period. The final layout
misses setup at slow by 0.535 ns on 1,527 endpoints; fast, shift mode and
hold pass. At placement, with the clock arrivals planned below, every
engine stage is 0.35 to 0.62 ns short.

Stage delays at slow
~~~~~~~~~~~~~~~~~~~~

The delay of each stage of the engine pipeline on release 1.2's final
layout, read as 5.718 ns (the period less the setup uncertainty) less its
worst slack at 5.918 ns (run 022); it includes clock to output, setup and
the clock skew of the path. The stages are the group loop's P cycles
(Engine schedule).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Stage (registers at its end)
     - Slack (ns)
     - Delay (ns)
     - Measure
   * - SRAM read data, registered at the macro (``ext_capture``)
     - +0.012
     - 5.71
     - SRAM clock lead
   * - Input sum and corner-turn bank (``slot_y``)
     - -0.080
     - 5.80
     - synthesis at 5.918 ns
   * - Transform stages 0-2 (``stage2_high_q``)
     - -0.190
     - 5.91
     - synthesis at 5.918 ns
   * - Transform stages 3-5, A +/- B (``f_high_q``)
     - -0.394
     - 6.11
     - low bit of each value in a register of its own
   * - Search 1: magnitudes, best four of eight (``group_high_q``)
     - -0.349
     - 6.07
     - as above: the transform's low bit starts each magnitude's carry
   * - Search 2: merge of eight lists (index, magnitude, sign)
     - -0.535
     - 6.25
     - saturating count of the entries ahead in the merge
   * - Soft output: signs, competitor, margin (``margin_q``)
     - -0.277
     - 6.00
     - synthesis at 5.918 ns
   * - Sum, saturation, fallback to the SRAM write pins and the store
     - -0.285
     - 6.00 less the lead
     - SRAM clock lead

No stage has time to give to its neighbours, so moving logic across the
existing registers gains nothing here; each stage has to become faster.

Measures
~~~~~~~~

- Synthesis at the new period. Synthesis builds each path to just meet the
  clock that it is given and spends what is left on area, so release 1.2's
  netlist, built for 6.51 ns, is no measure of what the logic can do. At
  5.918 ns the same RTL builds faster logic for a few per cent more area.
- Merge of the search's second stage. The rank of an entry is its place in
  its own list plus the count of other lists' entries ahead of it. Release
  1.2 summed up to 28 comparison bits in adders and compared the sum with
  each place. Each list is sorted, so its comparison bits against one entry
  form a thermometer code of its share, and only counts of 0 to 3 decide a
  place: the codes are merged in a balanced tree that saturates at 4, with
  no carry. The merge equals release 1.2's for every set of sorted lists,
  and the first stage delivers only sorted lists; both are proved
  (``scripts/prove_top4.sh``). A list that is not sorted, which only scan
  can load, may place entries differently. Synthesized alone, the merge of
  eight lists is about 0.43 ns faster and 10% smaller, the merge of four
  about 0.28 ns faster.
- The transform's low bits. All values of a codeword have the same low bit,
  so release 1.2 registered it once for each block of eight values, at the
  end of both transform cycles. That one flop starts the carry of eight
  adders in the next cycle (stages 3 to 5, and the search's magnitudes of
  eight values), through its buffer tree. Each value now registers its own
  copy: 28 and 56 more flops an engine. Synthesized alone, the search's
  first stage fed so is about 0.26 ns faster.
- SRAM clock leads. The reads need the lead, and the live first write of a
  group loses it one for one, so each SRAM port has a clock of its own.
  ``B_CLK`` launches the reads and leads the earliest register by 0.75 ns
  (read captures +0.012 ns with 0.684 ns on release 1.2's layout, run 022,
  and +0.071 ns with 0.663 ns, run 024). ``A_CLK`` captures the writes and
  leads by 0.3 ns, which the write port's input hold can give. The tree
  builds both with 0.05 ns of margin and stops if one is late. On the
  release 1.3 layout the leads came to 0.941 and 0.410 ns, the read
  captures to +0.550 ns and the writes to +0.315 ns (run 026).
- Placement is judged and repaired with the planned arrivals: the SRAM
  read clock pins 0.8 ns early, the write clock pins 0.35 ns early, and
  each clock gate's clock pin early by 0.3 ns
  for each level of fanout 8 below it, the flops behind the gate at 0
  (``flow/tpd/planned_arrivals.tcl``). The sign-off constraints stay as
  they are; the tree stage starts without these latencies, and the SRAM
  read captures are reported apart after it.
- Reset feed. Repair strung 20 repeaters on the synchronizer's net to the
  three reset registers (depth 9, a chain of 7, run 020). Each reset
  register now takes its own ``sg13g2_buf_16`` beside the synchronizer's
  gate, which drives its whole branch of 0.9 to 1.3 mm, and the buffers
  and branches are kept from repair. A ``sg13g2_buf_16`` drives 250 fF of
  wire and pin with a slew of about 0.2 ns at slow, inside the library's
  limits, and the path from the synchronizer has a whole period for about
  1 ns.

Tried and left out, each synthesized alone at 5.918 ns:

- A carry-save transform (stages 3 to 5 and A +/- B as one sum with one
  carry-propagate adder) proved equal but built no faster at 5.918 ns and
  took 8.4% more area; it gains only under a clock below about 3.8 ns.
- Search magnitudes compared from the raw transform values, so that the
  negation leaves the path: 0.36 ns faster, but 2.5 times the stage's logic
  area, about 8% of the block's cell area.
- A synthesis margin (0.5 ns of setup uncertainty and a late derate of 10%
  for synthesis alone) gave no better placement than synthesis at the
  period (run 023).

Latency, group loop and frame interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No pipeline stage is added and no register moves (the low-bit copies
stand in the registers of their own stage), so the stage table of the
Engine schedule holds: P = 8, the column loop 32 + 8 = 40 cycles and the row loop 26
(``scripts/check_loop.sh`` keeps its bound of 40), the sustained frame interval 612
cycles (675 allowed, run 025), and the latency from a frame's last input beat to its
first output word is release 1.2's in cycles, 9.7% shorter in time.

Budgets at 5.918 ns
~~~~~~~~~~~~~~~~~~~

Every budget is at the slow corner, with the constraints' 0.2 ns of setup
uncertainty and 5% on cells and wires, and counts from the registers'
clock arrival. L is the SRAM clocks' lead over the registers and S a clock
gate's subtree delay.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Derivation
   * - Register to register
     - 5.918 - 0.2 = 5.718 ns for clock to output, logic, wire and setup,
       0.592 ns less than at 6.51 ns.
   * - Port inputs
     - 5.918 - 2.37 - 0.2 = 3.348 ns from the pin to the first register
       (3.71 ns before). The input budget falls by 0.23 ns and the period
       by 0.592 ns, so port input paths lose 0.362 ns.
   * - Port outputs
     - 5.918 - 3.0 - 0.2 = 2.718 ns from the last register to the pin
       (3.01 ns before): port output paths lose 0.292 ns.
   * - Port register skew
     - The ports count from the mean clock arrival, so a port register that
       is late by d takes d from its output path and an early one from its
       input path. The bar is the larger of 3% of the period and 0.5 ns,
       0.5 ns; release 1.2 has 0.185 ns (run 020), which the port paths
       above must also carry.
   * - SRAM read
     - The clock to output is 5.25 to 5.39 ns at slow (5.27 ns at the
       capture flops' load), 5.53 to 5.66 ns with 5%. 5.918 - 0.2 -
       1.05 x 5.27 - 0.33 (scan flop setup) = -0.145 ns before any wire, so
       every read capture fails with ideal clocks and needs L >= 0.15 ns
       plus its wire, the clock slew at the macro and the clock paths' 5%:
       with 0.684 ns the worst capture had +0.012 ns (run 022) and with
       0.663 ns +0.071 ns (run 024), so the read clock takes L = 0.75 ns.
   * - SRAM write inputs
     - Data and byte masks may arrive up to 0.38 ns after the macro's clock
       edge (setup -1.09 to -0.38 ns), addresses 0.2 ns after it, enables
       must arrive up to 0.97 ns before it. The lead is taken from every input
       path. The library's falling data setup allows 0.34 ns after the
       edge, so a write word has 5.918 - 0.2 - L + 0.34 = 6.06 - L ns from
       its register's clock, and the soft output stage's first write of a
       group drives the data pins with no further register; the write
       clock takes L = 0.3 ns.
   * - SRAM input hold
     - The macro's hold at slow is 0.17 to 1.38 ns on addresses and 0.45 to
       1.20 ns on data and masks, by slew. Hold does not depend on the
       period: the window between the slowest and the fastest input path,
       5.918 - 0.2 + 0.38 - 1.2 = 4.9 ns for data, is the same whatever L,
       which only moves it. Delay cells in the channels take what L leaves.
   * - Clock gate enables
     - 5.918 - 0.2 - S - 0.5 (clock to output) - 0.2 (AND) - 0.15 (latch
       setup) = 3.67 ns for the enable's wire with S = 1.2 ns (four levels
       of fanout 8 under the transform's output gate), 0.59 ns less than at
       6.51 ns.
   * - Insertion delay
     - 3.0 ns or less at slow, as before; the budgets above do not depend
       on it, since every path is counted between clock arrivals.
   * - Reset recovery
     - One cycle from the reset registers to every reset pin, whose release
       arrives at most 5.03 ns after the clock edge at the source (run 020):
       +3.07 ns at slow at 5.918 ns (run 022), 0.59 ns less than at 6.51 ns.
       The feed from the synchronizer to the reset registers has a whole
       period for about 1 ns of buffered wire.
