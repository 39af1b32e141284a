Cabimas-SRV interface
=====================

Cabimas-SRV takes one sample set per servo period from the metrology and trajectory blocks and returns twelve
actuator commands to the amplifier link. Software in the motion processor loads coefficients through the register
port. This page specifies everything that can be seen at the ports and registers. The arithmetic that turns a set
into commands is in the plan, section Arithmetic.

Ports
-----

All ports except ``clk_reg``, ``rst_reg_n`` and ``reg_*`` belong to ``clk_servo``. Every output leaves from a
register. A strobe or a word is taken at a clock edge, and the n-th edge after it is counted from that edge.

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
     - Servo reset, active low, through a three-flop synchronizer for assertion and release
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
     - ``CTRL.ENABLE``, one cycle later. A strobe is judged with ``ENABLE`` itself, so a strobe in the last cycle
       in which ``status_enabled`` still shows 0 after a write of ``ENABLE`` = 1 opens a set.
   * - ``status_busy``
     - out
     - 1
     - High one cycle after a set is open or in flight, the queue holds commands, or the states are being cleared. A
       strobe while ``status_busy`` is high is an overrun. It rises at the first edge after the strobe that opens a
       set and falls at the first edge after the front end leaves Busy. A state clear holds it high for 26 cycles.
       After a framing error it falls at the second edge after the word that shows the error, so a strobe taken at
       that edge is still an overrun.
   * - ``status_overrun``
     - out
     - 1
     - ``FLAGS.OVERRUN``, one cycle later
   * - ``status_framing``
     - out
     - 1
     - ``FLAGS.MET_FRAMING`` or ``FLAGS.TRJ_FRAMING``, one cycle later
   * - ``status_saturation``
     - out
     - 1
     - Any of the five saturation flags in ``FLAGS``, one cycle later
   * - ``clk_reg``
     - in
     - 1
     - Register-port clock, 50 MHz, asynchronous to ``clk_servo``
   * - ``rst_reg_n``
     - in
     - 1
     - Register-port reset, active low, through a three-flop synchronizer for assertion and release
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
the trajectory stream with ``trj_last`` on word 17. The sources offer the words of each sample only after its strobe,
one sample per strobe. Head ``h`` is compared with expected reading ``h``. Feedforward ``12 + i`` belongs to axis
``i``.

The front end is in one of four states. The ready outputs in the table hold while no words of lost samples are to be
dropped (section Overrun).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - State
     - ``met_ready``, ``trj_ready``
     - Meaning
   * - Discard
     - 1, 1
     - Words are taken and dropped. Entered after a servo reset, after a framing error, after a set during which
       an overrun strobe came or ``CTRL.ENABLE`` was 0 in any cycle, and from Idle at an overrun strobe or while
       ``ENABLE`` is 0.
   * - Idle
     - 0, 0
     - Waiting for the next strobe after a good set during which ``ENABLE`` stayed 1 and no overrun came.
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

While the set is open, ``trj_ready`` is high from the cycle after the strobe until eighteen words have been taken.
``met_ready`` is high when all of the following hold:

- the scheduled-gain products have been issued to the lanes, so head 0 is taken at the sixth edge after the strobe
  at the earliest with six lanes and at the tenth with three,
- fewer than twelve heads have been taken,
- the expected reading of the next head has been taken,
- for head 11, all eighteen trajectory words have been taken,
- with ``LANES = 3``, no head was taken in the previous cycle.

``met_ready`` is a register and is judged on registered counts, so a trajectory word counts for it only from the
second cycle after the edge that took it, and head 11 is taken at the second edge after word 17 at the earliest. The
last head word is therefore accepted only when the whole trajectory set is buffered.

A set has no time-out. A source that stops in the middle of a set keeps it open even with ``ENABLE`` cleared, a swap
waits for it, and a shadow access waiting for that swap holds the register port, through a register-port reset too,
until the source goes on or the servo domain is reset.

Framing errors
~~~~~~~~~~~~~~

A set is malformed when ``met_last`` is high on a head word other than head 11, when head 11 arrives without
``met_last``, when ``trj_last`` is high on a word other than word 17, or when word 17 arrives without ``trj_last``.
The word that shows the error sets ``FLAGS.MET_FRAMING`` or ``FLAGS.TRJ_FRAMING``. The set is dropped: no command
leaves, no filter state changes, the position is not taken, and the set count does not advance. The front end enters
Discard and drops words on both streams until a strobe opens a set. A dropped set is not counted as a lost sample
(section Overrun), since a malformed source may never send the last flag, so words of the malformed sample that
come after that strobe are taken as the new set's.

