Design review
=============

The plan was reviewed three times by reviewers who had only the requirements and the plan. Each case below was worked
through the plan step by step and showed a fault; the plan now carries the fix. The runs are the testbench runs
listed in ``design.json`` (named after their programs in ``tests/cases``) and the layout runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With five products per biquad in the chain the loop latency was 62 of 64 cycles, 70 with one more recurrence
       stage, and about 114 against 80 with three lanes.
     - serious
     - Only the ``b0`` products form the chain, three cycles apart. The state products follow the decoupling, from
       a history of the chain's data words.
     - ``workload`` (loop latency figure), ``lanes3_short``
   * - Heads of the next set arrived while the lanes still held the previous one, and head 0's product collided with
       a state product.
     - serious
     - A set opens only at a strobe that finds the lanes and the queue free.
     - ``stalls`` (next set offered early and sparse)
   * - The state SRAMs and the active page were never initialized, so the first set started from power-up states.
     - serious
     - All 96 states are cleared after each servo reset and on ``COMMAND.CLEAR``. No set is accepted before a page
       is loaded, swapped and enabled.
     - ``reset_servo``, ``integrator`` (clear in mid-run)
   * - With ``act_ready`` low the next set's commands reached a full queue, and the lockstep schedule cannot stall.
     - serious
     - A set opens only when the queue is empty. A strobe that finds it full is an overrun.
     - ``backpressure``
   * - A feedforward was used whether or not it had arrived.
     - serious
     - Head 11 is taken only when all eighteen trajectory words are buffered. A wrong trajectory count is a framing
       error.
     - ``stalls`` (trajectory stalled after word 11), ``framing``
   * - A servo reset or a malformed set misframed the front end, so a thirteenth word was taken as head 0.
     - serious
     - After a reset or a framing error the front end drops words on both streams until the next strobe. A bad set
       issues no command, changes no state and is flagged.
     - ``framing``, ``reset_servo``
   * - The register crossing did not see the other domain's reset: a stale acknowledge completed a new access, and
       holding the stream ready low during a register reset stopped the servo loop.
     - serious
     - Each side's crossing flops are cleared by the other side's reset. Stream ready depends on the servo reset
       only.
     - ``reset_servo``, ``reset_reg``
   * - The port budgets had no reference point, and against the propagated clock ``act_data`` had 16 ps to spare.
     - serious
     - Budgets count from the mean clock arrival at the registers, with minimum outside delays of 0.
     - sign-off timing in both modes
   * - The utilization figures of 46% in revision A and 55% in revision B cannot both hold, since the core area
       ratio of A to B is 1.14.
     - serious
     - The die is sized for 55% in B, about 48% in A.
     - floorplan check in CI, both revisions
   * - The SRAM read and hold figures were low: the two-port read takes up to 5.57 ns, and fast-corner input hold
       reaches 0.64 ns.
     - minor
     - Read registers at the SRAM pins, their clock within 0.3 ns of the SRAM's, hold buffers sized for 0.64 ns.
     - sign-off timing at both corners
   * - ``B_BM`` was left open, so port-B writes would change nothing.
     - minor
     - All bit masks are tied to ones.
     - every run that reads back a state (``integrator``)
   * - The accumulate step had no free cycle to preload a state.
     - minor
     - The preload is a select on the adder's accumulator input.
     - ``workload``
   * - State staging needed 17 words, not 16.
     - minor
     - No staging: each accumulator holds its state until its write slot.
     - ``workload``
   * - The size estimate left out the tie cells on the macro pins and the SRAM hold cells.
     - minor
     - The size is counted as synthesized logic without buffers and ties, and the layout's extra cells are listed.
     - synthesis cell count in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a servo reset with the trajectory source a whole set ahead of metrology, dropping up to the next
       ``last`` on each stream put the streams one sample apart for good, with no flag.
     - serious
     - Sources offer a set only after its strobe. After a reset or a framing error both streams drop words until the
       next strobe, and both start there.
     - ``reset_servo``, ``framing``
   * - The gain for a set was interpolated from the old page before a swap, and after a reset the gain register's
       reset value was used.
     - serious
     - The gain is interpolated after the swap, at the strobe, before head 0 is taken. After a reset the position is
       grid point (0, 0).
     - ``swap``, ``reset_servo``
   * - A reset of one domain changed crossing flops of the other asynchronously under running logic.
     - serious
     - Each side's reset is stretched, synchronized and applied as a synchronous clear on the other side. Held
       address, data and read-data registers have no reset.
     - ``reset_reg``, ``reset_servo``, crossing check at sign-off
   * - Rounding the fed-back output to 24 bits stopped an integrator for steady errors below 512.
     - serious
     - The fraction removed at each biquad output is kept and added into that biquad's new ``s1``.
     - ``integrator``
   * - The outcome of the sample whose strobe was an overrun was not stated, so the sources and the front end could
       disagree and every later command could be one sample old.
     - serious
     - The overrun sample is dropped on both streams, and the next strobe starts with its own sample.
     - ``backpressure``
   * - A register access said to be dropped could already have taken effect, so a repeated swap command could swap
       twice, and a stale acknowledge could complete the next access.
     - serious
     - A captured access always completes once, and only its acknowledge is suppressed. No access starts until the
       crossing is idle.
     - ``regport``

