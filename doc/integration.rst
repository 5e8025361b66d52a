Integration notes for the tpd block
===================================

We hand the turbo product-code decoder ``tpd`` to the chip as one flat
hard block on IHP SG13G2. It runs from one clock at 168.96 MHz (release
1.3; releases 1.0 to 1.2 at 153.6 MHz) and holds 14 two-port 256 x 32
SRAMs inside its outline of 3572.16 x 2381.40 um. The
stream pins are on the south edge and the clock, reset and scan pins on the
west edge. Signals use Metal1 to Metal5, the supply straps TopMetal1, and
TopMetal2 is left to the chip.

``make views`` builds the views into ``build/tpd/views/``: the GDS, a LEF
abstract, Liberty timing models at the slow and the fast corner, the final
netlist, the SPEF and the SDC. The LEF abstract and both Liberty models of
each release are also committed under ``views/`` (release 1.3's in
``views/1.3``).

The figures below are those of the release layout, built by the flow of
commit 60920bf. Each names its source: "sign-off, run 013" for the sign-off
command on that layout, "flow, run 012" for the flow's reports of it, and
"run 010" for the few that were measured on the layout before the reset
trees changed and were not measured again.

Release 1.3
-----------

Release 1.3 is the faster grade: release 1.2's function at 168.96 MHz
(5.918 ns), with the stream port budgets at 2.37 ns in and 3.0 ns out,
in a new layout (run 026). For the chip:

- The ports, the pins with their shapes, places and order, the outline and
  the supply straps are release 1.2's. ``make check-views`` compares the
  abstract in ``views/1.3`` with release 1.2's and finds the outline and
  every pin equal.
- Port timing keeps its budgets in both modes at every corner. The block's
  worst setup at slow is +0.0987 ns and its worst hold at fast +0.0748 ns;
  the stream inputs have +0.580 ns of setup at slow and +0.081 ns of hold
  at fast, the stream outputs +1.509 ns and +0.164 ns (flow, run 026). The
  port register skew is 0.079 ns at slow (sign-off, run 026). The timing
  models in ``views/1.3`` are written from this layout at 5.918 ns.
- The clock's mean arrival at the registers is 2.476 ns at slow and 1.067
  ns at fast (sign-off, run 026), the latest register's 2.808 ns at slow,
  and the register skew 0.345 ns. The chip's tree takes the ``clk`` pin as
  a sink with the mean arrival as its insertion delay. Each SRAM has a read
  clock (``B_CLK``) 0.941 ns and a write clock (``A_CLK``) 0.410 ns ahead
  of the earliest register at slow (flow, run 026).
- The assertion of ``rst_n`` reaches the ports one edge later than in
  release 1.2: ``in_ready`` and ``out_valid`` fall right after the third
  rising edge after the pin falls (the fourth near an edge), through a
  synchronous clear that the port budgets cover. The release is unchanged.
  The other outputs that the reset clears change within their output
  budget after the same edge (reset report, run 026).
- The 38,340 scan flops stand in 16 chains of 2,396 or 2,397 flops, which
  ``tools/scan_shift.sh`` flushes on the final netlist (run 026). A load
  takes 2,397 shift cycles, 95.9 us at 25 MHz. The chains are new, so the
  chip's scan patterns must be generated from the release 1.3 netlist.
- The block draws 312.88 mW on the testbench workload at 5.918 ns at the
  typical corner (sign-off, run 026), 1.852 nJ a cycle against release
  1.2's 1.822 nJ. With the chip's TopMetal2 crossings as the only feed
  points the static drop is 0.196% on ``VDD`` and 0.238% on ``VSS``.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function that draws less
power: 279.9 mW on the testbench workload at the typical corner against
release 1.1's 376.7 mW (sign-off, run 020). For the chip:

- The ports, the pins with their shapes, places and order, the outline and
  the supply straps are release 1.1's. ``make check-views`` compares the
  abstract in ``views/1.2`` with release 1.1's and finds the outline and
  every pin's name, direction, layer, shape and place equal.
- Port timing keeps its budgets in every mode and corner. The worst setup
  at slow is +0.0570 ns and the worst hold at fast +0.0747 ns, and the
  port register skew is 0.185 ns at slow (sign-off, run 020). The timing models
  in ``views/1.2`` are written from release 1.2's layout.
