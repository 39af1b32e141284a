Run r15: third repair round on run r14's databases, sign-off record and release run of release 2.0
===================================================================================================

Run r14 (record ``r14_release.rst``) built release 2.0 in both revisions from a clean clone of commit e8fdc54 and
left revision B with two misses at sign-off: setup at -0.0185 ns on one endpoint, and one spare tie net,
``spare_c059_tie_0_net``, without full parasitics. Run r15 adds a third repair round on the routed database
(``flow/eco_incremental.tcl``, ``make eco3``, commit 90cf07c) and runs it on r14's own build folder, in which every
stage up to the second repair round was up to date: the second round now writes ``6_eco2.*`` in place of
``6_final.*``, and r14's files were renamed to match, so its stage stamps (input content, command and settings)
still held and nothing before the third round ran again. Then followed GDS and views of B, ``make signoff
SIGNOFF_FLAGS=--record`` and ``make release``, all with ``THREADS=6``.

Third repair round
------------------

The stage reads the second round's database with its extracted wires at both corners and does two things, each
only where it is needed:

- Each failing setup path (slack below 0) gets a strong buffer beside its slowest logic driver that is at the
  largest size of its family and whose stage takes at least 0.35 ns. The new cells alone are legalized (all others
  locked), and only the nets of cells that changed lose their wires and are routed again, globally and in detail;
  every other wire is kept.
- Each net whose extracted network misses a pin, as the timer's ``report_parasitic_annotation`` lists it, has its
  wire written again with each run of collinear segments on one layer as one segment.

