Integration notes
=================

Cabimas-SRV is delivered as one flat hard block in two outline revisions. Revision A is the chip's baseline.
Revision B is the same netlist in an outline with the north 12% of the height removed, for the floorplan in which the
trace-memory block grows. Both carry the same pins on the west, south and east edges at the same coordinates, and the
same north pins in the same order and x positions.

Release 3.2 is the delivered layout, a place and route of both revisions. It has release 3.1's netlist, placement and
clock tree, and a diode beside every SRAM input that logic drives and beside every flop that an SRAM output drives
(plan, section SRAM pin diodes). The block carries clusters of spare cells for later fixes in metal only and shares
its tie cells (plan, sections Tie cells and Spare cells). Its outline, pins and power grid are release 1.1's, because
the chip has placed the block by release 1.1's abstracts, and the pin check holds both revisions to those abstracts.

Run r21 built release 3.2 from synthesis to the hand-off views (``make views views-b``) in an empty build folder:
placement, clock tree, routing, three repair rounds on the routed database and GDS. Its placement and clock tree are
those of release 3.1 exactly, while the diodes, routes and repairs differ. The project's own checks (utilization,
pins, clock tree, scan shift, spares, four-state reset, views, feed points and the strict antenna check) ran on r21's
final databases and passed in both revisions, and sign-off of those databases gave SIGNOFF PASS in both revisions
with ``--record`` and with ``--release``. Sign-off runs its DRC without the kit's extra rules, which it leaves out for
a design of over 10,000 cells. Run r22 built release 3.2 again in the same way, and its abstracts and timing models of
both revisions are byte for byte those of r21, which are the committed views. Every figure on this page is release
3.2's and names its run: sign-off's figures and the committed views are r21's, and the figures that the project's own
scripts read from the final databases are r22's.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Revision
     - Die (um)
     - Core (um), lower left at (10.08, 7.56)
     - Utilization, placed and routed (run r22)
   * - A
     - 2701.50 x 1350.75
     - 2681.28 x 1334.34
     - 45.75%, 49.81%
   * - B
     - 2701.50 x 1188.66
     - 2681.28 x 1171.80
     - 52.05%, 56.43%

The die and core are those of r22's final databases. Utilization is the cell and macro area over the core area,
without fill. The specification asks for about 46% in A and 55% in B. Both cannot hold, so the die is sized for 55% in
B (the plan, section Floorplan). The project's own check holds the routed figure to 46.0 to 50.0% in A and 53.0 to
57.0% in B. The placed figures are the placement stage's own, and the routed ones were measured with that check on the
final databases, which it passes in both revisions. The routed area includes the clock tree, the repairs, the
diodes at the SRAM pins, the spare cells and the shared ties.

All 209 signal pins are rectangles 0.20 um wide along the edge and 0.72 um deep, touching the die's edge. They lie on
Metal3 on the west and east edges and on Metal2 on the south and north edges. The north pins lie at the north edge of
each revision, from y = 1350.03 to 1350.75 um in A and from 1187.94 to 1188.66 um in B. The west and east pins lie
between 204 and 796 um, inside the lower 88% of A's height.

We compared the pins of the final databases (run r22) with ``scripts/compare_pins.py`` (``make check-pins``). Revision
B keeps every west, south and east pin of A exactly, and the north pins in their order and x positions, 162.09 um
lower with the edge. Each revision's die and all 211 pins, VDD and VSS included, are exactly those of release 1.1's
abstract of the same revision. The first table is the script's summary of r22's two abstracts. Its ranges are those of
the pin shapes, so they reach 0.10 um past the outermost centres in the second table.

