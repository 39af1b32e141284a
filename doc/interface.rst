Cabimas-SRV interface
=====================

Cabimas-SRV takes one sample set per servo period from the metrology and trajectory blocks and returns twelve
actuator commands to the amplifier link. Software in the motion processor loads coefficients through the register
port. This page specifies everything that can be seen at the ports and registers. The arithmetic that turns a set
into commands is in the plan, section Arithmetic.

Ports
-----

All ports except ``clk_reg``, ``rst_reg_n`` and ``reg_*`` belong to ``clk_servo``. Every output leaves from a
register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_servo``
     - in
     - 1
     - Servo clock, 140 MHz
   * - ``rst_servo_n``
     - in
     - 1
     - Servo reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``sample_strobe``
     - in
     - 1
     - Start of a sample period. A strobe is a cycle in which the input is high after a cycle in which it was low.
   * - ``met_valid``, ``met_ready``
     - in, out
     - 1, 1
     - Metrology stream handshake. A word is transferred in a cycle in which both are high.
   * - ``met_data``
     - in
     - 32
     - Head position, two's complement
   * - ``met_last``
     - in
     - 1
     - Marks the last head word of a set (head 11)
   * - ``trj_valid``, ``trj_ready``
     - in, out
     - 1, 1
     - Trajectory stream handshake
   * - ``trj_data``
     - in
     - 32
     - Words 0 to 11 are the expected head readings, words 12 to 17 the axis feedforwards, two's complement
   * - ``trj_last``
     - in
     - 1
     - Marks the last trajectory word of a set (word 17)
   * - ``act_valid``, ``act_ready``
     - out, in
     - 1, 1
     - Actuator stream handshake
   * - ``act_data``
     - out
     - 20
     - Actuator command, two's complement, from -524,287 to 524,287. The code 0x80000 is reserved by the amplifier
       link and never sent.
   * - ``act_index``
     - out
     - 4
     - Actuator number of the command, 0 to 11
   * - ``status_enabled``
     - out
     - 1
     - ``CTRL.ENABLE``
   * - ``status_busy``
     - out
     - 1
     - A set is open or in flight, the queue holds commands, or the states are being cleared. A strobe while
       ``status_busy`` is high is an overrun.
   * - ``status_overrun``
     - out
     - 1
     - ``FLAGS.OVERRUN``
   * - ``status_framing``
     - out
     - 1
     - ``FLAGS.MET_FRAMING`` or ``FLAGS.TRJ_FRAMING``
   * - ``status_saturation``
     - out
     - 1
     - Any of the five saturation flags in ``FLAGS``
   * - ``clk_reg``
     - in
     - 1
     - Register-port clock, 50 MHz, asynchronous to ``clk_servo``
   * - ``rst_reg_n``
     - in
     - 1
     - Register-port reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``reg_req``
     - in
     - 1
     - Access request, held high until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - Byte address, held with ``reg_req``. Bits 1 and 0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - High for one ``clk_reg`` cycle when an access completes
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid in the ``reg_ack`` cycle and held until the next access completes
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers so that the reset pins hold the resets. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - Scan chains 0 to 7 in the ``clk_servo`` domain, chain 8 in the ``clk_reg`` domain. ``scan_out`` is low
       until the chains are stitched in the layout.

Sample sets
-----------

A set is one strobe, twelve head words on the metrology stream with ``met_last`` on head 11, and eighteen words on
the trajectory stream with ``trj_last`` on word 17. The sources offer the words of a set only after its strobe. Head
``h`` is compared with expected reading ``h``. Feedforward ``12 + i`` belongs to axis ``i``.

The front end is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - State
     - ``met_ready``, ``trj_ready``
     - Meaning
   * - Discard
     - 1, 1
     - Words are taken and dropped. Entered after a servo reset, after a framing error, after a set that met an
       overrun, and while ``CTRL.ENABLE`` is 0.
   * - Idle
     - 0, 0
     - Waiting for the next strobe after a good set.
   * - Open
     - see below
     - Taking the words of the set that the last strobe opened.
   * - Busy
     - 0, 0
     - Both streams are complete. The lanes compute, and the queue drains.