- The clock tree is new and deeper behind the stage gates. Its insertion
  delay at slow is 2.988 ns to the latest register (release 1.1: 2.709 ns),
  the SRAM clock pins lead the registers by 0.684 ns, and the skew at the
  registers is 0.314 ns (flow, run 019). The chip's clock budget must allow
  for the longer insertion.
- The 38,172 scan flops stand in 16 chains of 2,385 or 2,386 flops, which
  ``tools/scan_shift.sh`` flushes on the final netlist (run 019). A load
  takes 2,386 shift cycles, 95.4 us at 25 MHz. The chains are new, so the
  chip's scan patterns must be generated again from the release 1.2
  netlist. Every clock gate passes the scan clock while ``scan_en`` is
  high.
- The chip's TopMetal2 straps must cross the block at the pitch below
  (Power), which is now the chip's requirement. With only those crossings
  as feed points the static drop is 0.173% on ``VDD`` and 0.201% on
  ``VSS`` (sign-off, run 020).
- The block uses the same cells and kit as before. Its leakage is 0.06 mW
  at the typical corner.

Release 1.1
-----------

Release 1.1 adds the dropped-packet count in bits 31:25 of every status
word (Interface, Dropped-packet count), which release 1.0 gives as zero. It
is an ECO on release 1.0's routed database, so for the chip:

- The ports, the pins with their shapes, places and order, and the outline
  are unchanged, as are the supply straps (frozen check, run 016). The LEF
  abstract in ``views/1.1`` carries the same pins.
- Port timing keeps its budgets, and every mode and corner meets them. The
  worst setup at slow moved from +0.0548 to +0.0529 ns and the worst hold at
  fast stayed +0.0792 ns (sign-off, runs 015 and 016). The timing models in
  ``views/1.1`` are rebuilt from the ECO's layout.
- 63 flops were added and went into scan chains 10 to 15, which now hold
  2,384, 2,396, 2,390, 2,394, 2,388 and 2,401 flops; the others keep 2,381
  or 2,382 (``tools/scan_shift.sh`` on the ECO's netlist, run 016). A load
  takes 2,401 shift cycles, 96.0 us at 25 MHz, and the chip's scan patterns
  must be generated again from the release 1.1 netlist.
- The clock tree keeps its cells and gains 9 leaf buffers beside full
  leaves. Insertion delay (2.709 ns latest) and the SRAM clock lead (0.637
  ns) are as before (flow, run 016).
- Power on the testbench workload at the typical corner is 376.7 mW, 0.5
  mW (0.14%) over release 1.0's 376.2 mW, and static drop stays 0.125%
  (VDD) and 0.134% (VSS) with every strap fed (sign-off, runs 015 and
  017). Fed only at the crossings with the chip's TopMetal2 straps (Power),
  it is 0.259% and 0.241% (run 018).
- Release 1.1 is signed off with the release bars (run 017): DRC, LVS,
  antennas, timing at three corners, gate simulation and the frozen check
  of the ECO against release 1.0's layout all passed.

The rest of these notes describe release 1.0 and hold for release 1.1 but
where this section says otherwise.

Pins
----

The block has 102 signal pins and two supply pins. The stream pins sit on
Metal4 on the south edge, at a pitch of 10 um rounded to the 0.48 um track
grid and centred on the edge. Their order, west to east, is frozen in
``flow/tpd/pins_south.txt``. It follows the demodulator's bus (input
stream first, then ``in_ready``, the output stream and ``out_ready``) and
was frozen with the outline at the RTL freeze (commit cdce043). The clock
pin sits on Metal3 at mid-height of the west edge, in the SRAM channel
nearest the middle, so its trunk enters the core between two macros. Reset,
test and scan pins sit on Metal3 below the west SRAM column at a pitch of
about 10 um. Edge pins are 0.2 x 0.72 um, with the long side across the
edge.

The table is generated from the final DEF by ``scripts/pin_table.py``
(flow, run 012; the pins have not moved since the floorplan was frozen). Positions are the centres of the pin shapes from
the die's lower left corner. The pins were frozen at the floorplan, so the
floorplan DEF gives the same places.

