Run r13: spare cells and shared tie cells in new layouts of release 1.1's logic, release 2.0
========================================================================================

Release 2.0 is a new place and route of release 1.1's RTL (commit 04ca8b1), unchanged, in both revisions. It adds
spare-cell clusters for fixes made later in metal only, and shares the tie cells of the unreset flops (plan, sections
Tie cells, Spare cells and Late changes). The outline and every pin are release 1.1's. Run r13 built both revisions
from an empty ``build/`` in a clean clone, with ``THREADS=6`` and ``make -j2``. The scheme was reviewed first (design
review, third review), and the trial placements below changed it before the recorded build started.

Scheme
------

After global placement the placement stage creates the spare clusters, then stitches the scan chains, then shares
the ties. Each cluster holds two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a 2-input mux, an XOR2, a buffer,
a delay cell, two antenna diodes and a ``clk_servo`` scan flop, and clusters next to the register port also a
``clk_reg`` scan flop. The inputs are tied low through three tie cells of the cluster's own, and the outputs are
open. The gates are ``dont_touch`` from the start. The flops stay free, take the domain's synchronized reset and join
the chains of their place, and a buffer beside each one drives its scan output.

Revision A lays the clusters out in two passes over its placed cells: every cell of the control units (listed in
``flow/spare_units.txt``) within 75 um, then every other cell, every pin and every free place of the core within
150 um. Revision B runs the same passes on its own placement and gives each of its places to the cluster whose cells
lie nearest in B, so both carry the same spares by name and kind. The shared ties take up to 8 loads within 50 um of
a group's first load. The SRAM pins keep a tie each.

Trials before the recorded build
--------------------------------

The scheme changed seven times on trial builds, each time on what the spare check or the stage reports showed. None
of these layouts was routed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Change
   * - The stage took over 10 minutes in tie sharing: the tie's first pin is a supply pin, whose net has 75,000
       pins.
     - The tie's output pin is looked up by direction.
   * - ``global_connect`` skipped the 4,980 supply pins of the ``dont_touch`` spares (ODB-0383), and the stage's
       supply check failed.
     - The spares' supplies are joined before they are marked.
   * - Revision B took A's places through the region boxes, and its own placement then left cells up to 200 um and
       control cells up to 154 um from a cluster.
     - B covers its own cells and matches the names by the clusters' nearby cells.
   * - Repair put 56 buffers on the lane product buses in the empty zone between the front end and the middle units,
       up to 252 um from a cluster, and clock-tree cells came 155.7 um from one in B.
     - The coarse pass also reaches every free place of the core, on a 10 um grid.
   * - Legalization and the tree stage's repair took control cells up to 77.6 um from a cluster placed within 68 um
       (one sequencer cell moved 11 um in the tree stage).
     - The control pass aims at 52 um.
   * - Repair upsized two or three spare flops (``sg13g2_sdfrbpq_1`` to ``_2``) whose scan wires ran 600 and
       1,090 um to the next flop of their chain.
     - Marking the flops ``dont_touch`` stopped the placement stage's ``repair_design`` on the reset net
       (RSZ-3006), so a buffer beside each spare flop drives its scan output instead, and the flops stay free.

Build and its stop
------------------

The build is commit ca1cafe, in a clean clone with an empty ``build/`` and ``make -j2 views views-b``.
Both revisions placed, built their clock trees and routed with no overflow, no router violation and no antenna
violation. The route stage then failed in both: the extracted SPEF names a wire's inner nodes ``net:index``, and
since the shared and spare tie nets carried their tie cell's name, the timer read ``tie_hi_790:12`` as pin 12 of
the instance ``tie_hi_790`` (1,001 STA-1652 warnings in each revision, which the stage script treats as a
constraint naming nothing). Only tie nets were misread, so the figures below stand, but the stage stopped before the
repair stages, and release 2.0 has no final database yet. Commit 49f0f5d names the tie nets ``..._net`` and makes
the placement stage stop on any net named like an instance. On this build's placement of revision A that guard
finds 1,770 such nets (759 spare ties and 1,011 shared ties), and on release 1.1's final database none. A build of
49f0f5d through detailed placement found none, and gave r13's placement figures exactly (utilization 45.35% and
51.65%, setup -0.126 and -0.321 ns), so the renaming changes no cell's place. Its tree stage also gave r13's figures exactly (setup -0.027 and +0.047
ns); its routing had not finished when this record was written.

Figures by stage
----------------