When neither is found, the stage copies the second round's files unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup and hold before (flow, extracted)
     - +0.009, +0.051
     - -0.019, +0.049
   * - Weak drivers buffered
     - 0 (files copied, byte for byte)
     - 1: ``g_lane[5].u_lane._8333_`` (``sg13g2_o21ai_1``), stage 0.783 ns, slew 0.901 ns, a ``sg13g2_buf_4``
       beside it (``eco3_weak_driver_014316``)
   * - Nets routed again
     - 0
     - 2 (the buffer's input and output nets)
   * - Nets with open parasitics
     - 0
     - 1: ``spare_c059_tie_0_net``, 2 collinear segments merged; 0 after
   * - Router violations, overflow, antenna nets after
     - as r14
     - 0, 0, 0
   * - Setup and hold after (flow, extracted)
     - +0.009, +0.051
     - +0.023, +0.049
   * - Cells (fill aside), utilization
     - 78,752, 49.31%
     - 78,752, 55.94%
   * - Stage time
     - 90 s
     - 1,319 s (detailed routing about 20 minutes)

On B's repaired path, lane 5's preload read into ``sat_acc_q``, the ``sg13g2_o21ai_1`` now drives only the buffer
(0.149 ns in place of 0.786 ns), the buffer drives the 229 um wire in 0.252 ns with a 0.115 ns slew, and the
flop's setup time falls from 0.548 to 0.347 ns with the sharper edge; the endpoint has +0.460 ns after the round.
B's worst path after it is lane 1's ``shift_q[0]`` into accumulator ``x_q[3]``, at +0.023 ns.

The open net
------------

``spare_c059_tie_0_net`` joins the low tie of cluster c059 to eight spare inputs. Its routed wire reaches every pin
(sign-off's LVS and routing classes passed on it in r14), but the extractor's resistor network left out the spare
XOR's pin B: in r14's flow SPEF and in sign-off's alike, pin B and one node formed a piece of their own. The router
writes each segment, via and patch of a wire as a separate path, and the extractor (OpenRCX, in the flow and in
sign-off) rebuilds the tree from their shapes. Here a Metal2 segment from (1236.96, 368.34) to (1236.96, 376.32) was
continued, collinear, by a second one up to pin B's via at (1236.96, 379.68), at a point where a Metal2 and a Metal3
path, a Via1 and a Via2 also met, and the extractor dropped the second segment. Releasing the net's wire and routing
it again, in a first version of the stage, gave the same shapes around pin B and the same open network. With the two
segments written as one, the metal is the same (the net's DEF differs only in those two lines) and the extracted
network reaches all nine pins; in r15 sign-off's parasitics class passes in both revisions at all three corners. The
fault lies in the extractor, not in the layout, and is written down in the plan (section Timing models).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on r15's views and databases, the verdict lines::

    SIGNOFF PASS cabimas_a: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cabimas_b: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Sign-off figures, release 2.0 (r15) against release 1.1 (r12)
   :header-rows: 1

   * - Figure
     - A, r12
     - A, r15
     - B, r12
     - B, r15
   * - Setup slack, slow corner (ns)
     - +0.039
     - +0.009
     - +0.008
     - +0.023
   * - Hold slack (ns)
     - +0.052
     - +0.051
     - +0.048
     - +0.049
   * - Worst setup path
     - not in r12's record
     - lane 3 ``shift_q[0]`` to ``x_q[1]``
     - lane 2 ``product_target_copy_q`` to ``lane_product_q``
     - lane 1 ``shift_q[0]`` to ``x_q[3]``
   * - Power over the workload (mW, typical)
     - 71.14
     - 77.37
     - 72.66
     - 78.22
   * - Static IR drop, worst rail
     - 0.052%
     - 0.048%
     - 0.072%
     - 0.059%
   * - Timed endpoints
     - 37,067
     - 38,169
     - 37,065
     - 38,183
   * - Wire length (um)
     - 4.367e6
     - 4.456e6
     - 4.140e6
     - 4.212e6
   * - Cell area (um2)
     - 1.254e6
     - 1.275e6
     - 1.247e6
     - 1.268e6

Equivalence of the final netlists to the synthesized netlist was proved in both (65 of 65 outputs, 8,244 of 8,244
register next states), with 0 router violations, 0 open nets, 0 antenna nets and 0 nets without full parasitics.
Power is 8.8% (A) and 7.7% (B) above release 1.1's, with about 1,000 more timed endpoints (the spare flops) and
the spare clusters' leakage; the figures are in ``runs/signoff.csv`` from this run.

The own checks of the same ``make signoff`` all passed: scan shift (9 chains, 1,050 or 1,051 flops in chains 0 to
7 and 112 in chain 8, 8,519 flops, both revisions), the clock tree (slow-corner insertion 2.233 ns and skew
0.452 ns in A, 2.384 and 0.489 ns in B, limits 2.7 and 0.6), the pins (B against A, and each revision's die and
211 pins against release 1.1's abstract), utilization (49.31% and 55.94%), the spares (3,311 of 3,311 in both,
reach 141.9 um for all cells and 60.2 um for control cells in B) and the four-state reset check on both final
netlists.

Release
-------

``runs/signoff.csv`` and the views were committed as commit 2bfbebf (the flow change is commit 90cf07c). In the same
build folder, updated to 2bfbebf (every stage stamp still held, so nothing before sign-off ran again), ``make
release`` gave::

    SIGNOFF PASS cabimas_a: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS cabimas_b: 31 passed; not applicable: frozen, levels, faults
    release: both revisions and every own check passed

with ``--release``, the record class among the 31 passed (every figure equal to the record), and the own checks of
``make signoff`` above with the same figures, plus the views' own check (``VIEWS CHECK PASSED`` in both
revisions). Coverage is 97.8% of lines and 95.5% of branches in both. The mutant class passed in both, with
different counts for the same draw: in A 29 of 30 of the whole-design draw (mutants 1 and 5 set aside by the tool's
rule and redrawn) and 19 of 20 of the control draw; in B 28 of 30 and 19 of 20, since B's run counted mutant 1
(``rtl/srv_lane.sv:674``, lane 3's ``g_slice[2].y_q`` bit 2 stuck at 1) as a survivor where A's set it aside. The
``--record`` run before it had 28 of 30 in both. The other survivors are those of release 1.1: lane 4's accumulate
carry term (``rtl/srv_adder.sv:31``) and the register file's ``start`` (``rtl/srv_regfile.sv:201``). The testbench
is locked at release 1.1's content, so no test was added for mutant 1; it stays a listed weakness.

After the release run, in the same build folder: ``make check-pins-self-test`` (the moved pin and the taller die each
failed the comparison), ``make check-spares-self-test`` (the missing spare, the unread line and the reach without
the middle clusters each failed the check) and ``make check-views-self-test`` on A's views (all seven damages
failed the check) passed. ``make tie-figures`` gave 2,878 ties in A (1,108 SRAM, 759 spare, 1,011 logic for 7,012
pins; 20,887 um2; longest tie net 136.6 um) and 2,875 in B (1,008 logic for 7,019 pins; 20,866 um2; 115.7 um), and
``make clock-table`` on B's final database gave exactly r14's rows.

Not run
-------

B's routing did not repeat between two builds of the same inputs (r14), so a build from an empty folder can end on
another B than this record's. r15 continued r14's build folder instead, which its stage stamps allow; a rebuild
from nothing takes about five hours on this machine and was not run for r15. The spare area is 3.6% of the
standard-cell area, above the 1 to 2% aimed at (plan, section Spare cells). No metal-only change has been tried on
these databases. The kit's extra DRC rules were not run, as the release bar allows above 10,000 cells, and the power
figure rests on the SRAMs' typical Liberty model.

.. image:: r15/layout_b.png
   :alt: Revision B's final GDS as drawn by the GDS stage
