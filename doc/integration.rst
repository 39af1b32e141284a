Integration notes
=================

Cabimas-SRV is delivered as one hard block in two outline revisions. Revision A is the chip's baseline. Revision B is
the same netlist in an outline with the north 12% of the height removed, for the floorplan in which the trace-memory
block grows. Both carry the same pins on the west, south and east edges at the same coordinates, and the same north
pins in the same order and x positions.

Views
-----

``make final`` and ``make final-b`` write, for each revision, the routed database, the GDS, the DEF, the routed
netlist and the parasitics extracted at the slow corner into ``build/<level>/``. The LEF abstract and the Liberty
timing views are not written yet. When they are, each timing view is written in an OpenROAD session of its own, with
only its corner loaded, so that the fast view carries fast clock-to-output delays.

Clocks
------

``clk_servo`` (140 MHz) enters on the north edge and ``clk_reg`` (50 MHz) on the south edge. The two are asynchronous.
The servo clock tree has at most 2.7 ns of insertion delay and 0.6 ns of skew at the slow corner in both revisions.
The chip balances the servo clock leaves of this block with those of the metrology and amplifier-link blocks, which
exchange data with it synchronously. Port budgets count from the mean clock arrival at the block's registers, so the
chip's tree should deliver the same mean arrival to its neighbours' port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Ports
     - Budget outside
     - Notes
   * - ``met_*``
     - 3.2 ns
     - Both directions, minimum 0
   * - ``trj_*``
     - 2.9 ns
     - Both directions, minimum 0
   * - ``act_*``
     - 3.6 ns
     - Both directions, minimum 0
   * - ``reg_*``
     - 8 ns of 20 ns
     - Against ``clk_reg``
   * - ``sample_strobe``, ``status_*``
     - half the period
     -
   * - Scan and test pins
     - half the period
     - 40 ns in scan shift

Resets and test
---------------

Both resets may be asserted at any time and in either order. Each is released inside the block through a two-flop
synchronizer, so the chip need not synchronize them. ``test_mode`` bypasses the synchronizers and is held low in
functional operation. ``scan_en`` is low in functional operation and high for scan shift. Scan chains 0 to 7 are in
the ``clk_servo`` domain, chain 8 in the ``clk_reg`` domain.

Power
-----

The block uses Metal1 to Metal5 for signals, Metal5 for its east-west straps and TopMetal1 for its north-south
straps. TopMetal2 is free for the chip. The chip feeds the block from TopMetal2 straps that run east to west across
it, one VDD and one VSS strap every 100 um in y, each joined by vias to every TopMetal1 strap of the same net that it
crosses. The sign-off drop analysis feeds the block at exactly those crossings.

The static IR-drop limit of 3% per rail is the block's own share, from the TopMetal1 feed points to the cells. The
drop in the chip's TopMetal2 grid, the package and the bumps adds to it and is budgeted at the chip level.
