# Coatimundi-TPD

Coatimundi-TPD is the turbo product-code decoder of a satellite telemetry
modem, closed as one flat block (`tpd`) on IHP SG13G2 at 153.6 MHz. It takes
frames of 64 x 64 three-bit soft values on a 24-bit valid/ready stream,
decodes rows and columns coded with first-order Reed-Muller codes (RM(64,7),
RM(32,6) twice, or the (8,4) extended Hamming code eight times) in up to four
iterations of max-log soft decoding, and sends the decoded bits and a status
word per frame on a 32-bit stream. Two engines, each a 64-point fast
Hadamard transform with seven two-port 256 x 32 SRAMs, take alternate
frames. The design was first built on sky130, which is kept as a synthesized
reference.

![placed layout](runs/layout.png)

## Targets and results

Figures are from run 010 (`runs/010-signoff-pass.rst`), the routed block
of commit 1da3901: the sign-off command's figures where it gives one, else
the flow's own reports of the same database, marked (flow).

| Target (slow corner, 1.08 V, 125 C; hold also at fast) | Limit | Result |
|---|---|---|
| Core clock, setup with 5% OCV and 0.2 ns uncertainty | 6.51 ns, WNS >= 0 | +0.043 ns |
| Hold with 50 ps uncertainty, slow / fast | >= 0 | +0.196 / +0.012 ns |
| Input / output delay | 2.6 / 3.3 ns from the mean clock arrival | met (sdc, slack); port register skew 0.095 ns |
| Insertion delay | 3.0 ns or less | 2.64 ns (mean register clock arrival at slow); 2.946 ns latest (flow) |
| SRAM clock lead over the flops | 0.5 ns or more (design review R5) | 0.695 ns (flow) |
| Starting utilization, scan flops counted | 62% | 62.1% (core 3511.68 x 2336.04 um, die 3572.16 x 2381.40 um) |
| Static IR drop per rail | 3% or less | 0.12% (1.4 mV), supplies ideal at the block's TopMetal1 pins |
| Group loop, first read to last extrinsic write | 40 cycles or less | 40 (column groups), 26 (row groups), every code pair |
| Frame interval, four iterations, early stop off | 675 cycles or less | 563 cycles (testbench workload) |
| Frame decode, one engine, four iterations | 1,350 cycles or less | 1,193 cycles |
| Synthesized cells | 230,000 (locked ceiling) | 175,030, of which 38,109 flops and 14 SRAMs |
| Router violations, antennas, DRC, LVS | 0 | 0, 0, 0 (kit deck without its extra rules), LVS clean |
| Mutants caught, all / control | 85% / 70% | 100% / 80% |
| Line and branch coverage | 90% | passed |


## Status

The block is **signed off**: `make signoff` on commit 1da3901's flow gave
SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record
not applicable), in both modes, and every own check passed (run 010).
`signoff/pending` is empty.

RTL freeze: commit cdce043. From there on an RTL change needs a reason from
a report, a review or a failing test. The outline is frozen with it: die
3572.16 x 2381.40 um, core 3511.68 x 2336.04 um, stream pins on the south
edge in the order of `flow/tpd/pins_south.txt`.

Closed: every check of the sign-off command (run 010); port checks 1 and 2
(`scripts/port_check_sky130.sh`, `scripts/port_check_ihp.py`); the group
loop, four-state reset, floorplan, stage, clock tree and scan shift checks.

Open and known limits:

- The sign-off's design rule check ran without the kit's extra rules and
  without density (the configuration's decks setting, over 10,000 cells).
- The flow reads port hold at fast about 50 ps better than sign-off
  (+0.063 against +0.012 ns), because it picks the port budgets' reference
  register with both corners loaded (run 010).
- The block synthesizes to 175,030 cells, above the 150,000 cells known to
  fit the sign-off machine at 130 nm (design review R6): the sign-off
  command runs with `-j 2`, which took about 2.3 hours in run 010.
- The reset net to the engines is built from the repair's buffer chains.
- Mutants: 30 of 30 over all modules and 16 of 20 in control logic. The
  four control survivors change no port within the specification
  (`doc/verification.rst`).
- IR drop assumes ideal supplies at the block's TopMetal1 pins; the chip's
  grid above them adds its drop.
- The sky130 reference figures (185,227 cells, 1.73 mm2 of cells and
  2.67 mm2 of SRAM) are estimates, because the sky130 SRAM has a typical
  view only.


## Building and testing

The project needs the machine's tools on `PATH`: the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst), which
also gives their versions and the step each one runs, OpenROAD and KLayout
for pictures and the GDS, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. `PDK_ROOT` must point at the
installed kits (IHP SG13G2, and sky130 for the reference synthesis).

| Command | What it does |
|---|---|
| `make ci` | the landing test: model self-checks and case files, sign-off of function (lock, design, bench, coverage, mutants), the group loop, the flow at full size to the GDS, the stage check against `signoff/pending`, the floorplan check, early sign-off on the placed design, and equivalence of the final netlist with the RTL |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route repair, fill and GDS into `build/tpd/` |
| `make signoff` | the block to its GDS, the sign-off command and the project's own checks (outside CI) |
| `bash scripts/run_bench.sh` | the twelve testbench runs in Verilator |
| `bash scripts/check_loop.sh` | the group loop of every code pair in both passes, against 40 cycles |
| `python3 model/gen_cases.py` | regenerates the testbench cases from the reference model |

`build/` is a scratch folder. Every figure above names the run in `runs/`
that made it.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, packets, decoding arithmetic, reset
- [doc/plan.rst](doc/plan.rst): architecture, memories, schedule, clocking, floorplan, budgets
- [doc/engine_schedule.rst](doc/engine_schedule.rst): cycle tables of a row group and a column group
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/verification.rst](doc/verification.rst): testbench runs, own checks and their limits
- [runs/runs.rst](runs/runs.rst): every run that decided something