Normal operation runs Idle, Open, Busy and Idle again. A strobe opens a set when ``CTRL.ENABLE`` is 1 and
``status_busy`` is low (front end in Idle or Discard, lanes free, queue empty, no state clear running). At that strobe
a pending page swap takes effect and the scheduled gain of the set is computed from the position of the previous good
set.

While the set is open, ``trj_ready`` is high until eighteen words have been taken. ``met_ready`` is high when all of
the following hold:

- the scheduled-gain products have been issued to the lanes (5 cycles after the strobe with six lanes, 9 with
  three),
- fewer than twelve heads have been taken,
- the expected reading of the next head has been taken,
- for head 11, all eighteen trajectory words have been taken,
- with ``LANES = 3``, no head was taken in the previous cycle.

So the last head word is accepted only when the whole trajectory set is buffered.

Framing errors
~~~~~~~~~~~~~~

A set is malformed when ``met_last`` is high on a head word other than head 11, when head 11 arrives without
``met_last``, when ``trj_last`` is high on a word other than word 17, or when word 17 arrives without ``trj_last``.
The word that shows the error sets ``FLAGS.MET_FRAMING`` or ``FLAGS.TRJ_FRAMING``. The set is dropped: no command
leaves, no filter state changes, the position is not taken, and the set count does not advance. The front end enters
Discard and drops words on both streams until the next strobe, which starts both streams on the same sample.

Overrun
~~~~~~~

A strobe while ``status_busy`` is high sets ``FLAGS.OVERRUN`` and opens no set. The set in flight completes
normally. Its sample is not lost, but the sample of the overrun strobe is: once the set in flight is done, the front
end enters Discard and drops that sample's words on both streams until the next strobe. A strobe while
``CTRL.ENABLE`` is 0 is ignored and is not an overrun.

Halt on fault
~~~~~~~~~~~~~

An overrun, a metrology framing error and a trajectory framing error each cost a sample. Software that would rather
stop the loop than run on with a sample missing sets ``CTRL.HALT_ON_FAULT``. While it is 1, each of these three
events also clears ``CTRL.ENABLE``, at the same clock edge at which it sets its flag in ``FLAGS``. From there on the
block behaves as after a register write of ``ENABLE`` = 0. A set in flight at an overrun still completes and its
commands leave. The front end then enters Discard, where strobes are ignored and are not overruns.
``STATUS.ENABLED`` and ``status_enabled`` follow ``ENABLE`` as usual.

The front end opens no set until software writes ``ENABLE`` = 1 again. The flags need not be cleared for that. The
saturation flags never clear ``ENABLE``, and no event changes ``HALT_ON_FAULT``. Because a servo reset clears
``HALT_ON_FAULT``, a halt (``CTRL`` reads 0x2) can be told from a servo reset (``CTRL`` reads 0). With
``HALT_ON_FAULT`` at 0 the three events only set their flags, as described above.

As an example, take a trajectory source that closes one set after eleven words:

1. Software writes ``CTRL`` = 0x3, which sets ``ENABLE`` and ``HALT_ON_FAULT``. The next strobe opens a set.
2. The trajectory stream sends words 0 to 10 with ``trj_last`` on word 10. Word 10 shows the error, and at one clock
   edge ``FLAGS.TRJ_FRAMING`` sets and ``ENABLE`` clears. The set is dropped as any malformed set is, so no command
   leaves and ``SET_COUNT`` does not advance. The front end enters Discard and drops the rest of the set's words on
   both streams.
3. The strobes that follow find ``ENABLE`` at 0. They open no set and do not set ``FLAGS.OVERRUN``, and the front end
   stays in Discard and drops every word of those samples. ``CTRL`` reads 0x2 and ``FLAGS`` reads 0x04. In
   ``STATUS``, ``ENABLED`` is 0 and the front-end state is 0 (Discard).
4. Software writes ``FLAGS`` = 0x04 to clear the flag and then ``CTRL`` = 0x3. The words of a sample whose strobe
   came before this write are still dropped. The first strobe after the write finds ``status_busy`` low and opens a
   set, and a good set runs as normal and advances ``SET_COUNT``.

Writing ``CTRL`` = 0x1 in step 4 would restart the loop as well, but with ``HALT_ON_FAULT`` cleared.

Actuator stream
~~~~~~~~~~~~~~~

