# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

![Revision A's placement in run r11, cells coloured by unit: the front end on the west, the lanes in bands beside their coefficient banks along the north and south edges, the sequencer, gain scheduler, state control and register file in the middle, decoupling and output queue on the east](runs/units_a.png)

**Status: signed off, release 1.0.** Run r11 built both revisions from an empty `build/` in a clean clone with
the flow of commit b9049c2 (RTL frozen at commit 0f32e04), through the repair stage on the routed database to GDS
and views, and `make signoff` gave **SIGNOFF PASS in both revisions** with every own check passing: setup
+0.039 ns (A) and +0.008 ns (B), hold +0.052 ns and +0.048 ns. The flow's final timing equals sign-off's to the
picosecond. Release 1.0 is commit 99df4d2 (r11's views in a182cf5, its sign-off record in 99df4d2), judged by
`make release`: `signoff run --release` gave SIGNOFF PASS in both levels (31 checks passed in each, the lock and
the record among them), and every own check and the views' own check passed. The record is
`runs/r11_release.rst`; `signoff/pending` is empty.

## Targets against results

Figures of run r11 (RTL of commit 0f32e04, flow of commit b9049c2, release 1.0 at commit 99df4d2), recorded in
`runs/r11_release.rst` and `runs/signoff.csv`, unless the last column names another run. The flow's thread count
is 6 for every layout stage (`THREADS`), in recorded runs, `make signoff`, `make release` and CI's placement steps
alike.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r11 (sign-off bench) |
| Loop latency, three lanes | 80 cycles | 65 cycles | r01 (`scripts/sim_lanes3.sh`), passes in CI on every commit |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r11 (sign-off bench), r01 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | r11 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%); the survivors (lane 4's accumulate carry term, the register file's `start`) are the two argued in run r01's record | r11 |
| Size | synthesized cells within 1.5 x 62,000; the specification's about 31,000 instances | 71,451 synthesized cells (59,009 logic cells; ratio 1.15); 79,791 (A) and 79,814 (B) routed cells without fill, against the plan's corrected 71,394 synthesized (r02) | r11 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.067 ns (A), +0.061 ns (B) | r11 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.039 ns (A), +0.008 ns (B) | r11 |
| Hold and recovery, sign-off, all corners and modes | 0 | met in both (hold +0.052 ns in A, +0.048 ns in B) | r11 |
| Flow's final timing against sign-off's | within about 25 ps | equal to 1 ps in setup and hold, both revisions | r11 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.307 ns (A), 2.418 ns (B) | r11 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.462 ns (A), 0.422 ns (B) | r11 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in both | r11 |
| Antennas | ratio 200 | clean in both | r11 |
| Static IR drop | 3% per rail | 0.052% (A), 0.072% (B), fed at the chip's TopMetal2 crossings (616 and 585 points in A, 528 and 495 in B) | r11 |
| Power over the workload | none | 71.1 mW (A), 72.7 mW (B), an estimate on the SRAMs' typical model | r11 |
| Utilization | about 46% (A), 55% (B); own band 46-50% and 53-57% | placed 45.0% / 51.3%; routed 48.72% / 55.23% (about 48% planned for A, since both figures cannot hold) | r11 (`scripts/check_utilization.tcl`) |
| Outline | die at most 3,650,000 um2 (A), 3,212,000 um2 (B) | 3,649,051 and 3,211,165 um2 | r11 |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions; B against A's netlist | r11 |
| Routing | no violation | 0 router violations, no short or open in either revision | r11 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r11 |
| LVS | no error | clean in both | r11 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r11 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r11 (`scripts/check_xprop.sh`) |
| Revision B's kept pins | unchanged | west 70, south 85, east 26 identical; north 28 keep order and x | r11 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | 1,019 or 1,020 flops in chains 0 to 7, 90 in chain 8, all shift in both revisions; no step between branches without a lockup latch | r11 (`scripts/check_scan.sh`) |
| Hand-off views | read back, pins equal to the layout, timing within 10 ps + 1% of the routed block | VIEWS CHECK PASSED in both revisions, every compared port within 1 ps; its self-test sees a moved pin, a longer setup table and a cut file fail | r11 (`make check-views` in `make release`) |

## Closed and open

Closed in r11: B's setup (r09: -0.116 ns), after four earlier attempts, by the repair stage's incremental global
routing, which keeps every untouched net's guide, with a margin of 0.08 ns and a second round; A's routed
utilization (r09: 50.02%, now 48.72%) with the 400 um wire limit taken out; release 1.0 with its views. Closed
before: B's antenna and `clk_reg` root fanout (r09), the flow's timing models, the repair stage on the routed
database, one thread count.

Open:

- B's setup margin is small (+0.008 ns at sign-off), so a change anywhere in the flow may take it below zero
  again; the repair stage's second round is there to catch that, but was not needed in r11.
- The kit's extra DRC rules were not run (over 10,000 cells, as the release bar allows).
- The power figure rests on the SRAMs' typical Liberty model and is an estimate.
- The abstracts carry no antenna figures, so the chip must guard its nets into the block's inputs itself (integration
  notes, section Views).

## RTL freeze and outline

The RTL was frozen at commit 0f32e04, after the changes that the first routed run called for (select copies in the
lanes and the state buses, framing flags from registers in the front end). From here an RTL change needs a reason
from a report, a review or a failing test. The outline (run r08 on), for the limits, whose goals hold the die area
to it:

| Revision | Die (um) | Core (um), lower left at (10.08, 7.56) |
|---|---|---|
| A | 2701.50 x 1350.75 | 2681.28 x 1334.34 |
| B | 2701.50 x 1188.66 | 2681.28 x 1171.80 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench that interprets the test programs |
| `model/` | Bit-accurate reference model and the generator of the test programs |
| `tests/` | Generated test programs (`cases/`), model self-test, four-state and scan benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | CI driver and own checks (floorplan targets, scan shift, clock tree, kept pins, utilization, views, four-state reset, feed points, worst paths, placement picture) |
| `signoff/` | Sign-off configuration of both revisions, the locked limits, the feed points and the open items |
| `views/` | Hand-off abstracts and timing views of both revisions, generated by `flow/views.tcl` and held to the build by sign-off |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The machine's `signoff` command is the project's sign-off and must be installed. The flow also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, `jq` and the IHP SG13G2
kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Model self-test, program check, sign-off of function (bench, coverage, mutants), three-lane run, four-state check, flow through global placement of both revisions, floorplan targets, early sign-off of both levels. `.ci/run` installs what it needs and calls it. |
| `make place place-b` | Flow of revision A or B through detailed placement |
| `make final final-b` | Clock tree, routing, two rounds of the repair stage on the routed database (`ECO_REPAIR=1`, the default), and GDS |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make signoff` | Both revisions from a clean checkout to GDS and views, `signoff run` of both side by side (`SIGNOFF_FLAGS=--record` records), and every own layout check; fails unless both give SIGNOFF PASS and every check passes |
| `make release` | The same with `signoff run --release` and the views' own check (`make check-views`). Sign-off compares a release's figures with `runs/signoff.csv` and refuses to record in it, so a changed design is recorded first with `make signoff SIGNOFF_FLAGS=--record` and the record committed |
| `make check-layout`, `make check-views`, `make unit-pictures`, `make clock-table` | Own checks of the final layouts, of the views, the placement pictures, and the clock arrivals of the integration notes |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
