Run r03: first clock tree and routing of both revisions
=======================================================

From placements made by the flow of run r02 while its last settings were being tried, with ``flow/cts.tcl`` and ``flow/route.tcl`` of commit ff57fa1 at
7 threads each, revisions A and B side by side. ``runs/layout_a.png`` and ``runs/layout_b.png`` are drawn by
``flow/gds.py --png`` in ``make final``.

Clock tree
----------

The servo tree reaches all 7,979 flops and the ten SRAM clock pins, with each SRAM clocked within 0.2 ns of its read
registers. Arrivals are midway between early and late, as the port budgets count them::

    clk_servo  slow  sinks  7979  insertion 2.474  min 2.042  mean 2.229  skew 0.432 ns   (A)
    clk_servo  slow  sinks  7979  insertion 2.365  min 2.052  mean 2.222  skew 0.314 ns   (B)

Both are inside the limits of 2.7 ns and 0.6 ns, but above the aim of 0.3 ns of skew in revision A.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup WNS, TNS after the tree and repair (slow, ns)
     - -0.028, -0.059
     - -0.126, -2.008
   * - Hold WNS after the tree (slow, fast, ns)
     - +0.051, +0.019
     - +0.112, +0.025
   * - Setup WNS, TNS after global routing and repair (slow, ns)
     - -0.692, -653
     - -0.739, -721
   * - Hold WNS after global routing (slow, fast, ns)
     - -0.036, -0.026
     - +0.087, -0.004
   * - Global-route overflow
     - 0
     - 0
   * - Utilization after global routing
     - 56.8%
     - 64.4%
   * - Detailed-route violations by iteration
     - 21,268, 6,224, 5,466, 179, 1, 0
     - 21,299, then down to 0

Global routing costs about 0.65 ns against the placement's estimate. The worst path in revision A, read with the
global-route parasitics, is the accumulate step of lane 1::

    Startpoint: g_lane[1].u_lane.shift_q[0]$_SDFF_PP0_
    Endpoint: g_lane[1].u_lane.lane_product_q[28]$_DFFE_PP_
       2.371   clock network delay (launch)
       2.761 ^ shift_q[0]/Q
       3.664 v _4261_/X           six buffers that fan the shift amount out to the 50-bit shifter
       9.405   data arrival time
       2.014   clock network delay (capture)
      -0.692   slack (VIOLATED)

Two causes stand out. The shift amount, one register per bit, is fanned out through six buffers (0.9 ns) before
the first shifter stage. The launching register is clocked 0.36 ns after the capturing ones inside the same lane.
The fix for the next run is to register the decoded shift selects in several copies in the operand step, so that
each shifter stage has its own driver, and to balance the lane's leaves to the aim of 0.3 ns. The multiplier step
(``product_q``, -0.68 ns) needs the same care for the Booth select of the coefficient.

Detailed routing converged to 0 violations in both revisions. The antenna check then found 28 nets in revision A
and 3 in B; rounds of diode repair and rerouting brought both to 0. The final figures from ``flow/route.tcl``
(copies of its reports are in ``runs/r03/``), with parasitics estimated from the routed wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup WNS, TNS (slow, ns)
     - -0.657, -143.6
     - -0.681, -115.7
   * - Hold WNS (slow, fast, ns)
     - -0.011, -0.002
     - -0.109, -0.050
   * - Detailed-route and antenna violations
     - 0, 0
     - 0, 0
   * - Utilization
     - 56.8%
     - 64.4%
   * - Servo insertion delay, skew (slow, ns)
     - 2.374, 0.580
     - 2.324, 0.474

Routing moved the skew of revision A from 0.432 ns to 0.580 ns, close to the limit of 0.6 ns.

Also open from this run: the tie cells on the SRAMs' fixed pins each drive several pins, which breaks the Liberty
slew limit on the macro pins after the tree (0.54 ns against 0.38 ns on ``u_s2_ram`` ``A_BM[10]``).

The sign-off runs on these databases are in run r04.