.. table:: Pins by edge in the abstracts (run r22, equal to release 1.1's)

   =====  ====  ======  ========================  ========================  ================
   Edge   Pins  Layers  Along the edge in A (um)  Along the edge in B (um)  A and B
   =====  ====  ======  ========================  ========================  ================
   West   70    Metal3  204.020 to 796.000        204.020 to 796.000        identical
   South  85    Metal2  1091.420 to 1323.940      1091.420 to 1323.940      identical
   East   26    Metal3  211.580 to 788.440        211.580 to 788.440        identical
   North  28    Metal2  445.340 to 2258.980       445.340 to 2258.980       same order and x
   =====  ====  ======  ========================  ========================  ================

The second table gives each pin's centre along its edge, as y above the die's south edge for the west and east pins
and as x from the die's west edge for the south and north pins. Bus bits rise with the coordinate.

.. Pin table: pin centres of run r22's final databases of both revisions, which are exactly release 1.1's
   (make check-pins against release 1.1's abstracts).

.. list-table:: Signal pins (run r22, both revisions)
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Pins
     - Layer
     - Centre along the edge (um)
   * - West
     - ``met_valid``
     - Metal3
     - 204.12
   * - West
     - ``met_last``
     - Metal3
     - 212.94
   * - West
     - ``met_data[0]`` to ``met_data[31]``
     - Metal3
     - 221.34 to 487.20
   * - West
     - ``met_ready``
     - Metal3
     - 495.60
   * - West
     - ``trj_valid``
     - Metal3
     - 504.42
   * - West
     - ``trj_last``
     - Metal3
     - 512.82
   * - West
     - ``trj_data[0]`` to ``trj_data[31]``
     - Metal3
     - 521.22 to 787.08
   * - West
     - ``trj_ready``
     - Metal3
     - 795.90
   * - South
     - ``reg_addr[0]`` to ``reg_addr[15]``
     - Metal2
     - 1091.52 to 1133.28
   * - South
     - ``reg_write``
     - Metal2
     - 1135.68
   * - South
     - ``reg_req``
     - Metal2
     - 1138.56
   * - South
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - Metal2
     - 1141.44 to 1226.88
   * - South
     - ``clk_reg``
     - Metal2
     - 1229.76
   * - South
     - ``rst_reg_n``
     - Metal2
     - 1232.64
   * - South
     - ``reg_ack``
     - Metal2
     - 1235.52
   * - South
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - Metal2
     - 1237.92 to 1323.84
   * - East
     - ``act_ready``
     - Metal3
     - 211.68
   * - East
     - ``act_valid``
     - Metal3
     - 234.78
   * - East
     - ``act_index[0]`` to ``act_index[3]``
     - Metal3
     - 257.88 to 326.76
   * - East
     - ``act_data[0]`` to ``act_data[19]``
     - Metal3
     - 349.86 to 788.34
   * - North
     - ``scan_in[0]`` to ``scan_in[3]``
     - Metal2
     - 445.44, 504.00, 563.04, 621.60
   * - North
     - ``scan_out[0]`` to ``scan_out[3]``
     - Metal2
     - 474.72, 533.28, 592.32, 650.88
   * - North
     - ``sample_strobe``
     - Metal2
     - 1102.08
   * - North
     - ``status_enabled``
     - Metal2
     - 1125.60
   * - North
     - ``status_busy``
     - Metal2
     - 1149.12
   * - North
     - ``rst_servo_n``
     - Metal2
     - 1172.64
   * - North
     - ``clk_servo``
     - Metal2
     - 1196.16
   * - North
     - ``scan_en``
     - Metal2
     - 1219.20
   * - North
     - ``test_mode``
     - Metal2
     - 1242.72
   * - North
     - ``status_overrun``
     - Metal2
     - 1266.24
   * - North
     - ``status_framing``
     - Metal2
     - 1289.76
   * - North
     - ``status_saturation``
     - Metal2
     - 1313.28
   * - North
     - ``scan_in[4]`` to ``scan_in[8]``
     - Metal2
     - 2047.68, 2094.72, 2141.76, 2188.32, 2235.36
   * - North
     - ``scan_out[4]`` to ``scan_out[8]``
     - Metal2
     - 2071.20, 2118.24, 2165.28, 2211.84, 2258.88

.. End of the pin table.

Clocks
------

``clk_servo`` (140 MHz) enters on the north edge and ``clk_reg`` (50 MHz) on the south edge. The two are
asynchronous. The specification limits the servo clock's insertion delay to 2.7 ns and its skew to 0.6 ns at the slow
corner in both revisions. The chip balances the servo clock leaves of this block with those of the metrology and
amplifier-link blocks, which exchange data with it synchronously. For that the table gives, at both corners, the
arrival of the rising edge at the block's leaves, counted from the block's clock pin.

.. Rows generated by scripts/clock_arrivals.tcl (make clock-table) from run r22's final databases.

.. list-table:: Clock arrival at the leaves in ns (run r22)
   :header-rows: 1
   :widths: 12 10 9 11 11 9 16 22

   * - Clock
     - Revision
     - Corner
     - Earliest leaf
     - Latest leaf
     - Skew
     - Mean of the registers
     - SRAM clock pins
   * - ``clk_servo``
     - A
     - slow
     - 1.741
     - 2.220
     - 0.479
     - 1.968
     - 1.741 to 2.001
   * - ``clk_servo``
     - A
     - fast
     - 0.790
     - 0.994
     - 0.204
     - 0.886
     - 0.792 to 0.905
   * - ``clk_servo``
     - B
     - slow
     - 1.930
     - 2.375
     - 0.445
     - 2.108
     - 1.960 to 2.183
   * - ``clk_servo``
     - B
     - fast
     - 0.865
     - 1.052
     - 0.186
     - 0.943
     - 0.884 to 0.977
   * - ``clk_reg``
     - A
     - slow
     - 0.896
     - 0.962
     - 0.065
     - 0.913
     -
   * - ``clk_reg``
     - A
     - fast
     - 0.359
     - 0.392
     - 0.033
     - 0.370
     -
   * - ``clk_reg``
     - B
     - slow
     - 0.768
     - 0.796
     - 0.028
     - 0.780
     -
   * - ``clk_reg``
     - B
     - fast
     - 0.312
     - 0.337
     - 0.025
     - 0.328
     -

The figures were read from r22's final databases with sign-off's standard-cell Liberty and each corner's parasitics,
one corner at a time. Each leaf's arrival is taken midway between its early and late arrival under the 5% derate, as
the port budgets count it, and the mean is the one that sign-off's ``mean_clock_arrival`` gives. The ``clk_servo``
leaves are 8,507 flops (248 spare flops among them), the lockup latches (115 in A, 116 in B) and the ten SRAM clock
pins (``A_CLK`` of the six banks, ``A_CLK`` and ``B_CLK`` of the two state SRAMs). In B the SRAM pins lie inside the
range of the flops at both corners. In A the ``A_CLK`` of ``u_s2_ram`` is the earliest leaf at the slow corner, 20 ps
before the earliest flop, and at the fast corner the SRAM pins lie inside the range of the flops. With the derate
applied, the earliest early arrival and the latest late arrival are 1.654 and 2.331 ns (A, slow), 0.751 and 1.044 ns
(A, fast), 1.834 and 2.494 ns (B, slow) and 0.822 and 1.104 ns (B, fast). ``clk_reg`` reaches 116 flops (25 spare
flops among them).

The project's own clock-tree check (``make check-clock``, with the slow corner's parasitics) read the same slow-corner
figures from the final databases and passed in both revisions, with an insertion delay of 2.220 ns (A) and 2.375 ns
(B) against the limit of 2.7 ns. The servo skew of 0.479 ns (A) and 0.445 ns (B) leaves 121 ps and 155 ps to the 0.6
ns limit.

The mean of the registers is the reference of the port budgets (next section). The chip's tree should deliver the
edge to the neighbours' port registers at this mean, at both corners.

Port budgets
------------

A budget is the part of the cycle that lies outside the block. It counts from the mean clock arrival at the block's
registers, not from the clock pin, because the chip balances these leaves with its neighbours. The constraints get
that reference from ``at_mean_arrival``, a procedure of the sign-off tool's ``sdc.tcl``. On a built tree (with
``::clock_tree_built`` set to 1) it names the register whose arrival lies nearest the mean at every corner, and the
constraints pass it as ``-reference_pin``. The mean is taken over the flops and latches, midway between early and late
arrival, and the SRAM clock pins and clock gates are left out. Before the tree exists the budgets count from the clock
pin.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Clock
     - Budget outside, in and out
   * - ``met_valid``, ``met_last``, ``met_data``, ``met_ready``
     - ``clk_servo``
     - 3.2 ns
   * - ``trj_valid``, ``trj_last``, ``trj_data``, ``trj_ready``
     - ``clk_servo``
     - 2.9 ns
   * - ``act_valid``, ``act_index``, ``act_data``, ``act_ready``
     - ``clk_servo``
     - 3.6 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 8 ns of 20 ns
   * - ``sample_strobe``, ``status_*``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_servo``
     - Half the period, 3.571 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - Half the period, 10 ns
   * - ``rst_servo_n``, ``rst_reg_n``
     - ``clk_servo``, ``clk_reg``
     - None needed. The timing views keep half the period, which the synchronizer's first flop meets.
   * - Every port in scan shift
     - Its own clock at 40 ns
     - 20 ns

