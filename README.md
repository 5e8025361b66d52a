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

This is release 1.3 of the block, the modem's faster grade: release 1.2's
function, ports, pins and outline at 168.96 MHz (5.918 ns), with the chip's
stream port budgets at 2.37 ns in and 3.0 ns out. The search's merge counts
with saturating thermometer codes, the transform registers each value's low
bit on its own, each SRAM has a read clock built 0.75 ns and a write clock
0.3 ns ahead of the registers, and `in_ready` and `out_valid` fall through a
synchronous clear one edge later after `rst_n` falls (interface
specification, Reset). The layout draws 312.88 mW on the testbench workload
at 5.918 ns. Sign-off passed it with the release bars (run 027); what
stays open is under Status. The chip is handed GDS, a LEF abstract, Liberty
timing models at the slow and fast corners, netlists, SPEF and SDC, all
written by `make views` from the routed database; the abstracts and timing
models of each release are committed under [views/](views/README.rst), and
[doc/integration.rst](doc/integration.rst) gives what the chip needs to
know, with what changed in each release.

Releases 1.0 (commit 778eb9a), 1.1 (commit 6637e36) and 1.2 (commit
e999a4e) stay buildable from their commits at 153.6 MHz: `make signoff`
there rebuilds each layout to the final DEF of its release run (run 015:
`cb0f6e0c`, run 017: `6a22e7c3`, run 020: `307e20ff`), and their sign-off
stands on runs 015, 017 and 020. Beside the head's lock all three fail the
lock check, since they have the 6.51 ns period and the 2.6 and 3.3 ns port
budgets where the lock now has 5.918, 2.37 and 3.0 ns, and release 1.0's
root testbench is not the locked one.

![layout of release 1.3](runs/layout-1.3.png)

Release 1.3's routed block (run 026, `make layout-picture`), with engine
0's seven SRAMs on the west edge, engine 1's on the east edge, and the
dispatcher, parser and packer in the band at the middle of the south edge,
under the stream pins.

## Targets and results

Release 1.3's figures come from the layout of run 026 (commit 2403a14's
flow on commit 8501702's RTL): the record run at commit e690c39 and
the whole sign-off with the release bars in a clean clone of commit e690c39 (run
027), which rebuilt the same final DEF (`33ddf506`); figures marked (flow) come from the flow's own reports of
the same layout on OpenROAD's extraction, which agree with sign-off's
within 1 ps. Release 1.2's figures are in run 020's record, release 1.1's
in run 017's and release 1.0's in run 015's.

| Target (slow corner, 1.08 V, 125 C; hold also at fast) | Limit | Result |
|---|---|---|
| Core clock, setup with 5% OCV and 0.2 ns uncertainty | 5.918 ns, WNS >= 0 | +0.0987 ns (slack check, run 026) |
| Hold with 50 ps uncertainty, slow / fast | >= 0 | +0.229 / +0.0748 ns (slack check, run 026) |
| Input / output delay, port register skew | 2.37 / 3.0 ns from the mean clock arrival | met; port register skew 0.079 ns at slow (sdc, clocks and slack checks, run 026) |
| Power, testbench workload at 5.918 ns, typical corner | 339 mW or less | 312.88 mW, 1.852 nJ a cycle against release 1.2's 1.822 (power check, run 026) |
| Insertion delay | 3.0 ns or less | 2.808 ns latest (flow, run 026) |
| SRAM clock lead over the flops, read / write | 0.75 ns or more / 0.25 to 0.45 ns (design review T1, T2) | 0.941 / 0.410 ns (flow, run 026) |
| Reset assertion at `in_ready` and `out_valid` | a clock edge and the output budget | synchronous clear, +1.713 ns at slow; every output that a clear changes +0.304 ns with the clear arcs followed (reset report, run 026) |
| Die area, outline and pins | 8,506,742 um2 or less; release 1.2's outline and pins | 8,506,741.8 um2; abstract equal to release 1.2's in outline and every pin (view check, run 026) |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% or less | 0.196% / 0.238% (ir check, run 026) |
| Group loop, first read to last extrinsic write | 40 cycles or less | 26 and 40 (loop check, run 027 and CI) |
| Frame interval, four iterations, early stop off | 675 cycles or less | 612 cycles sustained, from the ninth frame (bench, runs 025 and 026) |
| sky130 reference netlist, top-level testbench | every run passes | 12 of 12 at 6.51 ns, the sky130 clock (sky130 port check, run 028) |
| Synthesized cells | 230,000 (locked ceiling) | 171,616 (size check, run 026) |
| Router violations, antennas, DRC, LVS | 0 | 0 (routing, antenna, drc and lvs checks, run 027) |
| Kit's extra DRC rules | no marker | no marker, run alone (run 030) |
| Mutants caught, all / control | 85% / 70% | 100% / 80%, the same four survivors (mutants check, run 027) |
| Line and branch coverage | 90% | 100% / 100% (coverage check, run 027) |

