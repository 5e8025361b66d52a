Run 002: first placement
========================

Commit 00ed431, netlist of run 001. The floorplan came out at a die of
3464.16 x 2309.58 um (3:2) and a core of 3423.84 x 2264.22 um, 61.9%
utilization with the scan flops counted. After swap, stitching (16 chains
of 2,011 to 2,012 flops), port buffers and design repair the placed block
has 209,007 cells at 64.5%.

Setup at the slow corner, with 5% derate, 0.2 ns uncertainty, ideal clocks
and estimated wires, before timing repair: WNS -3.752 ns, TNS -1300.6 ns,
2,576 failing endpoints.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ns)
     - Endpoints
   * - ``u_iter_ctrl.pass_column``
     - extrinsic SRAM ``A_DIN``
     - -3.75
     - 106
   * - ``u_tile_out.write_group``
     - extrinsic SRAM ``A_DIN``
     - -2.70
     - 60
   * - ``u_tile_in`` half select
     - ``u_fht`` first register
     - -2.39
     - 862
   * - inside ``u_search``
     -
     - -1.78
     - 163
   * - extrinsic SRAM ``B_DOUT``
     - ``u_tile_in`` capture
     - -0.91
     - 116
   * - ``u_fht``
     - ``u_search``
     - -0.83
     - 813

The two worst groups are RTL structure. To reach the 40-cycle column loop,
the extrinsic write data and address reach the SRAM pins from the
extrinsic stage through about 20 gate levels of slot and rotation
selection, driven by single pass and group registers with fanouts in the
hundreds, and the last tile of a group is forwarded from the input sum
straight into the transform's first three stages (about 40 gate levels).
Both paths cross from the engine logic into the SRAM channels. The fix
goes into the RTL: local, registered copies of the quasi-static selects
and a shorter forwarded path, with the loop figure measured again.
