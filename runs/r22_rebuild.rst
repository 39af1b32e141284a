Run r22: release 3.2 built again, and the integration notes' layout figures read from it
==========================================================================================

Run r22 built release 3.2 a second time, from the sources of commit d45e53d (the flow, constraints and RTL of
release 3.2's commit 25e1766, with only documents changed since), in an empty build folder on another machine than
run r21's. As in r21: ``make cts cts-b`` and then ``make views`` and ``make views-b`` side by side, ``THREADS=6``.
Its final databases served to read the layout figures of the integration notes with the project's own scripts.
Sign-off, ``make release`` and the strict antenna check were not run on it.

Repeat of run r21
-----------------

The abstract and the two timing models of each revision that r22 wrote are byte for byte the committed ones, which
r21 wrote (``cmp`` of ``build/cabimas_X/views/{cabimas_srv.lef,cabimas_srv_slow.lib,cabimas_srv_fast.lib}`` with
``views/cabimas_X/``), and so is the layout picture of each revision. Every stage's own figures equal r21's:

.. list-table:: Flow figures (slow-corner setup, fast-corner hold, ns; cells without fill)
   :header-rows: 1

   * - Stage
     - A setup, hold, cells
     - B setup, hold, cells
     - Time A, B (s)
   * - Placement
     - -0.049, -, 73,673
     - -0.107, -, 73,677
     - 533, 577
   * - Clock tree
     - -0.036, +0.042, 78,661
     - +0.034, -0.020, 78,042
     - 850, 832
   * - Routing
     - -0.057, +0.030, 79,766
     - -0.177, +0.035, 79,291
     - 3,890, 4,775
   * - First repair round
     - +0.042, +0.049, 79,946 (190 cells changed)
     - -0.002, +0.050, 79,405 (117 cells changed)
     - 3,240, 3,345
   * - Second repair round
     - +0.040, +0.042, 79,954 (5 cells changed)
     - +0.041, +0.049, 79,486 (79 cells changed)
     - 3,257, 3,241
   * - Third repair round
     - setup +0.0395026 after its merge of one spare tie net's segments
     - setup +0.0411902, nothing to repair, files copied
     - 166, 60

The stages took 7 to 35% longer than in r21. r21's stage databases were not kept, so the DEF of each stage was not
compared between the two builds; the equal views, stage reports and pictures are what was compared.

Figures read for the integration notes
--------------------------------------

Each command ran on r22's final databases (``6_final.odb``), DEFs, netlists and views of both revisions. All of the
checks passed.

.. list-table::
   :header-rows: 1

   * - Command
     - Read
     - A
     - B
   * - ``make clock-table CLOCK_TABLE_REVISION=A`` (and ``B``)
     - ``clk_servo`` slow: earliest, latest, skew, mean; SRAM pins
     - 1.741, 2.220, 0.479, 1.968; 1.741 to 2.001
     - 1.930, 2.375, 0.445, 2.108; 1.960 to 2.183
   * -
     - ``clk_servo`` fast
     - 0.790, 0.994, 0.204, 0.886; 0.792 to 0.905
     - 0.865, 1.052, 0.186, 0.943; 0.884 to 0.977
   * -
     - ``clk_reg`` slow, fast: earliest, latest, skew, mean
     - 0.896, 0.962, 0.065, 0.913; 0.359, 0.392, 0.033, 0.370
     - 0.768, 0.796, 0.028, 0.780; 0.312, 0.337, 0.025, 0.328
   * - ``scripts/check_clock_tree.tcl`` (``make check-clock``)
     - insertion, skew, earliest leaf (slow)
     - 2.220, 0.479, ``u_s2_ram`` ``A_CLK`` at 1.741 (earliest flop 1.761)
     - 2.375, 0.445, a lane 2 history flop
   * - ``signoff run --only clocks`` (``--out build/signoff/r22_clocks_X``)
     - farthest port register from the mean, slow, ``clk_servo`` and ``clk_reg``
     - 0.133, 0.049 ns; PASS 16 of 16
     - 0.113, 0.016 ns; PASS 16 of 16
   * - ``make check-utilization``
     - routed utilization
     - 49.81%
     - 56.43%
   * - ``make check-pins``
     - pins against B and release 1.1's abstracts
     - 211 pins equal
     - 211 pins equal, kept pins as A
   * - ``make sources``
     - feed points, VDD and VSS
     - 616, 585, equal to the committed
     - 528, 495, equal to the committed
   * - ``scripts/check_scan.sh``
     - chains
     - 9 chains, 8,623 flops, 1,320 shift cycles
     - the same
   * - ``make check-spares``
     - reach of every cell, of control cells
     - 140.8, 63.6 um
     - 142.2, 60.1 um
   * - ``make tie-figures``
     - logic ties and their pins, SRAM ties
     - 1,049 for 7,249; 1,108
     - 1,049 for 7,250; 1,108
   * - ``scripts/check_views.sh`` (``make check-views``)
     - antenna areas equal to the database; partial figures equal to the rebuilt ones
     - 209 pins; 897 figures; VIEWS CHECK PASSED
     - 209 pins; 909 figures; VIEWS CHECK PASSED
   * - ``make check-views-self-test``
     - the seven damaged copies of A's views
     - each failed the check; SELF-TEST PASSED
     -
   * - ``scripts/antenna_shares.py`` on the committed abstracts
     - worst ratio of the block's own wire: hold-cell inputs, outputs' metal
     - 66.2 (``trj_data[15]``), 338.4 um²
     - 57.9 (``trj_data[23]``), 398.5 um²

The cells behind the pins (61 hold cells and 65 ``sg13g2_buf_2`` at inputs in A, 53 and 72 in B) were counted from
the gate areas of the abstracts and from the masters of the cells on each port net of the final databases, with
OpenROAD queries written for this run and not committed; the two counts agree. The positions of the Metal5 and
TopMetal1 straps (44 and 39 Metal5 pairs, 45 VSS and 44 VDD TopMetal1 straps on the integration notes' pitch) were
read from the final databases the same way. The static IR drop and the power in the notes are r21's sign-off
figures, since r22 ran no sign-off.

Changed in the notes against release 3.1's figures: the clock table (A's servo skew 0.479 ns where 0.450 stood, and
A's SRAM pins no longer the earliest leaves at the fast corner), the mean of the port budget example (1.968 ns), the
distances of the port registers from the mean, the routed utilization, the hold cells behind the inputs (63 to 61 in
A, 54 to 53 in B), the block's wire behind the hold-cell inputs in A and behind the outputs, the partial figures of
B's abstract (907 to 909), the spares' reach, the drop and the power. Unchanged: the pins, the grid and feed points,
the scan chains and lockup latches, the ties and the spare table.

Local CI (``.ci/run`` on a clean clone of commit 2b65907 with an empty ``HOME``, eight jobs) passed 12 of 12 steps
in about 31 minutes.