Flow figures (placement estimates at placement and after the tree, extracted wires after routing), slack in ns at
the slow corner for setup and the fast corner for hold, against run r11, whose layout release 1.1 kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, r11
     - A, r13
     - B, r11
     - B, r13
   * - Utilization after placement
     - 45.04%
     - 45.35%
     - 51.32%
     - 51.65%
   * - Setup after placement
     - -0.067
     - -0.126
     - +0.061
     - -0.321
   * - Setup after the tree
     - -0.016
     - -0.027
     - +0.062
     - +0.047
   * - Hold after the tree
     - +0.038
     - +0.048
     - +0.047
     - +0.034
   * - Setup after routing
     - -0.064
     - -0.120
     - -0.094
     - -0.211
   * - Hold after routing
     - +0.027
     - +0.031
     - +0.026
     - +0.007
   * - Cells after routing (fill aside)
     - 79,706
     - 78,490
     - 79,511
     - 78,134
   * - Cell area after routing (um2)
     - 1,252,627
     - 1,271,847
     - 1,242,946
     - 1,261,712
   * - Utilization after routing
     - 48.69%
     - 49.23%
     - 55.14%
     - 55.74%
   * - Servo clock insertion and skew after routing (tree report)
     - 2.305, 0.486
     - 2.226, 0.477
     - 2.416, 0.428
     - 2.318, 0.432
   * - Overflow, router and antenna violations after routing
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Both revisions stay in their utilization bands (46 to 50% and 53 to 57%). Revision B's worst path after routing is
lane 5's ``product_target_copy_q[11]`` into ``lane_product_q[14]`` (-0.211 ns), the same lane product path as in
release 1.1 in another lane, launched 0.24 ns after its capture (clock arrivals 2.250 and 2.007 ns). In r11 the two
repair stages on the routed database took B from -0.094 to +0.008 ns, mainly by delaying such capture clocks, so B's
margin after repair is the open question of the next build. After placement B's worst path was lane 3's state read
(``read_state_second_q`` into ``state_out_q``), a ripple path that the tree stage's repair closed.

Spares and ties
---------------

Both revisions carry the same 3,311 spares in 253 clusters (45,924 um2, 3.6% of the standard-cell area after
routing) and 759 spare ties (5,509 um2). Per kind: 253 each of ``inv_a``, ``inv_b``, ``nand2``, ``nor2``, ``aoi21``,
``oai21``, ``mux2``, ``xor2``, ``buf``, ``delay``, ``diode_a``, ``diode_b`` and ``flop``, and 22 ``flop_reg``. By
unit region in A: lanes 123 to 315 spares each, front end 160, middle 549, output 463, and 777 outside the regions
(channels and the zone between the unit regions). The spare check on the routed databases (``make check-spares``
pointed at ``6_route.odb``) passed in both revisions: every created spare present with its cell (3,311 of 3,311),
gates ``dont_touch`` with open outputs and tied inputs, flops clocked, reset and scanned, and the same spares in A
and B.

.. list-table:: Reach to the nearest cluster after routing, in um
   :header-rows: 1

   * - Cells
     - Limit
     - A
     - B
   * - Every standard cell
     - 150
     - 143.1 (``g_lane[0].u_lane._1127_``)
     - 141.9 (``wire12666``)
   * - Control units and the front end's framing
     - 75
     - 61.8 (``u_decouple.arrived_q[5][14]``)
     - 60.2 (``u_regfile._1236_``)

.. list-table:: Tie cells (``make tie-figures``)
   :header-rows: 1

   * - Database
     - Tie cells
     - Area (um2)
     - Longest tie net (half-perimeter)
   * - Release 1.1, A final
     - 8,119 (7,011 logic, 1,108 SRAM)
     - 58,924
     - 774.1 um, one load
   * - r13, A routed
     - 2,878 (1,011 logic for 7,012 loads, 1,108 SRAM, 759 spare)
     - 20,887
     - 136.6 um, 7 loads
   * - r13, B routed
     - 2,875 (1,008 logic for 7,019 loads, 1,108 SRAM, 759 spare)
     - 20,866
     - 115.7 um, 6 loads

The spare flops sit on the chains of their place: chains 0 to 7 hold 1,050 or 1,051 flops each and chain 8 holds
112, with 117 lockup latches in A (release 1.1: 1,019 or 1,020 and 90).

.. image:: r13/spares_a.png
   :alt: Revision A's routed placement by unit, with the spare cells and their ties in magenta (diodes not drawn)
         and the shared ties in cyan

Not run
-------

The repair stages on the routed database, sign-off, the views, the scan shift and four-state checks, the clock-tree
and utilization checks on final databases, and the record and release runs did not run, because the route stage
stopped. The spare area is 3.6% of the standard-cell area, above the 1 to 2% aimed at, for the reasons in the plan
(section Spare cells). No metal-only change has been tried on these databases.