================  =====  =========  =========  =================  ================  ==============================================================================
Port              Dir    Side       Layer      x (um)             y (um)            Purpose
================  =====  =========  =========  =================  ================  ==============================================================================
``in_data[0]``    in     south      Metal4     1461.12            0.36              input stream data, bit 0
``in_data[1]``    in     south      Metal4     1471.20            0.36              input stream data, bit 1
``in_data[2]``    in     south      Metal4     1481.28            0.36              input stream data, bit 2
``in_data[3]``    in     south      Metal4     1490.88            0.36              input stream data, bit 3
``in_data[4]``    in     south      Metal4     1500.96            0.36              input stream data, bit 4
``in_data[5]``    in     south      Metal4     1511.04            0.36              input stream data, bit 5
``in_data[6]``    in     south      Metal4     1521.12            0.36              input stream data, bit 6
``in_data[7]``    in     south      Metal4     1531.20            0.36              input stream data, bit 7
``in_data[8]``    in     south      Metal4     1541.28            0.36              input stream data, bit 8
``in_data[9]``    in     south      Metal4     1550.88            0.36              input stream data, bit 9
``in_data[10]``   in     south      Metal4     1560.96            0.36              input stream data, bit 10
``in_data[11]``   in     south      Metal4     1571.04            0.36              input stream data, bit 11
``in_data[12]``   in     south      Metal4     1581.12            0.36              input stream data, bit 12
``in_data[13]``   in     south      Metal4     1591.20            0.36              input stream data, bit 13
``in_data[14]``   in     south      Metal4     1601.28            0.36              input stream data, bit 14
``in_data[15]``   in     south      Metal4     1610.88            0.36              input stream data, bit 15
``in_data[16]``   in     south      Metal4     1620.96            0.36              input stream data, bit 16
``in_data[17]``   in     south      Metal4     1631.04            0.36              input stream data, bit 17
``in_data[18]``   in     south      Metal4     1641.12            0.36              input stream data, bit 18
``in_data[19]``   in     south      Metal4     1651.20            0.36              input stream data, bit 19
``in_data[20]``   in     south      Metal4     1661.28            0.36              input stream data, bit 20
``in_data[21]``   in     south      Metal4     1670.88            0.36              input stream data, bit 21
``in_data[22]``   in     south      Metal4     1680.96            0.36              input stream data, bit 22
``in_data[23]``   in     south      Metal4     1691.04            0.36              input stream data, bit 23
``in_valid``      in     south      Metal4     1701.12            0.36              input stream valid
``in_sop``        in     south      Metal4     1711.20            0.36              first beat of a packet
``in_eop``        in     south      Metal4     1721.28            0.36              last beat of a packet
``in_cfg``        in     south      Metal4     1730.88            0.36              configuration packet
``in_ready``      out    south      Metal4     1740.96            0.36              input stream ready
``out_data[0]``   out    south      Metal4     1751.04            0.36              output stream data, bit 0
``out_data[1]``   out    south      Metal4     1761.12            0.36              output stream data, bit 1
``out_data[2]``   out    south      Metal4     1771.20            0.36              output stream data, bit 2
``out_data[3]``   out    south      Metal4     1781.28            0.36              output stream data, bit 3
``out_data[4]``   out    south      Metal4     1790.88            0.36              output stream data, bit 4
``out_data[5]``   out    south      Metal4     1800.96            0.36              output stream data, bit 5
``out_data[6]``   out    south      Metal4     1811.04            0.36              output stream data, bit 6
``out_data[7]``   out    south      Metal4     1821.12            0.36              output stream data, bit 7
``out_data[8]``   out    south      Metal4     1831.20            0.36              output stream data, bit 8
``out_data[9]``   out    south      Metal4     1841.28            0.36              output stream data, bit 9
``out_data[10]``  out    south      Metal4     1850.88            0.36              output stream data, bit 10
``out_data[11]``  out    south      Metal4     1860.96            0.36              output stream data, bit 11
``out_data[12]``  out    south      Metal4     1871.04            0.36              output stream data, bit 12
``out_data[13]``  out    south      Metal4     1881.12            0.36              output stream data, bit 13
``out_data[14]``  out    south      Metal4     1891.20            0.36              output stream data, bit 14
``out_data[15]``  out    south      Metal4     1901.28            0.36              output stream data, bit 15
``out_data[16]``  out    south      Metal4     1910.88            0.36              output stream data, bit 16
``out_data[17]``  out    south      Metal4     1920.96            0.36              output stream data, bit 17
``out_data[18]``  out    south      Metal4     1931.04            0.36              output stream data, bit 18
``out_data[19]``  out    south      Metal4     1941.12            0.36              output stream data, bit 19
``out_data[20]``  out    south      Metal4     1951.20            0.36              output stream data, bit 20
``out_data[21]``  out    south      Metal4     1961.28            0.36              output stream data, bit 21
``out_data[22]``  out    south      Metal4     1970.88            0.36              output stream data, bit 22
``out_data[23]``  out    south      Metal4     1980.96            0.36              output stream data, bit 23
``out_data[24]``  out    south      Metal4     1991.04            0.36              output stream data, bit 24
``out_data[25]``  out    south      Metal4     2001.12            0.36              output stream data, bit 25
``out_data[26]``  out    south      Metal4     2011.20            0.36              output stream data, bit 26
``out_data[27]``  out    south      Metal4     2021.28            0.36              output stream data, bit 27
``out_data[28]``  out    south      Metal4     2030.88            0.36              output stream data, bit 28
``out_data[29]``  out    south      Metal4     2040.96            0.36              output stream data, bit 29
``out_data[30]``  out    south      Metal4     2051.04            0.36              output stream data, bit 30
``out_data[31]``  out    south      Metal4     2061.12            0.36              output stream data, bit 31
``out_valid``     out    south      Metal4     2071.20            0.36              output stream valid
``out_sop``       out    south      Metal4     2081.28            0.36              first word of a packet
``out_eop``       out    south      Metal4     2090.88            0.36              last word of a packet
``out_status``    out    south      Metal4     2100.96            0.36              status packet
``out_ready``     in     south      Metal4     2111.04            0.36              output stream ready
``clk``           in     west       Metal3     0.36               1215.90           core clock (168.96 MHz), scan clock in shift (25 MHz)
``rst_n``         in     west       Metal3     0.36               668.64            asynchronous reset, active low
``test_mode``     in     west       Metal3     0.36               658.98            test mode (reset bypass, SRAM enables held low)
``scan_en``       in     west       Metal3     0.36               648.90            scan shift enable
``scan_in[0]``    in     west       Metal3     0.36               638.82            scan chain 0 input
``scan_out[0]``   out    west       Metal3     0.36               628.74            scan chain 0 output
``scan_in[1]``    in     west       Metal3     0.36               618.66            scan chain 1 input
``scan_out[1]``   out    west       Metal3     0.36               609.00            scan chain 1 output
``scan_in[2]``    in     west       Metal3     0.36               598.92            scan chain 2 input
``scan_out[2]``   out    west       Metal3     0.36               588.84            scan chain 2 output
``scan_in[3]``    in     west       Metal3     0.36               578.76            scan chain 3 input
``scan_out[3]``   out    west       Metal3     0.36               568.68            scan chain 3 output
``scan_in[4]``    in     west       Metal3     0.36               559.02            scan chain 4 input
``scan_out[4]``   out    west       Metal3     0.36               548.94            scan chain 4 output
``scan_in[5]``    in     west       Metal3     0.36               538.86            scan chain 5 input
``scan_out[5]``   out    west       Metal3     0.36               528.78            scan chain 5 output
``scan_in[6]``    in     west       Metal3     0.36               518.70            scan chain 6 input
``scan_out[6]``   out    west       Metal3     0.36               509.04            scan chain 6 output
``scan_in[7]``    in     west       Metal3     0.36               498.96            scan chain 7 input
``scan_out[7]``   out    west       Metal3     0.36               488.88            scan chain 7 output
``scan_in[8]``    in     west       Metal3     0.36               478.80            scan chain 8 input
``scan_out[8]``   out    west       Metal3     0.36               468.72            scan chain 8 output
``scan_in[9]``    in     west       Metal3     0.36               458.64            scan chain 9 input
``scan_out[9]``   out    west       Metal3     0.36               448.98            scan chain 9 output
``scan_in[10]``   in     west       Metal3     0.36               438.90            scan chain 10 input
``scan_out[10]``  out    west       Metal3     0.36               428.82            scan chain 10 output
``scan_in[11]``   in     west       Metal3     0.36               418.74            scan chain 11 input
``scan_out[11]``  out    west       Metal3     0.36               408.66            scan chain 11 output
``scan_in[12]``   in     west       Metal3     0.36               399.00            scan chain 12 input
``scan_out[12]``  out    west       Metal3     0.36               388.92            scan chain 12 output
``scan_in[13]``   in     west       Metal3     0.36               378.84            scan chain 13 input
``scan_out[13]``  out    west       Metal3     0.36               368.76            scan chain 13 output
``scan_in[14]``   in     west       Metal3     0.36               358.68            scan chain 14 input
``scan_out[14]``  out    west       Metal3     0.36               349.02            scan chain 14 output
``scan_in[15]``   in     west       Metal3     0.36               338.94            scan chain 15 input
``scan_out[15]``  out    west       Metal3     0.36               328.86            scan chain 15 output
``VDD``           inout  over core  TopMetal1  100.24 to 3500.24  22.46 to 2358.94  core supply, also the SRAMs' array supply (35 straps, 4 um wide, 100 um pitch)
``VSS``           inout  over core  TopMetal1  50.24 to 3450.24   22.05 to 2359.35  ground (35 straps, 4 um wide, 100 um pitch)
================  =====  =========  =========  =================  ================  ==============================================================================

