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

This is release 1.2 of the block: release 1.1's function, ports, pins and
outline in a new layout that draws 279.9 mW on the testbench workload
against release 1.1's 376.7 mW (25.7% less). Four clock gates in each
engine load the transform's output register, both search stages and the
soft output stage only with a valid vector, so the logic between them holds
still, and the frame's last pass no longer writes extrinsic values that no
pass reads. The sources carry release 1.1's function directly: its patch set is
folded into `rtl/`, `model/`, `tb/` and `tests/cases/`, and the testbench
and case files are release 1.1's exactly. The chip is handed GDS, a LEF
abstract, Liberty timing models at the slow and fast corners, netlists,
SPEF and SDC, all written by `make views` from the routed database; the
abstracts and timing models of each release are committed under
[views/](views/README.rst), and [doc/integration.rst](doc/integration.rst)
gives what the chip needs to know, with what changed in release 1.2.

Release 1.3, in progress at the head, is the modem's faster grade: the
same function, ports, outline and pins at 168.96 MHz (5.918 ns), with the
chip's stream port budgets at 2.37 ns in and 3.0 ns out. The head's
constraints, limits, testbench period and power workload are at 5.918 ns,
and its RTL has the plan's Speed grade measures (commit 9cbe84d); its
layout misses setup at slow by 0.364 ns, so release 1.3 is not signed off
yet (Status). Release 1.2 (commit e999a4e) stays the 153.6 MHz grade,
built from its commit.

Releases 1.0 (commit 778eb9a) and 1.1 (commit 6637e36) stay buildable from
their commits: `make signoff` there rebuilds each layout, whose final DEF
has the checksum of its release run (run 015: `cb0f6e0c`, run 017:
`6a22e7c3`; both rebuilt so in run 018), and their sign-off stands on runs
015 and 017. Release 1.2 (commit e999a4e) rebuilds the same way to run
020's final DEF (`307e20ff`), and its sign-off stands on run 020. Beside the
head's lock all three fail the lock check: 1.0's root testbench is not the
locked one, and every one of them has the 6.51 ns period and the 2.6 and
3.3 ns port budgets where the lock now has 5.918, 2.37 and 3.0 ns.

![layout of release 1.2](runs/layout-1.2.png)

Release 1.2's routed block (run 019, `make layout-picture`), with engine 0's
seven SRAMs on the west edge, engine 1's on the east edge, and the
dispatcher, parser and packer in the band at the middle of the south edge,
under the stream pins.

## Targets and results

Release 1.2's figures come from run 020 at commit e999a4e: the record run
on the release layout and the whole sign-off with the release bars in a
clean clone, where they give one; figures marked (flow) come from the
flow's own reports of the same layout on OpenROAD's extraction. Release
1.1's figures (commit 6637e36) are in run 017's record and release 1.0's
(commit 778eb9a) in run 015's.

