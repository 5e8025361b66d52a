Run 028: the sky130 reference port check at the sky130 clock
=============================================================

``scripts/port_check_sky130.sh build/tpd``, the step of ``make
port-check-sky130`` and ``make signoff``, at 12 threads, alone, on commit
c6b3a9e's RTL:
synthesis of the RTL with the sky130 memory and clock cell wrappers
(176,986 cells and 14 SRAMs, netlist ``8efc47ce``, MD5), then the twelve
runs of the runs file on that netlist in Verilator 5.046 with the kit's
cell and SRAM models. For the figures before the change, the same bench
binary ran the same twelve runs with ``+period_ns=5.918``.

Cause
-----

The kit's simulation model of the sky130 1RW+1R 256 x 32 SRAM sets the
read data unknown 1 ns after the rising clock edge and gives the word
3 ns after the falling edge (its ``DELAY`` parameter, which the model's
own comment calls arbitrary). The wrapper's caller registers the word at
the next rising edge, so the model serves only periods above 6 ns:

- at 6.51 ns, the sky130 source's core clock (153.6 MHz), the word comes
  3.255 + 3 = 6.255 ns after the edge, 0.255 ns before the capture;
- at 5.918 ns, the check's period since the speed grade's limits (commit
  9db943b), it comes 2.959 + 3 = 5.959 ns after the edge, 41 ps after the
  capture, and every capture register takes the unknown value.

The RTL is not at fault. The check now simulates at 6.51 ns, with the
reason beside the period in ``scripts/port_check_sky130.sh``.

The other simulations were read for the same fault. The IHP SRAM model
has no delay when ``FUNCTIONAL`` is defined, which every testbench that
reads an SRAM defines; its 1 ns clock-to-data path delay stands in the
timing branch only, which the scan shift simulation compiles with
specify blocks off and every SRAM disabled by test mode. The IHP cell
models' path delays are all zero, and the sky130 cell models run with
``UNIT_DELAY`` empty. No other simulation runs a kit model with a fixed
delay.

Before and after
----------------

.. code-block:: text

   period 5.918 ns (before): 0 passed, 12 failed, every run on its first decoded word
     case=workload      FAIL  BENCH FAIL case workload cycle 1734: mismatch at expected word 0: got data fbfbfbfb ...
     case=codes,...     FAIL  BENCH FAIL case codes cycle 980: mismatch at expected word 0: got data ff7ffdff ...
   period 6.51 ns (after):   12 passed, 0 failed
     case=workload                                                   1.2s  PASS
         FIGURE frame_cycles 612
     case=codes,in_gap_pct=20,out_stall_pct=30,seed=3                1.6s  PASS
     ...
     case=random,in_gap_pct=15,out_stall_pct=25,seed=23              0.9s  PASS
     12 passed, 0 failed

Area estimate of the same netlist: 1,671,568.2 um2 of standard cells at
ss_100C_1v60 and 2,669,975.7 um2 of SRAMs from their typical view,
4,341,543.9 um2 in all. The IHP build is unchanged, so no layout ran and
the layout's sign-off (run 027) stands.