Overrun
~~~~~~~

A strobe while ``status_busy`` is high sets ``FLAGS.OVERRUN`` and opens no set. The set in flight completes
normally. Its sample is not lost, but the sample of the overrun strobe is. Once the set in flight is done (at once if
no set is in flight), the front end enters Discard. A strobe while ``CTRL.ENABLE`` is 0 is ignored and is not an
overrun, but its sample is lost as well.

The front end drops every word of a lost sample, in any state and however late the sources offer it. For each stream
it counts the lost samples whose words are still to be dropped, up to 255, and each dropped word with the stream's
last flag takes one off. While a stream's count is not zero, its ready output is high in every state and the words are
taken and dropped. A set takes words of its own on a stream only once that count is zero. A sample lost during a set
is counted only when the set ends, whether it completes or is dropped for framing. Until then its words wait at the
sources (in Busy both ready outputs are 0), and they are dropped after the set's own. Framing is judged only on a
set's own words, and the ``met_ready`` rules of section Sample sets apply only while the metrology count is zero. The
counts do not affect ``status_busy``, so a strobe with ``ENABLE`` at 1 and ``status_busy`` low opens a set even while
lost words are still to be dropped. Only a servo reset clears the counts, and no register shows them. A source must
not hold back more than 255 lost samples on a stream, and a sample in progress at a servo reset is dropped only while
the front end is in Discard.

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
4. Software writes ``FLAGS`` = 0x04 to clear the flag and then ``CTRL`` = 0x3. Every strobe of step 3 counted a lost
   sample, so the words of those samples are dropped even if the sources offer them after this write. The first
   strobe after the write finds ``status_busy`` low and opens a set, and a good set runs as normal and advances
   ``SET_COUNT``.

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

