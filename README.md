# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

![Revision A's placement in run r11, cells coloured by unit: the front end on the west, the lanes in bands beside their coefficient banks along the north and south edges, the sequencer, gain scheduler, state control and register file in the middle, decoupling and output queue on the east](runs/units_a.png)

**Status: release 3.2 is signed off in both revisions (SIGNOFF PASS with `--release`, 31 passed in each, and every own check passed, the strict antenna check included, `make release` of commit 25e1766 in run r21).**

Release 3.2 is release 3.1's RTL and outline, laid out again from synthesis with a diode beside every SRAM input
that logic drives and beside every read-data flop that an SRAM output drives (plan, section SRAM pin diodes). The
SRAMs' LEF abstracts leave out the metal and gates inside the macros, so `check_antennas` and sign-off passed nets
into SRAM pins that break the kit's antenna rule in the GDS. `make check-antennas` now judges both final GDS files
with a strict copy of the kit's antenna deck that sees the SRAMs' own layout. The testbench also holds every status
pin low while the servo side is in reset.

The front end and the resets behave as the interface page describes:

- A sample lost to an overrun, or to a strobe while `CTRL.ENABLE` is 0, is dropped whole on both streams, however
  the sources pace their words and however many samples they hold, up to 255 (interface, section Overrun).
- A set during which `ENABLE` was 0 in any cycle ends in Discard.
- `SCHED`, `X_ORIGIN` and `Y_ORIGIN` are taken for a set in the cycle after the strobe that opens it.
- A strobe is a rise of `sample_strobe`, across a servo reset as well. An input held high through a reset, or
  rising during it, makes no strobe until it has been low again (interface, section Resets).
- Both resets pass through three-flop synchronizers for assertion and release. The flops that drive output ports
  and SRAM pins clear synchronously, so a reset never changes those pins between clock edges (integration notes,
  section Resets), which `make check-resets` checks on the netlists.
- `CTRL.HALT_ON_FAULT` clears `ENABLE` at an overrun or a framing error (interface, section Halt on fault).

The programs `lost_samples`, `enable_drop`, `position` and `strobe_held` check the front end's behaviour with six
and three lanes. The run records r19 and r20 show each of them failing on the RTL that came before.

The metal-only stages of release 2.1, which the new layouts do not need (`flow/metal.mk`, `flow/metal*.tcl`,
`flow/metal_def.py`, `eco/halt_on_fault.txt` and the bases in `eco/release_2.0/` and `eco/release_2.0.1/`), stay in
the tree outside the build and CI. They run at commit 4907009 (`make metal`, `make metal-b`).

## Targets against results

Figures of release 3.2: run r21 (`runs/r21_release.rst`), sign-off of commit 25e1766 with `--record`
(`runs/signoff.csv`) and `make release`, and the own checks of that release run. Placement repeats run r20's exactly.
Run r22 (`runs/r22_rebuild.rst`) built release 3.2 again from an empty build folder and wrote the same abstracts and
timing models byte for byte; the integration notes' layout figures were read from its final databases.
The flow's thread count is 6 for every layout stage (`THREADS`), in recorded runs, `make signoff`, `make release` and
CI's placement steps alike.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r21 (sign-off bench) |
| Loop latency, three lanes | 80 cycles | 65 cycles | r21 (`scripts/sim_lanes3.sh` in local CI) |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period | r21 (sign-off bench) |
| Lost samples, ENABLE cleared in a set, position settings, strobe across a servo reset | as the interface page | `lost_samples`, `enable_drop`, `position` and `strobe_held` pass in six and three lanes | r21 |
| Status pins in a servo reset | low, as the port flops (interface, section Resets) | all five low in every bench run's resets | r21 (sign-off bench) |
| Reset paths to ports and SRAM pins | none between clock edges | 0 asynchronous clears reach an output port or SRAM pin, in the synthesized and both final netlists | r21 (`make check-resets`) |
| Coverage | 90% of lines and branches | 98.4% lines, 96.5% branches | r21 |
| Mutants | 26 of 30, 14 of 20 (sign-off's 85% and 70%) | 28 of 30 and 18 of 20 in both revisions; survivors lane 3's `acc_y` hold, lane 4's accumulate carry term, the register file's `start` and the trajectory count's done term, argued or proved equivalent (plan, section Verification) | r21 |
| Size | synthesized cells within 1.5 x 62,000 | 72,180 synthesized cells; 79,954 (A) and 79,486 (B) routed cells without fill | r21 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.049 ns (A), -0.107 ns (B) | r21 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.040 ns (A), +0.041 ns (B) | r21 |
| Hold and recovery, sign-off, all corners and modes | 0 | met in both (hold +0.048 ns in A, +0.037 ns in B) | r21 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.220 ns (A), 2.375 ns (B) | r21 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.479 ns (A), 0.445 ns (B) | r21 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in both | r21 |
| Antennas, sign-off | ratio 200 | clean in both | r21 |
| Antennas with the SRAMs' own layout | ratio 200 in the GDS, by a strict copy of the kit's deck (a marker up to 10% over stands) | no SRAM net marked; A: one standard-cell net at 202.1, standing; B: no marker | r21 (`make check-antennas`) |
| Parasitics | every loaded net extracted in full | all nets at all three corners in both | r21 |
| Static IR drop | 3% per rail | 0.062% (A), 0.061% (B), fed at the chip's TopMetal2 crossings | r21 |
| Power over the workload | none | 78.87 mW (A), 78.65 mW (B), an estimate on the SRAMs' typical model | r21 |
| Utilization | about 46% (A), 55% (B); own band 46-50% and 53-57% | placed 45.75% / 52.05%; routed 49.81% / 56.43% | r21 (`scripts/check_utilization.tcl`) |
| Outline | die at most 3,650,000 um2 (A), 3,212,000 um2 (B) | 3,649,051 and 3,211,165 um2, release 1.1's | r21 |
| Spare cells | spread for metal-only fixes | 3,249 in 248 clusters, the same in both revisions; every cell within 142.2 um (limit 150) and every control-unit cell within 63.6 um (limit 75) of a cluster | r21 (`make check-spares`) |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions | r21 |
| Routing | no violation | 0 router violations, no short or open in either revision | r21 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r21 |
| LVS | no error | clean in both | r21 |
| Gate simulation of the final netlists | every run passes | passes in both revisions, from four initial states of the flops without reset | r21 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r21 (`scripts/check_xprop.sh`) |
| Pins | release 1.1's; B's kept pins unchanged | the die and all 211 pins of each revision equal release 1.1's abstract; B keeps A's west 70, south 85 and east 26 pins, and the north 28 in order and x | r21 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each | 1,063 or 1,064 flops in chains 0 to 7 and 116 in chain 8 (8,623 flops), all shift in both revisions | r21 (`scripts/check_scan.sh`) |
| Hand-off views | read back, pins and antenna areas equal to the layout, timing within 10 ps + 1% of the routed block | VIEWS CHECK PASSED in both revisions | r21 (`make check-views`) |

## Closed and open

Closed in r21 (release 3.2): the nets into SRAM pins that broke the antenna rule in the GDS while sign-off passed
them, with diodes at the SRAM pins and `make check-antennas`; a status pin that does not clear in a servo reset,
with the testbench's status check. Closed in r20 (release 3.1): a strobe input held high across a servo reset, or
rising during one, makes no strobe, with the program `strobe_held`. Closed in r19 (release 3.0): lost samples,
ENABLE cleared in a set, position settings, the reset synchronizers and `make check-resets`. Closed in r15 and r16:
release 2.0 and 2.0.1 and the flow's own mirroring, which made B's build repeat. Closed in r11 to r14: B's setup,
release 1.0 and 1.1, shared tie cells, the spares.

Open:

- Release 3.2 was built twice from empty build folders (r21, r22), with equal views, stage reports and layout
  pictures. r21's stage databases were not kept, so the DEF was not compared stage by stage between the two.
- Setup margin is +0.040 ns in A and +0.041 ns in B, and hold +0.048 and +0.037 ns.
- The strict antenna check lets a marker up to 10% over the limit stand, since its measure reads above
  `check_antennas`' by about 1%. In A one standard-cell net (lane 2's `lane_product[37]`) stands at 202.1 against 200
  by that measure, in the final layout as in the routed one, where `check_antennas` gave it 199.69. B has no marker. The check takes about 21 minutes a revision
  and runs only with a final GDS, so CI runs only its self-test.
- The feedforward clamp of the front end is never reached by the programs, since the generator refuses feedforwards
  beyond 24 bits.
- A reset's assertion needs the domain's clock running, and a low pulse shorter than about one clock period can be
  missed (integration notes, section Resets).
- The lost-sample counts hold at 255, and a sample in progress at a servo reset is dropped only while the front end
  is in Discard (interface, section Overrun).
- Four mutant survivors are argued or proved equivalent, not killed (plan, section Verification). The SymbiYosys
  proofs of two of them ran on copies outside the repository, and their scripts are not committed.
- `strobe_held` runs a rise of `sample_strobe` during a servo reset only at the second edge after the pin rises, and
  the testbench then leaves the state clear after that reset unjudged. A lost sample shows in no register, only in
  the ready outputs and commands of the next set.
- `scripts/sim_lanes3.sh` runs five programs with three lanes by default; `lost_limit`, `origins` and
  `reset_clear` run only when they are named to it.
- Release 2.1 as a metal-only change was not completed (B's antenna miss on `ev_overrun`, its record and release
  runs, the power by group of releases 1.1, 2.0 and 2.1). Releases 3.0 and 3.1 supersede it.
- The spares take 3.5% of the standard-cell area, above the 1 to 2% aimed at (plan, section Spare cells).
- The kit's extra DRC rules were not run (over 10,000 cells, as the release bar allows).
- The power figure rests on the SRAMs' typical Liberty model and is an estimate.

## RTL freeze and outline

The RTL was frozen at commit 0f32e04, after the changes that the first routed run called for (select copies in the
lanes and the state buses, framing flags from registers in the front end). From here an RTL change needs a reason
from a report, a review or a failing test. The freeze was lifted for release 1.1's command range (commit
04ca8b1), for release 2.1's halt on fault, for release 3.0's front-end and reset mends (commits 1a9e7bc and 9433267),
and for release 3.1's strobe detector (commit e978b3f). The outline (run r08 on), for the limits, whose goals hold
the die area to it:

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
| 2.1 (not completed) | 4907009 | `git checkout 4907009 && make metal` (A's metal-only change on its base); `make metal-b` stops on an antenna miss | `runs/r17_metal_standin.rst`, `runs/r18_metal_a.rst` |
| 3.0 | e94c96a | `git checkout e94c96a && make release` | `runs/r19_release.rst` |
| 3.1 | 8b56edf | `git checkout 8b56edf && make release`; run r20 ran every stage from synthesis on again in the build folder of release 3.0 | `runs/r20_release.rst` |
| 3.2 | 25e1766 | `make release`; run r21 built every stage from an empty build folder, and run r22 again with the same views | `runs/r21_release.rst`, `runs/r22_rebuild.rst` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench that interprets the test programs |
| `model/` | Bit-accurate reference model and the generator of the test programs |
| `tests/` | Generated test programs (`cases/`), model self-test, four-state and scan benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | CI driver and own checks (floorplan targets, scan shift, clock tree, kept pins, utilization, spares, reset paths, views, strict antennas, four-state reset, feed points, worst paths, placement picture, tie figures) |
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
| `make ci` | The test command. Model self-test, program check, sign-off of function (bench, coverage, mutants), three-lane run, four-state check, antenna check self-test, flow through global placement of both revisions, floorplan targets, spare check on both global placements, early sign-off of both levels. `.ci/run` installs what it needs and calls it. |
| `make place place-b` | Flow of the current RTL, revision A or B, through detailed placement |
| `make final final-b` | The final layout of revision A or B: clock tree, routing, three rounds of repair on the routed database (the third routes only the nets that it changes), then GDS |
| `make check-antennas` | The antenna rule on both final GDS files by a strict run-time copy of the kit's deck that sees the SRAMs' own layout, about 21 minutes a revision; part of `make signoff` and `make release` |
| `make check-resets` | No asynchronous clear or set reaches an output port or an SRAM input pin through logic alone, on both final netlists (`RESET_NETLISTS=` names others; CI gives the synthesized one) |
| `scripts/compare_builds.sh BUILD_1 BUILD_2` | The DEF of every stage database of two build folders, compared stage by stage |
| `make spare-table`, `make check-spares` | The table of every spare cell of both final databases (the input of a metal-only change), and the check of the spares and their reach (`SPARES_TAKEN=` names a metal-only change's mapping, whose spares are then held as used) |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make signoff` | Both revisions from a clean checkout to GDS and views, `signoff run` of both side by side (`SIGNOFF_FLAGS=--record` records), and every own layout check; fails unless both give SIGNOFF PASS and every check passes |
| `make release` | The same with `signoff run --release` and the views' own check (`make check-views`). Sign-off compares a release's figures with `runs/signoff.csv` and refuses to record in it, so a changed design is recorded first with `make signoff SIGNOFF_FLAGS=--record` and the record committed |
| `make check-layout`, `make check-views`, `make unit-pictures`, `make clock-table` | Own checks of the final layouts, of the views, the placement pictures, and the clock arrivals of the integration notes |
| `make check-pins-self-test`, `make check-spares-self-test`, `make check-views-self-test`, `make check-antennas-self-test` | The own checks on damaged inputs, each of which they must fail |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
