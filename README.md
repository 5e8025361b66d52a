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

The sources carry release 1.1's function: release 1.0 (commit 778eb9a)
with the number of packets that the parser dropped in bits 31:25 of each
status word. Release 1.1 (commit 6637e36) was made as a functional ECO on
release 1.0's routed database from a patch set; that patch set is now
folded into `rtl/`, `model/`, `tb/` and `tests/cases/`, and the ECO's
configuration and make targets are gone from the head (the ECO stage's
scripts stay under `flow/eco/` for the next ECO). The testbench and its case
files are those of release 1.1 exactly. Work on release 1.2, a new layout
of the same function with less power, is under way on this head.

Releases 1.0 and 1.1 stay buildable from their commits: `make signoff` at
778eb9a rebuilds release 1.0, and at 6637e36 release 1.1, whose final DEFs
have the checksums of their release runs (run 015: `cb0f6e0c`, run 017:
`6a22e7c3`). Their sign-off stands on runs 015 and 017. Beside the head's
lock, their sign-off's lock check fails, since their root testbench is
release 1.0's and the locked one is release 1.1's. The chip is handed GDS, a
LEF abstract, Liberty timing models at the slow and fast corners, netlists,
SPEF and SDC, all written by `make views` from the routed database; the
abstracts and timing models of each release are committed under
[views/](views/README.rst), and [doc/integration.rst](doc/integration.rst)
gives what the chip needs to know.

![placed block](runs/placed.png)

The placed block (run 012, `make placed-picture`): engine 0 in blue with its
seven SRAMs on the west edge, engine 1 in orange with its seven on the east
edge, the dispatcher, parser and packer in the south band in green, and the
stream pins in red at the middle of the south edge.

## Targets and results

Release 1.1 is commit 6637e36 (its ECO patches as of 7b5010a), and its
figures come from run 017, the ECO's whole sign-off with the release bars,
where it gives one; the ECO's own figures come from its frozen check, and
figures marked (flow) from the flow's own reports of the same layout on
OpenROAD's extraction. Release 1.0's figures (commit 778eb9a, run 015) are
in run 015's record. The head has since folded the patches into the sources;
its own layout is not yet signed off.

| Target (slow corner, 1.08 V, 125 C; hold also at fast) | Limit | Result |
|---|---|---|
| Core clock, setup with 5% OCV and 0.2 ns uncertainty | 6.51 ns, WNS >= 0 | +0.053 ns (run 017) |
| Hold with 50 ps uncertainty, slow / fast | >= 0 | +0.262 / +0.079 ns (run 017) |
| Input / output delay, port register skew | 2.6 / 3.3 ns from the mean clock arrival | met; port register skew 0.109 ns at slow (sdc, clocks and slack checks, run 017) |
| Insertion delay | 3.0 ns or less | 2.709 ns latest (flow, clock check of run 017) |
| SRAM clock lead over the flops | 0.5 ns or more (design review R5) | 0.637 ns (flow, clock check of run 017) |
| Die area (frozen outline) | 8,506,742 um2 or less | unchanged from release 1.0, 8,506,741.8 um2 (frozen check and placement, run 017) |
| ECO: cells added, removed, resized, moved | 400, 30, 0, 0 or less (plan) | 379, 21, 0, 0 (frozen check, run 017) |
| ECO: nets rerouted | 1,000 or less (plan) | 934 (frozen check, run 017) |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | passed (frozen check, run 017) |
| Equivalence with the patched RTL | proved | sign-off's equiv and rtl passed, the own proof in under a minute, and it finds a planted fault (run 017) |
| Power, testbench workload, typical corner | none | 376.7 mW (run 017; release 1.0: 376.2 mW, run 015) |
| Static IR drop per rail | 3% or less | 0.259% / 0.241% fed at the chip's TopMetal2 crossings (run 018) |
| Group loop, first read to last extrinsic write | 40 cycles or less | unchanged RTL of the engines' datapath; check of the patched copy in run 017 (26 and 40) |
| Frame interval, four iterations, early stop off | 675 cycles or less | 563 cycles (bench, run 017) |
| Synthesized cells | 230,000 (locked ceiling) | 174,937, of which 38,172 registers and 14 SRAMs (size check of the patched synthesis, run 017; release 1.0's: 175,016, run 015) |
| Router violations, antennas, DRC, LVS | 0 | 0, 0, 0, 0 (routing, antenna, drc, lvs, run 017) |
| Mutants caught, all / control | 85% / 70% | 100% / 80% (run 017) |
| Line and branch coverage | 90% | passed (run 017) |

## Status

Release 1.1 (commit 6637e36) is **signed off**: the ECO's whole sign-off
with the release bars gave `SIGNOFF PASS tpd-eco: 33 passed; not
applicable: levels`, its frozen check and all seven goals among them, and
every own check on the ECO layout passed (`make signoff` at 6637e36, run 017).
`signoff/pending` lists what stays open.

Release 1.0 (commit 778eb9a) stays **signed off** (`SIGNOFF PASS tpd: 32
passed`, run 015); `make signoff` at 778eb9a rebuilds it.

RTL freeze: commit cdce043, and the outline with it: die 3572.16 x 2381.40
um, core 3511.68 x 2336.04 um, stream pins on the south edge in the order
of `flow/tpd/pins_south.txt`. Release 1.1 changed the RTL only through a
patch set, now folded into the sources, for the reason given in the interface
specification's Dropped-packet count.

Closed in release 1.1:

- The specification, the reference model and the testbench give the
  dropped-packet count, and the twelve runs check it on every status word
  and cover every kind of drop, saturation, a drop on the first beat after
  reset, drops with both engines busy and with the output held
  (`doc/verification.rst`).
- The plan's ECO method and estimate were reviewed before the RTL was
  patched (`doc/design_review.rst`, Release 1.1 review).
- The ECO stage (`make eco` at 6637e36) on release 1.0's `6_final.odb` adds 379 cells,
  removes 21, moves none, keeps ports, pins, outline, placement and clock
  tree but for the listed cells, and meets timing as release 1.0 does
  (runs 016 and 017). Its whole sign-off with the release bars passed
  (run 017). Its final netlist is proved equal to the patched RTL, also as
  a CI step, and the same proof finds an inverter planted in place of the
  buffer of `out_valid` (`make eco-equivalence-fault` at d472520, now `make equivalence-fault`, 37 s in run 017,
  also in CI).

Open and known limits:

- The ECO's equivalence proof ended undecided, not failed, on three bad
  inputs that only swap or drop registers (release 1.0's netlist, two
  output register bits, two output buffers): with registers free and no
  reset named it decides only a fault that differs in every register
  state (runs 016 and 017).
- The kit's extra DRC rules and the density rules were not run on release
  1.1's layout (sign-off leaves them out of a release of over 10,000
  cells); on release 1.0's they ran after its release run with no marker
  (run 015).
