Run r07: scan-out port buffers, two-pass hold repair and useful skew at the tree and route stages
================================================================================================

RTL of commit 0f32e04 (frozen), ``make -j2 final final-b THREADS=6`` from an empty build folder with both revisions
side by side, with the flow of commit 78cc302: the scan-out port buffers of 015e2d6, the repair procedures of
a85c4d9, the route stage's useful-skew step of 597f435 and its mirroring after legalization of 78cc302. The stages
through the clock tree are unchanged since a85c4d9. The repair stage's repair stays switched off
(``ECO_REPAIR`` = 0), so the final databases are the routed ones. Whole ``signoff run --record`` of both revisions.

Changes
-------

Scan-out port buffers. r06 failed sign-off's port-buffer check on ``scan_out[0]`` to ``[7]``, driven straight by the
AND gate with ``scan_en``: ``buffer_ports`` leaves out ports that the constraints hold constant. Scan stitching now
puts an ``sg13g2_buf_2`` (``scan_out_buffer_N``) between each gate and its port.

Hold repair in two passes. r06's worst setup path in A ran from ``sample_strobe`` through a 0.59 ns delay cell
(``sg13g2_dlygate4sd3_1``) that hold repair had put between the port and its first load, since
``repair_timing -hold -allow_setup_violations`` inserts at the driver. Hold is now repaired first with a setup
margin of zero, which places delays only where the loads have setup slack to spare, and only what is left is then
repaired with setup losses allowed. Both passes run in the functional mode and again with ``scan_en`` and
``test_mode`` held high, as in scan shift.

Useful skew at the clock tree stage. The paths that missed at r06's sign-off (the lanes' accumulate step and
product select into the accumulator slices) were launched up to 0.26 ns after their capture clock. After the
resizer's setup repair, the capture register of each endpoint within 0.1 ns of missing takes its clock through an
``sg13g2_buf_2`` beside its clock pin (``cts_capture_delay_N``), in up to three rounds of one buffer, as long as the
register's own outputs keep twice the margin, the missing slack and 0.15 ns, no register is clocked more than
0.45 ns after the earliest one, and none later than 2.6 ns (the specification allows 0.6 ns of skew and 2.7 ns of
insertion at the slow corner). Registers that a port reaches are left alone, since their budgets count from the
tree's mean arrival. Setup repair without buffering and the two-pass hold repair follow.

Useful skew once more at the route stage. The tree stage's hold repair and legalization take back part of what its
delays gained. Before global routing, each endpoint still missing gets one more buffer at its capture clock under
the same limits (``route_capture_delay_N``), followed by setup repair without buffering, hold repair and
legalization.

Mirroring after legalization. The detailed placer puts every cell back into its row's orientation, which undoes the
clock tree stage's ``optimize_mirroring``. In this run's first route stage the legalization after the useful-skew
step took A's wire length up by 1.4% (HPWL 3,626,233 to 3,677,943 um, with 675 um of displacement in all) and setup
from -0.030 ns (-0.054 ns in all) before it to -0.076 ns (-2.003 ns in all) after it. Both legalizations of the route
stage are now followed by ``optimize_mirroring``; on the same database the step then left -0.028 ns (-0.056 ns in
all). Runs up to r06 routed after the same loss: their route stage legalized after hold repair on the global routes
without mirroring again.

Attempts that failed
--------------------

- A first r07 with the same commits and thread count was cut off during detailed routing, when its machine was
  replaced; none of its databases survived, and this run started again from synthesis. Its tree stage gave
  -0.082 / -0.420 ns (A) and -0.088 / -0.443 ns (B) after repair; this run repeated both figures exactly.
- This run's first route stage (flow of commit 597f435) was stopped in detailed routing once a trial of its
  useful-skew step on A's clock tree database, with reports between its steps, showed the loss to legalization
  described above. Its step had left -0.076 / -2.003 ns (A, 7 registers delayed) and -0.023 / -0.242 ns (B, from
  the first r07). The route stage was then rerun with the mirroring fix; the earlier stages were kept.
