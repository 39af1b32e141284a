Run r02: first synthesis and placement of both revisions
========================================================

Commit dc8dffe, ``make flow THREADS=8``, 38 minutes for both revisions on a shared machine.

Synthesis
---------

The first full synthesis came out far above the plan's estimate of about 31,000 cells and 0.70 mm2:

::

    71394 cells, of which 8069 flops (after scan replacement), 83 sg13g2_slgcp_1,
    8012 ties and 4572 buffers; 58802 logic cells without buffers and ties
    Chip area for module '\cabimas_srv': 1444925 um2 (955517 um2 of cells, with macros)

Each lane is about 8,500 cells. The multiplier alone is about 2,300, and the history, the accumulators and the
lane's own copy of the control word make up most of the rest. The count is inside the 62,000 planned cells of the
limits. The three-lane build has 42,600 logic cells, only 28% fewer, so six lanes are kept.

The first attempt mapped with ABC for area and missed the clock by about 5 ns in the lanes, because the prefix
adders became ripple chains. A delay target and ABC's own fanout buffering (``buffer -N 8``, the kit's fanout
limit) fixed that: without the buffering, repair built deep chains of the smallest buffer, and placed WNS was
-6.5 ns.

Floorplan and placement
-----------------------

The die was sized from the synthesized area for 55% utilization in revision B. With the larger cell area the
channels between the macros are 166 um wide instead of 80 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Die (um)
     - 2471.0 x 1235.5
     - 2471.0 x 1087.24
   * - Utilization at sizing, placed
     - 48.5%, 53.4%
     - 55.1%, 60.6%
   * - Setup WNS, TNS at the slow corner (ns), ideal clocks
     - -0.010, -0.028
     - +0.030, 0
   * - Hold WNS at the fast corner, ideal clocks (ns)
     - -0.514
     - -0.503
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Cells after placement
     - 74,380
     - 74,201

Both are within the aim of -0.36 ns at placement. The worst paths run through the accumulate step (shift, add and
saturate) in revision A and through the one-cycle multiplier in revision B::

    Startpoint: g_lane[2].u_lane.shift_q[0]$_SDFF_PP0_
    Endpoint: g_lane[2].u_lane.g_accumulators[0].s1_q[36]$_DFFE_PP_
                                        -0.010   slack (VIOLATED)
    Startpoint: g_lane[3].u_lane.operand_use_gain_q$_DFF_PN0_
    Endpoint: g_lane[3].u_lane.product_q[19]$_DFF_P_
                                         0.030   slack (MET)

Global placement of revision B diverged (GPL-0305) at an overflow target of 0.1 with the lane bands pressed against
the SRAM rows. An 18.9 um strip along each row, kept free for the state-SRAM read registers and the macro tie
cells, and an overflow target of 0.15 cured it. The detailed placer's own region legalization stops on the lane
bands (DPL-0016, DPL-0017), so the regions guide global placement only. Timing-driven global placement is off
because it stops with RSZ-2008. ``scan_en`` and ``test_mode`` are released from case analysis during
``repair_design``, since otherwise their 8,000-pin nets stayed unbuffered with a slew of 190 ns.

The placement check (``scripts/check_floorplan.tcl``) passed on both revisions: utilization at sizing, keep-outs,
equal channels of at least 75 um, rows flush with the core edges, macro orientations, pin sides and bands, revision
B's kept pins, grid and signal layers, regions, and nine single-clock chains (997 or 998 flops in chains 0 to 7,
90 in chain 8). It was seen to fail on a copy with bank 4 flipped to R0 and ``met_valid`` moved below its band.

Early sign-off passed on both revisions' global placements: sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3).

Open: the utilization after placement is 53.4% and 60.6% against about 46% and 55%. The die should next be sized
from the placed area, or the lanes made smaller.