A good set returns twelve commands in actuator order 0 to 11 through a twelve-entry queue. ``act_index`` carries the
actuator number. ``act_valid`` stays high until the command is taken. The lanes never wait for the queue, because a
set is opened only when the queue is empty. With ``act_ready`` held low, the commands wait, ``status_busy`` stays
high, and strobes become overruns.

Loop latency is counted from the cycle in which head 11 is taken to the cycle in which command 11 first shows
``act_valid``, with ``act_ready`` high. It is 53 cycles with six lanes and 65 with three (the plan, section Schedule).

Register port
-------------

An access is a four-phase request: the processor raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds them until ``reg_ack``. ``reg_ack`` is high for exactly one ``clk_reg`` cycle. The
processor lowers ``reg_req`` in the cycle after ``reg_ack`` or starts the next access by keeping it high with new
address and data.

The port captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` in the first ``clk_reg`` cycle in which ``reg_req``
is high, the crossing is idle and the servo side is out of reset. A captured access always completes exactly once on
the servo side, even if ``reg_req`` falls before it completes. It is acknowledged only if ``reg_req`` stayed high from
capture to completion. Otherwise only its acknowledge is suppressed, and a read returns its data to ``reg_rdata``
all the same. A write leaves ``reg_rdata`` at 0. No access is captured until the previous one has fully returned, so
an acknowledge always belongs to the access that the processor sees it with. A register access takes about 12
``clk_reg`` cycles, and a shadow-page access waits in addition for a free bank cycle and for a pending swap.

Address map
~~~~~~~~~~~

Reads of unmapped addresses return 0, and writes to them are ignored but acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0xCAB10000 plus ``LANES``
   * - 0x0004
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``, bit 1 ``HALT_ON_FAULT`` (section Halt on fault). Both are 0 after a servo reset and keep
       their values through a register-port reset.
   * - 0x0008
     - ``COMMAND``
     - W
     - Bit 0 ``SWAP``: request a page swap. Bit 1 ``CLEAR``: request a clear of all filter states. Reads 0.
   * - 0x000C
     - ``STATUS``
     - R
     - Bit 0 ``ENABLED``, bit 1 ``ACTIVE_PAGE``, bit 2 ``SWAP_PENDING``, bit 3 ``CLEAR_PENDING`` (requested or
       running), bit 4 ``BUSY`` (as ``status_busy``), bits 6 and 5 front-end state (0 Discard, 1 Idle, 2 Open, 3
       Busy).
   * - 0x0010
     - ``FLAGS``
     - R, W1C
     - Sticky flags, cleared by writing 1: bit 0 ``OVERRUN``, bit 1 ``MET_FRAMING``, bit 2 ``TRJ_FRAMING``, bit 3
       ``SAT_ERROR``, bit 4 ``SAT_ACC``, bit 5 ``SAT_RESULT``, bit 6 ``SAT_STATE``, bit 7 ``SAT_COMMAND``. A flag
       that is set in the cycle of its clear stays set.
   * - 0x0014
     - ``SCHED``
     - RW
     - Bits 3 to 0 ``X_HEAD``, bits 7 to 4 ``Y_HEAD``, bits 12 to 8 ``SHIFT``. Reset: ``X_HEAD`` 0, ``Y_HEAD``
       1, ``SHIFT`` 0. Head numbers above 11 select head 11.
   * - 0x0018
     - ``X_ORIGIN``
     - RW
     - Position of grid column 0, two's complement. Reset 0.
   * - 0x001C
     - ``Y_ORIGIN``
     - RW
     - Position of grid row 0. Reset 0.
   * - 0x0020
     - ``GRID_X``
     - R
     - Grid coordinate ``gx`` of the last good set, 17 bits (plan, section Gain schedule). Reset 0.
   * - 0x0024
     - ``GRID_Y``
     - R
     - Grid coordinate ``gy``. Reset 0.
   * - 0x0028
     - ``SET_COUNT``
     - R
     - Number of good sets since the servo reset, modulo 2^32
   * - 0x1000 to 0x1BFC
     - ``SHADOW``
     - RW
     - Shadow page of coefficient bank ``b`` (axis ``b``), word ``w``, at 0x1000 + 0x200 b + 4 w, for b from 0 to
       5 and w from 0 to 127. Bits 31 to 23 are stored and read back but not used. Addresses with ``w`` above 127
       read 0.

Page swap and state clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has two pages of 128 words. The lanes read only the active page. The register port reads and writes only
the other one, the shadow page. After a servo reset page 0 is active, so software loads page 1, swaps and enables.

Writing ``COMMAND.SWAP`` sets ``SWAP_PENDING``. The swap takes effect in the first cycle in which no set is open or in
flight and no clear runs, or at the strobe that opens the next set, whichever comes first. With ``ENABLE`` at 0 that
is within a few cycles. While ``SWAP_PENDING`` is 1, shadow-page accesses wait, so a shadow write that follows a swap
request always lands in the new shadow page and never in the page that is about to become active. Register accesses
outside the shadow page do not wait.

Writing ``COMMAND.CLEAR`` sets ``CLEAR_PENDING``. The clear starts when no set is open or in flight, writes zero to
all 96 filter states in 24 cycles, and then clears ``CLEAR_PENDING``. A servo reset starts the same clear. A strobe
during a clear is an overrun. The coefficient banks are not cleared by any reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Shadow access and lane read on one bank in one cycle
     - The lane read wins. The shadow access takes the next cycle in which the schedule does not read that bank.
       The lanes never read the shadow page, so the order is free and no data is affected.
   * - Swap request and shadow writes
     - Writes acknowledged before the swap request are in the page that becomes active. Writes after it wait until
       the swap has taken effect and land in the new shadow page.
   * - Swap request and a set in flight
     - The set finishes on the old page. The swap takes effect after it, or at the next strobe at the latest.
   * - Strobe and a set in flight, a full queue or a clear
     - Overrun, as above.
   * - ``SCHED``, ``X_ORIGIN`` or ``Y_ORIGIN`` written while a set is open
     - The position is taken with the values in the registers at head 11 of a good set. Whether a write that
       completes during the set applies to that set is free. Software writes them while ``ENABLE`` is 0.
   * - ``ENABLE`` cleared while a set is open or in flight
     - The set completes and its commands leave. The front end then enters Discard.
   * - ``FLAGS`` clear in the servo cycle in which a new event sets its flag
     - The flag stays set, even if the write clears it. With ``HALT_ON_FAULT`` at 1, an overrun or a framing error
       clears ``ENABLE`` as well.
   * - ``CTRL`` write in the servo cycle in which an overrun or a framing error sets its flag
     - The value of ``HALT_ON_FAULT`` before that cycle decides. If it was 1, the fault wins and ``ENABLE`` is 0
       afterwards whatever was written, so an ``ENABLE`` = 1 in that write is lost and must be written again. If it
       was 0, ``ENABLE`` takes the written value. ``HALT_ON_FAULT`` takes the written value in both cases.

Resets
------

Each domain can be reset alone. The crossing flops of each side are cleared synchronously by the other domain's
reset, stretched and synchronized into that side's clock, so neither side sees an asynchronous change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_servo_n`` low
     - All ``clk_servo`` logic resets: ``CTRL`` 0, page 0 active, flags, position, set count, queue and front end
       cleared. ``met_ready``, ``trj_ready`` and ``act_valid`` are low while the reset is held and for two cycles
       after it is released. The front end then enters Discard. A clear of all filter states starts and runs for 24
       cycles. On the register side, no access is captured while the servo side is in reset and for about 8 servo
       cycles and 3 ``clk_reg`` cycles after; an access captured but not yet performed is dropped without
       acknowledge, and ``reg_ack`` stays low. The coefficient banks keep their contents.
   * - ``rst_reg_n`` low
     - All ``clk_reg`` logic resets: ``reg_ack`` low, ``reg_rdata`` 0. The servo side clears its crossing flops
       within three servo cycles. An access already taken over by the servo side still completes there (a write
       takes effect) but is not acknowledged. The streams, the lanes and all registers are unaffected.
   * - First cycle after ``rst_servo_n`` rises
     - A stream word offered there waits until ``met_ready`` or ``trj_ready`` rises and is then dropped (Discard).
       A register request held from there is captured once the servo side is ready and completes normally.
   * - First cycle after ``rst_reg_n`` rises
     - A register request held from there is captured at the fifth ``clk_reg`` edge after the pin rises, once the
       reset synchronizer has released and the crossing has seen the servo side's state, and completes normally.

``test_mode`` high bypasses both reset synchronizers, so the reset pins act directly. It is for scan test only.
