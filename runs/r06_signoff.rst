Run r06: power-grid cuts, clock-gate balance, lockup latches and gated scan outputs
==================================================================================

RTL of commit 0f32e04 (frozen), ``make -j2 final final-b THREADS=6`` with both revisions side by side, with the flow
of commit a16defa through routing (scan chains of c2d6cdc, grid of 6e803fd, tree of a16defa) and the repair stage
as committed in 4f4332f with its repair switched off, so the final databases are the routed ones. Whole
``signoff run --record`` of both revisions. The scan-out port buffers of commit 015e2d6 came after this run and are
not in its layouts.

Changes
-------

Power grid. r05's DRC found 13,600 TopVia1 width markers (TV1.a) in A and 11,550 in B, and 40 spacing markers
(TV1.b) in B. They were merged cuts, not badly sized ones: where a Metal5 strap crosses a TopMetal1 strap, both the
mesh grid and the rail's via stack put a row of TopVia1 cuts there, and at the strap offset of 15.0 um the two rows
lay 0.12 um apart, so each pair drew one 0.42 x 0.54 um cut. At B's north edge the last strap is cut back by the
core's edge, and pdngen centred its vias on the shorter strap, 0.03 um from the rail's cuts. The straps now sit at
an offset of 15.12 um, exactly on their rails, so the rows coincide; at a cut-back edge strap the via off the rail
is removed (8 in B, none in A). The pdn stage checks every TopVia1 cut for width and spacing; on the old offset the
check counts 13,600 errors in A, the figure of sign-off's DRC.

Clock tree. The tree builder balanced the clock gates' branches on the kit's clock-wire estimate of 2.49 ohm/um.
The clock nets above the leaves of r05's routed A averaged 1.33 ohm/um and 0.159 fF/um (40% Metal3, 24% Metal4, 18%
each Metal2 and Metal5), and after routing the long gate branches came 0.3 ns early. The estimates now use the
measured figure, and a branch whose earliest register is clocked before the earliest ungated register gets a buffer
at its gate's clock input (2 in A, 7 in B).

Scan. Each clock gate's flops now follow each other on a chain, and a lockup latch (``sg13g2_dllrq_1``, open while
the launching branch's clock is low) sits wherever a chain passes from one clock-gate branch to another: 121 latches
in A, 117 in B. r05's chains made 2,012 such steps with no latch; the chain trace in ``tests/scan/chains.tcl`` now
fails a step without one, and fails r05's final database on exactly those 2,012. Each ``scan_out`` passes an AND
gate with ``scan_en``. That was the cause of r05's four-state failure: five chains ended on flops without reset,
whose unknown state reached ``scan_out[4:0]`` in functional mode (``1100010000xxxxx``: the five x are the scan
outputs).

