Run r08: die sized on the expected routed cell area
===================================================

RTL of commit 0f32e04 (frozen), ``make -j2 final final-b THREADS=6`` with both revisions side by side, with the flow
of commit ad22d41: r07's flow (commit 78cc302) with the die sized on the synthesized cell area times 1.29. Synthesis
and scan insertion were kept from r07 (their inputs are unchanged); every stage from the floorplan on was run again.
The repair stage's repair stays switched off (``ECO_REPAIR`` = 0). Whole ``signoff run --record`` of both revisions.

Change
------

r07 routed at 57.8% (A) and 65.6% (B) against the specification's about 46% and 55%, because the die was sized on the
synthesized cell area (962,104 um2), and scan flops, tie cells, the clock tree and the repair buffers took B's cell
area to 1,239,204 um2 (1.288 times). The floorplan now multiplies the synthesized area by ``CELL_GROWTH`` = 1.29
before it sizes the die for 55% in B, and the floorplan check reads the same sized area. The die grows from
2476.50 x 1238.25 um to 2701.50 x 1350.75 um (A) and from 2476.50 x 1089.66 um to 2701.50 x 1188.66 um (B); the
channels between the SRAMs grow from 168 to 243 um.

Figures
-------

Flow reports as in r07's record: slow corner, scaled estimates up to the route stage's skew step, then the
extraction with the kit's Liberty (route) and with sign-off's Liberty (repair stage, repair off).

.. list-table::
   :header-rows: 1

   * - Stage
     - A WNS / TNS (ns)
     - B WNS / TNS (ns)
     - A / B utilization
   * - Placement (ideal clocks)
     - -0.091 / -2.1
     - -0.191 / -13.7
     - 45.1% / 51.3%
   * - Clock tree, before repair
     - -0.203 / -34.8
     - -0.427 / -82.0
     - 48.3% / 54.7%
   * - Clock tree, after repair and capture delays (141 in A, 117 in B)
     - -0.149 / -1.85
     - -0.124 / -3.87
     - 48.8% / 55.2%
   * - Route stage, after its capture delays (94 in A, 143 in B), repair, legalization and mirroring
     - -0.012 / -0.020
     - -0.064 / -0.122
     - 48.8% / 55.3%
   * - Global route, after electrical, hold and antenna repair
     - -0.801 / -899.2
     - -0.822 / -961.4
     - 48.9% / 55.4%
   * - Detailed route, extracted, kit's Liberty
     - -0.170 / -15.7
     - -0.264 / -29.0
     - 48.9% / 55.4%
   * - Same database, sign-off's Liberty (repair stage)
     - +0.036 / 0
     - -0.035 / -0.102
     - 48.9% / 55.4%

