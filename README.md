# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

![Revision A's placement in run r11, cells coloured by unit: the front end on the west, the lanes in bands beside their coefficient banks along the north and south edges, the sequencer, gain scheduler, state control and register file in the middle, decoupling and output queue on the east](runs/units_a.png)

**Status: release 2.0 is signed off in revision A, release 2.0.1 of revision B is signed off (SIGNOFF PASS with
`--release`), and release 2.1 (halt on fault, in metal only) is in progress.**
Release 2.0 is a new place and route of release 1.1's logic, unchanged, with 3,311 spare cells in 253 clusters for
later fixes in metal only and shared tie cells (2,878 in A and 2,875 in B, against release 1.1's 8,119), in release
1.1's outline with its pins exactly. Its record and views were commit 2bfbebf, made by `make release` in run r15's
build folder (run r14's layouts, record `runs/r14_release.rst`, with r15's third repair round, record
`runs/r15_release.rst`), which gave SIGNOFF PASS with `--release` in both revisions. From an empty `build/`,
release 2.0's flow gives the released A but another B:

- Revision A repeats exactly. Run r16's clean build of commit 5d4abe5 (release 2.0's flow and sources) gave SIGNOFF
  PASS with 31 checks passed and all 16 figures of `runs/signoff.csv` equal at the record's precision (setup
  +0.009139 ns, hold +0.050542 ns, 77.3737 mW, 4,455,961 um of wire). Its final DEF is kept as A's base for
  metal-only changes (`eco/bases.txt`, SHA-256 25045da8...f8320).
- Revision B does not repeat. Run r16 traced it to the detailed placement stage: `optimize_mirroring` chose among
  cells of equal gain by memory address, which moves with the environment's size and the clone's path, so one
  flop's orientation differed and everything after it too (routing gave -0.320, -0.222 and -0.259 ns in three
  builds). A clean build of 5d4abe5 therefore ends on another B than the released one, whose views
  then differ from the committed ones, so sign-off's `rebuilt` fails in B. The released B, r15's, was kept only in r15's build folder, which no longer
  exists; its views, record and run record are committed, its DEF and GDS are not.

The flow now mirrors cells itself (`flow/mirror.tcl`, commit 768703d). Two builds of it from one saved global
placement, in clones of different path lengths and environments, gave the same DEF at every stage of B through the
final database (run r16). That B, release 2.0's logic laid out again, is release 2.0.1 of revision B (commit
bd77bb1, merged into main): sign-off with `--record` gave SIGNOFF PASS, 30 passed, setup +0.018267 ns, hold
+0.040254 ns, 78.07 mW, then `signoff run signoff/cabimas_b.toml --release` of bd77bb1 in the same build folder gave
SIGNOFF PASS, 31 passed, and every own check passed beside A's base. Its final DEF is B's base (`eco/bases.txt`,
SHA-256 c5f2ec66...bcf4e). `signoff/pending` is empty.

Release 2.1 adds `CTRL.HALT_ON_FAULT` (interface, section Halt on fault): while it is set, an overrun or framing
error also clears `CTRL.ENABLE` at the edge that sets its flag. The RTL (register file only), the specification,
the model and a new program `halt` are in, and the function classes pass (plan, section Verification: 11 runs, 97.8%
of lines and 96.0% of branches, 28 of 30 and 19 of 20 mutants, the three survivors of release 2.0 argued
equivalent). `halt` fails on release 2.0's RTL. The change is mapped onto seven spares of clusters c124 and c103
(`eco/halt_on_fault.txt`) and made by the metal-only stages (`make metal`, `make metal-b`), which check the base's
digest, join the spares and route only the changed nets while every other net is held as it was. On A's base (run
r18) they routed 23 nets, left the other 75,115 nets' wiring equal to the base, and kept setup at +0.009 ns and
hold at +0.051 ns. Sign-off's `[frozen]` check passed there with 0 cells added, removed, resized or moved. A full
sign-off of that layout passed 30 classes, equivalence, gate simulation with `halt`, DRC and LVS among them. It
failed `rebuilt`, because release 2.1's views are not committed yet, and `frozen`, whose configuration was
corrected afterwards. On B's base the stage stopped, as it must, on one antenna miss on the rerouted
event net `ev_overrun`, for which the mapping needs a cluster's diode. Revision B's change, the record and the
release runs of 2.1 are still to come, so `make signoff` and `make release` of this commit do not sign off.

Release 1.1 (commit 9952447, record `runs/r12_release.rst`) saturates every actuator command to the amplifier
link's symmetric range (-524,287 to +524,287, with 0x80000 reserved), patched into release 1.0's routed layouts of
both revisions; it stays buildable from its commit, as does release 1.0 (commit 99df4d2, `runs/r11_release.rst`).

## Targets against results

