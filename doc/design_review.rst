Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the plan. Each case below was worked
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
