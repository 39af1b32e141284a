Cabimas-SRV plan
================

Cabimas-SRV is the six-axis servo controller of the stage-motion ASIC. Each 40 kHz sample it takes twelve encoder-head
positions and eighteen trajectory words, forms twelve head errors, maps them onto six axes, applies a scheduled gain
and eight biquads per axis, and maps the six axis outputs onto twelve actuator commands. It runs at 140 MHz, which is
3,500 cycles per sample, in IHP SG13G2. Six lockstep multiply-accumulate lanes, one per axis, do the work in about
120 cycles, so the block could serve a sample rate 28 times higher than it does. We use that margin for a simple
lockstep schedule, not for sharing hardware.

This page is the specification: the arithmetic, the memory layout, the schedule, the floorplan and the clocking. What
is seen at the ports and registers is in the interface page. The bit-accurate reference model in ``model/`` is
written from this page, and the testbench compares the RTL with it.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Quantity
     - Bits
     - Format
   * - Head position, expected reading, feedforward
     - 32
     - Integer, two's complement
   * - Data word (head error, axis signal, weight)
     - 24
     - Integer, two's complement
   * - Coefficient word
     - 32
     - Bits 17 to 0 mantissa ``c`` (two's complement), bits 22 to 18 shift ``s`` (0 to 31), bits 31 to 23 unused.
       The value is ``c * 2^-(8+s)``, so the range is about -512 to 512 and the finest step 2^-39.
   * - Accumulator
     - 40
     - Two's complement with 16 fraction bits
   * - Filter state
     - 32
     - Two's complement with 8 fraction bits
   * - Actuator command
     - 20
     - Integer, two's complement, from -524,287 to 524,287. The amplifier link reserves the code 0x80000.

Operators
~~~~~~~~~

All arithmetic is on exact integers. ``floor`` rounds towards minus infinity, and ``sat_n(v)`` clamps ``v`` to the
range of an ``n``-bit two's complement number. ``ssat_n(v)`` clamps ``v`` to the symmetric range from
``-(2^(n-1) - 1)`` to ``2^(n-1) - 1``, which leaves out the most negative code.

- Product of data ``d`` and coefficient word ``(c, s)``, in accumulator units:
  ``mul(d, c, s) = floor(d * c * 2^8 / 2^s)``. For ``s`` up to 8 this is exact.
- Accumulate: ``acc' = sat_40(a + mul(d, c, s))``, where ``a`` is the accumulator itself, a preload word or zero.
- Result to data: ``R(a) = sat_24(floor((a + 2^15) / 2^16))``, round half up.
- Fraction kept at a result: ``F(a) = a - 2^16 * R(a)`` when ``R`` did not saturate, else 0. It lies in
  ``[-2^15, 2^15)``.
- Accumulator to state: ``S(a) = sat_32(floor((a + 2^7) / 2^8))``.
- State to accumulator: ``P(x) = x * 2^8``.

One sample for axis i
~~~~~~~~~~~~~~~~~~~~~

The words below are those of the active page of bank ``i`` (section Coefficient pages). ``m_h`` is head ``h``,
``r_h`` expected reading ``h``, and ``f_i`` feedforward ``i``.

1. Head errors: ``e_h = sat_24(r_h - m_h)`` for ``h`` from 0 to 11.
2. Sensor transform: starting from zero, ``a = sat_40(a + mul(e_h, T_h))`` for ``h`` in order 0 to 11, then
   ``v = R(a)``.
3. Scheduled gain (section Gain schedule): ``a = sat_40(mul(v, g, 6))`` and ``x_0 = R(a)``, where ``g`` is the
   gain mantissa of the set.
4. Biquad chain, for ``k`` from 0 to 7: ``a = sat_40(P(s1_k) + mul(x_k, b0_k))``, ``x_(k+1) = R(a)`` and
   ``phi_k = F(a)``. ``x_(k+1)`` is also the output ``y_k`` of biquad ``k``.
5. Axis output: ``u = sat_24(x_8 + sat_24(f_i))``.
6. Decoupling, for each actuator ``j``: the lane product is ``p_j = sat_40(mul(u, D_j))``.
7. States, for each ``k``:

   - ``a1 = sat_40(sat_40(P(s2_k) + phi_k) + mul(x_k, b1_k))``, then ``a1 = sat_40(a1 + mul(x_(k+1), na1_k))``
     and the new ``s1_k = S(a1)``.
   - ``a2 = sat_40(mul(x_k, b2_k))``, then ``a2 = sat_40(a2 + mul(x_(k+1), na2_k))`` and the new
     ``s2_k = S(a2)``.

Actuator command ``j`` adds the six lane products exactly and rounds: ``cmd_j = ssat_20(floor((p_0j + ... + p_5j +
2^15) / 2^16))``. A sum that rounds to -524,288 leaves as -524,287 (0x80001), like every sum below it, so the
reserved code never appears. The rounding comes before the clamp. A sum of -524,287.5 commands leaves as -524,287
without a clamp, and one of 524,287.5 rounds to 524,288 and clamps.

The coefficients ``na1`` and ``na2`` are the negated feedback coefficients of the usual transposed direct form II, so
every step is an addition. Storing ``phi_k`` and adding it to the new ``s1_k`` keeps the part of ``y_k`` that rounding
to 24 bits removed. Without it an integrator (``b0 = 2^-10``, ``na1 = 1``) would never move for a steady error below
512, because the fed-back ``y`` would stay 0. With it the same integrator rises by 0.39 per sample at an error of 400.

A new set always uses the states written by the previous good set. After a servo reset or a ``CLEAR`` command all
states are 0.

Saturation flags
~~~~~~~~~~~~~~~~

Only good sets set these flags, so a set dropped for framing leaves none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - ``SAT_ERROR``
     - ``sat_24`` clamps a head error in step 1
   * - ``SAT_ACC``
     - any ``sat_40`` clamps, in steps 2, 3, 4, 6, 7 or the gain interpolation
   * - ``SAT_RESULT``
     - any ``R`` clamps (steps 2 to 4 and the gain), the gain clamps to 18 bits, or step 5 clamps
   * - ``SAT_STATE``
     - ``S`` clamps a new state
   * - ``SAT_COMMAND``
     - ``ssat_20`` clamps a command, which includes a command that rounds to exactly -524,288

Gain schedule
~~~~~~~~~~~~~

The gain of a set is interpolated from the 8 x 8 grid of its axis at the position of the previous good set. A set
takes ``X_HEAD``, ``Y_HEAD``, ``SHIFT``, ``X_ORIGIN`` and ``Y_ORIGIN`` as the registers hold them in the cycle after
its strobe. At head 11 of a good set, with ``X = m_(X_HEAD)`` and ``Y = m_(Y_HEAD)``:

- ``gx = min(max(floor((X - X_ORIGIN) / 2^SHIFT), 0), 114688)`` and ``gy`` likewise, where 114688 is 7 * 16384. The
  difference is taken in 33 bits.

``gx`` and ``gy`` are 0 after a servo reset, which puts the first set at grid point (0, 0). At the strobe that opens a
set, with ``ix = min(floor(gx / 16384), 6)``, ``fx = gx - 16384 * ix``, and ``iy``, ``fy`` likewise:

- ``w00 = floor((16384 - fx) * (16384 - fy) / 16384)``, ``w10 = floor(fx * (16384 - fy) / 16384)``,
  ``w01 = floor((16384 - fx) * fy / 16384)``, ``w11 = floor(fx * fy / 16384)``.
- Starting from zero, ``a = sat_40(a + mul(w, G))`` over the pairs (``w00``, ``G[iy][ix]``), (``w10``,
  ``G[iy][ix+1]``), (``w01``, ``G[iy+1][ix]``), (``w11``, ``G[iy+1][ix+1]``) in that order.
- The gain mantissa is ``g = sat_18(R(a))``, and the gain is ``g * 2^-14``, between -8 and 8.

The weights are 1.0 at 16384, and the interpolated grid value times 16384 is what ``R`` returns. The gain is
computed after a pending page swap has taken effect, so a set never mixes the gain of one page with the biquads of
the other.

Coefficient pages
-----------------

Each lane's bank holds two pages of 128 words. Page ``p`` starts at address ``128 p``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Words
     - Count
     - Contents
   * - 0 to 11
     - 12
     - Sensor-transform row ``T_h`` of the axis, for heads 0 to 11
   * - 12 to 75
     - 64
     - Gain grid, ``G[row][col]`` at ``12 + 8 row + col``, where the row follows ``gy`` and the column ``gx``
   * - 76 to 115
     - 40
     - Biquad ``k`` at ``76 + 5 k``: ``b0``, ``b1``, ``b2``, ``na1``, ``na2``
   * - 116 to 127
     - 12
     - Decoupling column ``D_j`` of the axis, for actuators 0 to 11

The state SRAMs hold ``s1`` (first) and ``s2`` (second) of biquad ``k`` of axis ``i`` at word ``8 i + k``. Words 48
to 255 are not used.

Lane pipeline
-------------

A lane is three registered steps around one 24 x 18 multiplier. The operand step registers the data word ``D`` and
the coefficient word ``C``, where ``C`` is the bank's read register at the SRAM pins with no logic between. The
multiplier step registers the 42-bit product. The accumulate step shifts the product by the coefficient's shift,
adds it to the accumulator, to a preload word or to zero, saturates to 40 bits and writes one of the lane's
accumulators. The result path rounds and saturates an accumulator straight into ``D``, so a product that depends on a
result issues three cycles after the product that made it.

The sequencer sends one control word a cycle to all lanes. Each lane registers its own copy three cycles ahead of the
operand step, which gives a full cycle for the trip across the die and a cycle for the bank address to reach the SRAM.
The coefficient operand of the gain product comes from the lane's gain register instead of the bank, selected after
the read register.

The selects of the result path and of the accumulate step each steer 40 bits of multiplexers. Their registers are
kept once for every eight bits (names ending in ``_copy_q``), and so are the selects of the two state buses, because a
single select flop reached its multiplexers through six levels of buffers in the first routed run. For the same
reason the front end registers the open state and each stream's framing error, so that the decision to issue a head
is two gates from flops. None of this changes the cycle behaviour.

Each lane keeps a history of ``x_0`` to ``x_8`` (24 bits each) and ``phi_0`` to ``phi_7`` (16 bits each) for the
state phase. Its accumulators are ``acc_x`` (sensor sum and gain), ``acc_y`` (chain), ``acc_s1`` and ``acc_s2``
(states), and the decoupling output register. With ``LANES = 3`` every accumulator, the history, the gain register
and the bank are doubled, and each control word names the axis that it serves.

Schedule
~~~~~~~~

Cycle 0 is the cycle in which head 11 is taken at the port, with ``act_ready`` high. The numbers are the edges at
which the named registers are written, for six lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - 0
     - Head 11 registered at the port
   * - 1
     - Error ``e_11`` registered, control word on the broadcast bus
   * - 2
     - Lane copy of the control word, bank address at the SRAM
   * - 3
     - Bank read
   * - 4
     - Operands ``e_11`` and ``T_11`` (heads 0 to 10 went through as they arrived)
   * - 6
     - Sensor sum in ``acc_x``
   * - 7
     - ``v`` into ``D``, gain product issues
   * - 10
     - ``x_0`` into ``D``, ``b0`` of biquad 0 issues with ``s1_0`` as preload
   * - 10 + 3k
     - ``b0`` of biquad ``k`` issues
   * - 12 + 3k
     - ``y_k`` in ``acc_y``
   * - 34
     - ``x_8`` in the history
   * - 35
     - Axis output ``u``
   * - 36 + j
     - Decoupling product for actuator ``j`` issues
   * - 38 + j
     - Lane product for actuator ``j`` registered
   * - 39 + j to 41 + j
     - Transport to the east side and adder tree over the six lanes
   * - 42 + j
     - Command ``j`` rounded, saturated and placed at the actuator port
   * - 53
     - Command 11 launched: loop latency 53 cycles against the limit of 64
   * - 48 + 6k
     - State products of biquad ``k``: ``b1 x_k``, ``b2 x_k``, ``na1 x_(k+1)``, ``na2 x_(k+1)`` on four
       consecutive cycles
   * - about 101
     - Last state word written, lanes free

A set opens at the strobe. The four gain-interpolation products issue at the 6th to 9th edges after the strobe, and
head 0 is taken at the 6th edge at the earliest, so that its product issues at the 10th, right after them. The
trajectory stream needs 19 cycles for its eighteen words, so head 11 is taken 20 cycles after the strobe at the
earliest, and the lanes are free about 121 cycles after the strobe. That is the shortest sample interval, against the
limit of 128.

In a state slot of six cycles every lane reads one ``s2`` word for the next slot and writes one ``s1`` and one ``s2``
word, which is twelve accesses on the two ports of the ``s2`` SRAM. Each accumulator holds its new state until its
write slot, so no staging buffer is needed. During the chain each lane reads one ``s1`` word every three cycles,
which fills both ports of the ``s1`` SRAM.

With ``LANES = 3`` a lane serves axes ``2l`` and ``2l + 1``. A head takes two cycles, so heads are taken at most
every other cycle. The two axes' chain products share the three-cycle slots (``10 + 3k`` and ``11 + 3k``), the
decoupling products of one actuator take two cycles and the tree adds them, and a state slot takes eight cycles.
Command 11 is launched at cycle 65 against the limit of 80, and the lanes are free about 163 cycles after the strobe
against the limit of 256. The three-lane build is synthesized and passes a short run, and is not laid out.

Shadow accesses from the register port use bank cycles that the schedule leaves free. The control word carries the
access, so the lanes need no arbitration of their own.

State clear
~~~~~~~~~~~

After a servo reset and on ``COMMAND.CLEAR`` the state controller writes zero to words 0 to 47 of both state SRAMs,
two words per cycle on each, in 24 cycles. The SRAMs have no reset, so without this the first set would start from
power-up states, and an integrator would keep that offset.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 38 8 22 32

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 6
     - 416.64 x 118.78
     - Coefficient bank of one axis
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - ``s1`` and ``s2`` states of all 48 biquads

Read data appears 5.1 to 5.4 ns (single-port) and 5.15 to 5.57 ns (two-port) after the clock at the slow corner. The
read register therefore sits at the pins with nothing in between, and its clock must arrive within 0.3 ns of the
SRAM's. The inputs need up to 1.4 ns of hold at the slow corner and 0.64 ns at the fast one, which hold buffers
supply. ``A_BM`` and ``B_BM`` are tied to all ones, ``A_DLY`` and ``B_DLY`` to 1 as the datasheet requires, and the
BIST inputs to 0. Every macro sits behind a wrapper (``srv_sram_sp``, ``srv_sram_tp``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_servo``
     - North pin
     - 7.1428 ns (140 MHz)
     - Everything except the register-port side
   * - ``clk_reg``
     - South pin
     - 20 ns (50 MHz)
     - ``srv_regport``, asynchronous to ``clk_servo``

In scan shift both clocks run at 40 ns. Scan is full, with eight chains in the ``clk_servo`` domain and one in the
``clk_reg`` domain, so no chain crosses a clock. Clock gates (``sg13g2_slgcp_1`` behind ``srv_clock_gate``) turn off
the trajectory buffer, the lane history and the queue storage when they are not written, and take ``scan_en`` as
their test enable.

Each reset pin passes through a three-flop synchronizer without reset in its own domain, for assertion and release.
The flops that drive an output port or an SRAM pin are cleared synchronously while the second or the third stage is
low, and the third stage is the asynchronous reset of every other flop of the domain. After the pin falls, the clear
acts at the third edge and the asynchronous reset just after it. After the pin rises, both end just after the third
edge, so the whole domain takes its first next values at the fourth. No port or SRAM pin therefore changes between
edges. ``test_mode`` bypasses the synchronizers. The strobe detector's flop has no reset and keeps sampling
``sample_strobe`` during a servo reset, so the first edge out of reset takes a strobe only if the input was low in
the cycle before (interface, section Resets).

The register port crosses by a four-phase request and acknowledge. The ``clk_reg`` side captures address, data and
direction into registers without reset and raises a request level. The servo side sees it through a two-flop
synchronizer, performs the access once, places read data in a register without reset and raises an acknowledge
level, which comes back through a two-flop synchronizer. The held registers are stable for at least two cycles of
the receiving clock before the synchronized level that qualifies them, so they need only a bound on their delay
(7 ns), not a synchronizer.

Each side's crossing flops are cleared synchronously by the other side's reset. The servo side stretches its reset
to eight cycles with an asynchronously set flop, so that the slower ``clk_reg`` always sees it, and each side passes
its reset indication through a two-flop synchronizer into the other clock. A reset of one side therefore never
changes a flop of the other side between its clock edges. The held address, data and read-data registers have no
reset at all.

Floorplan
---------

The die is a 2:1 rectangle. The SRAMs form two rows along the north and south core edges with their pins facing the
core. The north row holds the banks of axes 0 and 1, the ``s1`` SRAM and the bank of axis 2 (R0); the south row holds
the banks of axes 3 and 4, the ``s2`` SRAM and the bank of axis 5 (MX). One row is 3 x 416.64 + 702.83 = 1952.75 um
of macros plus three channels of at least 80 um, 2192.75 um in all, which is the narrowest core. The core is wider
than that because the 2:1 die is sized from the cell area (below).

Each lane's logic is placed in the band next to its own bank by a region. The front end lies on the west side next
to its pins, ``srv_decouple`` and ``srv_output_queue`` on the east side next to theirs, and the sequencer, gain
scheduler, state controller and register file in the middle between the two state SRAMs. The register-port pins
enter through the south channel between bank 4 and the ``s2`` SRAM, and the north pins through the north channels.
West and east pins lie between 200 um and 800 um from the south edge.

The macros take 6 x 49,488 + 2 x 96,267 = 489,462 um2. Revision B removes the north 12% of the height. The die was
sized for 55% utilization in revision B, which gives about 48% in revision A, because the two figures of 46% and 55%
cannot both hold (the review table, case 9). Utilization is the cell and macro area over the core area, without
fill. Up to release 1.1 the die was sized from the synthesized cell area times 1.29, the growth from synthesis to the
routed layout measured on revision B in run r07. The chip has since placed the block, so from release 2.0 on the
outline and every pin are fixed at release 1.1's figures in the table below, which the flow takes as settings, and
the pin check compares both revisions with release 1.1's abstracts. In revision B the north row moves down with the
edge and keeps its x positions, so the north pins keep their x and order and the west, south and east pins keep
their coordinates.

The first full synthesis (run r02) gave 955,517 um2 of cells after scan replacement, 58,802 logic cells without
buffers and ties (71,394 in all, with 8,069 flops and 83 clock gates), against the estimate of 0.70 mm2 and about
31,000 cells. Each lane came out at 8,500 cells rather than 3,000, mostly the 24 x 18 multiplier (about 2,300
cells), the nine-word history and the per-lane copies of the control word. The frozen RTL synthesizes to 962,104
um2, and the table gives the outline sized from it from run r08 on.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Revision
     - A
     - B
   * - Die (um)
     - 2701.50 x 1350.75
     - 2701.50 x 1188.66
   * - Core (um), lower left at (10.08, 7.56)
     - 2681.28 x 1334.34, 3.578 mm2
     - 2681.28 x 1171.80, 3.142 mm2
   * - Utilization after placement (run r08)
     - 45.1%
     - 51.3%

Because the cells need more room than planned, the channels between the macros are 243 um instead of 80 um, and
the lane bands reach under the neighbouring banks. A strip of 18.9 um along each SRAM row is kept free for the
state-SRAM read registers and the tie cells at the macro pins.

The three-lane build synthesizes to 42,600 logic cells (53,680 in all), only 28% fewer than six lanes, because each
lane then holds two banks, two histories and two sets of accumulators. Six lanes are kept: they meet the 128-cycle
sample interval, which three lanes cannot (163 cycles), and leave 11 cycles of latency margin.

Tie cells
~~~~~~~~~

Every flop has a reset pin, so the 6,889 flops without a reset have ``RESET_B`` tied high. The floorplan stage gives
every tied pin a tie cell of its own, which lets each tie follow its load through global placement. Right after
global placement, the loads of each kind are grouped and each group gets one shared tie cell at its center. A group
starts at the first free load in a serpentine scan of the core and takes the nearest free loads of the same kind
within 50 um (Manhattan) of it, up to 8 in all, which is the Liberty's default fanout limit and sign-off's. Tie
outputs have no timing arcs, so the only electrical figures on such a net are its fanout and capacitance: 8 reset
pins of 4.83 fF (``sg13g2_sdfrbpq_1`` at the slow corner, 5.41 fF at the fast one) and at most about 200 um of wire
come to under 90 fF, against the Liberty's default limit of 300 fF. The tie outputs carry 0.30 and 0.39 um2 of
diffusion, so the antenna rule leaves such a net far more wire than it has.
In revision A's global placement the 7,012 shared loads (6,889 flop resets and 123 other tied pins, the lockup
latches' resets among them) take 1,011 tie cells, and the longest tie net spans 134 um (half-perimeter).

Three kinds of tie stay one per pin. The SRAMs' tied inputs keep a tie cell each, placed in the strip right in front
of the pin with the read registers. The memory pin rows are the most crowded routing of the block, and a tie per pin
keeps each of these connections a stub of a few um instead of wires along the row. The SRAM inputs do have a slew
limit (0.38 ns at the fast corner, 0.60 ns at the slow one), but a tie output has no timing arc and the timer
computes no slew on it, so slew is no reason to keep them apart. The spare cells have ties of their own (below), so that a metal-only change can cut a spare loose without
touching the logic's ties. The scan-out ports are never tied, since the chain stitcher drives them.

SRAM pin diodes
~~~~~~~~~~~~~~~

The SRAMs' LEF abstracts hold none of the metal and gates inside the macros, so ``check_antennas`` and sign-off
judge a net into an SRAM pin without the macro's own wire, which takes up to 41% of the ratio limit of 200. Before
global routing, the route stage therefore puts an ``sg13g2_antennanp`` in the nearest free site beside every SRAM
input that logic drives, and beside every read-data flop input that an SRAM output drives: 432 and 320 diodes in
each revision. The diodes and those flops are locked while the legalizer moves the other cells aside, so each diode
stands in the first rows in front of its pin, within 18.2 um of it. The tied inputs get none, because each tie cell
stands in front of its pin and its drain protects that stub from Metal1 up. Hold repair can move an SRAM input onto
the new net behind its hold cell, so the route stage repeats the step after hold repair, and the repair rounds on the
routed database give a diode to any SRAM pin that their buffers leave without one within 25 um.

``make check-antennas`` judges the result on both final GDS files with a copy of the kit's antenna deck that is made
at run time. In that copy a driver or diode protects a layer only once that layer or a lower one joins it, and every
net is held to the cumulative ratios of 200 for metal and 20 for vias. It reads the SRAMs' own layout. The copy
measures a net a little above ``check_antennas`` (202.1 against 199.7 on one net), so a marker up to 10% over its
limit stands and is listed, and any other marker fails the check. Its self-test (``make check-antennas-self-test``,
in CI) draws an inverter with 363 um of Metal2 on its input. The check must fail it with no diode and with a diode
that only Metal3 joins, which the kit's unchanged deck passes, and must pass it with the diode joined by Metal1.
Without a diode, a shorter wire at 5% over the limit must stand and one at 15% over must fail.

Spare cells
~~~~~~~~~~~

A fix found after the masks are ordered should cost only metal and via masks. The block therefore carries clusters
of spare cells spread over the core, whose inputs are tied low and whose outputs are open. A cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
     - 2
     - inversion, or a weak constant high from a tied input
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2
     - one more term in a next-state or flag equation
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2
     - an and-or term, or a gated hold path
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold-value loop around a flop
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a comparison or parity bit
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - a repeater on a rerouted long net
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold repair on a changed path
   * - ``diode_a``, ``diode_b``
     - ``sg13g2_antennanp``
     - 2
     - an antenna repair on a rerouted net
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` on ``clk_servo``
     - 1
     - one more register, already clocked, reset and scanned
   * - ``flop_reg``
     - ``sg13g2_sdfrbpq_1`` on ``clk_reg``
     - 1
     - only in clusters within 75 um of a register-port flop

Each cluster also has three ``sg13g2_tielo`` cells for its 22 tied inputs (23 with ``flop_reg``). The cells stand in
rows of at most 17 um stacked on the cluster's place, the flop in the middle, so every spare lies within about 10 um
of the cluster's center and the distances below hold for each kind, not only for the center. The spare flop is the design's own scan
flop, so it joins the clock tree, the scan chain and the reset like any other register. Its ``D`` is tied low, its
clock pin is on the clock's root net (no clock gate), its ``RESET_B`` is on the domain's synchronized reset, so it
holds 0 after reset. The placement stage creates the spares first, then stitches the chains, then shares the ties,
so the stitcher puts each spare flop on the chain of its place like any other flop (chains 0 to 7 for ``clk_servo``,
chain 8 for ``clk_reg``). Spare flops sit on the clock's root net, so where a chain passes from a gated branch to a
spare and on, it gets a lockup latch each way. A flop taken by a later change is therefore already scanned and reset.
Every spare is named ``spare_<cluster>_<kind>`` (clusters ``c000`` up) and its ties ``spare_<cluster>_tie_<n>``, so
that later stages, the metal-only change and the checks find them by name.

The clusters are placed after global placement, in two passes over the placed cells. The first places clusters
until every cell of the control units lies within 75 um (Manhattan) of one: the sequencer, register file, register
port, state controller, decoupling unit, output queue, and the front end's framing (its set state machine, word
counts and framing flags, with the front-end gates of their fan-in cones). The file ``flow/spare_units.txt`` lists
them, and the flow and the spare check both read it. The second pass adds clusters until every other standard cell,
every pin, where the port buffers will stand, and every free place of the core on a 10 um grid lies within 150 um, so
the lane bands get the coarse spacing. The free places count because repair puts buffers where global placement left
none: the first trial placement had 56 buffers on the lane product buses in the empty zone between the front end and
the middle units, up to 252 um from a cluster. Each
pass picks, from free places on a 4 um grid, the place that reaches most of the cells still unreached, until none is
left. On an open area this ends up close to a staggered lattice, whose points reach a Manhattan distance with about
half the clusters of a square grid. Free places lie inside the core, outside every macro with its 6 um keep-out, and
outside the strips of 18.9 um in front of the memory pins. The passes aim 23 um and 10 um inside the limits, and count
cells by bins of 2 um and 4 um, to leave room for the legalization of the cluster and of the cells around it and for
the cells that later stages add. The spare check measures the distances again on the placed and on each final
database, from every standard cell (ties, fill and taps left out) to the center of a cluster's spare cells.

Revision A's passes make the list: 253 clusters, 131 of them from the first pass, 3,311 spare cells of 45,924 um2
and 759 ties of 5,508 um2, about 4% of the standard-cell area. That is well above the 1 to 2% that the content
alone would suggest, for three reasons. The control units lie in zones only 237 um high, where a 75 um reach needs
more clusters than an open area does, and about a dozen control cells that global placement pulls into the lane
bands each need a cluster of their own. The passes aim 23 um inside the 75 um limit, because legalization and the
tree stage's repair moved control cells by up to 18 um after global placement in the trial builds. And the free
places count, so the empty zones and channels get clusters too. The ties' saving (about 6,000 tie cells, 38,000
um2) pays for most of the spares, and both revisions stay in their utilization bands. The list names, for each cluster, the four cells next to it. Revision B runs the same two
passes on its own placement and gives each of its places to the cluster whose cells lie nearest to it in B, so that
a cluster serves the same logic in both revisions. A cluster that B does not need stands beside its cells, and the
stage stops if B needs more clusters than the list holds. Both revisions thus carry the same spares by name and
kind, each placed for its own floorplan.

The spare gates and the spares' ties and tie nets are marked ``dont_touch`` in the database, so the resizer neither
sizes, buffers nor removes them, and the flow's buffer removal takes only the rebuffer cells by name. The spare
flops stay free, because the clock-tree builder stops on a ``dont_touch`` sink (ODB-0370) and the resizer stops on
a ``dont_touch`` load of a net that it buffers (RSZ-3006, seen on the reset net). A spare flop in an empty area has a
long scan wire to the next flop of its chain, and repair upsized such flops in the first builds with spares. A
``sg13g2_buf_2`` beside each spare flop (``scan_buffer_spare_<cluster>_flop``) therefore drives its scan output, so
repair sizes the buffer and the flop keeps its cell. A flop taken by a later change gets its new loads on ``Q``
ahead of that buffer. The spare check compares every spare's cell in the final database with the list that the
placement stage wrote.

Power and clock tree
--------------------

Standard cells take power on Metal1 rails. TopMetal1 straps run north to south and Metal5 straps east to west, and
Metal5 also crosses the SRAMs' Metal4 supply pins. Signals use Metal1 to Metal5. TopMetal2 is left to the chip, which
feeds the block from TopMetal2 onto the TopMetal1 straps at the pitch stated in the integration notes. Each Metal5
strap is centred on a Metal1 rail of its own net, and the two straps of a pair lie one row apart, because the core
grid's via stacks leave Metal5 pads on every rail under a TopMetal1 strap.

The tree is rooted at the ``clk_servo`` pin in a north channel and reaches the flops and the eight SRAM clock pins.
The limits are 2.7 ns of insertion delay and 0.6 ns of skew at the slow corner in both revisions. We aim for 2.2 ns
and 0.3 ns.

Repeatable layouts
------------------

A metal-only change starts from a released layout exactly, so every layout stage must give the same database from
the same inputs, whatever folder the clone lies in and however make is called. ``scripts/compare_builds.sh`` writes
the DEF of each stage database of two build folders and compares them stage by stage. In run r16 it found revision
B's builds parting at detailed placement, on one flop's orientation: the tool's ``optimize_mirroring`` picks among
cells of equal gain in the order of their memory addresses, and those shift with the size of the environment and
the length of the working folder's path. The place, clock tree and route stages therefore call the flow's own
``mirror_cells`` (``flow/mirror.tcl``), which takes cells in database order and mirrors one only on a strict gain.
It gives the tool's wire length within 0.02%. The thread count stays fixed at 6 for every layout stage, since the
placer and router repeat a result only at the same count.

Timing models
-------------

Synthesis maps with the kit's standard-cell Liberty (revision 0.1.4). Every layout stage from scan insertion on, the
repair on the routed database, the hand-off views and the clock-tree check time with the copy that sign-off reads
(revision 0.1.3 in the flow's platform), at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the
kit's SRAM views at the same voltages (the fast one at -55 C). Both Liberty revisions give the same cells, functions and areas, so the
synthesized netlist, and with it the outline sized on its area, stays the one that the outline goal was set on;
0.1.4 reads the long lane paths 0.2 to 0.25 ns slower, and up to run r08 the layout stages repaired against it,
spending area on misses that sign-off did not see.

Repair before routing works to a setup margin of 0.25 ns, which covers what the placement estimates miss: in run r08
revision B lost 0.14 ns from the tree stage's estimate to extraction. Hold is repaired to 0.05 ns in both modes. The
repair stage on the routed database reads the extracted wires of both corners, with sign-off's capacitance scaling,
and repairs what is left to a setup margin of 0.08 ns, by delaying capture clocks at the register, sizing cells and
adding hold buffers next to their loads, never by a new net that carries a long wire. A logic cell at the top of
its drive range (the kit's logic cells end at size 1 or 2) that is slow into a large load on a failing path gets a
strong buffer right beside it, so that the long wire hangs on the buffer. Nets over the fanout limit only through
the router's antenna diodes, which sign-off does not count as loads, are left whole. Only the nets that it changes
get new global routes; every other net keeps its guide, and the detailed router routes all nets again from the
guides, so that slack moves by little between the repair's own timing and extraction. A second round repairs what
the first leaves on its own extracted wires, or copies the first when nothing is left. Since each of these rounds
routes the whole block again and so moves some nets, a third round routes only what it changes: a strong buffer
beside the slowest weak logic driver of each path that still fails, legalized with every other cell locked, and new
routes for the changed nets alone. It copies the second round when nothing fails. Its figures are meant to lie
within about 25 ps of sign-off's, and each run record gives both.

The extractor (OpenRCX, in the flow and in sign-off alike) rebuilds each routed wire's tree from its shapes, and it
can leave out a segment that continues another, collinear, at a point where several paths and vias meet, and with
it the pin at its end; the routing and LVS checks still pass. The third round also writes the wire of each net that
the timer finds partially annotated again, with each run of collinear segments on a layer as one segment, which
keeps the metal exactly and gives a network that reaches every pin (run r15, one spare tie net of revision B). The
stage fails if any such net is left.

Revision B closed with +0.008 ns of setup at sign-off in releases 1.0 and 1.1 (runs r11 and r12), on lane 2's
product path from ``product_target_copy_q`` into ``lane_product_q``, while new placements moved its worst slack by up
to 0.1 ns either way (runs r07 to r11). Most of the flops' tie cells lie in the lane bands, so sharing them frees room
just there, and the spares keep the coarse spacing in those bands. Revision B is judged at placement and after the
clock tree before it is routed.

Late changes
------------

Release 1.1 (symmetric command saturation, section Arithmetic) was patched into release 1.0's routed layout of each
revision: the changed registers' fan-in cones were copied from the new synthesized netlist, the dead gates removed,
and only the changed nets routed again, with release 1.0's placement, clock tree and pins kept. Releases 2.0, 3.0 and
3.1 are new places and routes, with the shared tie cells and the spare clusters above. The outline and pins stay
release 1.1's, since the chip has placed the block. ``make signoff`` builds it from the committed
files alone. Releases 1.0 and 1.1 are rebuilt from their own commits (README).

From release 2.0 on, a fix found after the masks are ordered is made in metal only, on the spare cells. Such a change
adds, removes, moves and resizes no cell and leaves the fill as it is. It keeps every base layer (active, poly,
contact, implants and wells) and may change Metal1 to Metal5 and Via1 to Via4. TopMetal1 and TopMetal2 carry only
the power grid and stay. A typical change runs as follows:

1. The fixed logic is mapped onto the cells of the nearest clusters. A gate in a flag's next state, say ``x = a &
   !b`` in place of ``x = a``, takes the cluster's inverter and NAND or NOR; an extra register on the command path
   takes its ``flop``, whose clock, reset and scan connections are already made. Where one cluster lacks a kind, a
   neighbour lends it, which on the lattice may stand up to twice the reach away (150 um in the control units, 300
   um in the lanes). A wider change, such as a 4-bit compare, takes several clusters.
2. On the routed database, the used spares' inputs are taken off their tie nets and joined to the new signals, their
   outputs to the loads, and the loads' old drivers cut. A taken flop keeps its ``SCD``, ``SCE`` and chain output, so
   the chain is unchanged, and its ``Q`` gets the new loads as well as the next flop's scan input. A flop that must
   not be reset has its ``RESET_B`` moved to the output of the cluster's inverter, whose input is already tied low.
   The spare flop resets to 0, so a register that must reset to 1 takes both inverters around it. No spare runs on
   an inverted clock.
3. Only the touched nets lose their wires and are routed again incrementally (global route from the stored guides,
   then detailed route), as for release 1.1's patch. The detailed router also moves neighbouring wires, so either
   the untouched nets are held as special wires while the changed ones are routed, or the whole of sign-off's
   timing is run again on the result, which it is in any case.
4. A hold miss on a changed path is mended by the cluster's delay cell, or by the buffer, put in series on the
   failing input. An antenna miss on a rerouted net gets one of the cluster's diodes on that net, or a jump to a
   higher layer. Both are metal connections to cells that already exist, while ``repair_antennas`` and hold repair
   would add cells and must not run. The filler cells stay as they are, and the flow inserts no metal fill.

Sign-off then judges the change with ``[frozen]`` against release 2.0's databases, keeping the base layers, placement,
clock tree, pins and outline.

Release 2.1 on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``CTRL.HALT_ON_FAULT`` (interface, section Address map) as such a change. Its logic is one register
and six gates, taken from the two clusters nearest the register file's CTRL logic, whose flops stand 34 um and 45 um
from the ``ctrl_enable`` flop in revision A after the clock tree. ``c124`` gives the register and its next-state
multiplexer, and ``c103`` the other five gates. The file ``eco/halt_on_fault.txt`` names every pin that the change
connects, and the stage reads nothing else about the logic. Existing nets are named there by a pin of release 2.0's
layout, so the same file serves both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Function
     - Spare
     - Logic
   * - ``HALT_ON_FAULT``
     - ``spare_c124_flop``
     - the register, ``D`` from the multiplexer below; clock, reset, scan input, scan enable and scan buffer stay
   * - next state
     - ``spare_c124_mux2``
     - ``write_ctrl ? access_wdata[1] : HALT_ON_FAULT``
   * - fault term
     - ``spare_c103_oai21``
     - ``!((ev_overrun | ev_met_framing) & HALT_ON_FAULT)``
   * - kept enable
     - ``spare_c103_nand2``
     - ``!(old ENABLE next state & fault term)``
   * - ``ENABLE`` next state
     - ``spare_c103_aoi21``
     - ``!((HALT_ON_FAULT & ev_trj_framing) | kept enable)``, to the ``ctrl_enable`` flop's ``D``
   * - CTRL read select
     - ``spare_c103_nor2``
     - ``!(address is not CTRL | not a read in EXECUTE)``, from ``u_regfile._1160_`` and ``u_regfile._748_``
   * - read data bit 1
     - ``spare_c103_mux2``
     - ``select ? HALT_ON_FAULT : old bit 1``, to ``rsp_rdata[1]``'s ``D``

The events are the nets that feed the ``FLAGS`` flops, so ``ENABLE`` clears at the edge at which the flag sets.
Release 2.0 returns 0 in bit 1 of a CTRL read, so the read multiplexer gives exactly the old value or the register.

``make metal`` (and ``metal-b``) makes the change in three stages, each hashed like the others:

1. ``metal-before`` unpacks release 2.0's final DEF of the revision from the archive that ``eco/bases.txt`` names,
   stops unless its SHA-256 is the one recorded there, and extracts it for the timing before the change.
2. ``metal-route`` reads that DEF, moves the pins as the mapping file says, and takes the wires off every net that
   changes. Every other net becomes special, with its shapes as special wires, so the router cannot move it. The
   changed nets are then routed globally and in detail, whole, including the event nets that run from the front
   end to the register file. A taken spare's output was open in the base, so other nets may run across it; a net
   with Metal1 or Metal2 over such a pin is routed again with the changed ones, and so is a held net that a
   routing violation names, in a new session from the base. Both are listed as released nets.
3. ``metal`` splices the changed nets' wiring and any new via into the base DEF, writes each changed net's wire
   with its collinear runs merged (``merge_collinear_segments``, as in the third repair round), and compares the
   result with the base. A net that extraction still finds partly annotated is written so too, in a second session
   from the spliced DEF. It then writes ``6_metal.*`` with the same views as the repair rounds, and the target
   copies them onto ``6_final.*`` for the GDS, the views and sign-off.

The comparison (``flow/metal_def.py compare``) fails on any difference in the outline, rows, tracks, cells and their
places, pins, special nets, regions, or in the connections, segments, vias and patches of any net that the change does
not list, and on any changed net that uses a layer above Metal5. ``make check-metal-self-test`` moves one segment of
an untouched net in a copy of revision A's result and must see the comparison fail. ``make check-metal-cones``
evaluates the next state of the three changed registers in each revision's netlist over every value of their inputs
against the RTL's equations, and its self-test swaps the read multiplexer's inputs. The stage also fails on a routing
violation, an antenna violation, a net that extraction leaves partly annotated, or negative slack through a changed
net. A hold miss is mended by a cluster's delay cell in series and an antenna miss by a cluster's diode, each one more
line in the mapping file.

Verification
------------

The testbench in ``tb/`` is self-checking and compares every command, flag and register read with the reference
model. Its runs are listed in ``design.json``. The workload run offers a set every 128 cycles and prints the loop latency
and the sample interval, which the specification's goals read. The design review table names the run that covers
each finding.

Halt on fault
~~~~~~~~~~~~~

The program ``halt`` covers ``CTRL.HALT_ON_FAULT`` (interface, section Halt on fault). It runs each of the three
faults with the bit at 0 and then at 1, restarts after each halt with ``CTRL`` = 0x3 while the flag is still set, and
shows that a clamped head error leaves ``ENABLE`` alone. It ends with a register-port reset and a servo reset during
traffic, each with a read of ``CTRL`` held from the first cycle after the reset, which must return 0x3 and 0. Besides
the reads of ``CTRL``, ``FLAGS``, ``STATUS`` and the status pins, the testbench watches ``status_enabled`` in every
cycle. With the bit set, an overrun or framing flag that rises must take ``status_enabled`` down in the same cycle,
and ``status_enabled`` may fall only while one of those flags is set. This relies on ``status_enabled`` and the flag
pins following their register bits with the same delay, which every halt in the run confirms.

The meetings in the interface, section Where requests meet, need a write that the servo side performs in a known
cycle. The testbench cannot see that cycle, so it measures two delays earlier in the same run and works from them:

- from the first ``clk_reg`` edge of a write to the cycle in which ``status_enabled`` takes the written ``ENABLE``
  (``CTRL``), or in which a flag pin that the write clears falls (``FLAGS``),
- from a strobe to the rise of the overrun or framing flag that it causes.

A write is timed only when the port has been idle for 12 ``clk_reg`` cycles and its first edge lies at least 1 ns
from every ``clk_servo`` edge, so that the request synchronizer takes it at a known edge. The operation ``MEET``
launches a write from such an edge and drives the strobe of the fault, holding the set's words until after it, so
that the flag is set a given number of cycles from the write. It fails when the flag rises or the write shows in
another cycle than planned, and it prints both cycles. The delay from strobe to flag depends on the shape of the
malformed set, so the program clears the flags and runs a plain fault of the same shape before each meeting.

.. list-table::
   :header-rows: 1
   :widths: 36 20 18 26

   * - Write, and ``HALT_ON_FAULT`` before it
     - Fault
     - Fault's cycle
     - Outcome
   * - ``CTRL`` = 0x1, bit at 1
     - Overrun
     - One before
     - ``CTRL`` 0x1
   * - ``CTRL`` = 0x1, bit at 1
     - Overrun
     - Same
     - ``CTRL`` 0x0
   * - ``CTRL`` = 0x1, bit at 1
     - Overrun
     - One after
     - ``CTRL`` 0x1
   * - ``CTRL`` = 0x1, bit at 1
     - Metrology framing
     - Same
     - ``CTRL`` 0x0
   * - ``CTRL`` = 0x3, bit at 1
     - Trajectory framing
     - Same
     - ``CTRL`` 0x2
   * - ``CTRL`` = 0x3, bit at 0
     - Trajectory framing
     - Same
     - ``CTRL`` 0x3
   * - ``FLAGS`` = 0x02 with ``MET_FRAMING`` set, bit at 1
     - Metrology framing
     - Same
     - ``FLAGS`` 0x02, ``CTRL`` 0x2
   * - ``FLAGS`` = 0x02 with ``MET_FRAMING`` set, bit at 1
     - Metrology framing
     - One before
     - ``FLAGS`` 0, ``CTRL`` 0x2

Note that a fault on a flag that is already set shows no edge of its own. In the seventh row neither the write nor
the fault changes a pin, so its timing rests only on the plain fault just before it.

On release 2.0's RTL, with this release's testbench and programs, the program fails at its first read of the bit
(bench class)::

    BENCH FAIL read of 0x0004 returned 0x00000000, expected 0x00000002 under mask 0xffffffff (94508.217 ns, servo cycle 13231)

We also altered release 2.1's register file by hand in six ways, in copies outside the repository, and ran the
program on each. Every copy fails it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Alteration
     - First failure
   * - A ``CTRL`` write wins over a fault in its cycle
     - ``read of 0x0004 returned 0x00000001, expected 0x00000000`` (overrun in the write's cycle)
   * - The halt comes one cycle after the flag
     - ``overrun or framing flag rose with HALT_ON_FAULT set while status_enabled stayed high``
   * - The halt is judged with the bit being written
     - As the first row, and ``read of 0x0004 returned 0x00000002, expected 0x00000003`` with the bit at 0 before
   * - The servo reset sets the bit
     - ``read of 0x0004 returned 0x00000002, expected 0x00000000`` after the servo reset
   * - ``SAT_ERROR`` halts as well
     - ``status_enabled fell with HALT_ON_FAULT set and no overrun or framing flag``
   * - A metrology framing error does not halt
     - ``overrun or framing flag rose with HALT_ON_FAULT set while status_enabled stayed high``

A testbench whose measured write delay was increased by one cycle placed the meetings one cycle late and failed with
``read of 0x0004 returned 0x00000000, expected 0x00000001``, so a mistimed meeting cannot pass unseen.

Strobe across a servo reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input ``sample_strobe`` is a level, and the program ``strobe_held`` drives it as one: high for 300 of every 600
cycles, through the testbench's ``STROBE_LEVEL`` op, which also checks ``met_ready`` and ``trj_ready`` at the first
edge after the rise. Head error 0 of sample k is 1,000 k on a page that passes each head error straight to two
actuators, so command 0 names the sample that a set took. The program runs three servo resets:

- the input high across the reset, from 190 to 200 cycles after a strobe, then ``CTRL`` = 0x1 while it is still
  high. No strobe may be taken at the release, so the next rise opens a set with ``met_ready`` low at the first edge
  and takes its own sample, with no overrun.
- the input low until the reset ends and high from the fourth edge after ``rst_servo_n`` rises. That edge is a strobe
  with ``ENABLE`` at 0, so its sample is lost, and its words, which the sources offer after the strobe of the next
  set, are dropped.
- the input low when the reset begins and rising at the second edge after ``rst_servo_n`` rises, while the servo side
  is still in reset. No strobe is taken, and the next set takes its own sample.

A front end whose strobe detector is cleared in reset takes a strobe at the fourth edge in the first and third
cases. It fails the program with six and three lanes, first with
``{trj_ready, met_ready} 11 at the first edge after the strobe, expected 10`` and then
``act command 625: expected index 0 data 0x00bb8, got index 0 data 0x00fa0``, the set taking sample 4 in place of
sample 3. A scratch program with only the third case fails the same way (command 0 reads 11,000 for 10,000). A
detector that resets to 1 fails the second case (``{trj_ready, met_ready} 10 ... expected 11``).

The testbench counts the rise during the reset as a strobe that opened no set, which changes no port check but
leaves the state clear after that reset unjudged. A rise at the first or third edge after ``rst_servo_n`` rises, or
while the pin is low, is not run. The lost sample itself shows in no register, only in the next set's ready outputs
and commands.

Mutants
~~~~~~~

The draw of the RTL with lost-sample counts left six survivors with the programs up to ``position``. Three of them
are caught by the checks in the first table, which the testbench and the programs ``lost_limit``, ``origins`` and
``reset_clear`` add. The other three change no output, for the reasons in the second table, as does a fourth that
the draw of the present RTL leaves. The design is not changed for them. The last row of the first table is a
mutant from outside the draws, a wrong reset value of ``status_saturation``, and the check that catches it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Mutant caught, and its first failure
   * - ``origins``: sets with ``X_ORIGIN`` = 0x5A5A5A5A and ``Y_ORIGIN`` = 0x3C3C3C3C and then their complements,
       ``SHIFT`` 0 and head readings that put both coordinates inside the grid, so that every origin bit moves
       ``GRID_X`` or ``GRID_Y`` at 0 and at 1. A third set uses ``X_HEAD`` 14 and ``Y_HEAD`` 12, which select
       head 11.
     - Bit 19 of the copied ``Y_ORIGIN`` stuck at 0 (``y_origin_q[19]``, ``srv_frontend.sv`` line 484):
       ``read of 0x0024 returned 0x0001c000, expected 0x00009c40``
   * - ``lost_limit``: 256 strobes with ``ENABLE`` at 0, and later 256 overrun strobes while the commands of a set
       wait, each time with no words offered, so that both counts hold at 255 (interface, section Overrun). After
       each, the sources offer the words of 255 lost samples after the strobe that opens the next set and ahead of
       its own words, so the set must drop exactly 255 samples and take its own. The program breaks the source
       limit of that section on purpose, to check the hold.
     - Bit 5 of the constant 255 inverted in the metrology count (``met_lost_kept``, ``srv_frontend.sv`` line 260).
       The count falls to 223, and the set takes the heads of the 224th lost sample:
       ``act command 13: expected index 0 data 0x00b15, got index 0 data 0x022e8``
   * - Testbench, after every servo reset: ``status_busy`` is high for exactly 26 cycles from the fourth
       ``clk_servo`` edge after ``rst_servo_n`` rises, which is the state clear alone (interface, sections Ports
       and Resets). A strobe before that pulse or another reset during it leaves the pulse unjudged.
       ``reset_clear`` resets the servo side a second time at the eighth edge after a release, in the middle of
       the clear, and runs a set on zero states after it. It also strobes during a clear written to ``COMMAND``,
       which must be an overrun.
     - ``clear_running_q`` never reset (``srv_state_ctrl.sv`` line 85). Without its reset the flop takes the
       clear's start during the reset itself, where ``CLEAR_PENDING`` is already 1, so every clear after a servo
       reset ends a cycle early. Every run fails at its start-up reset:
       ``status_busy high for 25 cycles from the fourth edge after rst_servo_n rose, 26 for the clear``
   * - Testbench, in every servo reset: ``status_enabled``, ``status_busy``, ``status_overrun``,
       ``status_framing`` and ``status_saturation`` are low from the fourth ``clk_servo`` edge after
       ``rst_servo_n`` falls to the third edge after it rises, the same window in which ``met_ready``,
       ``trj_ready`` and ``act_valid`` must be low (interface, section Resets).
     - ``status_saturation`` reset to 1 (``srv_regfile.sv`` line 315). Every run fails in its start-up reset:
       ``status pins 00001 (enabled, busy, overrun, framing, saturation) not low during servo reset or within two
       cycles of its release`` at servo cycle 4

The other parts of these programs were run on copies of the front end altered by hand outside the repository, and
each copy fails. Without its hold at 255, the count of samples lost during a set makes ``lost_limit`` take a lost
sample's words (``act command 37: expected index 0 data 0x04301, got index 0 data 0xfea09``). With ``X_HEAD`` above
11 selecting head 10, ``origins`` reads ``GRID_X`` as 0 where 0xE678 is expected. A strobe during a clear that
opens a set makes ``reset_clear`` fail on unexpected commands.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why no output changes
   * - Carry term of column 46 of lane 4's accumulate adder stuck at 0 (``generate_bit[196]``, ``srv_adder.sv``
       line 31)
     - The term carries the generate of columns 40 to 43 through the propagates of 44 to 46, and only sum bit 47
       depends on it. It is 1 only for a negative base with a scaled product that has a one in bits 40 to 43 and
       zeros in bits 44 to 46, where the true sum is already beyond 40 bits. The wrong bit 47 leaves it beyond, and
       bit 50 keeps its carry, so the clamp, its sign and ``SAT_ACC`` come out the same. We enumerated bits 39 to 50
       of both operands and the carry into bit 39 (8,192 cases): the sum differs in 480 of them, the clamped result
       in none.
   * - Register file's ``start`` inverted for ``access_write`` (``srv_regfile.sv`` line 205)
     - The mutant copies ``hold_write`` at every edge but the start edge, so DECODE sees the copy from the edge before
       start and EXECUTE the copy from the edge after it. ``hold_write`` changes only at a capture, which raises the
       request level at the same ``clk_reg`` edge, and that level needs two ``clk_servo`` edges through its
       synchronizer before start. Both copies are therefore taken after the capture. The next capture waits for the
       acknowledge to return, or after a register-port reset for the sixth ``clk_reg`` edge after the pin rises, long
       after the servo side, which drops the request within three cycles of the reset, has left EXECUTE.
   * - ``trj_lost_done`` inverted in ``trj_dropping_next`` (``srv_frontend.sv`` line 268)
     - The mutant changes ``trj_dropping_next`` only while the trajectory count is 1, and ``trj_ready`` takes that
       value only in Idle and Busy and, in Open, once the set has taken words of its own. The count is 0 in all
       of these, because a set takes its own words only at count 0, the counts rise during a set only when it
       ends, and a set that ends with a lost sample counted enters Discard. In Discard and at the strobe that
       opens a set, ``trj_ready`` is 1 either way. We proved it with SymbiYosys (``abc pdr``) on a copy of the
       front end outside the repository, with every input free and an assertion that the next ``trj_ready`` is
       the same with and without the mutant. The proof passes in 6 s, and the same setup asserting
       ``trj_dropping_next`` itself finds a counterexample at once, so the changed term is reached.
   * - Lane 3's ``acc_y`` bit 18 stuck at 1 on its hold input (``y_q[2]`` of slice 2, ``srv_lane.sv`` line 682)
     - The hold input sets what the flop keeps from the second cycle after a write, and nothing reads ``acc_y``
       then. The ``b0`` product of biquad k + 1 and the ``x_8`` history write issue three edges after the ``b0``
       product they read, which writes ``acc_y`` five edges after its own issue, so ``y_k`` is taken at cycle
       13 + 3k, one cycle after it lands. No control word adds to ``acc_y`` as its base, and no head or gain word
       can meet the chain, because heads need the front end in Open and the front end leaves Busy only after the
       run. We proved with SymbiYosys (``abc pdr``), on a copy of the whole block outside the repository with
       every input free and the SRAM read data, the register-port side and the saturation flags cut free, that
       every read of each of the 30 ``acc_y`` slices follows a write at the edge before. The proof passes in
       68 s with six lanes and 87 s with three. Asserting a write two edges before the read fails at step 63. A
       copy whose ``x_8`` history write issues one edge later fails at step 83, and with that late write the
       mutant fails all twelve runs, so the programs do read a held bit 18 of 0 when the timing allows it.

The tool's own proof settles a carry term of lane 4's multiplier adder in the run below. Its proof of lane 3's
``acc_y`` hold reaches its limit of eight time frames undecided, so the draw on commit e978b3f counts that mutant
as a survivor (last row of the table above).

Two further draws (``--seed 2`` and ``--seed 3``) leave survivors only in logic that the front-end changes did not
touch: carry and propagate terms of the state rounding adders, lane registers of states, data, products and preload
words and their enables, ``u_regport.capture`` for ``hold_wdata``, a state word select of the sequencer, the gain
scheduler's ``start_q`` for ``fraction_y_q``, and in the front end only ``sat_feedforward_q``, whose clamp no program
reaches (no program offers a feedforward beyond 24 bits).

Figures
~~~~~~~

Mutants from ``signoff run signoff/cabimas_a.toml --only lock,design,bench,mutants -j 4``, bench and coverage from
``signoff run signoff/cabimas_a.toml --only lock,design,bench,coverage -j 3``, both on the RTL and testbench of
commit e978b3f with the nineteen programs described here:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Bar
     - Result
   * - Bench
     - 12 runs at most, 40 s together
     - 12 runs pass in 5.2 s of simulation
   * - Coverage
     - 90% of lines and of branches
     - 98.4% of lines (1,158 of 1,177), 96.5% of branches (463 of 480)
   * - Mutants, all modules
     - 26 of 30
     - 28 of 30 (1 more proved equivalent)
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20 (1 more set aside)

The sign-off runs of commit 25e1766 (run r21), whose testbench also holds the status pins low in a servo reset, give
the same coverage and mutant figures in both revisions, with the same survivors. The two further draws of commit
e978b3f's sources give these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - ``--seed 2``
     - 26 of 30
     - 16 of 20
     - 8, ``sat_feedforward_q`` the only one in the front end
   * - ``--seed 3``
     - 26 of 30
     - 18 of 20
     - 6, none in the front end

In the coverage run, the front end misses only the feedforward clamp. The three-lane build passes ``lanes3_short``,
``lost_samples``, ``enable_drop``, ``position`` and ``strobe_held`` (``scripts/sim_lanes3.sh``), and ``lost_limit``, ``origins`` and
``reset_clear`` when they are named to it. Gate-level simulation, the four-state check and revision B's function
classes were not run for these figures. The program ``halt`` is written for six lanes and is not run on the
three-lane build.