Minimum outside delays are 0 in both directions. ``scan_en`` and ``test_mode`` are held at 0 by case analysis in the
functional mode. The block is timed with an ``sg13g2_buf_2`` driving every input, 20 fF on every output, a 5% derate
early and late on cells and wires, and a clock uncertainty of 0.2 ns for setup and 0.05 ns for hold.

For example, in revision A at the slow corner the mean is 1.968 ns (run r22), so a metrology word must reach its pins
within 1.968 + 3.2 = 5.168 ns of the ``clk_servo`` edge at the block's clock pin. In the other direction the chip has
3.6 ns from ``act_data`` to the amplifier link's register, that register's setup included, when its clock arrives with
the same 1.968 ns. Sign-off also checks that the registers on port paths lie close to the mean, within 0.5 ns for
``clk_servo`` and 0.6 ns for ``clk_reg`` in the functional mode. In run r22 the farthest ``clk_servo`` port register
lies 0.133 ns (A) and 0.113 ns (B) from the mean at the slow corner, and the farthest ``clk_reg`` one 0.049 ns and
0.016 ns (sign-off's ``clocks`` check).

Register-port crossing
----------------------

``clk_reg`` comes from the motion processor and is asynchronous to ``clk_servo``. At the top the two should be
asynchronous clock groups, because nothing outside the block relates them. The block crosses between them with a
four-phase request and acknowledge. The ``clk_reg`` side captures direction, address and write data into registers
without reset and raises a request level, which the servo side takes through a two-flop synchronizer. The servo side
performs the access once, holds the read data in a register without reset and raises an acknowledge level, which
returns through a two-flop synchronizer. Each side's reset also reaches the other side through a two-flop
synchronizer. The held words are stable for at least two cycles of the receiving clock before the level that
qualifies them, so they need only a 7 ns bound on their delay, and the constraints give them that bound and no hold
check. The chip needs no constraint of its own for these paths, which are internal to the block. The plan, section
Clocks and resets, and the interface page, section Register port, give the whole protocol.

Resets
------

Both resets may be asserted and released at any time and in either order. Each pin passes through a three-flop
synchronizer in its own domain, for assertion as well as release, so the chip need not synchronize them, but the
domain's clock must run for assertion as well as release. A low pulse shorter than about one clock period can be
missed, and a reset is always all or nothing. The flops that drive the output ports and the SRAM pins take their reset
values at a clock edge, and the rest of the domain resets just after that edge, so no port and no SRAM pin changes
between edges. At the first two edges after the pin falls the domain works normally, so commands can leave, words can
be taken and a register access can complete. The table gives what a reset of one domain alone shows at the ports.
Edges are counted in the named clock from the change of the reset pin. Where a synchronizer samples a change close to
an edge, it can take one edge more.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - What the ports show
   * - ``rst_servo_n`` low
     - At the third ``clk_servo`` edge ``met_ready``, ``trj_ready`` and ``act_valid`` go low, ``act_data`` and
       ``act_index`` 0, and all five ``status_*`` outputs low. A set in flight and the commands in the queue are
       lost. Every register of the address map takes its reset value, so ``CTRL.ENABLE`` is 0, page 0 is active and
       the flags and the set count are cleared. The coefficient banks keep their contents. On the register side,
       within three ``clk_reg`` edges after that edge, no new access is captured and an access not yet acknowledged
       is dropped without ``reg_ack``. Only an access whose acknowledge was already on its way can still complete
       in those edges. ``reg_ack`` then stays low and ``reg_rdata`` keeps its last value.
   * - ``rst_servo_n`` released
     - At the fourth ``clk_servo`` edge ``met_ready`` and ``trj_ready`` rise. The front end then takes words and drops
       them until ``CTRL.ENABLE`` is set and a strobe opens a set. At the same edge ``status_busy`` rises while the
       96 filter states are cleared (24 cycles), and it falls at the 30th edge. The register side captures a
       request again at the third ``clk_reg`` edge after the servo side's reset indication ends, which is eight
       cycles after the internal release (eleven ``clk_servo`` edges after the pin). At the nominal clocks that is
       111 to 139 ns after the pin rises. A request held from the first cycle after the release is captured then
       and completes normally. The first set can open at the first strobe after software has set ``CTRL.ENABLE``
       and ``status_busy`` has fallen.
   * - ``rst_reg_n`` low
     - At the third ``clk_reg`` edge ``reg_ack`` goes low and ``reg_rdata`` 0, and from then on no access is
       captured. The servo side sees the reset within three ``clk_servo`` edges after that edge. An access that it
       has already started completes there (a write takes effect) without acknowledge. An access whose request was
       still in the synchronizer is either performed once or not at all, and is never acknowledged. The streams,
       the lanes, the registers and the ``status_*`` outputs are not affected.
   * - ``rst_reg_n`` released
     - A request held from the first cycle after the release is captured at the sixth ``clk_reg`` edge, after the
       synchronizer has released and the port has seen the servo side's state, and completes normally. If the servo
       side is still performing an access that it took over before the reset, the new access is performed once that
       access has completed.

The block has no output that reports a reset in progress. Software sees a servo reset as ``CTRL.ENABLE`` at 0 and a
set count of 0. ``test_mode`` high bypasses both synchronizers, so the reset pins act directly. It is for scan test
only. The interface page, section Resets, specifies the same behaviour at the registers.

Power
-----

Standard cells take power on Metal1 rails along the rows. Metal5 straps 2.0 um wide run east to west across the core
in pairs, VSS centred at y = 22.68 + 30.24k um and VDD at y = 26.46 + 30.24k um, one row apart. They cross the SRAMs'
Metal4 supply pins and the TopMetal1 straps. A has 44 pairs and B 39. TopMetal1 straps 5.0 um wide run north to south
over the whole height of the core at a pitch of 60 um for each net, VSS centred at x = 40.08 + 60k um (45 straps) and
VDD at x = 55.08 + 60k um (44 straps), so a VSS strap and the next VDD strap are 10 um apart. They run from y =
7.34 um to 1342.12 um in A and to 1179.58 um in B, and they are the block's VDD and VSS pins. Signals use Metal1 to
Metal5 only. The positions were read from run r22's final databases and follow from the grid settings in
``flow/pdn.tcl``. The TopMetal1 straps, as the abstract's VDD and VSS pins, are exactly those of release 1.1's
abstracts (section Outline and pins).

The chip feeds the block from TopMetal2 straps that run east to west across it, one VDD and one VSS strap every
100 um in y. The block assumes that the chip's VDD straps are centred at y = 40 + 100k um and its VSS straps at
y = 90 + 100k um above the die's south edge, for whole k, and the chip grid must be placed to match. The rule is the
same in both revisions because they share the south edge. Each chip strap is joined by vias to every TopMetal1 strap
of its own net that it crosses.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - Chip straps crossed
     - Feed points, VDD and VSS
     - Static drop, VDD and VSS (run r21)
   * - A
     - 14 VDD (y = 40 to 1340), 13 VSS (y = 90 to 1290)
     - 616, 585
     - 0.0525%, 0.0623%
   * - B
     - 12 VDD (y = 40 to 1140), 11 VSS (y = 90 to 1090)
     - 528, 495
     - 0.0605%, 0.0503%

Revision A's top VDD strap at y = 1340 um lies only 2.12 um below the north end of the TopMetal1 straps, so its vias
must sit in the part of it south of y = 1342.12 um. Every other chip strap centre lies at least 32 um from the ends of
the TopMetal1 straps.

The sign-off drop analysis feeds each net at exactly those crossings, one point at the centre of each TopMetal1 strap
under a chip strap of the same net. ``scripts/power_sources.py`` takes the points from the routed DEF into the
sign-off configuration of each revision, and ``make sources`` fails when they no longer match the layout. The files
that it wrote from r22's final DEFs match the committed ones line for line after the first, which names the DEF, and
the counts in the table are theirs.

The static IR-drop limit of 3% per rail is the block's own share of the chip's budget, from the TopMetal1 feed points
to the cells. The drop in the chip's TopMetal2 grid, the package and the bumps adds to it and is budgeted at the chip
level. In run r21 the block uses at most 0.0623% (A) and 0.0605% (B) of its 3%, and the power over the workload at the
typical corner is 78.87 mW in A and 78.65 mW in B. The power is an estimate, because it rests on the SRAMs' typical
Liberty model.

Above the block
---------------

TopMetal2 is left entirely to the chip over the whole block, for its supply straps at the positions above and for
its own wiring. The block has no metal on TopMetal2 and no obstruction there. On TopMetal1 it has only its supply
straps, which are pins of the abstract. The 40 um between a VDD strap and the next VSS strap holds no metal and is not
obstructed. Metal1 to Metal5 are obstructed over the whole die, so the chip cannot route on them across the block and
reaches the signal pins from outside its edges.

Scan and test
-------------

Scan is full, with nine chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are in the
``clk_servo`` domain and chain 8 in the ``clk_reg`` domain, so no chain crosses a clock. In scan shift both clocks run
at 40 ns (25 MHz) with ``scan_en`` and ``test_mode`` high. ``scan_en`` also drives the test enable of every clock
gate. ``test_mode`` bypasses the reset synchronizers so that the reset pins hold the resets. Both are held low in
functional operation.

.. list-table:: Scan chains (run r22)
   :header-rows: 1
   :widths: 12 20 20 48

   * - Chain
     - Clock
     - Flops
     - Lockup latches, A and B
   * - 0
     - ``clk_servo``
     - 1,063
     - 31, 30
   * - 1
     - ``clk_servo``
     - 1,063
     - 17, 18
   * - 2
     - ``clk_servo``
     - 1,064
     - 7, 16
   * - 3
     - ``clk_servo``
     - 1,063
     - 19, 15
   * - 4
     - ``clk_servo``
     - 1,063
     - 0, 0
   * - 5
     - ``clk_servo``
     - 1,064
     - 21, 18
   * - 6
     - ``clk_servo``
     - 1,063
     - 6, 2
   * - 7
     - ``clk_servo``
     - 1,064
     - 14, 17
   * - 8
     - ``clk_reg``
     - 116
     - 0, 0

Every one of the 8,623 flops is on a chain, the 273 spare flops among them. The 248 ``clk_servo`` spares are on chains
0 to 7 and the 25 ``clk_reg`` spares on chain 8, each on the chain of its place. Where a chain passes from one
clock-gate branch to another, or to a spare flop on the root net and back, it goes through a lockup latch
(``sg13g2_dllrq_1``), open while the launching branch's clock is low, so that skew between the branches cannot break
shift hold. A has 115 latches and B 116. The latches add no shift cycle, so a chain takes as many shift cycles as it
has flops. The chains are stitched after global placement in each revision, so their order and their latches differ
between A and B, and test patterns must be generated from each revision's own netlist. The flop and latch counts are
those of r22's placement stage, and the clock arrival sessions counted the same flops and latches in the final
databases. The scan check (``make check-scan``) shifted a pattern through every chain of both final netlists of r22
(1,320 shift cycles), and the length that it measured on each chain equalled the chain's flop count.

In functional operation every ``scan_out`` bit reads 0. The last flop of each chain passes an AND gate with
``scan_en`` and a buffer of its own before the port.

Only the functional and scan-shift modes are constrained. Capture cycles with ``test_mode`` high are not timed as a
mode of their own.

Views
-----

``make final`` and ``make final-b`` write, for each revision, the routed database, the GDS, the DEF, the routed
netlist and the extracted parasitics into ``build/cabimas_a/`` or ``build/cabimas_b/``. ``make views`` and
``make views-b`` collect from the revision's final database what the chip team takes over, in
``build/cabimas_a/views/`` and ``build/cabimas_b/views/``. ``make signoff`` builds the views of both revisions before
it runs sign-off, so every sign-off build has its views.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File
     - Contents
     - Corner
   * - ``cabimas_srv.gds``
     - Layout, a copy of ``6_final.gds``
     -
   * - ``cabimas_srv.v``
     - Routed netlist without fill cells, a copy of ``6_final.v``
     -
   * - ``cabimas_srv.lef``
     - Abstract from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, with the obstructions limited and
       the antenna areas added as below
     -
   * - ``cabimas_srv_slow.lib``
     - Timing model from OpenROAD's ``write_timing_model``
     - 1.08 V, 125 °C
   * - ``cabimas_srv_fast.lib``
     - Timing model from OpenROAD's ``write_timing_model``
     - 1.32 V, -40 °C for cells and -55 °C for SRAMs
   * - ``cabimas_srv_slow.spef``, ``cabimas_srv_fast.spef``
     - Extracted parasitics with the capacitance unit of each corner (1.12 pF and 0.88 pF)
     - slow, fast
   * - ``func.sdc``, ``shift.sdc``, ``shared.tcl``, ``crossing.tcl``
     - Constraints of functional mode and scan shift, with the files that they source
     -

The abstract has the size of the die. Its 209 signal pins lie on Metal2 and Metal3 at the die's edges, and its VDD and
VSS pins are the block's TopMetal1 straps. It obstructs Metal1 to Metal5 over the whole die and nothing above them,
so TopMetal1 carries only the supply pins and TopMetal2 is free (section Above the block).

Each timing model is written in an OpenROAD session of its own with only that corner loaded, because with a second
corner loaded the fast model took the slow corner's clock-to-output delays. The abstract is written once, in the slow
session. Both models are read from ``func.sdc`` after ``set ::clock_tree_built 1``, with the clocks propagated. Each
clock port therefore carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs from the built tree, and the
clock-to-output delays count from the clock port. ``scan_en`` and ``test_mode`` are held low by case analysis in that
mode and have no arcs, and VDD and VSS appear as pins without arcs. The first line of the abstract and the comment of
each library name the generator and the database that they were written from.

The driving cells that ``shared.tcl`` sets on every input are taken off before a model is written, because
``write_timing_model`` would add the driver of the clock port to every arc, and the chip times its own drivers. The
copied ``shared.tcl`` keeps them for timing the block on its own. The parasitics are read a second time just before
the model is written. The first timing update, made under the SDC's 20 fF output load, leaves every port net reduced
with that load, and the model kept the reduction, so its clock-to-output delays counted the load twice and read 45 to
55 ps late at the slow corner.

Every layout stage from scan insertion on, the repair on the routed database, the views and the clock-tree check
time with the standard-cell Liberty that sign-off reads, the flow platform's copy of revision 0.1.3. The kit's
revision 0.1.4 is used for synthesis only (the plan, section Timing models). The SRAMs are timed with the kit's macro
Liberty at each corner.

Every signal pin of the abstract carries the antenna areas of the cells that its net reaches inside the block, as the
pins of a standard cell do, and the area of the block's own wiring on that net. OpenROAD writes none of these for a
hardened block, so ``flow/views.tcl`` adds them after ``write_abstract_lef``. For each port net of the final database
it sums the gate areas of the cell inputs on the net into ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``) and the
diffusion areas of the drivers and antenna diodes on it into ``ANTENNADIFFAREA``, with the figures of the kit's cell
and SRAM LEF files, and states both on the layer of the pin. A hold cell, a resized buffer or a diode that the repair
stages put at a pin is therefore counted. The wiring is stated by layer in ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA``, as described below. For example, in revision A of run r21:

