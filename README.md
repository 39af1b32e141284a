# Cabimas-SRV

Cabimas-SRV is the six-axis MIMO servo controller of the stage-motion ASIC of a lithography scanner. Every 40 kHz
sample it takes twelve encoder-head positions and eighteen trajectory words, runs a sensor transform, a
position-scheduled gain, eight biquads per axis and a decoupling matrix on six lockstep multiply-accumulate lanes,
and sends twelve 20-bit actuator commands to the amplifier link. It is one flat block in IHP SG13G2 at 140 MHz with
eight SRAMs, delivered in two outline revisions: A, and B with the north 12% of the height removed.

**Status: not signed off.** The RTL is frozen at commit 0f32e04. Both revisions of that RTL were taken to GDS in run
r06 and checked as a whole with `signoff run`: setup misses by 0.215 ns (A) and 0.131 ns (B) at the slow corner on 18
endpoints each, and eight `scan_out` ports lack a port buffer (fixed in the flow after the run, not yet in a layout).
DRC and LVS are clean in both, and the servo clock skew is 0.38 ns (A) and 0.34 ns (B). The misses are listed below and in `signoff/pending`.

![Revision A after detailed routing, run r06: SRAM rows on the north and south edges, grid straps on Metal5 and TopMetal1](runs/layout_a.png)

## Targets against results

Figures of revision A unless a row says otherwise. Runs are recorded in `runs/`; r06 is the RTL of commit 0f32e04
with the flow of commit a16defa through routing and the repair stage of commit 4f4332f with its repair switched off
(its record in `runs/`). Commit 015e2d6 (scan-out port buffers) came after r06.

| Target | Limit | Result | Run |
|---|---|---|---|
| Loop latency, six lanes | 64 cycles | 53 cycles | r01, again on commit 8d523d5 |
| Loop latency, three lanes | 80 cycles | 65 cycles | r01 (`scripts/sim_lanes3.sh`), passes on 0f32e04 |
| Sample interval | 128 cycles | 128 at a 128-cycle strobe period; 121 back to back | r01 |
| Coverage | 90% of lines and branches | 97.8% lines, 95.5% branches | commit 8d523d5 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors argued equivalent) | commit 8d523d5 |
| Setup after placement, slow corner, scaled estimates | WNS no worse than -0.36 ns | -0.287 ns (A), -0.306 ns (B) | r06 |
| Setup, sign-off, slow corner, 5% OCV | 0 | **-0.215 ns, 18 endpoints (A); -0.131 ns, 18 endpoints (B)** | r06 |
| Hold and recovery, sign-off, all corners | 0 | met in both | r06 |
| Servo clock insertion delay, slow corner | 2.7 ns | 2.229 ns (A), 2.121 ns (B) | r06 (`scripts/check_clock_tree.tcl`) |
| Servo clock skew, slow corner | 0.6 ns | 0.380 ns (A), 0.340 ns (B) | r06 (`scripts/check_clock_tree.tcl`) |
| Slew, capacitance, fanout, port buffers | Liberty and 8; a buffer at every port | slew, capacitance and fanout met in both; **eight `scan_out` ports driven by the scan_en gate with no buffer (A, B)** | r06 |
| Static IR drop | 3% per rail | 0.051% (A), 0.047% (B), fed at the chip's TopMetal2 crossings (492 and 492 points in A, 451 and 410 in B) | r06 |
| Power over the workload | none | 70.8 mW (A), 70.7 mW (B) | r06 |
| Utilization | about 46% (A), 55% (B) | **placed 53.6% / 61.0%; routed 57.6% / 65.5%** | r06 |
| Size | 62,000 planned cells | 8,244 flops and 121 lockup latches; 79,188 cells after routing (A), fill excluded | r06 |
| Equivalence, final to synthesized netlist and to RTL | proved | proved in both revisions; B against A's netlist | r06 |
| Routing | no violation | 0 router violations, no short or open in either revision | r06 |
| DRC | no marker | clean in both (the kit's extra rules left out above 10,000 cells, as the release bar does) | r06 |
| LVS | no error | clean in both | r06 |
| Gate simulation of the final netlists | every run passes | passes in both revisions | r06 |
| Four-state reset check | no unknown control output | passes on the RTL and on both final netlists (r05's unknowns were the scan outputs of chains ending on unreset flops) | r06 (`scripts/check_xprop.sh`) |
| Revision B's kept pins | unchanged | west 70, south 85, east 26 identical; north 28 keep order and x | r06 (`scripts/compare_pins.py`) |
| Scan chains | 9, shift through each; lockup latch between clock-gate branches | 1,019 or 1,020 flops in chains 0 to 7, 90 in chain 8, all shift in both revisions; 121 (A) and 117 (B) lockup latches, no step between branches without one | r06 (`scripts/check_scan.sh`) |

Bold figures miss their limit and stand in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 0f32e04, after the changes that the first routed run called for (select copies in the
lanes and the state buses, framing flags from registers in the front end). From here an RTL change needs a reason
from a report, a review or a failing test. The outline of runs r05 and r06, for the limits:

| Revision | Die (um) | Core (um), lower left at (10.08, 7.56) |
|---|---|---|
| A | 2476.50 x 1238.25 | 2456.16 x 1220.94 |
| B | 2476.50 x 1089.66 | 2456.16 x 1073.52 |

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