Clock
-----

``clk`` drives one tree through the root buffer. There is no clock mux in
the block. The tree has 371 clock gates (``sg13g2_slgcp_1``), one level on
any path, whose test enable is ``scan_en``. The SRAM clock pins are not
gated and are early leaves of the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
     - Source
   * - Mean register clock arrival
     - 2.406 ns
     - 1.021 ns
     - sign-off, run 013
   * - Latest register clock arrival
     - 2.709 ns
     - 1.173 ns
     - flow, run 012
   * - SRAM clock pins, late arrival
     - 1.212 to 1.780 ns
     - 0.501 to 0.767 ns
     - flow, run 012
   * - Register clock skew
     - 0.283 ns (sign-off), 0.294 ns (flow)
     - 0.162 ns
     - sign-off, run 013; flow, run 012
   * - Port register skew
     - 0.110 ns
     - 0.060 ns
     - sign-off, run 013
   * - Clock slew (typical corner)
     - 56.6 ps
     -
     - sign-off, run 013
   * - Load on the ``clk`` pin
     - 11.4 to 11.7 fF
     - 11.9 to 12.1 fF
     - run 010

The mean arrival is the clock's arrival at each register, midway between
its early and late value, averaged over all registers. The port budgets
are set against the register nearest that mean. To meet them, the chip's
tree must balance the demodulator's launching flops and the framer's
capturing flops to the mean arrival, so it takes the ``clk`` pin as a sink
with 2.41 ns of insertion delay at slow and 1.02 ns at fast. The pin's load
is one ``sg13g2_buf_8`` input inside the edge, and its wire.
The constraints drive the pin with ``sg13g2_buf_2``.