.. code-block:: none

   PIN met_valid
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 0.4949 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 2.526 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.2132 LAYER Metal3 ;

Every used input drives one cell inside the block and every output is driven by one buffer, and no port net reaches
an SRAM pin. The table lists the cells behind each class of pin, read from r22's final databases and abstracts. The
repair stages choose the cell at each input per revision, so the counts differ between A and B.

.. list-table:: Cells behind the signal pins (run r22)
   :header-rows: 1
   :widths: 34 26 14 14 12

   * - Pins
     - Cell and pin
     - Gate (um²)
     - Diffusion (um²)
     - Pins, A and B
   * - Inputs with an input buffer
     - ``sg13g2_buf_2``, A
     - 0.2132
     -
     - 65, 72
   * - Inputs whose buffer was upsized (``scan_in[0]`` and ``scan_in[8]`` in both, ``scan_in[2]``, ``scan_in[3]``
       and ``sample_strobe`` in A, ``scan_in[1]``, ``sample_strobe``, ``met_valid`` and ``met_last`` in B)
     - ``sg13g2_buf_4``, or ``sg13g2_buf_8`` on ``sample_strobe`` in A and on ``met_valid`` and ``met_last`` in B, A
     - 0.3146 or 0.7254
     -
     - 5, 6
   * - Inputs with a hold cell at the pin (all of ``trj_data``, 27 ``met_data`` bits, ``scan_in[6]`` and
       ``scan_in[7]`` in A, 31 ``trj_data`` and 22 ``met_data`` bits in B)
     - ``sg13g2_dlygate4sd3_1``, A
     - 0.1092
     -
     - 61, 53
   * - ``clk_servo``, ``clk_reg``
     - ``sg13g2_buf_16`` at the root of the tree, A
     - 1.4508
     -
     - 2, 2
   * - Outputs
     - ``sg13g2_buf_2``, X
     -
     - 0.7068
     - 74, 74
   * - ``reg_addr[1:0]``, which reach no register
     - none
     -
     -
     - 2, 2
   * - Any pin with an antenna diode on its net
     - ``sg13g2_antennanp``, A, added to the figures above
     -
     - 2.0154
     - 0, 0