| Target (slow corner, 1.08 V, 125 C; hold also at fast) | Limit | Result |
|---|---|---|
| Power, testbench workload, typical corner | 339 mW or less (goal: 10% below release 1.1's 376.7 mW) | 279.9 mW, 25.7% below (power check and goal, run 020) |
| Core clock, setup with 5% OCV and 0.2 ns uncertainty | 6.51 ns, WNS >= 0 | +0.057 ns (run 020) |
| Hold with 50 ps uncertainty, slow / fast | >= 0 | +0.247 / +0.075 ns (run 020) |
| Input / output delay, port register skew | 2.6 / 3.3 ns from the mean clock arrival | met; port register skew 0.185 ns at slow (sdc, clocks and slack checks, run 020) |
| Insertion delay | 3.0 ns or less | 2.988 ns latest (flow, run 019) |
| SRAM clock lead over the flops | 0.5 ns or more (design review R5) | 0.684 ns (flow, run 019) |
| Die area, outline and pins | 8,506,742 um2 or less; release 1.1's outline and pins | 8,506,741.8 um2; abstract equal to release 1.1's in outline and every pin (placement check, and the view check in CI, run 020) |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% or less | 0.173% / 0.201% (run 020) |
| Group loop, first read to last extrinsic write | 40 cycles or less | 26 and 40 (run 020) |
| Frame interval, four iterations, early stop off | 675 cycles or less | 612 cycles sustained, from the ninth frame (bench, run 025) |
| Synthesized cells | 230,000 (locked ceiling) | 175,671, of which 38,174 registers, 379 clock gates and 14 SRAMs (size check, run 020) |
| Router violations, antennas, DRC, LVS | 0 | 0 (record run's routing check; antenna, drc and lvs of the release run, run 020) |
| Kit's extra DRC rules | no marker | no marker, run alone in 10,878 s with 38.9 GB in use at the peak (run 021) |
| Mutants caught, all / control | 85% / 70% | 100% / 80% (run 020) |
| Line and branch coverage | 90% | passed (release run, run 020) |

## Status

Release 1.3 (168.96 MHz), in progress at the head; figures from runs 022
to 024 (RTL of commit 9cbe84d, flow of commit 851ff7c):

| Target at 5.918 ns | Limit | Result |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty | WNS >= 0 | open: -0.364 ns on 168 endpoints (flow on OpenROAD's extraction, run 024), from -0.535 ns on 1,527 with release 1.2's layout (run 022) |
| Hold, slow / fast | >= 0 | +0.171 / +0.045 ns (flow, run 024) |
| Power, testbench workload at 5.918 ns | 339 mW or less | 308.88 mW, 0.3% more energy a cycle than release 1.2 (sign-off's power check, run 024) |
| Insertion delay / SRAM clock lead | 3.0 ns or less / 0.5 ns or more | 2.985 / 0.663 ns (flow, run 024) |
| Group loop / frame interval | 40 / 675 cycles | 26 and 40 / 612 cycles sustained (loop check; bench, run 025) |
| Mutants caught, all / control | 85% / 70% | 100% / 80%, the same four survivors (sign-off's mutants on the RTL, run 024's RTL) |
| Reset feed | no repeater chain | 3 buffers, depth 1, no chain; recovery +2.893 ns (reset report, run 024) |

Closed so far for release 1.3: the limits, constraints and every
statement of the period at 5.918 ns (commit 9db943b); the kit's extra DRC
rules on release 1.2's layout, run alone, with no marker (run 021); the
timing record of release 1.2's layout at 5.918 ns (run 022); the plan's
Speed grade section and its review (`doc/design_review.rst`, Release 1.3
speed grade review) before the RTL change; the RTL measures with the
merge proof in CI (`scripts/prove_top4.sh`); the reset feed.

Open for release 1.3 (`signoff/pending`): setup at slow (-0.364 ns after
three attempts, run 024; limited by the search merge's depth and by the
live first write to the extrinsic SRAMs, which loses the SRAM clocks' lead
that the reads need; separate read and write clock leads, design review
T1 and T2, are the next attempt); release 1.3's views under `views/1.3`
and the view check against release 1.2's abstract; the whole sign-off
with the release bars; the extra DRC rules on release 1.3's layout; the
integration notes and the before-and-after run record. The eight-list merge
proof runs outside CI (`scripts/prove_top4.sh --all`; passed in 1,524 s on
commit 9cbe84d's merge). `.ci/run` from a clean clone of fd3f6a9 with an
empty HOME passed 19 of 19 steps in 19 min 51 s and rebuilt run 024's final
DEF (`46c02a7b`); later commits change documents, the picture and `signoff/pending` rows of the project's own only.

![layout of release 1.3 in progress](runs/layout-1.3-run024.png)

Release 1.3's routed block as it stands (run 024, final DEF `46c02a7b`).
The review findings still open (design review T1, T2, T5, T6, T7) are rows
of `signoff/pending`.

Release 1.2:

Release 1.2 (commit e999a4e) is **signed off**: `make signoff` in a clean
clone gave `SIGNOFF PASS tpd: 32 passed; not applicable: frozen, levels`
with the release bars and the power goal (279.9 mW against 339), and every
own check passed (run 020). Its figures were recorded in a run of their
own, and `.ci/run` passed from a clean clone with an empty HOME, 18 of 18
steps in 25 min 12 s. Later commits change documents, run records and
`signoff/pending` only, and `.ci/run` passed again on the last of them
(207dff2's content, 18 of 18 in 21 min 40 s). Release 1.1 (commit 6637e36) stays signed off
(`SIGNOFF PASS tpd-eco: 33 passed`, run 017), and release 1.0 (commit
778eb9a) too (`SIGNOFF PASS tpd: 32 passed`, run 015).

Closed in release 1.2:

- The sources carry release 1.1's function with the locked testbench and
  cases (fold commit d8a14d8); releases 1.0 and 1.1 rebuild from their
  commits to their released DEF checksums (run 018).
- Run 018 breaks release 1.1's power down by unit, kind and register bank;
  the plan's Release 1.2 power section takes its measures from it, and its
  review came before the RTL change (`doc/design_review.rst`, Release 1.2
  power review).
- Stage clock gates with the next valid as their only load enable, held
  operands, and no extrinsic write in a frame's last pass: 279.9 mW against
  376.7 mW (run 020). The clock gate testbench covers every new gate and
  the access testbench every SRAM write port, each with a planted fault in
  sign-off's faults check; sign-off's mutants on the new RTL caught 30 of
  30 and 16 of 20 control mutants, the same four survivors as before,
  answered in `doc/verification.rst`.
- The post-route repair times on the extraction that sign-off reads; the
  flow's final slacks agree with sign-off's within 1 ps (run 020).
- The reset trees keep their built buffers through every repair: depth 4
  with no repeater chain, against depth 31 and chains of 13 before, and
  recovery at slow has 3.68 ns in hand (reset report, run 020).
- `ENGINE_ID` is gone with its lint waiver.
- The equivalence proof starts both designs from the reset and is required
  to find a planted register swap beside the planted inverter.
- Static IR drop is fed only where the chip's TopMetal2 straps cross the
  block's TopMetal1 straps, at a pitch that the plan derives and the
  integration notes state as the chip's requirement.
- The view check compares release 1.2's abstract with release 1.1's.
- The kit's extra DRC rules, run alone on release 1.2's layout, found no
  marker (run 021: 10,878 s, 38.9 GB of the machine's 47 GB in use at the
  peak).

Open and known limits (`signoff/pending`):

- Engine placement regions were tried and are not in the release flow: they
  cost the search stages 0.15 ns at placement, ended 0.096 ns short of
  setup after repair, and drew 2.8 mW more (run 019).
- Repair still strings 20 repeaters on the synchronizer's net to the three
  reset registers (depth 9, a chain of 7) in release 1.2; the head's flow
  builds a feed of three buffers instead (run 024).
- A swap of two `out_data` registers still ends undecided in the
  equivalence proof (504 s, in a trial on release 1.1's netlist before run
  019), since it shows only after a decoded frame.
- The chains are new (16 of 2,385 or 2,386 flops), so the chip's scan
  patterns must be generated again, and the clock insertion is 0.28 ns
  longer than release 1.1's.
- The sign-off command's count of control mutants is 16 of 20, with the
  same four survivors as releases 1.0 and 1.1, answered by the own
  testbenches and a proof (`doc/verification.rst`).
- The block synthesizes to about 176,000 cells, above the 150,000 known to
  fit the sign-off machine at 130 nm (design review R6): the sign-off
  command runs with `-j 2`.
- The sky130 reference figures are estimates, because the sky130 SRAM has
  a typical view only.

RTL freeze: commit cdce043, and the outline with it: die 3572.16 x 2381.40
um, core 3511.68 x 2336.04 um, stream pins on the south edge in the order
of `flow/tpd/pins_south.txt`. Release 1.1 added the dropped-packet count
(interface specification, Dropped-packet count) and release 1.2 the power
measures of the plan's Release 1.2 power section.

## Building and testing

The project needs the machine's tools on `PATH`: the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst), which
also gives their versions and the step each one runs, OpenROAD and KLayout
for pictures and the GDS, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. `PDK_ROOT` must point at the
installed kits (IHP SG13G2, and sky130 for the reference synthesis).

| Command | What it does |
|---|---|
| `make ci` | the landing test: model self-checks and case files, sign-off of function (lock, design, bench, coverage, mutants), the group loop, the flow at full size to the GDS, the views with their check and sign-off's rebuilt check, the stage check against `signoff/pending`, the floorplan check, early sign-off on the placed design, equivalence of the final netlist with the RTL, the same proof on a planted inverter and a planted register swap, the clock gate and access testbenches, and scan shift through every chain |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route repair, fill and GDS into `build/tpd/` |
| `make signoff` | the block to its GDS and views, the sign-off command with the release bars, and the project's own checks (outside CI) |
| `make equivalence-fault` | the proof of the final netlist seen failing on a planted inverter and on two swapped output registers |
| `make views` | the hand-off views into `build/tpd/views/`; `make views-commit` copies the abstract and the timing models into `views/1.2/` |
| `make check-views` | the views against each other and the DEF, and the abstract against release 1.1's (`check-views-fault` shows both failing on a moved and a removed pin) |
| `make power-sources` | sign-off's supply feed points at the crossings with the chip's TopMetal2 straps, written into `signoff/tpd.toml` |
| `make timing-report`, `make reset-report` | the final block in each mode at each corner, timed as sign-off does, and its reset trees |
| `make clock-gate-bench` | each engine's gated clock stops while idle and runs while it decodes, each stage gate passes exactly the edges that load its bank, and every gate opens in scan shift |
| `make access-bench-fault` | SRAM reads, writes and store loads against the pass schedule, and the testbench seen failing on each planted fault |
| `make layout-picture`, `make placed-picture` | the routed block's picture (`runs/layout-1.2.png`) and the placed block by unit (`runs/placed.png`) |
| `python3 scripts/power_breakdown.py --run DIR` | power by unit, kind and register bank from a sign-off run folder with the power check |
| `bash scripts/run_bench.sh` | the twelve testbench runs in Verilator |
| `bash scripts/check_loop.sh` | the group loop of every code pair in both passes, against 40 cycles |
| `bash scripts/prove_top4.sh [--all]` | the search's merge proved against release 1.2's for sorted lists (CI runs it without `--all`) |
| `make speed-report` | a stage timed in each mode at slow and fast, by unit, register bank and interface |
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
