Run r19: release 3.0, front-end and reset mends laid out again in both revisions
===============================================================================

Release 3.0 is the RTL of commits 1a9e7bc and 9433267 (front end, reset synchronizers and the flops at ports and
SRAM pins) with release 2.1's ``CTRL.HALT_ON_FAULT``, built from an empty ``build/`` by ``make -j2 views views-b``
with ``THREADS=6`` at commit 9433267, then a third repair round that can resize a gate (commit e94c96a), then
sign-off with ``--record`` and ``--release``. The outline and pins are release 1.1's, and the spare clusters are laid out by release 2.0's rules: 3,053 spares
in 233 clusters (release 2.0 had 3,311 in 253).

Faults and their programs
-------------------------

Each program fails on release 2.1's RTL (commit 4907009, a clean clone with only ``tb/``, ``model/``,
``tests/cases/`` and ``design.json`` copied in) and passes on release 3.0's, with six lanes in sign-off's bench and
with three lanes in ``scripts/sim_lanes3.sh``. First failing line on release 2.1's RTL:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Fault
     - Program
     - First failure on release 2.1's RTL (six lanes; three lanes alike)
   * - A lost sample's words taken by a later set (one overrun at the nominal rate, two overruns, slow sources)
     - ``lost_samples``
     - ``read of 0x0010 returned 0x00000003, expected 0x00000001`` at servo cycle 20,002 (three lanes 0x05 at
       20,044): the set after an overrun took the rest of the lost sample and was dropped for framing
   * - ``ENABLE`` cleared and set again during a set: Idle in place of Discard, later sets one sample late
     - ``enable_drop``
     - ``read of 0x000c returned 0x00000023, expected 0x00000003`` at servo cycle 12,750 (front end Idle), then
       ``metrology source holds 12 words, 0 expected``
   * - ``SCHED`` written during a set: old X_HEAD with the new SHIFT
     - ``position``
     - ``read of 0x0020 returned 0x0000186a, expected 0x000186a0`` at servo cycle 22,564 (GRID_X 6,250 for
       100,000)
   * - A reset's asynchronous clear reaching SRAM pins and output ports between clock edges
     - ``make check-resets`` on the synthesized netlist
     - 177 paths from 157 flops with a live clear: ``act_data``, ``act_index``, ``act_valid``, the coefficient
       banks' ``A_ADDR``, ``A_MEN``, ``A_REN`` and ``A_WEN``, both state SRAMs' controls, ``status_*``, ``reg_ack``,
       ``reg_rdata``, ``met_ready`` and ``trj_ready``. Release 3.0's netlist: 0 paths, ``RESET PATHS PASS``

Three more programs came from mutants that survived the first draw: ``origins`` (every origin bit at 0 and 1),
``lost_limit`` (both counts held at 255) and ``reset_clear`` (a servo reset during a state clear, a strobe during a
clear); the bench now also requires ``status_busy`` high for 26 cycles from the fourth edge after each servo reset.
The eleven locked programs are unchanged and pass. The bench's reset checks judge the ports from the third edge
after a reset pin falls, so release 2.1's RTL, which clears them at once, fails ``reset_servo`` and ``halt`` on this
bench (``act_valid fell before command index 0 ... was taken``).

Function classes at commit 6ddc606 (``signoff run ... --only lock,design,bench,mutants`` and ``coverage``, four
jobs): 12 runs pass, loop latency 53 cycles, sample interval 128; mutants 29 of 30 and 18 of 20 in the default draw
(survivors lane 4's accumulate carry term, the register file's ``start`` and the trajectory count's done term in
``trj_dropping_next``, argued or proved equivalent in the plan's Verification section), 26 of 30 and 16 of 20 with
``--seed 2``, 26 of 30 and 18 of 20 with ``--seed 3``; coverage 98.4% of lines and 96.5% of branches.

The front end's lost-sample count first took the strobe pin straight into the counters. Placement of that RTL
(commit 1a9e7bc) gave -1.149 ns in A and -0.734 ns in B, from ``sample_strobe`` through the set decision and the
count adder into ``met_lost_q``; that build was stopped at routing. Commit 9433267 counts a lost strobe one cycle
later, decides the end of a set from registers and selects between the count kept and the count less one by the
handshake. Placement then gave -0.149 ns in A and -0.103 ns in B on lane product paths, as release 2.0 did.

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
     - -0.149, -, 73,376, 45.64%
     - -0.103, -, 73,361, 51.91%
     - 542, 518
   * - Clock tree
     - -0.084, +0.044, 78,246, 49.44%
     - +0.029, +0.050, 77,707, 55.99%
     - 860, 686
   * - Routing
     - -0.068, +0.035, 78,742, 49.55%
     - -0.048, -0.007, 78,132, 56.09%
     - 3,833, 3,031
   * - First repair round
     - +0.018, +0.047, 78,901
     - +0.003, +0.050, 78,227
     - 2,525, 2,643
   * - Second repair round
     - -0.037 (one endpoint), +0.050, 78,913
     - +0.032, +0.049, 78,254
     - 2,463, 3,004
   * - Third repair round
     - +0.003, +0.050, 78,913 (one gate resized)
     - as the second (files copied)
     - about 900, 54

The second round left A's lane 4 preload path (``read_preload_biquad_q[1]`` to ``g_preload[0].preload_word_q[24]``)
at -0.037 ns. Its slowest stage that no size can speed up was below the round's 0.35 ns, so the third round found
nothing to buffer. The round now also resizes, on a failing path without such a stage, its slowest stage of at least
0.25 ns whose cell has a larger size: ``g_lane[4].u_lane._7613_`` (``sg13g2_nand2_1``, 0.315 ns into 35 fF) became
``sg13g2_nand2_2``, the resized cell alone was legalized and its three nets were routed again, every other wire
kept; setup then read +0.003 ns in the flow.

Sign-off
--------

``signoff run --record`` on commit e94c96a's build, then ``make release`` of the same commit in the same build
folder (every stage up to date except B's third repair round, whose script had changed and which copied its input
again, as before). Both gave SIGNOFF PASS; ``--release`` passed 31 classes in each revision (frozen, levels and
faults not applicable), and every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup, sign-off, slow corner (ns)
     - +0.002807 (lane 4's preload path)
     - +0.031823
   * - Hold, sign-off (ns)
     - +0.050051
     - +0.049455
   * - Power over the workload (mW)
     - 78.183
     - 78.603
   * - Synthesized cells, routed cells without fill
     - 72,179, 78,913
     - 72,179, 78,254
   * - Wire length (um)
     - 4,477,100
     - 4,267,330
   * - Utilization, routed
     - 49.60%
     - 56.13%
   * - Static IR drop, VDD and VSS
     - 0.050%, 0.049%
     - 0.048%, 0.042%
   * - Servo clock insertion and skew, slow corner (ns)
     - 2.326, 0.454
     - 2.444, 0.504
   * - Coverage, mutants
     - 98.4% lines, 96.5% branches; 29 of 30, 18 of 20
     - the same
   * - Scan
     - 9 chains, 8,607 flops, all shift
     - the same
   * - Own checks
     - reset paths 0, pins equal release 1.1's abstract, spares (reach 142.9 um), four-state, views
     - reset paths 0, pins, spares (reach 145.5 um), four-state, views


Not run: the kit's extra DRC rules (above 10,000 cells, as the release bar allows); a second clean build of release
3.0 to compare its DEF stage by stage; gate simulation with delays; the power of releases 1.1, 2.0 and 2.1 by group
(release 2.1 was not completed).
