# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

![Revision A's placement in run r11, cells coloured by unit: the front end on the west, the lanes in bands beside their coefficient banks along the north and south edges, the sequencer, gain scheduler, state control and register file in the middle, decoupling and output queue on the east](runs/units_a.png)

**Status: release 1.1 is signed off. Release 2.0 (spare cells and shared tie cells in new layouts of release
1.1's logic) is built to GDS and views in both revisions but not signed off:** revision B misses setup by 0.019 ns
on one endpoint. Run r14 (clean clone of commit e8fdc54, empty `build/`, record `runs/r14_release.rst`) took both
revisions through placement, the clock tree, routing, two repair rounds on the routed databases, GDS and views.
Revision A ends at +0.009 ns of setup and +0.051 ns of hold, revision B at -0.019 ns and +0.049 ns, lane 5's
preload read into `sat_acc_q` through a single-size `sg13g2_o21ai_1` that drives 58 fF. Sign-off of r14's final databases passed every class of revision A but the record (which still holds release
1.1's figures) and failed revision B on setup, on the record and on one spare tie net (`spare_c059_tie_0_net`)
without extracted parasitics. Both carry 3,311 spares in
253 clusters and about 2,880 tie cells in place of release 1.1's 8,119, in their utilization bands (49.31% and
55.94% routed). The committed views under `views/` stay release 1.1's until release 2.0 signs off. Release 2.0
keeps release 1.1's outline and pins exactly.

Release 1.1 saturates every actuator command to the amplifier link's
symmetric range (-524,287 to +524,287, with 0x80000 reserved), patched into release 1.0's routed layouts of both
revisions without a new place and route. Run r12 rebuilt release 1.0 (commit 99df4d2) from its own sources, which
gave run r11's figures exactly, and patched 103 cells into each revision with every release-1.0 cell left in place.
Release 1.1 is commit 9952447, with its sign-off record in commit 2e37e32. `make release` on a clean clone of
9952447 with an empty `build/` built release 1.0 and the patch on it (final DEF files identical to those of the
working build that made the record) and gave **SIGNOFF PASS with `--release` in both revisions**, 32 checks passed
in each with the lock, frozen and record checks among them, and every own check and the views' own check passing.
Setup is +0.039 ns (A) and +0.008 ns (B) and hold +0.052 ns and +0.048 ns, as in release 1.0, and no release-1.0
cell moved. The record is `runs/r12_release.rst`, and `signoff/pending` is empty. Release 1.0 stays buildable from
commit 99df4d2, and its record is `runs/r11_release.rst`.

## Targets against results

Figures of run r12 (release 1.1: RTL of commit 04ca8b1, release 1.0's layouts with the patch of commit 9952447),
recorded in `runs/r12_release.rst` and `runs/signoff.csv`, unless the last column names another run. Figures of
r11 that the patch cannot change (placement and the clock tree before routing) keep r11's name. The flow's thread
count is 6 for every layout stage (`THREADS`), in recorded runs, `make signoff`, `make release` and CI's placement
steps alike.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r12 (sign-off bench) |
| Loop latency, three lanes | 80 cycles | 65 cycles | r12 (`scripts/sim_lanes3.sh`), passes in CI on every commit |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r12 (sign-off bench), r01 |
| Command range | -524,287 to +524,287, 0x80000 never sent, every clamp flagged | edge sets at -524,288, below it, -524,287, +524,287 and +524,288 pass in the bench and the three-lane run; they fail on release 1.0's RTL | r12 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | r12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%); the survivors (lane 4's accumulate carry term, the register file's `start`) are the two argued in run r01's record | r12 |
| Size | synthesized cells within 1.5 x 62,000; the specification's about 31,000 instances | 71,506 synthesized cells (59,060 logic cells; ratio 1.15); 79,880 (A) and 79,888 (B) routed cells without fill, against the plan's corrected 71,394 synthesized (r02) | r12 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.067 ns (A), +0.061 ns (B) | r11 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.039 ns (A), +0.008 ns (B) | r12 |
| Hold and recovery, sign-off, all corners and modes | 0 | met in both (hold +0.052 ns in A, +0.048 ns in B) | r12 |
| Command path after the patch | 0 | +3.531 ns (A), +3.608 ns (B), from +3.742 and +3.750 ns in release 1.0 | r12 (patch stage) |
| Flow's final timing against sign-off's | within about 25 ps | equal to 1 ps in setup and hold, both revisions | r12 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.307 ns (A), 2.418 ns (B) | r12 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.462 ns (A), 0.422 ns (B) | r12 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in both | r12 |
| Antennas | ratio 200 | clean in both | r12 |
| Static IR drop | 3% per rail | 0.052% (A), 0.072% (B), fed at the chip's TopMetal2 crossings (616 and 585 points in A, 528 and 495 in B) | r12 |
| Power over the workload | none | 71.1 mW (A), 72.7 mW (B), an estimate on the SRAMs' typical model | r12 |
| Utilization | about 46% (A), 55% (B); own band 46-50% and 53-57% | placed 45.0% / 51.3% (r11); routed 48.74% / 55.26% (about 48% planned for A, since both figures cannot hold) | r12 (`scripts/check_utilization.tcl`) |
| Outline | die at most 3,650,000 um2 (A), 3,212,000 um2 (B) | 3,649,051 and 3,211,165 um2 | r12 |
| Patch against release 1.0 | placement, clock tree, ports, pins, pin order and outline kept | frozen check passed in both; cells added 103 / 103, removed 32 / 33, resized 0 / 0, moved 0 / 0; nets rerouted 258 / 232 | r12 |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions against the new RTL; B against A's netlist | r12 |
| Routing | no violation | 0 router violations, no short or open in either revision | r12 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r12 |
| LVS | no error | clean in both | r12 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r12 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r12 (`scripts/check_xprop.sh`) |
| Revision B's kept pins | unchanged | west 70, south 85, east 26 identical; north 28 keep order and x | r12 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | chains as in release 1.0 (1,019 or 1,020 flops in chains 0 to 7, 90 in chain 8), all shift in both revisions | r12 (`scripts/check_scan.sh`) |
| Hand-off views | read back, pins and antenna areas equal to the layout, timing within 10 ps + 1% of the routed block | VIEWS CHECK PASSED in both revisions, antenna areas of all 209 pins equal to the database, every compared port within 1 ps; its self-test on A's views sees a moved pin, a larger gate area, a missing diffusion area, a longer setup table and a cut file fail | r12 (`make check-views` in `make release`) |

## Closed and open

Closed for release 2.0 so far (runs r13 and r14): shared tie cells (about 1,010 logic ties for 7,012 loads, longest
tie net about 137 um), the same 3,311 spares in both revisions with every standard cell within 150 um and every
control-unit cell within 75 um of a cluster (spare check, run r13 on the routed databases, and run r14 on the final
ones as recorded), release 1.1's outline and pins, and a clean build without the repository's history. The views
stage writes partial metal and cut areas on every abstract pin, so the chip no longer needs a ratio margin for the
block's own wire (integration notes, section Views). Revision A's final layout has +0.009 ns of setup in the flow.
Closed in r12: the symmetric command range. Closed in r11: B's setup, A's routed utilization, release 1.0.

Open:

- Release 2.0 is not signed off. Revision B's final layout misses setup by 0.019 ns on one endpoint, lane 5's
  `sat_acc_q`, whose last gate (a single-size `sg13g2_o21ai_1`) drives 58 fF after the second repair round routed the
  block again. A buffer beside that gate, by a scripted repair stage on the final database, is the next step. Its
  sign-off record, committed views, `make signoff SIGNOFF_FLAGS=--record` and `make release` have not run.
- In revision B's final layout sign-off finds one spare tie net, `spare_c059_tie_0_net`, with no or partial
  parasitics, while LVS and the routing check pass. The cause is not yet found.
- Revision B's routing did not repeat between two builds of the same stage inputs at the same thread count (-0.222
  and -0.320 ns after routing), while revision A's did, so a release build can land on another B than the record.
- The spares take 3.6% of the standard-cell area, above the 1 to 2% aimed at, because of the 75 um reach in thin
  zones, the margin that legalization needs and the empty zones (plan, section Spare cells).
- No metal-only change has been tried on a release-2.0 database.
- The kit's extra DRC rules were not run (over 10,000 cells, as the release bar allows).
- The power figure rests on the SRAMs' typical Liberty model and is an estimate.

## RTL freeze and outline

The RTL was frozen at commit 0f32e04, after the changes that the first routed run called for (select copies in the
lanes and the state buses, framing flags from registers in the front end). From here an RTL change needs a reason
from a report, a review or a failing test. The freeze was lifted once, for release 1.1's command range (commit
04ca8b1). The outline (run r08 on), for the limits, whose goals hold the die area to it:

| Revision | Die (um) | Core (um), lower left at (10.08, 7.56) |
|---|---|---|
| A | 2701.50 x 1350.75 | 2681.28 x 1334.34 |
| B | 2701.50 x 1188.66 | 2681.28 x 1171.80 |

## Earlier releases

Each release is built from its own commit with that commit's makefiles, in a clean clone with an empty `build/` and
the lock beside it:

| Release | Commit | Build | Record |
|---|---|---|---|
| 1.0 | 99df4d2 | `git checkout 99df4d2 && make release` | `runs/r11_release.rst` |
| 1.1 | 9952447 | `git checkout 9952447 && make release` (builds release 1.0 from its commit with `git archive`, so the clone needs the history) | `runs/r12_release.rst` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench that interprets the test programs |
| `model/` | Bit-accurate reference model and the generator of the test programs |
| `tests/` | Generated test programs (`cases/`), model self-test, four-state and scan benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | CI driver and own checks (floorplan targets, scan shift, clock tree, kept pins, utilization, spares, views, four-state reset, feed points, worst paths, placement picture, tie figures) |
| `signoff/` | Sign-off configuration of both revisions, the locked limits, the feed points and the open items |
| `views/` | Hand-off abstracts and timing views of both revisions, generated by `flow/views.tcl` and held to the build by sign-off; `views/release-1.1/` keeps release 1.1's abstracts as the reference of the pin check |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The machine's `signoff` command is the project's sign-off and must be installed. The flow also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, `jq` and the IHP SG13G2
kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Model self-test, program check, sign-off of function (bench, coverage, mutants), three-lane run, four-state check, flow through global placement of both revisions, floorplan targets, spare check on both global placements, early sign-off of both levels. `.ci/run` installs what it needs and calls it. |
| `make place place-b` | Flow of the current RTL, revision A or B, through detailed placement |
| `make final final-b` | The release layout of revision A or B: clock tree, routing, three rounds of repair on the routed database (the third routes only the nets that it changes), and GDS |
| `make spare-table`, `make check-spares` | The table of every spare cell of both final databases (the input of a metal-only change), and the check of the spares and their reach |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make signoff` | Both revisions from a clean checkout to GDS and views, `signoff run` of both side by side (`SIGNOFF_FLAGS=--record` records), and every own layout check; fails unless both give SIGNOFF PASS and every check passes |
| `make release` | The same with `signoff run --release` and the views' own check (`make check-views`). Sign-off compares a release's figures with `runs/signoff.csv` and refuses to record in it, so a changed design is recorded first with `make signoff SIGNOFF_FLAGS=--record` and the record committed |
| `make check-layout`, `make check-views`, `make unit-pictures`, `make clock-table` | Own checks of the final layouts, of the views, the placement pictures, and the clock arrivals of the integration notes |
| `make check-pins-self-test`, `make check-spares-self-test`, `make check-views-self-test` | The own checks on damaged inputs, each of which they must fail |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