Figures of release 2.0: run r15's `make release` of commit 2bfbebf on the layouts of runs r14 and r15, recorded in
`runs/r15_release.rst` and `runs/signoff.csv`, unless the last column names another run. Placement figures are
r14's (`runs/r14_release.rst`), which r15 did not change. The rows give release 2.0's B (r15); release 2.0.1's B (run r16,
`runs/signoff.csv`) has setup +0.018 ns, hold +0.040 ns and 78.07 mW, and passes the same limits. The flow's thread count is 6 for every layout stage
(`THREADS`), in recorded runs, `make signoff`, `make release` and CI's placement steps alike.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r15 (sign-off bench) |
| Loop latency, three lanes | 80 cycles | 65 cycles | r12 (`scripts/sim_lanes3.sh`), passes in CI on every commit |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r15 (sign-off bench), r01 |
| Command range | -524,287 to +524,287, 0x80000 never sent, every clamp flagged | edge sets at -524,288, below it, -524,287, +524,287 and +524,288 pass in the bench and the three-lane run; they fail on release 1.0's RTL | r12; the bench passes again in r15 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | r15 |
| Mutants | 26 of 30, 14 of 20 (sign-off's 85% and 70%) | A 29 of 30 (96.7%), B 28 of 30 (93.3%); 19 of 20 (95%) in both. Survivors: lane 4's accumulate carry term and the register file's `start` (both argued in run r01's record), and in B lane 3's `g_slice[2].y_q` bit 2 stuck at 1, which A's run set aside by the tool's rule | r15 |
| Size | synthesized cells within 1.5 x 62,000; the specification's about 31,000 instances | 71,506 synthesized cells (59,060 logic cells; ratio 1.15); 78,752 routed cells without fill in each revision | r15 (`scripts/check_utilization.tcl`) |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.126 ns (A), -0.321 ns (B) | r14 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.009 ns (A), +0.023 ns (B) | r15 |
| Hold and recovery, sign-off, all corners and modes | 0 | met in both (hold +0.051 ns in A, +0.049 ns in B) | r15 |
| Flow's final timing against sign-off's | within about 25 ps | equal to 1 ps in setup and hold, both revisions | r15 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.233 ns (A), 2.384 ns (B) | r15 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.452 ns (A), 0.489 ns (B) | r15 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in both | r15 |
| Antennas | ratio 200 | clean in both | r15 |
| Parasitics | every loaded net extracted in full | all nets at all three corners in both (one spare tie net of B written again by the third repair round) | r15 |
| Static IR drop | 3% per rail | 0.048% (A), 0.059% (B), fed at the chip's TopMetal2 crossings (616 and 585 points in A, 528 and 495 in B) | r15 |
| Power over the workload | none | 77.4 mW (A), 78.2 mW (B), an estimate on the SRAMs' typical model; release 1.1 had 71.1 and 72.7 mW | r15 |
| Utilization | about 46% (A), 55% (B); own band 46-50% and 53-57% | placed 45.35% / 51.65% (r14); routed 49.31% / 55.94% (about 48% planned for A, since both figures cannot hold) | r15 (`scripts/check_utilization.tcl`) |
| Outline | die at most 3,650,000 um2 (A), 3,212,000 um2 (B) | 3,649,051 and 3,211,165 um2, release 1.1's | r15 |
| Spare cells | spread for metal-only fixes | 3,311 in 253 clusters, the same in both revisions; every cell within 141.9 um (limit 150) and every control-unit cell within 60.2 um (limit 75) of a cluster; 45,924 um2, 3.6% of the standard-cell area | r15 (`make check-spares`) |
| Tie cells | shared | 2,878 (A) and 2,875 (B), against 8,119 in release 1.1; 20,887 and 20,866 um2; longest tie net 136.6 and 115.7 um | r15 (`make tie-figures`) |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions | r15 |
| Routing | no violation | 0 router violations, no short or open in either revision | r15 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r15 |
| LVS | no error | clean in both | r15 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r15 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r15 (`scripts/check_xprop.sh`) |
| Pins | release 1.1's; B's kept pins unchanged | the die and all 211 pins of each revision equal release 1.1's abstract; B keeps A's west 70, south 85 and east 26 pins, and the north 28 in order and x | r15 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | 1,050 or 1,051 flops in chains 0 to 7 and 112 in chain 8 (8,519 flops, spare flops among them), all shift in both revisions | r15 (`scripts/check_scan.sh`) |
| Hand-off views | read back, pins and antenna areas equal to the layout, timing within 10 ps + 1% of the routed block | VIEWS CHECK PASSED in both revisions, partial antenna areas rebuilt and equal (889 figures in A, 899 in B); its self-test on A's views sees a moved pin, a larger gate area, a missing diffusion area, a larger partial metal area, a missing partial cut area, a longer setup check and a cut timing view fail | r15 (`make check-views` in `make release`, `make check-views-self-test`) |

## Closed and open