In scan shift the tester drives the same pin at 25 MHz. The shift
constraints name this clock ``scan_clk`` with a period of 40 ns and time it
through the same tree, so any switch between the system clock and the
tester's clock belongs to the chip, outside the block.

Port timing
-----------

Every budget is counted from the clock's arrival at the register at the
mean arrival (``-reference_pin`` in the written SDC), with 0.2 ns of setup
and 0.05 ns of hold uncertainty and 5% on-chip variation on cells and
wires. Inputs are driven by ``sg13g2_buf_2`` and outputs loaded with 20 fF.
An input budget is the time the chip may take from that clock edge to the
block's pin, and an output budget the time the chip needs from the block's
pin to its own capturing flop. The minimum budgets of 0.0 ns mean that an
input must hold until that clock edge, and that the chip must accept an
output that changes from that edge on.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode
     - Budget max / min (ns)
     - Block's share (ns)
   * - Input stream
     - ``in_data``, ``in_valid``, ``in_sop``, ``in_eop``, ``in_cfg``
     - func and shift
     - input 2.37 / 0.0
     - 3.348 to the first register
   * - Input stream ready
     - ``in_ready``
     - func and shift
     - output 3.0 / 0.0
     - 2.718 from the last register
   * - Output stream
     - ``out_data``, ``out_valid``, ``out_sop``, ``out_eop``,
       ``out_status``
     - func and shift
     - output 3.0 / 0.0
     - 2.718 from the last register
   * - Output stream ready
     - ``out_ready``
     - func and shift
     - input 2.37 / 0.0
     - 3.348 to the first register
   * - Scan ports
     - ``scan_in``, ``scan_out``
     - func
     - input 2.37 / 0.0, output 3.0 / 0.0
     - as the stream ports
   * - Scan ports
     - ``scan_in``, ``scan_out``
     - shift, 40 ns
     - input 8.0 / 0.0, output 8.0 / 0.0
     - 31.8
   * - Reset
     - ``rst_n``
     - func
     - 3.0 max delay to the synchronizer, no hold
     -
   * - Reset
     - ``rst_n``
     - shift
     - 10.0 max delay to every clear, no hold
     -