The port captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` in the first ``clk_reg`` cycle in which ``reg_req`` is
high, the crossing is idle and the servo side is out of reset. A captured access always completes exactly once on the
servo side, even if ``reg_req`` falls before it completes. It is acknowledged only if ``reg_req`` stayed high from
capture to the edge at which it completes, so ``reg_ack`` can show in the cycle after the processor lowered
``reg_req``. Otherwise only its acknowledge is suppressed, and a read returns its data to ``reg_rdata`` all the same.
A write leaves ``reg_rdata`` at 0. Apart from the case of a register-port reset (section Resets), no access is
captured until the previous one has fully returned, so an acknowledge always belongs to the access that the processor
sees it with. A register access takes about 12 ``clk_reg`` cycles. A shadow-page access waits in addition for a
pending swap and for a free bank cycle, which comes at the latest when the lanes of the set in flight are free.

Address map
~~~~~~~~~~~

Reads of unmapped addresses return 0, and writes to them are ignored but acknowledged. Bits that a register does not
name read 0, and writes to them are ignored.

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
       Busy). ``ACTIVE_PAGE`` changes one cycle before ``SWAP_PENDING`` clears.
   * - 0x0010
     - ``FLAGS``
     - R, W1C
     - Sticky flags, cleared by writing 1: bit 0 ``OVERRUN``, bit 1 ``MET_FRAMING``, bit 2 ``TRJ_FRAMING``, bit 3
       ``SAT_ERROR``, bit 4 ``SAT_ACC``, bit 5 ``SAT_RESULT``, bit 6 ``SAT_STATE``, bit 7 ``SAT_COMMAND``. A flag
       that is set in the cycle of its clear stays set. ``OVERRUN`` sets at the first edge after the strobe, and a
       framing flag at the second edge after the word that shows the error.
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
       5 and w from 0 to 127. Bits 31 to 23 are stored and read back but not used.

Page swap and state clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has two pages of 128 words. The lanes read only the active page. The register port reads and writes only
the other one, the shadow page. After a servo reset page 0 is active, so software loads page 1, swaps and enables.

Writing ``COMMAND.SWAP`` sets ``SWAP_PENDING``. The swap takes effect in the first cycle in which no set is open or in
flight and no clear runs, or at the strobe that opens the next set, whichever comes first. A set is in flight until
the lanes are free, so a swap or a clear can take effect while its commands still wait in the queue, and two ``SWAP``
writes in that time make two swaps. With ``ENABLE`` at 0 the swap takes effect within a few cycles. While
``SWAP_PENDING`` is 1, shadow-page accesses wait, so a shadow write that follows a swap request always lands in the
new shadow page and never in the page that is about to become active. Register accesses outside the shadow page do not
wait.

Writing ``COMMAND.CLEAR`` sets ``CLEAR_PENDING``. The clear starts when no set is open or in flight, writes zero to
all 96 filter states in 24 cycles, and then clears ``CLEAR_PENDING``. Whether a ``CLEAR`` written while a clear runs
merges with it or starts another clear after it is free. A servo reset starts the same clear. A strobe during a clear
is an overrun. The coefficient banks are not cleared by any reset.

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
   * - ``SCHED``, ``X_ORIGIN`` or ``Y_ORIGIN`` written during a set
     - The position of a good set is computed from the values that the three registers hold in the cycle after the
       strobe that opens it. A write that takes effect later applies from the next set on.
   * - ``ENABLE`` cleared while the front end is in Open or Busy
     - The set completes and its commands leave. The front end then enters Discard, even if ``ENABLE`` is 1 again by
       then. A strobe while ``ENABLE`` is 0 opens no set, and its sample is lost (section Overrun).
   * - ``FLAGS`` clear in the servo cycle in which a new event sets its flag
     - The flag stays set, even if the write clears it. With ``HALT_ON_FAULT`` at 1, an overrun or a framing error
       clears ``ENABLE`` as well.
   * - ``CTRL`` write in the servo cycle in which an overrun or a framing error sets its flag
     - The value of ``HALT_ON_FAULT`` before that cycle decides. If it was 1, the fault wins and ``ENABLE`` is 0
       afterwards whatever was written, so an ``ENABLE`` = 1 in that write is lost and must be written again. If it
       was 0, ``ENABLE`` takes the written value. ``HALT_ON_FAULT`` takes the written value in both cases.

Resets
------

Each domain can be reset alone. Each reset pin passes through a three-flop synchronizer in its own domain, for
assertion and release, so the pin may change at any time, but the domain's clock must run for assertion as well as
release. A low pulse on the pin shorter than about one clock period can be missed. A reset is always all or nothing,
because only the first flop of the synchronizer samples the pin. The reset takes effect at the third edge after the
pin falls. The flops at the output ports and the SRAM pins take their reset values at that edge, and the rest of the
domain resets just after it. At the first two edges the domain works normally, so commands can leave, words can be
taken and a register access can complete. The ports change only at the third edge, so a handshake at that edge still
completes, and a word taken there is dropped. After the pin rises, the domain leaves reset just after the third edge,
and the port flops take their next values from the fourth. The crossing flops of each side are cleared synchronously
by the other domain's reset, stretched and synchronized into that side's clock, so neither side sees an asynchronous
change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_servo_n`` low
     - All ``clk_servo`` logic resets: ``CTRL`` 0, page 0 active, flags, position, set count, queue and front end
       cleared. ``met_ready``, ``trj_ready`` and ``act_valid`` go low at the edge at which the reset takes effect.
       ``met_ready`` and ``trj_ready`` rise again at the fourth ``clk_servo`` edge after the pin rises, with the front
       end in Discard. A clear of all filter states starts and runs for 24 cycles. On the register side, no access is
       captured while the servo side is in reset and for about 8 servo cycles and 3 ``clk_reg`` cycles after. An
       access captured but not yet performed is dropped without acknowledge, and ``reg_ack`` stays low. The
       coefficient banks keep their contents.
   * - ``rst_reg_n`` low
     - All ``clk_reg`` logic resets: ``reg_ack`` low, ``reg_rdata`` 0. The servo side clears its crossing flops
       within three servo cycles. An access already taken over by the servo side still completes there (a write
       takes effect) but is not acknowledged. The streams, the lanes and all registers are unaffected.
   * - ``sample_strobe`` during a servo reset
     - No strobe is taken while the servo side is in reset, and the strobe detector keeps following the input. The
       first strobe after the release is therefore the first cycle from the fourth edge after the pin rises in
       which the input is high after a cycle in which it was low. An input that is high across the reset, or that
       rose during it, makes no strobe until it has been low again. A strobe at the fourth edge finds
       ``ENABLE`` at 0, so its sample is lost.
   * - First cycle after ``rst_servo_n`` rises
     - A stream word offered there waits until ``met_ready`` or ``trj_ready`` rises and is then dropped (Discard).
       A register request held from there is captured once the servo side is ready and completes normally.
   * - First cycle after ``rst_reg_n`` rises
     - A register request held from there is captured at the sixth ``clk_reg`` edge after the pin rises, once the
       reset synchronizer has released and the crossing has seen the servo side's state, and completes normally. If
       the servo side is still performing an access that it took over before the reset, the new access is performed
       once that access has completed.

``test_mode`` high bypasses both reset synchronizers, so the reset pins act directly. It is for scan test only.