The chip's antenna check reads these statements as it reads a standard cell's. OpenROAD's ``check_antennas`` and
``repair_antennas`` add a block pin's gate area to the gate area of the chip net that ends on it, and look up the
allowed ratio with its diffusion area. On Metal1 to Metal5 the kit allows a
cumulative ratio of metal area to gate area of 200 on a net with less than 0.16 um² of diffusion, and 3,200 or more
above that. An input behind an ``sg13g2_buf_2`` can therefore take about 43 um² of metal in all, some 210 um of
minimum-width Metal2 or Metal3, before the chip's ``repair_antennas`` puts a diode on the net, and an input behind a
hold cell about half of that. Part of this metal is the block's own wire (next paragraphs). Outputs carry their
driver's diffusion and are not at risk. The chip's own repair sees the gates behind the block's inputs.

The partial areas give, on each routing layer and each cut layer, the area of the port net's own wiring inside the
block. That is the wire from the pin to the cells on the net with its vias and the router's patches, plus the pin's
own rectangle. The net ends at cell pins, so the figure never runs through a cell, and the cells' pin metal is left
out. ``flow/views.tcl`` takes every shape of the net's routed wire from the final database and counts it whole, so
where shapes overlap (two segments at a corner, a via's metal over the wire that it joins, the wire over the pin)
the overlap is counted twice. The figures therefore lie a little above the drawn area, which is the safe side for
the chip. A layer without wire gets no statement, and ``reg_addr[1:0]``, which have no wire inside the block, state
only their own rectangle.

A checker that reads the partial areas adds, on each layer, the block's figure to the chip's own metal of the net
that ends on the pin and divides by the net's gate area, which is the chip's gates plus the block's
``ANTENNAGATEAREA``. It adds these ratios up from Metal1 to the layer that it checks, and that cumulative ratio must
stay within the kit's 200, or the larger limit that diffusion on the net allows. Each via layer is held on its own
to the kit's ratio of 20, with the block's partial cut area added to the chip's cuts on that layer. The table gives
the ratio that the block's own metal alone adds behind the worst pin of each class, over all its layers, in r21's
abstracts (``scripts/antenna_shares.py``).

.. list-table:: Block's own wire behind the pins (run r21)
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Pins
     - Gate (um²)
     - Metal, A and B (um²)
     - Ratio, A and B
     - Share of 200, A and B
   * - ``clk_reg``
     - 1.4508
     - 99.33, 75.49
     - 68.5, 52.0
     - 34.2%, 26.0%
   * - ``clk_servo``
     - 1.4508
     - 6.73, 6.32
     - 4.6, 4.4
     - 2.3%, 2.2%
   * - Inputs with a hold cell (worst ``trj_data[15]`` in A, ``trj_data[23]`` in B)
     - 0.1092
     - 7.23, 6.33
     - 66.2, 57.9
     - 33.1%, 29.0%
   * - Inputs with an ``sg13g2_buf_2`` (worst ``reg_wdata[22]`` in A, ``reg_addr[2]`` in B)
     - 0.2132
     - 5.93, 5.82
     - 27.8, 27.3
     - 13.9%, 13.7%
   * - Inputs with an upsized buffer (worst ``scan_in[0]`` in A, ``sample_strobe`` in B)
     - 0.3146 or 0.7254
     - 3.00, 3.29
     - 9.5, 10.4
     - 4.8%, 5.2%
   * - Outputs (worst ``scan_out[8]``)
     - none
     - 338.4, 398.5
     -
     -

The via layers add at most 0.99 in either revision on any layer, against their limit of 20. The largest output
figure, ``scan_out[8]``'s 398 um² in B, gives a ratio of about 3,650 over a gate of 0.1092 um² in the chip, against
the 14,000 that the 0.7068 um² of diffusion of the block's driver allows.

With a checker that reads the partial areas, the chip needs no ratio margin for the block's wire. The OpenROAD
installed with this flow (26Q2) reads them into its database but leaves them out of ``check_antennas`` and
``repair_antennas``. In a test layout that joins 150 um of Metal3 to ``met_valid`` of an abstract of revision A, it
reported a cumulative ratio of 140.8 with that pin's Metal3 figure as the abstract states it, at 1,000 um² and with
none. A ratio margin does not make up for this in that version, because ``-ratio_margin`` leaves the cumulative ratio
alone, and that is the only ratio that the kit sets on Metal1 to Metal5. In the same test a net at a cumulative ratio
of 160 passed ``repair_antennas -ratio_margin 30`` unrepaired, while one at 206 was reported. So no margin is asked
for. Instead, a chip flow whose checker ignores the partial areas must keep the chip's own cumulative ratio on each
input net of the block below 200 less the block's ratio in the table. A limit of 130 covers every input of both
revisions, and ``check_antennas -verbose -net`` reports the ratio of a net. An ``sg13g2_antennanp`` diode on the net
raises the limit to 3,200 or more where a net needs it.

The LEF and the two Liberty files of each revision are also committed, under ``views/cabimas_a/`` and
``views/cabimas_b/``. They are generated files and are never edited by hand. Sign-off's ``rebuilt`` check compares
each with the one that the build has just written, the Liberty figures within 1%, so the committed copies always
belong to the committed design. The antenna statements and shares above are those of the committed files, which run
r21 wrote from its final databases.

``make check-views`` reads each view back, the abstract into OpenROAD and the timing models into OpenSTA. It holds the
abstract's signal pins, supply pins and obstructions to the final database. It sums the antenna areas of every signal
pin again, from the cells on the pin's net in the final database and the kit's own LEF files, and lists them for 26
pins taken from every interface and clock. A figure that differs by more than 0.0001 um², stands on another layer than
the pin or is missing fails the check, as does a connected pin with no cell area behind it, or an antenna statement or
kit file that the check cannot read. The partial areas of every signal pin are rebuilt from the wire paths of the
final database and listed for the same 26 pins. The check draws each segment again from its two points, the layer's
width and the stored extensions, where ``flow/views.tcl`` takes odb's own shapes. A partial figure that differs by
more than 0.0001 um² or 0.1%, a missing or extra statement, a connected net without wire and a wire that the check
cannot rebuild each fail it. At each corner it compares the setup, hold and clock-to-output slack of 30 ports, taken
from every interface, between the routed block timed flat and the model, within 10 ps plus 1% of the arc. It ends with
the pin table by edge of the two abstracts (section Outline and pins). ``make release`` runs it and ``make signoff``
does not. On r22's views it passed in both revisions, with the antenna areas of all 209 signal pins equal to the
database, and the 897 partial figures of A and 909 of B equal to the rebuilt ones. Its self-test,
``make check-views-self-test``, is not part of ``make release``. It damages a copy of the views
and the check must fail on each damage: a moved pin, the gate area of ``trj_valid`` raised by 25%, the diffusion area
of ``act_valid`` removed, the partial metal area of ``clk_reg`` on Metal4 raised by 20%, the partial cut area of
``met_data[0]`` on Via2 removed, a longer setup table and a cut timing view. Run on r22's views of revision A, it saw
all seven fail.

``func.sdc`` and ``shift.sdc`` source ``shared.tcl`` and ``crossing.tcl`` from their own folder, and the sign-off
tool's ``sdc.tcl`` by the full path of its installation. That file belongs to the sign-off tool and is not copied.
Reading the SDC therefore needs the sign-off tool installed where the constraints name it, and ``::clock_tree_built``
set to 1 beforehand on the routed block. Without that variable the budgets count from the clock port instead.

The folder also holds the logs of the two OpenROAD sessions (``logs/``) and the content stamps with which make skips
an unchanged view (``stamps/``). Neither is part of the hand-off.

Some of what the views carry rests on estimates:

- The corner parasitics are one nominal extraction with every capacitance scaled by 1.12 (slow) or 0.88 (fast), to
  stand for sign-off's corner extraction. They are not extractions of their own.
- The SRAM timing is the kit's macro Liberty. The macros' insides are not extracted, and the fast SRAM view is at
  -55 °C where the cells are at -40 °C.

Spare cells and metal-only releases
-----------------------------------

The block carries 248 clusters of spare cells spread over the core, 3,249 spare cells in all (plan, section Spare
cells). Their inputs are tied low through 744 tie cells of their own and their outputs are open. Both revisions carry
the same spares by name and kind. The logic's tied pins share their tie cells, 1,049 cells for 7,249 pins in A and
1,049 for 7,250 in B, while the SRAMs keep 1,108 ties of their own (run r22, ``make tie-figures``). The spare check
(``make check-spares``) passed in both revisions on r22's final databases. Every standard cell lies within 140.8 um
(A) and 142.2 um (B) of a cluster, against 150 um, and every cell of the control units within 63.6 um and 60.1 um,
against 75 um.

.. list-table:: Spare cells in each revision (run r22)
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Count
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
     - 496
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 248 each
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 248 each
   * - ``mux2``, ``xor2``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 248 each
   * - ``buf``, ``delay``
     - ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 248 each
   * - ``diode_a``, ``diode_b``
     - ``sg13g2_antennanp``
     - 496
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` on ``clk_servo``
     - 248
   * - ``flop_reg``
     - ``sg13g2_sdfrbpq_1`` on ``clk_reg``
     - 25

The spare flops are clocked, reset and scanned like every other flop, so they are counted among the leaves in
section Clocks and in the chains of section Scan and test.

A fix found after the masks are ordered will be made on these spares in metal only. Such a release changes only
Metal1 to Metal5 and Via1 to Via4 inside the block. It keeps every cell in its place, the outline, the pins, the
power grid, TopMetal1 and TopMetal2, so the chip's placement of the abstract and its supply straps stay valid.
The rerouted nets do change the timing models, the parasitics and possibly the antenna figures of some pins, so
the chip must read the timing views and the antenna statements of the changed release again.

Revision B
----------

Revision B keeps A's synthesized netlist, proved equivalent, and the same limits. Its outline, north pins, grid,
feed points, utilization, clock figures and lockup latches are given with A's in the sections above. The west, south
and east pins and the south SRAM row are the same in both revisions. The table lists what else differs, and
each row names its run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - A
     - B
   * - North SRAM row, lower edge
     - y = 1223.12 um
     - y = 1060.58 um, same x
   * - Final cells, fill excluded (run r21)
     - 79,954
     - 79,486
   * - Lockup latches (run r22)
     - 115
     - 116
   * - Sign-off's worst setup slack (slow corner) and hold slack (fast corner) (run r21)
     - +0.040 ns, +0.048 ns
     - +0.041 ns, +0.037 ns
   * - Sign-off with ``--record`` and with ``--release`` (run r21)
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Own layout checks (scan, clock tree, pins, utilization, spares, four-state simulation, views, strict
       antennas) (run r21)
     - All passed
     - All passed

In run r21 sign-off's worst setup path runs in A from lane 0's ``shift_q[0]`` into
``g_accumulators[0].g_slice[0].s2_q[3]`` (+0.040 ns), and in B from lane 1's ``product_target_copy_q[14]`` into
``g_accumulators[0].g_slice[4].y_q[2]`` (+0.041 ns). The worst hold path in A ends at an SRAM input, from the state
control's ``s1_a_wdata_q[19]`` into ``A_DIN[19]`` of the ``s1`` state SRAM (+0.048 ns). In B it starts at the port
``met_data[2]`` and ends at the front end's ``met_data_q[2]`` (+0.037 ns), with the input delays of the section
Port budgets.