In shift the stream ports keep their functional budgets against the scan
clock. ``test_mode`` and ``scan_en`` are held by case analysis in each mode
(both low in func, both high in shift) and are not timed.

Sign-off passed every port in both modes on the release layout (sign-off,
run 013). Its output figures, and bounds for the inputs, are below. The
inputs have no check of their own in the sign-off report, so their bound
is the worst setup or hold of the whole block in that mode and corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst path
   * - Outputs (stream, ``in_ready``, ``scan_out``)
     - func
     - +1.067
     - +0.200
     - setup to ``scan_out[5]``, hold to ``out_data[22]``
   * - Outputs
     - shift
     - +29.857
     - +0.200
     - as above
   * - ``in_ready``, hold at slow
     - func and shift
     -
     - +0.602 (slow)
     - ``u_dispatch.in_ready_q``
   * - Inputs
     - func
     - at least +0.055
     - at least +0.079
     - the block's worst setup and hold
   * - Inputs
     - shift
     - at least +3.285
     - at least +0.079
     - the block's worst setup and hold

In run 010's layout the input hold at fast was the tightest port figure,
+0.012 ns on ``in_sop``. The flow now reads the port budgets as sign-off
does and repairs hold on them with the same figures (run 012).

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage
synchronizer whose stages have no reset, so both its assertion and its
release reach the block on a clock edge. The synchronized reset clears one
reset register for each engine at once, and the one for the dispatcher and
packer on the next edge; these drive the asynchronous clears of their
regions. ``in_ready`` and ``out_valid`` take a synchronous clear instead and
fall at that next edge, the third rising edge after ``rst_n`` falls (the
fourth where it falls inside the first stage's setup window), right after
the edge, within the output budget; the outputs that a clear changes
change right after the port side's reset register's edge, and the reset
report times them with the clear arcs followed. ``rst_n`` must stay low for
at least four cycles of a running ``clk``. While it acts, ``in_ready`` and
``out_valid`` are low, every control register is cleared, and the
configuration returns to its reset values. Datapath registers keep their
contents.

After ``rst_n`` rises, the first stage takes it on the next rising edge,
the second stage on the edge after, the reset registers release on the
third edge and ``in_ready`` goes high on the fourth. Where ``rst_n`` rises
inside the first stage's setup window, all of this comes one edge later,
so ``in_ready`` is high within five cycles, which the testbench checks.
The interface specification allows the release three to four edges after
the pin rises.

With ``test_mode`` high the synchronizer and the reset registers are
bypassed, and ``rst_n`` acts on the clears directly; ``in_ready`` and
``out_valid`` fall at the next rising edge. ``in_ready`` then rises within
two cycles of the release. Test mode also holds every SRAM
enable low. Both ``test_mode`` and ``scan_en`` must be low in functional
operation.

Scan
----

Every flop but the two synchronizer stages is a scan flop, 38,107 in all
(``sg13g2_sdfrbpq_1``, of which repair sized 1,411 up to
``sg13g2_sdfrbpq_2`` in run 010's layout and 1,331 in the release layout), stitched by placement into 16
chains. Each chain runs east along the lower half of a horizontal band of
the die and back west along its upper half, so both its ends are near the
scan pins on the west edge. Chain 0 takes the northmost band. No chain
inverts, and there are no lock-up latches.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in[k]`` to ``scan_out[k]``)
     - Flops each
   * - 3, 6, 9, 12, 15
     - 2,381
   * - 0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
     - 2,382

The lengths were counted on the final netlist by
``flow/scripts/check_scan_chains.py`` on the release netlist (flow, run 012). A load takes
2,382 shift cycles, 95.3 us at 25 MHz.

For shift the tester holds ``test_mode`` and ``scan_en`` high and
``rst_n`` high. ``scan_en`` drives every flop's scan enable and opens every
clock gate through its test enable. ``test_mode`` bypasses the reset
synchronizer and holds the SRAM enables low, so shift never writes a
macro. After a reset with ``test_mode`` high, 1,524 of the scan flops
unload a known value and the rest are unknown until loaded (run 010's
netlist; the RTL and the scan stitching are unchanged).

The two synchronizer stages (``u_reset_sync.sync_stage1`` and
``sync_stage2``) stay plain flops and are on no chain. In test mode their
output is bypassed, so they never reach a scan flop's clear. The SRAMs are
not covered by scan, and their BIST inputs are tied inactive, so the
macros have no test access from the block's pins.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the whole core, 35
of each net, 4 um wide, one strap of each net every 100 um (``VSS`` from
x = 50.24 um, ``VDD`` from x = 100.24 um). Via stacks join them to the
Metal1 rails of every row. Over each SRAM, Metal5 straps cross the
macros' Metal4 supply pins and join the TopMetal1 straps. The SRAMs' array
supply (``VDDARRAY!``) is on ``VDD``.

The block draws 376.2 mW on the testbench workload at the signed-off
period, at the typical corner (sign-off, run 013). With ideal supplies at
every TopMetal1 strap, the static drop is 0.125% on ``VDD`` and 0.134% on
``VSS`` (1.6 mV, sign-off, run 013).

The chip feeds the block on TopMetal2 only, and current enters a TopMetal1
strap only where a chip strap of the same net crosses it. The block takes
1% of the supply per rail at most, and leaves the chip's grid at least the
other 2% of the 3% allowed. To keep to that, the chip's straps over the
block must be as follows. Heights are from the block's lower edge, in its
own orientation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Direction
     - Horizontal, across the block's vertical TopMetal1 straps
   * - Nets
     - ``VDD`` and ``VSS`` alternating, each ``VSS`` strap half a pitch
       above a ``VDD`` strap
   * - Pitch of each net
     - 664.7 um
   * - Width
     - 10 um or more
   * - Place
     - ``VDD`` centred at y = 27.46 + k x 664.7 um and ``VSS`` at
       y = 359.81 + k x 664.7 um, k = 0 to 3. The lowest ``VDD`` strap
       starts at the lower end of the TopMetal1 straps (y = 22.46 um) and
       the highest ``VSS`` strap ends at their upper end (y = 2358.94 um).
   * - Connection
     - TopVia2 over the whole overlap at each crossing with a TopMetal1
       strap of the same net

A finer grid serves too, if along every TopMetal1 strap the crossings of
its own net are at most 664.7 um apart and each end of the strap lies
within 340 um of one. The implementation plan derives the pitch and the
width (Power grid, Chip feed).

With these crossings as its only feed points, 140 a net, sign-off measured
0.259% (3.11 mV) on ``VDD`` and 0.241% (2.89 mV) on ``VSS`` on release
1.1's layout, against 0.125% and 0.134% with every strap fed (run 018).
The chip's own drop from its pads to the crossings must stay within the
rest of the 3%. Fed from both sides of the block at 376.7 mW, one chip
strap of width W drops about 578 mV / W (W in um) along the block, so the
10 um minimum alone would take 58 mV, and straps of 48 um take 12 mV.

What the chip must keep
-----------------------

- TopMetal2 over the block belongs to the chip, for its grid and its
  routing. The block uses Metal1 to Metal5 for signals and TopMetal1 for
  supply only, and nothing of the chip may enter those layers inside the
  outline.
- The core stands 30.24 um inside the die edge on the west and east and
  22.68 um on the south and north. That band holds only pin wires and the
  ends of the straps, no cells. Signal pins are on the die edge and are
  reached from outside the outline, on Metal4 from the south and Metal3
  from the west. The north and east edges have no pins.
- The block has fill cells in its rows but no metal fill. Its design rule
  check at the release runs without the density rules and without the
  kit's extra rules (sign-off, run 013). The chip's metal fill covers the
  block, and density is checked on the chip after that fill. The kit's
  extra rules ran on release 1.3's layout with no marker (run 030).
- The flow and sign-off timed the block at the corners below, and each
  view is made at the same corner and parasitics. The kit's extraction
  rules are nominal only, so routed capacitance is scaled by 1.12 for the
  slow corner and 0.88 for the fast one, with resistance nominal at both
  (run 009). The chip should time the block's SPEF the same way.
- The SPEF is the final stage's extraction, made by the extractor that
  sign-off runs and scaled to each corner as above, and the timing models
  are written from it, so the views carry no margin beyond sign-off's.

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - SRAM
     - Parasitics
   * - Liberty, slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - capacitance x 1.12, resistance x 1.0
   * - Liberty, fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - capacitance x 0.88, resistance x 1.0
   * - SPEF, ``tpd_slow.spef`` / ``tpd_fast.spef``
     -
     -
     - maximum / minimum RC: capacitance x 1.12 / x 0.88, resistance x 1.0,
       via resistance from the technology LEF
   * - SDC
     -
     -
     - functional (``clk``, 5.918 ns; 6.51 ns up to release 1.2) and shift
       (``scan_clk``, 40 ns)
   * - LEF abstract, GDS, netlist
     -
     -
     - none

The project's constraints take their port reference from the sign-off
command's clock arrival procedure. The hand-off SDC of each mode, written
by ``make views``, holds the chosen reference register by name and needs
nothing else. It is written with both corners loaded, so its register is
the one nearest the mean arrival at both, where sign-off picks one at each
corner; ``make model-timing`` shows what that and the model's own clock
reference change at the ports.

What was run and what was not
-----------------------------

Run 027 is release 1.3's release run: ``make signoff`` from a clean
checkout of commit e690c39, which rebuilt run 026's layout to the same
final DEF and ended with ``SIGNOFF PASS`` with the release bars. Every own
check passed but the sky130 reference port check. Run 028 ran that check
alone on the same RTL at 6.51 ns, the sky130 source's clock, and the sky130
netlist passed all twelve testbench runs; that netlist is not part of the
block. The kit's extra DRC rules ran alone on release 1.3's
layout after it and found no marker (run 030).

Run 015 is the release run: ``make signoff`` from a clean checkout of
commit 778eb9a, which builds the block and its views from empty, runs the
whole sign-off in both
modes with the release bars (DRC with the kit's deck, LVS, timing at three
corners with the scaled parasitics, clocks, electrical rules, the
comparison with the RTL, power and static drop, the testbench, mutants, the
planted clock gate fault, and the committed views against the rebuilt
ones), and our own checks: the view check, the group loop, four-state
reset, the clock gate bench, floorplan, stage, clock tree, both port
checks, and the scan chain trace with a shift simulation of the final
netlist. It ended with ``SIGNOFF PASS``, and every own check passed. Its
figures equal those that run 013 recorded on the same layout, which the
tables here cite.

Run 017 is release 1.1's: ``make signoff`` from a clean checkout, which
builds release 1.0 and the ECO, then the ECO's whole sign-off with the
release bars and the same own checks on the ECO's layout, scan shift
through every chain at its new length among them. It ended with
``SIGNOFF PASS``, and every own check passed.

Not run:

- The density rules. The kit's extra DRC rules ran on the release layout
  after the release run (run 015) and on run 010's (run 011), with no
  marker.
- Metal fill.
- Test patterns and fault coverage. Only the chains and the shift were
  checked.
- Timing of a capture cycle (``test_mode`` high, ``scan_en`` low). No mode
  of its own covers it. We expect capture at the shift clock's 40 ns.
- Crosstalk, current density and dynamic drop.
- A timing model check beyond the port slacks of ``make model-timing``.

Figures that rest on a typical or abstract model:

- Power and static drop are at the kit's typical corner (1.2 V, 25 C), the
  sign-off command's default, with the SRAM's typical Liberty. The drop
  stops at the SRAMs' Metal4 supply pins of their LEF abstract, so the
  drop inside the macros is not counted.
- SRAM timing comes from the macro's Liberty at slow and fast. The fast
  view is characterized at -55 C where the cells' is at -40 C.
- Both corners' parasitics are scalings of the nominal extraction, since
  the kit's extraction rules are nominal only.
- The sky130 reference synthesis rests on a typical-only SRAM view. It is
  not part of this block.