Closed in r15 (release 2.0): sign-off with `--release` in both revisions; B's last setup endpoint (lane 5's
`sat_acc_q`, by a buffer beside its single-size last gate, with only its nets routed again); the spare tie net of B
whose extracted network missed a pin (an extractor fault on two collinear segments, cured by writing the wire as one
segment with the same metal; plan, section Timing models); the record and the committed views. Closed in r13 and
r14: shared tie cells, the same 3,311 spares in both revisions within their reach, release 1.1's outline and pins,
partial antenna areas on every abstract pin. Closed in r12: the symmetric command range. Closed in r11: B's setup,
A's routed utilization, release 1.0.

Open:

- A second build of A by the fixed flow was compared only through global routing (run r16). Neither build of the fixed flow started from an empty
  folder: both started from the stage files up to global placement that two clean builds had given alike.
- Release 2.1 is not signed off: B's change, the committed views and record, the release runs of both revisions
  from a clean checkout, and the run record with its before-and-after table and picture are still to be done, as is
  the power table by group for releases 1.1, 2.0 and 2.1. Release 1.1 has to be rebuilt for its power by group,
  since its build folder is gone. Release 2.0's A gave 37.98 mW to the clock network of its 77.37 mW (run r16).
- Three mutants of release 2.0's sign-off survive and are argued equivalent, not killed (plan, section
  Verification); the tool counts lane 3's `g_slice[2].y_q` bit 2 stuck at 1 differently between runs.
- Setup margin is small: +0.009 ns in A and +0.023 ns in B at sign-off.
- The spares take 3.6% of the standard-cell area, above the 1 to 2% aimed at, because of the 75 um reach in thin
  zones, the margin that legalization needs and the empty zones (plan, section Spare cells). Power is about 8% above
  release 1.1's.
- The metal-only change has run on stand-ins of both revisions (run r17) and on A's base (run r18). On B's base it
  stops on an antenna miss on `ev_overrun`, which a cluster's diode in the mapping is to mend.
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

## Releases

Each release is built from its own commit with that commit's makefiles, in a clean clone with an empty `build/` and
the lock beside it. Releases 1.0 and 1.1 were rebuilt that way to their records. Release 2.0 rebuilds so in revision
A only; its revision B's routing does not repeat, so a clean build ends on another B than the released one and fails
`rebuilt`:

| Release | Commit | Build | Record |
|---|---|---|---|
| 1.0 | 99df4d2 | `git checkout 99df4d2 && make release` | `runs/r11_release.rst` |
| 1.1 | 9952447 | `git checkout 9952447 && make release` (builds release 1.0 from its commit with `git archive`, so the clone needs the history) | `runs/r12_release.rst` |
| 2.0 | 2bfbebf | `git checkout 2bfbebf && make release`: revision A repeats the record; revision B's released layout (r15's) is not kept and a new build of B differs from it | `runs/r14_release.rst`, `runs/r15_release.rst` |
| 2.0.1 (B only) | bd77bb1 | `git checkout bd77bb1 && make views-b && signoff run signoff/cabimas_b.toml --release --out build/signoff/cabimas_b`, as run in r16; `make release SIGNOFF_LEVELS=cabimas_b` adds the own checks, which read A of the same build as a companion | `runs/r16_repeat.rst` |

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
| `make final final-b` | The final layout of revision A or B. By default (`FINAL_FROM=metal`) the metal-only change on the kept base; with `FINAL_FROM=eco3` the full flow: clock tree, routing, three rounds of repair on the routed database (the third routes only the nets that it changes). Then GDS |
| `make metal metal-b` | The metal-only change of release 2.1 on the base named in `eco/bases.txt` (digest checked), by the mapping `eco/halt_on_fault.txt`: spares joined, changed nets routed with every other net held, spliced into the base and compared with it |
| `make check-metal-self-test`, `make check-metal-cones` | The wiring comparison on a copy with one untouched wire moved, which it must fail; the changed registers' next state against the RTL's equations |
| `scripts/compare_builds.sh BUILD_1 BUILD_2` | The DEF of every stage database of two build folders, compared stage by stage |
| `make spare-table`, `make check-spares` | The table of every spare cell of both final databases (the input of a metal-only change), and the check of the spares and their reach |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make signoff` | Both revisions from a clean checkout to GDS and views, `signoff run` of both side by side (`SIGNOFF_FLAGS=--record` records), and every own layout check; fails unless both give SIGNOFF PASS and every check passes |
| `make release` | The same with `signoff run --release` and the views' own check (`make check-views`). Sign-off compares a release's figures with `runs/signoff.csv` and refuses to record in it, so a changed design is recorded first with `make signoff SIGNOFF_FLAGS=--record` and the record committed |
| `make check-layout`, `make check-views`, `make unit-pictures`, `make clock-table` | Own checks of the final layouts, of the views, the placement pictures, and the clock arrivals of the integration notes |
| `make check-pins-self-test`, `make check-spares-self-test`, `make check-views-self-test` | The own checks on damaged inputs, each of which they must fail |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
