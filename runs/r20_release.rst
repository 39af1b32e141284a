Run r20: release 3.1, the strobe detector laid out again in both revisions
===========================================================================

Release 3.1 is release 3.0's RTL with one change in the front end (commit e978b3f): the strobe detector's flop
``strobe_previous_q`` has no reset and samples ``sample_strobe`` at every edge, in reset as well. Both revisions
were built by ``make -j2 views views-b`` with ``THREADS=6`` in the build folder of release 3.0. The synthesized
netlist changed, so every stage from synthesis on ran again. Then came sign-off with ``--record`` (commit 8b56edf)
and ``make release`` of the same commit. The outline and pins are release 1.1's.

Fault and program
-----------------

Release 3.0 cleared ``strobe_previous_q`` in the servo reset, so the fourth edge after ``rst_servo_n`` rose took an
input that was already high as a strobe. ``ENABLE`` was 0 there, so the front end counted a lost sample that no
source would send, and the next set dropped its own words as that sample's. The strobe after it was an overrun, and
every later set took the sample after its own, until the next servo reset.

The program ``strobe_held`` holds ``sample_strobe`` high for 300 of every 600 cycles through three servo resets:
the input high across the reset, low until the reset ends and high from the fourth edge, and rising at the second
edge after the pin rises. It was run in the chained bench run (six lanes) and in ``scripts/sim_lanes3.sh`` (three
lanes), on release 3.0's RTL (commit 25560dd, a scratch copy with the new ``tb/``, ``model/``, ``tests/cases/``,
``design.json`` and ``scripts/sim_lanes3.sh``) and on release 3.1's:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lanes
     - Release 3.0's RTL
     - Release 3.1's RTL
   * - Six (sign-off bench)
     - bench 15 of 16, ``{trj_ready, met_ready} 11 at the first edge after the strobe, expected 10`` at servo cycle
       210,371 of the chained run, then OVERRUN on the pins, ``act command 625: expected index 0 data 0x00bb8, got
       index 0 data 0x00fa0`` (sample 4's head error for sample 3's) and ``read of 0x0010 returned 0x00000001,
       expected 0x00000000``
     - bench 16 of 16
   * - Three (``scripts/sim_lanes3.sh``)
     - ``LANES3 FAIL: tests/cases/strobe_held.hex``, the same checks at cycles 12,821 (ready), 13,070 (busy),
       13,490 (``act command 25 ... got ... 0x00fa0``), 13,670 and 13,688
     - 5 of 5 ``LANES3 PASS``

The run on release 3.0's RTL stops at 20 errors inside the first case. A scratch program with only the third case
(a rise during the reset) also fails there: ``act command 13: expected index 0 data 0x02710, got index 0 data
0x02af8``. A scratch front end whose detector resets to 1 fails the second case (``{trj_ready, met_ready} 10 ...
expected 11`` at cycle 15,608). The eighteen other programs are unchanged.

Function classes on commit e978b3f (``signoff run ... --only lock,design,bench,mutants`` and ``coverage``, three
jobs): 12 runs pass, coverage 98.4% of lines and 96.5% of branches, mutants 28 of 30 and 18 of 20. The new survivor,
lane 3's ``acc_y`` hold, reads nothing (plan, section Verification); the tool's own proof of it stopped undecided at
eight time frames. ``--seed 2`` gives 26 of 30 and 16 of 20, ``--seed 3`` 26 of 30 and 18 of 20.

Layout
------

Flow figures (slow-corner setup, fast-corner hold, ns; cells without fill):

.. list-table::
   :header-rows: 1

   * - Stage
     - A setup, hold, cells, utilization
     - B setup, hold, cells, utilization
     - Time A, B (s)
   * - Placement
     - -0.049, -, 73,673, 45.75%
     - -0.107, -, 73,677, 52.05%
     - 516, 540
   * - Clock tree
     - -0.036, +0.042, 78,661, 49.57%
     - +0.034, -0.020, 78,042, 56.13%
     - 783, 752
   * - Routing
     - -0.025, +0.021, 79,025, 49.65%
     - -0.157, +0.017, 78,525, 56.24%
     - 3,014, 3,443
   * - First repair round
     - +0.061, +0.046, 79,128 (105 cells changed)
     - +0.048, +0.048, 78,717 (193 cells changed)
     - 2,806, 2,340
   * - Second repair round
     - +0.042, +0.046, 79,137
     - +0.044, +0.040, 78,736
     - 2,891, 2,765
   * - Third repair round
     - as the second (nothing to repair, files copied)
     - as the second; one spare tie net's three collinear segments merged
     - 44, 110

B's routed database missed setup by 0.157 ns on lane 4's ``read_preload_biquad_q[1]`` to ``sat_acc_q`` and on lane
1's ``product_target_copy_q[14]`` into ``lane_product_q[31]``. The first repair round closed both. No round had to
resize a gate. Every stage had 0 overflow, 0 router violations and, after the first round, 0 antenna violations.

.. image:: layout_a.png

Sign-off
--------

``signoff run --record`` of commit 8b56edf gave SIGNOFF PASS, 30 passed, in both revisions. ``make release`` of the
same commit (every stage up to date) gave SIGNOFF PASS with ``--release``, 31 passed in each (frozen, levels and
faults not applicable), and ``release: cabimas_a cabimas_b signed off and every own check passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup, sign-off, slow corner (ns)
     - +0.041747 (lane 0's ``shift_q[0]`` into ``s1_q[0]``)
     - +0.044002 (lane 1's ``product_target_copy_q[12]`` into ``lane_product_q[31]``)
   * - Hold, sign-off, fast corner (ns)
     - +0.045802 (lane 4's bank address into its SRAM's ``A_ADDR[0]``)
     - +0.040004 (``s2_b_wdata_q[5]`` into the ``s2`` SRAM's ``B_DIN[5]``)
   * - Power over the workload (mW)
     - 78.535
     - 78.620
   * - Synthesized cells, routed cells without fill
     - 72,180, 79,137
     - 72,180, 78,736
   * - Wire length (um)
     - 4,488,171
     - 4,280,478
   * - Utilization, routed
     - 49.68%
     - 56.30%
   * - Static IR drop, VDD and VSS
     - 0.052%, 0.062%
     - 0.060%, 0.050%
   * - Servo clock insertion and skew, slow corner (ns)
     - 2.180, 0.450
     - 2.348, 0.395
   * - Coverage, mutants
     - 98.4% lines, 96.5% branches; 28 of 30, 18 of 20
     - the same
   * - Gate simulation
     - 24 of 24, synthesized and final netlists, from four initial states
     - the same
   * - Scan
     - 9 chains, 8,623 flops, 1,320 shift cycles, all shift
     - the same
   * - Own checks
     - reset paths 0, pins equal release 1.1's abstract, spares 3,249 in 248 clusters (reach 140.9 um), four-state,
       views
     - reset paths 0, pins, spares (reach 142.9 um), four-state, views

Local CI (``.ci/run`` on a clean clone of commit 8b56edf with an empty ``HOME``) passed 11 of 11 steps in 23 min 20
s, alongside the release run.

Not run: the kit's extra DRC rules (above 10,000 cells, as the release bar allows); a build of release 3.1 from an
empty folder to compare its DEF stage by stage; gate simulation with delays.
