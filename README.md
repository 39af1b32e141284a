# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

![Revision A's placement in run r09, cells coloured by unit: the front end on the west, the lanes in bands beside their coefficient banks along the north and south edges, the sequencer, gain scheduler, state control and register file in the middle, decoupling and output queue on the east](runs/units_a.png)

**Status: not signed off.** The RTL is frozen at commit 0f32e04. Run r09 (flow of commit 070bcc8) took
both revisions from an empty `build/` to GDS and views, with every layout stage timed on sign-off's Liberty and the
repair stage on the routed database switched on, and `make signoff` gave **SIGNOFF PASS for revision A** (setup
+0.009 ns, hold +0.012 ns). Revision B misses setup by **0.116 ns** on 19 endpoints of the state bus into lane 0;
its antenna and fanout checks pass, closing r08's two other misses (their groups were marked failed in r09 only
because r08's pending rows still stood; the rows are removed). The flow's final timing equals
sign-off's to the picosecond in both revisions. One own check fails: A's routed utilization is 50.02% against a
band of 46 to 50%. B's miss stands in `signoff/pending`; records are in `runs/` (`runs/r09_signoff.rst`).

## Targets against results

Figures of the run named in the last column; r09 is the RTL of commit 0f32e04 with the flow of commit 070bcc8 (the flow of this commit again since f85a2bc),
recorded in `runs/r09_signoff.rst` and `runs/signoff.csv`. The flow's thread count is 6 for every layout stage
(`THREADS`), in recorded runs, `make signoff` and CI's placement steps alike.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r09 (sign-off bench) |
| Loop latency, three lanes | 80 cycles | 65 cycles | r01 (`scripts/sim_lanes3.sh`), passes in CI on every commit |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r09 (sign-off bench), r01 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | r09 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%); the survivors (lane 4's accumulate carry term, the register file's `start`) are the two argued in run r01's record | r09 |
| Size | synthesized cells within 1.5 x 62,000; the specification's about 31,000 instances | 71,451 synthesized cells (59,009 logic cells; ratio 1.15); 82,572 (A) and 81,687 (B) routed cells without fill, against the plan's corrected 71,394 synthesized (r02) | r09 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.004 ns (A), -0.011 ns (B) | r09 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.009 ns (A); **-0.116 ns, 19 endpoints (B)** | r09 |
| Hold and recovery, sign-off, all corners and modes | 0 | met in both (hold +0.012 ns in A, +0.048 ns in B) | r09 |
| Flow's final timing against sign-off's | within about 25 ps | equal to 1 ps in setup and hold, both revisions | r09 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.444 ns (A), 2.406 ns (B) | r09 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.562 ns (A), 0.418 ns (B) | r09 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in both | r09 |
| Antennas | ratio 200 | clean in both | r09 |
| Static IR drop | 3% per rail | 0.056% (A), 0.068% (B), fed at the chip's TopMetal2 crossings (616 and 585 points in A, 528 and 495 in B) | r09 |
| Power over the workload | none | 73.0 mW (A), 72.7 mW (B) | r09 |
| Utilization | about 46% (A), 55% (B); own band 46-50% and 53-57% | placed 46.9% / 52.9%; routed **50.02%** / 56.33% (about 48% planned for A, since both figures cannot hold) | r09 (`scripts/check_utilization.tcl`) |
| Outline | die at most 3,650,000 um2 (A), 3,212,000 um2 (B) | 3,649,051 and 3,211,165 um2 | r09 |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions; B against A's netlist | r09 |
| Routing | no violation | 0 router violations, no short or open in either revision | r09 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r09 |
| LVS | no error | clean in both | r09 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r09 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r09 (`scripts/check_xprop.sh`) |
| Revision B's kept pins | unchanged | west 70, south 85, east 26 identical; north 28 keep order and x | r09 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | 1,019 or 1,020 flops in chains 0 to 7, 90 in chain 8, all shift in both revisions; no step between branches without a lockup latch | r09 (`scripts/check_scan.sh`) |
| Hand-off views | read back, pins equal to the layout, timing within 10 ps + 1% of the routed block | VIEWS CHECK PASSED in both revisions, every compared port within 1 ps | r09 (`make check-views`) |

Bold figures miss their limit. B's setup stands in `signoff/pending`; the utilization band is the project's own
check, which `make signoff` fails on.

## Closed and open

Closed in r09: B's antenna miss and the `clk_reg` root fanout of r08; the flow's timing models (sign-off's Liberty
in every layout stage, final figures equal to sign-off's); the repair stage on the routed database (on by default,
every wire routed again, no DRT-1231 stop); one thread count; hand-off views with their own check, committed and
held to the build.

Open:

- **B's setup, -0.116 ns** (r09, sign-off) on the state bus from `u_s1_ram` into lane 0. Four attempts are
  recorded: r08, the repair stage in two forms in r09, and r10 without the 400 um wire limit
  (`runs/r10_no_wire_limit.rst`, commit a08343b), which took B to -0.045 ns but A from +0.009 to -0.032 ns in the
  flow's own timing (sign-off was not run on r10). The committed flow is r09's (commit f85a2bc). The repair stage's
  0.05 ns margin is smaller than the change that routing every net again brings (up to 0.09 ns); a second round
  of the repair stage on its own routed result is the next step.
- **A's routed utilization, 50.02%** (r09), over the own band of 46 to 50% by 0.02 points, from the wire limit's
  buffers (about 2,500 in placement) and 489 delayed capture clocks. r10 routed at 48.7% and 55.2%.
- A's servo clock skew is 0.562 ns against 0.6 ns after the repair stage's capture delays (r09).
- Release 1.0 (`make release`, `signoff run --release`) was not built: B does not sign off, and the session's time
  went to r10. The committed views are r09's.
- The kit's extra DRC rules were not run (over 10,000 cells, as the release bar allows).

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
| `make final final-b` | Clock tree, routing, the repair stage on the routed database (`ECO_REPAIR=1`, the default), and GDS |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make signoff` | Both revisions from a clean checkout to GDS and views, `signoff run` of both side by side (`SIGNOFF_FLAGS=--record` records), and every own layout check; fails unless both give SIGNOFF PASS and every check passes |
| `make release` | The same with `signoff run --release` and the views' own check (`make check-views`) |
| `make check-layout`, `make check-views`, `make unit-pictures` | Own checks of the final layouts, of the views, and the placement pictures |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
