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

This is release 1.0 of the block. The chip is handed GDS, a LEF abstract,
Liberty timing models at the slow and fast corners, netlists, SPEF and SDC,
all written by `make views` from the routed database; the abstract and the
timing models are also committed under [views/](views/README.rst), and
[doc/integration.rst](doc/integration.rst) gives what the chip needs to know.

![placed block](runs/placed.png)

The placed block (run 012, `make placed-picture`): engine 0 in blue with its
seven SRAMs on the west edge, engine 1 in orange with its seven on the east
edge, the dispatcher, parser and packer in the south band in green, and the
stream pins in red at the middle of the south edge.

## Targets and results

Release 1.0 is commit 778eb9a. Its figures come from the release run
(run 015: `make signoff` from a clean checkout of that commit, with the
release bars), where the sign-off command gives one, else from the flow's
own reports of the same layout (run 012, whose final DEF is identical),
marked (flow). Later commits add tests, reports and documents, and leave
the RTL, the constraints and the layout stages as they are.

| Target (slow corner, 1.08 V, 125 C; hold also at fast) | Limit | Result |
|---|---|---|
| Core clock, setup with 5% OCV and 0.2 ns uncertainty | 6.51 ns, WNS >= 0 | +0.055 ns (run 015) |
| Hold with 50 ps uncertainty, slow / fast | >= 0 | +0.262 / +0.079 ns (run 015) |
| Input / output delay | 2.6 / 3.3 ns from the mean clock arrival | met, worst output hold +0.200 ns at fast; port register skew 0.110 ns (run 015) |
| Insertion delay | 3.0 ns or less | 2.41 ns (mean register clock arrival at slow, run 015); 2.709 ns latest (flow, clock check of run 015) |
| SRAM clock lead over the flops | 0.5 ns or more (design review R5) | 0.636 ns (flow, clock check of run 015) |
| Starting utilization, scan flops counted | 62% | 62.1% (core 3511.68 x 2336.04 um, die 3572.16 x 2381.40 um; floorplan check, run 015) |
| Die area (frozen outline) | 8,506,742 um2 or less | 8,506,741.8 um2 (run 015) |
| Power, testbench workload, typical corner | none | 376.2 mW (run 015) |
| Static IR drop per rail | 3% or less | 0.125% VDD, 0.134% VSS, supplies ideal at the block's TopMetal1 pins (run 015) |
| Group loop, first read to last extrinsic write | 40 cycles or less | 40 (column groups), 26 (row groups), every code pair (group loop check, run 015) |
| Frame interval, four iterations, early stop off | 675 cycles or less | 563 cycles (testbench workload, run 015) |
| Frame decode, one engine, four iterations | 1,350 cycles or less | 1,193 cycles (run 010; RTL and bench unchanged) |
| Synthesized cells | 230,000 (locked ceiling) | 175,030, of which 38,109 flops and 14 SRAMs (synthesis of run 012) |
| Router violations, antennas, DRC, LVS | 0 | 0, 0 (flow); antenna, DRC and LVS clean (run 015) |
| Mutants caught, all / control | 85% / 70% | 100% / 80% (run 015) |
| Line and branch coverage | 90% | passed (run 015) |
| Flow against sign-off, worst setup and hold per mode and corner | within 10 ps | within 0.9 ps on OpenROAD's extraction (run 014, and on run 015's build) |

## Status

Release 1.0 (commit 778eb9a) is **signed off**. `make signoff` from a
clean checkout of it gave `SIGNOFF PASS tpd: 32 passed; not applicable:
frozen, levels` with the release bars, and every own check passed (run
015). `signoff/pending` lists what stays open as the project's own rows;
no check of the sign-off command fails. The kit's extra design rules are
left out of a release of this size by the sign-off command, and ran on the
release layout after the release run with no marker (run 015).

RTL freeze: commit cdce043. From there on an RTL change needs a reason from
a report, a review or a failing test. The outline is frozen with it: die
3572.16 x 2381.40 um, core 3511.68 x 2336.04 um, stream pins on the south
edge in the order of `flow/tpd/pins_south.txt`. The locked limits hold the
die area as a goal, which the outline meets.

Closed in this release:

- Release 1.0 passes the whole sign-off with the release bars and every
  own check (run 015).
- The kit's extra design rules found no marker on the release layout
  (run 015) nor on run 010's (run 011). Density is the chip's, after its
  fill.
- The flow times each mode and corner as sign-off does, and its timing
  reports on OpenROAD's extraction of the final DEF agree with sign-off
  within 0.9 ps in every mode and corner, setup and hold (run 014; `make
  compare-signoff`). On the router's own extraction hold agrees within
  1.3 ps and setup at typical and fast within 10 ps (run 012).
- Each of the engines' and the port side's reset nets is a designed tree
  whose cells all survive to the routed block, with recovery +0.675 ns at
  slow (run 012; `make reset-report`).
- Every control mutant that survives the sign-off bench is answered: the
  engine clock gate held open is caught by the clock gate testbench, an
  extrinsic SRAM read in a frame's first pass and a store load without a
  vector by the access testbench, and the packer register without reset is
  proved equivalent. The three caught ones are planted as faults that
  sign-off runs (`doc/verification.rst`).
- The plan gives the synthesized size by unit (`doc/plan.rst`, Synthesized
  size).
- The views are built by `make views`, checked against each other and the
  DEF by `make check-views` in CI, and the committed abstract and models
  are held to the rebuilt ones by sign-off's rebuilt check.

Open and known limits:

- The post-route repair still times on the router's extraction, which
  reads setup at slow 23.5 ps (func) and 16.0 ps (shift) worse than
  sign-off; three settings of it were tried and none came within 10 ps
  (run 014). The error is on the safe side. Moving the repair onto
  OpenROAD's extraction changes the layout and waits for the next one.
- The sign-off command's count stays at 16 of 20 control mutants (its bar
  is 70%), since it neither reads the proofs nor runs the clock gate and
  access testbenches, which catch three of the four survivors; the fourth
  is proved equivalent (`doc/verification.rst`).
- The repair still adds repeaters on the long branches of the engines'
  reset trees: 31 buffers deep at most, in chains of up to 13 (run 012).
- The block synthesizes to 175,030 cells, above the 150,000 cells known to
  fit the sign-off machine at 130 nm (design review R6): the sign-off
  command runs with `-j 2` and took 2 h 22 min (run 015).
- `ENGINE_ID` of `tpd_engine` is still unused behind a lint waiver; it goes
  with the next RTL change that has a reason of its own.
- IR drop assumes ideal supplies at the block's TopMetal1 pins; the chip's
  grid above them adds its drop.
- The sky130 reference figures (184,636 cells, 1.73 mm2 of cells and
  2.67 mm2 of SRAM) are estimates, because the sky130 SRAM has a typical
  view only (port check 1 of run 015).

## Building and testing

The project needs the machine's tools on `PATH`: the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst), which
also gives their versions and the step each one runs, OpenROAD and KLayout
for pictures and the GDS, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. `PDK_ROOT` must point at the
installed kits (IHP SG13G2, and sky130 for the reference synthesis).

| Command | What it does |
|---|---|
| `make ci` | the landing test: model self-checks and case files, sign-off of function (lock, design, bench, coverage, mutants), the group loop, the flow at full size to the GDS, the views with their check and sign-off's rebuilt check, the stage check against `signoff/pending`, the floorplan check, early sign-off on the placed design, and equivalence of the final netlist with the RTL |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route repair, fill and GDS into `build/tpd/` |
| `make signoff` | the block to its GDS and views, the sign-off command with the release bars, and the project's own checks (outside CI) |
| `make views` | the hand-off views into `build/tpd/views/`; `make views-commit` copies the abstract and the timing models into `views/` |
| `make check-views` | the views against each other and the DEF (`check-views-fault` shows it failing on a moved and a removed pin) |
| `make timing-report`, `make reset-report` | the final block in each mode at each corner, timed as sign-off does, and its reset trees |
| `make clock-gate-bench` | each engine's gated clock stops while idle and runs while it decodes |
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
- [doc/integration.rst](doc/integration.rst): pins, clock, port budgets, reset, scan, power and what the chip must keep
- [views/README.rst](views/README.rst): the hand-off views and what the timing models leave out
- [runs/runs.rst](runs/runs.rst): every run that decided something
