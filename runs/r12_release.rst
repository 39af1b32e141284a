Run r12: symmetric command saturation patched into release 1.0's layouts, release 1.1
====================================================================================

Release 1.0's routed databases (run r11, commit 99df4d2) were rebuilt from its own sources with ``make base`` and
gave r11's figures exactly: setup +0.039 ns (A) and +0.008 ns (B), hold +0.052 ns and +0.048 ns, in the repair
stage's final report. The patch stage of commit 9952447 then patched the change below into each revision. The record
run (``make signoff SIGNOFF_FLAGS=--record``) ran on that build in the working checkout, and its record is commit
2e37e32. The release run is described under Release.

Change
------

The amplifier link takes commands from -524,287 to +524,287 and reserves the code 0x80000. Until now a rounded
sum of exactly -524,288 left as 0x80000 without a flag, and every sum below it left as 0x80000 with one. From
release 1.1 every command is saturated to the symmetric range. Anything at -524,288 or below leaves as 0x80001 and
sets ``FLAGS.SAT_COMMAND``. The specification (the plan, section Arithmetic, and the interface's ``act_data`` row)
came first (commit ede8d9e). The model and the test programs followed (cfedc57), then the RTL (04ca8b1), a
three-line change to the clamp in the decoupling unit.

The saturation program gained eight sets that land command sums exactly on -524,288, below it, on -524,287,
+524,287 and +524,288, in several actuators and with both signs of the decoupling sum. Each set reads ``FLAGS`` and
the status pins. The three-lane program carries the same sets. On the release-1.0 RTL the bench failed on every
-524,288 command (0x80000 where 0x80001 was expected) and on its missing flag. On the new RTL the bench passed
(14 of 14 runs, latency 53, interval 128), as did the three-lane run (latency 65). Coverage stayed at 97.8% of lines
and 95.5% of branches, and mutants at 29 of 30 and 19 of 20. The mutant draw put none in the changed clamp. Eight
hand-made mutants of the clamp expression, run against the saturation program in a scratch copy, were all caught,
four of them only by the new sets.

Patch
-----

The stage (``flow/patch.tcl``, plan section Late changes) found 13 changed register bits by comparing the two RTLs:
bit 0 of the eleven ring entries and of ``act_data``, and ``ev_sat_command_q``. Their fan-in cones in the new
synthesized netlist hold 101 cells, which were copied with the prefix ``eco11``. The old gates that then drove
nothing were removed. Two nets went over a fanout of 8 and got a buffer each. One was the new command bit, which
feeds eleven entries and the bypass mux. The other was ``command_valid``, which had gained two loads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A
     - B
   * - Cells added
     - 103 (101 copied, 2 fanout buffers)
     - 103
   * - Cells removed
     - 32 (27 gates of the queue's old bit-0 logic, 3 of the decoupling unit's clamp and flag, 2 fanout buffers)
     - 33 (the same, and the repair buffer ``wire11715``)
   * - Nets changed by the stage (global and detailed routing again)
     - 176
     - 176
   * - Diodes added by the stage's one antenna round
     - 18
     - 4
   * - Where the new cells lie
     - x 2440 to 2668 um, y 393 to 745 um, in and below the output queue
     - x 2374 to 2663 um, y 427 to 669 um

The added cells by kind, the same in both revisions: 18 ``inv_1``, 12 ``nand2_1``, 9 ``buf_2``, 7 ``buf_8``, 6
``inv_2``, 5 each of ``nor2_1``, ``nand4_1`` and ``buf_1``, 4 each of ``nor4_1``, ``nor2_2``, ``nand3_1``,
``inv_4``, ``buf_4`` and ``a21oi_1``, 3 ``o21ai_1``, 2 each of ``nand2b_1``, ``nand2_2`` and ``buf_16``, and one each
of ``nor2b_1``, ``and4_1`` and ``a22oi_1``. The cones keep synthesis's sizes, so a few large buffers that the read
slot's decode had in the full netlist now drive a handful of loads.

.. image:: r12/patch_a.png
   :alt: Revision A's east side around the output queue, with the new cells in magenta and the thirteen changed
         registers in yellow

The new cells lie among the queue's own cells where the legalizer found free sites, and some lie in the free rows
south of the queue. The farthest new cell moved 73.5 um from its start place in A. No release-1.0 cell moved.

Routing went once with 0 violations in each revision. The stage's antenna check then found one net in each. One
round of diodes cleared it, and routing again left 0 violations. In A that round put 18 diodes on the Q net of
``u_output_queue.read_slot[3]``, which now reaches the new mux south of the queue. The timer's own fanout report
counts those diodes (25 on that net), while sign-off counts loads without diodes and found no net over 8.

Timing
------

The command path is the path from the command sum (``u_decouple.total_q``) into the 13 changed registers, in ns at
the slow corner. It is taken from the stage's reports, on release 1.0's parasitics before and on the patch's own
extraction after.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command path before
     - Command path after
     - Worst setup before (r11, sign-off)
     - Worst setup after (r12, sign-off)
   * - A
     - +3.742 (``total_q[42]`` into entry 6)
     - +3.531 (``total_q[35]`` into ``act_data[0]``)
     - +0.0393
     - +0.0393
   * - B
     - +3.750 (``total_q[37]`` into ``act_data[0]``)
     - +3.608 (``total_q[37]`` into ``act_data[0]``)
     - +0.0078
     - +0.0078

The patch costs the command path 0.21 ns in A and 0.14 ns in B, mostly the longer wires to the cells south of the
queue. It keeps more than 3.5 ns. B's worst path is still lane 2's ``product_target_copy_q[11]`` into
``lane_product_q[10]`` (``runs/r12/worst_paths_b.txt``), and no path through the patch is among the five worst of
any group. An earlier summary line of the stage took the command path's slack before extraction, with the new nets
unloaded, and read 4.729 and 4.659 ns. Commit 9952447 takes it after extraction. The layout is the same.

Before and after
----------------

Sign-off figures of r11 (release 1.0) and of r12's record run (release 1.1).

.. list-table::
   :header-rows: 1

   * - Class
     - A, r11
     - A, r12
     - B, r11
     - B, r12
   * - Setup, slow corner (ns)
     - +0.0393
     - +0.0393
     - +0.0078
     - +0.0078
   * - Hold, fast corner (ns)
     - +0.0516
     - +0.0516
     - +0.0484
     - +0.0484
   * - Electrical (slew, capacitance, fanout)
     - met
     - met
     - met
     - met
   * - Antenna
     - clean
     - clean
     - clean
     - clean
   * - Routing (router violations, shorts, opens)
     - 0
     - 0
     - 0
     - 0
   * - DRC (without the kit's extra rules)
     - clean
     - clean
     - clean
     - clean
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - Static IR drop
     - 0.052%
     - 0.052%
     - 0.072%
     - 0.072%
   * - Servo clock insertion and skew, own check (ns)
     - 2.307, 0.462
     - 2.307, 0.462
     - 2.418, 0.422
     - 2.418, 0.422
   * - Sign-off clock skew and port skew (ns)
     - 0.483, 0.171
     - 0.483, 0.171
     - 0.429, 0.216
     - 0.429, 0.216
   * - Routed utilization
     - 48.72%
     - 48.74%
     - 55.23%
     - 55.26%
   * - Cells without fill
     - 79,791
     - 79,880
     - 79,814
     - 79,888
   * - Wire length (um)
     - 4,362,340
     - 4,367,226
     - 4,135,760
     - 4,140,015
   * - Power over the workload (mW)
     - 71.14
     - 71.14
     - 72.66
     - 72.66

The clock tree, the placement of every release-1.0 cell, the ports, pins and outline are unchanged, as the frozen
check below confirms.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout on commit 514decc's build, both levels side by side
(about 16 minutes). The tool's own verdict lines::

    SIGNOFF PASS cabimas_a: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS cabimas_b: 31 passed; not applicable: levels, faults, record

The frozen check held each revision to its release-1.0 final database in ports, clock tree, placement, pins, pin
order and outline. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - ``cells_added``
     - 103
     - 103
   * - ``cells_removed``
     - 32
     - 33
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 258
     - 232

Sign-off counts 258 and 232 rerouted nets against the stage's 176. The difference is the diodes' nets and the
neighbours whose wires the detailed router moved while it routed the changed nets. ``equiv`` proved both patched
netlists against one netlist, the new RTL's synthesized netlist of revision A, so B's patched netlist equals A's
through it, and ``rtl`` proved each against the new RTL. The
lock check compared the locked limits, and every own layout check passed (scan shift through all nine chains, clock
tree, kept pins, utilization, four-state reset on both final netlists).

Release
-------

``make release`` on a clean clone of commit 9952447 (beside the locked limits), with an empty ``build/``, at
the flow's thread count and ``-j2``, took 2 hours 18 minutes. It rebuilt release 1.0 from commit 99df4d2 in
``build/base/src``, whose repair-stage reports and final DEF files are identical to those of the working build, ran
the patch stage, whose reports and final DEF files are identical too (command path +3.531 ns in A and +3.608 ns in
B), wrote the views and ran sign-off with ``--release``. The tool's own verdict lines::

    cabimas_a: SIGNOFF PASS cabimas_a: 32 passed; not applicable: levels, faults
    cabimas_b: SIGNOFF PASS cabimas_b: 32 passed; not applicable: levels, faults

with ``PASS lock 2 of 2``, ``PASS frozen 7 of 7`` and ``PASS record 18 of 18`` in each level, the frozen figures of
the record run again, and the target's last line::

    release: both revisions and every own check passed

The views' own check gave VIEWS CHECK PASSED in both revisions, with the antenna areas of all 209 signal pins equal
to the database and every compared port within 1 ps of the routed block's timing at both corners, and PINS PASS on
the two abstracts. Its self-test, run on r12's views of revision A in the working build, passed: a moved pin, a
raised gate area, a missing diffusion area, a longer setup table and a cut timing view each failed the check.

CI (``.ci/run`` on a clean clone of commit b67d534 with an empty home folder) passed its 9 steps in 634 s. The later
commits change only the patch stage's report and the documents.

Not run
-------

The kit's extra DRC rules were not run, as the release bar allows above 10,000 cells. The power figure rests on the
SRAMs' typical Liberty model. Gate-level simulation of the patched netlists ran only as sign-off's ``gatesim``
check, with the bench's programs, which include the new saturation sets. No path through the patch was timed by
hand beyond the command path above.
