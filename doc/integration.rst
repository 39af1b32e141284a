Integration notes
=================

Cabimas-SRV is delivered as one hard block in two outline revisions. Revision A is the chip's baseline. Revision B is
the same netlist in an outline with the north 12% of the height removed, for the floorplan in which the trace-memory
block grows. Both carry the same pins on the west, south and east edges at the same coordinates, and the same north
pins in the same order and x positions.

Views
-----

``make final`` and ``make final-b`` write, for each revision, the routed database, the GDS, the DEF, the routed
netlist and the extracted parasitics into ``build/<level>/``. The parasitics come as one nominal SPEF
(``6_final.spef``) and two copies with the capacitance unit of each corner (``6_final_slow.spef`` and
``6_final_fast.spef``, 1.12 and 0.88 pF), as sign-off reads them.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make views-b`` collect what the chip team takes over in ``build/cabimas_a/views/`` and
``build/cabimas_b/views/``. Both start from the revision's final routed database and are not part of
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``cabimas_srv.gds``
     - Layout, a copy of ``6_final.gds``
   * - ``cabimas_srv.v``
     - Routed netlist without fill cells, a copy of ``6_final.v``
   * - ``cabimas_srv.lef``
     - Abstract from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``
   * - ``cabimas_srv_slow.lib``, ``cabimas_srv_fast.lib``
     - Timing models from OpenROAD's ``write_timing_model``, one for each corner
   * - ``cabimas_srv_slow.spef``, ``cabimas_srv_fast.spef``
     - Extracted parasitics as sign-off reads them at each corner
   * - ``func.sdc``, ``shift.sdc``, ``shared.tcl``, ``crossing.tcl``
     - Constraints of functional mode and scan shift, with the files that they source

The abstract has the size of the die. Its 209 signal pins lie on Metal2 and Metal3 at the die's edges, and its VDD
and VSS pins are the block's TopMetal1 straps. Every layer from Metal1 to TopMetal1 is obstructed over the whole
block, so the chip routes across it on TopMetal2 only and reaches the supply pins with vias from there.

Each timing model is written in an OpenROAD session of its own with only that corner loaded. The slow model uses the
kit's slow Liberty (1.08 V and 125 °C for cells and SRAMs) with ``6_final_slow.spef``, and the fast model the fast
Liberty (1.32 V, -40 °C for cells and -55 °C for SRAMs) with ``6_final_fast.spef``. These two SPEF files are the
flow's extraction with the capacitance unit set to 1.12 pF and 0.88 pF, which is how sign-off reads the extraction at
the two corners. Both models are read from ``func.sdc`` after ``set ::clock_tree_built 1``, with the clocks
propagated. Each clock port therefore carries the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the clock-to-output delays count from the clock port. ``scan_en`` and
``test_mode`` are held low by case analysis in that mode and have no arcs, and VDD and VSS appear as inputs without
arcs.

The driving cells that ``shared.tcl`` sets on every input are taken off before a model is written, because
``write_timing_model`` would add the driver of the clock port to every arc, and the chip times its own drivers. The
copied ``shared.tcl`` keeps them for timing the block on its own.

``func.sdc`` and ``shift.sdc`` source ``shared.tcl`` and ``crossing.tcl`` from their own folder, and
``/opt/signoff/sdc.tcl`` by its full path. That file belongs to the sign-off tool and is not copied. It provides
``at_mean_arrival``, which makes the port budgets count from the mean clock arrival at the block's registers (see
Clocks). Reading the SDC therefore needs the sign-off tool installed in ``/opt/signoff``, and
``::clock_tree_built`` set to 1 beforehand on the routed block. Without that variable the budgets count from the clock
port instead.

The folder also holds the logs of the two OpenROAD sessions (``logs/``) and the content stamps with which make skips an
unchanged view (``stamps/``). Neither is part of the hand-off.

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
the ``clk_servo`` domain, chain 8 in the ``clk_reg`` domain. Each ``scan_out`` bit passes an AND gate with
``scan_en``, so it reads 0 in functional operation. Where a chain passes from one clock-gate branch to another it
goes through a lockup latch, open while the launching branch's clock is low; the latches add no shift cycle, so a
chain is as long as its count of flops.

Power
-----

The block uses Metal1 to Metal5 for signals, Metal5 for its east-west straps and TopMetal1 for its north-south
straps. TopMetal2 is free for the chip. The chip feeds the block from TopMetal2 straps that run east to west across
it, one VDD and one VSS strap every 100 um in y, each joined by vias to every TopMetal1 strap of the same net that it
crosses.

The block assumes that the chip's VDD straps are centred at y = 40 + 100k um and its VSS straps at y = 90 + 100k um
above the die's south edge, for whole k, and the chip grid must be placed to match. The rule is the same in both
revisions because they share the south edge. Revision A is then crossed by 12 VDD and 12 VSS straps, and revision B
by 11 VDD and 10 VSS straps. Every strap centred over the block crosses all TopMetal1 straps of its net. No strap
centre comes within 12 um of the end of a TopMetal1 strap, so the crossings stay the same for chip straps up to 24 um
wide.

The sign-off drop analysis feeds each net at exactly those crossings, one point at the centre of each TopMetal1 strap
under a chip strap of the same net. ``scripts/power_sources.py`` takes the points from the routed DEF into
``signoff/cabimas_a.sources.toml`` and ``signoff/cabimas_b.sources.toml``, and ``make sources`` fails when they no
longer match the layout.

The static IR-drop limit of 3% per rail is the block's own share, from the TopMetal1 feed points to the cells. The
drop in the chip's TopMetal2 grid, the package and the bumps adds to it and is budgeted at the chip level.