- A trial of a looser rule for which registers may be delayed (the register's outputs need only the margin and the
  capture's new slack after the step, in place of twice the margin, the missing slack and 0.15 ns), with a margin of
  0.05 ns, on A's clock tree database: 77 registers delayed in place of 7, and the same -0.030 / -0.054 ns after
  setup repair. It was not taken.

Figures
-------

Flow reports at the slow corner with the scaled estimates (placement, tree, route stage's skew step), the
extraction with sign-off's units and the kit's Liberty (route), and the same extraction with sign-off's Liberty
(repair stage, repair off).

.. list-table::
   :header-rows: 1

   * - Stage
     - A WNS / TNS (ns)
     - B WNS / TNS (ns)
     - A / B utilization
   * - Placement (ideal clocks)
     - -0.287 / -52.0
     - -0.306 / -47.3
     - 53.6% / 61.0%
   * - Clock tree, before repair
     - -0.545 / -160.1
     - -0.401 / -103.4
     - 57.0% / 64.8%
   * - Clock tree, after repair and capture delays (693 in A, 153 in B)
     - -0.082 / -0.420
     - -0.088 / -0.443
     - 57.7% / 65.4%
   * - Route stage, after its capture delays (7 in A, 22 in B), repair, legalization and mirroring
     - -0.028 / -0.056
     - +0.012 / 0
     - 57.7% / 65.4%
   * - Global route, after electrical, hold and antenna repair
     - -0.836 / -924.7
     - -0.829 / -904.6
     - 57.8% / 65.6%
   * - Detailed route, extracted, kit's Liberty
     - -0.168 / -11.4
     - -0.140 / -2.8
     - 57.8% / 65.6%
   * - Same database, sign-off's Liberty (repair stage)
     - +0.080 / 0
     - +0.105 / 0
     - 57.8% / 65.6%

r06 had -0.320 / -57.9 (A) and -0.343 / -27.4 (B) after detailed routing with the kit's Liberty. The capture delays
moved the servo clock's spread at the registers, on the estimates, from 1.924 to 2.221 ns before the tree stage's
step to 1.924 to 2.298 ns after it (A), and from 1.852 to 2.152 ns to 1.852 to 2.212 ns (B). After routing, on the
extraction (``scripts/check_clock_tree.tcl``): insertion 2.245 ns and skew 0.407 ns (A), 2.215 ns and 0.421 ns (B),
against 2.229 / 0.380 and 2.121 / 0.340 in r06. Detailed routing left no violation and no antenna in either
revision.

Stage times on six threads, on a machine faster than r06's, A and B side by side: synthesis 55 s, global
placement about 200 s each, detailed placement about 505 s each, clock tree 861 and 958 s, route stage 3,700 and
3,850 s (the second route stage), repair stage (copy and reports) 111 and 135 s.

Sign-off
--------

``signoff run signoff/cabimas_a.toml --record -j 7`` and the same for B, side by side, on the routed databases
(``build/signoff/cabimas_a`` and ``cabimas_b``). The worst paths of each mode, corner and path group are in
``runs/r07/worst_paths_a.txt`` and ``worst_paths_b.txt``, and the figures in ``runs/signoff.csv``. Verdict of both:
SIGNOFF FAIL, only because the pending rows for setup and for the port buffers had nothing left failing under them
(the command then asks for the row to be removed). Every other group passed. The rows were removed, and
``signoff run --only electrical,slack`` of both revisions on the same databases then gave PASS of both groups (19 of 19 and 42 of 42 items in each; SIGNOFF PARTIAL, as only those groups ran).

.. list-table::
   :header-rows: 1

   * - Check
     - A
     - B
   * - Setup, slow corner, functional mode
     - +0.080 ns (lane 3 shift select into accumulator slice 3)
     - +0.105 ns (lane 2 operand select into the product register)
   * - Hold, every corner and mode
     - +0.045 ns (fast corner, lane 2 write data into its bank SRAM)
     - +0.042 ns (the same in lane 3)
   * - Slew, capacitance, fanout, port buffers
     - met
     - met
   * - Routing (router's checker, shorts, opens), antennas
     - clean
     - clean
   * - DRC (without the kit's extra rules)
     - clean
     - clean
   * - LVS
     - clean
     - clean
   * - Static drop at the chip's feed points
     - 0.054% VDD, 0.052% VSS (492 points each)
     - 0.046% VDD, 0.040% VSS (451 and 410 points)
   * - Power over the workload, typical corner
     - 73.2 mW
     - 71.3 mW
   * - Bench, gate simulation, coverage, mutants, equivalence, RTL, crossings, clocks, constraints, structure, grid,
       macros, corners, parasitics
     - pass
     - pass

The sample_strobe paths that bound A in r06 are no longer among the worst at the slow corner: the hold delay cell
(``hold13568``, ``sg13g2_dlygate4sd3_1``) now sits after the input buffer, on the branch to ``strobe_previous_q``
alone, where r06 had it between the port and the buffer (read in A's final netlist).

Own checks on the final databases (copies of r07's in a cache folder, since the next run reuses the build folder):
``scripts/compare_pins.py`` (209 pins kept, PINS PASS), ``scripts/check_clock_tree.tcl`` with the slow extraction
(CLOCK TREE PASS in both), ``scripts/check_xprop.sh`` on both final netlists (XPROP PASS), ``scripts/check_scan.sh``
(9 chains, 8,244 flops, no step between clock-gate branches without a lockup latch, SCAN PASS in
both), ``make sources`` (the feed points match both layouts).

Not run on r07: ``make views`` (hand-off views), the repair stage with its repair on, and the kit's extra DRC rules.