Repair stage. It reads the Liberty that sign-off reads (the platform's copy of the cells, release 0.1.3), where the
other stages read the kit's 0.1.4: on r05's routed A the former gives sign-off's -0.07 ns and the latter -0.30 ns.
With its repair switched on it first delays the clock of failing setup endpoints through a buffer beside the clock
pin, and it reroutes after DRT-1231 with the named pins' nets released. The repair stays off; see the trials below.

Attempts that failed
--------------------

- The repair stage with its repair on, on r05's routed A (three threads, commits as in 4f4332f): 115 capture clocks
  delayed (within 0.5 ns of the earliest register), 22 cells resized, 18 hold buffers; its own setup figure went
  from -0.067 to +0.026 ns and hold to +0.051 ns. Detailed routing then stopped with DRT-1231 in three rounds running,
  each time on pins of nets that the repair had not touched::

      [ERROR DRT-1231] Pin clkbuf_leaf_488_clk_servo_regs/X does not have access point
      [ERROR DRT-1231] Pin u_gain_scheduler.weight_q\[43\]$_DFFE_PN0P_/SCD does not have access point
      [ERROR DRT-1231] Pin g_lane\[0\].u_lane.lane_product_q\[13\]$_DFFE_PP_/SCD does not have access point

  Each round's pin access and first pass took about 30 minutes on three threads; the fourth round was stopped
  unfinished. An earlier trial that ran ``pin_access`` before routing found an access point on every pin and still
  stopped on the same two pins as r05's attempt. The pins lie on nets next to the changed cells, which the router
  rips up while it clears the changes' violations.
- The first capture-clock trial read each register's clock arrival with both corners loaded, where the early
  arrival is the fast corner's, and took 182 registers; the step now takes the slow corner's early arrival from its
  late one (the constraints derate clock paths by 0.95 and 1.05) and matches ``scripts/check_clock_tree.tcl``.
- The first stitching of this run was stopped during global placement to add the lockup latches; the grid stage was
  kept.

Figures
-------

Flow reports at the slow corner with the scaled estimates (placement, tree), the extraction with sign-off's units
and the kit's Liberty (route), and the same extraction with sign-off's Liberty (repair stage, repair off).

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
     -
   * - Clock tree, after repair
     - -0.173 / -18.6
     - -0.132 / -7.4
     - 57.5% / 65.4%
   * - Global route, after electrical, hold and antenna repair
     - -0.985 / -1,019.1
     - -0.886 / -965.9
     -
   * - Detailed route, extracted, kit's Liberty
     - -0.320 / -57.9
     - -0.343 / -27.4
     - 57.6% / 65.5%
   * - Same database, sign-off's Liberty (repair stage)
     - -0.187 / -0.68
     - -0.131 / -1.35
     - 57.6% / 65.5%

The tree after repair, on the estimates: servo insertion 2.223 ns (A) and 2.137 ns (B), skew 0.346 and 0.340 ns
(r05: 2.633 / 2.596 and 0.532 / 0.475). After routing, on the extraction (``scripts/check_clock_tree.tcl``):
insertion 2.229 ns and skew 0.380 ns (A), 2.121 ns and 0.340 ns (B); r05 had 0.701 ns in A.

Stage times on six threads, A / B: global placement 590 s each, detailed placement 1,134 / 1,156 s, clock tree
2,130 / 2,126 s, routing 9,732 / 9,836 s (detailed routing about 55 minutes, then antenna rounds), repair stage
(copy and reports) 256 / 255 s.

Sign-off
--------

``signoff run signoff/cabimas_a.toml --record -j 7`` and the same for B, side by side, on the routed databases
(``build/signoff/cabimas_a`` and ``cabimas_b``). The worst paths of each mode, corner and path group are in
``runs/r06/worst_paths_a.txt`` and ``worst_paths_b.txt``, and the figures in ``runs/signoff.csv``. Verdict of both:
SIGNOFF FAIL, on electrical (port buffers) and on the pending row for DRC, under which nothing failed any more; slack
is open.

.. list-table::
   :header-rows: 1

   * - Check
     - A
     - B
   * - Setup, slow corner
     - -0.215 ns, 18 of 17,111 endpoints, -0.766 ns in all
     - -0.131 ns, 18 of 17,107 endpoints, -1.351 ns in all
   * - Hold and recovery, every corner and mode
     - met (hold +0.034 ns)
     - met (hold +0.038 ns)
   * - Slew, capacitance, fanout
     - met
     - met
   * - Port buffers
     - scan_out[0] to [7] driven by the scan_en gate
     - the same
   * - Routing (router's checker, shorts, opens)
     - clean
     - clean
   * - DRC (without the kit's extra rules)
     - clean
     - clean
   * - LVS
     - clean
     - clean
   * - Static drop at the chip's feed points
     - 0.040% VDD, 0.051% VSS (492 points each)
     - 0.047% VDD, 0.040% VSS (451 and 410 points)
   * - Power over the workload
     - 70.8 mW
     - 70.7 mW
   * - Bench, gate simulation, coverage, mutants, equivalence, RTL, crossings, clocks, constraints, structure
     - pass
     - pass

A's worst path runs from ``sample_strobe`` to ``u_frontend.met_count_q[0]``: the input passes a 0.59 ns delay cell
(``sg13g2_dlygate4sd3_1``) that hold repair put there, and the capture register is clocked 0.16 ns before the tree's
mean arrival, from which the port budget counts. The other misses in both revisions are the lanes' accumulate step
and product select into the accumulator slices, as in r05; every one of those endpoints had time to spare on its own
outputs in r05, which is what the repair stage's capture-clock step uses. The electrical miss comes from this run's
scan-out gate: ``buffer_ports`` leaves out ports that the constraints hold constant (``scan_en`` = 0), and commit
015e2d6 adds the buffers in scan stitching.

Own checks on the final databases: ``scripts/compare_pins.py`` (209 pins kept, PINS PASS), ``scripts/check_scan.sh``
(9 chains, 8,244 flops, no step between clock-gate branches without a lockup latch, SCAN PASS in both),
``scripts/check_clock_tree.tcl`` (insertion 2.229 / 2.121 ns, skew 0.380 / 0.340 ns, CLOCK TREE PASS in both),
``scripts/check_xprop.sh`` on both final netlists (XPROP PASS), ``make sources`` (the feed points match both
layouts).

CI: ``.ci/run`` on a clean clone with an empty HOME and ``THREADS=3`` failed at 4ca00df on the floorplan targets
(the check's backward chain trace stopped at the new scan-out gate; fixed in 98abd19) and passed at 015e2d6 with 9
steps passed and 0 failed. The later commits change records, comments and ``signoff/pending`` only.

Not run on r06: ``make views`` (hand-off views), the repair stage with its repair on, and the kit's extra DRC rules.