Against r07, placement is 0.2 ns (A) and 0.1 ns (B) better on the larger core, and the tree stage's repair leaves a
little more (A -0.149 against -0.082 ns). The route stage's skew step delayed 94 and 143 registers, where r07's
delayed 7 and 22. B then lost more from the estimates to the extraction than in r07 (-0.064 to -0.264 ns with the
kit's Liberty, against +0.012 to -0.140). Routed cell area: 1,258,689 um2 (A), 1,250,359 um2 (B), 80,372 and 79,959
cells, growth from synthesis 1.308 and 1.300. Detailed routing left no violation in either revision; after three
rounds of antenna repair one net of B (``net12316``, from ``u_frontend`` to ``u_gain_scheduler``) keeps a cumulative
area ratio of 271 against 200 on Metal3 and Metal4 by the flow's own check.

Stage times on six threads, A and B side by side: global placement 479 and 643 s, detailed placement 586 and 1,045
s, clock tree 1,200 and 1,102 s, route stage 3,770 and 4,862 s, repair stage 156 and 134 s.

Sign-off
--------

``signoff run signoff/cabimas_a.toml --record -j 7`` and the same for B, on the routed databases
(``build/signoff/cabimas_a`` and ``cabimas_b``). The feed points in ``signoff/cabimas_a.sources.toml`` and
``cabimas_b.sources.toml`` were regenerated from r08's DEFs (``make sources``): A's first whole run had started
with r07's points (492 of each rail, which lie on the western part of the new grid only), so its result is not
used, and A was run whole again with the new points. B's run was stopped early and started again with them.

Verdicts: **SIGNOFF PASS cabimas_a** (29 groups passed). **SIGNOFF FAIL cabimas_b**: antenna, electrical and slack
failed, the other 26 groups passed. With B's three rows in ``signoff/pending``, ``signoff run --only
antenna,electrical,slack`` on the same database gave OPEN in all three groups (``build/signoff/r08_pending_b``). The worst paths are in ``runs/r08/worst_paths_a.txt`` and
``worst_paths_b.txt``, and the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - A
     - B
   * - Setup, slow corner, functional mode
     - +0.036 ns (lane 1 shift select into lane_product_q)
     - **-0.035 ns, 4 of 17,105 endpoints, -0.102 ns in all** (lane 4 product select copy into accumulator slice 1)
   * - Hold, every corner and mode
     - +0.042 ns (fast corner, lane 0 write data into its bank SRAM)
     - +0.045 ns (the same)
   * - Slew, capacitance, port buffers
     - met
     - met
   * - Fanout
     - met
     - **clkbuf_0_clk_reg drives 16 (limit 8), every mode and corner**
   * - Antennas (sign-off's check)
     - clean
     - **net12316 at u_frontend._3050_/B1, ratio 270 against 200 on Metal3**
   * - Routing (router's checker, shorts, opens)
     - clean
     - clean
   * - DRC (without the kit's extra rules), LVS
     - clean
     - clean
   * - Static drop at the chip's feed points
     - 0.057% VDD, 0.052% VSS (616 and 585 points)
     - 0.042% VDD, 0.071% VSS (528 and 495 points)
   * - Power over the workload, typical corner
     - 71.7 mW
     - 72.6 mW
   * - Bench, gate simulation, coverage, mutants, equivalence, RTL, crossings, clocks, constraints, structure, grid,
       macros, corners, parasitics, placement
     - pass
     - pass

Diagnosis of B's misses:

- Fanout: the tree builder built B's ``clk_reg`` tree with sixteen buffers (``clkbuf_4_N__f_clk_reg``) straight on
  the root, where A's root drives four. The flow's electrical reports do not show it, since the kit's Liberty sets no
  fanout limit on that buffer. Commit 112bdab splits every clock net with more than 8 loads after the tree is built;
  on r08's clock tree database of B that left the root with 2 loads and each new buffer with 8. No layout has it yet.
- Setup: the four endpoints are lane 4's product select into accumulator slice 1, the class that the useful-skew
  steps serve. B's route stage delayed 143 registers (r07: 22), and B then lost 0.20 ns from the estimates to the
  extraction where r07 lost 0.15 ns. The repair stage, which would meet these on the extraction, is not usable yet.
- Antenna: one net kept its violation through the route stage's three rounds of diode insertion, by the flow's
  check and by sign-off's alike.

Own checks on the final databases (copies of r08's): ``scripts/compare_pins.py`` (209 pins kept: west 70, south 85,
east 26, north 28 in order and x; PINS PASS), ``scripts/check_clock_tree.tcl`` with the slow extraction (insertion
2.313 ns and skew 0.464 ns in A, 2.367 ns and 0.392 ns in B; CLOCK TREE PASS in both), ``scripts/check_xprop.sh`` on
both final netlists (XPROP PASS), ``scripts/check_scan.sh`` (9 chains, 8,244 flops, no step between clock-gate
branches without a lockup latch, SCAN PASS in both), ``make sources`` (after regeneration, the feed points match
both layouts).

CI: ``.ci/run`` on a clean clone with an empty HOME passed at 597f435 and ca679c1 (``THREADS=3``) and at a7758e3
(``THREADS=8``), each with 9 steps passed and 0 failed. The later commit changes this record only.

Not run on r08: the repair stage with its repair on, and the kit's extra DRC rules.
``make views`` (hand-off views) was started after commit 112bdab had changed the clock tree stage, which made it
rerun that stage; it was stopped before any stage finished, so no views of r08 were written.