Third review: spare cells and shared ties
-----------------------------------------

Release 2.0's plan for shared tie cells and spare clusters (plan, sections Tie cells, Spare cells and Late changes)
was worked through by a reviewer who had only the requirements and the plan. The cases cover the reach of the
clusters, two typical fixes against a cluster's content, the clock tree and chains with the spare flops, the tie
nets and revision B. Findings that the plan already met are listed at the end of the table.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Case and finding
     - Severity
     - Fix
     - Covered by
   * - Reach was measured to a cluster's mean place, but a cluster laid out in two rows of up to 52 um could leave
       the flop 30 um from it, so a cell within 75 um of the mean could be 100 um from the spare that a fix needs.
     - serious
     - Rows of at most 17 um stacked on the place, the flop in the middle, so every spare lies within about 10 um of
       the center.
     - spare check and spare table of run r13 (distance of every spare to its cluster's center)
   * - Revision B took A's places through the region boxes only, and its own placement left control cells up to
       154 um and other cells up to 200 um from a cluster (first gplace of run r13).
     - serious
     - B runs both passes on its own placement and gives each place to the cluster whose cells lie nearest in B.
       The stage stops if B needs more clusters than A's list holds.
     - spare check of run r13, revision B
   * - The cells held to the reach were not defined. The flat netlist names no module in most gates, and port,
       repair and tree buffers come after the passes.
     - serious
     - Every standard cell counts, ties, fill and taps aside. The control units are named by prefix and the framing
       by its registers and their fan-in cones in ``flow/spare_units.txt``, which the flow and the check share. The
       pins enter the second pass, for the port buffers, and so does every free place of the core, for the repair
       buffers that the trial placement put in empty zones.
     - spare check and its self-test, run r13
   * - A failing reach would be found only on the final databases, hours after placement.
     - moderate
     - The spare check also runs on the placed databases before the tree is built. The regions are dissolved before
       detailed placement, so no fence pushes a spare out.
     - spare check on the placed databases of run r13
   * - "The next cluster, at most 150 um away and 75 um in the control units, lends a kind" does not hold on a
       lattice, where the second cluster may be twice the reach away.
     - minor
     - Plan corrected: up to 150 um in the control units and 300 um in the lanes. A wider change takes several
       clusters.
     - plan, section Late changes
   * - A flop without reset was to take its ``RESET_B`` from a shared ``tie_hi`` net, but the groups in the dense
       lanes are full. A register that resets to 1 and an inverted clock were not addressed.
     - minor
     - The cluster's inverter, whose input is tied low, gives the constant 1. Reset to 1 takes both inverters, and no
       spare runs on an inverted clock.
     - plan, section Late changes
   * - The order of spare creation, chain stitching and tie sharing was unclear, and so was the lockup latch a spare
       flop on the root net brings.
     - minor
     - Plan states the order (spares, chains, ties) and the latches each way.
     - scan shift check and lockup count of run r13
   * - Spare flops are left free for the tree builder, so repair could resize one, and they add loads to the reset
       and ``scan_en`` nets with recovery checks of their own.
     - moderate
     - They stay free, since ``dont_touch`` flops stop the tree builder and the resizer's buffering of the reset
       net. The upsizing that the first builds showed came from long scan wires, so a buffer beside each spare flop
       drives its scan output. The spare check compares every spare's cell with the created list, and sign-off
       times recovery and removal.
     - spare check of runs r13, r14 and r15, and r15's release sign-off
   * - The spare flops are ungated sinks spread over the core, so lightly loaded leaves could arrive early.
     - moderate
     - Insertion and skew are read after the tree is built and on the final databases against release 1.1's.
     - clock-tree check of runs r14 and r15 on both final databases
   * - Revision B's setup margin had no gate before routing, and release 2.1 cannot resize anything.
     - serious
     - B is judged after the tree against run r11's figure at the same stage and routed only when it is no worse.
     - runs r13 and r14, tree stage of revision B (+0.047 ns against r11's +0.062 ns, routed all the same;
       see run r14's record); B closed at +0.023 ns after run r15's third repair round
   * - A metal-only change routes more than the touched nets, since the detailed router moves neighbours, and the
       plan did not say how fill and antenna repair stay within metal.
     - moderate
     - Plan: hold untouched nets as special wires or run the full timing again. Filler cells stay, no metal fill is
       inserted, and an antenna or hold miss takes a spare diode, delay cell or buffer, never a new cell.
     - plan, section Late changes
   * - No metal-only change has been tried on release 2.0's databases.
     - moderate
     - A trial of the sticky-flag fix and a one-bit stage, judged by ``[frozen]`` with the base layers kept, is
       left to the first metal-only release.
     - not run (open)
   * - The tie figures used the wrong flop's pin capacitance, an SRAM slew limit that the timer never computes on a
       tie net, and 22 tied inputs where register-port clusters have 23.
     - minor
     - Plan corrected (4.83 fF, the routing reason for SRAM ties, 23 inputs).
     - plan, section Tie cells
   * - Met as planned: a sticky flag with a clear fits one cluster (an inverter and a NOR); a taken flop keeps its
       scan connections; the ``clk_reg`` spares sit on chain 8; a shared tie net stays under 90 fF with fanout 8 and
       no antenna risk; both revisions stay in their utilization bands; equivalence and the structure check need no
       entry for spares.
     - none
     - none
     - run r13

Fourth review: halt on fault as a metal-only change
---------------------------------------------------

Release 2.1's plan (``CTRL.HALT_ON_FAULT`` made on spare cells of release 2.0's routed layouts, every base layer
kept) was worked through by a reviewer who had the requirements, the specification, the register file and front-end
RTL and the plan, and its findings were checked against run records r14 and r15 and a clean rebuild of release 2.0.
The function itself was worked through the RTL: the clear lands at the edge that sets the flag, no strobe can open a
set between the fault and the clear, and the existing programs never write ``CTRL`` bit 1.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Case and finding
     - Severity
     - Fix
     - Covered by
   * - The base was to be rebuilt from release 2.0's commit, but B's route stage gave -0.222 and -0.320 ns from one
       input, and the repair rounds then change hundreds of cells. A rebuilt B differs from release 2.0's B in cells
       and places, so ``base_layers`` would pass against the wrong start while the real masks change.
     - serious
     - The base of each revision is its released final DEF, kept in the repository with its digest and checked on
       every read. B's released layout was not kept, so B is laid out again by a flow that repeats and signed off
       as release 2.0.1, and B's release 2.1 is made against 2.0.1. The cure for the route difference goes into the
       current flow only.
     - run r16 (the cause, ``optimize_mirroring``; two builds of the fixed flow with the same DEF at every stage of
       B; release 2.0.1 of B recorded and kept as B's base); run r18 (A's base digest checked, ``[frozen]`` with
       ``base_layers`` passed on A); B's change is not run yet
   * - Incremental routing lets the detailed router move neighbours and clock wires, and with +0.009 ns of setup in
       A one moved neighbour can fail sign-off with no remedy. The event nets run from the front end to the register
       file, so "every new net under 150 um" was false.
     - serious
     - Every untouched net is held as special wiring while the changed nets are routed, and an own check compares
       untouched nets' wiring with the base and is seen to fail once. A changed net that crosses the block is
       reported with its length and slack, and a long one may take a spare buffer.
     - run r17 (the wiring comparison and its self-test on stand-ins); run r18 (75,115 untouched nets equal to A's
       base, event nets 664 to 670 um with 4.9 ns of slack or more, ``[frozen]`` 22 nets rerouted, sign-off slack
       +0.00914 ns); B is not run yet
   * - Cutting spare inputs off a cluster's tie net reroutes that tie net, the kind of net on which the extractor
       dropped a collinear segment and a pin in run r15.
     - minor
     - The metal-only stage writes partly annotated wires again with collinear segments merged, as the third repair
       round does, and fails if one is left.
     - run r17 (B's stand-in, ``spare_c059_tie_0_net`` written again); run r18 (no net partly annotated, sign-off's
       parasitics class passed on A)
   * - The testbench was locked at release 1.1's content, so a new operation to place a write in an exact servo
       cycle would fail the lock class.
     - minor
     - The testbench leaves the lock for this release; the eleven existing programs stay locked.
     - lock class of the function run (plan, section Verification)
   * - The machine-time budget left out the route investigation, a possible rebuild of B and two full passes of a
       five-hour base.
     - minor
     - The base is the kept DEF, so a clean build of 2.1 starts after routing, and the route investigation runs the
       stage alone from a saved input.
     - run r16 (the place stage alone, twice from one saved input); release 2.1's recorded build time is not run yet