## Status

Release 1.3 (168.96 MHz) is **signed off** at the head: `make signoff` in a
clean clone of commit e690c39 gave `SIGNOFF PASS tpd: 32 passed; not
applicable: frozen, levels` with the release bars and the power goal, and
every own check passed but the sky130 reference port check (run 027),
which now passes (run 028, under Closed). `.ci/run` from a clean clone of commit
ca3ea1e with an empty HOME passed 21 of 21 steps in 1,204 s and rebuilt
the same final DEF (`33ddf506`). Later commits change the README only.

Closed for release 1.3:

- The limits, constraints and every statement of the period at 5.918 ns
  (commit 9db943b), and the frame interval timed from the ninth frame, once
  the first eight have filled the empty buffers: 612 cycles sustained (run
  025).
- Release 1.2's layout timed at 5.918 ns (run 022), the plan's Speed grade
  section and its review (`doc/design_review.rst`, Release 1.3 speed grade
  review) before the RTL change, and the RTL measures with the merge proof
  in CI (`scripts/prove_top4.sh`; the eight-list proof, `--all`, runs
  outside CI and passed in 1,524 s on commit 9cbe84d's merge).
- Setup at slow: +0.0987 ns with no failing endpoint (run 026), from
  -0.364 ns on 168 endpoints after three attempts with one SRAM clock (run
  024). Each SRAM's read clock leads the registers by 0.941 ns and its
  write clock by 0.410 ns; the clock stage stops on a late SRAM clock and
  reports the read captures, and the clock check holds both leads (design
  review T1 and T2).
- The reset assertion: `in_ready` and `out_valid` fall through a
  synchronous clear, one edge later than before, as the interface
  specification now states; the reset report times every output that a
  clear changes with the clear arcs followed, in CI, and failed on run
  024's layout (-0.259 ns); the reset testbench checks the edge in mid
  traffic and fails on the old asynchronous clear (design review T7).
- The reset feed: three buffers, depth 1, no chain; recovery +2.890 ns at
  slow (run 026).
- The sky130 reference port check: the sky130 netlist of the release 1.3
  RTL passes all twelve testbench runs at 6.51 ns, the sky130 source's
  core clock (run 028).
- Release 1.3 against release 1.2 at placement, in flops and clock gates,
  and in power by unit and kind (run 029), beside run 027's final figures.
- Release 1.3's views in `views/1.3`, rebuilt equal by sign-off, with the
  abstract equal to release 1.2's in outline and every pin.
- The kit's extra DRC rules on release 1.3's layout, run alone, with no
  marker (run 030).
- The interface specification's statements on when an engine starts a
  frame, the frame interval, the latency, a refused beat, `in_ready` after
  a frame's last beat and the output word rate, and the integration notes
  on the views' parasitics.

Open and known limits (`signoff/pending`):

- The `out_ready` input keeps no port register skew target of its own in
  the tree stage (design review T5); it has +0.580 ns at slow (run 026).
- The reset feed's branch nets are kept from repair (design review T6);
  run 026's layout has no antenna or router fault on them.
- A swap of two `out_data` registers still ends undecided in the
  equivalence proof (504 s, in a trial on release 1.1's netlist before run
  019), since it shows only after a decoded frame.
- Engine placement regions were tried and are not in the release flow (run
  019).
- The chains are new (16 of 2,396 or 2,397 flops), so the chip's scan
  patterns must be generated again from the release 1.3 netlist.
- The sign-off command's count of control mutants is 16 of 20, with the
  same four survivors as releases 1.0 to 1.2, answered by the own
  testbenches and a proof (`doc/verification.rst`).
- The block synthesizes to about 172,000 cells, above the 150,000 known to
  fit the sign-off machine at 130 nm (design review R6): the sign-off
  command runs with `-j 2`.
- The sky130 reference figures are estimates, because the sky130 SRAM has
  a typical view only.

Release 1.2 (commit e999a4e, 153.6 MHz) is **signed off**: `make signoff`
in a clean clone gave `SIGNOFF PASS tpd: 32 passed; not applicable:
frozen, levels` with the release bars and the power goal (279.9 mW against
339), and every own check passed (run 020); the kit's extra DRC rules found
no marker on its layout (run 021). Release 1.1 (commit 6637e36) stays
signed off (`SIGNOFF PASS tpd-eco: 33 passed`, run 017), and release 1.0
(commit 778eb9a) too (`SIGNOFF PASS tpd: 32 passed`, run 015).

RTL freeze: commit cdce043, and the outline with it: die 3572.16 x 2381.40
um, core 3511.68 x 2336.04 um, stream pins on the south edge in the order
of `flow/tpd/pins_south.txt`. Release 1.1 added the dropped-packet count
(interface specification, Dropped-packet count), release 1.2 the power
measures of the plan's Release 1.2 power section, and release 1.3 the
speed measures of its Speed grade section and the synchronous handshake
clear (interface specification, Reset).

## Building and testing

The project needs the machine's tools on `PATH`: the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst), which
also gives their versions and the step each one runs, OpenROAD and KLayout
for pictures and the GDS, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. `PDK_ROOT` must point at the
installed kits (IHP SG13G2, and sky130 for the reference synthesis).

| Command | What it does |
|---|---|
| `make ci` | the landing test: model self-checks and case files, sign-off of function (lock, design, bench, coverage, mutants), the group loop, the search merge proof, the flow at full size to the GDS, the views with their check and sign-off's rebuilt check, the stage check against `signoff/pending`, the floorplan check, early sign-off on the placed design, equivalence of the final netlist with the RTL, the same proof on a planted inverter and a planted register swap, the clock gate, access and reset testbenches, the clock check, the reset report, and scan shift through every chain |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, post-route repair, fill and GDS into `build/tpd/` |
| `make signoff` | the block to its GDS and views, the sign-off command with the release bars, and the project's own checks (outside CI) |
| `make equivalence-fault` | the proof of the final netlist seen failing on a planted inverter and on two swapped output registers |
| `make views` | the hand-off views into `build/tpd/views/`; `make views-commit` copies the abstract and the timing models into `views/1.3/` |
| `make check-views` | the views against each other and the DEF, and the abstract against release 1.2's (`check-views-fault` shows both failing on a moved and a removed pin) |
| `make power-sources` | sign-off's supply feed points at the crossings with the chip's TopMetal2 straps, written into `signoff/tpd.toml` |
| `make timing-report`, `make reset-report` | the final block in each mode at each corner, timed as sign-off does; its reset trees, and every output that a clear changes timed with the clear arcs followed |
| `make clock-gate-bench` | each engine's gated clock stops while idle and runs while it decodes, each stage gate passes exactly the edges that load its bank, and every gate opens in scan shift |
| `make access-bench-fault` | SRAM reads, writes and store loads against the pass schedule, and the testbench seen failing on each planted fault |
| `make reset-bench-fault` | the edge at which `in_ready` and `out_valid` fall after `rst_n` falls in mid traffic, and the testbench seen failing on the earlier asynchronous clear |
| `make layout-picture`, `make placed-picture` | the routed block's picture (`runs/layout-1.3.png`) and the placed block by unit (`runs/placed.png`) |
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
