# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

**Status: not signed off.** The RTL is frozen at commit 0f32e04. Run r08 took both revisions of that RTL to GDS in
the outline sized on the expected routed cell area, and `signoff run` gave **SIGNOFF PASS for revision A** (setup
+0.036 ns, hold +0.042 ns, routed utilization 48.9%). Revision B failed three groups: setup -0.035 ns on 4
endpoints, one antenna net (ratio 270 against 200), and the fanout of the `clk_reg` root buffer (16 against 8), for
which the flow has a fix since commit 112bdab that no layout has yet. B's other 26 groups passed, DRC and LVS
included, at 55.4% routed utilization. The previous run r07, in the smaller outline, passed every group in both
revisions but routed at 57.8% and 65.6%. Open items stand in `signoff/pending`; records are in `runs/`. Hand-off
views (`make views`) have not been written from r07 or r08, and the repair stage on the routed database is not
usable yet (`eco_repair` in `signoff/pending`).

![Revision A after detailed routing, run r08: SRAM rows on the north and south edges, grid straps on Metal5 and TopMetal1](runs/layout_a.png)

## Targets against results

Figures of revision A unless a row says otherwise. Runs are recorded in `runs/`; r08 is the RTL of commit 0f32e04
with the flow of commit ad22d41 (the repair stage a copy, its repair switched off), and its record is
`runs/r08_signoff.rst`. Commit 112bdab (clock nets split under the fanout limit) came after r08.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r01, again on commit 8d523d5 |
| Loop latency, three lanes | 80 cycles | 65 cycles | r01 (`scripts/sim_lanes3.sh`), passes on 0f32e04 |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r01 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | commit 8d523d5 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors argued equivalent) | commit 8d523d5 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.091 ns (A), -0.191 ns (B) | r08 |
| Setup, sign-off, slow corner, 5% OCV | 0 | +0.036 ns (A); **-0.035 ns, 4 endpoints (B)** | r08 |
| Hold and recovery, sign-off, all corners | 0 | met in both (hold +0.042 ns in A, +0.045 ns in B) | r08 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.313 ns (A), 2.367 ns (B) | r08 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.464 ns (A), 0.392 ns (B) | r08 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | met in A; in B **`clkbuf_0_clk_reg` drives 16** | r08 |
| Antennas | ratio 200 | clean in A; **one net of B at 270** | r08 |
| Static IR drop | 3% per rail | 0.057% (A), 0.071% (B), fed at the chip's TopMetal2 crossings (616 and 585 points in A, 528 and 495 in B) | r08 |
| Power over the workload | none | 71.7 mW (A), 72.6 mW (B) | r08 |
| Utilization | about 46% (A), 55% (B) | placed 45.1% / 51.3%; routed 48.9% / 55.4% (the design review's about 48% for A, since both figures cannot hold) | r08 |
| Size | 62,000 planned cells | 8,244 flops and 116 lockup latches; 80,372 cells after routing (A), fill excluded | r08 |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions; B against A's netlist | r08 |
| Routing | no violation | 0 router violations, no short or open in either revision | r08 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r08 |
| LVS | no error | clean in both | r08 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r08 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists | r08 (`scripts/check_xprop.sh`) |
| Revision B's kept pins | unchanged | west 70, south 85, east 26 identical; north 28 keep order and x | r08 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | 1,019 or 1,020 flops in chains 0 to 7, 90 in chain 8, all shift in both revisions; 116 (A) and 115 (B) lockup latches, no step between branches without one | r08 (`scripts/check_scan.sh`) |

Bold figures miss their limit and stand in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 0f32e04, after the changes that the first routed run called for (select copies in the
lanes and the state buses, framing flags from registers in the front end). From here an RTL change needs a reason
from a report, a review or a failing test. The outline of run r08 (commit ad22d41 on), for the limits:

| Revision | Die (um) | Core (um), lower left at (10.08, 7.56) |
|---|---|---|
| A | 2701.50 x 1350.75 | 2681.28 x 1334.34 |
| B | 2701.50 x 1188.66 | 2681.28 x 1171.80 |

Runs r05 to r07 used a die of 2476.50 x 1238.25 um (A) and 2476.50 x 1089.66 um (B), sized on the synthesized cell
area alone.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench that interprets the test programs |
| `model/` | Bit-accurate reference model and the generator of the test programs |
| `tests/` | Generated test programs (`cases/`), model self-test, four-state and scan benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | CI driver and own checks (floorplan targets, scan shift, clock tree, kept pins, four-state reset, feed points, worst paths) |
| `signoff/` | Sign-off configuration of both revisions, the locked limits, the feed points and the open items |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The machine's `signoff` command is the project's sign-off and must be installed. The flow also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, `jq` and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Model self-test, program check, sign-off of function (bench, coverage, mutants), three-lane run, four-state check, flow through global placement of both revisions, floorplan targets, early sign-off of both levels. `.ci/run` installs what it needs and calls it. |
| `make place place-b` | Flow of revision A or B through detailed placement |
| `make final final-b` | Clock tree, routing, the repair stage on the routed database (a copy unless `ECO_REPAIR=1`; its repair stops with DRT-1231, see run r06), and GDS |
| `make signoff` | Both revisions from a clean checkout to GDS, then `signoff run` and the own layout checks |
| `make views views-b` | Hand-off views of revision A or B from its final database (LEF, Liberty at both corners, netlist, GDS, SPEF, SDC) in `build/cabimas_a/views/` or `build/cabimas_b/views/` |
| `make cases` | Regenerates the test programs from the model |

Every stage is rerun when its inputs, its command or its settings change, the thread count included, so a run is
continued with the same `THREADS`.