- The new flops went into the chains of their clock leaves, so chains 10
  to 15 grew by 2 to 20 flops (longest 2,401, 0.8% over the mean), and the
  chip's scan patterns must be generated again.
- Release 1.0's open items stay open for both releases: the post-route
  repair times on the router's extraction (23.5 ps pessimistic at slow,
  run 014), the repair's repeaters on the engines' reset trees (depth 31,
  chains of 13, unchanged in release 1.1), and `ENGINE_ID` unused behind a
  lint waiver.
- The sign-off command's count of control mutants is 16 of 20 on both
  releases, with the same four survivors, answered by the own testbenches
  and a proof (`doc/verification.rst`).
- The block synthesizes to about 175,000 cells, above the 150,000 known to
  fit the sign-off machine at 130 nm (design review R6): the sign-off
  command runs with `-j 2`.
- IR drop is fed only where the chip's TopMetal2 straps cross the block's
  TopMetal1 straps, at the pitch that the integration notes require; the
  chip's grid above them adds its drop.
- The sky130 reference figures are estimates, because the sky130 SRAM has
  a typical view only.

## Building and testing

The project needs the machine's tools on `PATH`: the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst), which
also gives their versions and the step each one runs, OpenROAD and KLayout
for pictures and the GDS, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. `PDK_ROOT` must point at the
installed kits (IHP SG13G2, and sky130 for the reference synthesis).

| Command | What it does |
|---|---|
| `make ci` | the landing test: model self-checks and case files, sign-off of function (lock, design, bench, coverage, mutants), the group loop, the flow at full size to the GDS, the views with their check and sign-off's rebuilt check, the stage check against `signoff/pending`, the floorplan check, early sign-off on the placed design, equivalence of the final netlist with the RTL, the same proof on a planted fault, and scan shift through every chain |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route repair, fill and GDS into `build/tpd/` |
| `make signoff` | the block to its GDS and views, the sign-off command with the release bars, and the project's own checks (outside CI) |
| `make equivalence-fault` | the proof of the final netlist seen failing on a planted inverter and on two swapped output registers |
| `make views` | the hand-off views into `build/tpd/views/`; `make views-commit` copies the abstract and the timing models into `views/` |
| `make check-views` | the views against each other and the DEF, and the abstract against release 1.1's (`check-views-fault` shows both failing on a moved and a removed pin) |
| `make power-sources` | sign-off's supply feed points at the crossings with the chip's TopMetal2 straps, written into `signoff/tpd.toml` |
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
